#!/bin/sh
# Listed lane changes of the sorting network on a routed netlist
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
level=${FORMAL_LEVEL:-}
netlist=${FORMAL_NETLIST:-$root/build/$level/final.v}
work=${FORMAL_WORK:-$root/build/$level/formal/bit_min_tie_lane_netlist}
limit=${FORMAL_TIMEOUT:-900}
cells=${FORMAL_CELLS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
changes=${FORMAL_CHANGES:-$root/tests/formal/redundant_changes.txt}
pass=${FORMAL_PASS:-}

# name of this proof in the list of redundant changes, its make target
proof=formal_tie_lane_netlist

# registers of sorting stages 2 and 3, which keep their logic
kept='u_detector\.u_bit_min\.t[23]_element\['

# drop the pass of an earlier run
if [ -n "$pass" ]; then
  rm -f "$pass" || { echo "FAIL bit_min_tie_lane netlist: cannot remove $pass"; exit 1; }
fi

# stop before any run if a tool, an input or the level is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3 sha256sum realpath; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
[ -n "$level" ] || missing="$missing FORMAL_LEVEL"
for file in "$netlist" "$cells" "$changes"; do
  [ -s "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "missing:$missing"
  echo "FAIL bit_min_tie_lane netlist: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_tie_lane netlist: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_tie_lane netlist: cannot enter $work"; exit 1; }

. "$here/../bit_min_lanes/tasks.sh"

# list the changes of the level that name this proof
awk -v proof="$proof" -v level="$level" '
  /^[ \t]*(#|$)/ { next }
  $1 == level && ("," $3 ",") ~ ("," proof ",") {
    change = $0
    sub(/^[ \t]*[^ \t]+[ \t]+[^ \t]+[ \t]+[^ \t]+[ \t]+/, "", change)
    sub(/[ \t]+$/, "", change)
    print $2 "\t" change
  }' "$changes" > "$work/changes.txt" || { echo "FAIL bit_min_tie_lane netlist: cannot read $changes"; exit 1; }
listed=$(wc -l < "$work/changes.txt")
echo "$listed change(s) of $level listed in $changes for this proof, netlist $netlist"
if [ "$listed" -eq 0 ]; then
  echo "FAIL bit_min_tie_lane netlist: no change of $level names $proof"
  exit 1
fi

# Prove each change: with the two copies started apart, every register beyond
# them gets the same next state from S edges after any start, where S is the
# least depth that passes, from 1 to the number of copied stages. The same
# comparison must fail at step S - 1 when made one edge earlier and at step S
# with scan left free. Started in one state, the copies must agree from the
# start, and their last copied stage must not.
proved=
total=0
total_passed=0
total_failed=0
number=0
tab=$(printf '\t')
while IFS=$tab read -r instance change; do
  number=$((number + 1))
  folder=$work/change$number
  mkdir -p "$folder" || { echo "FAIL bit_min_tie_lane netlist: cannot make $folder"; exit 1; }
  echo "change $number: $instance, $change"
  ln -sf "$cells" "$folder/cells.lib"
  ln -sf "$here/netlist_copies.sv" "$folder/netlist_copies.sv"
  total=$((total + 5))
  if ! python3 "$here/copies.py" "$netlist" "$folder/change_copies.v" "$instance" "$change" \
      --liberty "$cells" --keep "$kept" > "$folder/copies.log" 2>&1; then
    cat "$folder/copies.log"
    echo "FAIL change $number: no copies of the state that $instance reaches"
    total_failed=$((total_failed + 5))
    continue
  fi
  grep -v '^copies:   ' "$folder/copies.log"
  stages=$(sed -n 's/^copies: copied stages \([0-9]*\)$/\1/p' "$folder/copies.log")
  if [ -z "$stages" ] || [ "$stages" -lt 1 ] || [ "$stages" -gt 3 ]; then
    echo "FAIL change $number: ${stages:-no} copied stages, where the tasks allow 1 to 3"
    total_failed=$((total_failed + 5))
    continue
  fi

  # find the least settling depth, each shallower one ending in a counterexample
  settle=
  depth=1
  while [ $depth -le "$stages" ]; do
    (cd "$folder" && echo "settle$depth PASS" |
      run_tasks "$here/netlist_copies.sby" netlist_copies "$folder" "$limit") > "$folder/settle$depth.log"
    if grep -q '^1 passed, 0 failed$' "$folder/settle$depth.log"; then
      grep '^PASS settle' "$folder/settle$depth.log"
      echo "settle$depth: proved, so the registers beyond the copies agree from $depth edge(s) after any start"
      settle=$depth
      break
    fi
    status=$(cut -d' ' -f1 "$folder/settle$depth/status" 2>/dev/null)
    log=$folder/settle$depth/logfile.txt
    step=$(sed -n 's/.*summary:   failed assertion .* step \([0-9]*\)$/\1/p' "$log" 2>/dev/null | head -n 1)
    if [ "$status" != FAIL ] || [ -z "$step" ]; then
      cat "$folder/settle$depth.log"
      echo "settle$depth: ended in neither a proof nor a counterexample"
      break
    fi
    echo "settle$depth: counterexample at step $step, so the registers beyond the copies can differ then"
    depth=$((depth + 1))
  done
  if [ -z "$settle" ]; then
    echo "FAIL change $number: no settling depth of at most $stages edge(s) proved"
    total_failed=$((total_failed + 5))
    continue
  fi
  echo "change $number: settles $settle edge(s) after any start"

  # check the bound one edge earlier, scan left free, and one common start
  (cd "$folder" && run_tasks "$here/netlist_copies.sby" netlist_copies "$folder" "$limit" <<TASKS
settle$((settle - 1)) FAIL same_registers $((settle - 1))
scan$settle FAIL same_registers $settle
start PASS
start_deepest FAIL same_deepest_state $stages
TASKS
  ) > "$folder/tasks.log"
  cat "$folder/tasks.log"
  count=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$folder/tasks.log")
  count=${count:-0 4}
  total_passed=$((total_passed + 1 + ${count%% *}))
  total_failed=$((total_failed + ${count##* }))
  if [ "$count" = "4 0" ]; then
    proved="$proved$instance$tab$change
"
  fi
done < "$work/changes.txt"

echo "$total_passed of $total tasks as expected, $total_failed not"
if [ $total_failed -ne 0 ] || [ $total_passed -ne $total ]; then
  echo "FAIL bit_min_tie_lane netlist"
  exit 1
fi

# Record the inputs and the proved changes
if [ -n "$pass" ]; then
  {
    echo "netlist $(sha256sum < "$netlist" | cut -d' ' -f1) $(realpath "$netlist")"
    for file in "$cells" "$changes" "$here/netlist.sh" "$here/../bit_min_lanes/tasks.sh" "$here/copies.py" \
        "$here/../bit_min_lanes/cone.py" "$here/netlist_copies.sby" "$here/netlist_copies.sv"; do
      echo "input $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
    done
    printf '%s' "$proved" | while IFS=$tab read -r instance change; do
      echo "change $level $instance $change"
    done
    echo PASS
  } > "$pass.new" && mv "$pass.new" "$pass" || { echo "FAIL bit_min_tie_lane netlist: cannot write $pass"; exit 1; }
  echo "pass written to $pass"
fi
echo "PASS bit_min_tie_lane netlist"
