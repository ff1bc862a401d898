# Fill and final views

source [file join [file dirname [info script]] backend.tcl]

load_scenes detail_route
set ::clock_tree_built 1
read_mode_constraints
set_wire_estimates

# Fill the rows
# Plain fill cells only: decap cells added after routing can break the
# spacing to wires that are already drawn.
filler_placement $kit_fill
global_connect
check_placement -verbose -report_file_name [file join $REPORTS_DIR final_placement.rpt]
check_supplies

# Write the final layout
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage final
set physical_cells [concat $kit_fill [list $TAP_CELL_NAME]]
write_verilog -remove_cells $physical_cells [file join $RESULTS_DIR final.v]
write_verilog -include_pwr_gnd [file join $RESULTS_DIR final_power.v]
write_sdc [file join $RESULTS_DIR final.sdc]

# Time the final layout
extract_corners final
report_clock_arrivals final
check_constrained [file join $REPORTS_DIR final_setup.rpt]
report_corners final
report_design_area
