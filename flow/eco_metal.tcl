# Metal-only functional ECO

source [file join [file dirname [info script]] backend.tcl]

# Load the routed start
# The start lies in the level's build folder, so the folder is swapped
# for the load alone and the results go to the ECO's own folder.
set START_DIR $::env(ECO_START)
set ::RESULTS_DIR $START_DIR
load_scenes final
set ::RESULTS_DIR $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Time the start with its own extraction
foreach scene $SLOW_SCENES {
    read_spef -corner $scene [file join $START_DIR final.slow.spef]
}
foreach scene $FAST_SCENES {
    read_spef -corner $scene [file join $START_DIR final.fast.spef]
}
report_corners eco_before

# Find the register data pins that the edits move
proc edited_data_pins {edits} {
    set channel [open $edits]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {line instance pin} [regexp -all -inline -line {^eco_move \{(\S+)\} (\S+) } $text] {
        set inst [[block] findInst $instance]
        if {$inst ne "NULL" && $pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend pins "$instance/$pin"
        }
    }
    return [lsort -unique $pins]
}

# Worst setup and hold slack at a pin over the scenes
proc pin_slack {pin} {
    set slacks {}
    foreach {kind scenes} [list max $::SLOW_SCENES min $::FAST_SCENES] {
        set worst ""
        foreach scene $scenes {
            foreach path [find_timing_paths -to [get_pins $pin] -path_delay $kind -scenes $scene] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            lappend slacks -
        } else {
            lappend slacks [format %.3f $worst]
        }
    }
    return $slacks
}

set data_pins [edited_data_pins $::env(ECO_EDITS)]
set slack_before [dict create]
foreach pin $data_pins {
    if {![string match $SPARE_PREFIX* $pin]} {
        dict set slack_before $pin [pin_slack $pin]
    }
}

# Note each net's pins and wire, and each cell's master and place
proc net_states {} {
    set states [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        dict set states [$net getName] [list [lsort $pins] $length]
    }
    return $states
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set nets_before [net_states]
set cells_before [cell_states]
puts "eco: start noted, [dict size $nets_before] nets, [dict size $cells_before] cells"

# Apply the edits
set step_start [clock seconds]
global_route -start_incremental
source $::env(ECO_EDITS)

# Drop the wires of nets whose pins changed
set touched {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $nets_before $name] && [lindex [dict get $nets_before $name] 0] eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "eco: [llength $touched] nets touched"
global_route -end_incremental -congestion_report_file [file join $REPORTS_DIR eco_metal_congestion.rpt]
set edit_seconds [expr {[clock seconds] - $step_start}]

# Route the touched nets
set step_start [clock seconds]
set violations_report [file join $REPORTS_DIR eco_metal_drc.rpt]
detailed_route -output_drc $violations_report -verbose 1 {*}[tool_route_options] \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
set antenna_faults [check_antennas -report_file [file join $REPORTS_DIR eco_metal_antenna.rpt]]
set violations [marker_count $violations_report]
set route_seconds [expr {[clock seconds] - $step_start}]
puts "eco: $violations routing violations and $antenna_faults antenna faults after routing"

# Compare cells and wires with the start
set cells_after [cell_states]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[lindex $state 0] ne $master} {
        lappend resized $name
    }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
        lappend moved $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}
set rerouted {}
dict for {name state} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
        lappend rerouted $name
    }
}
set changes [open [file join $REPORTS_DIR eco_metal_changes.rpt] w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved \
        touched $touched rerouted $rerouted] {
    puts $changes "$label [llength $names]"
    foreach name [lsort $names] {
        puts $changes "  $name"
    }
}
puts $changes "seconds edit $edit_seconds route $route_seconds"
close $changes
puts "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved]; nets touched [llength $touched], rerouted [llength $rerouted]"

# Check placement and supplies
check_placement -verbose -report_file_name [file join $REPORTS_DIR eco_metal_placement.rpt]
check_supplies

# Write the layout
save_stage final
set physical_cells [concat $kit_fill [list $TAP_CELL_NAME]]
write_verilog -remove_cells $physical_cells [file join $RESULTS_DIR final.v]
write_verilog -include_pwr_gnd [file join $RESULTS_DIR final_power.v]
write_sdc [file join $RESULTS_DIR final.sdc]

# Time the result
extract_corners final
report_clock_arrivals final
check_constrained [file join $REPORTS_DIR final_setup.rpt]
report_corners final

# Record the slack at the edited register pins
set endpoints [open [file join $REPORTS_DIR eco_metal_endpoints.rpt] w]
puts $endpoints [format "%-40s %9s %9s %9s %9s" pin setup hold setup hold]
puts $endpoints [format "%-40s %9s %9s %9s %9s" "" before before after after]
foreach pin $data_pins {
    lassign [expr {[dict exists $slack_before $pin] ? [dict get $slack_before $pin] : {- -}}] setup hold
    lassign [pin_slack $pin] setup_after hold_after
    puts $endpoints [format "%-40s %9s %9s %9s %9s" $pin $setup $hold $setup_after $hold_after]
    puts "eco: $pin setup $setup -> $setup_after, hold $hold -> $hold_after ns"
}
close $endpoints

# Compare the electrical violators with the start's
proc violators {report} {
    set channel [open $report]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
set known [violators [file join $REPORTS_DIR eco_before.electrical.rpt]]
set fresh {}
foreach pin [violators [file join $REPORTS_DIR final.electrical.rpt]] {
    if {$pin ni $known} {
        lappend fresh $pin
    }
}
puts "eco: [llength $fresh] new slew, capacitance or fanout violators[expr {[llength $fresh] ? ": [join $fresh {, }]" : ""}]"

# Fail on what a metal-only change may not leave
if {[llength $fresh] > 0} {
    stage_fail "[llength $fresh] pins break a slew, capacitance or fanout limit that held at the start"
}
set cell_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
if {$cell_changes > 0} {
    stage_fail "$cell_changes cells were added, removed, resized or moved"
}
if {$violations > 0 || $antenna_faults > 0} {
    stage_fail "$violations routing violations and $antenna_faults antenna faults left"
}
