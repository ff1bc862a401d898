# Task runner shared by the proofs

# Run each task of an sby file from standard input ("TASK PASS", or "TASK FAIL
# PROPERTY STEP" for a counterexample expected at that step) and count them.
# Words: sby file, top module, work folder, time limit in seconds.
run_tasks() {
  sby_file=$1
  top=$2
  work=$3
  limit=$4
  passed=0
  failed=0
  while read -r task expect property step; do
    folder=$work/$task
    log=$folder/logfile.txt
    echo "running $task, expecting $expect${property:+ of $property at step $step}"
    started=$(date +%s)
    timeout "$limit" sby -f -d "$folder" "$sby_file" "$task" > "$work/$task.out" 2>&1
    code=$?
    seconds=$(( $(date +%s) - started ))
    status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null)
    status=${status:-none}
    line=$(grep -m1 'summary:   failed assertion' "$log" 2>/dev/null)
    found=$(echo "$line" | sed -n "s/.*failed assertion $top\\.\\([a-z_]*\\) .*/\\1/p")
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
  done
  echo "$passed passed, $failed failed"
}
