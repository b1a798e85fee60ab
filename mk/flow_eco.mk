# timing ECO on the routed database, written as the fill stage of the variant
# eco, whose final report and GDS then come from the flow's own steps
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 10
ECO_HEAD_MARGIN ?= 30
ECO_INPUTS := flow/eco.tcl flow/final_rc.tcl mk/flow_eco.mk

$(eval $(call stage-stamp,$(ECO_VARIANT),$(ECO_INPUTS)))

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/$(ECO_VARIANT)
	mkdir -p $(@D)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_$(ECO_VARIANT) \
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
