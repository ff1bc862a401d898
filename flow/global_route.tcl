# Global routing

source [file join [file dirname [info script]] backend.tcl]

load_scenes cts
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Reserve room on the lower layers
# met1 loses most to rails and pin access and met2 to the cells' own
# wiring, so the router sees less of them than the tracks promise.
# met5 carries only the grid and takes no signals.
set GRT_ADJUST_MET1 0.45
set GRT_ADJUST_MET2 0.35
set GRT_ADJUST_MET3 0.10
set GRT_ADJUST_MET4 0.10
set_global_routing_layer_adjustment met1 $GRT_ADJUST_MET1
set_global_routing_layer_adjustment met2 $GRT_ADJUST_MET2
set_global_routing_layer_adjustment met3 $GRT_ADJUST_MET3
set_global_routing_layer_adjustment met4 $GRT_ADJUST_MET4

# Route and stop on overflow
# Without -allow_congestion the router ends in an error when overflow
# is left, so detailed routing never starts on a congested design. The
# edges that only eat into the reserved room are counted for the run
# record.
set congestion_report [file join $REPORTS_DIR global_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
puts "global route: [marker_count $congestion_report] gcell edges into the reserved room"
estimate_parasitics -global_routing
report_corners global_route_initial

# Repair on routed wires
# Detailed routing lengthened a net to an SRAM data pin of a trial by
# more than the 10% slew margin, and sign-off read 0.764 ns against the
# 0.75 ns limit, so the margin is 20%.
set GRT_SLEW_MARGIN 20
set GRT_CAP_MARGIN 10
set SETUP_MARGIN 0.0
set HOLD_MARGIN 0.12
global_route -start_incremental
repair_design_scan_free -slew_margin $GRT_SLEW_MARGIN -cap_margin $GRT_CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Repair the slew of hold buffers
# A hold buffer is placed by its driver and can be left driving a long
# wire, which sign-off saw at 1.3 ns. The hold margin covers the delay
# that a larger buffer gives up.
repair_design_scan_free -slew_margin $GRT_SLEW_MARGIN -cap_margin $GRT_CAP_MARGIN
legalize
set congestion_report [file join $REPORTS_DIR global_route_congestion_repaired.rpt]
global_route -end_incremental -congestion_report_file $congestion_report
puts "global route after repair: [marker_count $congestion_report] gcell edges into the reserved room"
estimate_parasitics -global_routing

# Repair antennas
# A margin below the allowed ratio covers the nets that detailed
# routing lays out longer than their guides.
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
legalize
check_placement -verbose -report_file_name [file join $REPORTS_DIR global_route_placement.rpt]
set antenna_faults [check_antennas -report_file [file join $REPORTS_DIR global_route_antenna.rpt]]
puts "antennas: $antenna_faults nets over the ratio on global routes"

# Check the routed design
estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_clock_arrivals global_route
check_constrained [file join $REPORTS_DIR global_route_setup.rpt]
check_supplies
report_corners global_route

save_stage global_route
