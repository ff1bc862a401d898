#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/mdet}
checks=${CI_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
missed=()

# Run one check and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
  fi
}

step "model tests" bash -c 'for test in tests/model/test_*.py; do python3 "$test" || exit 1; done'
step "unit harnesses" make unit
step "sign-off $checks" make signoff-ci CI_CHECKS="$checks"
step "bench with four evaluators" make bench-num-eval4
step "four-state outputs" make fourstate
step "flow to detailed placement" make detail_place
step "floorplan and scan targets" make check_floorplan
step "scan shift" make scan_shift
step "equivalence" make equiv
step "early sign-off" make early

for name in "${missed[@]}"; do
  echo "ci: missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
