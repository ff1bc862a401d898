#!/bin/sh
# Lane proof on the routed netlists
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal/bit_min_lanes_netlist}
limit=${FORMAL_TIMEOUT:-900}
grade=${FORMAL_NETLIST_E4:-$root/build/mdet_e4/final.v}
released=${FORMAL_NETLIST-$root/build/mdet/final.v}
cells=${FORMAL_CELLS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
changes=${FORMAL_CHANGES:-$root/tests/formal/redundant_changes.txt}
pass=${FORMAL_PASS:-}

# name of this proof in the list of redundant changes, its make target
proof=formal_lanes_netlist

# drop the pass of an earlier run
if [ -n "$pass" ]; then
  rm -f "$pass" || { echo "FAIL bit_min_lanes netlist: cannot remove $pass"; exit 1; }
fi

# stop before any run if a tool or an input is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3 sha256sum realpath; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
for file in "$grade" "$cells" "$changes"; do
  [ -s "$file" ] || missing="$missing $file"
done
if [ -n "$released" ] && [ ! -s "$released" ]; then
  missing="$missing $released"
fi
if [ -n "$missing" ]; then
  echo "missing:$missing"
  echo "FAIL bit_min_lanes netlist: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_lanes netlist: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_lanes netlist: cannot enter $work"; exit 1; }
cd "$work" || exit 1

# cut the cones of the mux inputs out of the netlists
ln -sf "$cells" cells.lib
ln -sf "$here/netlist_lanes.sv" netlist_lanes.sv
echo "cutting the cone of mdet_e4 from $grade"
python3 "$here/cone.py" "$grade" cone_mdet_e4.v || { echo "FAIL bit_min_lanes netlist: no cone of mdet_e4"; exit 1; }
if [ -n "$released" ]; then
  echo "cutting the cone of mdet from $released"
  python3 "$here/cone.py" "$released" cone_mdet.v || { echo "FAIL bit_min_lanes netlist: no cone of mdet"; exit 1; }
else
  echo "no netlist of mdet given, so the three-evaluator controls are not run"
fi

title='bit_min_lanes netlist'
. "$here/tasks.sh"
. "$here/listed.sh"

# Each task's expected verdict, the assertion that must fail and the step of its
# first failure. Only netlist4 must pass.
{
  cat <<'TASKS'
netlist4 PASS
netlist4_scan FAIL order_pins 1
netlist4_valid_early FAIL valid_pins 10
netlist4_order_early FAIL order_pins 0
TASKS
  if [ -n "$released" ]; then
    cat <<'TASKS'
netlist3_valid FAIL valid_pins 11
netlist3_order FAIL order_pins 1
TASKS
  fi
} > tasks.txt
run_tasks "$here/netlist_lanes.sby" netlist_lanes "$work" "$limit" < tasks.txt
total_passed=$passed
total_failed=$failed
total=$(wc -l < tasks.txt)

# Prove each listed change of mdet_e4 that names this proof: the changed cell
# must give its original's output once the lanes have settled, and must not with
# scan left free.
awk -v proof="$proof" '
  /^[ \t]*(#|$)/ { next }
  $1 == "mdet_e4" && ("," $3 ",") ~ ("," proof ",") {
    change = $0
    sub(/^[ \t]*[^ \t]+[ \t]+[^ \t]+[ \t]+[^ \t]+[ \t]+/, "", change)
    sub(/[ \t]+$/, "", change)
    print $2 "\t" change
  }' "$changes" > changes.txt || { echo "FAIL bit_min_lanes netlist: cannot read $changes"; exit 1; }
echo "$(wc -l < changes.txt) change(s) of mdet_e4 listed in $changes for this proof"
proved=
number=0
tab=$(printf '\t')
while IFS=$tab read -r instance change; do
  number=$((number + 1))
  folder=$work/change$number
  mkdir -p "$folder" || { echo "FAIL bit_min_lanes netlist: cannot make $folder"; exit 1; }
  echo "change $number: $instance, $change"
  ln -sf "$cells" "$folder/cells.lib"
  ln -sf "$here/netlist_change.sv" "$folder/netlist_change.sv"
  if ! python3 "$here/cone.py" "$grade" "$folder/change_cone.v" --change "$instance" "$change" \
      --liberty "$cells" > "$folder/cone.log" 2>&1; then
    cat "$folder/cone.log"
    echo "FAIL change $number: no cone of $instance"
    total_failed=$((total_failed + 1))
    total=$((total + 2))
    continue
  fi
  grep -v '^cone:   kept' "$folder/cone.log"
  (cd "$folder" && run_tasks "$here/netlist_change.sby" netlist_change "$folder" "$limit" <<'TASKS'
change PASS
change_scan FAIL same_output 11
TASKS
  ) > "$folder/tasks.log"
  cat "$folder/tasks.log"
  count=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$folder/tasks.log")
  count=${count:-0 2}
  total_passed=$((total_passed + ${count%% *}))
  total_failed=$((total_failed + ${count##* }))
  total=$((total + 2))
  if [ "$count" = "2 0" ]; then
    proved="$proved$instance$tab$change
"
  fi
done < changes.txt

netlist=$grade
level=mdet_e4
finish_proof "$here/netlist.sh" "$here/tasks.sh" "$here/listed.sh" "$here/cone.py" "$here/netlist_lanes.sby" \
  "$here/netlist_lanes.sv" "$here/netlist_change.sby" "$here/netlist_change.sv" ${released:+"$released"}
