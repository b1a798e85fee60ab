# scan_en to the SE pin of every scan flop and clock gate, in the shift mode
# of SCAN_EN_SDC, at SS and FF, with the sign-off extraction and with the bus
# coupling at its bound (0 on early paths, 2 on late ones). Each run first
# walks the fan-out of scan_en through buffers and inverters, which must end
# on those SE pins alone. The database, extractions and Liberty copies are
# those of the views folder VIEWS.
# This file is read before mk/views.mk, so its settings stay recursive and no
# rule line names a folder or list of views.mk's.
SCAN_EN_SDC ?= $(COUPLING_SDC_DIR)/fse_shift.sdc
SCAN_EN_SCRIPT ?= scripts/check_scan_en.tcl
SCAN_EN_WORK ?= $(VIEWS)/scan_en
SCAN_EN_RUNS := ss_signoff ff_signoff ss_bound ff_bound
SCAN_EN_SPEF_MIN_signoff = $(VIEWS)/fse.spef
SCAN_EN_SPEF_MAX_signoff = $(VIEWS)/fse.spef
SCAN_EN_SPEF_MIN_bound = $(COUPLING)/bus_0.spef
SCAN_EN_SPEF_MAX_bound = $(COUPLING)/bus_2.spef

.PHONY: check-scan-en check-scan-en-bad scan-en-inputs

scan-en-inputs:
	@$(MAKE) --no-print-directory -s -j$(VIEWS_JOBS) $(VIEWS)/fse.spef $(COUPLING)/bus_0.spef $(COUPLING)/bus_2.spef \
	  $(call coupling-lib-copies,ss) $(call coupling-lib-copies,ff)

# one run, named corner_parasitics
# The script fails only when it can't time. A check that fails is written in
# its report, so that every run is reported.
scan-en-corner = $(word 1,$(subst _, ,$(1)))
scan-en-parasitics = $(word 2,$(subst _, ,$(1)))

scan-en-run-%:
	@mkdir -p $(SCAN_EN_WORK)
	@SCAN_EN_LIBS='$(call coupling-libs,$(call scan-en-corner,$*))' SCAN_EN_DB=$(VIEWS_DB) SCAN_EN_SDC=$(SCAN_EN_SDC) \
	  SCAN_EN_SPEF_MIN=$(SCAN_EN_SPEF_MIN_$(call scan-en-parasitics,$*)) SCAN_EN_SPEF_MAX=$(SCAN_EN_SPEF_MAX_$(call scan-en-parasitics,$*)) \
	  SCAN_EN_CORNER=$(call scan-en-corner,$*) SCAN_EN_PARASITICS=$(call scan-en-parasitics,$*) SCAN_EN_REPORT=$(SCAN_EN_WORK)/$*.txt \
	  $(VIEWS_OPENROAD) $(SCAN_EN_SCRIPT) > $(SCAN_EN_WORK)/$*.log 2>&1 || \
	  { echo "check-scan-en: $* did not run"; tail -5 $(SCAN_EN_WORK)/$*.log; exit 1; }
	@grep '^check scan_en' $(SCAN_EN_WORK)/$*.log

check-scan-en: scan-en-inputs
	@mkdir -p $(SCAN_EN_WORK)
	@rm -f $(foreach run,$(SCAN_EN_RUNS),$(SCAN_EN_WORK)/$(run).txt)
	@echo "check-scan-en: $(SCAN_EN_SDC) on $(VIEWS_DB)"
	@$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) $(addprefix scan-en-run-,$(SCAN_EN_RUNS)); \
	  { echo "scan_en to every SE pin, shift mode of $(SCAN_EN_SDC), database $(VIEWS_DB), slacks in ps"; \
	    for run in $(SCAN_EN_RUNS); do \
	      tail -1 $(SCAN_EN_WORK)/$$run.txt 2>/dev/null | grep -E '^scan_en .*: (PASS|FAIL)$$' || echo "scan_en $$run: no result"; \
	    done; } > $(SCAN_EN_WORK)/report.txt; \
	  if [ $$(grep -c ': PASS$$' $(SCAN_EN_WORK)/report.txt) -eq $(words $(SCAN_EN_RUNS)) ]; then \
	    echo "SCAN_EN PASS" >> $(SCAN_EN_WORK)/report.txt; else echo "SCAN_EN FAIL" >> $(SCAN_EN_WORK)/report.txt; fi; \
	  cat $(SCAN_EN_WORK)/report.txt; grep -qx 'SCAN_EN PASS' $(SCAN_EN_WORK)/report.txt

# The same check with scan_en held at 1 by case analysis, as release 1.0's
# shift mode holds it, must fail and name every SE pin as unreached, while the
# fan-out walk passes. One run on the database with an extra flip-flop whose D
# pin hangs on the scan_en tree (tests/cases/scan_en_extra_load.tcl) must fail
# on that load alone.
SCAN_EN_BAD = $(SCAN_EN_WORK)/bad

check-scan-en-bad: scan-en-inputs
	@rm -rf $(SCAN_EN_BAD)
	@mkdir -p $(SCAN_EN_BAD)
	@{ cat $(SCAN_EN_SDC) && echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(SCAN_EN_BAD)/fse_shift.sdc
	@if $(MAKE) --no-print-directory check-scan-en SCAN_EN_SDC=$(SCAN_EN_BAD)/fse_shift.sdc SCAN_EN_WORK=$(SCAN_EN_BAD) \
	    > $(SCAN_EN_BAD)/check.log 2>&1; then \
	  echo "FAIL bad case: check-scan-en passed with scan_en held by case analysis"; exit 1; fi
	@grep -qx 'SCAN_EN FAIL' $(SCAN_EN_BAD)/report.txt && \
	  [ $$(grep -Ec '^scan_en .*: ([1-9][0-9]*) SE pins, fan-out \1 SE pins, [0-9]+ buffers, [0-9]+ inverters, 0 other loads; setup wns none, 0 reached, 0 failing, \1 unreached; hold wns none, 0 reached, 0 failing, \1 unreached: FAIL$$' \
	    $(SCAN_EN_BAD)/report.txt) -eq $(words $(SCAN_EN_RUNS)) ] || \
	  { echo "FAIL bad case: the check failed without finding every SE pin unreached in every run"; tail -20 $(SCAN_EN_BAD)/check.log; exit 1; }
	@for run in $(SCAN_EN_RUNS); do \
	  grep -q '^  unreached  [^ ]*/SE$$' $(SCAN_EN_BAD)/$$run.txt || \
	    { echo "FAIL bad case: $$run names no unreached SE pin"; exit 1; }; \
	done
	@echo "PASS bad case: with scan_en held by case analysis, $$(grep -m1 -o '[0-9]* SE pins' $(SCAN_EN_BAD)/report.txt | head -1) unreached in each of $(words $(SCAN_EN_RUNS)) runs," \
	  "among them $$(grep -m1 '^  unreached' $(SCAN_EN_BAD)/ss_signoff.txt | awk '{print $$2}')"
	@$(MAKE) --no-print-directory scan-en-run-ss_signoff SCAN_EN_SCRIPT=tests/cases/scan_en_extra_load.tcl \
	  SCAN_EN_WORK=$(SCAN_EN_BAD)/extra_load > $(SCAN_EN_BAD)/extra_load.log 2>&1 || \
	  { echo "FAIL bad case: the check did not run on the database with an extra load"; tail -5 $(SCAN_EN_BAD)/extra_load.log; exit 1; }
	@report=$(SCAN_EN_BAD)/extra_load/ss_signoff.txt; \
	  grep -Eq '^scan_en SS signoff: ([1-9][0-9]*) SE pins, fan-out \1 SE pins, [0-9]+ buffers, [0-9]+ inverters, 1 other loads, timing not run: FAIL$$' $$report && \
	  grep -qx '  other  scan_en_extra_load/D (DFFHQNx1_ASAP7_75t_L)' $$report && \
	  [ $$(grep -c '^  ' $$report) -eq 1 ] || \
	  { echo "FAIL bad case: the check did not fail on the extra load of scan_en alone"; cat $$report; exit 1; }
	@echo "PASS bad case: with one extra load on the scan_en tree, the check failed on $$(sed -n 's/^  other  //p' $(SCAN_EN_BAD)/extra_load/ss_signoff.txt)" \
	  "alone ($$(tail -1 $(SCAN_EN_BAD)/extra_load/ss_signoff.txt | sed 's/^[^:]*: //'))"
