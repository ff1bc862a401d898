# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints
set_layer_ranges
set_wire_rc -signal -layers $WIRE_RC_SIGNAL_LAYERS
set_wire_rc -clock -layers $WIRE_RC_CLOCK_LAYERS
estimate_parasitics -placement

# Buffer ports and repair slew and load
buffer_ports -inputs -outputs

# Buffer the constant outputs at their pins
# Port buffering passes by an output behind a tie cell, so hreadyout and
# hresp keep the small buffer of synthesis wherever placement left it,
# and it missed the slew limit on the wire to the pin. Each takes the
# port buffer cell at its pin, and the tie repair below then places a
# tie cell beside it.
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set source [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne $TIE_CELL} {
        continue
    }
    set buffer [$driver getInst]
    $buffer swapMaster [[ord::get_db] findMaster $PORT_BUFFER_CELL]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    puts "port buffer: [$buffer getName] ($PORT_BUFFER_CELL) on constant output [$bterm getName]"
}
repair_tie_fanout -separation $TIE_SEPARATION

# Buffer the core reset port
# The port buffering passes core_rst_n by, so its buffer is placed here.
# Later repair would fold it into its own rebuffering, so it is kept.
set reset_net [[[block] findBTerm core_rst_n] getNet]
insert_buffer -net [$reset_net getName] -buffer_cell $PORT_BUFFER_CELL \
    -buffer_name core_rst_n_buffer -net_name core_rst_n_buffered
set_dont_touch core_rst_n_buffer
puts "port buffer: core_rst_n_buffer on core_rst_n"

# Repair with scan_en free
# Both modes hold scan_en constant, and repair leaves a constant net
# alone. The case is lifted for this repair so that the 7,800 scan
# enable pins get a buffer tree, and set again for the checks.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design -slew_margin $REPAIR_SLEW_MARGIN -cap_margin $REPAIR_CAP_MARGIN
set_case_analysis [dict get $SCAN_ENABLE_CASE func] [get_ports $SCAN_ENABLE_PORT]
adopt_region_cells
global_connect

# Legalize
# Tie cells keep a site free on each side, since conb_1 next to some
# cells breaks a poly spacing rule.
set_placement_padding -masters $TIE_CELL -left $TIE_PADDING_SITES -right $TIE_PADDING_SITES
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $REPORTS_DIR detail_place_placement.rpt]

# Check the placed design
estimate_parasitics -placement
check_unconstrained [file join $REPORTS_DIR detail_place_setup.rpt]
check_macros
check_supplies
report_regions [file join $REPORTS_DIR detail_place_regions.rpt]
report_timing detail_place

save_stage detail_place
write_verilog [file join $RESULTS_DIR detail_place.v]
