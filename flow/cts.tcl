# Clock tree

source [file join [file dirname [info script]] backend.tcl]

load_scenes spares
read_mode_constraints
set_layer_ranges
set_wire_estimates

# Take the fences down
# The fences hold the west region and the register block together up to
# detailed placement. From here on they only keep new cells out: the
# tree builder and repair put their cells on a fence's edge, so every
# leaf of the west region stood on the west fence's east edge and drove
# up to 290 um of wire into it, and an hclk leaf and a scan enable
# buffer drove 160 and 280 um into the register region from outside.
# Every cell is placed by now, and legalization moves cells little.
set fences 0
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
    incr fences
}
puts "fences: $fences taken down"

# Find the north middle channel
set core [[block] getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_row {}
set band_top [$core yMax]
set band_bottom [$core yMin]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] > $middle_y} {
        lappend north_row [list [$box xMin] [$box xMax]]
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
set north_row [lsort -integer -index 0 $north_row]
set column [expr {[llength $north_row] / 2}]
set channel_x1 [lindex $north_row [expr {$column - 1}] 1]
set channel_x2 [lindex $north_row $column 0]
set trunk_x [microns [expr {($channel_x1 + $channel_x2) / 2}]]
if {$CLOCK_PIN_X ne ""} {
    set trunk_x $CLOCK_PIN_X
}
set band_top [microns $band_top]
set band_bottom [microns $band_bottom]
set band_middle [expr {($band_top + $band_bottom) / 2}]
puts [format "trunk: channel at x %.2f um, band from %.2f to %.2f um" $trunk_x $band_bottom $band_top]

# Move the core clock mux beside its pin
# Placement pulls the mux towards scan_clk on the south edge. The
# functional root belongs at the core_clk pin, and scan_clk is slow.
# The mux is made large enough to drive the trunk down the channel.
set CLOCK_MUX u_core_clock_mux.u_cell
set CLOCK_MUX_CELL sky130_fd_sc_hd__mux2_8
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set mux [[block] findInst $CLOCK_MUX]
if {$mux eq "NULL"} {
    stage_fail "no clock mux $CLOCK_MUX"
}
$mux swapMaster [[ord::get_db] findMaster $CLOCK_MUX_CELL]
set mux_y [expr {[microns [$core yMax]] - 2 * $row_height}]
$mux setLocation [dbu [expr {$trunk_x - 5.0}]] [dbu $mux_y]
$mux setPlacementStatus PLACED

# Size the clock gates
set CLOCK_GATE_CELL sky130_fd_sc_hd__sdlclkp_4
set gate_master [[ord::get_db] findMaster $CLOCK_GATE_CELL]
set gate_insts {}
foreach inst [[block] getInsts] {
    if {[string match $kit_clock_gate [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gate_insts $inst
    }
}

# Split the clock gates into leaf gates
# A gate's registers are divided by halving the longer side of their
# box until each group holds at most GATE_GROUP_SIZE registers within
# GATE_GROUP_SPAN of half perimeter. Every group beyond the first gets
# a copy of the gate, with the same clock, enable and test inputs, at
# the group's centre. A macro counts at its clock pin, which can lie
# 375 um from its origin. Each gate then drives its registers directly,
# within the clock-pin slew limit, and a gated register is one cell
# below the tree instead of three.
set GATE_GROUP_SPAN [dbu $GATE_GROUP_SPAN_UM]
set GATE_MERGE_SPAN [dbu $GATE_MERGE_SPAN_UM]
proc split_group {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $::GATE_GROUP_SIZE && $width + $height <= $::GATE_GROUP_SPAN)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
# Merge small groups
# Halving leaves groups of one or two registers, each with a gate of its
# own. Such a group joins the nearest group of the same gate when the
# two together hold at most GATE_GROUP_SIZE registers within
# GATE_MERGE_SPAN. Larger merged groups broke the clock-pin slew, and
# the slew step then split their gates again behind the same tree
# buffers, which came later. A GATE_MERGE_SIZE of 0 keeps every group.
proc group_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc merge_groups {groups} {
    if {$::GATE_MERGE_SIZE <= 0 || [llength $groups] < 2} {
        return $groups
    }
    set members [dict create]
    set index 0
    foreach group $groups {
        dict set members $index $group
        incr index
    }
    set order [lsort -integer -index 1 [lmap {key group} $members {list $key [llength $group]}]]
    foreach entry $order {
        set key [lindex $entry 0]
        if {![dict exists $members $key]} {
            continue
        }
        set group [dict get $members $key]
        if {[llength $group] > $::GATE_MERGE_SIZE} {
            continue
        }
        set best ""
        set best_span 0
        dict for {other sinks} $members {
            if {$other == $key || [llength $sinks] + [llength $group] > $::GATE_GROUP_SIZE} {
                continue
            }
            set span [group_span [concat $sinks $group]]
            if {$span <= $::GATE_MERGE_SPAN && ($best eq "" || $span < $best_span)} {
                set best $other
                set best_span $span
            }
        }
        if {$best ne ""} {
            dict set members $best [concat [dict get $members $best] $group]
            dict unset members $key
            incr ::merged_groups
        }
    }
    return [dict values $members]
}
set merged_groups 0
set leaf_gates {}
foreach inst $gate_insts {
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getInst] isBlock]} {
            lassign [$iterm getAvgXY] found x y
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    set number 0
    foreach group [merge_groups [split_group $sinks]] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        if {$number == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create [block] $gate_master "[$inst getName]_leaf$number"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] "[$gclk getName]_leaf$number"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend leaf_gates $gate
        incr number
    }
}
set leaf_gate_names [lmap inst $leaf_gates {$inst getName}]
puts "clock gates: [llength $gate_insts] split into [llength $leaf_gates] leaf gates, $merged_groups small groups merged"

# Count the leaf gates by load
set loads [dict create]
foreach gate $leaf_gates {
    set count [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
    dict incr loads [expr {min($count, 12)}]
}
set report [open [file join $REPORTS_DIR cts_leaf_gates.rpt] w]
puts $report [format "leaf_gates %d" [llength $leaf_gates]]
puts $report [format "leaf_gate_area_um2 %.1f" [cell_area $leaf_gates]]
puts $report [format "merged_groups %d" $merged_groups]
foreach count [lsort -integer [dict keys $loads]] {
    puts $report [format "registers %2d%s gates %d" $count [expr {$count == 12 ? "+" : ""}] [dict get $loads $count]]
}
close $report
puts "clock gates: [llength $leaf_gates] leaf gates, [format %.0f [cell_area $leaf_gates]] um2, single-register gates [expr {[dict exists $loads 1] ? [dict get $loads 1] : 0}]"
legalize

# Build the trunk
# A large buffer in the middle of the band takes core_clk from the mux
# down the channel, and the tree starts there. The mux's net drives no
# register, so it routes on met3 and met4 with double width and
# spacing.
set TRUNK_CELL sky130_fd_sc_hd__clkbuf_16
set trunk [insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell $TRUNK_CELL \
    -location [list $trunk_x $band_middle] -buffer_name core_clk_trunk -net_name core_clk_trunk]
set trunk [[block] findInst [get_full_name $trunk]]
puts [format "trunk: %s at %.2f %.2f um" [$trunk getName] $trunk_x $band_middle]
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
assign_ndr -ndr clock_trunk -net [[[$mux findITerm X] getNet] getName]

# Legalize the root
legalize
foreach inst [list $mux $trunk] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [list [$mux getName] [$trunk getName]]

# Build the trees
# A tree is built below the trunk and below the bus clock mux. The leaf
# gates are sinks of the core_clk tree, which reaches each of them
# earlier by the gate's own delay, and they are not listed, so each
# keeps driving its registers. Inverters in the upper levels take about
# 0.6 ns off the insertion delay of a tree of buffers alone, and
# clusters of up to 300 um wide another 0.3 ns.
# Each leaf is sized to its cluster from CTS_LEAF_CELLS. With clkbuf_16
# alone every leaf was one, driving 19 registers on average, and the
# leaves took three quarters of the tree's power. The slew aim of
# 0.19 ns at ss is 0.01 ns under the mend's limit below, and clusters
# take up to CTS_LEAF_SINKS clock pins. At 40 pins the builder can fill
# leaves to 50 pins at 0.35 ns of slew, which on mdet's placement put the
# latest sink 0.2 ns later than at 20.
set BUS_CLOCK_MUX u_bus_clock_mux.u_cell
set bus_mux [[block] findInst $BUS_CLOCK_MUX]
if {$bus_mux eq "NULL"} {
    stage_fail "no bus clock mux $BUS_CLOCK_MUX"
}
set tree_nets [list [[$trunk findITerm X] getNet] [[$bus_mux findITerm X] getNet]]
set CTS_MAX_SKEW 0.3
set CTS_MAX_SLEW 0.19
set CTS_CLUSTER_DIAMETER 300
set CTS_LEAF_SINKS 20
set CTS_CELLS {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_16
}
set CTS_LEAF_CELLS {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $CTS_CELLS \
    {*}[tool_tree_options $CTS_MAX_SKEW $CTS_MAX_SLEW] -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -sink_clustering_buffer $CTS_LEAF_CELLS -sink_clustering_size $CTS_LEAF_SINKS
report_cts -out_file [file join $REPORTS_DIR cts_tree.rpt]
set_dont_touch [lmap inst $leaf_gates {$inst getName}]

# Time with the built tree
# The constraints are read again so that port budgets count from the
# mean clock arrival.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Compare gated and free registers
proc report_gated_arrivals {step} {
    set arrivals [dict create gated {} free {}]
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set kind [expr {[string match $::kit_clock_gate [get_property [get_cells -of_objects $driver] ref_name]] ? "gated" : "free"}]
        set arrival [clock_arrival core_clk [get_full_name $pin] func_slow]
        if {$arrival ne ""} {
            dict lappend arrivals $kind $arrival
        }
    }
    dict for {kind values} $arrivals {
        puts [format "clock %s: %-5s %5d registers from %.3f to %.3f ns, mean %.3f ns" $step $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}
report_gated_arrivals tree


# Delay early macro clocks
# A stock tree clocked the SRAMs well before the flip-flops. Each macro
# clock pin gets buffers until it is within the tolerance of the mean
# register arrival, so that the half-cycle read and the address paths
# keep the budgets of the flip-flops. A buffer that would bring the pin
# past the mean is left out, because routing made the buffered macros of
# a trial about 0.15 ns later than this step measures them.
set MACRO_CLOCK_TOLERANCE 0.08
set MACRO_CLOCK_CELL sky130_fd_sc_hd__clkbuf_2
set MACRO_CLOCK_STEPS 4
set MACRO_CLOCK_STEP_DELAY 0.17
set arrivals [register_arrivals core_clk func_slow]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach macro [macro_instances] {
    set pin [$macro getName]/clk0
    set step_delay $MACRO_CLOCK_STEP_DELAY
    for {set step 0} {$step < $MACRO_CLOCK_STEPS} {incr step} {
        set arrival [clock_arrival core_clk $pin func_slow]
        if {$arrival eq ""} {
            stage_fail "core_clk does not reach $pin"
        }
        set gap [expr {$mean - $arrival}]
        if {$gap <= $MACRO_CLOCK_TOLERANCE || $gap - $step_delay < 0} {
            break
        }
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $MACRO_CLOCK_CELL \
            -buffer_name macro_clock -net_name macro_clock]
        set_dont_touch [list [get_full_name $buffer]]
        estimate_parasitics -placement
        set step_delay [expr {[clock_arrival core_clk $pin func_slow] - $arrival}]
    }
    puts [format "macro clock: %s %.3f ns from the mean after %d buffers" \
        $pin [expr {[clock_arrival core_clk $pin func_slow] - $mean}] $step]
}

# Repair slew and load in both modes
# This comes ahead of the scan clock's balance, which keeps the path
# from the scan_clk port to the muxes as it then stands.
set CTS_SLEW_MARGIN 20
set CTS_CAP_MARGIN 20
repair_design_scan_free -slew_margin $CTS_SLEW_MARGIN -cap_margin $CTS_CAP_MARGIN
estimate_parasitics -placement

# Balance scan_clk between the two trees
# In shift mode scan_clk passes both muxes, and the bus tree is far
# shallower than the core tree, so its registers came 2.3 ns before the
# mean at ss, against 1.2 ns allowed at ports. Delay cells ahead of the
# bus mux's scan input bring the bus registers within the tolerance of
# the core registers. Functional hclk does not pass them.
set SCAN_BALANCE_CELL sky130_fd_sc_hd__clkdlybuf4s25_2
set SCAN_BALANCE_TOLERANCE 0.25
set SCAN_BALANCE_STEPS 8
proc scan_arrival_mean {clock} {
    set_mode func
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival scan_clk [get_full_name $pin] shift_slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        stage_fail "scan_clk reaches no register of $clock in shift mode"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set scan_pin "[$bus_mux getName]/A1"
set core_mean [scan_arrival_mean core_clk]
for {set step 0} {$step < $SCAN_BALANCE_STEPS} {incr step} {
    set bus_mean [scan_arrival_mean hclk]
    puts [format "scan clock: core registers at %.3f ns, bus registers at %.3f ns on scan_clk" $core_mean $bus_mean]
    if {$core_mean - $bus_mean <= $SCAN_BALANCE_TOLERANCE} {
        break
    }
    set delay [insert_buffer -load_pins [list $scan_pin] -buffer_cell $SCAN_BALANCE_CELL \
        -location [lmap value [$bus_mux getLocation] {microns $value}] -buffer_name scan_clock_delay -net_name scan_clock_delay]
    set_dont_touch [list [get_full_name $delay]]
    estimate_parasitics -placement
}
set_mode func

# Keep the scan clock's path
# Setup repair after this step rebuffered the ordinary net from the
# scan_clk port to the two muxes and took 1.2 ns off the way to the bus
# mux, which undid the balance. The buffers and nets of that path are
# kept from here on.
set scan_nets [list [[[block] findBTerm scan_clk] getNet]]
set scan_cells {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    foreach iterm [[lindex $scan_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $mux || $inst eq $bus_mux} {
            continue
        }
        if {![is_repeater $inst] && ![string match *clkdlybuf* [[$inst getMaster] getName]]} {
            stage_fail "scan_clk meets [$inst getName] before the clock muxes"
        }
        lappend scan_cells [$inst getName]
        lappend scan_nets [[$inst getFirstOutput] getNet]
    }
}
set_dont_touch $scan_cells
set_dont_touch [get_nets [lmap net $scan_nets {$net getName}]]
puts "scan clock: [llength $scan_cells] cells and [llength $scan_nets] nets kept from the port to the muxes"

# Repair timing in both modes at both corners
# Hold is repaired before and after setup. The tree leaves hold misses of
# up to 0.16 ns at the first stages of the synchronizers, and setup
# repair takes back all of its work when it ends with less hold slack, so
# misses left standing can undo it.
set SETUP_MARGIN 0.0
set HOLD_MARGIN 0.12
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
report_gated_arrivals repair

# Legalize
legalize
estimate_parasitics -placement

# Mend slow leaves
# Sign-off holds register clock pins to 150 ps of slew at the typical
# corner. 0.20 ns at ss is about 126 ps at tt, which leaves room for
# routing, since at 0.22 ns seven routed hclk pins read 150.9 ps. A leaf
# gate whose registers see more, which the builder sized by load, takes
# the largest gate again, and a smaller leaf buffer or inverter the next
# size up. A leaf buffer, inverter or gate of the largest
# size gets a twin beside it on the same input nets, which takes the
# half of the registers farther from it. A twin placed among those
# registers came 0.25 ns late on its long input wire. The mend runs
# after repair and the last legalization, which move and add cells, and
# the stage fails on any pin left over.
set CLOCK_SLEW_LIMIT 0.20
set CLOCK_MEND_ROUNDS 3
set leaf_upsize [dict create]
foreach family {clkbuf clkinv} {
    foreach {small large} {4 8 8 16} {
        dict set leaf_upsize ${kit_lib_prefix}${family}_$small ${kit_lib_prefix}${family}_$large
    }
}
set split_count 0
proc split_leaf {inst} {
    set output [$inst getFirstOutput]
    lassign [$inst getLocation] origin_x origin_y
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm [expr {abs($x - $origin_x) + abs($y - $origin_y)}]]
        }
    }
    set far [lrange [lsort -integer -decreasing -index 1 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    set name clock_split_[incr ::split_count]
    set twin [odb::dbInst_create [block] [$inst getMaster] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    foreach sink $far {
        set iterm [lindex $sink 0]
        set sink_name [[$iterm getInst] getName]
        unset_dont_touch [list $sink_name]
        $iterm disconnect
        $iterm connect $net
        if {[lsearch -exact $::leaf_gate_names $sink_name] >= 0} {
            set_dont_touch [list $sink_name]
        }
    }
    $twin setLocation $origin_x $origin_y
    $twin setPlacementStatus PLACED
}
proc slow_leaves {} {
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $::CLOCK_SLEW_LIMIT} {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            dict set leaves [get_full_name $driver] [get_property $driver ref_name]
        }
    }
    return $leaves
}
for {set round 1} {$round <= $CLOCK_MEND_ROUNDS} {incr round} {
    set leaves [slow_leaves]
    if {[dict size $leaves] == 0} {
        break
    }
    set sized 0
    set split 0
    dict for {name master} $leaves {
        set inst [[block] findInst $name]
        if {[string match $kit_clock_gate $master] && $master ne $CLOCK_GATE_CELL} {
            unset_dont_touch [list $name]
            $inst swapMaster $gate_master
            set_dont_touch [list $name]
            incr sized
        } elseif {[string match $kit_clock_gate $master]} {
            unset_dont_touch [list $name]
            split_leaf $inst
            set_dont_touch [list $name]
            incr split
        } elseif {[dict exists $leaf_upsize $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $leaf_upsize $master]]
            incr sized
        } elseif {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
            split_leaf $inst
            incr split
        }
    }
    legalize
    estimate_parasitics -placement
    puts "clock leaves: round $round, $sized gates and leaves sized up and $split leaves split for slew"
}
set left [slow_leaves]
if {[dict size $left] > 0} {
    stage_fail "register clock pins still see more than $CLOCK_SLEW_LIMIT ns at ss behind [join [dict keys $left] {, }] ([join [lsort -unique [dict values $left]] {, }])"
}
puts "clock leaves: no register clock pin over $CLOCK_SLEW_LIMIT ns at ss"
report_gated_arrivals mend
check_placement -verbose -report_file_name [file join $REPORTS_DIR cts_placement.rpt]

# Check the design with its tree
report_clock_arrivals cts

# Hold the tree to its aim
# Routing and sign-off's parasitics added 0.135 ns to the latest sink of
# the released block, so a tree step beyond CTS_LATEST_SINK_MAX leaves too
# little of the 3.5 ns limit for routing.
set latest [tcl::mathfunc::max {*}[register_arrivals core_clk func_slow]]
if {$latest > $CTS_LATEST_SINK_MAX} {
    stage_fail [format "latest core_clk sink at %.3f ns, later than the aim of %.3f ns" $latest $CTS_LATEST_SINK_MAX]
}
puts [format "clock aim: latest core_clk sink at %.3f ns, within %.3f ns" $latest $CTS_LATEST_SINK_MAX]
report_clock_latency -scenes func_slow -digits 3 > [file join $REPORTS_DIR cts_latency.rpt]
report_clock_skew -scenes func_slow -digits 3 >> [file join $REPORTS_DIR cts_latency.rpt]
report_clock_skew -scenes func_fast -hold -digits 3 >> [file join $REPORTS_DIR cts_latency.rpt]
check_constrained [file join $REPORTS_DIR cts_setup.rpt]
check_supplies
report_regions [file join $REPORTS_DIR cts_regions.rpt]
report_corners cts

save_stage cts
