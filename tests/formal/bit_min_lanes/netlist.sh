#!/bin/sh
# Lane proof on the routed netlists
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal/bit_min_lanes_netlist}
limit=${FORMAL_TIMEOUT:-900}
grade=${FORMAL_NETLIST_E4:-$root/build/mdet_e4/final.v}
released=${FORMAL_NETLIST:-$root/build/mdet/final.v}
cells=${FORMAL_CELLS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}

# stop before any run if a tool or an input is missing
missing=
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
for file in "$grade" "$released" "$cells"; do
  [ -s "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "missing:$missing"
  echo "FAIL bit_min_lanes netlist: the proof cannot run"
  exit 1
fi
mkdir -p "$work" || { echo "FAIL bit_min_lanes netlist: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd) || { echo "FAIL bit_min_lanes netlist: cannot enter $work"; exit 1; }
cd "$work" || exit 1

# cut the cones of the mux inputs out of both netlists
ln -sf "$cells" cells.lib
ln -sf "$here/netlist_lanes.sv" netlist_lanes.sv
echo "cutting the cone of mdet_e4 from $grade"
python3 "$here/cone.py" "$grade" cone_mdet_e4.v || { echo "FAIL bit_min_lanes netlist: no cone of mdet_e4"; exit 1; }
echo "cutting the cone of mdet from $released"
python3 "$here/cone.py" "$released" cone_mdet.v || { echo "FAIL bit_min_lanes netlist: no cone of mdet"; exit 1; }

. "$here/tasks.sh"

# Each task's expected verdict, the assertion that must fail and the step of its
# first failure. Only netlist4 must pass.
run_tasks "$here/netlist_lanes.sby" netlist_lanes "$work" "$limit" <<'TASKS'
netlist4 PASS
netlist4_scan FAIL order_pins 1
netlist4_valid_early FAIL valid_pins 10
netlist4_order_early FAIL order_pins 0
netlist3_valid FAIL valid_pins 11
netlist3_order FAIL order_pins 1
TASKS

if [ $failed -eq 0 ] && [ $passed -eq 6 ]; then
  echo "PASS bit_min_lanes netlist"
else
  echo "FAIL bit_min_lanes netlist"
  exit 1
fi
