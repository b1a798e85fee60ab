#!/bin/bash
# bench_figures.sh WORK_DIR CELL_MODELS NETLIST THREADS
set -u
work=$1
cells=$2
netlist=$3
threads=$4

if [ ! -f "$netlist" ]; then
  echo "bench figures: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
echo "testbench on $netlist"

# the netlist goes under a shell that hands the class-written pins over
sed 's/^module fse\b/module fse_gates/' "$netlist" > "$work/netlist.v"
if [ "$(grep -c '^module fse_gates\b' "$work/netlist.v")" != 1 ]; then
  echo "bench figures: no module fse in $netlist"
  exit 1
fi

# BENCH_DESIGN may name another design.json, such as a patched copy's
design=${BENCH_DESIGN:-design.json}
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -j "$threads" --top-module fse_tb --Mdir "$work/obj" -o bench \
    "$cells" models/*.sv "$work/netlist.v" tests/netlist_shell.sv $bench_files > "$work/build.log" 2>&1; then
  grep -m10 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  exit 1
fi

# every run of design.json, at the core clock's period
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$work/runs.txt"
# The runs share nothing but the bench, so THREADS of them run at a time;
# each leaves its exit status beside its log, and they are judged in order.
run_one() {
  name=$(echo "$1" | tr -d '+' | tr ' ' ',')
  # the cell models give every flop output 10 ps, so pins move that long after the edge
  timeout 1800 "$work/obj/bench" $1 +period_ns=$period +edge_skew_ps=10 > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}
export -f run_one
export work period
tr '\n' '\0' < "$work/runs.txt" | xargs -0 -P "$threads" -I{} bash -c 'run_one "$1"' _ {}

failed=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  status=$(cat "$work/$name.status" 2>/dev/null || echo "none")
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -1)
  echo "$name: ${result:-no result}, exit $status"
  grep -E '^FIGURE (throughput_permille|latency_cycles) ' "$work/$name.log" | sed 's/^/  /'
  if [ "$status" != 0 ] || [ "$result" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|%Error|Assertion failed' "$work/$name.log"; then
    failed=1
  fi
  grep -q '^FIGURE latency_cycles ' "$work/$name.log" || { echo "  no latency figure"; failed=1; }
  case "$name" in
    *workload*) grep -q '^FIGURE throughput_permille ' "$work/$name.log" || { echo "  no throughput figure"; failed=1; } ;;
  esac
done < "$work/runs.txt"

# against the specification's limits
cat "$work"/*.log | python3 -c '
import sys, tomllib
goals = {g["figure"]: g for g in tomllib.load(open("signoff/fse.limits.toml", "rb"))["goal"]}
figures = {}
for line in sys.stdin:
    words = line.split()
    if len(words) == 3 and words[0] == "FIGURE":
        figures.setdefault(words[1], []).append(float(words[2]))
if "throughput_permille" not in figures or "latency_cycles" not in figures:
    sys.exit("figures missing")
throughput = min(figures["throughput_permille"])
latency = max(figures["latency_cycles"])
low = goals["bench_throughput_permille"]["min"]
high = goals["bench_max_latency_cycles"]["max"]
print(f"throughput {throughput} per 1000 (at least {low}), worst latency {latency:g} cycles (at most {high})")
sys.exit(0 if throughput >= low and latency <= high else 1)
' || failed=1
exit $failed
