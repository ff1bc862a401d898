#!/bin/sh
# Soft-output buffer, register and crossing unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/sob}
jobs=${UNIT_JOBS:-4}
defines=
words=256
for define in ${RTL_DEFINES:-}; do
  defines="$defines define:$define"
  case $define in
    MDET_SRAM_WORDS=*) words=${define#*=} ;;
  esac
done
mkdir -p "$work"
cd "$root" || exit 1

# Pick the macro model and wrapper of the buffer's depth
case $words in
  256)
    model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
    wrapper=rtl/sky130/mdet_sram_256x32.sv
    ;;
  512)
    model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
    wrapper=rtl/sky130/mdet_sram_512x32.sv
    ;;
  *)
    echo "FAIL MDET_SRAM_WORDS=$words is neither 256 nor 512"
    exit 1
    ;;
esac

# Hold the build's own choice to the same files
if [ "${SRAM_MODEL:-$model}" != "$model" ] || [ "${SRAM_WRAPPER:-$wrapper}" != "$wrapper" ]; then
  echo "FAIL the build names ${SRAM_MODEL:-} and ${SRAM_WRAPPER:-} for $words-word macros"
  exit 1
fi
echo "buffer of $words-word macros: $model, $wrapper"

passed=0
failed=0

# Build a testbench; on failure count it and skip its runs
build() {
  name=$1
  top=$2
  macros=$3
  shift 3
  echo "building $name from $macros${RTL_DEFINES:+, macros $RTL_DEFINES}"
  # shellcheck disable=SC2086
  if tools/simulate.sh build top="$top" out="$work/$name" jobs="$jobs" assertions \
      cells=@tb/models/sky130_cells.f $defines -- "$macros" "$wrapper" \
      rtl/sky130/mdet_clock_gate.sv rtl/sky130/mdet_sync.sv \
      "$@" > "$work/$name.build.log" 2>&1; then
    return 0
  fi
  tail -20 "$work/$name.build.log"
  echo "FAIL build of $name"
  return 1
}

# Run one check and count its result
check() {
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Run the buffer checks on one build
check_buffer() {
  sob_check="python3 tests/unit/sob/check_sob.py --binary $1 --work $work --macro-words $words"
  check $sob_check --seed 1 --ready-mode 0 --mods fixed --codewords 3 --skip-rate 0
  check $sob_check --seed 2 --ready-mode 0 --mods symbol --codewords 4
  check $sob_check --seed 3 --ready-mode 1 --mods segment --codewords 4 --flushes 3 --latency 46
  check $sob_check --seed 4 --ready-mode 1 --mods symbol --codewords 3 --skip-rate 0.3 --latency 100
  check $sob_check --seed 5 --ready-mode 2 --mods segment --codewords 8 --flushes 2
  check $sob_check --seed 6 --ready-mode 2 --mods symbol --codewords 8
}

buffer_sources="rtl/mdet_sob.sv rtl/mdet_sob_pack.sv rtl/mdet_sob_read.sv rtl/mdet_sob_bank.sv
  tests/unit/sob/sob_tb.sv"

# Check the buffer on the testbench's macro models
# shellcheck disable=SC2086
if build sob_tb sob_tb "$model" $buffer_sources; then
  check_buffer "$work/sob_tb/sob_tb"
else
  failed=$((failed + 1))
fi

# Check it again on macros whose read data turns unknown 1 ns after every rising clock edge
# The testbench models hold read data until the next read, so they cannot show read data
# used after the macro's next clock edge.
# shellcheck disable=SC2086
if build sob_window_tb sob_tb tests/unit/sob/sram_read_window.sv $buffer_sources; then
  echo "buffer on macros with a read window"
  check_buffer "$work/sob_window_tb/sob_tb"
else
  failed=$((failed + 1))
fi

regs="$work/regs_tb/regs_tb"
if build regs_tb regs_tb "$model" rtl/mdet_regs.sv rtl/mdet_cdc_handshake.sv rtl/mdet_reset_sync.sv \
    tests/unit/sob/regs_tb.sv; then
  for seed in 1 2 3 4; do
    check python3 tests/unit/sob/check_log.py regs_seed$seed "$regs" +seed=$seed
  done
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
