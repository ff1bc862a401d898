# Timing ECO on the routed layout

source [file join [file dirname [info script]] backend.tcl]

load_scenes final
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Read the parasitics
# Sign-off's own extraction is taken where a sign-off run left it,
# else the routes are estimated from the extraction rules.
set SIGNOFF_PARASITICS [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
set slow_spef [file join $SIGNOFF_PARASITICS ss_100C_1v60.spef]
set fast_spef [file join $SIGNOFF_PARASITICS ff_n40C_1v95.spef]
if {$SIGNOFF_PARASITICS ne "" && [file isfile $slow_spef] && [file isfile $fast_spef]} {
    foreach scene $SLOW_SCENES {
        read_spef -corner $scene $slow_spef
    }
    foreach scene $FAST_SCENES {
        read_spef -corner $scene $fast_spef
    }
    puts "parasitics: sign-off's from $SIGNOFF_PARASITICS"
} else {
    estimate_parasitics -global_routing
    puts "parasitics: estimated from the routes"
}
report_corners eco_before

# Note each net's pins and places
# A net whose pins change or move loses its wires below, so that the
# router draws it again from the incremental guides.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]\
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Repair
set ECO_SLEW_MARGIN 10
set ECO_CAP_MARGIN 10
set SETUP_MARGIN 0.0
set HOLD_MARGIN 0.1
global_route -start_incremental
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Pad the hold ends that repair left
# Hold repair can leave a few ends in every round. Each gets a delay
# cell in front of its pin, one at a time, while it still misses.
set HOLD_DELAY_CELL sky130_fd_sc_hd__dlygate4sd3_1
set HOLD_PADS_MAX 50
set padded 0
foreach path [find_timing_paths -path_delay min -scenes $FAST_SCENES -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {$padded >= $HOLD_PADS_MAX} {
        break
    }
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $HOLD_DELAY_CELL \
        -buffer_name eco_hold -net_name eco_hold
    incr padded
}
puts "hold: $padded ends padded with $HOLD_DELAY_CELL"

# Legalize the new and resized cells
# Every other cell is locked for the legalization, so it keeps its
# wires.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [file join $REPORTS_DIR eco_placement.rpt]

# Drop the wires of touched nets
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets changed"
global_route -end_incremental -congestion_report_file [file join $REPORTS_DIR eco_congestion.rpt]

# Route again
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30
set ANTENNA_ROUNDS 3
set violations_report [file join $REPORTS_DIR eco_drc.rpt]
set antenna_faults [route_details $violations_report $ANTENNA_ROUNDS]

# Fill and write
filler_placement $kit_fill
global_connect
check_placement -verbose -report_file_name [file join $REPORTS_DIR eco_fill_placement.rpt]
check_supplies
save_stage eco
set physical_cells [concat $kit_fill [list $TAP_CELL_NAME]]
write_verilog -remove_cells $physical_cells [file join $RESULTS_DIR eco.v]
write_verilog -include_pwr_gnd [file join $RESULTS_DIR eco_power.v]
write_sdc [file join $RESULTS_DIR eco.sdc]

# Count what is left
set violations [marker_count $violations_report]
puts "eco: $violations routing violations and $antenna_faults antenna faults left"
extract_corners eco
report_clock_arrivals eco
check_constrained [file join $REPORTS_DIR eco_setup.rpt]
report_corners eco
if {$violations > 0 || $antenna_faults > 0} {
    stage_fail "$violations routing violations and $antenna_faults antenna faults left"
}
