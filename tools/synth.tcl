# Synthesis

# Words: kit views (Tcl), RTL file list, SDC, folder of sign-off's SDC procedures, output folder.
lassign $argv views file_list sdc procedure_dir out
source $views
set_thread_count $::env(THREADS)
file mkdir $out

# Read the libraries
read_liberty $kit_lib_slow
read_liberty $kit_macro_lib
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_macro_lef
set_dont_use $kit_synthesis_dont_use
lassign $kit_tie high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin]

# Keep registers by name and polarity
# Constant and equal registers stay, so that sign-off's RTL check pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module
set_keep_hierarchy -all -across

# Read the RTL
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
puts "synth: $kit_name, [llength $files] RTL files, $::env(THREADS) threads"
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -D $define }
}
puts "synth: macros [expr {[llength $defines] ? $::env(RTL_DEFINES) : {none}}]"
read_slang -top mdet {*}$defines {*}$files

# Read the constraints
# The constraints pick the kit's driver cells by mdet_kit.
set mdet_kit $kit_name
read_sdc -read_dir $procedure_dir $sdc

# Leave room for layout
# Derate late cell delays by 10%, twice what the constraints give, so that placement and
# repair start with margin.
set_timing_derate -late 1.10 -cell_delay

# Keep the clock gates
# A gate whose enable is tied high would otherwise become a wire.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ $kit_clock_gate"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize
synthesize -stages $out/synth_stages

# Write the netlist and reports
write_netlist -flat -paths $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_check_types > $out/synth_limits.txt

# Count cells by module
# Instance names of the flat netlist begin with their module path, so two levels of it name a unit.
set area {}
set tally {}
set channel [open $out/synth.v]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {![dict exists $area $cell]} {
        set found [get_lib_cells -quiet */$cell]
        dict set area $cell [expr {[llength $found] ? [get_property [lindex $found 0] area] : 0.0}]
    }
    set parts [split $name .]
    set unit [expr {[llength $parts] > 2 ? [join [lrange $parts 0 1] .] : [llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    set macro [expr {$cell eq $kit_macro}]
    set register [regexp {_s?df} $cell]
    foreach key [list $unit total] {
        if {![dict exists $tally $key,cells]} {
            dict set tally $key,cells 0
            dict set tally $key,registers 0
            dict set tally $key,area 0.0
            dict set tally $key,macros 0
        }
        dict incr tally $key,cells [expr {!$macro}]
        dict incr tally $key,registers $register
        dict set tally $key,area [expr {[dict get $tally $key,area] + ($macro ? 0.0 : [dict get $area $cell])}]
        dict incr tally $key,macros $macro
    }
}
close $channel
set ranked {}
foreach key [dict keys $tally *,cells] {
    set unit [lindex [split $key ,] 0]
    lappend ranked [list [dict get $tally $key] $unit]
}
set units [lmap pair [lsort -integer -decreasing -index 0 $ranked] { lindex $pair 1 }]
set channel [open $out/synth_modules.txt w]
puts $channel [format "%-28s %8s %10s %12s %7s" module cells registers area_um2 macros]
foreach unit $units {
    puts $channel [format "%-28s %8d %10d %12.0f %7d" $unit [dict get $tally $unit,cells] [dict get $tally $unit,registers] [dict get $tally $unit,area] [dict get $tally $unit,macros]]
}
close $channel
puts "synth: [dict get $tally total,cells] cells, [dict get $tally total,registers] registers, [format %.0f [dict get $tally total,area]] um2 of standard cells, [dict get $tally total,macros] macros"
report_results
