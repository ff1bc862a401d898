# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

# Measure the synthesized design
set macros [macro_instances]
set cells {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
set cell_area [cell_area $cells]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set site [[[ord::get_db] findMaster $TAP_CELL_NAME] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "netlist: %d cells, %.0f um2, %d macros of %.2f x %.2f um" \
    [llength $cells] $cell_area [llength $macros] $macro_width $macro_height]
if {[llength $macros] != 2 * $MACROS_PER_ROW} {
    stage_fail "expected [expr {2 * $MACROS_PER_ROW}] macros, found [llength $macros]"
}

# Size the core
set channel [expr {ceil($MACRO_CHANNEL / $site_width) * $site_width}]
set macro_span [expr {$MACROS_PER_ROW * $macro_width + ($MACROS_PER_ROW - 1) * $channel}]
set closed_area [expr {2 * $MACROS_PER_ROW * $macro_width * ($macro_height + $MACRO_HALO_BAND)
    + 2 * ($MACROS_PER_ROW - 1) * $channel * $macro_height}]
if {[llength $CORE_SIZE] == 2} {
    lassign $CORE_SIZE core_width core_height
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
            || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
        stage_fail "core size $CORE_SIZE is not a whole number of sites and rows"
    }
} else {
    set core_area [expr {$closed_area + $cell_area / ($CORE_UTILIZATION / 100.0)}]
    set core_width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set west_width [expr {$core_width - $macro_span}]
set band_height [expr {$core_height - 2 * $macro_height}]
if {$west_width < 50 || $band_height < 4 * $MACRO_HALO_BAND} {
    stage_fail "core of $core_width x $core_height um leaves no room beside the macros"
}
set open_area [expr {$core_width * $core_height - $closed_area}]
set utilization [expr {100.0 * $cell_area / $open_area}]
puts [format "core: %.2f x %.2f um, west part %.2f um, band %.2f um, utilization %.1f%%" \
    $core_width $core_height $west_width $band_height $utilization]

# Make die, core and rows
# The core's lower corner goes to the first site and row at or beyond the margin.
set core_x1 [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set core_y1 [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 [expr {$core_x2 + $CORE_MARGIN}] [expr {$core_y2 + $CORE_MARGIN}]] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit_tracks
set_layer_ranges

# Order macros by buffer and index
proc name_indices {inst} {
    return [regexp -all -inline {[0-9]+} [$inst getName]]
}
proc compare_indices {a b} {
    foreach x [name_indices $a] y [name_indices $b] {
        if {$x eq "" || $y eq ""} {
            return [expr {$x eq "" ? -1 : 1}]
        }
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}
set macros [lsort -command compare_indices $macros]

# Place macros flush with north and south, aligned east
set west_edge [expr {$core_x2 - $macro_span}]
for {set i 0} {$i < 2 * $MACROS_PER_ROW} {incr i} {
    set inst [lindex $macros $i]
    set column [expr {$i % $MACROS_PER_ROW}]
    set x [expr {$west_edge + $column * ($macro_width + $channel)}]
    if {$i < $MACROS_PER_ROW} {
        set y [expr {$core_y2 - $macro_height}]
        set orient R0
    } else {
        set y $core_y1
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# Cut rows and insert taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_HALO_BAND

# Close channels to logic
set band_y1 [expr {$core_y1 + $macro_height + $MACRO_HALO_BAND}]
set band_y2 [expr {$core_y2 - $macro_height - $MACRO_HALO_BAND}]
for {set column 1} {$column < $MACROS_PER_ROW} {incr column} {
    set x1 [expr {$west_edge + $column * ($macro_width + $channel) - $channel}]
    set x2 [expr {$x1 + $channel}]
    foreach {y1 y2} [list $band_y2 $core_y2 $core_y1 $band_y1] {
        set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        $blockage setSoft
    }
}

# Find the members of each region
# Cells without a module path join a region when they lie between its
# members on both sides, as a flat netlist names only its registers.
proc is_stop {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}
proc cone {members direction} {
    set seen [dict create]
    set queue $members
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {$direction eq "forward" && ![$iterm isOutputSignal]} {
                    continue
                }
                if {$direction eq "backward" && ![$iterm isInputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$direction eq "forward" && ![$other isInputSignal]} {
                        continue
                    }
                    if {$direction eq "backward" && ![$other isOutputSignal]} {
                        continue
                    }
                    set cell [$other getInst]
                    if {[dict exists $seen $cell] || [string first . [plain_name $cell]] >= 0 || [is_stop $cell]} {
                        continue
                    }
                    dict set seen $cell 1
                    lappend next $cell
                }
            }
        }
        set queue $next
    }
    return $seen
}
set claimed [dict create]
proc region_members {patterns} {
    set members {}
    foreach inst [insts_matching $patterns] {
        if {![dict exists $::claimed $inst]} {
            lappend members $inst
        }
    }
    set forward [cone $members forward]
    set backward [cone $members backward]
    foreach inst [dict keys $forward] {
        if {[dict exists $backward $inst] && ![dict exists $::claimed $inst]} {
            lappend members $inst
        }
    }
    foreach inst $members {
        dict set ::claimed $inst 1
    }
    return $members
}
set regs_members [region_members $REGS_REGION_CELLS]
# Claim the band's units first where the west patterns would also take them.
set band_members [region_members $BAND_REGION_CELLS]
set west_members [region_members $WEST_REGION_CELLS]

# Size and make the fences
# The west fence takes its cells at the region density over the full
# height, the register block at its south end included. What is left of
# the west part beside the macros stays open to the band's logic.
proc make_fence {name x1 y1 x2 y2 members} {
    if {[llength $members] == 0} {
        stage_fail "region $name has no cells"
    }
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    foreach inst $members {
        $region addInst $inst
    }
    set area [cell_area $members]
    set density [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "region %s: %.2f %.2f %.2f %.2f um, %d cells, %.0f um2, density %.2f" \
        $name $x1 $y1 $x2 $y2 [llength $members] $area $density]
    return $density
}
set fence_area [expr {[cell_area $west_members] / $WEST_REGION_DENSITY + [cell_area $regs_members] / $REGS_REGION_DENSITY}]
set fence_width [expr {min($west_width, ceil($fence_area / $core_height / $site_width) * $site_width)}]
set regs_height [expr {ceil([cell_area $regs_members] / $REGS_REGION_DENSITY / $fence_width / $row_height) * $row_height}]
if {[llength $FENCE_SIZE] == 2} {
    lassign $FENCE_SIZE fence_width regs_height
}
set fence_x2 [expr {$core_x1 + $fence_width}]
set regs_y2 [expr {$core_y1 + $regs_height}]
make_fence regs $core_x1 $core_y1 $fence_x2 $regs_y2 $regs_members
set west_density [make_fence west $core_x1 $regs_y2 $fence_x2 $core_y2 $west_members]
if {$west_density > $REGION_DENSITY_MAX} {
    stage_fail [format "west region density %.2f is over %.2f" $west_density $REGION_DENSITY_MAX]
}

# Place pins
source [file join [file dirname [info script]] pins.tcl]

# Record the floorplan
set report [open [file join $REPORTS_DIR floorplan.rpt] w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" [expr {$core_x2 + $CORE_MARGIN}] [expr {$core_y2 + $CORE_MARGIN}]]
puts $report [format "west_part_width_um %.2f" $west_width]
puts $report [format "west_region_width_um %.2f" $fence_width]
puts $report [format "band_height_um %.2f" $band_height]
puts $report [format "channel_um %.2f" $channel]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "mouth_um %.2f %.2f %.2f" $west_edge [expr {$core_y1 + $macro_height}] [expr {$core_y2 - $macro_height}]]
close $report

save_stage floorplan
