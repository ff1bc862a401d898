# Layout stage procedures

source $::env(KIT_VIEWS)
source [file join [file dirname [info script]] settings.tcl]

# Add the settings of the level
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

set RESULTS_DIR $::env(RESULTS_DIR)
set REPORTS_DIR [file join $RESULTS_DIR reports]
file mkdir $REPORTS_DIR
set_thread_count $NUM_CORES

proc stage_fail {message} {
    puts "FAIL: $message"
    error $message
}

proc read_libraries {} {
    read_liberty $::kit_lib_slow
    read_liberty $::kit_macro_lib
    set_dont_use $::kit_dont_use
}

proc read_views {} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    read_lef $::kit_macro_lef
    read_libraries
}

proc load_stage {stage} {
    read_libraries
    read_db [file join $::RESULTS_DIR $stage.odb]
    puts "loaded $stage"
}

proc save_stage {stage} {
    write_db [file join $::RESULTS_DIR $stage.odb]
    write_def [file join $::RESULTS_DIR $stage.def]
    puts "saved $stage"
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc macro_instances {} {
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::MACRO_MASTER} {
            lappend macros $inst
        }
    }
    return $macros
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc plain_name {inst} {
    return [string map {\\ "" / .} [$inst getName]]
}

proc name_matches {inst patterns} {
    set name [plain_name $inst]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc insts_matching {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[name_matches $inst $patterns]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_buffer {inst} {
    return [name_matches_master $inst $::BUFFER_MASTERS]
}

proc name_matches_master {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    return [expr {[is_buffer $inst] || [name_matches_master $inst $::INVERTER_MASTERS]}]
}

# Trace a net back through buffers and inverter pairs to its input port
proc driving_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 == 0 ? [$bterm getName] : ""}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        if {![is_buffer $driver]} {
            incr inversions
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Constraints
# A name in the constraints that matches nothing fails the stage, because
# the timer only warns and then drops the command.
proc read_constraints {} {
    set failed [catch {with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}} message]
    puts -nonewline $sdc_log
    if {$failed} {
        stage_fail "constraints stop: $message"
    }
    set misses [regexp -all -line {not found|matches nothing|does nothing} $sdc_log]
    if {$misses > 0} {
        stage_fail "$misses constraint names match nothing in $::env(SDC_FILE)"
    }
    puts "constraints read: [llength [all_clocks]] clocks"
}

proc set_layer_ranges {} {
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Stage checks
# Unclocked pins are reported but pass: port 1 of each macro has its clock
# tied low by design.
proc check_unconstrained {report} {
    with_output_to_variable setup_log {
        check_setup -verbose
    }
    set channel [open $report w]
    puts $channel $setup_log
    close $channel
    with_output_to_variable failures {
        check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
    }
    if {[string trim $failures] ne ""} {
        puts $failures
        stage_fail "timing setup is incomplete, see $report"
    }
    puts "check_setup: no unconstrained endpoint, loop or unlinked generated clock"
}

proc check_macros {} {
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            stage_fail "macro $name lies outside the core"
        }
        set grid [[[ord::get_db] getTech] getManufacturingGrid]
        if {$grid > 0 && ($x1 % $grid != 0 || $y1 % $grid != 0)} {
            stage_fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_rect} $boxes {
            lassign $other_rect u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                stage_fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $rect
    }
    puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, no overlap"
}

# Before legal placement, only the grid itself is checked.
proc check_supplies {{legal 1}} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        stage_fail "$open supply pins are not on a supply net"
    }
    foreach net [list $::POWER_NET $::GROUND_NET] {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} result]} {
            stage_fail "power grid of $net is not connected: $result"
        }
    }
    puts "supplies: every supply pin connected, grid of $::POWER_NET and $::GROUND_NET connected"
}

# Region densities
proc band_box {} {
    set core [[block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set x1 [$core xMax]
    set y1 [$core yMin]
    set y2 [$core yMax]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        if {[$box yMin] > $middle} {
            set y2 [expr {min($y2, [$box yMin] - [dbu $::MACRO_HALO_BAND])}]
        } else {
            set y1 [expr {max($y1, [$box yMax] + [dbu $::MACRO_HALO_BAND])}]
        }
    }
    return [list $x1 $y1 [$core xMax] $y2]
}

proc area_boxes {} {
    set boxes [dict create]
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            dict set boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set boxes band [band_box]
    return $boxes
}

proc box_density {box} {
    lassign $box x1 y1 x2 y2
    set row_area 0.0
    foreach row [[block] getRows] {
        set r [$row getBBox]
        set width [expr {min($x2, [$r xMax]) - max($x1, [$r xMin])}]
        set height [expr {min($y2, [$r yMax]) - max($y1, [$r yMin])}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + [microns $width] * [microns $height]}]
        }
    }
    set cells {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set b [$inst getBBox]
        set cx [expr {([$b xMin] + [$b xMax]) / 2}]
        set cy [expr {([$b yMin] + [$b yMax]) / 2}]
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            lappend cells $inst
        }
    }
    set area [cell_area $cells]
    return [list [llength $cells] $area [expr {$row_area > 0 ? $area / $row_area : 0}]]
}

proc report_regions {report} {
    set channel [open $report w]
    dict for {name box} [area_boxes] {
        lassign [box_density $box] count area density
        set line [format "region %-5s %7d cells %10.0f um2 density %.3f" $name $count $area $density]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Timing summary
proc report_timing {stage} {
    set report [file join $::REPORTS_DIR $stage.timing.rpt]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_design_area >> $report
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, see %s" $stage $wns $tns $report]
    report_design_area
}

# Keep new cells in the regions they lie in
# Buffers from repair join no region, and legalization would push those
# inside a fence out of it.
proc adopt_region_cells {} {
    set adopted 0
    foreach region [[block] getRegions] {
        set boxes [$region getBoundaries]
        foreach inst [[block] getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set b [$inst getBBox]
            set cx [expr {([$b xMin] + [$b xMax]) / 2}]
            set cy [expr {([$b yMin] + [$b yMax]) / 2}]
            foreach box $boxes {
                if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
                    $region addInst $inst
                    incr adopted
                    break
                }
            }
        }
    }
    puts "regions: $adopted new cells joined the region they lie in"
}
