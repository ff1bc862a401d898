#!/bin/bash
# Four-state output check after reset

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "fourstate: $*"
    echo "fourstate: FAIL"
    exit 1
}

# Take the level from the environment
level=${LEVEL:-}
[ -n "$level" ] || fail "LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 fourstate)"
[ -n "${CASE_SET:-}" ] || fail "CASE_SET is not set, so the case set of level $level is unknown"
[ -n "${RTL_DEFINES+set}" ] || fail "RTL_DEFINES is not set, so the RTL macros of level $level are unknown"
[ -n "${SRAM_WRAPPER:-}" ] || fail "SRAM_WRAPPER is not set, so the memory wrapper of level $level is unknown"
[ -n "${SRAM_MODEL:-}" ] || fail "SRAM_MODEL is not set, so the memory model of level $level is unknown"
[ -d "tests/cases/$CASE_SET" ] || fail "missing case set folder tests/cases/$CASE_SET"
defines=()
for define in $RTL_DEFINES; do
    defines+=("define:$define")
done

build=${BUILD:-build/$level}
work=${FOURSTATE_WORK:-$build/fourstate}
rtl=${FOURSTATE_RTL:-rtl}
case_folder=${FOURSTATE_CASE:-tests/cases/$CASE_SET/short}
limit=${FOURSTATE_SECONDS:-1800}
bench=tests/fourstate/mdet_fourstate_tb.sv
mkdir -p "$work" || fail "cannot create $work"

# List the sources
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=tb/models/sky130_cells.f
[ -f "$cells" ] || fail "missing cell model list $cells"
sources=$work/sources.f
{
    ls "$rtl"/*.sv "$rtl"/sky130/mdet_clock_gate.sv "$rtl"/sky130/mdet_clock_mux.sv "$rtl"/sky130/mdet_sync.sv
    echo "$SRAM_WRAPPER"
    echo "$SRAM_MODEL"
    echo "$bench"
} > "$sources" || fail "cannot list the sources"
while read -r path; do
    [ -f "$path" ] || fail "missing source $path"
done < "$sources"
for name in setup.txt samples.txt; do
    [ -f "$case_folder/$name" ] || fail "missing $case_folder/$name"
done
echo "fourstate: level $level, $(grep -c '\.sv$' "$sources") SystemVerilog files from $rtl, macros ${RTL_DEFINES:-none}"
echo "fourstate: case $case_folder"

# Run the bench, printing its progress
log=$work/fourstate.log
echo "fourstate: running the four-state simulation, log $log, limit $limit s"
timeout "$limit" tools/simulate.sh run top=mdet_fourstate_tb "cells=@$cells" "${defines[@]}" -- "@$sources" \
    -- "+case=$case_folder" "$@" > "$log" 2>&1 &
runner=$!
tail --pid=$runner -n +1 -f "$log" | grep --line-buffered -E '^\[|^RESULT|FAIL|UNKNOWN|rror|^simulate:'
wait $runner
status=$?

# Judge the log
[ $status -ne 124 ] || fail "time-out after $limit s"
unknown=$(grep -c -E '^\[.*\] UNKNOWN ' "$log")
failed=$(grep -c -E '^\[.*\] FAIL ' "$log")
[ "$unknown" -eq 0 ] || fail "unknown outputs seen, $(grep -E 'unknown output values' "$log" | sed 's/^\[[^]]*\] //')"
[ "$failed" -eq 0 ] || fail "$failed failure lines in $log"
[ $status -eq 0 ] || fail "simulator exit code $status"
grep -q '^RESULT PASS$' "$log" || fail "no RESULT PASS line in $log"
summary=$(grep -E 'cycles checked, ' "$log" | tail -n 1 | sed 's/^\[[^]]*\] //')
echo "fourstate: $summary"
echo "fourstate: PASS"
