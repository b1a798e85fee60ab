# Deferred, not a release: the block's own crosstalk closed at its bound, as an ECO on
# release 1.1's final database, in the flow variant xtalk. The bound scales
# every coupling capacitance of the block, and the coupling to a wire on
# every reserved M7 track, by 2 on late paths and 0 on early ones. No
# function changes. A timing round at the bound in the functional mode,
# which serves the test modes too, swaps cells on failing setup paths to
# their SLVT twins in place, adds delay cells and resizes, with its own
# routing. The clock nets' spacing rule (make xtalk-clock) is a stage of
# its own that the round does not yet start from: its first run stopped in
# detailed routing (run record 016).
XTALK_VARIANT := xtalk
XTALK_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(XTALK_VARIANT)
XTALK_START := $(CLEAR_RESULTS)/6_final.odb
XTALK_HOLD_MARGIN ?= 5
# Instances whose nets are routed again with the round's ($$$$ reaches the
# flow's own make as $$, and its session as one dollar): run 016's rounds
# stopped at DRT-1231 on these flops' scan enable pins, which they never
# touched
XTALK_ACCESS_INSTS ?= u_egress.g_entry\[5\].stored\[30\]$$$$_DFF_P_ u_flow_match.kind_7\[2\]$$$$_DFF_P_
# passes of SLVT swaps on the failing setup paths at the bound, func only
XTALK_SLVT_PASSES ?= 3
# as extracted: release 1.0's signed-off +12.8 ps setup and +11.7 ps hold,
# and a picosecond or so for the new cells' routing
XTALK_NOMINAL_SETUP_MARGIN ?= 14
XTALK_NOMINAL_HOLD_MARGIN ?= 13
XTALK_ORFS = $(ORFS) FLOW_VARIANT=$(XTALK_VARIANT)

# the clock stage and the timing rounds restart on their own inputs
$(eval $(call stage-stamp,xtalk_clock,flow/xtalk_clock.tcl))
XTALK_ROUND_INPUTS := flow/xtalk_eco.tcl flow/xtalk_common.tcl flow/eco_common.tcl flow/final_rc.tcl mk/flow_eco_xtalk.mk \
  scripts/views_extract.tcl scripts/coupling_spef.py scripts/spef_double_coupling.sh
$(eval $(call stage-stamp,$(XTALK_VARIANT),$(XTALK_ROUND_INPUTS)))

.PHONY: xtalk xtalk-clock
xtalk: $(XTALK_RESULTS)/6_final.odb $(XTALK_RESULTS)/6_final.gds
xtalk-clock: $(XTALK_RESULTS)/7_0_clock.odb

# release 1.1's final database, the round's start
$(XTALK_RESULTS)/7_0_start.odb: $(XTALK_START)
	mkdir -p $(@D)
	cp $< $@

# the clock nets under their spacing rule; no cell moves
$(XTALK_RESULTS)/7_0_clock.odb: $(XTALK_START) $(STAMPS)/xtalk_clock
	mkdir -p $(@D)
	rm -f $@
	$(XTALK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xtalk_clock.tcl RUN_LOG_NAME_STEM=7_0_xtalk_clock \
	  XTALK_INPUT_ODB=$< XTALK_ODB=$@
	test -f $@

# A stage's database with the bus wires, its coupling to them grounded at 2
# and 0, and a late copy with the block's own coupling doubled; the early
# one keeps it, and read_spef's factor of 0 then drops it.
$(XTALK_RESULTS)/%_bus_2.spef $(XTALK_RESULTS)/%_bus_0.spef &: $(XTALK_RESULTS)/%.odb
	VIEWS_DB=$< VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/$*_bus.spef $(ECO_EXTRACT) > $(@D)/$*_extract.log 2>&1 || \
	  { tail -5 $(@D)/$*_extract.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/$*_extract.log
	python3 scripts/coupling_spef.py $(@D)/$*_bus.spef 2:$(@D)/$*_bus_2.spef 0:$(@D)/$*_bus_0.spef
	rm $(@D)/$*_bus.spef

$(XTALK_RESULTS)/%_late.spef: $(XTALK_RESULTS)/%_bus_2.spef scripts/spef_double_coupling.sh
	scripts/spef_double_coupling.sh $< $@

# the block alone, extracted as for sign-off
$(XTALK_RESULTS)/%_nominal.spef: $(XTALK_RESULTS)/%.odb
	VIEWS_DB=$< VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=0 VIEWS_SPEF=$@ $(ECO_EXTRACT) > $(@D)/$*_nominal.log 2>&1 || \
	  { tail -5 $(@D)/$*_nominal.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/$*_nominal.log

# round: stem, input stage, mode, setup margin as extracted or nothing,
# SLVT passes
xtalk-round = rm -f $@; \
  $(XTALK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xtalk_eco.tcl RUN_LOG_NAME_STEM=$(1) \
    XTALK_INPUT_ODB=$(XTALK_RESULTS)/$(2).odb XTALK_SPEF_LATE=$(XTALK_RESULTS)/$(2)_late.spef \
    XTALK_SPEF_EARLY=$(XTALK_RESULTS)/$(2)_bus_0.spef XTALK_SPEF_NOMINAL=$(XTALK_RESULTS)/$(2)_nominal.spef \
    XTALK_ODB=$@ XTALK_MODE=$(3) XTALK_SDC=$(CURDIR)/constraints/fse_$(3).sdc \
    XTALK_HOLD_MARGIN=$(XTALK_HOLD_MARGIN) XTALK_NOMINAL_SETUP_MARGIN=$(4) \
    XTALK_NOMINAL_HOLD_MARGIN=$(XTALK_NOMINAL_HOLD_MARGIN) XTALK_SLVT_PASSES=$(or $(5),0) \
    XTALK_ACCESS_INSTS='$(XTALK_ACCESS_INSTS)'; \
  test -f $@

# Functional mode: SLVT swaps and hold at the bound, then setup and hold as
# extracted, written as the flow's fill stage. It serves the test modes
# too: the scan flops' D and SI checks do not depend on SE, so the shift and
# capture modes time the same register paths on scan_clk, which shares the
# tree below the root mux; the ports' hold budgets are 0 in every mode.
$(XTALK_RESULTS)/6_1_fill.odb: $(XTALK_RESULTS)/7_0_start.odb $(XTALK_RESULTS)/7_0_start_late.spef $(XTALK_RESULTS)/7_0_start_bus_0.spef $(XTALK_RESULTS)/7_0_start_nominal.spef $(STAMPS)/$(XTALK_VARIANT)
	$(call xtalk-round,7_1_xtalk_func,7_0_start,func,$(XTALK_NOMINAL_SETUP_MARGIN),$(XTALK_SLVT_PASSES))
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc

$(XTALK_RESULTS)/6_final.odb: $(XTALK_RESULTS)/6_1_fill.odb
	$(XTALK_ORFS) do-6_report

$(XTALK_RESULTS)/6_final.gds: $(XTALK_RESULTS)/6_final.odb
	$(XTALK_ORFS) do-gds
