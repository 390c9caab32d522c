# ============================================================================
# checks.mk
# Targets of the project's own checks
# ============================================================================

BUILD    ?= build
OPENROAD ?= openroad
PYTHON   ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

LEVEL     ?= cmc_slice
DB        ?= $(BUILD)/$(LEVEL)/placed.odb
SETTINGS  ?= flow/$(LEVEL).tcl flow/outline.tcl
SDC       ?= constraints/$(LEVEL)_func.sdc
SPEF      ?=
HOLD_LIST ?=

# Simulations take the top and slice netlists together, or the word rtl.
NETLIST       ?= $(BUILD)/fairway_cmc/synth.v
SLICE_NETLIST ?= $(BUILD)/cmc_slice/synth.v
SLICE_DB      ?= $(BUILD)/cmc_slice/placed.odb

CHECKS_OUT = $(BUILD)/checks/$(LEVEL)

# Databases before clock tree synthesis have had no hold repair.
HOLD_STAGE = $(if $(filter %floorplan.odb %pdn.odb %scan.odb %placed.odb,$(DB)),,--expect-repair)

.PHONY: check-floorplan check-utilization check-vt-share check-hold-buffers \
        check-sram-slack check-reset-x check-scan-flush check-mbist-gate \
        check-layout check-netlist mutant-proofs

# Each check prints FIGURE, NOTE and FAIL lines and ends on CHECK PASS or
# CHECK FAIL. A run that exits cleanly without CHECK PASS has crashed.
define run_check
	@mkdir -p $(CHECKS_OUT)
	@echo "== $(2) on $(LEVEL)"
	@$(1) > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|NOTE|FAIL|CHECK) ' $(CHECKS_OUT)/$(2).log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHECKS_OUT)/$(2).log)" != "CHECK PASS" ]; then \
	    echo "$(2) failed (exit $$status), log in $(CHECKS_OUT)/$(2).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check-floorplan:
	$(call run_check,$(OPENROAD) -python -exit checks/floorplan_targets.py \
	  --level $(LEVEL) --db $(DB) --settings $(SETTINGS),floorplan_targets)

check-utilization:
	$(call run_check,$(OPENROAD) -python -exit checks/utilization.py \
	  --level $(LEVEL) --db $(DB) --settings $(SETTINGS),utilization)

check-vt-share:
	$(call run_check,$(OPENROAD) -python -exit checks/vt_share.py \
	  --level $(LEVEL) --db $(DB),vt_share)

check-hold-buffers:
	$(call run_check,$(OPENROAD) -python -exit checks/hold_buffers.py \
	  --level $(LEVEL) --db $(DB) $(HOLD_STAGE) $(if $(HOLD_LIST),--list $(HOLD_LIST)),hold_buffers)

check-sram-slack:
	$(call run_check,LEVEL=$(LEVEL) DB=$(DB) SDC=$(SDC) SPEF=$(SPEF) \
	  BUILD_DIR=$(abspath $(BUILD)) $(OPENROAD) -no_init -exit checks/sram_slack.tcl,sram_slack)

check-layout: check-floorplan check-utilization check-vt-share check-hold-buffers check-sram-slack

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

check-reset-x check-mbist-gate: LEVEL = fairway_cmc

check-reset-x:
	$(call run_check,$(PYTHON) checks/reset_xcheck.py \
	  --netlist $(if $(filter rtl,$(NETLIST)),rtl,$(NETLIST) $(SLICE_NETLIST)) \
	  --work $(CHECKS_OUT)/reset_xcheck,reset_xcheck)

# The chain order comes from the stitched databases, and so does the
# simulated netlist unless NETLIST is given on the command line. Then the
# named netlists are simulated (SLICE_NETLIST alone for the slice), and a
# netlist that disagrees with its database fails the shift.
SCAN_NETLISTS = $(if $(filter command line,$(origin NETLIST)),--netlist $(if $(filter fairway_cmc,$(LEVEL)),$(NETLIST)) $(SLICE_NETLIST))

check-scan-flush:
	$(call run_check,OPENROAD=$(OPENROAD) $(PYTHON) checks/scan_flush.py --level $(LEVEL) --db $(DB) \
	  $(if $(filter fairway_cmc,$(LEVEL)),--slice-db $(SLICE_DB)) $(SCAN_NETLISTS) \
	  --work $(CHECKS_OUT)/scan_flush,scan_flush)

# The clean run and the planted-defect runs go in parallel.
SIM_JOBS ?= 3

check-mbist-gate:
	$(call run_check,$(PYTHON) checks/mbist_gate.py --netlist $(NETLIST) $(SLICE_NETLIST) \
	  --jobs $(SIM_JOBS) --work $(CHECKS_OUT)/mbist_gate,mbist_gate)

check-netlist: check-reset-x check-mbist-gate

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Equivalence proofs of the mutants that survive the bench, each with a
# negative case that must fail. They read only the RTL.
mutant-proofs: LEVEL = fairway_cmc

mutant-proofs:
	$(call run_check,$(PYTHON) checks/mutant_proofs/run.py \
	  --work $(CHECKS_OUT)/mutant_proofs,mutant_proofs)
