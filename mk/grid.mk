# Grid via mend on the final routed layout of each release
# (flow/grid_vias.tcl): every grid via keeps 11 nm of M7 beyond each of its
# cuts along the riser (V7.M7.EN.1). The mended layout is written as a flow
# variant of its own, named after the layout it mends with _grid, whose final
# report and GDS come from the flow's own steps, and it is the release's final
# layout. This file is read after mk/flow_eco*.mk, in this tree and in
# release 1.2's copy, so its settings of the checks' databases stand.
GRID_INPUTS := flow/grid_vias.tcl mk/grid.mk
$(eval $(call stage-stamp,grid_vias,$(GRID_INPUTS)))

# $(1): results folder of the routed layout, $(2): flow variant of the mended one
define grid-vias
$(FLOW_WORK)/results/asap7/fse/$(2)/6_1_fill.odb: $(1)/6_final.odb $(STAMPS)/grid_vias
	mkdir -p $$(@D)
	rm -f $$@
	$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/grid_vias.tcl RUN_LOG_NAME_STEM=7_4_$(2) \
	  GRID_INPUT_ODB=$(1)/6_final.odb GRID_ODB=$$@
	test -f $$@
	cp $(1)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(1)/6_final.sdc $$(@D)/6_final.sdc

$(FLOW_WORK)/results/asap7/fse/$(2)/6_final.odb: $(FLOW_WORK)/results/asap7/fse/$(2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(2) do-6_report

$(FLOW_WORK)/results/asap7/fse/$(2)/6_final.gds: $(FLOW_WORK)/results/asap7/fse/$(2)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(2) do-gds
endef

# The final layout of this tree's flow: the closing round in release 1.2's
# copy, the timing ECO in release 1.0's tree.
ifdef CLOSE_RESULTS
GRID_SOURCE := $(CLOSE_RESULTS)
GRID_VARIANT := $(CLOSE_VARIANT)_grid
else
GRID_SOURCE := $(ECO_RESULTS)
GRID_VARIANT := $(ECO_VARIANT)_grid
endif
GRID_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(GRID_VARIANT)
$(eval $(call grid-vias,$(GRID_SOURCE),$(GRID_VARIANT)))
eco: $(GRID_RESULTS)/6_final.odb $(GRID_RESULTS)/6_final.gds

# release 1.1: the counter clear's ECO
CLEAR_GRID_VARIANT := $(CLEAR_VARIANT)_grid
CLEAR_GRID_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(CLEAR_GRID_VARIANT)
$(eval $(call grid-vias,$(CLEAR_RESULTS),$(CLEAR_GRID_VARIANT)))
clear: $(CLEAR_GRID_RESULTS)/6_final.odb $(CLEAR_GRID_RESULTS)/6_final.gds

# the checks after the flow read the mended layouts
$(foreach name,SCAN_DB SLVT_DB IMAGE_ODB VIEWS_DB IR_REPORT_DB,$(eval $(name) := $(GRID_RESULTS)/6_final.odb))
XCHECK_NETLISTS := $(XCHECK_SYNTH) $(GRID_RESULTS)/6_final.v
BENCH_NETLIST := $(GRID_RESULTS)/6_final.v
CLEAR_DB := $(CLEAR_GRID_RESULTS)/6_final.odb
CLEAR_NETLIST := $(CLEAR_GRID_RESULTS)/6_final.v

# Via enclosure on two opposite sides, every cut of the whole layout
# (scripts/check_via_enclosure.py). The failing cases: the routed layout
# before the mend must miss V7.M7.EN.1, and of the hand-made layouts
# (tests/cases/via_enclosure_cases.py) the good one must pass and the bad one
# miss exactly its three cuts.
VIAS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIAS_CHECK = $(VIAS_PYTHON) scripts/check_via_enclosure.py
VIAS_WORK ?= $(abspath $(BUILD))/checks/vias
VIAS_GDS ?= $(GRID_RESULTS)/6_final.gds
VIAS_UNMENDED_GDS ?= $(GRID_SOURCE)/6_final.gds

.PHONY: check-vias check-vias-bad check-vias-cases clear-check-vias clear-check-vias-bad hash-check-vias hash-check-vias-bad

check-vias:
	@mkdir -p $(VIAS_WORK)
	@test -f $(VIAS_GDS) || { echo "FAIL check-vias: $(VIAS_GDS) is missing"; exit 1; }
	$(VIAS_CHECK) $(VIAS_GDS) $(VIAS_WORK)/report.txt fse

check-vias-bad: check-vias-cases
	@mkdir -p $(VIAS_WORK)
	@test -f $(VIAS_UNMENDED_GDS) || { echo "FAIL check-vias-bad: $(VIAS_UNMENDED_GDS) is missing"; exit 1; }
	! $(VIAS_CHECK) $(VIAS_UNMENDED_GDS) $(VIAS_WORK)/unmended.txt fse > $(VIAS_WORK)/unmended.log 2>&1
	grep -E '^FAIL V7\.M7\.EN\.1: [0-9]+ cuts measured at 11 nm, [1-9][0-9]* missed' $(VIAS_WORK)/unmended.txt
	@echo "check-vias failed on the layout before the mend, as it must"

check-vias-cases:
	@mkdir -p $(VIAS_WORK)/cases
	$(VIAS_PYTHON) tests/cases/via_enclosure_cases.py $(VIAS_WORK)/cases/good.gds $(VIAS_WORK)/cases/bad.gds
	$(VIAS_CHECK) $(VIAS_WORK)/cases/good.gds $(VIAS_WORK)/cases/good.txt
	! $(VIAS_CHECK) $(VIAS_WORK)/cases/bad.gds $(VIAS_WORK)/cases/bad.txt > $(VIAS_WORK)/cases/bad.log 2>&1
	grep -qx 'FAIL V7.M7.EN.1: 3 cuts measured at 11 nm, 2 missed, at (21.000, 2.000); (23.000, 2.000)' $(VIAS_WORK)/cases/bad.txt
	grep -qx 'FAIL V8.M9.EN.2: 2 cuts measured at 20 nm, 1 missed, at (30.030, 2.000)' $(VIAS_WORK)/cases/bad.txt
	test $$(grep -c '^FAIL' $(VIAS_WORK)/cases/bad.txt) -eq 2
	@echo "check-vias passed the good case and failed the bad one, as it must"

clear-check-vias:
	@$(MAKE) --no-print-directory check-vias VIAS_GDS=$(CLEAR_GRID_RESULTS)/6_final.gds VIAS_WORK=$(abspath $(BUILD))/clear/checks/vias

clear-check-vias-bad:
	@$(MAKE) --no-print-directory check-vias-bad VIAS_UNMENDED_GDS=$(CLEAR_RESULTS)/6_final.gds \
	  VIAS_WORK=$(abspath $(BUILD))/clear/checks/vias

# release 1.2: the same rules inside its copy
hash-check-vias hash-check-vias-bad: hash-%: hash-copy-exists
	+@$(HASH_MAKE) $*
