#!/bin/sh
# Listed lane changes of the sorting network on a routed netlist
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# name of this proof in the list of redundant changes, its make target
proof=formal_tie_lane_netlist

# registers of sorting stages 2 and 3, which keep their logic
kept='u_detector\.u_bit_min\.t[23]_element\['

# check the tools and inputs, then list the changes
title='bit_min_tie_lane netlist'
. "$here/../bit_min_lanes/tasks.sh"
. "$here/../bit_min_lanes/listed.sh"
read_settings bit_min_tie_lane_netlist
prepare_proof
list_changes

# Prove each change: with the two copies started apart, every register beyond
# them gets the same next state from S edges after any start, where S is the
# least depth that passes, from 1 to the number of copied stages. The same
# comparison must fail at step S - 1 when made one edge earlier and at step S
# with scan left free. Started in one state, the copies must agree from the
# start, and their last copied stage must not.
while IFS=$tab read -r instance change; do
  next_change "$instance" "$change" "$here/netlist_copies.sv"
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
  find_settle "$here/netlist_copies.sby" netlist_copies "$stages" "$folder"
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
  count_checks "$instance" "$change" 4
done < "$work/changes.txt"

finish_proof "$here/netlist.sh" "$here/../bit_min_lanes/tasks.sh" "$here/../bit_min_lanes/listed.sh" \
  "$here/copies.py" "$here/../bit_min_lanes/cone.py" "$here/netlist_copies.sby" "$here/netlist_copies.sv"
