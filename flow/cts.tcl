# Clock tree

source [file join [file dirname [info script]] backend.tcl]

load_scenes detail_place
read_mode_constraints
set_layer_ranges
set_wire_estimates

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

# Build the trunk
# A large buffer in the middle of the band takes core_clk from the mux
# down the channel, and the tree starts there. A second trunk buffer
# beside the mux cost 0.14 ns of insertion delay and gained nothing.
# The trunk net drives no register, so it routes on the clock layers,
# with double width and spacing.
set TRUNK_CELL sky130_fd_sc_hd__clkbuf_16
set trunk_net [[$mux findITerm X] getNet]
set trunk [insert_buffer -net [$trunk_net getName] -buffer_cell $TRUNK_CELL \
    -location [list $trunk_x $band_middle] -buffer_name core_clk_trunk -net_name core_clk_trunk]
set trunk [[block] findInst [get_full_name $trunk]]
set trunk_net [[$mux findITerm X] getNet]
puts [format "trunk: %s at %.2f %.2f um" [$trunk getName] $trunk_x $band_middle]
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Move the clock gates to their registers
# Placement leaves a tap's gate at the west edge, with its 36 registers
# over 200 by 300 um. Below a gate so far from its registers the tree
# grew four levels deep and those registers came 0.4 ns after the rest.
set gates [get_cells -hierarchical -filter "ref_name =~ $kit_clock_gate"]
foreach gate $gates {
    set inst [[block] findInst [get_full_name $gate]]
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
}
puts "clock gates: [llength $gates] moved to the middle of their registers"

# Legalize the moved cells
legalize
foreach inst [list $mux $trunk] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [list $CLOCK_MUX [$trunk getName]]

# Build the trees
# The builder starts at the clock ports and keeps the trunk, which is
# dont_touch, so core_clk's tree hangs below the last trunk buffer. It
# balances the branches behind the clock gates and the macros with the
# flip-flops, which it does not when given the nets below the gates.
# Inverters in the upper levels take about 0.6 ns off the insertion
# delay of a tree of buffers alone, and clusters of up to 300 um wide
# another 0.3 ns.
set CTS_MAX_SKEW 0.3
set CTS_MAX_SLEW 0.2
set CTS_CLUSTER_DIAMETER 300
set CTS_CELLS {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_16
}
clock_tree_synthesis -buf_list $CTS_CELLS {*}[tool_tree_options $CTS_MAX_SKEW $CTS_MAX_SLEW] \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
report_cts -out_file [file join $REPORTS_DIR cts_tree.rpt]

# Time with the built tree
# The constraints are read again so that port budgets count from the
# mean clock arrival.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Split slow leaves
# Sign-off holds clock pins to 150 ps of slew at the typical corner,
# about 0.237 ns at the slow one. A leaf buffer whose registers see
# more gets a twin beside it on the same input net, which takes the
# half of the registers farther from it.
set CLOCK_SLEW_LIMIT 0.22
proc split_leaf {driver} {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set origin [$inst getLocation]
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $distance $x $y]
        }
    }
    set far [lrange [lsort -integer -decreasing -index 1 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
    set x [tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]]
    set y [tcl::mathop::+ {*}[lmap sink $far {lindex $sink 3}]]
    set location [list [microns [expr {$x / [llength $far]}]] [microns [expr {$y / [llength $far]}]]]
    set twin [insert_buffer -load_pins [lmap sink $far {lindex $sink 0}] -buffer_cell [[$inst getMaster] getName] \
        -location $location -buffer_name clock_split -net_name clock_split]
    set input [[[block] findInst [get_full_name $twin]] findITerm A]
    $input disconnect
    $input connect [[$inst findITerm A] getNet]
}
set leaves [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $CLOCK_SLEW_LIMIT} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[string match *clkbuf* [get_property [get_cells -of_objects $driver] ref_name]]} {
            dict set leaves [get_full_name $driver] $driver
        }
    }
}
dict for {name driver} $leaves {
    split_leaf $driver
}
estimate_parasitics -placement
puts "clock leaves: [dict size $leaves] split for slew"

# Delay early macro clocks
# A stock tree clocked the SRAMs well before the flip-flops. Each macro
# clock pin gets buffers until it is within the tolerance of the mean
# register arrival, so that the half-cycle read and the address paths
# keep the budgets of the flip-flops.
set MACRO_CLOCK_TOLERANCE 0.08
set MACRO_CLOCK_CELL sky130_fd_sc_hd__clkbuf_2
set MACRO_CLOCK_STEPS 4
set arrivals [register_arrivals core_clk func_slow]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach macro [macro_instances] {
    set pin [$macro getName]/clk0
    for {set step 0} {$step < $MACRO_CLOCK_STEPS} {incr step} {
        set arrival [clock_arrival core_clk $pin func_slow]
        if {$arrival eq ""} {
            stage_fail "core_clk does not reach $pin"
        }
        set gap [expr {$mean - $arrival}]
        if {$gap <= $MACRO_CLOCK_TOLERANCE} {
            break
        }
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $MACRO_CLOCK_CELL \
            -buffer_name macro_clock -net_name macro_clock]
        set_dont_touch [list [get_full_name $buffer]]
        estimate_parasitics -placement
    }
    puts [format "macro clock: %s %.3f ns from the mean after %d buffers" \
        $pin [expr {[clock_arrival core_clk $pin func_slow] - $mean}] $step]
}

# Repair in both modes at both corners
set CTS_SLEW_MARGIN 20
set CTS_CAP_MARGIN 20
set SETUP_MARGIN 0.0
set HOLD_MARGIN 0.12
repair_design_scan_free -slew_margin $CTS_SLEW_MARGIN -cap_margin $CTS_CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Legalize
legalize
check_placement -verbose -report_file_name [file join $REPORTS_DIR cts_placement.rpt]
estimate_parasitics -placement

# Check the design with its tree
report_clock_arrivals cts
report_clock_latency -scenes func_slow -digits 3 > [file join $REPORTS_DIR cts_latency.rpt]
report_clock_skew -scenes func_slow -digits 3 >> [file join $REPORTS_DIR cts_latency.rpt]
report_clock_skew -scenes func_fast -hold -digits 3 >> [file join $REPORTS_DIR cts_latency.rpt]
check_constrained [file join $REPORTS_DIR cts_setup.rpt]
check_supplies
report_regions [file join $REPORTS_DIR cts_regions.rpt]
report_corners cts

save_stage cts
