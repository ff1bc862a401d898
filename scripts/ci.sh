#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

# Take the level from the environment
level=${LEVEL:-}
if [ -z "$level" ]; then
  echo "ci: LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 ci)"
  echo "ci: FAIL"
  exit 1
fi
build=${BUILD:-build/$level}
export LEVEL=$level BUILD=$build
checks=${CI_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
missed=()

# Run one check and count it
step() {
  local name=$1
  shift
  echo "ci: $level: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $level: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "ci: $level: $name FAILED ($((SECONDS - start)) s)"
  fi
}

echo "ci: level $level in $build"
step "model tests" bash -c 'for test in tests/model/test_*.py; do python3 "$test" || exit 1; done'
step "unit harnesses" make unit LEVEL="$level" BUILD="$build"
step "sign-off $checks" make signoff-ci LEVEL="$level" BUILD="$build" CI_CHECKS="$checks"
step "four-state outputs" make fourstate LEVEL="$level" BUILD="$build"
step "flow to the spare cells" make spares LEVEL="$level" BUILD="$build"
step "floorplan and scan targets" make check_floorplan LEVEL="$level" BUILD="$build"
step "scan shift" make scan_shift LEVEL="$level" BUILD="$build"
step "equivalence" make equiv LEVEL="$level" BUILD="$build"
step "early sign-off" make early LEVEL="$level" BUILD="$build"
if [ "$level" = mdet_e4 ]; then
  step "lane proof of the sorting network" make formal_lanes LEVEL="$level" BUILD="$build"
fi
step "directed test of the drawn metal-only change" make eco_test LEVEL="$level" BUILD="$build" ECO_BUILD="$build/eco"

for name in "${missed[@]}"; do
  echo "ci: $level: missed: $name"
done
echo "ci: level $level, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
