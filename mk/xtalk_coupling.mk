# The deferred crosstalk-bound ECO: every coupling capacitance of the block, and
# a wire on every reserved M7 track, grounded at 2 on late paths and 0 on early
# ones. The extractions are views.mk's own, pointed at a layout with VIEWS and
# VIEWS_DB, and each run reads the mode's own constraints.
XTALK_COUPLING_VIEWS ?= $(abspath $(BUILD))/xtalk/views
XTALK_COUPLING_DB ?= $(abspath $(BUILD))/flow/results/asap7/fse/xtalk/6_final.odb
XTALK_COUPLING_JOBS ?= 3
XTALK_COUPLING_MODES := func shift capture

.PHONY: xtalk-coupling xtalk-coupling-runs xtalk-coupling-bad

# The kit's clock gates give their clock arc the condition ENA or SE, so
# OpenSTA passes no rising edge through a gate whose SE is held at 1, and
# the shift mode would leave every gated register untimed. The runs read
# copies of the sequential libraries without that condition, as sign-off
# does.
XTALK_LIB_DIR = $(abspath $(BUILD))/xtalk/lib
xtalk-libs = $(foreach lib,$(VIEWS_LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(XTALK_LIB_DIR)/$(notdir $(lib)),$(lib)))
XTALK_SEQ_LIBS = $(filter $(XTALK_LIB_DIR)/%,$(call xtalk-libs,ss) $(call xtalk-libs,ff))

$(XTALK_LIB_DIR)/%.lib: $(VIEWS_NLDM)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@! cmp -s $< $@.new || { echo "xtalk libs: $(<F) has no clock gate condition to drop"; rm $@.new; exit 1; }
	@mv $@.new $@

# bound and nominal runs of the views folder VIEWS
XTALK_COUPLING_RUNS = $(foreach run,bound nominal,$(foreach mode,$(XTALK_COUPLING_MODES),\
  $(foreach corner,ss ff,$(COUPLING)/$(run)_$(mode)_$(corner).txt)))

xtalk-coupling-runs: $(XTALK_COUPLING_RUNS)

# OpenSTA holds read_spef's coupling factor in a bool, so any factor but 0
# grounds the coupling at 1. The late paths therefore read a copy of the SPEF
# with every coupling capacitance doubled, at a factor of 1.
$(COUPLING)/bound_late.spef: $(COUPLING)/bus_keep.spef scripts/spef_double_coupling.sh
	@echo "coupling: every coupling capacitance of $(<F) doubled"
	@scripts/spef_double_coupling.sh $< $@

$(COUPLING)/bound_%_ss.txt: $(XTALK_SEQ_LIBS) constraints/fse_%.sdc $(COUPLING)/bus.odb $(COUPLING)/bound_late.spef $(COUPLING_SCRIPTS)
	$(call coupling-run,$*,ss,$(COUPLING)/bus.odb,$(COUPLING)/bus_keep.spef,$(COUPLING)/bound_late.spef,0,1)
$(COUPLING)/bound_%_ff.txt: $(XTALK_SEQ_LIBS) constraints/fse_%.sdc $(COUPLING)/bus.odb $(COUPLING)/bound_late.spef $(COUPLING_SCRIPTS)
	$(call coupling-run,$*,ff,$(COUPLING)/bus.odb,$(COUPLING)/bus_keep.spef,$(COUPLING)/bound_late.spef,0,1)
$(COUPLING)/nominal_%_ss.txt: $(XTALK_SEQ_LIBS) constraints/fse_%.sdc $(COUPLING)/plain.spef $(COUPLING_SCRIPTS)
	$(call coupling-run,$*,ss,$(VIEWS_DB),$(COUPLING)/plain.spef,$(COUPLING)/plain.spef)
$(COUPLING)/nominal_%_ff.txt: $(XTALK_SEQ_LIBS) constraints/fse_%.sdc $(COUPLING)/plain.spef $(COUPLING_SCRIPTS)
	$(call coupling-run,$*,ff,$(VIEWS_DB),$(COUPLING)/plain.spef,$(COUPLING)/plain.spef)

# runs and report of one layout, the report's status left in status
xtalk-coupling-make = $(MAKE) --no-print-directory -j$(XTALK_COUPLING_JOBS) xtalk-coupling-runs VIEWS=$(1) VIEWS_DB=$(abspath $(2)) \
  VIEWS_LIBS_ss='$(call xtalk-libs,ss)' VIEWS_LIBS_ff='$(call xtalk-libs,ff)'

xtalk-coupling-report = python3 scripts/xtalk_report.py $(1)/coupling $(1)/source.txt > $(1)/coupling/xtalk_report.txt; \
  status=$$?; cat $(1)/coupling/xtalk_report.txt

xtalk-coupling:
	@$(call xtalk-coupling-make,$(XTALK_COUPLING_VIEWS),$(XTALK_COUPLING_DB))
	@$(call xtalk-coupling-report,$(XTALK_COUPLING_VIEWS)); exit $$status

# Release 1.1's layout misses the bound, so the report must fail and name the
# endpoints. Its views are rebuilt under build/xtalk, so that release 1.1's
# own folder stays as it was signed off.
XTALK_COUPLING_BAD_VIEWS = $(abspath $(BUILD))/xtalk/bad/views

xtalk-coupling-bad:
	@$(call xtalk-coupling-make,$(XTALK_COUPLING_BAD_VIEWS),$(CLEAR_DB))
	@$(call xtalk-coupling-report,$(XTALK_COUPLING_BAD_VIEWS)); \
	  [ $$status -eq 1 ] || { echo "FAIL bad case: the report exited $$status on release 1.1's layout, not 1"; exit 1; }
	@report=$(XTALK_COUPLING_BAD_VIEWS)/coupling/xtalk_report.txt; \
	  grep -q '^XTALK FAIL$$' $$report && \
	  grep -Eq '^failing endpoints: [1-9][0-9]* in [1-9][0-9]* of 12 checks$$' $$report && \
	  grep -Eq '^ +-[0-9]+\.[0-9] +(-?[0-9]+\.[0-9]|met) +[^ ]+$$' $$report || \
	  { echo "FAIL bad case: the report failed without counting and naming the failing endpoints"; exit 1; }
	@echo "PASS bad case: $$(grep '^failing endpoints:' $(XTALK_COUPLING_BAD_VIEWS)/coupling/xtalk_report.txt) on release 1.1's layout"
