# Timing ECO on the routed database in two rounds, each written with its own
# routing: setup in the functional mode with the top level's bus beside the
# block, then the scan enable's buffer trees and hold in the shift mode. The
# second round is written as the fill stage of the variant eco, whose final
# report and GDS then come from the flow's own steps.
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 10
ECO_HEAD_MARGIN ?= 30
# the sign-off's clock slew limit at register clock pins, and the tree's buffer
ECO_CLOCK_SLEW ?= 60
ECO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
# hold uncertainty added at the pins behind a split leaf, for the leaf wire
ECO_LEAF_MARGIN ?= 25
ECO_INPUTS := flow/eco.tcl flow/eco_coupling.tcl flow/eco_common.tcl flow/final_rc.tcl mk/flow_eco.mk \
  scripts/views_extract.tcl scripts/coupling_spef.py
ECO_EXTRACT = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 scripts/views_extract.tcl

$(eval $(call stage-stamp,$(ECO_VARIANT),$(ECO_INPUTS)))

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

# routed database with the bus wires, and its coupling grounded at 2 and 0
$(ECO_RESULTS)/bus_2.spef $(ECO_RESULTS)/bus_0.spef &: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/$(ECO_VARIANT)
	mkdir -p $(@D)
	VIEWS_DB=$< VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/bus.spef $(ECO_EXTRACT) > $(@D)/bus_extract.log 2>&1 || \
	  { tail -5 $(@D)/bus_extract.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/bus_extract.log
	python3 scripts/coupling_spef.py $(@D)/bus.spef 2:$(@D)/bus_2.spef 0:$(@D)/bus_0.spef
	rm $(@D)/bus.spef

$(ECO_RESULTS)/7_1_coupling.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/bus_2.spef $(ECO_RESULTS)/bus_0.spef
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_coupling.tcl RUN_LOG_NAME_STEM=7_1_$(ECO_VARIANT)_coupling \
	  ECO_INPUT_ODB=$< ECO_SPEF_LATE=$(ECO_RESULTS)/bus_2.spef ECO_SPEF_EARLY=$(ECO_RESULTS)/bus_0.spef \
	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_func.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	  ECO_LEAF_MARGIN=$(ECO_LEAF_MARGIN)
	test -f $@

# the first round's wires, extracted as for sign-off
$(ECO_RESULTS)/7_1_coupling.spef: $(ECO_RESULTS)/7_1_coupling.odb
	VIEWS_DB=$< VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=0 VIEWS_SPEF=$@ $(ECO_EXTRACT) > $(@D)/7_1_extract.log 2>&1 || \
	  { tail -5 $(@D)/7_1_extract.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/7_1_extract.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_1_coupling.odb $(ECO_RESULTS)/7_1_coupling.spef
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_2_$(ECO_VARIANT) \
	  ECO_INPUT_ODB=$< ECO_INPUT_SPEF=$(ECO_RESULTS)/7_1_coupling.spef \
	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_shift.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HEAD_MARGIN=$(ECO_HEAD_MARGIN)
	test -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# the ECO's layout is the final one for the views and checks after it
SCAN_DB := $(ECO_RESULTS)/6_final.odb
XCHECK_NETLISTS := $(XCHECK_SYNTH) $(ECO_RESULTS)/6_final.v
BENCH_NETLIST := $(ECO_RESULTS)/6_final.v
SLVT_DB := $(ECO_RESULTS)/6_final.odb
IMAGE_ODB := $(ECO_RESULTS)/6_final.odb
VIEWS_DB := $(ECO_RESULTS)/6_final.odb
IR_REPORT_DB := $(ECO_RESULTS)/6_final.odb
