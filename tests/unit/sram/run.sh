#!/bin/sh
# SRAM macro model unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/sram}
jobs=${UNIT_JOBS:-4}
model256=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
model512=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
mkdir -p "$work"
cd "$root" || exit 1

passed=0
failed=0

# Build the testbench for a row count and a 512-word model, then run it
# Returns 0 on BENCH PASS, 1 on BENCH FAIL, 2 on a failed build and 3 on a run with no verdict.
build_and_run() {
  name=$1
  rows=$2
  model=$3
  build=$work/$name
  log=$build/run.log
  under_test=$model
  [ "$rows" -eq 512 ] || under_test=$model256
  echo "building sram_tb $name, $rows rows, model $under_test"
  if ! tools/simulate.sh build top=sram_tb out="$build" jobs="$jobs" param:ROWS="$rows" assertions \
      -- "$model256" "$model" tests/unit/sram/sram_tb.sv > "$build.build.log" 2>&1; then
    tail -20 "$build.build.log"
    echo "build of $name failed"
    return 2
  fi
  "$build/sram_tb" > "$log" 2>&1
  status=$?
  grep '^sram_tb:' "$log" | sed 's/^/  /'
  grep '^ERROR' "$log" | head -4 | sed 's/^/  /'
  if [ "$(grep -c '^BENCH' "$log")" -ne 1 ]; then
    echo "  no single verdict, exit code $status"
    return 3
  fi
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    return 0
  fi
  if grep -q '^BENCH FAIL$' "$log"; then
    return 1
  fi
  return 3
}

# Check both models as they stand
for rows in 512 256; do
  if build_and_run "rows$rows" "$rows" "$model512"; then
    echo "PASS $rows-row model"
    passed=$((passed + 1))
  else
    echo "FAIL $rows-row model (see $work/rows$rows)"
    failed=$((failed + 1))
  fi
done

# Break copies of the 512-word model, each of which must fail
# The offset copy moves every port 0 access one row up, so only the array and port 1 can show it.
# The alias copy drops address bit 8 of port 0, so row 256 overwrites row 0.
mkdir -p "$work/broken"
for fault in offset alias; do
  copy=$work/broken/$fault.sv
  case $fault in
    offset) sed 's/memory\[addr0_q\]/memory[addr0_q + 9'"'"'d1]/g' "$model512" > "$copy" ;;
    alias) sed 's/addr0_q  <= addr0;/addr0_q  <= {1'"'"'b0, addr0[7:0]};/' "$model512" > "$copy" ;;
  esac
  if cmp -s "$model512" "$copy"; then
    echo "FAIL broken copy $fault: the edit matched nothing in $model512"
    failed=$((failed + 1))
    continue
  fi
  build_and_run "broken_$fault" 512 "$copy"
  status=$?
  if [ $status -eq 1 ]; then
    echo "PASS broken copy $fault was caught"
    passed=$((passed + 1))
  elif [ $status -eq 0 ]; then
    echo "FAIL broken copy $fault passed the testbench"
    failed=$((failed + 1))
  elif [ $status -eq 2 ]; then
    echo "FAIL broken copy $fault did not build"
    failed=$((failed + 1))
  else
    echo "FAIL broken copy $fault gave no verdict (see $work/broken_$fault)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
