#!/bin/bash
# the flow to GDS with the grid vias mended, the hand-off views, the project's
# own checks on the final layout and the full sign-off in every mode, for
# release 1.0, then for release 1.1's ECO on its final database, and for
# release 1.2, a new run in a patched copy of the tree; every step runs, and
# the count of failed steps ends it
cd "$(dirname "$0")/.."
# Each invocation keeps its own record, named by its start (UTC), so that a
# run that one session cannot hold, continued by the next invocation from
# the stages already built, keeps what each invocation built and when.
started=$(date +%s)
steps=build/signoff-steps/$(date -u -d @$started +%Y%m%d-%H%M%S)
mkdir -p $steps
ln -sfn "$(basename $steps)" build/signoff-steps/latest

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

# a step without the layout that it reads fails unrun
unrun() {
  name=$1
  reason=$2
  echo "not run" > "$steps/$name.command"
  date -u +%H:%M:%S | tee "$steps/$name.start" > "$steps/$name.end"
  echo "not run: $reason" > "$steps/$name.log"
  echo FAIL > "$steps/$name.result"
}

# Release 1.2's flow reads none of release 1.0's stages, so it runs beside
# them from the start; its lines follow once release 1.1's have ended.
(step hash make hash-src hash) &

# release 1.0's layout, without which none of its lines or release 1.1's can run
step flow make final eco
if [ "$(cat $steps/flow.result)" != pass ]; then
  tail -n 20 $steps/flow.log
  echo "the flow did not reach GDS"
fi
release_steps="cells ir vias scan xcheck slvt bench-netlist views lef lef-committed coupling floorplan signoff"
if [ "$(cat $steps/flow.result)" = pass ]; then

  # Five lines of checks share the cores. Within a line the steps run in turn,
  # because they share prerequisites. The lines that read the views start once
  # make views has ended, since the sign-off compares the committed abstract and
  # timing models with the views just built.
  # the cell models that two lines read are built before they start
  step cells make check-cells
  (step ir make ir-report ir-report-bad
   step vias make check-vias check-vias-bad) &
  release="$!"
  (step scan make check-scan check-scan-bad
   step xcheck make check-xcheck check-xcheck-bad
   step slvt make check-slvt check-slvt-bad) &
  release="$release $!"
  (step bench-netlist make check-bench-netlist check-bench-netlist-bad) &
  step views make views
  (step lef make check-lef check-lef-bad
   step lef-committed make check-lef-committed
   step coupling make coupling) &
  release="$release $!"
  # SIGNOFF_ARGS passes --record after a change that moves the main figures
  (step floorplan make check-floorplan; step signoff signoff run signoff/fse.toml -j 6 ${SIGNOFF_ARGS:-}) &
  release="$release $!"
else
  for name in $release_steps; do
    unrun $name "make final eco did not reach GDS"
  done
fi

# Release 1.1's ECO routes on 12 threads, so it starts once release 1.0's
# lines but the netlist testbench (3 threads) have ended. Its own lines
# follow the same pattern once it has ended.
[ -z "${release:-}" ] || wait $release
# the patched copy, its resynthesis and the reference of equivalence come
# first: the ECO stage itself reads none of them
if [ "$(cat $steps/flow.result)" = pass ]; then
  step clear make clear-src clear-synth clear-equiv-reference clear
else
  unrun clear "make final eco did not reach GDS"
fi
clear_steps="clear-cells clear-views clear-lef clear-lef-committed clear-coupling clear-ir clear-vias clear-scan clear-xcheck clear-bench-netlist clear-slvt clear-tb-bad clear-floorplan clear-signoff clear-equiv"
if [ "$(cat $steps/clear.result)" = pass ]; then
  # the patched copy is made once, ahead of the lines that read it
  step clear-cells make clear-src clear-check-cells
  (step clear-ir make clear-ir-report
   step clear-vias make clear-check-vias clear-check-vias-bad) &
  (step clear-scan make clear-check-scan clear-check-scan-bad
   step clear-xcheck make clear-check-xcheck clear-check-xcheck-bad
   step clear-slvt make clear-check-slvt clear-check-slvt-bad) &
  (step clear-bench-netlist make clear-check-bench-netlist clear-check-bench-netlist-bad) &
  step clear-views make clear-views
  (step clear-lef make clear-check-lef clear-check-lef-bad
   step clear-lef-committed make clear-check-lef-committed
   step clear-coupling make clear-coupling) &
  (step clear-tb-bad make clear-tb-bad
   step clear-floorplan make clear-check-floorplan
   step clear-signoff signoff run signoff/fse_clear.toml -j 6 ${SIGNOFF_ARGS:-}
   step clear-equiv make clear-equiv-reference-cases) &
else
  for name in $clear_steps; do
    unrun $name "make clear did not reach GDS"
  done
fi

# release 1.2's lines, once its flow and release 1.1's lines have ended
wait
hash_steps="hash-cells hash-views hash-lef hash-lef-committed hash-coupling hash-scan-en hash-ir hash-vias hash-scan hash-xcheck hash-bench-netlist hash-slvt hash-tb-bad hash-floorplan hash-signoff"
if [ "$(cat $steps/hash.result)" = pass ]; then
  step hash-cells make hash-check-cells
  (step hash-ir make hash-ir-report
   step hash-vias make hash-check-vias hash-check-vias-bad) &
  (step hash-scan make hash-check-scan hash-check-scan-bad
   step hash-xcheck make hash-check-xcheck hash-check-xcheck-bad
   step hash-slvt make hash-check-slvt hash-check-slvt-bad) &
  (step hash-bench-netlist make hash-check-bench-netlist hash-check-bench-netlist-bad) &
  step hash-views make hash-views
  (step hash-lef make hash-check-lef hash-check-lef-bad
   step hash-lef-committed make hash-check-lef-committed
   step hash-coupling make hash-coupling hash-coupling-bad
   step hash-scan-en make hash-check-scan-en hash-check-scan-en-bad) &
  (step hash-signoff signoff run signoff/fse_hash.toml -j 6 ${SIGNOFF_ARGS:-}) &
  (step hash-tb-bad make hash-rank hash-rank-bad hash-service hash-service-bad
   step hash-floorplan make hash-check-floorplan) &
else
  for name in $hash_steps; do
    unrun $name "make hash did not reach GDS"
  done
fi
wait

passed=0
failed=0
failures=""
for name in flow $release_steps clear $clear_steps hash $hash_steps; do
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
grep -hE '^SIGNOFF' $steps/signoff.log $steps/clear-signoff.log $steps/hash-signoff.log 2>/dev/null

# the flow's stages that this invocation built, with the tool's own times
python3 scripts/stage_times.py $started build/flow/logs build/hash/build/flow/logs | tee $steps/stages.txt

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
