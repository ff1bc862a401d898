#!/bin/sh
# Interrupt gap test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/build/eco/mdet/rtl}
work=${UNIT_WORK:-$root/build/eco/irq_gap_test}
mkdir -p "$work"
cd "$root" || exit 1
[ -f "$rtl/mdet_regs.sv" ] || { echo "FAIL no $rtl/mdet_regs.sv"; exit 1; }

# build against the given RTL
echo "building irq_gap_tb from $rtl"
if ! tools/simulate.sh build top=irq_gap_tb out="$work/build" jobs=2 assertions -- \
    "$rtl/mdet_regs.sv" eco/irq_gap/test/irq_gap_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL build"
  exit 1
fi

# run and read the verdict
"$work/build/irq_gap_tb" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
verdict=$(grep '^BENCH' "$work/run.log")
if [ $status -eq 0 ] && [ "$(grep -c '^BENCH' "$work/run.log")" -eq 1 ] && [ "$verdict" = "BENCH PASS" ]; then
  echo "PASS irq gap on $rtl"
  exit 0
fi
echo "FAIL irq gap on $rtl, exit code $status: ${verdict:-no verdict}"
exit 1
