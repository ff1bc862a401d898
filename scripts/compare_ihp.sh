#!/bin/bash
# LLR comparison with the IHP reference

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "compare_ihp: $*"
    echo "compare_ihp: FAIL"
    exit 1
}

# Take the level from the environment
level=${LEVEL:-}
[ -n "$level" ] || fail "LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 compare_ihp)"
[ -n "${CASE_SET:-}" ] || fail "CASE_SET is not set, so the case set of level $level is unknown"
case_set=$CASE_SET
[ -d "tests/cases/$case_set" ] || fail "missing case set folder tests/cases/$case_set"

# Choose the netlists
build=${BUILD:-build/$level}
sky130=${1:-}
if [ -z "$sky130" ]; then
    for stage in final detail_place synth; do
        if [ -f "$build/$stage.v" ]; then
            sky130=$build/$stage.v
            break
        fi
    done
fi
[ -n "$sky130" ] || fail "no sky130 netlist given, and none of final.v, detail_place.v or synth.v in $build"
ihp=${2:-$build/ihp/synth.v}
[ -f "$sky130" ] || fail "missing sky130 netlist $sky130"
[ -f "$ihp" ] || fail "missing IHP netlist $ihp"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Check the case set against the netlist
# The slot length follows from the evaluators that the netlist holds, so a
# case set of the other level is refused rather than compared.
evaluators=0
while grep -q -m 1 'g_eval\['"$evaluators"'\]' "$sky130"; do
    evaluators=$((evaluators + 1))
done
[ "$evaluators" -gt 0 ] || fail "no candidate evaluator (g_eval[0]) found in $sky130"
cycles=$(( (128 + evaluators - 1) / evaluators ))
case_cycles=$(awk '$1 == "cycles_per_symbol" {print $2}' "tests/cases/$case_set/workload/info.txt" 2>/dev/null)
[ -n "$case_cycles" ] || fail "no cycles_per_symbol in tests/cases/$case_set/workload/info.txt"
[ "$case_cycles" -eq "$cycles" ] || fail "case set $case_set is for $case_cycles cycles a symbol, but $sky130 has $evaluators evaluators, $cycles cycles a symbol"
echo "compare_ihp: $evaluators evaluators in $sky130, $cycles cycles a symbol, case set $case_set"

# Check the simulation modes
modes=${COMPARE_MODES-fourstate twostate}
[ -n "${modes// /}" ] || fail "COMPARE_MODES names no simulation mode"
for mode in $modes; do
    case $mode in
        fourstate | twostate) ;;
        *) fail "unknown mode $mode in COMPARE_MODES (fourstate, twostate)" ;;
    esac
done

work=${COMPARE_WORK:-$build/compare_ihp}
limit=${COMPARE_SECONDS:-1800}
jobs=${COMPARE_JOBS:-4}
seed=${COMPARE_SEED:-1}
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# Check the workload case of the level
case_folder=tests/cases/$case_set/workload
for name in setup.txt samples.txt events.txt expect.txt info.txt; do
    [ -f "$case_folder/$name" ] || fail "missing $case_folder/$name"
done

# Check the sources
bench=(tb/mdet_tb.sv tests/ihp/mdet_llr_log.sv)
cells_ihp=tb/models/ihp_cells.f
cells_sky130=tb/models/sky130_cells.f
[ -n "${SRAM_MODEL:-}" ] || fail "SRAM_MODEL is not set, so the memory model of level $level is unknown"
models_sky130=("$SRAM_MODEL")
sram_sky130=$(basename "$SRAM_MODEL" .sv)
for path in "${bench[@]}" "$cells_ihp" "$cells_sky130" "${models_sky130[@]}"; do
    [ -f "$path" ] || fail "missing source $path"
done

# Check that each netlist is a whole block of its own kit
check_netlist() {
    local kit=$1 path=$2 prefix=$3 macro=$4 count=$5
    grep -qE '^module mdet[[:space:](]' "$path" || fail "$path holds no module mdet"
    local cells macros
    cells=$(grep -cE "^[[:space:]]*${prefix}[a-z0-9_]+[[:space:]]" "$path")
    macros=$(grep -cE "^[[:space:]]*${macro}[[:space:]]" "$path")
    [ "$cells" -gt 0 ] || fail "$path is not the $kit netlist, it has no $prefix cells"
    [ "$macros" -eq "$count" ] || fail "$path has $macros $macro macros, not $count"
    echo "compare_ihp: $kit netlist $path: $cells cells, $macros macros"
}
# The buffer holds 2048 words in either macro size.
check_netlist IHP "$ihp" sg13g2_ RM_IHPSG13_1P_256x32_c2_bm_bist 8
words=$(grep -oE '32x[0-9]+' <<< "$sram_sky130" | cut -c4-)
check_netlist sky130 "$sky130" sky130_fd_sc_hd__ "$sram_sky130" $((2048 / words))

# Write the expected stream as index, last, data
# Hex words are compared without leading zeros, because the case file and the log print them differently.
normalize='{ data = tolower($3); sub(/^0+/, "", data); if (data == "") data = "0"; print $1, $2, data }'
expected=$work/expected.txt
awk '!/^#/ && NF == 2 { print count++, $1, $2 }' "$case_folder/expect.txt" | awk "$normalize" > "$expected"
words=$(wc -l < "$expected")
[ "$words" -gt 0 ] || fail "$case_folder/expect.txt holds no LLR words"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no -- rtl tb tests 2>/dev/null)" ]; then
    commit="$commit with uncommitted changes in rtl, tb or tests"
fi
echo "compare_ihp: level $level, commit $commit, case $case_folder, $words LLR words, modes: $modes"

# Run the workload on one netlist and keep its LLR words
declare -A verdict seconds differ figure
runs=()
run_bench() {
    local mode=$1 kit=$2 netlist=$3 cells=$4
    shift 4
    local label="$kit $mode"
    local folder=$work/${kit}_$mode
    local log=$folder/run.log
    local start=$SECONDS
    local status runner
    runs+=("$label")
    rm -rf "$folder"
    mkdir -p "$folder" || fail "cannot create $folder"
    : > "$folder/words.txt"
    : > "$folder/cycles.txt"
    local plusargs=(+test=workload "+set=$case_set")

    if [ "$mode" = fourstate ]; then
        echo "compare_ihp: $label: running from unknown state, log $log"
        timeout "$limit" tools/simulate.sh run top=mdet_tb jobs="$jobs" nospecify "cells=@$cells" \
            -- "$@" "$netlist" "${bench[@]}" -- "${plusargs[@]}" > "$log" 2>&1 &
    else
        echo "compare_ihp: $label: building, log $folder/build.log"
        timeout "$limit" tools/simulate.sh build top=mdet_tb out="$folder/obj" jobs="$jobs" random_start \
            "cells=@$cells" -- "$@" "$netlist" "${bench[@]}" > "$folder/build.log" 2>&1
        status=$?
        if [ $status -ne 0 ] || [ ! -x "$folder/obj/mdet_tb" ]; then
            echo "compare_ihp: $label: build failed, exit code $status"
            grep -m 3 -i -E 'error|^simulate:' "$folder/build.log" | sed 's/^/compare_ihp:   /'
            verdict[$label]="no build"
            seconds[$label]=$((SECONDS - start))
            return
        fi
        echo "compare_ihp: $label: running from a random start, seed $seed, log $log"
        timeout "$limit" "$folder/obj/mdet_tb" "${plusargs[@]}" "+start_seed=$seed" > "$log" 2>&1 &
    fi
    runner=$!
    tail --pid=$runner -n +1 -f "$log" | grep --line-buffered -E '^\[|^BENCH|^FIGURE' | sed -u "s/^/compare_ihp: $label: /"
    wait $runner
    status=$?
    seconds[$label]=$((SECONDS - start))

    # Keep the words, then judge the run
    grep -E '^LLR [0-9]+ ' "$log" | awk '{ print $2, $3, $4 }' | awk "$normalize" > "$folder/words.txt"
    grep -E '^LLR [0-9]+ ' "$log" | awk '{ print $2, $5 }' > "$folder/cycles.txt"
    differ[$label]=$(paste -d ' ' "$expected" "$folder/words.txt" |
        awk '$1 != $4 || $2 != $5 || $3 != $6 { count++ } END { print count + 0 }')
    figure[$label]=$(sed -nE 's/^FIGURE cycles_per_symbol ([0-9]+)$/\1/p' "$log" | tail -n 1)
    local taken errors bench_errors
    taken=$(wc -l < "$folder/words.txt")
    errors=$(grep -c -E 'BENCH FAIL|\] ERROR: ' "$log")
    bench_errors=$(sed -nE 's/^BENCH FAIL: .*, ([0-9]+) errors$/\1/p' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        verdict[$label]="time-out after $limit s"
    elif [ $status -ne 0 ]; then
        verdict[$label]="exit code $status"
    elif [ -n "$bench_errors" ]; then
        verdict[$label]="BENCH FAIL, $bench_errors errors"
    elif [ "$errors" -gt 0 ]; then
        verdict[$label]="$errors error lines"
    elif [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
        verdict[$label]="no BENCH PASS line"
    elif ! grep -q "^LLR WORDS $taken\$" "$log"; then
        verdict[$label]="LLR log incomplete"
    elif [ "$taken" -ne "$words" ] || [ "${differ[$label]}" -ne 0 ]; then
        verdict[$label]="stream differs from the expected one"
    else
        verdict[$label]=pass
    fi
    echo "compare_ihp: $label: $taken words, ${differ[$label]} differ from expect.txt, ${verdict[$label]} (${seconds[$label]} s)"
    [ "${verdict[$label]}" = pass ] || grep -m 3 -i -E 'BENCH FAIL|error' "$log" | sed 's/^/compare_ihp:   /'
}

for mode in $modes; do
    run_bench "$mode" ihp "$ihp" "$cells_ihp"
    run_bench "$mode" sky130 "$sky130" "$cells_sky130" "${models_sky130[@]}"
done

# Compare the IHP and sky130 streams of each mode, word for word
other=0
for mode in $modes; do
    ihp_words=$work/ihp_$mode/words.txt
    sky130_words=$work/sky130_$mode/words.txt
    if [ ! -s "$ihp_words" ] || [ ! -s "$sky130_words" ]; then
        other=$((other + 1))
        echo "compare_ihp: $mode: a run gave no LLR words, so the streams cannot be compared"
        continue
    fi
    if cmp -s "$ihp_words" "$sky130_words"; then
        echo "compare_ihp: $mode: the IHP and sky130 streams are identical, $(wc -l < "$ihp_words") words"
    else
        other=$((other + 1))
        count=$(paste -d ' ' "$ihp_words" "$sky130_words" | awk '$1 != $4 || $2 != $5 || $3 != $6 { count++ } END { print count + 0 }')
        echo "compare_ihp: $mode: the IHP and sky130 streams differ in $count words, first (index, last, IHP data, sky130 data):"
        paste -d ' ' "$ihp_words" "$sky130_words" | awk '$1 != $4 || $2 != $5 || $3 != $6 { print $1, $2 "/" $5, $3, $6 }' |
            head -n 3 | sed 's/^/compare_ihp:   /'
    fi
    if cmp -s "$work/ihp_$mode/cycles.txt" "$work/sky130_$mode/cycles.txt"; then
        echo "compare_ihp: $mode: every word left both netlists in the same cycle"
    else
        echo "compare_ihp: $mode: some words left the netlists in different cycles (only the stream is required to match)"
    fi
done

# Summarize
echo "compare_ihp: level $level, commit $commit, case $case_folder"
printf 'compare_ihp: %-18s %-40s %6s %7s %9s %6s  %s\n' run netlist words differ cycles/sym time verdict
failed=0
for label in "${runs[@]}"; do
    case $label in
        ihp*) netlist=$ihp ;;
        *) netlist=$sky130 ;;
    esac
    folder=$work/${label// /_}
    taken=$(wc -l < "$folder/words.txt")
    printf 'compare_ihp: %-18s %-40s %6s %7s %9s %5ss  %s\n' "$label" "$netlist" "$taken" "${differ[$label]:--}" \
        "${figure[$label]:--}" "${seconds[$label]}" "${verdict[$label]}"
    [ "${verdict[$label]}" = pass ] || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs did not give the expected stream"
[ $other -eq 0 ] || fail "the IHP and sky130 streams differ in $other of $(wc -w <<< "$modes") modes"
echo "compare_ihp: the IHP and sky130 netlists give the same $words LLR words, equal to $case_folder/expect.txt"
echo "compare_ihp: PASS"
