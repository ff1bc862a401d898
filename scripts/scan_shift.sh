#!/bin/bash
# Scan shift through every chain

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL"
    exit 1
}

# Take the level from the environment
level=${LEVEL:-}
[ -n "$level" ] || fail "LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 scan_shift)"
[ -n "${SRAM_MODEL:-}" ] || fail "SRAM_MODEL is not set, so the memory model of level $level is unknown"
build=${BUILD:-build/$level}

netlist=${1:-}
[ -n "$netlist" ] || fail "usage: scripts/scan_shift.sh NETLIST.v [CHAIN_LISTING]"
listing=${2:-$(dirname "$netlist")/scan_chains.txt}
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -s "$listing" ] || fail "missing or empty chain listing $listing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

work=${SCAN_WORK:-$build/scan_shift}
limit=${SCAN_SECONDS:-1800}
jobs=${SCAN_JOBS:-4}
mkdir -p "$work" || fail "cannot create $work"

# Read the chains and the cell type of each listed instance
# A lockup latch is part of a chain's listing but adds no shift edge, so the
# expected delay of a chain is its flip-flop count.
echo "scan_shift: level $level, reading $listing and $netlist, work folder $work"
summary=$work/chains.txt
awk -v summary="$summary" '
    FNR == NR {
        if ($0 ~ /^#/ || NF == 0) {
            next
        }
        if ($1 == "chain") {
            if (NF != 6) {
                printf "unparsed chain header: %s\n", $0
                bad++
                next
            }
            chain = $2
            if (chain in header) {
                printf "chain %s is listed twice\n", chain
                bad++
            }
            header[chain] = $3 " " $4 " " $5
            stated[chain] = $6
            listed[chain] = 0
            count++
            next
        }
        if (chain == "" || NF != 1) {
            printf "unparsed line %d: %s\n", FNR, $0
            bad++
            next
        }
        listed[chain]++
        owner[$1] = chain
        next
    }
    $1 ~ /^sky130_/ && NF >= 2 {
        name = $2
        sub(/^\\/, "", name)
        sub(/\(.*$/, "", name)
        gsub(/\//, ".", name)
        gsub(/\\/, "", name)
        if (name in owner) {
            cell[name] = $1
        } else if ($1 ~ /__(s|e|se)?df/) {
            if (outside++ < 8) {
                outside_names = outside_names " " name
            }
        }
    }
    END {
        for (name in owner) {
            chain = owner[name]
            if (!(name in cell)) {
                if (missing++ < 5) {
                    printf "chain %s: %s is not in the netlist\n", chain, name
                }
            } else if (cell[name] ~ /__s(e)?df/) {
                flops[chain]++
            } else if (cell[name] ~ /__dlx/) {
                latches[chain]++
            } else {
                if (other++ < 5) {
                    printf "chain %s: %s is a %s, not a scan flop or latch\n", chain, name, cell[name]
                }
            }
        }
        for (chain in header) {
            if (listed[chain] != stated[chain]) {
                printf "chain %s lists %d cells, its header says %d\n", chain, listed[chain], stated[chain]
                bad++
            }
            printf "%s %s %d %d %d\n", chain, header[chain], listed[chain], flops[chain] + 0, latches[chain] + 0 > summary
        }
        if (outside > 0) {
            printf "%d flip-flops outside the chains:%s%s\n", outside, outside_names, (outside > 8 ? " ..." : "")
        }
        if (count == 0) {
            print "no chain in the listing"
            bad++
        }
        exit (bad + missing + other > 0)
    }
' "$listing" "$netlist" | sed 's/^/scan_shift: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain listing and netlist disagree"
sort -n -o "$summary" "$summary"

ports=$(grep -E '^\s*input\s+\[[0-9]+:0\]\s+scan_in\s*;' "$netlist" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
[ -n "$ports" ] || fail "no scan_in bus in $netlist"
ports=$((ports + 1))
chains=$(wc -l < "$summary")
[ "$chains" -eq "$ports" ] || fail "$chains chains listed for $ports scan_in ports"
plusargs=()
index=0
while read -r chain in_port out_port clock cells flops latches; do
    [ "$chain" -eq "$index" ] || fail "chain $index is missing from the listing"
    [ "$in_port" = "scan_in[$chain]" ] && [ "$out_port" = "scan_out[$chain]" ] || fail "chain $chain runs from $in_port to $out_port"
    echo "scan_shift: chain $chain on $clock, $cells cells, $flops flops, $latches lockup latches"
    plusargs+=("+length$chain=$flops")
    index=$((index + 1))
done < "$summary"

# Build the gate-level bench
objects=$work/obj
log=$work/build.log
echo "scan_shift: building the gate-level bench, log $log"
rm -rf "$objects"
timeout "$limit" tools/simulate.sh build top=mdet_scan_tb out="$objects" jobs="$jobs" random_start \
    cells=@tb/models/sky130_cells.f \
    -- "$SRAM_MODEL" "$netlist" tests/scan/mdet_scan_tb.sv > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "build time-out after $limit s"
[ $status -eq 0 ] || fail "build exit code $status, $(grep -m 3 -i -E 'error|^simulate:' "$log")"
binary=$objects/mdet_scan_tb
[ -x "$binary" ] || fail "no bench binary $binary"

# Shift from a random start, printing progress
log=$work/shift.log
echo "scan_shift: shifting, log $log"
timeout "$limit" "$binary" +start_seed=1 "${plusargs[@]}" > "$log" 2>&1 &
runner=$!
tail --pid=$runner -n +1 -f "$log" | grep --line-buffered -E '^\[|^RESULT'
wait $runner
status=$?

# Judge the log
[ $status -ne 124 ] || fail "time-out after $limit s"
passed=$(grep -c -E '^\[.*\] chain [0-9]+: PASS' "$log")
failed=$(grep -E '^\[.*\] chain [0-9]+: FAIL' "$log" | sed -E 's/.*chain ([0-9]+): FAIL.*/\1/' | tr '\n' ' ')
[ "$passed" -eq "$chains" ] || fail "$passed of $chains chains shifted the pattern, failed: ${failed:-none reported}"
[ $status -eq 0 ] || fail "bench exit code $status"
grep -q '^RESULT PASS$' "$log" || fail "no RESULT PASS line in $log"
echo "scan_shift: $chains chains, $(awk '{ total += $6 } END { print total }' "$summary") flops, each pattern after exactly its chain length"
echo "scan_shift: PASS"
