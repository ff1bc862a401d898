# Spare cells

source [file join [file dirname [info script]] common.tcl]

load_stage detail_place

# Find the band, the west part and the trunk's channel
set core [[block] getCoreArea]
lassign [band_box] band_x1 band_y1 band_x2 band_y2
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_y2 [$core yMax]
set middle_y [expr {($core_y1 + $core_y2) / 2}]
set north_row {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] > $middle_y} {
        lappend north_row [list [$box xMin] [$box xMax]]
    }
}
set north_row [lsort -integer -index 0 $north_row]
set column [expr {[llength $north_row] / 2}]
set trunk_x [expr {([lindex $north_row [expr {$column - 1}] 1] + [lindex $north_row $column 0]) / 2}]
if {$CLOCK_PIN_X ne ""} {
    set trunk_x [dbu $CLOCK_PIN_X]
}
set regs_region [[block] findRegion regs]
if {$regs_region eq "NULL"} {
    stage_fail "no region regs"
}
set regs_box [lindex [$regs_region getBoundaries] 0]
set margin [dbu $SPARE_EDGE_MARGIN_UM]
set clearance [dbu $SPARE_TRUNK_CLEARANCE_UM]
puts [format "spares: band %.1f to %.1f um wide, %.1f to %.1f um high, trunk at x %.1f um" \
    [microns $band_x1] [microns $band_x2] [microns $band_y1] [microns $band_y2] [microns $trunk_x]]

# Keep a point in its area and off the trunk's path
# The trunk runs down from the core clock pin to the middle of the core,
# and the tree's first levels spread from there.
proc spare_point {x y} {
    global band_x1 band_x2 band_y1 band_y2 core_x1 core_y1 core_y2 margin clearance trunk_x
    if {$x >= $band_x1} {
        set x [expr {max($band_x1 + $margin, min($band_x2 - $margin, $x))}]
        set y [expr {max($band_y1 + $margin, min($band_y2 - $margin, $y))}]
        if {abs($x - $trunk_x) < $clearance} {
            set x [expr {$x < $trunk_x ? $trunk_x - $clearance : $trunk_x + $clearance}]
        }
    } else {
        set x [expr {max($core_x1 + $margin, min($band_x1 - $margin, $x))}]
        set y [expr {max($core_y1 + $margin, min($core_y2 - $margin, $y))}]
        if {abs($x - $trunk_x) < $clearance} {
            set x [expr {$x < $trunk_x ? $trunk_x - $clearance : $trunk_x + $clearance}]
        }
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Lay out the grid points
set points {}
lassign $SPARE_BAND_GRID columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $columns} {incr col} {
        set x [expr {$band_x1 + ($band_x2 - $band_x1) * ($col + 0.5) / $columns}]
        set y [expr {$band_y1 + ($band_y2 - $band_y1) * ($row + 0.5) / $rows}]
        lappend points [list {*}[spare_point $x $y] band core_clk]
    }
}
lassign $SPARE_WEST_GRID columns rows
set west_y1 [$regs_box yMax]
for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $columns} {incr col} {
        set x [expr {$core_x1 + ($band_x1 - $core_x1) * ($col + 0.5) / $columns}]
        set y [expr {$west_y1 + ($core_y2 - $west_y1) * ($row + 0.5) / $rows}]
        lappend points [list {*}[spare_point $x $y] west core_clk]
    }
}

# Add groups around the control units
# Each unit's groups stand on a circle about the centre of its cells.
set radius [dbu $SPARE_CONTROL_RADIUS_UM]
foreach {pattern count} $SPARE_CONTROL_GROUPS {
    set members [insts_matching [list $pattern]]
    if {[llength $members] == 0} {
        stage_fail "no cells match $pattern"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set clock [expr {$pattern in $SPARE_HCLK_UNITS ? "hclk" : "core_clk"}]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {2 * acos(-1) * ($index + 0.5) / $count}]
        set x [expr {$centre_x + $radius * cos($angle)}]
        set y [expr {$centre_y + $radius * sin($angle)}]
        if {$clock eq "hclk"} {
            set x [expr {max([$regs_box xMin] + $margin, min([$regs_box xMax] - $margin, $x))}]
            set y [expr {max([$regs_box yMin] + $margin / 3, min([$regs_box yMax] - $margin / 3, $y))}]
            set x [expr {round($x)}]
            set y [expr {round($y)}]
        } else {
            lassign [spare_point $x $y] x y
        }
        lappend points [list $x $y [string trimright $pattern .*] $clock]
    }
}

# Find the clock roots
# The spare flip-flops are sinks of the trees from the start, so a
# change in metal needs no new clock wire and the tree stays as built.
set clock_nets [dict create]
foreach {clock mux} {core_clk u_core_clock_mux.u_cell hclk u_bus_clock_mux.u_cell} {
    set inst [[block] findInst $mux]
    if {$inst eq "NULL"} {
        stage_fail "no clock mux $mux"
    }
    dict set clock_nets $clock [[$inst findITerm X] getNet]
}

# Make the groups
set tie_master [[ord::get_db] findMaster $TIE_CELL]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set spares {}
set flops {}
set group 0
foreach point $points {
    lassign $point x y area clock
    set prefix [format "%s_g%02d" $SPARE_PREFIX $group]
    set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie]
    set low [odb::dbNet_create [block] ${prefix}_lo]
    set high [odb::dbNet_create [block] ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach {short count} $SPARE_GROUP_CELLS {
        set master [[ord::get_db] findMaster ${kit_lib_prefix}$short]
        if {$master eq "NULL"} {
            stage_fail "no cell ${kit_lib_prefix}$short"
        }
        set type [lindex [split $short _] 0]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create [block] $master ${prefix}_${type}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    CLK {$iterm connect [dict get $clock_nets $clock]}
                    RESET_B {$iterm connect $high}
                    default {$iterm connect $low}
                }
            }
            lappend cells $inst
            if {$type eq "dfrtp"} {
                lappend flops $inst
            }
        }
    }

    # Set the cells out in two rows about the point
    set half [expr {([llength $cells] + 1) / 2}]
    foreach row {0 1} {
        set members [lrange $cells [expr {$row * $half}] [expr {$row * $half + $half - 1}]]
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set cell_x [expr {$x - $width / 2}]
        foreach inst $members {
            $inst setLocation $cell_x [expr {$y + ($row - 1) * $row_height}]
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
        }
    }
    foreach inst $cells {
        lappend spares [list $inst $group $area $clock]
    }
    incr group
}
puts "spares: [llength $points] groups, [llength $spares] cells, [llength $flops] flip-flops"

# Keep the gates and ties
# Repair must neither size nor remove them. The flip-flops stay free,
# because the tree builder stops on a kept clock sink.
foreach entry $spares {
    set inst [lindex $entry 0]
    if {[lsearch -exact $flops $inst] < 0} {
        set_dont_touch [$inst getName]
    }
}

# Legalize the spares alone
# Every other cell is locked, so only the new cells move to free sites.
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${SPARE_PREFIX}_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
adopt_region_cells
global_connect
set_placement_padding -masters [list $TIE_CELL] -left $TIE_PADDING_SITES -right $TIE_PADDING_SITES
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [file join $REPORTS_DIR spares_placement.rpt]

# Measure how far legalization moved each group
set moves {}
foreach entry $spares {
    lassign $entry inst group
    lassign [lindex $points $group] x y
    lassign [$inst getLocation] cell_x cell_y
    lappend moves [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]
}
set worst_move [tcl::mathfunc::max {*}$moves]

# Write the list and the report
set list_file [open [file join $RESULTS_DIR spares.txt] w]
puts $list_file "# instance master group x_um y_um clock region"
set by_area [dict create]
foreach entry $spares {
    lassign $entry inst group area clock
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set region [expr {[$inst getRegion] eq "NULL" ? "band" : [[$inst getRegion] getName]}]
    if {$region eq "band" && $x < $band_x1} {
        set region west_part
    }
    set cell_clock [expr {[lsearch -exact $flops $inst] >= 0 ? $clock : "-"}]
    puts $list_file [format "%s %s %d %.3f %.3f %s %s" [$inst getName] $master $group [microns $x] [microns $y] $cell_clock $region]
    dict lappend by_area $region $inst
}
close $list_file

set synth_area 0.0
set channel [open [file join $REPORTS_DIR floorplan.rpt]]
regexp -line {^cell_area_um2 ([0-9.]+)} [read $channel] -> synth_area
close $channel
if {$synth_area <= 0} {
    stage_fail "no synthesized cell area in the floorplan report"
}
set spare_insts [lmap entry $spares {lindex $entry 0}]
set spare_area [cell_area $spare_insts]
set report [open [file join $REPORTS_DIR spares.rpt] w]
puts $report [format "spare_groups %d" [llength $points]]
puts $report [format "spare_cells %d" [llength $spare_insts]]
puts $report [format "spare_flops %d" [llength $flops]]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / $synth_area}]]
puts $report [format "worst_legalization_move_um %.1f" $worst_move]
dict for {region insts} $by_area {
    puts $report [format "region %-9s %4d cells %8.1f um2" $region [llength $insts] [cell_area $insts]]
}
foreach {clock} {core_clk hclk} {
    set count 0
    foreach entry $spares {
        if {[lindex $entry 3] eq $clock && [lsearch -exact $flops [lindex $entry 0]] >= 0} {
            incr count
        }
    }
    puts $report [format "flops_on %-8s %d" $clock $count]
}
close $report
puts [format "spares: %d cells, %.0f um2, %.2f%% of the synthesized cell area, worst move %.1f um" \
    [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $synth_area}] $worst_move]

# Check the placed design
report_regions [file join $REPORTS_DIR spares_regions.rpt]
check_supplies

save_stage spares
write_verilog [file join $RESULTS_DIR spares.v]
