# Metal-only functional ECO

source [file join [file dirname [info script]] backend.tcl]

# Load the routed start
# The start lies in the level's build folder, so the folder is swapped
# for the load alone and the results go to the ECO's own folder.
set START_DIR $::env(ECO_START)
set ::RESULTS_DIR $START_DIR
load_scenes final
set ::RESULTS_DIR $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Time the start with its own extraction
foreach scene $SLOW_SCENES {
    read_spef -corner $scene [file join $START_DIR final.slow.spef]
}
foreach scene $FAST_SCENES {
    read_spef -corner $scene [file join $START_DIR final.fast.spef]
}
report_corners eco_before

# Find the register data pins that the edits move
proc edited_data_pins {edits} {
    set channel [open $edits]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {line instance pin} [regexp -all -inline -line {^eco_move \{(\S+)\} (\S+) } $text] {
        set inst [[block] findInst $instance]
        if {$inst ne "NULL" && $pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend pins "$instance/$pin"
        }
    }
    return [lsort -unique $pins]
}

# Worst setup and hold slack at a pin over the scenes
proc pin_slack {pin} {
    set slacks {}
    foreach {kind scenes} [list max $::SLOW_SCENES min $::FAST_SCENES] {
        set worst ""
        foreach scene $scenes {
            foreach path [find_timing_paths -to [get_pins $pin] -path_delay $kind -scenes $scene] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            lappend slacks -
        } else {
            lappend slacks [format %.3f $worst]
        }
    }
    return $slacks
}

set data_pins [edited_data_pins $::env(ECO_EDITS)]
set slack_before [dict create]
foreach pin $data_pins {
    if {![string match $SPARE_PREFIX* $pin]} {
        dict set slack_before $pin [pin_slack $pin]
    }
}

# Note each net's pins and wire, and each cell's master and place
proc net_states {} {
    set states [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        dict set states [$net getName] [list [lsort $pins] $length]
    }
    return $states
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set nets_before [net_states]
set cells_before [cell_states]
puts "eco: start noted, [dict size $nets_before] nets, [dict size $cells_before] cells"

# Read a routed wire as segments, vias and patches
# Items are {segment LAYER X1 Y1 X2 Y2}, {via LAYER TOP NAME X Y} and
# {patch LAYER X Y DX1 DY1 DX2 DY2}. A wire with junctions, extensions or
# rules gives an empty list and is routed anew.
proc wire_items {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[$decoder getWireType] ne "ROUTED"} {
                return {}
            }
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                lappend items [list segment $layer {*}$last {*}$point]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA && $last ne ""} {
            set via [$decoder getTechVia]
            if {[[$via getBottomLayer] getName] ne $layer} {
                return {}
            }
            set top [[$via getTopLayer] getName]
            lappend items [list via $layer $top [$via getName] {*}$last]
            set layer $top
        } elseif {$op == $odb::dbWireDecoder_RECT && $last ne ""} {
            lappend items [list patch $layer {*}$last {*}[$decoder getRect]]
        } else {
            return {}
        }
    }
    return $items
}

# Pin shapes of cell pins and ports, as {LAYER X1 Y1 X2 Y2}
proc pin_shapes {iterms bterms} {
    set shapes {}
    foreach iterm $iterms {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Keep the part of a wire that joins the given pins
# The wire is cut into edges between points, a segment at every via,
# patch or segment end of its layer that lies on it. Edges that end at a
# point outside every pin and touch nothing else are dropped until none
# is left. Returns the kept items and the count of dropped edges and of
# patches that lie on no edge.
proc pin_tree {items shapes} {
    set points [dict create]
    foreach item $items {
        lassign $item kind layer
        if {$kind eq "segment"} {
            lassign $item - - x1 y1 x2 y2
            dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
        } elseif {$kind eq "via"} {
            lassign $item - - top - x y
            dict lappend points $layer [list $x $y]
            dict lappend points $top [list $x $y]
        } else {
            lassign $item - - x y
            dict lappend points $layer [list $x $y]
        }
    }
    set edges {}
    set index 0
    foreach item $items {
        lassign $item kind layer
        if {$kind eq "segment"} {
            lassign $item - - x1 y1 x2 y2
            set stops [list [list $x1 $y1] [list $x2 $y2]]
            foreach point [lsort -unique [dict get $points $layer]] {
                lassign $point x y
                if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
                        || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                    lappend stops $point
                }
            }
            set stops [lsort -unique -integer -index [expr {$x1 == $x2 ? 1 : 0}] $stops]
            for {set i 1} {$i < [llength $stops]} {incr i} {
                lappend edges [list $index "$layer [lindex $stops [expr {$i - 1}]]" "$layer [lindex $stops $i]" \
                    [concat [lindex $stops [expr {$i - 1}]] [lindex $stops $i]]]
            }
        } elseif {$kind eq "via"} {
            lassign $item - - top - x y
            lappend edges [list $index "$layer $x $y" "$top $x $y" {}]
        }
        incr index
    }

    # Count the edges at each point and mark the points on pins
    set degree [dict create]
    foreach edge $edges {
        foreach node [lrange $edge 1 2] {
            dict incr degree $node
        }
    }
    set on_pin [dict create]
    dict for {node count} $degree {
        lassign $node layer x y
        foreach shape $shapes {
            lassign $shape pin_layer x1 y1 x2 y2
            if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                dict set on_pin $node 1
                break
            }
        }
    }

    # Drop loose ends
    set alive [lrepeat [llength $edges] 1]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < [llength $edges]} {incr i} {
            if {![lindex $alive $i]} {
                continue
            }
            foreach node [lrange [lindex $edges $i] 1 2] {
                if {[dict get $degree $node] == 1 && ![dict exists $on_pin $node]} {
                    lset alive $i 0
                    foreach end [lrange [lindex $edges $i] 1 2] {
                        dict incr degree $end -1
                    }
                    set changed 1
                    break
                }
            }
        }
    }

    # Gather the kept items, a segment as the runs of its kept pieces
    set kept {}
    set runs [dict create]
    for {set i 0} {$i < [llength $edges]} {incr i} {
        lassign [lindex $edges $i] index from to span
        if {![lindex $alive $i]} {
            continue
        }
        set item [lindex $items $index]
        if {[lindex $item 0] eq "via"} {
            lappend kept $item
        } else {
            dict lappend runs $index $span
        }
    }
    dict for {index spans} $runs {
        set layer [lindex $items $index 1]
        set run [lindex $spans 0]
        foreach span [lrange $spans 1 end] {
            if {[lrange $span 0 1] eq [lrange $run 2 3]} {
                set run [concat [lrange $run 0 1] [lrange $span 2 3]]
            } else {
                lappend kept [list segment $layer {*}$run]
                set run $span
            }
        }
        lappend kept [list segment $layer {*}$run]
    }
    set dropped [llength [lsearch -all $alive 0]]
    foreach item $items {
        lassign $item kind layer x y
        if {$kind ne "patch"} {
            continue
        }
        if {![dict exists $degree "$layer $x $y"]} {
            incr dropped
        } elseif {[dict get $degree "$layer $x $y"] > 0} {
            lappend kept $item
        }
    }
    return [list $kept $dropped]
}

# Write items as the wire of a net
proc write_wire {net items} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $items] == 0} {
        return
    }
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        lassign $item kind layer
        $encoder newPath [$tech findLayer $layer] ROUTED
        if {$kind eq "segment"} {
            lassign $item - - x1 y1 x2 y2
            $encoder addPoint $x1 $y1
            $encoder addPoint $x2 $y2
        } elseif {$kind eq "via"} {
            lassign $item - - - name x y
            $encoder addPoint $x $y
            $encoder addTechVia [$tech findVia $name]
        } else {
            lassign $item - - x y dx1 dy1 dx2 dy2
            $encoder addPoint $x $y
            $encoder addRect $dx1 $dy1 $dx2 $dy2
        }
    }
    $encoder end
}

# Apply the edits
set step_start [clock seconds]
global_route -start_incremental
source $::env(ECO_EDITS)

# Trim the wires of nets whose pins changed
# Wire that still joins the pins that stay is kept, with its vias into
# them, so the router adds only the branches to new pins. The via into a
# pin that moves to another net goes with the pin, so that its li1 pad
# stays where it was. A wire that is not a tree over the start's pins is
# routed anew.
set touched {}
set kept_items [dict create]
set pin_vias [dict create]
set renewed {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $nets_before $name] && [lindex [dict get $nets_before $name] 0] eq [lsort $pins]} {
        continue
    }
    lappend touched $name
    set wire [$net getWire]
    if {$wire eq "NULL" || ![dict exists $nets_before $name]} {
        continue
    }
    set items [wire_items $wire]
    set start_iterms {}
    foreach pin [lindex [dict get $nets_before $name] 0] {
        set split [string last / $pin]
        set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
        lappend start_iterms [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    lassign [pin_tree $items [pin_shapes $start_iterms [$net getBTerms]]] - dropped
    if {[llength $items] == 0 || $dropped > 0} {
        lappend renewed $name
        dict set kept_items $name {}
        continue
    }
    lassign [pin_tree $items [pin_shapes [$net getITerms] [$net getBTerms]]] kept
    dict set kept_items $name $kept

    # Hand the vias into departed pins to their new nets
    foreach iterm $start_iterms {
        set target [$iterm getNet]
        if {$target eq "NULL" || [$target getName] eq $name} {
            continue
        }
        set shapes [pin_shapes [list $iterm] {}]
        foreach item $items {
            lassign $item kind layer - - x y
            if {$kind ne "via" || $item in $kept} {
                continue
            }
            foreach shape $shapes {
                lassign $shape pin_layer x1 y1 x2 y2
                if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    dict lappend pin_vias [$target getName] $item
                    break
                }
            }
        }
    }
}
foreach name $touched {
    set items [expr {[dict exists $kept_items $name] ? [dict get $kept_items $name] : {}}]
    if {[dict exists $pin_vias $name]} {
        lappend items {*}[dict get $pin_vias $name]
    }
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL" || [llength $items] > 0} {
        write_wire $net $items
    }
}
puts "eco: [llength $touched] nets touched, [expr {[dict size $kept_items] - [llength $renewed]}] trimmed\
    to the pins that stay, [llength [concat {*}[dict values $pin_vias]]] pin vias moved with their pins,\
    [llength $renewed] routed anew[expr {[llength $renewed] ? ": [join $renewed {, }]" : ""}]"
global_route -end_incremental -congestion_report_file [file join $REPORTS_DIR eco_metal_congestion.rpt]
set edit_seconds [expr {[clock seconds] - $step_start}]

# Route the touched nets
set step_start [clock seconds]
set violations_report [file join $REPORTS_DIR eco_metal_drc.rpt]
detailed_route -output_drc $violations_report -verbose 1 {*}[tool_route_options] \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
set antenna_faults [check_antennas -report_file [file join $REPORTS_DIR eco_metal_antenna.rpt]]
set violations [marker_count $violations_report]
set route_seconds [expr {[clock seconds] - $step_start}]
puts "eco: $violations routing violations and $antenna_faults antenna faults after routing"

# Compare cells and wires with the start
set cells_after [cell_states]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[lindex $state 0] ne $master} {
        lappend resized $name
    }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
        lappend moved $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}
set rerouted {}
dict for {name state} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
        lappend rerouted $name
    }
}
set changes [open [file join $REPORTS_DIR eco_metal_changes.rpt] w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved \
        touched $touched rerouted $rerouted] {
    puts $changes "$label [llength $names]"
    foreach name [lsort $names] {
        puts $changes "  $name"
    }
}
puts $changes "seconds edit $edit_seconds route $route_seconds"
close $changes
puts "eco: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved]; nets touched [llength $touched], rerouted [llength $rerouted]"

# Check placement and supplies
check_placement -verbose -report_file_name [file join $REPORTS_DIR eco_metal_placement.rpt]
check_supplies

# Write the layout
save_stage final
set physical_cells [concat $kit_fill [list $TAP_CELL_NAME]]
write_verilog -remove_cells $physical_cells [file join $RESULTS_DIR final.v]
write_verilog -include_pwr_gnd [file join $RESULTS_DIR final_power.v]
write_sdc [file join $RESULTS_DIR final.sdc]

# Time the result
extract_corners final
report_clock_arrivals final
check_constrained [file join $REPORTS_DIR final_setup.rpt]
report_corners final

# Record the slack at the edited register pins
set endpoints [open [file join $REPORTS_DIR eco_metal_endpoints.rpt] w]
puts $endpoints [format "%-40s %9s %9s %9s %9s" pin setup hold setup hold]
puts $endpoints [format "%-40s %9s %9s %9s %9s" "" before before after after]
foreach pin $data_pins {
    lassign [expr {[dict exists $slack_before $pin] ? [dict get $slack_before $pin] : {- -}}] setup hold
    lassign [pin_slack $pin] setup_after hold_after
    puts $endpoints [format "%-40s %9s %9s %9s %9s" $pin $setup $hold $setup_after $hold_after]
    puts "eco: $pin setup $setup -> $setup_after, hold $hold -> $hold_after ns"
}
close $endpoints

# Compare the electrical violators with the start's
proc violators {report} {
    set channel [open $report]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
set known [violators [file join $REPORTS_DIR eco_before.electrical.rpt]]
set fresh {}
foreach pin [violators [file join $REPORTS_DIR final.electrical.rpt]] {
    if {$pin ni $known} {
        lappend fresh $pin
    }
}
puts "eco: [llength $fresh] new slew, capacitance or fanout violators[expr {[llength $fresh] ? ": [join $fresh {, }]" : ""}]"

# Fail on what a metal-only change may not leave
if {[llength $fresh] > 0} {
    stage_fail "[llength $fresh] pins break a slew, capacitance or fanout limit that held at the start"
}
set cell_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
if {$cell_changes > 0} {
    stage_fail "$cell_changes cells were added, removed, resized or moved"
}
if {$violations > 0 || $antenna_faults > 0} {
    stage_fail "$violations routing violations and $antenna_faults antenna faults left"
}
