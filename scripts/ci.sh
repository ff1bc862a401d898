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

# Run the model tests unless make ci ran them once for every level
case ${CI_MODEL_TESTS:-run} in
  run)
    step "model tests" make model_tests LEVEL="$level" BUILD="$build"
    ;;
  ran)
    echo "ci: $level: model tests skipped, since CI_MODEL_TESTS=ran says that they ran once for this CI run"
    ;;
  *)
    echo "ci: $level: CI_MODEL_TESTS is '$CI_MODEL_TESTS', not run or ran"
    failed=$((failed + 1))
    missed+=("model tests")
    ;;
esac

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
if [ "$level" = mdet_m4 ]; then
  step "unused-lane proof of the bit minimums" make formal_unused_lane LEVEL="$level" BUILD="$build"
fi
step "directed test of the drawn metal-only change" make eco_test LEVEL="$level" BUILD="$build" ECO_BUILD="$build/eco"

for name in "${missed[@]}"; do
  echo "ci: $level: missed: $name"
done
echo "ci: level $level, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
