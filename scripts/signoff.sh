#!/bin/bash
# the flow to GDS, the hand-off views, the project's own checks on the final
# layout and the full sign-off in both modes; every step runs, and the count
# of failed steps ends it
cd "$(dirname "$0")/.."
steps=build/signoff-steps
rm -rf $steps
mkdir -p $steps

step() {
  name=$1
  shift
  echo "$*" > "$steps/$name.command"
  date -u +%H:%M:%S > "$steps/$name.start"
  if "$@" >"$steps/$name.log" 2>&1; then
    echo pass > "$steps/$name.result"
  else
    echo FAIL > "$steps/$name.result"
  fi
  date -u +%H:%M:%S > "$steps/$name.end"
}

# the layout, without which nothing else can run
step flow make final eco
if [ "$(cat $steps/flow.result)" != pass ]; then
  tail -n 20 $steps/flow.log
  echo "the flow did not reach GDS"
  exit 1
fi

# Five lines of checks share the cores. Within a line the steps run in turn,
# because they share prerequisites. The lines that read the views start once
# make views has ended, since the sign-off compares the committed abstract and
# timing models with the views just built.
# the cell models that two lines read are built before they start
step cells make check-cells
(step ir make ir-report ir-report-bad) &
(step scan make check-scan check-scan-bad
 step xcheck make check-xcheck check-xcheck-bad
 step slvt make check-slvt check-slvt-bad) &
(step bench-netlist make check-bench-netlist check-bench-netlist-bad) &
step views make views
(step lef make check-lef check-lef-bad
 step lef-committed make check-lef-committed
 step coupling make coupling) &
# SIGNOFF_ARGS passes --record after a change that moves the main figures
(step floorplan make check-floorplan; step signoff signoff run signoff/fse.toml -j 6 ${SIGNOFF_ARGS:-}) &
wait

passed=0
failed=0
failures=""
for name in flow cells views lef lef-committed coupling ir scan xcheck bench-netlist slvt floorplan signoff; do
  result=$(cat "$steps/$name.result" 2>/dev/null || echo FAIL)
  echo "== $name: $(cat "$steps/$name.command" 2>/dev/null), $(cat "$steps/$name.start" 2>/dev/null) to $(cat "$steps/$name.end" 2>/dev/null) UTC"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, last lines of $steps/$name.log:"
    tail -n 20 "$steps/$name.log" 2>/dev/null | sed 's/^/   /'
  fi
done
grep -E '^SIGNOFF' $steps/signoff.log

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
