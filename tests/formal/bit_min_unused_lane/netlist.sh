#!/bin/sh
# Listed changes of the unused lane on a routed netlist
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
level=${FORMAL_LEVEL:-}
netlist=${FORMAL_NETLIST:-$root/build/$level/final.v}
work=${FORMAL_WORK:-$root/build/$level/formal/bit_min_unused_lane_netlist}
limit=${FORMAL_TIMEOUT:-900}
cells=${FORMAL_CELLS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
changes=${FORMAL_CHANGES:-$root/tests/formal/redundant_changes.txt}
pass=${FORMAL_PASS:-}

# name of this proof in the list of redundant changes, its make target
proof=formal_unused_lane_netlist

# registers of the fourth lane through the sorting network, which keep their logic
kept='u_detector\.u_bit_min\.t[123]_element\[3\]\['

# drop the pass of an earlier run
if [ -n "$pass" ]; then
  rm -f "$pass" || { echo "FAIL bit_min_unused_lane netlist: cannot remove $pass"; exit 1; }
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
  echo "FAIL bit_min_unused_lane netlist: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_unused_lane netlist: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_unused_lane netlist: cannot enter $work"; exit 1; }

. "$here/../bit_min_lanes/tasks.sh"

# list the changes of the level that name this proof
awk -v proof="$proof" -v level="$level" '
  /^[ \t]*(#|$)/ { next }
  $1 == level && ("," $3 ",") ~ ("," proof ",") {
    change = $0
    sub(/^[ \t]*[^ \t]+[ \t]+[^ \t]+[ \t]+[^ \t]+[ \t]+/, "", change)
    sub(/[ \t]+$/, "", change)
    print $2 "\t" change
  }' "$changes" > "$work/changes.txt" || { echo "FAIL bit_min_unused_lane netlist: cannot read $changes"; exit 1; }
listed=$(wc -l < "$work/changes.txt")
echo "$listed change(s) of $level listed in $changes for this proof, netlist $netlist"
if [ "$listed" -eq 0 ]; then
  echo "FAIL bit_min_unused_lane netlist: no change of $level names $proof"
  exit 1
fi

# Prove each change: every cell that reads the changed net gives its original's
# output from S edges after any start, where S (1 to 3) is the least depth at
# which the proof passes. The same comparison must fail at step S - 1 when made
# one edge earlier, and at step S with scan left free.
proved=
total=0
total_passed=0
total_failed=0
number=0
tab=$(printf '\t')
while IFS=$tab read -r instance change; do
  number=$((number + 1))
  folder=$work/change$number
  mkdir -p "$folder" || { echo "FAIL bit_min_unused_lane netlist: cannot make $folder"; exit 1; }
  echo "change $number: $instance, $change"
  ln -sf "$cells" "$folder/cells.lib"
  ln -sf "$here/netlist_fanout.sv" "$folder/netlist_fanout.sv"
  total=$((total + 3))
  if ! python3 "$here/fanout.py" "$netlist" "$folder/change_fanout.v" "$instance" "$change" \
      --liberty "$cells" --keep "$kept" > "$folder/fanout.log" 2>&1; then
    cat "$folder/fanout.log"
    echo "FAIL change $number: no fanout cone of $instance"
    total_failed=$((total_failed + 3))
    continue
  fi
  grep -v '^fanout:   kept' "$folder/fanout.log"

  # find the least settling depth, each shallower one ending in a counterexample
  settle=
  for depth in 1 2 3; do
    (cd "$folder" && echo "settle$depth PASS" |
      run_tasks "$here/netlist_fanout.sby" netlist_fanout "$folder" "$limit") > "$folder/settle$depth.log"
    if grep -q '^1 passed, 0 failed$' "$folder/settle$depth.log"; then
      grep '^PASS settle' "$folder/settle$depth.log"
      echo "settle$depth: proved, so the loads agree from $depth edge(s) after any start"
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
    echo "settle$depth: counterexample at step $step, so the loads can differ then"
  done
  if [ -z "$settle" ]; then
    echo "FAIL change $number: no settling depth of 1 to 3 edges proved"
    total_failed=$((total_failed + 3))
    continue
  fi
  echo "change $number: settles $settle edge(s) after any start"

  # check the bound one edge earlier and with scan left free
  (cd "$folder" && run_tasks "$here/netlist_fanout.sby" netlist_fanout "$folder" "$limit" <<TASKS
settle$((settle - 1)) FAIL same_loads $((settle - 1))
scan$settle FAIL same_loads $settle
TASKS
  ) > "$folder/tasks.log"
  cat "$folder/tasks.log"
  count=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$folder/tasks.log")
  count=${count:-0 2}
  total_passed=$((total_passed + 1 + ${count%% *}))
  total_failed=$((total_failed + ${count##* }))
  if [ "$count" = "2 0" ]; then
    proved="$proved$instance$tab$change
"
  fi
done < "$work/changes.txt"

echo "$total_passed of $total tasks as expected, $total_failed not"
if [ $total_failed -ne 0 ] || [ $total_passed -ne $total ]; then
  echo "FAIL bit_min_unused_lane netlist"
  exit 1
fi

# Record the inputs and the proved changes
if [ -n "$pass" ]; then
  {
    echo "netlist $(sha256sum < "$netlist" | cut -d' ' -f1) $(realpath "$netlist")"
    for file in "$cells" "$changes" "$here/netlist.sh" "$here/../bit_min_lanes/tasks.sh" "$here/fanout.py" \
        "$here/../bit_min_lanes/cone.py" "$here/netlist_fanout.sby" "$here/netlist_fanout.sv"; do
      echo "input $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
    done
    printf '%s' "$proved" | while IFS=$tab read -r instance change; do
      echo "change $level $instance $change"
    done
    echo PASS
  } > "$pass.new" && mv "$pass.new" "$pass" || { echo "FAIL bit_min_unused_lane netlist: cannot write $pass"; exit 1; }
  echo "pass written to $pass"
fi
echo "PASS bit_min_unused_lane netlist"
