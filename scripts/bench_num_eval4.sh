#!/bin/sh
# Testbench with four candidate evaluators
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-$root/build/bench_num_eval4}
jobs=${BENCH_JOBS:-4}
cells=${CELL_MODELS:-@tb/models/sky130_cells.f}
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
if design.get("inc") or bench.get("inc"):
    sys.exit("design.json lists include folders, which the simulation script does not take")
with open(os.path.join(work, "sources.f"), "w") as handle:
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
# shellcheck disable=SC2086
if ! tools/simulate.sh build top=mdet_tb out="$work/obj" jobs="$jobs" -- $cells "@$work/sources.f" "$work/mdet_tb.sv" \
    > "$work/build.log" 2>&1; then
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
  timeout 600 "$work/obj/mdet_tb" $run +set=s32 +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass $run ($seconds s) $(grep '^FIGURE ' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $run ($seconds s, exit $code); see $log"
    grep -i -e 'error' -e 'fatal' -e 'BENCH FAIL' "$log" | head -5
  fi
done < "$work/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
