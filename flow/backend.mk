# ============================================================================
# backend.mk
# Scan stitch, clock tree, routing and hand-off views
# ============================================================================

# Included by the Makefile after its own stages, whose variables, the
# .inputs rule and the run macro it uses.

STA    ?= sta
PYTHON ?= python3
ECO    ?= repair
ECO_ROUNDS ?= 5

BACKEND_LEVELS := cmc_slice fairway_cmc
CORNERS        := slow typical fast
MODES          := func mbist shift

.PHONY: gds lef lib netlist spef sdc views flat-timing clock-skew model-check budgets ir-study \
        $(foreach level,$(BACKEND_LEVELS),$(addprefix $(level)-,stitch cts grt route eco final views))

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------

cmc_slice_stitch := flow/scan_stitch.py signoff/cmc_slice.toml
cmc_slice_cts    := flow/cts.tcl flow/shift_hold.tcl $(SLICE_SDC)
cmc_slice_route  := flow/route.tcl flow/shift_hold.tcl $(SLICE_SDC)
cmc_slice_droute := flow/droute.tcl
cmc_slice_eco    := flow/eco.tcl flow/shift_hold.tcl flow/fill.py $(SLICE_SDC)
cmc_slice_final  := flow/final.tcl flow/clock_latency.tcl $(SLICE_SDC)

fairway_cmc_stitch := flow/scan_stitch.py signoff/fairway_cmc.toml
fairway_cmc_cts    := flow/cts.tcl flow/shift_hold.tcl flow/hold_shift.tcl flow/tree_balance.tcl flow/test_clock.tcl flow/clock_latency.tcl $(TOP_SDC)
fairway_cmc_route  := flow/route.tcl flow/shift_hold.tcl $(TOP_SDC)
fairway_cmc_droute := flow/droute.tcl
fairway_cmc_eco    := flow/eco.tcl flow/shift_hold.tcl flow/fill.py flow/clock_latency.tcl $(TOP_SDC)
fairway_cmc_final  := flow/final.tcl flow/clock_latency.tcl $(TOP_SDC)

# Every stage of the top reads the routed slice's views (SLICE_VIEWS, set
# in the Makefile), so the top starts once the slice is routed. With views
# from the slice's clock tree, the top's tree was balanced to a slice
# latency 54 ps over the routed one's. The ECO evens out the slices' clock
# pins against the routed slice's mean register latency.
fairway_cmc_final_views := $(SLICE_ABSTRACT)
cmc_slice_final_views   :=
fairway_cmc_views_env   := SLICE_VIEW_DIR=$(abspath $(SLICE))/views
cmc_slice_views_env     :=

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# The ECO setting is kept in a file, rewritten only when it changes, so
# that a final database made with another setting is rebuilt.
$(BUILD)/%/eco.setting: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# $(1) level, $(2) its build folder
define backend_stages

$(2)/stitched.odb: $(2)/stitch.inputs $(2)/placed.odb
	$$(call run,LEVEL=$(1) $$(OPENROAD) -python -exit flow/scan_stitch.py,$(2)/logs/stitch)
	@head -4 $$(@D)/scan_chains.rpt

# Each stage appends its hold buffers to hold_buffers.txt, which the tree
# stage starts. The list is kept as each stage left it and put back before
# a later stage runs again, so that a stage run twice lists its buffers once.
$(2)/cts.odb: $(2)/cts.inputs $(2)/stitched.odb $$($(1)_final_views)
	$$(call run,LEVEL=$(1) $$(OPENROAD) -no_init -exit flow/cts.tcl,$(2)/logs/cts)
	$$(if $$(filter fairway_cmc,$(1)),$$(call run,LEVEL=$(1) $$(OPENROAD) -no_init -exit flow/hold_shift.tcl,$(2)/logs/hold_shift))
	cp $(2)/hold_buffers.txt $(2)/hold_buffers_cts.txt
	@head -3 $$(@D)/cts_timing.rpt

# Global route and repair, then the detailed route in a stage of its own,
# so that one level's global route can run beside the other's detailed
# route. Only one detailed route runs at a time on a machine of this size.
$(2)/grt.odb: $(2)/route.inputs $(2)/cts.odb
	cp $(2)/hold_buffers_cts.txt $(2)/hold_buffers.txt
	$$(call run,LEVEL=$(1) $$(OPENROAD) -no_init -exit flow/route.tcl,$(2)/logs/route)
	cp $(2)/hold_buffers.txt $(2)/hold_buffers_route.txt
	@cat $$(@D)/route_timing.rpt | grep -v '^ *$$$$'

$(2)/routed.odb: $(2)/droute.inputs $(2)/grt.odb
	$$(call run,LEVEL=$(1) $$(OPENROAD) -no_init -exit flow/droute.tcl,$(2)/logs/droute)
	@tail -n 4 $$(@D)/route_timing.rpt

# Repair of the last misses on the routed database, from its own extraction,
# in rounds: each round after the first repairs the one before it, and the
# first round that finds nothing to repair ends the ECO (at most ECO_ROUNDS).
# A round whose route leaves markers is routed again in a session of its
# own, which stops the ECO if any marker is left.
# Between a round's extraction and its repair, shift mode is timed from its
# own constraints at each corner, in three sessions side by side.
# With ECO=none the routed database is taken as it is, and the report says
# so. The ECO's detailed route needs about 28 GB at the slice. Decap and
# filler cells are placed last, by flow/fill.py.
$(2)/final.odb: $(2)/eco.inputs $(2)/eco.setting $(2)/routed.odb $$($(1)_final_views)
	cp $(2)/hold_buffers_route.txt $(2)/hold_buffers.txt
ifeq ($(ECO),none)
	$$(call run,LEVEL=$(1) $$($(1)_views_env) STEP=keep $$(OPENROAD) -no_init -exit flow/eco.tcl,$(2)/logs/eco)
	@cat $$(@D)/eco_timing.rpt
else
	rm -f $(2)/eco/round*.status $(2)/eco/round*_shift_*.txt $(2)/eco/round*_route_drc*.rpt
	for round in $$$$(seq 1 $$(ECO_ROUNDS)); do \
	  $$(call run,LEVEL=$(1) $$($(1)_views_env) STEP=extract ROUND=$$$$round $$(OPENROAD) -no_init -exit flow/eco.tcl,$(2)/logs/eco_extract_r$$$$round); \
	  printf '%s\n' slow typical fast | xargs -P 3 -I {} sh -c 'LEVEL=$(1) $$($(1)_views_env) STEP=shift CORNER={} ROUND='$$$$round' $$(OPENROAD) -no_init -exit flow/eco.tcl > $(2)/logs/eco_shift_r'$$$$round'_{}.log 2>&1 || { tail -40 $(2)/logs/eco_shift_r'$$$$round'_{}.log; exit 1; }' || exit 1; \
	  $$(call run,LEVEL=$(1) $$($(1)_views_env) STEP=repair ROUND=$$$$round $$(OPENROAD) -no_init -exit flow/eco.tcl,$(2)/logs/eco_r$$$$round); \
	  [ ! -f $(2)/eco/round$$$${round}_route_drc.rpt ] || ! grep -q '^violation type' $(2)/eco/round$$$${round}_route_drc.rpt || \
	    $$(call run,LEVEL=$(1) $$($(1)_views_env) STEP=reroute ROUND=$$$$round $$(OPENROAD) -no_init -exit flow/eco.tcl,$(2)/logs/eco_reroute_r$$$$round); \
	  grep -qx clean $(2)/eco/round$$$$round.status && break; \
	  [ $$$$round -lt $$(ECO_ROUNDS) ] || echo "ECO: round $$$$round repaired and no round is left to check it" | tee -a $(2)/eco_timing.rpt; \
	done; true
	@cat $$(@D)/eco_timing.rpt | grep -v '^ *$$$$'
endif
	$$(call run,LEVEL=$(1) $$(OPENROAD) -python -exit flow/fill.py,$(2)/logs/fill)
	@cat $$(@D)/fill.rpt

# The layout session writes the DEF, the netlist, the abstract and the
# SPEF of every corner together.
$(2)/final.def: $(2)/final.inputs $(2)/final.odb $$($(1)_final_views)
	$$(call run,LEVEL=$(1) $$($(1)_views_env) VIEW=layout $$(OPENROAD) -no_init -exit flow/final.tcl,$(2)/logs/final_layout)

$(2)/final.gds: $(2)/final.def $$(if $$(filter fairway_cmc,$(1)),$(SLICE)/final.gds)
	$$(call run,LEVEL=$(1) $$($(1)_views_env) VIEW=gds $$(OPENROAD) -no_init -exit flow/final.tcl,$(2)/logs/final_gds)

# One session a corner for the timing views, and one a mode and corner for
# the timing report and the SDC (written at the slow corner). The reports
# of a mode's two corners are joined into final_timing_MODE.rpt. The
# shift-mode views, at the slow and fast corners, are for chip integration
# only.
$(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib) &: $(2)/final.def
	$$(foreach corner,$(CORNERS),$$(call run,LEVEL=$(1) $$($(1)_views_env) VIEW=liberty CORNER=$$(corner) \
	  $$(OPENROAD) -no_init -exit flow/final.tcl,$(2)/logs/final_liberty_$$(corner));)
	$$(foreach corner,slow fast,$$(call run,LEVEL=$(1) $$($(1)_views_env) VIEW=liberty CORNER=$$(corner) MODE=shift \
	  $$(OPENROAD) -no_init -exit flow/final.tcl,$(2)/logs/final_liberty_$$(corner)_shift);)

$(foreach mode,$(MODES),$(2)/views/$(1)_$(mode).sdc) &: $(2)/final.def
	$$(foreach mode,$(MODES),$$(foreach corner,slow fast,$$(call run,LEVEL=$(1) $$($(1)_views_env) VIEW=timing \
	  MODE=$$(mode) CORNER=$$(corner) $$(OPENROAD) -no_init -exit flow/final.tcl,$(2)/logs/final_timing_$$(mode)_$$(corner));) \
	  cat $(2)/final_timing_$$(mode)_slow.rpt $(2)/final_timing_$$(mode)_fast.rpt > $(2)/final_timing_$$(mode).rpt;)
	@grep -h '^FIGURE' $$(foreach mode,$(MODES),$(2)/final_timing_$$(mode).rpt)

$(1)-stitch: $(2)/stitched.odb
$(1)-cts:    $(2)/cts.odb
$(1)-grt:    $(2)/grt.odb
$(1)-route:  $(2)/routed.odb
$(1)-eco:    $(2)/final.odb
$(1)-final:  $(2)/final.def $(2)/final.gds
$(1)-views:  $(2)/final.gds $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib) \
             $(foreach mode,$(MODES),$(2)/views/$(1)_$(mode).sdc)

endef

$(eval $(call backend_stages,cmc_slice,$(SLICE)))
$(eval $(call backend_stages,fairway_cmc,$(TOP)))

# ----------------------------------------------------------------------------
# Hand-off views of the block
# ----------------------------------------------------------------------------

# The top's netlist and SPEF come with the slice's own, which the top
# instantiates four times.
gds: $(TOP)/final.gds

lef: $(TOP)/final.def

lib: $(foreach corner,$(CORNERS),$(TOP)/views/fairway_cmc_$(corner).lib)

netlist: $(TOP)/final.def $(SLICE)/final.def
	cp $(SLICE)/views/cmc_slice.v $(TOP)/views/

spef: $(TOP)/final.def $(SLICE)/final.def
	cp $(foreach corner,$(CORNERS),$(SLICE)/views/cmc_slice_$(corner).spef) $(TOP)/views/

sdc: $(foreach mode,$(MODES),$(TOP)/views/fairway_cmc_$(mode).sdc)

# The slice's own set (its Liberty of each corner and the SDC of each mode)
# comes with the top's.
views: gds lef lib netlist spef sdc cmc_slice-views

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# Every mode and corner is run, and the target fails after the last run if
# any run failed or ended without CHECK PASS (negative slack fails a run).
$(TOP)/flat_timing.rpt: flow/flat_timing.tcl $(TOP)/final.def $(SLICE)/final.def \
                        $(foreach mode,$(MODES),$(TOP)/views/fairway_cmc_$(mode).sdc) $(TOP_SDC)
	@mkdir -p $(TOP)/logs
	@: > $@; failed=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	  log=$(TOP)/logs/flat_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner $(STA) -no_init -exit flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|FAIL|CHECK) ' $$log | tee -a $@; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "CHECK PASS" ]; then \
	    echo "flat timing $$mode $$corner failed (exit $$status), log in $$log"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "flat timing: $$failed of 6 runs failed"; [ $$failed -eq 0 ]

flat-timing: $(TOP)/flat_timing.rpt

# ----------------------------------------------------------------------------
# Clock arrival across both levels
# ----------------------------------------------------------------------------

# Every mode and corner is run, one sta session at a time, and the target
# fails after the last run if any run failed or ended without CHECK PASS.
$(TOP)/clock_skew.rpt: flow/clock_skew.tcl $(TOP)/final.def $(SLICE)/final.def $(TOP_SDC)
	@mkdir -p $(TOP)/logs
	@: > $@; failed=0; \
	for mode in $(MODES); do for corner in slow fast; do \
	  log=$(TOP)/logs/clock_skew_$${mode}_$$corner.log; \
	  echo "== clock skew $$mode $$corner"; \
	  MODE=$$mode CORNER=$$corner $(STA) -no_init -exit flow/clock_skew.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|NOTE|FAIL|CHECK) ' $$log | tee -a $@; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "CHECK PASS" ]; then \
	    echo "clock skew $$mode $$corner failed (exit $$status), log in $$log"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "clock skew: $$failed of 6 runs failed"; [ $$failed -eq 0 ]

clock-skew: $(TOP)/clock_skew.rpt

# ----------------------------------------------------------------------------
# Timing model check
# ----------------------------------------------------------------------------

# The top's Liberty view as a black box against flat timing, in func at both
# corners, one sta session at a time. The generated table in doc/ is
# committed, so the target runs every time it is asked for.
MODEL_CHECK_VIEWS := $(foreach corner,slow fast,$(TOP)/views/fairway_cmc_$(corner).lib)

model-check: $(TOP)/final.def $(SLICE)/final.def $(MODEL_CHECK_VIEWS)
	$(foreach corner,slow fast,$(foreach view,model flat,$(call run,VIEW=$(view) CORNER=$(corner) \
	  $(STA) -no_init -exit flow/model_check.tcl,$(TOP)/logs/model_check_$(view)_$(corner));))
	$(PYTHON) flow/model_check.py --build $(BUILD) --out doc/timing_model_check.rst

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The top's and the slices' shares of every port budget, flat on both
# levels' final netlists and SPEF, one sta session at a time. The table in
# doc/ is committed, so the target runs every time it is asked for.
BUDGET_MODES ?= func mbist shift

budgets: $(TOP)/final.def $(SLICE)/final.def $(foreach mode,$(BUDGET_MODES),$(TOP)/views/fairway_cmc_$(mode).sdc \
         $(SLICE)/views/cmc_slice_$(mode).sdc)
	@mkdir -p $(TOP)/logs
	$(foreach mode,$(BUDGET_MODES),$(foreach corner,slow fast,$(call run,MODE=$(mode) CORNER=$(corner) \
	  $(STA) -no_init -exit flow/budgets.tcl,$(TOP)/logs/budgets_$(mode)_$(corner));))
	$(PYTHON) flow/budgets.py --build $(BUILD) --logs $(TOP)/logs --modes $(BUDGET_MODES) \
	  --commit $$(git rev-parse --short HEAD) --out doc/partition_budgets.rst

# ----------------------------------------------------------------------------
# Top grid study
# ----------------------------------------------------------------------------

# Static drop of the top's grid variants of the design plan, section 8.3, on the
# top's final database with the instance powers of its sign-off run
# (IR_POWERS). Each variant is one session; the figures are the analysis's
# own "Percentage drop" lines.
IR_POWERS ?= $(BUILD)/signoff/fairway_cmc/ir/VDD.tcl
IR_VARIANTS := \
  pass2:m7_strap_pitch=10.8,mesh_pitch=25.0 \
  mesh12:m7_strap_pitch=10.8,mesh_pitch=12.5 \
  m7_5:m7_strap_pitch=5.4,mesh_pitch=25.0 \
  both:m7_strap_pitch=5.4,mesh_pitch=12.5 \
  slices_off:m7_strap_pitch=10.8,mesh_pitch=12.5,slice_m7_pitch=5.4,slice_m7_offset=2.7 \
  slices:m7_strap_pitch=10.8,mesh_pitch=12.5,slice_m7_pitch=5.4,slice_m7_offset=0.0

ir-study: $(TOP)/final.odb
	@test -f $(IR_POWERS) || { echo "no sign-off IR script $(IR_POWERS)"; exit 1; }
	@mkdir -p $(BUILD)/ir_study
	@rm -f $(BUILD)/ir_study/summary.txt
	@for variant in $(IR_VARIANTS); do \
	  name=$${variant%%:*}; grid=$$(echo $${variant#*:} | tr ',=' '  '); \
	  LEVEL=fairway_cmc OUT=$(BUILD)/ir_study/$$name GRID="$$grid" IR_POWERS=$(IR_POWERS) \
	    $(OPENROAD) -no_init -exit flow/ir_study.tcl > $(BUILD)/ir_study/$$name.log 2>&1 \
	    || { tail -20 $(BUILD)/ir_study/$$name.log; exit 1; }; \
	  drops=$$(grep 'Percentage drop' $(BUILD)/ir_study/$$name.log | awk '{print $$4}' | tr '\n' ' '); \
	  test -n "$$drops" || { echo "$$name: no drop reported"; exit 1; }; \
	  echo "$$name $$grid VDD/VSS % $$drops" | tee -a $(BUILD)/ir_study/summary.txt; \
	done
