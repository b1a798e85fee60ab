TB_BUILD := $(abspath $(BUILD))/tb
TB_THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow

.PHONY: tb tb-hash tb-hash-bad tb-churn-bad tb-scan-out-bad

# every bench run of design.json on the RTL, with coverage and mutants
tb:
	signoff run signoff/fse.toml -j $(TB_THREADS) --only design,bench,coverage,mutants --out $(TB_BUILD)/signoff

tb-hash:
	tclsh tests/hash_rank.tcl spec

# both faulty matrices must be rejected
tb-hash-bad:
	! tclsh tests/hash_rank.tcl overlap
	! tclsh tests/hash_rank.tcl short

# In a copy of the RTL every engine bubble keeps s_axis_tready low for a
# second slot, so lookups stall while a move runs and the churn run must
# fall below its throughput bound. The kit's clock gate model is renamed to
# the L cell that the wrapper instantiates.
TB_CHURN_BAD := $(TB_BUILD)/churn_bad
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

tb-churn-bad:
	rm -rf $(TB_CHURN_BAD)
	mkdir -p $(TB_CHURN_BAD)
	cp -r rtl $(TB_CHURN_BAD)/
	sed -i 's/~engine_grant & credits_open/~engine_grant \& ~engine_pending \& credits_open/' $(TB_CHURN_BAD)/rtl/fse_ingress.sv
	! cmp -s rtl/fse_ingress.sv $(TB_CHURN_BAD)/rtl/fse_ingress.sv
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(TB_CHURN_BAD)/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j $(TB_THREADS) --top-module fse_tb --Mdir $(TB_CHURN_BAD)/obj -o bench \
	  $(TB_CHURN_BAD)/cells.v models/*.sv $(addprefix $(TB_CHURN_BAD)/,$(TB_RTL)) $(TB_BENCH_FILES) > $(TB_CHURN_BAD)/build.log 2>&1
	$(TB_CHURN_BAD)/obj/bench +test=churn +period_ns=$(TB_PERIOD) > $(TB_CHURN_BAD)/churn.log 2>&1 || true
	! grep -q '^BENCH PASS' $(TB_CHURN_BAD)/churn.log
	grep -x 'BENCH FAIL [0-9]* errors' $(TB_CHURN_BAD)/churn.log
	grep 'churn throughput .* below the .* that the bubble rules allow' $(TB_CHURN_BAD)/churn.log
	@echo "the churn run failed its throughput bound with stalled lookups, as it must"

# In a copy of the RTL scan_out carries a constant outside test_mode, which
# the bench's per-edge scan_out check must report.
TB_SCAN_OUT_BAD := $(TB_BUILD)/scan_out_bad

tb-scan-out-bad:
	rm -rf $(TB_SCAN_OUT_BAD)
	mkdir -p $(TB_SCAN_OUT_BAD)
	cp -r rtl $(TB_SCAN_OUT_BAD)/
	sed -i "s/assign scan_out = '0;/assign scan_out = 8'h5a;/" $(TB_SCAN_OUT_BAD)/rtl/fse.sv
	! cmp -s rtl/fse.sv $(TB_SCAN_OUT_BAD)/rtl/fse.sv
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(TB_SCAN_OUT_BAD)/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j $(TB_THREADS) --top-module fse_tb --Mdir $(TB_SCAN_OUT_BAD)/obj -o bench \
	  $(TB_SCAN_OUT_BAD)/cells.v models/*.sv $(addprefix $(TB_SCAN_OUT_BAD)/,$(TB_RTL)) $(TB_BENCH_FILES) > $(TB_SCAN_OUT_BAD)/build.log 2>&1
	$(TB_SCAN_OUT_BAD)/obj/bench +test=workload +period_ns=$(TB_PERIOD) > $(TB_SCAN_OUT_BAD)/workload.log 2>&1 || true
	! grep -q '^BENCH PASS' $(TB_SCAN_OUT_BAD)/workload.log
	grep -x 'BENCH FAIL [0-9]* errors' $(TB_SCAN_OUT_BAD)/workload.log
	grep -m1 'scan_out 5a at edge [0-9]* with test_mode low' $(TB_SCAN_OUT_BAD)/workload.log
	@echo "the workload run failed on a scan_out that is not 0 outside test_mode, as it must"
