# Release 1.2's bench checks, made in the copy build/hash/src: the ranks of
# the flow-index matrices, and the service run at both stash sizes. The
# bench never overrides a parameter of the block, and -G reaches only the
# bench's own top, so each stash size is built from a copy of the RTL whose
# STASH_ENTRIES default is set by sed. The kit's clock gate model is renamed
# to the L cell that the wrapper instantiates.
HASH_BENCH := $(HASH_DIR)/bench
HASH_SERVICE_SEEDS ?= 1 2 3 4 5 6
HASH_STASH_SIZES := 8 2

HASH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HASH_SRC)/design.json)
HASH_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(HASH_SRC)/design.json)
HASH_SERVICE_RUN := +test=service +cycles=150000
HASH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(TB_THREADS) --top-module fse_tb

.PHONY: hash-rank hash-rank-bad hash-service hash-service-bad

hash-rank: hash-src
	cd $(HASH_SRC) && tclsh tests/hash_rank.tcl spec

# release 1.1's matrices, the per-word rotations that couple the ways over
# two bytes, a way 1 equal to way 0, and a repeated row
hash-rank-bad: hash-src
	mkdir -p $(HASH_BENCH)
	for variant in old word overlap short; do \
	  (cd $(HASH_SRC) && tclsh tests/hash_rank.tcl $$variant) > $(HASH_BENCH)/rank_$$variant.log 2>&1; \
	  status=$$?; \
	  grep -m 3 'FAIL' $(HASH_BENCH)/rank_$$variant.log; \
	  test $$status -eq 1 && grep -qx "$$variant: FAIL" $(HASH_BENCH)/rank_$$variant.log || { echo "$$variant: not rejected"; exit 1; }; \
	done
	@echo "the old matrices, the per-word rotations, equal ways and a repeated row were rejected, as they must be"

# The service run alone, which design.json runs after the fill run. Every
# seed must pass at both stash sizes.
hash-service: hash-src
	rm -rf $(HASH_BENCH)/service
	mkdir -p $(HASH_BENCH)/service
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(HASH_BENCH)/service/cells.v
	for stash in $(HASH_STASH_SIZES); do \
	  work=$(HASH_BENCH)/service/stash$$stash; \
	  mkdir -p $$work && cp -r $(HASH_SRC)/rtl $$work/ || exit 1; \
	  sed -i "s/parameter int STASH_ENTRIES = [0-9]*/parameter int STASH_ENTRIES = $$stash/" $$work/rtl/fse.sv; \
	  grep -q "parameter int STASH_ENTRIES = $$stash\$$" $$work/rtl/fse.sv || { echo "stash $$stash: no STASH_ENTRIES default in fse.sv"; exit 1; }; \
	  $(HASH_VERILATOR) --Mdir $$work/obj -o bench $(HASH_BENCH)/service/cells.v $(HASH_SRC)/models/*.sv \
	    $(addprefix $$work/,$(HASH_RTL)) $(HASH_SRC)/tb/fse_model.sv $(HASH_SRC)/tb/fse_tb.sv > $$work/build.log 2>&1 || { tail $$work/build.log; exit 1; }; \
	  for seed in $(HASH_SERVICE_SEEDS); do \
	    log=$$work/seed$$seed.log; \
	    $$work/obj/bench $(HASH_SERVICE_RUN) +seed=$$seed +period_ns=$(HASH_PERIOD) > $$log 2>&1; \
	    echo "stash $$stash seed $$seed: $$(grep -m1 '^service: ' $$log || echo 'no FULL'); $$(grep -m1 '^BENCH' $$log || echo 'no verdict')"; \
	    grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { grep -m5 '^ERROR' $$log; exit 1; }; \
	  done; \
	done
	@echo "the service run passed at $(HASH_STASH_SIZES) stash entries"

# Release 1.2's RTL with release 1.1's package, whose flow indices are the
# old matrices, and release 1.2's bench with release 1.1's model, which
# holds the same matrices. Every run must fail on the count at the first
# FULL alone.
hash-service-bad: hash-src $(CLEAR_DIR)/design.json
	rm -rf $(HASH_BENCH)/service_bad
	mkdir -p $(HASH_BENCH)/service_bad
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(HASH_BENCH)/service_bad/cells.v
	for stash in $(HASH_STASH_SIZES); do \
	  work=$(HASH_BENCH)/service_bad/stash$$stash; \
	  mkdir -p $$work && cp -r $(HASH_SRC)/rtl $$work/ && cp $(CLEAR_SRC)/rtl/fse_pkg.sv $$work/rtl/ || exit 1; \
	  ! cmp -s $(HASH_SRC)/rtl/fse_pkg.sv $$work/rtl/fse_pkg.sv || { echo "release 1.1's package equals release 1.2's"; exit 1; }; \
	  ! cmp -s $(HASH_SRC)/tb/fse_model.sv $(CLEAR_SRC)/tb/fse_model.sv || { echo "release 1.1's model equals release 1.2's"; exit 1; }; \
	  sed -i "s/parameter int STASH_ENTRIES = [0-9]*/parameter int STASH_ENTRIES = $$stash/" $$work/rtl/fse.sv; \
	  grep -q "parameter int STASH_ENTRIES = $$stash\$$" $$work/rtl/fse.sv || { echo "stash $$stash: no STASH_ENTRIES default in fse.sv"; exit 1; }; \
	  $(HASH_VERILATOR) --Mdir $$work/obj -o bench $(HASH_BENCH)/service_bad/cells.v $(HASH_SRC)/models/*.sv \
	    $(addprefix $$work/,$(HASH_RTL)) $(CLEAR_SRC)/tb/fse_model.sv $(HASH_SRC)/tb/fse_tb.sv > $$work/build.log 2>&1 || { tail $$work/build.log; exit 1; }; \
	  for seed in $(HASH_SERVICE_SEEDS); do \
	    log=$$work/seed$$seed.log; \
	    $$work/obj/bench $(HASH_SERVICE_RUN) +seed=$$seed +period_ns=$(HASH_PERIOD) > $$log 2>&1; \
	    echo "stash $$stash seed $$seed: $$(grep -m1 '^service: ' $$log || echo 'no FULL'); $$(grep -m1 '^BENCH' $$log || echo 'no verdict')"; \
	    ! grep -q '^BENCH PASS' $$log || { echo "stash $$stash seed $$seed: the service run passed"; exit 1; }; \
	    grep -qx 'BENCH FAIL 1 errors' $$log || { grep -m5 '^ERROR' $$log; exit 1; }; \
	    grep -q '^ERROR cycle [0-9]*: service: first FULL with [0-9]* flows present, fewer than 200$$' $$log || { grep -m5 '^ERROR' $$log; exit 1; }; \
	  done; \
	done
	@echo "the service run failed on the count at the first FULL with release 1.1's matrices, as it must"
