# Release 1.1 is release 1.0 with the patches of eco/ applied to a copy of
# its RTL, bench and models. design.json of the copy names its files from the
# project's root, so that sign-off reads the copy.
CLEAR_DIR := $(abspath $(BUILD))/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_PATCHES := $(sort $(wildcard eco/clear-*.patch))
CLEAR_SOURCES := mk/clear_src.mk design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv) $(CLEAR_PATCHES)

.PHONY: clear-src
clear-src: $(CLEAR_DIR)/design.json

$(CLEAR_DIR)/design.json: $(CLEAR_SOURCES)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	cp -r rtl tb models design.json $(CLEAR_SRC)/
	for patch in $(CLEAR_PATCHES); do \
	  patch -d $(CLEAR_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(CLEAR_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(CLEAR_SRC)) $@

# In copies of release 1.1's RTL a clear leaves the bypass, or writes
# nothing, and the counters run must fail on the value that a clearing read
# returns. The kit's clock gate model is renamed to the L cell that the
# wrapper instantiates.
CLEAR_TB_BAD := $(CLEAR_DIR)/tb_bad
CLEAR_TB_BAD_EDITS := \
  bypass:'s/assign repeat_rule = update_6 & (rule_6 == rule);/assign repeat_rule = (update_6 \& ~clear_packets_6 \& ~clear_bytes_6) \& (rule_6 == rule);/' \
  write:'s/assign update = count | clear;/assign update = count;/'

.PHONY: clear-tb-bad
clear-tb-bad: $(CLEAR_DIR)/design.json
	rm -rf $(CLEAR_TB_BAD)
	mkdir -p $(CLEAR_TB_BAD)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(CLEAR_TB_BAD)/cells.v
	for edit in $(CLEAR_TB_BAD_EDITS); do \
	  name=$${edit%%:*}; work=$(CLEAR_TB_BAD)/$$name; \
	  mkdir -p $$work && cp -r $(CLEAR_SRC)/rtl $$work/ && sed -i "$${edit#*:}" $$work/rtl/fse_counters.sv || exit 1; \
	  ! cmp -s $(CLEAR_SRC)/rtl/fse_counters.sv $$work/rtl/fse_counters.sv || { echo "$$name: edit matched nothing"; exit 1; }; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -j $(TB_THREADS) --top-module fse_tb --Mdir $$work/obj -o bench \
	    $(CLEAR_TB_BAD)/cells.v models/*.sv $(addprefix $$work/,$(TB_RTL)) $(addprefix $(CLEAR_SRC)/,$(TB_BENCH_FILES)) > $$work/build.log 2>&1 || exit 1; \
	  $$work/obj/bench +test=counters +period_ns=$(TB_PERIOD) > $$work/counters.log 2>&1; \
	  ! grep -q '^BENCH PASS' $$work/counters.log || { echo "$$name: the counters run passed"; exit 1; }; \
	  grep -x 'BENCH FAIL [0-9]* errors' $$work/counters.log || exit 1; \
	  grep -m1 'counter trial .* returned [0-9]*, expected [0-9]*' $$work/counters.log || exit 1; \
	done
	@echo "the counters run failed on a clear outside the bypass and on a clear that writes nothing, as it must"
