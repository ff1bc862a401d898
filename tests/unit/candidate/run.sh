#!/bin/sh
# Candidate decoder unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/candidate}
jobs=${UNIT_JOBS:-4}
rtl=${UNIT_RTL:-rtl}
defines=
for define in ${RTL_DEFINES:-}; do
  defines="$defines define:$define"
done
mkdir -p "$work"
cd "$root" || exit 1

passed=0
failed=0

for count in 4 3; do
  build=$work/eval$count
  log=$build/run.log

  # build the testbench for one evaluator count
  echo "building candidate_tb with NUM_EVAL=$count from $rtl${RTL_DEFINES:+, macros $RTL_DEFINES}"
  # shellcheck disable=SC2086
  if ! tools/simulate.sh build top=candidate_tb out="$build" jobs="$jobs" param:NUM_EVAL="$count" assertions \
      $defines -- "$rtl/mdet_det_candidate.sv" tests/unit/candidate/candidate_tb.sv \
      > "$build.build.log" 2>&1; then
    tail -20 "$build.build.log"
    echo "FAIL build with NUM_EVAL=$count"
    failed=$((failed + 1))
    continue
  fi

  # sweep every modulation pair and read the verdict
  "$build/candidate_tb" > "$log" 2>&1
  status=$?
  verdict=$(grep '^BENCH' "$log")
  if [ $status -eq 0 ] && [ "$(grep -c '^BENCH' "$log")" -eq 1 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS NUM_EVAL=$count: $(grep "^NUM_EVAL $count:" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL NUM_EVAL=$count, exit code $status: ${verdict:-no verdict} (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
