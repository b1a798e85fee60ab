# The deferred crosstalk-bound ECO's views and checks are release 1.0's and 1.1's rules, pointed
# at the final layout of the flow variant xtalk and writing under
# build/xtalk. Its RTL and bench are release 1.1's patched copy, since the
# ECO changes no function. This file is read before mk/flow*.mk, so its
# settings stay recursive and no rule line names a directory of theirs.
XTALK_WORK ?= $(abspath $(BUILD))/xtalk
XTALK_DB ?= $(XTALK_RESULTS)/6_final.odb
XTALK_NETLIST ?= $(XTALK_RESULTS)/6_final.v
# release 1.1's check rules, on this layout and in this work folder
XTALK_CLEAR_ARGS = CLEAR_DB=$(abspath $(XTALK_DB)) CLEAR_NETLIST=$(abspath $(XTALK_NETLIST)) CLEAR_WORK=$(XTALK_WORK)

.PHONY: xtalk-views xtalk-views-commit xtalk-check-lef xtalk-check-lef-bad xtalk-check-lef-committed \
  xtalk-bus-coupling xtalk-ir-report xtalk-check-cells xtalk-check-scan xtalk-check-scan-bad xtalk-check-xcheck xtalk-check-xcheck-bad \
  xtalk-check-slvt xtalk-check-slvt-bad xtalk-check-bench-netlist xtalk-check-bench-netlist-bad \
  xtalk-check-floorplan xtalk-layout-image

# views, abstract checks and the bus-only coupling rule of releases 1.0 and 1.1
XTALK_VIEWS_NOTICE := generated file, written by make xtalk-views and copied to views/xtalk by make xtalk-views-commit, do not edit
XTALK_VIEWS_COMMITTED ?= views/xtalk
XTALK_VIEWS_ARGS = VIEWS=$(XTALK_WORK)/views VIEWS_DB=$(abspath $(XTALK_DB)) VIEWS_COMMITTED=$(XTALK_VIEWS_COMMITTED) \
  VIEWS_NOTICE='$(XTALK_VIEWS_NOTICE)'

xtalk-views:
	@$(MAKE) --no-print-directory views $(XTALK_VIEWS_ARGS)

xtalk-views-commit:
	@$(MAKE) --no-print-directory views-commit $(XTALK_VIEWS_ARGS)

xtalk-check-lef:
	@$(MAKE) --no-print-directory check-lef $(XTALK_VIEWS_ARGS)

xtalk-check-lef-bad:
	@$(MAKE) --no-print-directory check-lef-bad $(XTALK_VIEWS_ARGS)

xtalk-check-lef-committed:
	@$(MAKE) --no-print-directory check-lef-committed $(XTALK_VIEWS_ARGS)

xtalk-bus-coupling:
	@$(MAKE) --no-print-directory coupling $(XTALK_VIEWS_ARGS)

# IR report, with the workload's power from the ECO's configuration
xtalk-ir-report: clear-src
	@$(MAKE) --no-print-directory ir-report IR_CONFIG=signoff/fse_xtalk.toml IR_RESULTS=$(XTALK_RESULTS) \
	  IR_WORK=$(XTALK_WORK)/ir IR_REPORT_DB=$(abspath $(XTALK_DB))

# scan flush, four-state reset, SLVT share, netlist bench and floorplan, by
# release 1.1's rules: their failing cases spoil copies of this layout, or of
# the patched RTL, which the ECO shares
xtalk-check-cells xtalk-check-scan xtalk-check-scan-bad xtalk-check-xcheck xtalk-check-xcheck-bad xtalk-check-slvt \
xtalk-check-bench-netlist xtalk-check-bench-netlist-bad xtalk-check-floorplan: xtalk-%:
	@$(MAKE) --no-print-directory clear-$* $(XTALK_CLEAR_ARGS)

xtalk-check-slvt-bad:
	@$(MAKE) --no-print-directory check-slvt-bad FLOW_LOGS=$(XTALK_WORK)/slvt

# the ECO's layout pictures
xtalk-layout-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_ODB=$(abspath $(XTALK_DB)) IMAGE_WORK=$(XTALK_WORK)/image \
	  IMAGE_PNG=doc/layout-xtalk.png IMAGE_CONGESTION=doc/congestion-xtalk.png IMAGE_TITLE='fse crosstalk ECO, xtalk/6_final.odb'

# Trial of setup repair at the bound on a stage of the ECO, judged with the
# new cells' wires estimated and never written back (attempt (b) of run
# record 015's plan). XTALK_TRIAL_STAGE names the stage, whose late, early
# and nominal SPEFs the ECO's rules make.
XTALK_TRIAL_STAGE ?= 7_0_clock
XTALK_TRIAL_PASSES ?= 10000
.PHONY: xtalk-setup-trial
xtalk-setup-trial: $(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_late.spef $(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_bus_0.spef
	$(XTALK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/xtalk_setup_trial.tcl RUN_LOG_NAME_STEM=trial_setup_$(XTALK_TRIAL_STAGE) \
	  XTALK_INPUT_ODB=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE).odb XTALK_SPEF_LATE=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_late.spef \
	  XTALK_SPEF_EARLY=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_bus_0.spef XTALK_SDC=$(CURDIR)/constraints/fse_func.sdc \
	  XTALK_TRIAL_PASSES=$(XTALK_TRIAL_PASSES) NUM_CORES=4

# Trial of the fastest cells: every cell on the failing setup paths at the
# bound swapped to its SLVT twin, never written back (attempt (c))
.PHONY: xtalk-slvt-trial
xtalk-slvt-trial: $(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_late.spef $(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_bus_0.spef
	$(XTALK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/xtalk_slvt_trial.tcl RUN_LOG_NAME_STEM=trial_slvt_$(XTALK_TRIAL_STAGE) \
	  XTALK_INPUT_ODB=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE).odb XTALK_SPEF_LATE=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_late.spef \
	  XTALK_SPEF_EARLY=$(XTALK_RESULTS)/$(XTALK_TRIAL_STAGE)_bus_0.spef XTALK_SDC=$(CURDIR)/constraints/fse_func.sdc NUM_CORES=2
