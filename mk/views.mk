FLOW_HOME ?= /opt/orfs/flow
VIEWS := $(abspath $(BUILD))/views
COUPLING := $(VIEWS)/coupling
VIEWS_RESULTS := $(abspath $(BUILD))/flow/results/asap7/fse/base
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_JOBS ?= 2
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 1

# Liberty by corner, with the SRAMs' typical views at every corner
VIEWS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(abspath $(BUILD))/flow/macro_lib/$(macro).lib)
views-libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(VIEWS_NLDM)/asap7sc7p5t_*_*VT_$(1)_nldm_*.lib*)) $(VIEWS_MACRO_LIBS)
VIEWS_LIBS_ss = $(call views-libs,SS)
VIEWS_LIBS_tt = $(call views-libs,TT)
VIEWS_LIBS_ff = $(call views-libs,FF)

# Bus coupling of each timing model, for early and late paths. At SS the
# late paths see opposite switching and the early ones (the capture clock of
# a setup arc) the same direction. At FF both see the same direction, because
# the model's clock-to-output delay comes from the late paths and serves the
# top level's hold check.
VIEWS_EARLY_ss := 0
VIEWS_LATE_ss := 2
VIEWS_EARLY_tt := 1
VIEWS_LATE_tt := 1
VIEWS_EARLY_ff := 0
VIEWS_LATE_ff := 0

VIEWS_FILES := $(addprefix $(VIEWS)/,fse.lef fse.spef fse_func.sdc fse_shift.sdc fse_ss.lib fse_tt.lib fse_ff.lib)

# The abstract and the timing models open with this line, in the build as in
# their committed copies, so that a rebuild from the same checkout compares
# equal. It carries no date or commit for the same reason.
VIEWS_NOTICE := generated file, written by make views and copied to views/ by make views-commit, do not edit
VIEWS_COMMITTED := views
VIEWS_COMMIT_FILES := fse.lef fse_ss.lib fse_tt.lib fse_ff.lib

.PHONY: views views-files views-commit check-lef check-lef-bad check-lef-committed coupling coupling-runs FORCE

views:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files
	@ls -l $(VIEWS_FILES)

views-files: $(VIEWS_FILES)

# database under test, named and dated, so that another database remakes every view
$(VIEWS)/source.txt: FORCE
	@test -f $(VIEWS_DB) || { echo "views: $(VIEWS_DB) is missing"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(realpath $(VIEWS_DB)) $$(stat -c %Y $(VIEWS_DB))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@for lib in $(VIEWS_MACRO_LIBS); do test -f $$lib || { echo "views: $$lib is missing, run make macro-libs"; exit 1; }; done

$(VIEWS)/fse.lef: $(VIEWS)/source.txt scripts/views_lef.tcl flow/m7_reserve.tcl
	@VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.new $(VIEWS_OPENROAD) scripts/views_lef.tcl > $(VIEWS)/lef.log 2>&1 || \
	  { tail -5 $(VIEWS)/lef.log; exit 1; }
	@echo '# $(VIEWS_NOTICE)' | cat - $@.new > $@.tmp && mv $@.tmp $@ && rm $@.new
	@grep '^views lef' $(VIEWS)/lef.log

# extraction of the block alone, as sign-off makes it, and with every
# coupling capacitance kept, alone and in a scratch copy with the bus wires
$(VIEWS)/fse.spef: $(VIEWS)/source.txt scripts/views_extract.tcl
	@echo "views: extraction"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=0 VIEWS_SPEF=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) scripts/views_extract.tcl > $(VIEWS)/extract.log 2>&1 || { tail -5 $(VIEWS)/extract.log; exit 1; }
	@! grep -E '^\[ERROR' $(VIEWS)/extract.log
	@test -s $@

$(COUPLING)/plain.spef: $(VIEWS)/source.txt scripts/views_extract.tcl
	@mkdir -p $(@D)
	@echo "coupling: extraction of the block alone"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) scripts/views_extract.tcl > $(@D)/plain.log 2>&1 || { tail -5 $(@D)/plain.log; exit 1; }
	@! grep -E '^\[ERROR' $(@D)/plain.log
	@test -s $@

$(COUPLING)/bus.spef $(COUPLING)/bus.odb &: $(VIEWS)/source.txt scripts/views_extract.tcl flow/m7_reserve.tcl
	@mkdir -p $(@D)
	@VIEWS_DB=$(VIEWS_DB) VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/bus.spef VIEWS_BUS_DB=$(@D)/bus.odb \
	  FLOW_HOME=$(FLOW_HOME) $(VIEWS_OPENROAD) scripts/views_extract.tcl > $(@D)/extract.log 2>&1 || \
	  { tail -5 $(@D)/extract.log; exit 1; }
	@! grep -E '^\[ERROR' $(@D)/extract.log
	@grep '^views extract' $(@D)/extract.log

# bus coupling grounded at each factor, or kept for read_spef's own factor
COUPLING_SPEFS := $(foreach factor,2 1 0 keep,$(VIEWS)/coupling/bus_$(factor).spef)
$(COUPLING_SPEFS) $(COUPLING)/spef.log &: $(VIEWS)/coupling/bus.spef scripts/coupling_spef.py
	@python3 scripts/coupling_spef.py $< $(foreach factor,2 1 0 keep,$(factor):$(@D)/bus_$(factor).spef) > $(@D)/spef.log
	@cat $(@D)/spef.log

# integration constraints, written out with the port budgets resolved
$(VIEWS)/fse_%.sdc: $(VIEWS)/fse.spef constraints/fse_%.sdc scripts/views_sdc.tcl
	@echo "views: $* constraints"
	@VIEWS_LIBS='$(VIEWS_LIBS_ss)' VIEWS_LIBS_FAST='$(VIEWS_LIBS_ff)' VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$< VIEWS_MODE_SDC=constraints/fse_$*.sdc VIEWS_SDC=$@ \
	  $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS)/sdc_$*.log; exit 1; }
	@! grep -E '^\[ERROR' $(VIEWS)/sdc_$*.log
	@grep -q '^create_clock' $@
	@! grep -q '^source' $@

# The timing models leave out the drivers, which the top level's own cells
# replace. write_timing_model sets port delays, loads and derates aside itself.
$(VIEWS)/model/fse_func.sdc: $(VIEWS)/fse_func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell ' $< > $@
	@grep -q '^set_driving_cell ' $< && ! grep -q 'set_driving_cell' $@

$(VIEWS)/fse_%.lib: $(VIEWS)/model/fse_func.sdc $(COUPLING_SPEFS) scripts/views_lib.tcl scripts/views_annotation.tcl
	@echo "views: $* timing model, bus coupling $(VIEWS_EARLY_$*) on early and $(VIEWS_LATE_$*) on late paths"
	@VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_SPEF_MIN=$(COUPLING)/bus_$(VIEWS_EARLY_$*).spef VIEWS_SPEF_MAX=$(COUPLING)/bus_$(VIEWS_LATE_$*).spef \
	  VIEWS_SDC=$< VIEWS_CORNER=$* VIEWS_LIB=$@.new \
	  $(VIEWS_OPENROAD) scripts/views_lib.tcl > $(VIEWS)/lib_$*.log 2>&1 || { tail -5 $(VIEWS)/lib_$*.log; exit 1; }
	@! grep -E '^\[ERROR' $(VIEWS)/lib_$*.log
	@grep -q 'cell ("*fse"*)' $@.new
	@echo '/* $(VIEWS_NOTICE) */' | cat - $@.new > $@.tmp && mv $@.tmp $@ && rm $@.new

# committed copies of the abstract and the timing models
# The sign-off's rebuilt check compares them with the views just built, so a
# view that predates the notice line is refused here rather than committed.
views-commit: $(addprefix $(VIEWS)/,$(VIEWS_COMMIT_FILES))
	@mkdir -p $(VIEWS_COMMITTED)
	@for file in $(VIEWS_COMMIT_FILES); do \
	  head -1 $(VIEWS)/$$file | grep -qF '$(VIEWS_NOTICE)' || \
	    { echo "views-commit: $(VIEWS)/$$file does not open with the notice line, run make views"; exit 1; }; \
	  cp $(VIEWS)/$$file $(VIEWS_COMMITTED)/$$file && cmp -s $(VIEWS)/$$file $(VIEWS_COMMITTED)/$$file || exit 1; \
	done
	@ls -l $(addprefix $(VIEWS_COMMITTED)/,$(VIEWS_COMMIT_FILES))

# abstract against the database, and two spoilt copies that must fail
# The abstract is the one just built unless CHECK_LEF_FILE names another, and
# each abstract keeps its reports in a folder of its own.
CHECK_LEF_FILE ?= $(VIEWS)/fse.lef
CHECK_LEF_WORK ?= $(VIEWS)

check-lef: $(CHECK_LEF_FILE)
	@mkdir -p $(CHECK_LEF_WORK)
	@echo "check-lef: $<"
	CHECK_DB=$(VIEWS_DB) CHECK_LEF=$< CHECK_REPORT=$(CHECK_LEF_WORK)/check_lef.txt \
	  $(VIEWS_OPENROAD) scripts/check_lef.tcl > $(CHECK_LEF_WORK)/check_lef.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|LEF CHECK)' $(CHECK_LEF_WORK)/check_lef.log; exit $$status

check-lef-bad: $(CHECK_LEF_FILE)
	@mkdir -p $(CHECK_LEF_WORK)/lef_bad
	tclsh tests/cases/lef_bad.tcl $< $(CHECK_LEF_WORK)/lef_bad/closed.lef $(CHECK_LEF_WORK)/lef_bad/shifted.lef
	@for case in closed shifted; do \
	  if CHECK_DB=$(VIEWS_DB) CHECK_LEF=$(CHECK_LEF_WORK)/lef_bad/$$case.lef CHECK_REPORT=$(CHECK_LEF_WORK)/lef_bad/$$case.txt \
	    $(VIEWS_OPENROAD) scripts/check_lef.tcl > $(CHECK_LEF_WORK)/lef_bad/$$case.log 2>&1; then \
	    echo "FAIL bad case: check-lef passed the $$case abstract"; exit 1; fi; \
	done
	@grep -q '^FAIL lef:corridors: 1 of [0-9]* reserved tracks blocked' $(CHECK_LEF_WORK)/lef_bad/closed.txt || \
	  { echo "FAIL bad case: the closed corridor was not named"; exit 1; }
	@grep -q '^FAIL lef:covered: [1-9][0-9]* of' $(CHECK_LEF_WORK)/lef_bad/shifted.txt || \
	  { echo "FAIL bad case: the shifted strips left no free track open"; exit 1; }
	@echo "PASS bad case: check-lef failed on a closed corridor and on strips one track off"

# the committed abstract, held to the same check and failing cases
check-lef-committed:
	@test -f $(VIEWS_COMMITTED)/fse.lef || \
	  { echo "FAIL check-lef: $(VIEWS_COMMITTED)/fse.lef is missing, run make views-commit and commit it"; exit 1; }
	@$(MAKE) --no-print-directory check-lef check-lef-bad \
	  CHECK_LEF_FILE=$(VIEWS_COMMITTED)/fse.lef CHECK_LEF_WORK=$(VIEWS)/committed

# Timing with the bus beside the block, in both modes at SS and FF, each run
# one corner for setup and hold. Every run reads the mode's SDC from
# COUPLING_SDC_DIR after the parasitics, as sign-off reads it, so that the
# bound and the block alone are timed against the same budgets.
#   bound  bus coupling 2 on late paths and 0 on early ones, clocks included
#   plain  the block alone, printed beside the bound and not judged
COUPLING_SDC_DIR ?= constraints
COUPLING_MODES := func shift
COUPLING_RUNS := $(foreach mode,$(COUPLING_MODES),$(foreach run,ss_bound ff_bound ss_plain ff_plain,$(COUPLING)/$(mode)_$(run).txt))
COUPLING_SCRIPTS := scripts/coupling_timing.tcl scripts/views_annotation.tcl

# The kit's clock gates give their rising clock arc the condition ENA or SE,
# so OpenSTA passes no rising edge through a gate whose SE is held at 1, and
# the shift mode would time no register behind a clock gate. The runs read
# copies of the kit's sequential libraries without that condition. Libraries
# from elsewhere, such as copies already made, are read as they are.
COUPLING_LIB_DIR = $(VIEWS)/lib
coupling-libs = $(foreach lib,$(VIEWS_LIBS_$(1)),\
  $(if $(and $(filter $(VIEWS_NLDM)/%,$(lib)),$(findstring _SEQ_,$(notdir $(lib)))),$(COUPLING_LIB_DIR)/$(notdir $(lib)),$(lib)))
coupling-lib-copies = $(filter $(COUPLING_LIB_DIR)/%,$(call coupling-libs,$(1)))

$(COUPLING_LIB_DIR)/%.lib: $(VIEWS_NLDM)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@! cmp -s $< $@.new || { echo "coupling libs: $(<F) has no clock gate condition to drop"; rm $@.new; exit 1; }
	@mv $@.new $@

.PHONY: coupling-bad

coupling-runs: $(COUPLING_RUNS)

# mode, corner, database, early and late SPEF, early and late read_spef factor
coupling-run = @echo "coupling: $(1) at $(2), $(notdir $(4)) early, $(notdir $(5)) late$(if $(6), with read_spef's factors $(6) and $(7))"; \
  VIEWS_LIBS='$(call coupling-libs,$(2))' VIEWS_DB=$(3) VIEWS_SDC=$(COUPLING_SDC_DIR)/fse_$(1).sdc VIEWS_SPEF_MIN=$(4) VIEWS_SPEF_MAX=$(5) \
  VIEWS_FACTOR_MIN=$(6) VIEWS_FACTOR_MAX=$(7) VIEWS_REPORT=$@ $(VIEWS_OPENROAD) scripts/coupling_timing.tcl > $(@:.txt=.log) 2>&1 || \
  { tail -5 $(@:.txt=.log); exit 1; }

$(COUPLING)/%_ss_bound.txt: $(COUPLING_SDC_DIR)/fse_%.sdc $(COUPLING_SPEFS) $(COUPLING_SCRIPTS) $(call coupling-lib-copies,ss)
	$(call coupling-run,$*,ss,$(VIEWS_DB),$(COUPLING)/bus_0.spef,$(COUPLING)/bus_2.spef)
$(COUPLING)/%_ff_bound.txt: $(COUPLING_SDC_DIR)/fse_%.sdc $(COUPLING_SPEFS) $(COUPLING_SCRIPTS) $(call coupling-lib-copies,ff)
	$(call coupling-run,$*,ff,$(VIEWS_DB),$(COUPLING)/bus_0.spef,$(COUPLING)/bus_2.spef)
$(COUPLING)/%_ss_plain.txt: $(COUPLING_SDC_DIR)/fse_%.sdc $(COUPLING)/plain.spef $(COUPLING_SCRIPTS) $(call coupling-lib-copies,ss)
	$(call coupling-run,$*,ss,$(VIEWS_DB),$(COUPLING)/plain.spef,$(COUPLING)/plain.spef)
$(COUPLING)/%_ff_plain.txt: $(COUPLING_SDC_DIR)/fse_%.sdc $(COUPLING)/plain.spef $(COUPLING_SCRIPTS) $(call coupling-lib-copies,ff)
	$(call coupling-run,$*,ff,$(VIEWS_DB),$(COUPLING)/plain.spef,$(COUPLING)/plain.spef)

coupling:
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) coupling-runs
	python3 scripts/coupling_report.py $(COUPLING) $(VIEWS)/source.txt > $(COUPLING)/report.txt; \
	  status=$$?; cat $(COUPLING)/report.txt; exit $$status

# The report on copies of hand-made runs that pass: as they are, with a
# judged run missing, with one whose hold fails at FF, with one cut off inside
# its last line, with one without its count of unconstrained endpoints, with
# three unconstrained endpoints in one shift run, with the listed reset
# endpoint left unbounded in one func run, and with the four shift runs timing
# 4,937 endpoints where the func runs time 10,326, as the shift mode did when
# the clock gates passed no rising edge.
COUPLING_CASES := tests/cases/coupling_runs
COUPLING_BAD = $(COUPLING)/bad
COUPLING_BAD_CASES := good missing negative cut uncounted unconstrained unbounded short

coupling-bad:
	@rm -rf $(COUPLING_BAD)
	@for case in $(COUPLING_BAD_CASES); do \
	  mkdir -p $(COUPLING_BAD)/$$case && cp $(COUPLING_CASES)/* $(COUPLING_BAD)/$$case/ || exit 1; \
	done
	@rm $(COUPLING_BAD)/missing/shift_ss_bound.txt
	@cp tests/cases/coupling_negative.txt $(COUPLING_BAD)/negative/shift_ff_bound.txt
	@head -c -40 $(COUPLING_CASES)/func_ss_bound.txt > $(COUPLING_BAD)/cut/func_ss_bound.txt
	@sed -i '/^unconstrained endpoints /d' $(COUPLING_BAD)/uncounted/shift_ff_plain.txt
	@cp tests/cases/coupling_unconstrained.txt $(COUPLING_BAD)/unconstrained/shift_ss_bound.txt
	@sed -i 's/^\(  unconstrained  .*\)  bounded$$/\1  free/' $(COUPLING_BAD)/unbounded/func_ss_bound.txt
	@sed -i 's/ endpoints 10326 / endpoints 4937 /' $(COUPLING_BAD)/short/shift_*.txt
	@for case in $(COUPLING_BAD_CASES); do \
	  python3 scripts/coupling_report.py $(COUPLING_BAD)/$$case $(COUPLING_BAD)/$$case/source.txt \
	    > $(COUPLING_BAD)/$$case/report.txt 2> $(COUPLING_BAD)/$$case/report.err; \
	  echo $$? > $(COUPLING_BAD)/$$case/status; \
	done
	@[ $$(cat $(COUPLING_BAD)/good/status) -eq 0 ] && grep -qx 'COUPLING PASS' $(COUPLING_BAD)/good/report.txt || \
	  { echo "FAIL bad case: the report did not pass the hand-made runs"; cat $(COUPLING_BAD)/good/report.err; exit 1; }
	@[ $$(cat $(COUPLING_BAD)/missing/status) -eq 2 ] && grep -q 'shift_ss_bound.txt is missing' $(COUPLING_BAD)/missing/report.err || \
	  { echo "FAIL bad case: the report did not stop on a missing run"; exit 1; }
	@[ $$(cat $(COUPLING_BAD)/negative/status) -eq 1 ] && grep -qx 'COUPLING FAIL' $(COUPLING_BAD)/negative/report.txt && \
	  grep -Eq '^shift +hold +FF +-[0-9]+\.[0-9] +-[0-9]+\.[0-9] +[0-9]+ +0 +[1-9][0-9]* +FAIL$$' $(COUPLING_BAD)/negative/report.txt && \
	  grep -Eq '^ +-[0-9]+\.[0-9] +(-?[0-9]+\.[0-9]|met) +[^ ]+$$' $(COUPLING_BAD)/negative/report.txt || \
	  { echo "FAIL bad case: the report did not fail and name the endpoints of a negative hold slack"; exit 1; }
	@[ $$(cat $(COUPLING_BAD)/cut/status) -eq 2 ] && grep -q 'func_ss_bound.txt' $(COUPLING_BAD)/cut/report.err || \
	  { echo "FAIL bad case: the report did not stop on a run cut off inside a line"; exit 1; }
	@[ $$(cat $(COUPLING_BAD)/uncounted/status) -eq 2 ] && \
	  grep -q 'shift_ff_plain.txt has no count of unconstrained endpoints' $(COUPLING_BAD)/uncounted/report.err || \
	  { echo "FAIL bad case: the report did not stop on a run without its count of unconstrained endpoints"; exit 1; }
	@report=$(COUPLING_BAD)/unconstrained/report.txt; \
	  [ $$(cat $(COUPLING_BAD)/unconstrained/status) -eq 1 ] && grep -qx 'COUPLING FAIL' $$report && \
	  grep -qx 'failing endpoints: 0 in 0 of 8 checks' $$report && \
	  grep -qx 'unconstrained endpoints, shift bound at SS: 3' $$report && \
	  grep -qx '  scan_out\[2\]  free' $$report && \
	  [ $$(grep -Ec '^shift +(setup|hold) +SS .* 3 +0  FAIL$$' $$report) -eq 2 ] && \
	  grep -qx 'runs with unconstrained endpoints: 1 of 8, shift checks with fewer endpoints than func: 0 of 8' $$report || \
	  { echo "FAIL bad case: the report did not fail a shift run with three unconstrained endpoints, for that alone"; exit 1; }
	@report=$(COUPLING_BAD)/unbounded/report.txt; \
	  [ $$(cat $(COUPLING_BAD)/unbounded/status) -eq 1 ] && grep -qx 'COUPLING FAIL' $$report && \
	  grep -qx 'unconstrained endpoints, func bound at SS: 1' $$report && \
	  grep -qxF '  u_reset_sync.sync_meta$$_DFF_P_/D  free' $$report && \
	  grep -qx 'runs with unconstrained endpoints: 1 of 8, shift checks with fewer endpoints than func: 0 of 8' $$report || \
	  { echo "FAIL bad case: the report kept the listed reset endpoint without its bound"; exit 1; }
	@report=$(COUPLING_BAD)/short/report.txt; \
	  [ $$(cat $(COUPLING_BAD)/short/status) -eq 1 ] && grep -qx 'COUPLING FAIL' $$report && \
	  grep -qx 'failing endpoints: 0 in 0 of 8 checks' $$report && \
	  [ $$(grep -Ec '^short, shift (setup|hold) (bound|plain) at (SS|FF): 4937 endpoints timed, func 10326$$' $$report) -eq 8 ] && \
	  grep -qx 'runs with unconstrained endpoints: 0 of 8, shift checks with fewer endpoints than func: 8 of 8' $$report || \
	  { echo "FAIL bad case: the report did not fail four shift runs timing 4,937 endpoints against 10,326, for that alone"; exit 1; }
	@echo "PASS bad case: the report passed the hand-made runs, stopped on a missing run ($$(cat $(COUPLING_BAD)/missing/report.err))," \
	  "failed a negative hold slack ($$(grep '^failing endpoints:' $(COUPLING_BAD)/negative/report.txt))" \
	  "and stopped on a cut run ($$(cat $(COUPLING_BAD)/cut/report.err))"
	@echo "PASS bad case: the report stopped on a run without its count ($$(cat $(COUPLING_BAD)/uncounted/report.err))," \
	  "failed $$(grep '^unconstrained endpoints,' $(COUPLING_BAD)/unconstrained/report.txt)," \
	  "failed the listed reset endpoint unbounded ($$(grep '^unconstrained endpoints,' $(COUPLING_BAD)/unbounded/report.txt))" \
	  "and failed the short shift runs ($$(grep -c '^short,' $(COUPLING_BAD)/short/report.txt) checks, $$(grep -m1 '^short,' $(COUPLING_BAD)/short/report.txt))"
