# Release 1.1's views and checks are release 1.0's rules, pointed at the
# final layout of the flow variant clear and at the patched bench, and
# writing under build/clear. This file is read before mk/flow*.mk, so its
# settings stay recursive and no rule line names a directory of theirs.
CLEAR_WORK ?= $(abspath $(BUILD))/clear
CLEAR_CHECKS = $(CLEAR_WORK)/checks
CLEAR_DB ?= $(CLEAR_RESULTS)/6_final.odb
CLEAR_NETLIST ?= $(CLEAR_RESULTS)/6_final.v
CLEAR_SYNTH ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/fse_clear.toml", "rb"))["files"]["synth"])')

.PHONY: clear-views clear-views-commit clear-check-lef clear-check-lef-bad clear-check-lef-committed clear-coupling \
  clear-ir-report clear-check-cells clear-check-scan clear-check-scan-bad clear-check-xcheck clear-check-xcheck-bad \
  clear-check-slvt clear-check-slvt-bad clear-check-bench-netlist clear-check-bench-netlist-bad \
  clear-check-floorplan clear-check-floorplan-bad

# views, abstract checks and coupling
# The notice line names release 1.1's rules, in the build as in views/1.1.
CLEAR_VIEWS_NOTICE := generated file, written by make clear-views and copied to views/1.1 by make clear-views-commit, do not edit
CLEAR_VIEWS_COMMITTED ?= views/1.1
CLEAR_VIEWS_ARGS = VIEWS=$(CLEAR_WORK)/views VIEWS_DB=$(abspath $(CLEAR_DB)) VIEWS_COMMITTED=$(CLEAR_VIEWS_COMMITTED) \
  VIEWS_NOTICE='$(CLEAR_VIEWS_NOTICE)'

clear-views:
	@$(MAKE) --no-print-directory views $(CLEAR_VIEWS_ARGS)

clear-views-commit:
	@$(MAKE) --no-print-directory views-commit $(CLEAR_VIEWS_ARGS)

clear-check-lef:
	@$(MAKE) --no-print-directory check-lef $(CLEAR_VIEWS_ARGS)

clear-check-lef-bad:
	@$(MAKE) --no-print-directory check-lef-bad $(CLEAR_VIEWS_ARGS)

clear-check-lef-committed:
	@$(MAKE) --no-print-directory check-lef-committed $(CLEAR_VIEWS_ARGS)

clear-coupling:
	@$(MAKE) --no-print-directory coupling $(CLEAR_VIEWS_ARGS)

# IR report
# The workload's power comes from release 1.1's sign-off configuration, whose
# stage variable names the database from the flow variant clear.
clear-ir-report: clear-src
	@$(MAKE) --no-print-directory ir-report IR_CONFIG=signoff/fse_clear.toml IR_RESULTS=$(CLEAR_RESULTS) \
	  IR_WORK=$(CLEAR_WORK)/ir IR_REPORT_DB=$(abspath $(CLEAR_DB))

# scan flush, four-state reset, SLVT share
clear-check-cells:
	@$(MAKE) --no-print-directory check-cells CHECKS=$(CLEAR_CHECKS)

clear-check-scan:
	@$(MAKE) --no-print-directory check-scan CHECKS=$(CLEAR_CHECKS) SCAN_DB=$(abspath $(CLEAR_DB))

clear-check-scan-bad:
	@$(MAKE) --no-print-directory check-scan-bad CHECKS=$(CLEAR_CHECKS) SCAN_DB=$(abspath $(CLEAR_DB))

clear-check-xcheck:
	@$(MAKE) --no-print-directory check-xcheck CHECKS=$(CLEAR_CHECKS) XCHECK_SYNTH=$(CLEAR_SYNTH) \
	  XCHECK_NETLISTS='$(CLEAR_SYNTH) $(abspath $(CLEAR_NETLIST))'

# the output valid register loses its reset in a copy of the patched RTL
CLEAR_XCHECK_BAD = $(CLEAR_CHECKS)/xcheck_bad
CLEAR_SRC_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLEAR_SRC)/design.json)

clear-check-xcheck-bad: clear-src
	@$(MAKE) --no-print-directory check-cells $(CLEAR_CHECKS)/lib/done CHECKS=$(CLEAR_CHECKS)
	rm -rf $(CLEAR_XCHECK_BAD)
	mkdir -p $(CLEAR_XCHECK_BAD)
	cp -r $(CLEAR_SRC)/rtl $(CLEAR_XCHECK_BAD)/
	sed -i '/^ *output_valid <= 1.b0;/d' $(CLEAR_XCHECK_BAD)/rtl/fse_egress.sv
	! cmp -s $(CLEAR_SRC)/rtl/fse_egress.sv $(CLEAR_XCHECK_BAD)/rtl/fse_egress.sv
	cd $(CLEAR_XCHECK_BAD) && CHECKS_LIB_DIR=$(CLEAR_CHECKS)/lib CHECKS_RTL="$(CLEAR_SRC_RTL)" CHECKS_NETLIST=fse_bad.v \
	  yosys -m slang -q -l yosys.log -c $(CURDIR)/scripts/checks_synth.tcl
	! scripts/xcheck.sh $(CLEAR_XCHECK_BAD) $(CLEAR_CHECKS)/cells/asap7.v $(CLEAR_XCHECK_BAD)/fse_bad.v
	grep -q 'm_axis_tvalid x' $(CLEAR_XCHECK_BAD)/fse_bad/xcheck.log
	@echo "check-xcheck failed without the output valid reset in the patched RTL, as it must"

clear-check-slvt:
	@$(MAKE) --no-print-directory check-slvt SLVT_DB=$(abspath $(CLEAR_DB))

clear-check-slvt-bad:
	@$(MAKE) --no-print-directory check-slvt-bad FLOW_LOGS=$(CLEAR_WORK)/slvt

# the patched bench on the final netlist, and with the tuser driver cut
clear-check-bench-netlist: clear-src
	@BENCH_DESIGN=$(CLEAR_DIR)/design.json $(MAKE) --no-print-directory check-bench-netlist \
	  CHECKS=$(CLEAR_CHECKS) BENCH_NETLIST=$(abspath $(CLEAR_NETLIST))

clear-check-bench-netlist-bad: clear-src
	@BENCH_DESIGN=$(CLEAR_DIR)/design.json $(MAKE) --no-print-directory check-bench-netlist-bad \
	  CHECKS=$(CLEAR_CHECKS) BENCH_NETLIST=$(abspath $(CLEAR_NETLIST))

# floorplan targets
# The ECO keeps release 1.0's floorplan and placement, so the final database
# is held to the targets of a placed one, and its routed wires to the layer
# and reserved M7 track rules.
CLEAR_FLOORPLAN = $(CLEAR_WORK)/floorplan

clear-check-floorplan:
	@mkdir -p $(CLEAR_FLOORPLAN)
	@test -f $(CLEAR_DB) || { echo "FAIL routed: $(CLEAR_DB) is missing, run make clear"; exit 1; }
	@CHECK_DB=$(CLEAR_DB) CHECK_STAGE=routed CHECK_SETTINGS='$(floorplan-settings)' \
	  CHECK_REPORT=$(CLEAR_FLOORPLAN)/check_routed.txt $(FLOORPLAN_CHECK) > $(CLEAR_FLOORPLAN)/check_routed.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|FLOORPLAN CHECK)' $(CLEAR_FLOORPLAN)/check_routed.log; [ $$status -eq 0 ]
	@$(MAKE) --no-print-directory clear-check-floorplan-bad

# a macro moved into the pin room of another, a header pin on the east edge,
# a signal segment and a via on reserved M7 tracks, a signal segment on M8 and
# a scan input cut
clear-check-floorplan-bad:
	@mkdir -p $(CLEAR_FLOORPLAN)
	@GOOD_DB=$(abspath $(CLEAR_DB)) BAD_DB=$(CLEAR_FLOORPLAN)/bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(CLEAR_FLOORPLAN)/bad_make.log 2>&1 && \
	  GOOD_DB=$(CLEAR_FLOORPLAN)/bad.odb BAD_DB=$(CLEAR_FLOORPLAN)/bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_routed_bad.tcl >> $(CLEAR_FLOORPLAN)/bad_make.log 2>&1 || \
	  { echo "FAIL bad case: the spoilt database was not written"; exit 1; }
	@if CHECK_DB=$(CLEAR_FLOORPLAN)/bad.odb CHECK_STAGE=routed CHECK_SETTINGS='$(floorplan-settings)' \
	    CHECK_REPORT=$(CLEAR_FLOORPLAN)/check_bad.txt $(FLOORPLAN_CHECK) > $(CLEAR_FLOORPLAN)/check_bad.log 2>&1; then \
	  echo "FAIL bad case: the check passed a moved macro, a pin on the wrong edge, wires on reserved layers and tracks and a cut chain"; exit 1; fi
	@grep -q '^FAIL keepout:flow_action_way0:' $(CLEAR_FLOORPLAN)/check_bad.txt && \
	  grep -q '^FAIL pins:sides: 1 on the wrong edge {s_axis_tvalid east}' $(CLEAR_FLOORPLAN)/check_bad.txt || \
	  { echo "FAIL bad case: the check failed without naming the moved macro and pin"; exit 1; }
	@grep -q '^FAIL layers:signal: 1 signal shapes on M8 or M9' $(CLEAR_FLOORPLAN)/check_bad.txt && \
	  grep -q '^FAIL m7:free: .* 2 on or beside a reserved track {scan_in\[0\] .*} {scan_in\[2\] .*}' $(CLEAR_FLOORPLAN)/check_bad.txt || \
	  { echo "FAIL bad case: the check failed without counting the M8 segment and the M7 segment and via"; exit 1; }
	@grep -q '^FAIL scan:chains: 8 chains .*ends at no port' $(CLEAR_FLOORPLAN)/check_bad.txt && \
	  grep -q '^FAIL scan:flops:' $(CLEAR_FLOORPLAN)/check_bad.txt || \
	  { echo "FAIL bad case: the check failed without finding the cut chain"; exit 1; }
	@echo "PASS bad case: $$(grep -c '^FAIL' $(CLEAR_FLOORPLAN)/check_bad.txt) items failed, the moved macro and pin, the M8 segment, the M7 segment and via and the cut chain among them"

# release 1.1's layout pictures, beside release 1.0's
.PHONY: clear-layout-image
clear-layout-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_ODB=$(abspath $(CLEAR_DB)) IMAGE_WORK=$(CLEAR_WORK)/image \
	  IMAGE_PNG=doc/layout-1.1.png IMAGE_CONGESTION=doc/congestion-1.1.png IMAGE_TITLE='fse release 1.1, clear/6_final.odb'
