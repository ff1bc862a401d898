# Hand-off views

source [file join [file dirname [info script]] backend.tcl]

# Pick the corner and the mode
# Each corner's views come from sessions of their own. With several
# corners loaded, the fast view took the slow clock-to-output.
set VIEWS_STEP $::env(VIEWS_STEP)
set VIEWS_CORNER $::env(VIEWS_CORNER)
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
set corner [string map [list $kit_lib_prefix ""] [file rootname [file tail $liberty]]]
set mode [string map {mdet_ ""} [file rootname [file tail $::env(SDC_FILE)]]]
set views_dir [file join $RESULTS_DIR views]
set spef [file join $views_dir ${DESIGN_NAME}_$corner.spef]
set sdc [file join $views_dir ${DESIGN_NAME}_${mode}_$corner.sdc]
file mkdir $views_dir

read_liberty $liberty
read_liberty $kit_macro_lib
read_db [file join $RESULTS_DIR $::env(VIEWS_STAGE).odb]
set ::clock_tree_built 1
puts "views: $VIEWS_STEP of $::env(VIEWS_STAGE) in $mode mode at $corner"

# Extract the corner
if {[info exists ::env(VIEWS_EXTRACT)] && $::env(VIEWS_EXTRACT)} {
    set_kit_via_resistances
    extract_parasitics -ext_model_file [rc_rules $rules]
    write_spef $spef
}
read_spef $spef

# Write the constraints as signed off
# Port budgets hang on the register nearest the mean clock arrival, which
# sign-off picks at each corner, so each corner gets its own file.
if {$VIEWS_STEP eq "constraints"} {
    read_constraints
    write_sdc $sdc
    set report [open [file join $REPORTS_DIR views_clocks_${mode}_$corner.rpt] w]
    foreach clock [lmap one [all_clocks] {get_name $one}] {
        set arrivals [lsort -real [register_arrivals $clock default]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "clock %-8s %s sinks %5d insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts "views: $line"
        puts $report $line
    }
    close $report
}

# Write the timing model
# The model reads the constraints above less their driving cells. The
# chip drives each port with its own cell, so a model that counted the
# constraints' drivers would add their delay to every arc, the clock
# insertion too, and the chip would count it again.
if {$VIEWS_STEP eq "model"} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set model_sdc [file join $RESULTS_DIR views_work ${mode}_$corner.sdc]
    file mkdir [file dirname $model_sdc]
    set channel [open $model_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $channel
    puts "views: [llength [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]] driving cells left out of $model_sdc"
    set ::env(SDC_FILE) $model_sdc
    read_constraints
    write_timing_model -library_name ${DESIGN_NAME}_${mode}_$corner -cell_name $DESIGN_NAME \
        [file join $views_dir ${DESIGN_NAME}_${mode}_$corner.lib]
    report_checks -path_delay min_max -group_path_count 3 -digits 3 \
        > [file join $REPORTS_DIR views_${mode}_$corner.timing.rpt]
}

# Write the layout views once
if {[info exists ::env(VIEWS_LAYOUT)] && $::env(VIEWS_LAYOUT)} {
    set lef [file join $views_dir $DESIGN_NAME.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # Open met5 beyond the ends of the supply straps
    # The abstract closes every layer in use over the whole die, but the
    # straps end 10 um short of the west and east edges, and the chip's
    # met5 must reach them there. The met5 obstruction is cut back to the
    # span of the straps.
    set strap_x1 ""
    set strap_x2 ""
    foreach net [list $POWER_NET $GROUND_NET] {
        foreach bterm [[[block] findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $TOP_SUPPLY_LAYER} {
                        continue
                    }
                    set x1 [microns [$box xMin]]
                    set x2 [microns [$box xMax]]
                    set strap_x1 [expr {$strap_x1 eq "" ? $x1 : min($strap_x1, $x1)}]
                    set strap_x2 [expr {$strap_x2 eq "" ? $x2 : max($strap_x2, $x2)}]
                }
            }
        }
    }
    if {$strap_x1 eq ""} {
        stage_fail "no supply pin on $TOP_SUPPLY_LAYER"
    }
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set pattern "(\n\\s*OBS\n.*\n\\s*LAYER $TOP_SUPPLY_LAYER ;\n\\s*RECT\\s+)\\S+(\\s+\\S+\\s+)\\S+(\\s+\\S+\\s*;)"
    if {![regsub $pattern $text "\\1$strap_x1\\2$strap_x2\\3" text]} {
        stage_fail "no $TOP_SUPPLY_LAYER obstruction in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $TOP_SUPPLY_LAYER obstruction from x $strap_x1 to $strap_x2 um"

    # Write the netlists
    # Cells without an output (fill, taps, decaps and antenna diodes) are
    # left out of the logical netlist. The netlist with supply pins keeps
    # every instance, as LVS needs.
    set physical {}
    foreach master [lsort -unique [lmap inst [[block] getInsts] {[$inst getMaster] getName}]] {
        set outputs 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
                incr outputs
            }
        }
        if {$outputs == 0} {
            lappend physical $master
        }
    }
    puts "views: physical cells left out of the netlist: [join $physical {, }]"
    write_verilog -remove_cells $physical [file join $views_dir $DESIGN_NAME.v]
    write_verilog -include_pwr_gnd [file join $views_dir ${DESIGN_NAME}_power.v]
}
puts "views: $VIEWS_STEP done in $views_dir"
