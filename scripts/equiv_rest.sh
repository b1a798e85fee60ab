#!/bin/bash
# Proves the miter that the sign-off's equiv check leaves behind
# (abc.rest.aig: the points that its conflict limit left undecided) with
# ABC's iprove, which raises its limits until the miter is decided. Passes
# only on UNSATISFIABLE, that is, every remaining point proved equal.
set -u
miter=$1
log=$2
if [ ! -s "$miter" ]; then
  echo "EQUIV REST FAIL: no miter at $miter"
  exit 1
fi
timeout 1800 yosys-abc -c "&r $miter; &put; print_stats; iprove" > "$log" 2>&1
status=$?
grep -E 'i/o =|SATISFIABLE|UNDECIDED' "$log" | sed 's/\x1b\[[0-9;]*m//g'
if [ $status -ne 0 ]; then
  echo "EQUIV REST FAIL: yosys-abc exited with $status"
  exit 1
fi
if grep -q '^UNSATISFIABLE' "$log"; then
  echo "EQUIV REST PASS"
  exit 0
fi
echo "EQUIV REST FAIL"
exit 1
