# ============================================================================
# Makefile
# Build of the fairway-cmc levels and their views
# ============================================================================

BUILD    ?= build
RTL_ROOT ?= rtl
OPENROAD ?= openroad
YOSYS    ?= yosys

export BUILD_DIR := $(abspath $(BUILD))
export RTL_ROOT

SLICE := $(BUILD)/cmc_slice
TOP   := $(BUILD)/fairway_cmc

# The top takes the routed slice's abstract and timing views (the slice's
# final.def session writes the abstract, its view sessions the Liberty and
# register latency of each corner).
SLICE_VIEWS := $(foreach corner,slow typical fast,$(SLICE)/views/cmc_slice_$(corner).lib)
# The top's stages take these by content: views.sum is rewritten only when
# a checksum changes, so a slice rebuilt to the same views rebuilds nothing
# at the top.
SLICE_ABSTRACT := $(SLICE)/views.sum

.PHONY: all cmc_slice fairway_cmc ci ci-flow pictures clean model FORCE \
        $(foreach level,cmc_slice fairway_cmc,$(addprefix $(level)-,synth floorplan pdn scan place checks abstract))
.DELETE_ON_ERROR:

all: cmc_slice fairway_cmc

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------

# Every stage depends on a list of its inputs' checksums, which is rewritten
# only when a checksum changes. Touching a file therefore rebuilds nothing.
PLATFORM       := flow/platform.tcl
LIB_RTL        := $(sort $(wildcard $(RTL_ROOT)/lib/*.sv))
SLICE_RTL      := $(sort $(wildcard $(RTL_ROOT)/slice/*.sv))
TOP_RTL        := $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
SLICE_SDC      := $(wildcard constraints/cmc_slice*.sdc)
TOP_SDC        := $(wildcard constraints/fairway_cmc*.sdc)

cmc_slice_synth     := $(LIB_RTL) $(SLICE_RTL) flow/synth.tcl
cmc_slice_floorplan := flow/floorplan_slice.py flow/pins.py flow/outline.tcl
cmc_slice_pdn       := flow/pdn_slice.tcl
cmc_slice_scan      := flow/scan_swap.py
cmc_slice_place     := flow/place.tcl $(SLICE_SDC)
cmc_slice_checks    := flow/checks.tcl $(SLICE_SDC)
cmc_slice_abstract  := flow/abstract.tcl flow/clock_latency.tcl $(SLICE_SDC)

fairway_cmc_synth     := $(LIB_RTL) $(TOP_RTL) flow/synth.tcl
fairway_cmc_floorplan := flow/floorplan_top.py flow/pins.py flow/outline.tcl
fairway_cmc_pdn       := flow/pdn_top.tcl flow/pdn_vias.tcl
fairway_cmc_scan      := flow/scan_swap.py
fairway_cmc_place     := flow/place.tcl $(TOP_SDC)
fairway_cmc_checks    := flow/checks.tcl $(TOP_SDC)

$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(PLATFORM) flow/$(word 1,$(subst /, ,$*)).tcl $($(subst /,_,$*)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

run = $(1) > $(2).log 2>&1 || { tail -40 $(2).log; exit 1; }

$(SLICE)/views.sum: $(SLICE)/final.def $(SLICE_VIEWS)
	@sha256sum $(SLICE)/final.def $(SLICE)/views/cmc_slice.lef $(SLICE_VIEWS) $(SLICE_VIEWS:.lib=.clock) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	$(call run,LEVEL=cmc_slice $(YOSYS) -c flow/synth.tcl,$(@D)/logs/synth)
	@cat $(@D)/synth_count.rpt

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs $(SLICE)/synth.v
	$(call run,LEVEL=cmc_slice $(OPENROAD) -python -exit flow/floorplan_slice.py,$(@D)/logs/floorplan)
	@head -17 $(@D)/floorplan.rpt

$(SLICE)/pdn.odb: $(SLICE)/pdn.inputs $(SLICE)/floorplan.odb
	$(call run,LEVEL=cmc_slice $(OPENROAD) -no_init -exit flow/pdn_slice.tcl,$(@D)/logs/pdn)

$(SLICE)/scan.odb: $(SLICE)/scan.inputs $(SLICE)/pdn.odb
	$(call run,LEVEL=cmc_slice $(OPENROAD) -python -exit flow/scan_swap.py,$(@D)/logs/scan)
	@head -3 $(@D)/scan.rpt

$(SLICE)/placed.odb: $(SLICE)/place.inputs $(SLICE)/scan.odb
	$(call run,LEVEL=cmc_slice $(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/logs/place)
	@head -3 $(@D)/place_timing.rpt

$(SLICE)/checks.rpt: $(SLICE)/checks.inputs $(SLICE)/placed.odb
	$(call run,LEVEL=cmc_slice MODE=func $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_func)
	$(call run,LEVEL=cmc_slice MODE=mbist $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_mbist)
	$(call run,LEVEL=cmc_slice MODE=shift $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_shift)
	@cat $(@D)/checks_func.rpt $(@D)/checks_mbist.rpt $(@D)/checks_shift.rpt > $@
	@cat $@

# One session a corner: with several corners loaded, the fast view would
# get the slow clock-to-output. The views come from the slice's clock tree,
# so that the top can be placed and routed while the slice is routed.
$(SLICE)/abstract/cmc_slice.lef: $(SLICE)/abstract.inputs $(SLICE)/cts.odb
	$(call run,LEVEL=cmc_slice CORNER=slow $(OPENROAD) -no_init -exit flow/abstract.tcl,$(SLICE)/logs/abstract_slow)
	$(call run,LEVEL=cmc_slice CORNER=fast $(OPENROAD) -no_init -exit flow/abstract.tcl,$(SLICE)/logs/abstract_fast)
	$(call run,LEVEL=cmc_slice CORNER=typical $(OPENROAD) -no_init -exit flow/abstract.tcl,$(SLICE)/logs/abstract_typical)

cmc_slice-synth:     $(SLICE)/synth.v
cmc_slice-floorplan: $(SLICE)/floorplan.odb
cmc_slice-pdn:       $(SLICE)/pdn.odb
cmc_slice-scan:      $(SLICE)/scan.odb
cmc_slice-place:     $(SLICE)/placed.odb
cmc_slice-checks:    $(SLICE)/checks.rpt
cmc_slice-abstract:  $(SLICE)/abstract/cmc_slice.lef
cmc_slice: cmc_slice-checks cmc_slice-abstract

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP)/synth.v: $(TOP)/synth.inputs $(SLICE)/synth.v
	$(call run,LEVEL=fairway_cmc $(YOSYS) -c flow/synth.tcl,$(@D)/logs/synth)
	@cat $(@D)/synth_count.rpt

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs $(TOP)/synth.v $(SLICE_ABSTRACT)
	$(call run,LEVEL=fairway_cmc $(OPENROAD) -python -exit flow/floorplan_top.py,$(@D)/logs/floorplan)
	@head -12 $(@D)/floorplan.rpt

$(TOP)/pdn.odb: $(TOP)/pdn.inputs $(TOP)/floorplan.odb
	$(call run,LEVEL=fairway_cmc $(OPENROAD) -no_init -exit flow/pdn_top.tcl,$(@D)/logs/pdn)

$(TOP)/scan.odb: $(TOP)/scan.inputs $(TOP)/pdn.odb
	$(call run,LEVEL=fairway_cmc $(OPENROAD) -python -exit flow/scan_swap.py,$(@D)/logs/scan)
	@head -3 $(@D)/scan.rpt

$(TOP)/placed.odb: $(TOP)/place.inputs $(TOP)/scan.odb $(SLICE_ABSTRACT)
	$(call run,LEVEL=fairway_cmc $(OPENROAD) -no_init -exit flow/place.tcl,$(@D)/logs/place)
	@head -3 $(@D)/place_timing.rpt

$(TOP)/checks.rpt: $(TOP)/checks.inputs $(TOP)/placed.odb
	$(call run,LEVEL=fairway_cmc MODE=func $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_func)
	$(call run,LEVEL=fairway_cmc MODE=mbist $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_mbist)
	$(call run,LEVEL=fairway_cmc MODE=shift $(OPENROAD) -no_init -exit flow/checks.tcl,$(@D)/logs/checks_shift)
	@cat $(@D)/checks_func.rpt $(@D)/checks_mbist.rpt $(@D)/checks_shift.rpt > $@
	@cat $@

fairway_cmc-synth:     $(TOP)/synth.v
fairway_cmc-floorplan: $(TOP)/floorplan.odb
fairway_cmc-pdn:       $(TOP)/pdn.odb
fairway_cmc-scan:      $(TOP)/scan.odb
fairway_cmc-place:     $(TOP)/placed.odb
fairway_cmc-checks:    $(TOP)/checks.rpt
fairway_cmc: fairway_cmc-checks

# Scan stitch, clock tree, routing and hand-off views
-include flow/backend.mk

# ----------------------------------------------------------------------------
# Continuous integration and pictures
# ----------------------------------------------------------------------------

# The slice through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply.
ci-flow:
	@start=$$(date +%s); $(MAKE) --no-print-directory cmc_slice-checks && \
	  echo "ci-flow passed in $$(( $$(date +%s) - start )) s"

# Every landing: lock, design and bench of both levels, coverage and
# mutants of the whole design, the slice through
# global placement, the early sign-off runs and the floorplan check. Each
# step is counted, and the last line gives the totals.
CI_OUT := $(BUILD)/ci
CI_STEPS := \
  "signoff run signoff/cmc_slice.toml --only lock,design,bench -j 4 --out $(CI_OUT)/cmc_slice.function" \
  "signoff run signoff/fairway_cmc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/fairway_cmc.function" \
  "$(MAKE) --no-print-directory ci-flow" \
  "signoff run signoff/cmc_slice.toml --early $(SLICE)/placed.odb -j 4 --out $(CI_OUT)/cmc_slice.early" \
  "$(MAKE) --no-print-directory fairway_cmc-synth" \
  "signoff run signoff/fairway_cmc.toml --early $(TOP)/synth.v -j 4 --out $(CI_OUT)/fairway_cmc.early" \
  "$(MAKE) --no-print-directory check-floorplan LEVEL=cmc_slice DB=$(SLICE)/placed.odb"

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff builds both levels and their hand-off views, runs the
# sign-off command on each level and the project's own checks of what it
# does not measure, on the final databases and netlists. A sub-make runs
# four streams side by side (SIGNOFF_PARALLEL jobs, 3 by default):
#   - the flow, the slice's stages and then the top's, and the views;
#   - the slice's sign-off run, then the slice's own checks, beside the
#     top's stages;
#   - the top's sign-off run, once every view is made;
#   - the top's own checks, after the top's sign-off run, in two streams
#     side by side: the timing checks (flat timing, skew, timing model) and
#     the rest (gate-level simulations and layout checks).
# Each stream runs all its steps, writes each step's output to
# $(SIGNOFF_OUT)/STREAM.log and its result to STREAM.status. The last
# lines count the passed and failed steps of all streams; a stage of the
# flow that fails, or a step that did not run, fails the target.
# SIGNOFF_FLAGS passes options to both sign-off runs, such as --record
# (write runs/signoff.csv) and --release (the release bars).
#
# Memory: the flow holds at most one detailed route at a time (about 24 GB
# in the slice's, 21 GB in the top's), and the slice's sign-off run took
# up to 16 GB beside the top's stages (44.1 GB in all, the largest load of
# the run). The top's sign-off run took up to 43.4 GB alone, two proofs of
# 12.6 and 11.2 GB at once, and 46.2 GB of the machine's 47.2 GB with the
# flat timing check beside it, so nothing else runs beside it (records
# signoff_from_empty and signoff_fresh_machine).
SIGNOFF_OUT      := $(BUILD)/signoff
SIGNOFF_JOBS     ?= 4
SIGNOFF_FLAGS    ?=
SIGNOFF_PARALLEL ?= 3
FINAL_NETLISTS := NETLIST=$(TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v

slice_signoff_steps := \
  "signoff run signoff/cmc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cmc_slice"
slice_checks_steps := \
  "$(MAKE) --no-print-directory check-scan-flush LEVEL=cmc_slice DB=$(SLICE)/final.odb $(FINAL_NETLISTS)" \
  "$(MAKE) --no-print-directory check-utilization LEVEL=cmc_slice DB=$(SLICE)/final.odb" \
  "$(MAKE) --no-print-directory check-floorplan LEVEL=cmc_slice DB=$(SLICE)/final.odb" \
  "$(MAKE) --no-print-directory check-vt-share LEVEL=cmc_slice DB=$(SLICE)/final.odb" \
  "$(MAKE) --no-print-directory check-hold-buffers LEVEL=cmc_slice DB=$(SLICE)/final.odb HOLD_LIST=$(SLICE)/hold_buffers.txt" \
  "$(MAKE) --no-print-directory check-sram-slack LEVEL=cmc_slice DB=$(SLICE)/final.odb SPEF=$(SLICE)/views/cmc_slice_slow.spef"
top_signoff_steps := \
  "signoff run signoff/fairway_cmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fairway_cmc"
top_timing_steps := \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory clock-skew" \
  "$(MAKE) --no-print-directory model-check"
top_checks_steps := \
  "$(MAKE) --no-print-directory check-scan-flush LEVEL=fairway_cmc DB=$(TOP)/final.odb SLICE_DB=$(SLICE)/final.odb $(FINAL_NETLISTS)" \
  "$(MAKE) --no-print-directory check-reset-x $(FINAL_NETLISTS)" \
  "$(MAKE) --no-print-directory check-mbist-gate $(FINAL_NETLISTS)" \
  "$(MAKE) --no-print-directory check-floorplan LEVEL=fairway_cmc DB=$(TOP)/final.odb" \
  "$(MAKE) --no-print-directory check-vt-share LEVEL=fairway_cmc DB=$(TOP)/final.odb" \
  "$(MAKE) --no-print-directory check-hold-buffers LEVEL=fairway_cmc DB=$(TOP)/final.odb HOLD_LIST=$(TOP)/hold_buffers.txt"
SIGNOFF_STREAMS := slice_signoff slice_checks top_signoff top_timing top_checks
SIGNOFF_STEP_COUNT := $(words $(filter "%,$(foreach stream,$(SIGNOFF_STREAMS),$($(stream)_steps))))

# $(1) stream: runs its steps one after another; a step passes when its
# command exits 0. A sign-off run's verdict line is printed as it ends.
define signoff_stream
$(SIGNOFF_OUT)/$(1).status: FORCE
	@mkdir -p $(SIGNOFF_OUT); : > $$@.new; : > $(SIGNOFF_OUT)/$(1).log; \
	for step in $$($(1)_steps); do \
	  echo "== $(1): $$$$step (started $$$$(date -u +%T))"; \
	  echo "== $$$$step" >> $(SIGNOFF_OUT)/$(1).log; \
	  if $$$$step >> $(SIGNOFF_OUT)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$$$$result: $$$$step" >> $$@.new; \
	  echo "$(1): $$$$result at $$$$(date -u +%T): $$$$step"; \
	  grep -E '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -n 1; \
	done; mv $$@.new $$@
endef
$(foreach stream,$(SIGNOFF_STREAMS),$(eval $(call signoff_stream,$(stream))))

# What each stream waits for (the slice's views, the top's GDS, all views).
SIGNOFF_SLICE_VIEWS ?= cmc_slice-views
SIGNOFF_TOP_GDS     ?= $(TOP)/final.gds
SIGNOFF_VIEWS       ?= views
$(SIGNOFF_OUT)/slice_signoff.status: $(SIGNOFF_SLICE_VIEWS)
$(SIGNOFF_OUT)/slice_checks.status:  $(SIGNOFF_SLICE_VIEWS) | $(SIGNOFF_OUT)/slice_signoff.status
$(SIGNOFF_OUT)/top_signoff.status:   $(SIGNOFF_TOP_GDS) $(SIGNOFF_SLICE_VIEWS) $(SIGNOFF_VIEWS) \
                                     | $(SIGNOFF_OUT)/slice_checks.status
$(SIGNOFF_OUT)/top_timing.status:    $(SIGNOFF_VIEWS) | $(SIGNOFF_OUT)/top_signoff.status
$(SIGNOFF_OUT)/top_checks.status:    $(SIGNOFF_VIEWS) | $(SIGNOFF_OUT)/top_signoff.status

.PHONY: signoff signoff-streams
signoff-streams: $(SIGNOFF_VIEWS) $(foreach stream,$(SIGNOFF_STREAMS),$(SIGNOFF_OUT)/$(stream).status)

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.status
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-streams; build=$$?; \
	passed=$$(cat $(SIGNOFF_OUT)/*.status 2>/dev/null | grep -c '^passed:'); \
	failed=$$(cat $(SIGNOFF_OUT)/*.status 2>/dev/null | grep -c '^failed:'); \
	grep -h '^failed:' $(SIGNOFF_OUT)/*.status 2>/dev/null | sed 's/^/step /'; \
	missing=$$(( $(SIGNOFF_STEP_COUNT) - passed - failed )); \
	[ $$build -eq 0 ] || echo "the build or a stream stopped (make exit $$build)"; \
	[ $$missing -eq 0 ] || echo "$$missing of $(SIGNOFF_STEP_COUNT) steps did not run"; \
	echo "$$passed passed, $$failed failed, $$missing not run, in $$(( ($$(date +%s) - start) / 60 )) min"; \
	[ $$build -eq 0 ] && [ $$failed -eq 0 ] && [ $$missing -eq 0 ]

pictures: runs/cmc_slice_place.png runs/fairway_cmc_place.png

runs/%_place.png: $(BUILD)/%/placed.odb flow/picture.py
	$(OPENROAD) -python -exit flow/picture.py $< $@ > $(BUILD)/$*/logs/picture.log 2>&1

# The routed layouts, from each level's final GDS (routing metals only).
layout-pictures: runs/cmc_slice_final.png runs/fairway_cmc_final.png

runs/%_final.png: $(BUILD)/%/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $@ > $(BUILD)/$*/logs/layout_picture.log 2>&1

# ----------------------------------------------------------------------------
# Other targets
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# Scan and MBIST pin order of the hand-off, from the final database and
# netlist of each level under FINAL_DIR. It builds nothing: a missing file
# or a chain that does not trace fails the target.
FINAL_DIR ?= $(BUILD)

.PHONY: pin-order
pin-order:
	FINAL_DIR=$(abspath $(FINAL_DIR)) $(OPENROAD) -python -exit flow/pin_order.py

# Cells and flip-flops of every unit of both levels, from a synthesis that
# keeps the hierarchy, for the results at RTL freeze in the design plan.
.PHONY: unit-cells
unit-cells:
	@mkdir -p $(BUILD)/unit_cells
	$(call run,$(YOSYS) -c flow/unit_cells.tcl,$(BUILD)/unit_cells/unit_cells)
	@cat $(BUILD)/unit_cells/unit_cells.rst

-include checks/checks.mk

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:
