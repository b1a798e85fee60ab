FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fse/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/fse/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fse/base

# the platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and the clock gates stay usable for the RTL's own.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
# The mapper takes LVT and RVT only, so SLVT enters where repair needs it.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL
# FLOW_ARGS passes settings for a trial run, and FLOW_CONFIG a trial
# configuration that includes flow/config.mk.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
# FLOW_RTL may name an exported commit (git archive) to build from instead of the checkout
FLOW_RTL ?= $(CURDIR)
# Detailed routing differs with the thread count, so it is pinned, and the
# stage stamps include it.
FLOW_THREADS ?= 12
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  RTL_DIR=$(abspath $(FLOW_RTL)) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

RTL_FILES := $(addprefix $(FLOW_RTL)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_RTL)/design.json))
FLOW_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),$(FLOW_WORK)/macro_lib/$(macro).lib)

.PHONY: synth floorplan global-place place cts global-route route final ci-flow ci-flow-bad ci-early paths check-slvt check-slvt-bad macro-libs

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
macro-libs: $(MACRO_LIBS)

# The kit's SRAM views charge a flat 1.345 pJ for every clock edge. The copies
# drop every internal_power group, so macro power comes only from the stated
# per-instance figures.
$(FLOW_WORK)/macro_lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/internal_power *\( *\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  { print }' $< > $@.tmp
	! grep -q internal_power $@.tmp
	mv $@.tmp $@

# Each stage restarts from the database before it, and when the content of
# its own inputs changes. A stamp holds the checksum of a stage's inputs and is
# written only when that changes, so a new checkout or a touched file alone
# restarts nothing. The checks run side by side, so each make writes its own
# scratch copy.
STAMPS := $(FLOW_WORK)/stamps
SYNTH_INPUTS := $(RTL_FILES) constraints/fse_func.sdc flow/config.mk $(MACRO_LIBS)
FLOORPLAN_HOOKS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl flow/m7_reserve.tcl flow/scan_swap.tcl
PLACE_HOOKS := flow/scan_stitch.tcl
CTS_HOOKS := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl
ROUTE_INPUTS := flow/route.mk
FINAL_INPUTS := flow/route.mk flow/final_rc.tcl

define stage-stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo threads $(FLOW_THREADS); } | sha1sum > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1) inputs changed"; fi
endef
$(eval $(call stage-stamp,synth,$(SYNTH_INPUTS)))
$(STAMPS)/synth: $(MACRO_LIBS)
$(eval $(call stage-stamp,floorplan,$(FLOORPLAN_HOOKS)))
$(eval $(call stage-stamp,place,$(PLACE_HOOKS)))
$(eval $(call stage-stamp,cts,$(CTS_HOOKS)))
$(eval $(call stage-stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage-stamp,final,$(FINAL_INPUTS)))
.PHONY: FORCE

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# CI: the flow through global placement, held to its constraints in both
# modes, its macros and supplies, then the early sign-off on the placed database
FLOW_SLOW_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)) $(MACRO_LIBS)
FLOW_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
FLOW_CHECK = CHECK_LIBS='$(FLOW_SLOW_LIBS)' CHECK_CLOCKS='$(FLOW_CLOCKS)' openroad -exit -no_init -threads 8 scripts/flow_check.tcl

ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	failed=; \
	for run in func,3_3_place_gp,-,0 shift,3_3_place_gp,scan_en,0 grid,2_floorplan,-,1; do \
	  set -- $$(echo $$run | tr , ' '); name=$$1; free=$$3; [ $$free != - ] || free=; \
	  sdc=constraints/fse_$$name.sdc; [ -f $$sdc ] || sdc=; \
	  CHECK_DB=$(FLOW_RESULTS)/$$2.odb CHECK_SDC=$$sdc CHECK_FREE="$$free" CHECK_GRID=$$4 \
	    CHECK_REPORT=$(FLOW_REPORTS)/flow_check_$$name.txt $(FLOW_CHECK) > $(FLOW_LOGS)/flow_check_$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  echo "$$name:"; grep -E '^(FAIL|FLOW CHECK)' $(FLOW_LOGS)/flow_check_$$name.log | head -20; \
	done; \
	[ -z "$$failed" ] || { echo "flow check failed:$$failed"; exit 1; }

# an SDC with an unmatched name and an output without a delay must fail
FLOW_BAD_SDC := $(FLOW_WORK)/flow_check_bad.sdc
ci-flow-bad: $(FLOW_RESULTS)/3_3_place_gp.odb
	sed 's/ m_axis_tvalid}\]/}]/' constraints/fse_func.sdc > $(FLOW_BAD_SDC)
	! cmp -s constraints/fse_func.sdc $(FLOW_BAD_SDC)
	cat tests/cases/flow_check_bad.sdc >> $(FLOW_BAD_SDC)
	! CHECK_DB=$< CHECK_SDC=$(FLOW_BAD_SDC) CHECK_FREE= CHECK_GRID=0 \
	  CHECK_REPORT=$(FLOW_REPORTS)/flow_check_bad.txt $(FLOW_CHECK) > $(FLOW_LOGS)/flow_check_bad.log 2>&1
	grep -q 'FAIL sdc: get_ports no_such_port matches nothing' $(FLOW_LOGS)/flow_check_bad.log
	grep -q 'FAIL timing: endpoint m_axis_tvalid is unconstrained' $(FLOW_LOGS)/flow_check_bad.log
	@echo "ci-flow check failed on the bad SDC, as it must"

ci-early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run signoff/fse.toml --early $<

# worst setup paths of a placed database, by register group
PATHS_DB ?= $(FLOW_RESULTS)/3_place.odb
paths:
	CHECK_LIBS='$(FLOW_SLOW_LIBS)' CHECK_DB=$(PATHS_DB) CHECK_SDC=constraints/fse_func.sdc PATH_COUNT=200 \
	  PATH_REPORT=$(FLOW_REPORTS)/worst_paths.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 8 scripts/path_report.tcl > $(FLOW_LOGS)/path_report.log 2>&1
	sed -n '1,40p;/by register group/,$$p' $(FLOW_REPORTS)/worst_paths.txt

# SLVT share of the latest placed database
SLVT_DB ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.odb))
check-slvt:
	CHECK_DB=$(SLVT_DB) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

# a netlist with half its cells in SLVT must fail
check-slvt-bad:
	mkdir -p $(FLOW_LOGS)
	! CHECK_NETLIST=tests/cases/slvt_heavy.v CHECK_TOP=slvt_heavy openroad -exit -no_init -threads 1 scripts/check_slvt.tcl > $(FLOW_LOGS)/check_slvt_bad.log 2>&1
	grep -qx 'SLVT FAIL' $(FLOW_LOGS)/check_slvt_bad.log
	@echo "check-slvt failed on 50% SLVT, as it must"
