#!/bin/sh
# Listed changes of the unused lane on a routed netlist
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# name of this proof in the list of redundant changes, its make target
proof=formal_unused_lane_netlist

# registers of the fourth lane through the sorting network, which keep their logic
kept='u_detector\.u_bit_min\.t[123]_element\[3\]\['

# check the tools and inputs, then list the changes
title='bit_min_unused_lane netlist'
. "$here/../bit_min_lanes/tasks.sh"
. "$here/../bit_min_lanes/listed.sh"
read_settings bit_min_unused_lane_netlist
prepare_proof
list_changes

# Prove each change: every cell that reads the changed net gives its original's
# output from S edges after any start, where S (1 to 3) is the least depth at
# which the proof passes. The same comparison must fail at step S - 1 when made
# one edge earlier, and at step S with scan left free.
while IFS=$tab read -r instance change; do
  next_change "$instance" "$change" "$here/netlist_fanout.sv"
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
  find_settle "$here/netlist_fanout.sby" netlist_fanout 3 "$folder"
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
  count_checks "$instance" "$change" 2
done < "$work/changes.txt"

finish_proof "$here/netlist.sh" "$here/../bit_min_lanes/tasks.sh" "$here/../bit_min_lanes/listed.sh" \
  "$here/fanout.py" "$here/../bit_min_lanes/cone.py" "$here/netlist_fanout.sby" "$here/netlist_fanout.sv"
