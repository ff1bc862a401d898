#!/bin/bash
# Equivalence check of a netlist against the RTL

# Usage: tools/equiv.sh VIEWS FILE_LIST NETLIST STAGES FOLDER. VIEWS is the kit's Tcl views list,
# FILE_LIST the RTL files, STAGES the synthesis stages folder that guides the proof.
set -euo pipefail
views=$1
file_list=$2
netlist=$3
stages=$4
folder=$5
here=$(pwd)
budget=${EQUIV_BUDGET:-3600}

view() {
    sed -n "s/^set kit_$1 //p" "$views"
}

# Prepare a real folder with the inputs one level below
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/result.txt"
mkdir "$work/in"
cp "$(view lib_slow)" "$work/in/cells.lib"
cp "$(view macro_lib)" "$work/in/macro.lib"
cp -r "$stages" "$work/in/stages"
echo "equiv: netlist $netlist, work in $work"

# Write the reference without the scan outputs
# The chains rewire scan_out after synthesis, so it is compared in neither design.
echo "equiv: writing the reference"
mapfile -t files < "$file_list"
defines=()
for define in ${RTL_DEFINES:-}; do
    defines+=(-D "$define")
done
echo "equiv: RTL macros ${RTL_DEFINES:-none}"
$SYNTH ref --top mdet --unit-per-file "${defines[@]}" --lib "$(view lib_slow)" --lib "$(view macro_lib)" \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "${files[@]}"
sed -z -E 's/,[[:space:]]*scan_out([[:space:]]*[,)])/\1/; s/output[[:space:]]*\[7:0\][[:space:]]*scan_out;/wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
if grep -q "output.*scan_out" "$work/in/net.v"; then
    echo "equiv: FAIL, scan_out is still an output of the netlist copy"
    exit 1
fi

# Let an x of the RTL take any value where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi
echo "equiv: golden_x $golden_x ($(wc -l < "$work/in/ref.found") findings)"
sed -e "s/@GOLDEN_X@/$golden_x/" -e "s/@BUDGET@/$budget/" -e "s/@THREADS@/${THREADS:-8}/" \
    "$here/tools/equiv.yaml" > "$work/job.yaml"

# Prove
echo "equiv: proving, at most $budget s"
cd "$work"
set +e
$EQUIV --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
    echo "PASS equivalent: $netlist" | tee result.txt
else
    echo "FAIL exit $status: $netlist (see $work/equiv.log)" | tee result.txt
fi
exit $status
