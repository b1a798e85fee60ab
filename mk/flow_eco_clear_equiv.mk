# Read after mk/flow.mk and mk/flow_eco_clear.mk, whose directories its rules name.
# Release 1.1's reference for equivalence: the patched RTL resynthesised
# incrementally. The endpoints of u_counters, the module that the patch
# changes, take their cones from the resynthesis of the patched RTL
# (make clear-synth); every other endpoint and the output ports take theirs
# from release 1.0's synthesis of the same, unchanged RTL, whose gates the
# ECO's netlist keeps. A flat resynthesis maps the unchanged logic again and
# groups some of its XOR trees otherwise, which the sign-off's equivalence
# check can leave undecided (run 013).
CLEAR_EQUIV_REFERENCE := $(CLEAR_DIR)/equiv_reference.v
CLEAR_EQUIV_CHANGED := u_counters.
CLEAR_EQUIV_NOTICE := generated file, written by scripts/equiv_reference.py (make clear-equiv-reference), do not edit
EQUIV_CELL_LIBS = $(filter-out $(VIEWS_MACRO_LIBS),$(VIEWS_LIBS_ss))
EQUIV_READ_LIBS = $(foreach lib,$(VIEWS_LIBS_ss),read_liberty -lib $(lib);)

.PHONY: clear-equiv-reference clear-equiv-reference-cases
clear-equiv-reference: $(CLEAR_EQUIV_REFERENCE)

$(CLEAR_EQUIV_REFERENCE): $(FLOW_RESULTS)/1_synth.odb $(CLEAR_RESULTS)/1_2_yosys.v scripts/equiv_reference.py $(MACRO_LIBS)
	mkdir -p $(@D)
	python3 scripts/equiv_reference.py --base $(FLOW_RESULTS)/1_2_yosys.v --patched $(CLEAR_RESULTS)/1_2_yosys.v \
	  --changed $(CLEAR_EQUIV_CHANGED) --liberty $(VIEWS_LIBS_ss) --notice '$(CLEAR_EQUIV_NOTICE)' --out $@.new
	yosys -q -l $(@D)/equiv_reference_check.log -p '$(EQUIV_READ_LIBS) read_verilog $@.new; hierarchy -top fse; check -assert; stat'
	mv $@.new $@

# the script on small cases: a reference whose cones come from the right
# netlist, and a release 1.0 netlist without an unchanged register, which
# must be refused
EQUIV_CASES := tests/cases/equiv_reference
clear-equiv-reference-cases:
	mkdir -p $(CLEAR_DIR)/equiv_cases
	python3 scripts/equiv_reference.py --base $(EQUIV_CASES)/base.v --patched $(EQUIV_CASES)/patched.v \
	  --changed u_change. --liberty $(EQUIV_CELL_LIBS) --out $(CLEAR_DIR)/equiv_cases/reference.v
	grep -vE '^ *(//|module|input|output|wire|endmodule)' $(CLEAR_DIR)/equiv_cases/reference.v | diff $(EQUIV_CASES)/expected.txt -
	! python3 scripts/equiv_reference.py --base $(EQUIV_CASES)/base_missing.v --patched $(EQUIV_CASES)/patched.v \
	  --changed u_change. --liberty $(EQUIV_CELL_LIBS) --out $(CLEAR_DIR)/equiv_cases/missing.v > $(CLEAR_DIR)/equiv_cases/missing.log
	cat $(CLEAR_DIR)/equiv_cases/missing.log
	grep -q 'ERROR: unchanged endpoint .u_keep.r$$_DFF_P_ is missing' $(CLEAR_DIR)/equiv_cases/missing.log
	@echo "equiv reference cases: the cones came from the right netlists, and the netlist without u_keep.r was refused"
