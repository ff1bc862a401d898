# Patch mapping onto spare cells

# Words: kit views (Tcl), patch Verilog, patch module, spare masters (a list), output folder.
lassign $argv views patch top masters out
source $views
set_thread_count $::env(THREADS)
file mkdir $out

# Read the libraries
read_liberty $kit_lib_slow
read_lef $kit_tech_lef
read_lef $kit_cell_lef

# Bar every cell but the spare masters
# The mapper refuses a library without a buffer, so the smallest one stays
# free; a buffer in the result is taken for a wire when spares are chosen.
set allowed [lmap master [concat $masters buf_1] { string cat $kit_lib_prefix $master }]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $allowed} { lappend barred $name }
}
set_dont_use $barred
puts "eco_map: [llength $allowed] spare masters allowed, [llength $barred] cells barred"
lassign $kit_tie high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin]

# Keep the patch registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -no_port_buffers

# Map for area
read_verilog -top $top $patch
synthesize -goal area
write_netlist -flat $out/patch_mapped.v
report_cell_usage > $out/patch_cells.txt
report_results
