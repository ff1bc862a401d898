#!/bin/sh
# Lane proof of the sorting network
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal/bit_min_lanes}
limit=${FORMAL_TIMEOUT:-900}

# stop before any run if a tool is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "missing on PATH:$missing"
  echo "FAIL bit_min_lanes: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_lanes: cannot make $work"; exit 1; }
cd "$here" || exit 1

passed=0
failed=0

# Each task's expected verdict, the assertion that must fail and the step of its
# first failure. The tasks other than lanes4 break the property or its bounds on
# purpose, so each must end in a counterexample.
while read -r task expect property step; do
  folder=$work/$task
  log=$folder/logfile.txt
  echo "running $task, expecting $expect${property:+ of $property at step $step}"
  started=$(date +%s)
  timeout "$limit" sby -f -d "$folder" bit_min_lanes.sby "$task" > "$work/$task.out" 2>&1
  code=$?
  seconds=$(( $(date +%s) - started ))
  status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null)
  status=${status:-none}

  line=$(grep -m1 'summary:   failed assertion' "$log" 2>/dev/null)
  found=$(echo "$line" | sed -n 's/.*failed assertion bit_min_lanes\.\([a-z_]*\) .*/\1/p')
  found_step=$(echo "$line" | sed -n 's/.* step \([0-9]*\)$/\1/p')
  found_step=${found_step:-0}

  if [ "$expect" = PASS ]; then
    if [ $code -eq 0 ] && [ "$status" = PASS ] \
        && grep -q 'summary: successful proof by k-induction' "$log"; then
      echo "PASS $task: base case and induction passed in ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $task: status $status, exit code $code after ${seconds} s${found:+, $found failed at step $found_step} (see $log)"
      failed=$((failed + 1))
    fi
  elif [ $code -eq 2 ] && [ "$status" = FAIL ] && [ "$found" = "$property" ] \
      && [ "$found_step" = "$step" ] && [ -s "$folder/engine_0/trace.vcd" ]; then
    echo "PASS $task: counterexample to $found at step $found_step, as expected, in ${seconds} s"
    passed=$((passed + 1))
  else
    echo "FAIL $task: status $status, exit code $code, failed ${found:-nothing} at step $found_step (see $log)"
    failed=$((failed + 1))
  fi
done <<'TASKS'
lanes4 PASS
valid3 FAIL valid_lanes 11
order3 FAIL order_lanes 1
valid4_early FAIL valid_lanes 10
order4_early FAIL order_lanes 0
use4_late FAIL first_use 15
TASKS

echo "$passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq 6 ]; then
  echo "PASS bit_min_lanes"
else
  echo "FAIL bit_min_lanes"
  exit 1
fi
