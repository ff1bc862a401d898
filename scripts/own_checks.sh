#!/usr/bin/env bash
# Checks beside sign-off
set -u
cd "$(dirname "$0")/.."

# Take the level from the environment
level=${LEVEL:-}
if [ -z "$level" ]; then
  echo "checks: LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 signoff)"
  echo "checks: FAIL"
  exit 1
fi
build=${BUILD:-build/$level}
export LEVEL=$level BUILD=$build
passed=0
failed=0
missed=()

# Run one check and count it
step() {
  local name=$1
  shift
  echo "checks: $level: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "checks: $level: $name passed"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "checks: $level: $name FAILED"
  fi
}

echo "checks: level $level in $build"
step "four-state outputs" make fourstate LEVEL="$level" BUILD="$build"
step "floorplan and scan targets" make check_floorplan LEVEL="$level" BUILD="$build"
step "scan shift on the routed netlist" scripts/scan_shift.sh "$build/final.v" "$build/scan_chains.txt"
step "clock insertion delay and skew" make clock_report LEVEL="$level" BUILD="$build"
step "LLR stream against the IHP reference" make compare_ihp LEVEL="$level" BUILD="$build"
step "single-gate changes in the detector netlist" make gate_faults LEVEL="$level" BUILD="$build"
step "IHP reference synthesis report" make ihp_report LEVEL="$level" BUILD="$build"

for name in "${missed[@]}"; do
  echo "checks: $level: missed: $name"
done
echo "checks: level $level, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
