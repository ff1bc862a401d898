# Hand-off views

source [file join [file dirname [info script]] backend.tcl]

# Pick the corner
# Each corner's timing view is written in a session of its own. With
# several corners loaded, the fast view took the slow clock-to-output.
set VIEWS_CORNER $::env(VIEWS_CORNER)
set VIEWS_STAGE $::env(VIEWS_STAGE)
set views_dir [file join $RESULTS_DIR views]
file mkdir $views_dir
switch -- $VIEWS_CORNER {
    slow {
        set liberty $kit_lib_slow
        set rules max
    }
    typical {
        set liberty $kit_lib_typical
        set rules nom
    }
    fast {
        set liberty $kit_lib_fast
        set rules min
    }
    default {
        stage_fail "unknown corner $VIEWS_CORNER"
    }
}
set corner_name [string map [list $kit_lib_prefix ""] [file rootname [file tail $liberty]]]
read_liberty $liberty
read_liberty $kit_macro_lib
set_dont_use $kit_dont_use
read_db [file join $RESULTS_DIR $VIEWS_STAGE.odb]
puts "views: $VIEWS_STAGE at $corner_name"

# Read the constraints without driving cells
# The block's ports are driven by whatever stands at the top. A timing
# view that counted the constraints' driver cells would add their delay
# to every arc, and the top would count it again.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell

# Extract the corner
extract_parasitics -ext_model_file [rc_rules $rules]
set spef [file join $views_dir mdet_$corner_name.spef]
write_spef $spef
read_spef $spef

# Write the timing view
set mode [file rootname [file tail $::env(SDC_FILE)]]
write_timing_model -library_name mdet_$corner_name -cell_name $DESIGN_NAME \
    [file join $views_dir ${mode}_$corner_name.lib]
report_checks -path_delay min_max -digits 3 > [file join $views_dir ${mode}_$corner_name.timing.rpt]

# Write the mode's constraints with their driving cells
read_constraints
write_sdc [file join $views_dir $mode.sdc]

# Write the layout views once
if {[info exists ::env(VIEWS_LAYOUT)] && $::env(VIEWS_LAYOUT)} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $DESIGN_NAME.lef]
    set physical_cells [concat $kit_fill [list $TAP_CELL_NAME]]
    write_verilog -remove_cells $physical_cells [file join $views_dir $DESIGN_NAME.v]
    write_verilog -include_pwr_gnd [file join $views_dir ${DESIGN_NAME}_power.v]
}
puts "views: written to $views_dir"
