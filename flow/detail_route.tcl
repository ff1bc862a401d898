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
if {$violations > 0 || $antenna_faults > 0} {
    stage_fail "$violations routing violations and $antenna_faults antenna faults left"
}
