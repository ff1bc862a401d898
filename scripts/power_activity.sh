#!/bin/bash
# Workload activity of the routed netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "power_activity: $*"
    echo "power_activity: FAIL"
    exit 1
}

# Take the level from the environment
level=${LEVEL:-}
[ -n "$level" ] || fail "LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 power_report)"
[ -n "${CASE_SET:-}" ] || fail "CASE_SET is not set, so the case set of level $level is unknown"
[ -n "${SRAM_MODEL:-}" ] || fail "SRAM_MODEL is not set, so the memory model of level $level is unknown"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
build=${BUILD:-build/$level}
netlist=${1:-$build/final.v}
work=${POWER_DIR:-$build/power_report}
simulate=${SIMULATE:-tools/simulate.sh}
limit=${POWER_SECONDS:-1500}
jobs=${THREADS:-4}
compiler=${CC:-cc}

# Check the inputs
case_folder=tests/cases/$CASE_SET/workload
bench=(tb/mdet_tb.sv tests/power/mdet_power_trace.sv)
cells=tb/models/sky130_cells.f
for path in "$netlist" "$SRAM_MODEL" "${bench[@]}" "$cells" scripts/saif_from_vcd.c "$case_folder/info.txt"; do
    [ -f "$path" ] || fail "missing $path"
done
grep -qE '^module mdet[[:space:](]' "$netlist" || fail "$netlist holds no module mdet"
sram=$(basename "$SRAM_MODEL" .sv)
macros=$(grep -cE "^[[:space:]]*$sram[[:space:]]" "$netlist")
[ "$macros" -gt 0 ] || fail "$netlist has no $sram macro, so it is not a netlist of level $level"
cycles=$(awk '$1 == "cycles_per_symbol" {print $2}' "$case_folder/info.txt")
[ -n "$cycles" ] || fail "no cycles_per_symbol in $case_folder/info.txt"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/activity.saif" "$work/activity.txt"
echo "power_activity: level $level, netlist $netlist ($macros macros), case $case_folder, $cycles cycles a symbol"

# Build the converter
converter=$work/saif_from_vcd
"$compiler" -O2 -o "$converter" scripts/saif_from_vcd.c || fail "cannot compile scripts/saif_from_vcd.c"

# Run the workload, with the dump streamed through a pipe into the converter
# The dump of the whole run is about 7 GB, so it is never written to disk.
fifo=$work/activity.vcd
log=$work/simulation.log
rm -f "$fifo" "$work/activity.saif.new"
mkfifo "$fifo" || fail "cannot make the pipe $fifo"
start=$SECONDS
timeout "$limit" "$converter" "$fifo" "$work/activity.saif.new" > "$work/converter.log" 2>&1 &
converter_pid=$!
echo "power_activity: running the workload, log $log, limit $limit s"
timeout "$limit" "$simulate" run top=mdet_tb jobs="$jobs" nospecify "cells=@$cells" \
    -- "$SRAM_MODEL" "$netlist" "${bench[@]}" -- +test=workload "+set=$CASE_SET" "+vcd=$fifo" > "$log" 2>&1 &
runner=$!
tail --pid=$runner -n +1 -f "$log" | grep --line-buffered -E '^\[|^BENCH|^FIGURE|^simulate:' | sed -u 's/^/power_activity: /'
wait $runner
status=$?
simulation_seconds=$((SECONDS - start))

# Release a converter that still waits for a writer, so that it ends on an empty dump
if kill -0 $converter_pid 2> /dev/null; then
    timeout 5 bash -c ': > "$1"' _ "$fifo" 2> /dev/null
fi
if [ $status -ne 0 ]; then
    kill $converter_pid 2> /dev/null
fi
wait $converter_pid
converter_status=$?
rm -f "$fifo"
sed 's/^/power_activity: /' "$work/converter.log"

# Judge the run
[ $status -ne 124 ] || fail "simulation time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exit code $status, see $log"
[ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] || fail "no BENCH PASS line in $log"
errors=$(grep -c -E 'BENCH FAIL|\] ERROR: ' "$log")
[ "$errors" -eq 0 ] || fail "$errors error lines in $log"
figure=$(sed -nE 's/^FIGURE cycles_per_symbol ([0-9]+)$/\1/p' "$log" | tail -n 1)
[ "$figure" = "$cycles" ] || fail "the workload ran at '${figure:-no}' cycles a symbol, the case at $cycles"
[ $converter_status -ne 124 ] || fail "converter time-out after $limit s"
[ $converter_status -eq 0 ] || fail "converter exit code $converter_status, see $work/converter.log"
[ -s "$work/activity.saif.new" ] || fail "the converter wrote no activity"
mv "$work/activity.saif.new" "$work/activity.saif"

# Keep what the report cites
duration=$(sed -nE 's/^\(DURATION ([0-9]+)\)$/\1/p' "$work/activity.saif")
timescale=$(sed -nE 's/^\(TIMESCALE (.*)\)$/\1/p' "$work/activity.saif")
{
    echo "netlist $netlist"
    echo "case $case_folder"
    echo "test workload"
    echo "cycles_per_symbol $figure"
    echo "duration $duration $timescale"
    echo "simulation_seconds $simulation_seconds"
    grep -E 'value changes' "$work/converter.log" | sed 's/^saif_from_vcd: /dump /'
} > "$work/activity.txt"
echo "power_activity: $work/activity.saif over $duration ($timescale), $simulation_seconds s"
echo "power_activity: PASS"
