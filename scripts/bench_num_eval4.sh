#!/bin/sh
# Testbench with four candidate evaluators
set -u

: "${SIM_VERILATE:?set SIM_VERILATE to the simulator build command defined in tools/}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-$root/build/bench_num_eval4}
jobs=${BENCH_JOBS:-4}
cells=${CELL_MODELS:--f tb/models/sky130_cells.f}
cd "$root" || exit 1
mkdir -p "$work"

# Read the files, runs and clock period of the signed-off bench
if ! python3 - design.json "$work" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
models = []
for macro in design.get("macros") or []:
    model = "tb/models/%s.sv" % macro
    if not os.path.exists(model):
        sys.exit("no model %s for macro %s" % (model, macro))
    models.append(model)
with open(os.path.join(work, "sources.f"), "w") as handle:
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        handle.write("-I%s\n" % folder)
    for path in models + design["files"]:
        handle.write(path + "\n")
with open(os.path.join(work, "runs.txt"), "w") as handle:
    for run in bench["plusargs"]:
        handle.write(run + "\n")
with open(os.path.join(work, "period.txt"), "w") as handle:
    handle.write("%g\n" % design["clocks"][0]["period_ns"])
EOF
then
  echo "FAIL: design.json does not give the bench"
  exit 1
fi
period=$(cat "$work/period.txt")

# Copy the bench with NUM_EVAL = 4 on its dut instance, because the signed-off bench may not override parameters
sed 's/^\([[:space:]]*\)mdet dut (/\1mdet #(.NUM_EVAL(4)) dut (/' tb/mdet_tb.sv > "$work/mdet_tb.sv"
if ! grep -q 'mdet #(.NUM_EVAL(4)) dut (' "$work/mdet_tb.sv"; then
  echo "FAIL: tb/mdet_tb.sv has no line 'mdet dut (' to set NUM_EVAL on"
  exit 1
fi

# Build
echo "building the bench with NUM_EVAL = 4 in $work"
if ! $SIM_VERILATE --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique --build-jobs "$jobs" --top-module mdet_tb -Mdir "$work/obj" -o bench $cells \
    -f "$work/sources.f" "$work/mdet_tb.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL: the bench does not build; see $work/build.log"
  exit 1
fi

# Run each entry with the case set for S = 32
passed=0
failed=0
number=0
while read -r run; do
  number=$((number + 1))
  log="$work/run$number.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/bench" $run +set=s32 +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "pass $run ($seconds s) $(grep '^FIGURE ' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $run ($seconds s, exit $code); see $log"
    grep -e 'ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" | head -5
  fi
done < "$work/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
