# Detailed routing

source [file join [file dirname [info script]] backend.tcl]

load_scenes global_route
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Route on met1 to met4
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30
set ANTENNA_ROUNDS 3
set violations_report [file join $REPORTS_DIR detail_route_drc.rpt]
set antenna_faults [route_details $violations_report $ANTENNA_ROUNDS]
check_placement -verbose -report_file_name [file join $REPORTS_DIR detail_route_placement.rpt]
save_stage detail_route

# Count what is left
set violations [marker_count $violations_report]
puts "detailed route: $violations violations and $antenna_faults antenna faults left"
report_wire_length -summary -detailed_route

# Time on extracted wires
extract_corners detail_route
report_clock_arrivals detail_route
report_corners detail_route

# Repair slew and load on extracted wires
# Detailed routing can lay a net out far longer than its global route. A
# tap select net of mdet with 15 loads passed repair on its global route
# and came out at 0.91 ns of slew against the 0.75 ns limit. Repair on the
# extracted wires sizes or buffers such a driver, every other cell is
# locked in place, and only the nets whose pins change are routed again.
proc electrical_violators {} {
    set report [file join $::REPORTS_DIR detail_route_repair.electrical.rpt]
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
    set channel [open $report]
    set count [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $count
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set ROUTED_SLEW_MARGIN 10
set ROUTED_CAP_MARGIN 10
set over [electrical_violators]
puts "routed repair: $over pins over a slew, load or fanout limit on extracted wires"
if {$over > 0} {
    set before [net_pins]
    set masters [dict create]
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design_scan_free -slew_margin $ROUTED_SLEW_MARGIN -cap_margin $ROUTED_CAP_MARGIN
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
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -end_incremental -congestion_report_file [file join $REPORTS_DIR detail_route_repair_congestion.rpt]
    puts "routed repair: $touched nets changed, routed again"
    set violations_report [file join $REPORTS_DIR detail_route_repair_drc.rpt]
    set antenna_faults [route_details $violations_report $ANTENNA_ROUNDS]
    check_placement -verbose -report_file_name [file join $REPORTS_DIR detail_route_placement.rpt]
    save_stage detail_route
    set violations [marker_count $violations_report]
    puts "routed repair: $violations violations and $antenna_faults antenna faults left"
    extract_corners detail_route
    report_clock_arrivals detail_route
    report_corners detail_route
    set over [electrical_violators]
    if {$over > 0} {
        stage_fail "$over pins still over a slew, load or fanout limit after the routed repair"
    }
}
if {$violations > 0 || $antenna_faults > 0} {
    stage_fail "$violations routing violations and $antenna_faults antenna faults left"
}
