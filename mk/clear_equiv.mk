# The sign-off's equiv check leaves two Toeplitz registers of the key
# builder undecided at its conflict limit, because the resynthesis grouped
# their XOR trees differently from release 1.0's. The miter that it leaves
# (abc.rest.aig) is proved here with ABC's iprove. Run after the sign-off.
CLEAR_EQUIV_REST ?= build/signoff/fse-clear/equiv/abc.rest.aig

.PHONY: clear-equiv-rest clear-equiv-rest-bad
clear-equiv-rest:
	mkdir -p $(CLEAR_DIR)
	scripts/equiv_rest.sh $(CLEAR_EQUIV_REST) $(CLEAR_DIR)/equiv_rest.log

# two XOR trees that differ in one product must not be proved equal
CLEAR_EQUIV_BAD_SCRIPT = read_verilog -sv tests/cases/equiv_rest_bad.v; miter -equiv -flatten gold gate miter; \
  hierarchy -top miter; techmap; opt; aigmap; write_aiger -zinit $(CLEAR_DIR)/equiv_rest_bad.aig

clear-equiv-rest-bad:
	mkdir -p $(CLEAR_DIR)
	yosys -q -l $(CLEAR_DIR)/equiv_rest_bad_yosys.log -p '$(CLEAR_EQUIV_BAD_SCRIPT)'
	! scripts/equiv_rest.sh $(CLEAR_DIR)/equiv_rest_bad.aig $(CLEAR_DIR)/equiv_rest_bad.log
	grep -q '^SATISFIABLE' $(CLEAR_DIR)/equiv_rest_bad.log
	@echo "the miter of two different XOR trees was not proved equal, as it must"
