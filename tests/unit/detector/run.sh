#!/bin/sh
# Detector unit test against the model
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/detector}
jobs=${UNIT_JOBS:-4}
symbols=${UNIT_SYMBOLS:-1500}
defines=
for define in ${RTL_DEFINES:-}; do
  defines="$defines define:$define"
done
mkdir -p "$work"
cd "$root" || exit 1

passed=0
failed=0

# Build the testbench for one evaluator count
build() {
  count=$1
  echo "building detector_tb with NUM_EVAL=$count${RTL_DEFINES:+, macros $RTL_DEFINES}"
  # shellcheck disable=SC2086
  if tools/simulate.sh build top=detector_tb out="$work/eval$count" jobs="$jobs" param:NUM_EVAL="$count" assertions \
      cells=@tb/models/sky130_cells.f $defines -- rtl/sky130/mdet_clock_gate.sv \
      rtl/mdet_det_mult.sv rtl/mdet_det_candidate.sv rtl/mdet_cand_eval.sv rtl/mdet_bit_min.sv \
      rtl/mdet_det_track.sv rtl/mdet_qr.sv rtl/mdet_det_issue.sv rtl/mdet_detector.sv \
      tests/unit/detector/detector_tb.sv > "$work/eval$count.build.log" 2>&1; then
    return 0
  fi
  tail -20 "$work/eval$count.build.log"
  echo "FAIL build with NUM_EVAL=$count"
  return 1
}

# Write vectors from the model, run them and read the verdict
run() {
  count=$1
  seed=$2
  vectors="$work/eval$count/seed$seed"
  python3 tests/unit/detector/gen_vectors.py --seed "$seed" --num-eval "$count" \
      --symbols "$symbols" --out "$vectors" || return 1
  "$work/eval$count/detector_tb" +stimulus="$vectors/stimulus.txt" +expect="$vectors/expect.txt" \
      > "$vectors/run.log" 2>&1
  grep -E "errors|ERROR|Assertion" "$vectors/run.log" | tail -5
  if [ "$(grep -c 'BENCH' "$vectors/run.log")" -eq 1 ] && tail -n 20 "$vectors/run.log" | grep -q '^BENCH PASS$'; then
    echo "PASS NUM_EVAL=$count seed $seed"
    return 0
  fi
  echo "FAIL NUM_EVAL=$count seed $seed (see $vectors/run.log)"
  return 1
}

for count in 4 3; do
  if build "$count"; then
    for seed in $(seq "$count" 2 $((count + 2))); do
      if run "$count" "$seed"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
