#!/bin/bash
# runs each CI step, keeps going after a failure, and ends with a count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

step lock signoff lock
step hash make tb-hash tb-hash-bad tb-churn-bad tb-scan-out-bad
step function signoff run signoff/fse.toml --only lock,design,bench,coverage,mutants --out build/ci/function
# release 1.1: the patches of eco/ applied to a copy, and its function sign-off
step function-clear bash -c 'make clear-src clear-tb-bad clear-equiv-reference-cases && signoff run signoff/fse_clear.toml --only lock,design,bench,coverage,mutants --out build/ci/function-clear'
# release 1.2: release 1.1's copy with the hash patches, its rank test, the
# fill of one service's flows on the old matrices, and its function sign-off
step function-hash bash -c 'make hash-src hash-rank hash-rank-bad hash-service hash-service-bad && signoff run signoff/fse_hash.toml --only lock,design,bench,coverage,mutants --out build/ci/function-hash'
# the via enclosure check on its hand-made layouts
step vias-cases make check-vias-cases
# the coupling report on its hand-made runs and their spoilt copies
step coupling-report make coupling-bad
# the flow through global placement, of release 1.2 in its copy
step flow make hash-ci-flow
step early make hash-ci-early
step floorplan make hash-ci-floorplan

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
