# Steps shared by the netlist proofs of listed changes

# The calling proof sets root, title and proof, and sources tasks.sh first.

# Read the settings, with the work folder's default name as the word
read_settings() {
  level=${FORMAL_LEVEL:-}
  netlist=${FORMAL_NETLIST:-$root/build/$level/final.v}
  work=${FORMAL_WORK:-$root/build/$level/formal/$1}
  limit=${FORMAL_TIMEOUT:-900}
  cells=${FORMAL_CELLS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib}
  changes=${FORMAL_CHANGES:-$root/tests/formal/redundant_changes.txt}
  pass=${FORMAL_PASS:-}
  proved=
  total=0
  total_passed=0
  total_failed=0
  number=0
  tab=$(printf '\t')
}

# Stop the proof with a reason
give_up() {
  echo "FAIL $title: $*"
  exit 1
}

# Drop an earlier pass, check the tools and inputs, and make the work folder
prepare_proof() {
  if [ -n "$pass" ]; then
    rm -f "$pass" || give_up "cannot remove $pass"
  fi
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
    give_up "the proof cannot run"
  fi
  mkdir -p "$work" || give_up "cannot make $work"
  work=$(cd "$work" && pwd) || give_up "cannot enter $work"
}

# List the level's changes that name this proof, an instance and its change a line
list_changes() {
  awk -v proof="$proof" -v level="$level" '
    /^[ \t]*(#|$)/ { next }
    $1 == level && ("," $3 ",") ~ ("," proof ",") {
      change = $0
      sub(/^[ \t]*[^ \t]+[ \t]+[^ \t]+[ \t]+[^ \t]+[ \t]+/, "", change)
      sub(/[ \t]+$/, "", change)
      print $2 "\t" change
    }' "$changes" > "$work/changes.txt" || give_up "cannot read $changes"
  listed=$(wc -l < "$work/changes.txt")
  echo "$listed change(s) of $level listed in $changes for this proof, netlist $netlist"
  [ "$listed" -ne 0 ] || give_up "no change of $level names $proof"
}

# Start the next change in a folder of its own with the cell library and the
# proof's top. Words: instance, change, top file.
next_change() {
  number=$((number + 1))
  folder=$work/change$number
  mkdir -p "$folder" || give_up "cannot make $folder"
  echo "change $number: $1, $2"
  ln -sf "$cells" "$folder/cells.lib"
  ln -sf "$3" "$folder/$(basename "$3")"
}

# Count the change's checks of its bound in tasks.log, after its settling
# proof, and keep the change when all passed. Words: instance, change, count.
count_checks() {
  cat "$folder/tasks.log"
  count=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$folder/tasks.log")
  count=${count:-0 $3}
  total_passed=$((total_passed + 1 + ${count%% *}))
  total_failed=$((total_failed + ${count##* }))
  if [ "$count" = "$3 0" ]; then
    proved="$proved$1$tab$2
"
  fi
}

# Find the least depth, 1 to DEEPEST, at which task settleN of an sby file
# proves, each shallower depth ending in a counterexample. Sets settle, which
# stays empty when no depth proves.
# Words: sby file, top module, deepest depth, folder of the change.
find_settle() {
  settle_sby=$1
  settle_top=$2
  settle_deepest=$3
  settle_folder=$4
  settle=
  depth=1
  while [ "$depth" -le "$settle_deepest" ]; do
    (cd "$settle_folder" && echo "settle$depth PASS" |
      run_tasks "$settle_sby" "$settle_top" "$settle_folder" "$limit") > "$settle_folder/settle$depth.log"
    if grep -q '^1 passed, 0 failed$' "$settle_folder/settle$depth.log"; then
      grep '^PASS settle' "$settle_folder/settle$depth.log"
      echo "settle$depth: proved, so the compared outputs agree from $depth edge(s) after any start"
      settle=$depth
      return 0
    fi
    status=$(cut -d' ' -f1 "$settle_folder/settle$depth/status" 2>/dev/null)
    step=$(sed -n 's/.*summary:   failed assertion .* step \([0-9]*\)$/\1/p' \
      "$settle_folder/settle$depth/logfile.txt" 2>/dev/null | head -n 1)
    if [ "$status" != FAIL ] || [ -z "$step" ]; then
      cat "$settle_folder/settle$depth.log"
      echo "settle$depth: ended in neither a proof nor a counterexample"
      return 0
    fi
    echo "settle$depth: counterexample at step $step, so the compared outputs can differ then"
    depth=$((depth + 1))
  done
}

# Judge the tasks of every change, then write the pass: the netlist, each input
# given and the proved changes
finish_proof() {
  echo "$total_passed of $total tasks as expected, $total_failed not"
  if [ "$total_failed" -ne 0 ] || [ "$total_passed" -ne "$total" ]; then
    give_up "$total_failed of $total tasks not as expected"
  fi
  if [ -n "$pass" ]; then
    {
      echo "netlist $(sha256sum < "$netlist" | cut -d' ' -f1) $(realpath "$netlist")"
      for file in "$cells" "$changes" "$@"; do
        echo "input $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
      done
      printf '%s' "$proved" | while IFS=$tab read -r instance change; do
        echo "change $level $instance $change"
      done
      echo PASS
    } > "$pass.new" && mv "$pass.new" "$pass" || give_up "cannot write $pass"
    echo "pass written to $pass"
  fi
  echo "PASS $title"
}
