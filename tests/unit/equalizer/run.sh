#!/usr/bin/env bash
# Equalizer unit harness

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/equalizer
out=${UNIT_WORK:-${BUILD_DIR:-$root/build/unit/equalizer}}
symbols=${SYMBOLS:-2500}

rtl="rtl/mdet_equalizer.sv rtl/mdet_sched.sv rtl/mdet_sched_seq.sv rtl/mdet_delay_line.sv
     rtl/mdet_eq_taps.sv rtl/mdet_eq_lane.sv rtl/mdet_pn_track.sv rtl/mdet_pn_sine_rom.sv
     rtl/sky130/mdet_clock_gate.sv"
cases="directed:1 boundary:1 boundary:2 jitter:1 jitter:2 jitter:3 stress:1 stress:2"
passed=0
failed=0

defines=
for define in ${RTL_DEFINES:-}; do
    defines="$defines define:$define"
done

cd "$root" || exit 1
mkdir -p "$out"

for num_eval in 4 3; do
    # build the bench
    echo "run.sh: building the bench for NUM_EVAL $num_eval${RTL_DEFINES:+, macros $RTL_DEFINES}"
    build=$out/obj_$num_eval
    # shellcheck disable=SC2086
    if ! tools/simulate.sh build top=tb_equalizer out="$build" jobs=4 param:NUM_EVAL=$num_eval random_start \
            cells=@tb/models/sky130_cells.f $defines -- $rtl "$here/tb_equalizer.sv" > "$out/build_$num_eval.log" 2>&1 \
            || [ ! -x "$build/tb_equalizer" ]; then
        echo "run.sh: build failed, see $out/build_$num_eval.log"
        failed=$((failed + 1))
        continue
    fi

    # generate and run each case
    for item in $cases; do
        profile=${item%%:*}
        seed=${item##*:}
        vectors=$out/vectors_${num_eval}_${profile}_$seed
        name="NUM_EVAL $num_eval $profile seed $seed"
        if ! python3 "$here/gen_vectors.py" --num-eval "$num_eval" --seed "$seed" --symbols "$symbols" \
                --profile "$profile" --out "$vectors"; then
            echo "FAIL $name: no vectors"
            failed=$((failed + 1))
            continue
        fi
        log=$vectors/sim.log
        # random start state, so that nothing relies on an initial value
        "$build/tb_equalizer" "+vectors=$vectors" "+start_seed=$seed" > "$log" 2>&1
        if [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -1)" = "PASS" ] && ! grep -q MISMATCH "$log"; then
            echo "PASS $name: $(grep 'checked' "$log" | tail -1 | sed 's/^tb_equalizer: //')"
            passed=$((passed + 1))
        else
            echo "FAIL $name, see $log"
            grep -E 'MISMATCH|MISSING|FAIL' "$log" | head -5
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
