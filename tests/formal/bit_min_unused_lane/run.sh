#!/bin/sh
# Unused lane of the bit minimums
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal/bit_min_unused_lane}
limit=${FORMAL_TIMEOUT:-900}
pass=${FORMAL_PASS:-}

# drop the pass of an earlier run
if [ -n "$pass" ]; then
  rm -f "$pass" || { echo "FAIL bit_min_unused_lane: cannot remove $pass"; exit 1; }
fi

# stop before any run if a tool is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout sha256sum realpath; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "missing on PATH:$missing"
  echo "FAIL bit_min_unused_lane: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_unused_lane: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_unused_lane: cannot enter $work"; exit 1; }
cd "$here" || exit 1

. "$here/../bit_min_lanes/tasks.sh"

# Each task's expected verdict, the assertion that must fail and the step of its
# first failure. Four evaluators use the fourth lane, and the other two tasks
# move a bound by one edge, so each of the three must end in a counterexample.
run_tasks unused_lane.sby unused_lane "$work" "$limit" <<'TASKS'
lane3 PASS
lane4 FAIL unused_last 3
lane3_early FAIL unused_last 2
use3_late FAIL first_use 4
TASKS

if [ $failed -ne 0 ] || [ $passed -ne 4 ]; then
  echo "FAIL bit_min_unused_lane"
  exit 1
fi

# Record the sources that the proof read
if [ -n "$pass" ]; then
  (
    for file in run.sh ../bit_min_lanes/tasks.sh unused_lane.sby \
        $(sed -n '/^\[files\]/,/^\[/{/^\[/d;/^[[:space:]]*$/d;p}' unused_lane.sby); do
      [ -s "$file" ] || exit 1
      echo "input $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
    done
    echo PASS
  ) > "$pass.new" && mv "$pass.new" "$pass" || { echo "FAIL bit_min_unused_lane: cannot write $pass"; exit 1; }
  echo "pass written to $pass"
fi
echo "PASS bit_min_unused_lane"
