#!/bin/sh
# Lane proof of the sorting network
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal/bit_min_lanes}
limit=${FORMAL_TIMEOUT:-900}
pass=${FORMAL_PASS:-}

# drop the pass of an earlier run
if [ -n "$pass" ]; then
  rm -f "$pass" || { echo "FAIL bit_min_lanes: cannot remove $pass"; exit 1; }
fi

# stop before any run if a tool is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout sha256sum realpath; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "missing on PATH:$missing"
  echo "FAIL bit_min_lanes: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_lanes: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_lanes: cannot enter $work"; exit 1; }
cd "$here" || exit 1

. "$here/tasks.sh"

# Each task's expected verdict, the assertion that must fail and the step of its
# first failure. The tasks other than lanes4 break the property or its bounds on
# purpose, so each must end in a counterexample.
run_tasks bit_min_lanes.sby bit_min_lanes "$work" "$limit" <<'TASKS'
lanes4 PASS
valid3 FAIL valid_lanes 11
order3 FAIL order_lanes 1
valid4_early FAIL valid_lanes 10
order4_early FAIL order_lanes 0
use4_late FAIL first_use 15
TASKS

if [ $failed -ne 0 ] || [ $passed -ne 6 ]; then
  echo "FAIL bit_min_lanes"
  exit 1
fi

# Record the sources that the proof read
if [ -n "$pass" ]; then
  (
    for file in run.sh tasks.sh bit_min_lanes.sby $(sed -n '/^\[files\]/,/^\[/{/^\[/d;/^[[:space:]]*$/d;p}' bit_min_lanes.sby); do
      [ -s "$file" ] || exit 1
      echo "input $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
    done
    echo PASS
  ) > "$pass.new" && mv "$pass.new" "$pass" || { echo "FAIL bit_min_lanes: cannot write $pass"; exit 1; }
  echo "pass written to $pass"
fi
echo "PASS bit_min_lanes"
