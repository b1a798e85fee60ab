# Release 1.1: the counter clear taken into release 1.0's routed database as
# a functional ECO, in the flow variant clear. The patched RTL is synthesised
# with release 1.0's settings, for the ECO's reference and for equivalence.
CLEAR_VARIANT := clear
CLEAR_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(CLEAR_VARIANT)
CLEAR_LOGS := $(FLOW_WORK)/logs/asap7/fse/$(CLEAR_VARIANT)
CLEAR_ORFS = $(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) RTL_DIR=$(CLEAR_SRC)
CLEAR_RTL_FILES = $(addprefix $(CLEAR_SRC)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

.PHONY: clear-synth
clear-synth: $(CLEAR_RESULTS)/1_2_yosys.v

$(eval $(call stage-stamp,clear_synth,$(CLEAR_DIR)/design.json $(CLEAR_RTL_FILES) constraints/fse_func.sdc flow/config.mk $(MACRO_LIBS)))

$(CLEAR_RESULTS)/1_2_yosys.v: $(CLEAR_DIR)/design.json $(STAMPS)/clear_synth
	$(CLEAR_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# The functional ECO starts from the timing ECO's final database of release
# 1.0. Its gates follow the RTL patch, so a change of either restarts it.
# The two timing rounds of release 1.0 then run on it, each with its own
# routing: setup and hold in the functional mode with the top level's bus,
# then the scan enable trees and hold in the shift mode.
CLEAR_INPUTS := flow/clear_patch.tcl eco/clear-rtl.patch $(ECO_INPUTS) mk/flow_eco_clear.mk
$(eval $(call stage-stamp,$(CLEAR_VARIANT),$(CLEAR_INPUTS)))

.PHONY: clear clear-patch
clear: $(CLEAR_RESULTS)/6_final.odb $(CLEAR_RESULTS)/6_final.gds
clear-patch: $(CLEAR_RESULTS)/7_0_patch.odb

$(CLEAR_RESULTS)/7_0_patch.odb: $(ECO_RESULTS)/6_final.odb $(STAMPS)/$(CLEAR_VARIANT)
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/clear_patch.tcl RUN_LOG_NAME_STEM=7_0_clear_patch \
	  CLEAR_INPUT_ODB=$< CLEAR_ODB=$@ CLEAR_SDC=$(CURDIR)/constraints/fse_func.sdc
	test -f $@

$(CLEAR_RESULTS)/bus_2.spef $(CLEAR_RESULTS)/bus_0.spef &: $(CLEAR_RESULTS)/7_0_patch.odb
	VIEWS_DB=$< VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/bus.spef $(ECO_EXTRACT) > $(@D)/bus_extract.log 2>&1 || \
	  { tail -5 $(@D)/bus_extract.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/bus_extract.log
	python3 scripts/coupling_spef.py $(@D)/bus.spef 2:$(@D)/bus_2.spef 0:$(@D)/bus_0.spef
	rm $(@D)/bus.spef

$(CLEAR_RESULTS)/7_1_coupling.odb: $(CLEAR_RESULTS)/7_0_patch.odb $(CLEAR_RESULTS)/bus_2.spef $(CLEAR_RESULTS)/bus_0.spef
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_coupling.tcl RUN_LOG_NAME_STEM=7_1_clear_coupling \
	  ECO_INPUT_ODB=$< ECO_SPEF_LATE=$(@D)/bus_2.spef ECO_SPEF_EARLY=$(@D)/bus_0.spef \
	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_func.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	  ECO_LEAF_MARGIN=$(ECO_LEAF_MARGIN)
	test -f $@

$(CLEAR_RESULTS)/7_1_coupling.spef: $(CLEAR_RESULTS)/7_1_coupling.odb
	VIEWS_DB=$< VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=0 VIEWS_SPEF=$@ $(ECO_EXTRACT) > $(@D)/7_1_extract.log 2>&1 || \
	  { tail -5 $(@D)/7_1_extract.log; exit 1; }
	! grep -E '^\[ERROR' $(@D)/7_1_extract.log

$(CLEAR_RESULTS)/6_1_fill.odb: $(CLEAR_RESULTS)/7_1_coupling.odb $(CLEAR_RESULTS)/7_1_coupling.spef
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_2_clear_shift \
	  ECO_INPUT_ODB=$< ECO_INPUT_SPEF=$(@D)/7_1_coupling.spef \
	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_shift.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HEAD_MARGIN=$(ECO_HEAD_MARGIN)
	test -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc

$(CLEAR_RESULTS)/6_final.odb: $(CLEAR_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) do-6_report

$(CLEAR_RESULTS)/6_final.gds: $(CLEAR_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(CLEAR_VARIANT) do-gds
