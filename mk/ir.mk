IR_WORK := $(abspath $(BUILD))/ir
IR_RESULTS := $(abspath $(BUILD))/flow/results/asap7/fse/base
IR_THREADS ?= 2

# database and workload power
# The power run reads the database through the stage variable of the sign-off
# configuration, so a database elsewhere is named relative to the flow's results.
IR_REPORT_DB ?= $(IR_RESULTS)/6_final.odb
IR_STAGE = $(shell python3 -c 'import os, sys; print(os.path.relpath(sys.argv[1].removesuffix(".odb"), sys.argv[2]))' \
  $(abspath $(IR_REPORT_DB)) $(IR_RESULTS))
IR_CONFIG ?= signoff/fse.toml
IR_POWER_RUN := $(IR_WORK)/power/power/instances.tsv
IR_POWER ?= $(IR_POWER_RUN)

# limits and figures from the locked limits file
# Static drop is linear in current, so the sign-off limit at peak power times
# 1.25 is the limit at 1.25 times peak.
IR_SCALE := 1.25
IR_LIMITS := signoff/fse.limits.toml
IR_LIMIT_PCT = $(shell python3 -c 'import sys, tomllib; print(round(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"] * $(IR_SCALE), 6))' $(IR_LIMITS))
IR_MACRO_MW = $(shell python3 -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(IR_LIMITS))

# The power run is at the typical corner, whose library gives the supply.
IR_UNITS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SRAM_TT_nldm_211120.lib.gz
IR_SUPPLY = $(shell zcat $(IR_UNITS_LIB) | sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' | head -1)

# The reserved M7 tracks fix the block origin to 192 nm in x, so the bump
# phase may be off the stated one by half of that.
IR_TOLERANCE := 0.096

IR_ENV = IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW='$(IR_MACRO_MW)' IR_SUPPLY=$(IR_SUPPLY) \
  IR_TOLERANCE=$(IR_TOLERANCE) IR_UNITS_LIB=$(IR_UNITS_LIB) IR_COMMIT=$$(git describe --always --dirty) FLOW_HOME=$(FLOW_HOME)
IR_TOOL = openroad -exit -no_init -threads $(IR_THREADS) scripts/ir_report.tcl

.PHONY: ir-report ir-report-bad

ir-report:
	@mkdir -p $(IR_WORK)
	@test -f $(IR_REPORT_DB) || { echo "FAIL ir report: $(IR_REPORT_DB) is missing"; exit 1; }
	@test -n "$(IR_SUPPLY)" -a -n "$(IR_LIMIT_PCT)" -a -n "$(IR_MACRO_MW)" || \
	  { echo "FAIL ir report: supply, limit or SRAM figures not read"; exit 1; }
ifeq ($(IR_POWER),$(IR_POWER_RUN))
	@echo "ir report: power run on $(IR_REPORT_DB)"
	@signoff run $(IR_CONFIG) --only power -D stage=$(IR_STAGE) -j $(IR_THREADS) --out $(IR_WORK)/power \
	  > $(IR_WORK)/power.log 2>&1 || { tail -5 $(IR_WORK)/power.log; echo "FAIL ir report: the power run failed"; exit 1; }
endif
	@test -s $(IR_POWER) || { echo "FAIL ir report: $(IR_POWER) is missing"; exit 1; }
	@rm -f $(IR_WORK)/report.txt
	@$(IR_ENV) IR_DB=$(abspath $(IR_REPORT_DB)) IR_POWER=$(IR_POWER) IR_OUT=$(IR_WORK)/solve IR_REPORT=$(IR_WORK)/report.txt \
	  IR_POWER_SOURCE='$(if $(filter $(IR_POWER_RUN),$(IR_POWER)),workload run of $(IR_CONFIG), $(IR_POWER),$(IR_POWER))' \
	  $(IR_TOOL) > $(IR_WORK)/report.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ir report|IR REPORT)' $(IR_WORK)/report.log; \
	  [ $$status -eq 0 ] && tail -1 $(IR_WORK)/report.txt | grep -qx 'IR REPORT PASS' || \
	  { echo "FAIL ir report: see $(IR_WORK)/report.log"; exit 1; }
	@echo "written: $(IR_WORK)/report.txt"
	@$(MAKE) --no-print-directory ir-report-bad

# The report must fail on a database without the M7 risers west of x = 100 um,
# and on a power file that lacks one cell.
IR_BAD := $(IR_WORK)/bad
ir-report-bad:
	@mkdir -p $(IR_BAD)
	@test -s $(IR_POWER) || { echo "FAIL bad case: $(IR_POWER) is missing, run make ir-report"; exit 1; }
	@GOOD_DB=$(abspath $(IR_REPORT_DB)) BAD_DB=$(IR_BAD)/cut_risers.odb openroad -exit -no_init tests/cases/ir_cut_risers.tcl \
	  > $(IR_BAD)/cut_risers_make.log 2>&1 || { echo "FAIL bad case: the cut database was not written"; exit 1; }
	@if $(IR_ENV) IR_DB=$(IR_BAD)/cut_risers.odb IR_POWER=$(IR_POWER) IR_OUT=$(IR_BAD)/cut_risers \
	    IR_REPORT=$(IR_BAD)/cut_risers.txt IR_POWER_SOURCE=$(IR_POWER) IR_PHASES=stated $(IR_TOOL) \
	    > $(IR_BAD)/cut_risers.log 2>&1; then \
	  echo "FAIL bad case: the report passed a grid without its western risers"; exit 1; fi
	@grep -E '^FAIL stated (VDD|VSS): .* over the .* limit' $(IR_BAD)/cut_risers.log || \
	  { echo "FAIL bad case: the cut risers failed without a drop over the limit"; exit 1; }
	@cell=$$(awk -F'\t' 'NR > 1 && $$6 > 0 && $$2 !~ /^fake/ { print $$1; exit }' $(IR_POWER)); \
	  awk -F'\t' -v cell="$$cell" '$$1 != cell' $(IR_POWER) > $(IR_BAD)/missing.tsv; \
	  if $(IR_ENV) IR_DB=$(abspath $(IR_REPORT_DB)) IR_POWER=$(IR_BAD)/missing.tsv IR_OUT=$(IR_BAD)/missing \
	      IR_REPORT=$(IR_BAD)/missing.txt IR_POWER_SOURCE=$(IR_BAD)/missing.tsv IR_PHASES=stated $(IR_TOOL) \
	      > $(IR_BAD)/missing.log 2>&1; then \
	    echo "FAIL bad case: the report passed without the power of $$cell"; exit 1; fi; \
	  grep -F "FAIL power: no power figure for $$cell " $(IR_BAD)/missing.log || \
	    { echo "FAIL bad case: the missing power of $$cell was not named"; exit 1; }
	@echo "PASS bad case: the cut risers and the missing power figure both failed the report"
