#!/usr/bin/env bash
# Checks beside sign-off
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/mdet}
passed=0
failed=0
missed=()

# Run one check and count it
step() {
  local name=$1
  shift
  echo "checks: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "checks: $name passed"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "checks: $name FAILED"
  fi
}

step "bench with four evaluators" make bench-num-eval4 BUILD="$build"
step "four-state outputs" make fourstate BUILD="$build"
step "floorplan and scan targets" make check_floorplan BUILD="$build"
step "scan shift on the routed netlist" scripts/scan_shift.sh "$build/final.v" "$build/scan_chains.txt"
step "clock insertion delay and skew" make clock_report BUILD="$build"
step "LLR stream against the IHP reference" make compare_ihp BUILD="$build"
step "single-gate changes in the detector netlist" make gate_faults BUILD="$build"
step "IHP reference synthesis report" make ihp_report BUILD="$build"

for name in "${missed[@]}"; do
  echo "checks: missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
