FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(abspath $(BUILD))/checks
CHECKS_RESULTS := $(abspath $(BUILD))/flow/results/asap7/fse/base
CHECKS_THREADS ?= 3
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# databases and netlists under test
SCAN_DB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_place.odb)
XCHECK_SYNTH ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/fse.toml", "rb"))["files"]["synth"])')
XCHECK_NETLISTS ?= $(XCHECK_SYNTH) $(wildcard $(CHECKS_RESULTS)/6_final.v)
BENCH_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

.PHONY: checks checks-bad check-scan check-scan-bad check-xcheck check-xcheck-bad check-bench-netlist check-bench-netlist-bad checks-synth

checks: check-scan check-xcheck check-bench-netlist
checks-bad: check-scan-bad check-xcheck-bad check-bench-netlist-bad

# cell models
# the kit ships RVT models only, so the L and SL cells are renamed copies.
# Flop outputs get 10 ps, so that a flop behind a longer clock buffer chain
# still takes the old value in a netlist without delays.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECKS_CELLS := $(CHECKS)/cells/asap7.v

$(CHECKS_CELLS): $(KIT_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\tbuf (\(QN\?\), /\tbuf #0.01 (\1, /' $(KIT_MODELS); \
	done > $@.tmp
	test $$(grep -c 'buf #0.01' $@.tmp) -ge 60
	mv $@.tmp $@

# the models alone, built once before lines of checks that share them
.PHONY: check-cells
check-cells: $(CHECKS_CELLS)

# scan shift through every chain
check-scan: $(CHECKS_CELLS)
	scripts/scan_flush.sh $(SCAN_DB) $(CHECKS)/scan $(CHECKS_CELLS)

# one cut scan input and one flop that never shifts must each fail
check-scan-bad: $(CHECKS_CELLS)
	mkdir -p $(CHECKS)/scan_bad
	for fault in si se; do \
	  SCAN_DB=$(SCAN_DB) SCAN_FAULT=$$fault SCAN_BAD_DB=$(CHECKS)/scan_bad/$$fault.odb \
	    openroad -exit -no_init -threads 1 scripts/scan_break.tcl > $(CHECKS)/scan_bad/$$fault.log 2>&1 || exit 1; \
	  grep "broken at" $(CHECKS)/scan_bad/$$fault.log; \
	  if scripts/scan_flush.sh $(CHECKS)/scan_bad/$$fault.odb $(CHECKS)/scan_bad/$$fault $(CHECKS_CELLS); then \
	    echo "check-scan passed with fault $$fault"; exit 1; \
	  fi; \
	done
	grep -q 'has no net on SI' $(CHECKS)/scan_bad/si/trace.log
	grep -qx 'SCAN FAIL' $(CHECKS)/scan_bad/se/flush.log
	@echo "check-scan failed on both faults, as it must"

# four-state reset and sweep
check-xcheck: $(CHECKS_CELLS)
	test -n "$(XCHECK_SYNTH)"
	scripts/xcheck.sh $(CHECKS)/xcheck $(CHECKS_CELLS) $(XCHECK_NETLISTS)

# quick synthesis of the RTL, for the checks alone
CHECKS_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  fakeram_256x128.lib fakeram7_256x32.lib fakeram7_128x64.lib fakeregfile_128x64.lib)

$(CHECKS)/lib/done: $(CHECKS_LIBS)
	mkdir -p $(@D)
	for lib in $(CHECKS_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/ ;; esac || exit 1; \
	done
	touch $@

checks-synth: $(CHECKS)/synth/fse.v

$(CHECKS)/synth/fse.v: $(CHECKS)/lib/done scripts/checks_synth.tcl $(CHECKS_RTL)
	mkdir -p $(@D)
	CHECKS_LIB_DIR=$(CHECKS)/lib CHECKS_RTL="$(CHECKS_RTL)" CHECKS_NETLIST=$@ \
	  yosys -m slang -q -l $(@D)/yosys.log -c scripts/checks_synth.tcl

# the output valid register loses its reset in a copy of the RTL, so
# m_axis_tvalid must be unknown after reset.
check-xcheck-bad: $(CHECKS_CELLS) $(CHECKS)/lib/done
	rm -rf $(CHECKS)/xcheck_bad
	mkdir -p $(CHECKS)/xcheck_bad
	cp -r rtl $(CHECKS)/xcheck_bad/
	sed -i '/^ *output_valid <= 1.b0;/d' $(CHECKS)/xcheck_bad/rtl/fse_egress.sv
	! cmp -s rtl/fse_egress.sv $(CHECKS)/xcheck_bad/rtl/fse_egress.sv
	cd $(CHECKS)/xcheck_bad && CHECKS_LIB_DIR=$(CHECKS)/lib CHECKS_RTL="$(CHECKS_RTL)" CHECKS_NETLIST=fse_bad.v \
	  yosys -m slang -q -l yosys.log -c $(CURDIR)/scripts/checks_synth.tcl
	! scripts/xcheck.sh $(CHECKS)/xcheck_bad $(CHECKS_CELLS) $(CHECKS)/xcheck_bad/fse_bad.v
	grep -q 'm_axis_tvalid x' $(CHECKS)/xcheck_bad/fse_bad/xcheck.log
	@echo "check-xcheck failed without the output valid reset, as it must"

# the project's testbench on the final netlist, with its figures
check-bench-netlist: $(CHECKS_CELLS)
	scripts/bench_figures.sh $(CHECKS)/bench $(CHECKS_CELLS) $(BENCH_NETLIST) $(CHECKS_THREADS)

# m_axis_tuser[0] loses its driver in a copy of the netlist, so status beats
# read as decisions and the testbench must fail
check-bench-netlist-bad: $(CHECKS_CELLS)
	mkdir -p $(CHECKS)/bench_bad
	sed 's/(m_axis_tuser\[0\])/(m_axis_tuser_cut)/' $(BENCH_NETLIST) > $(CHECKS)/bench_bad/fse_bad.v
	! cmp -s $(BENCH_NETLIST) $(CHECKS)/bench_bad/fse_bad.v
	! scripts/bench_figures.sh $(CHECKS)/bench_bad/run $(CHECKS_CELLS) $(CHECKS)/bench_bad/fse_bad.v $(CHECKS_THREADS)
	grep -l '^BENCH FAIL' $(CHECKS)/bench_bad/run/*.log
	@echo "check-bench-netlist failed without the tuser driver, as it must"
