# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_constraints
set_layer_ranges
set_wire_rc -signal -layers $WIRE_RC_SIGNAL_LAYERS
set_wire_rc -clock -layers $WIRE_RC_CLOCK_LAYERS

# Take the tool's own placement options from the hook file
proc tool_place_options {seed} {
    return {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Place timing- and routability-driven
set options [list -density $PLACE_DENSITY {*}[tool_place_options $PLACE_SEED]]
if {$GPL_TIMING_DRIVEN} {
    lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
    lappend options -routability_driven
}
if {$GPL_KEEP_RESIZE_BELOW_OVERFLOW ne ""} {
    lappend options -keep_resize_below_overflow $GPL_KEEP_RESIZE_BELOW_OVERFLOW
}
global_placement {*}$options

# Check the placed design
estimate_parasitics -placement
check_unconstrained [file join $REPORTS_DIR global_place_setup.rpt]
check_macros
check_supplies 0
report_regions [file join $REPORTS_DIR global_place_regions.rpt]
report_timing global_place

save_stage global_place
write_verilog [file join $RESULTS_DIR global_place.v]
