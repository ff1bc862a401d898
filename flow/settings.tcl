# Layout settings

# Design
set DESIGN_NAME mdet
set MACRO_MASTER $kit_macro
set PLACE_SITE $kit_site
set BUFFER_MASTERS {*__buf_* *__clkbuf_*}
set INVERTER_MASTERS *__*inv_*
set NUM_CORES [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Floorplan
# Utilization counts the synthesized cell area over the core less the
# macros, their band-side halos and the channels closed to logic.
set CORE_UTILIZATION 45
# A level may keep another level's core outline, width and height in um.
# The released core is kept from release 1.5 on, which gated clocks made
# smaller in synthesis, so that the block stays a drop-in.
set CORE_SIZE {2491.36 1245.76}
# The west fence's width and the register block's height in um, kept from
# the release in the same way, since the pins of the register interface
# follow the fence. Empty sizes both from the regions' cells.
set FENCE_SIZE {298.08 81.60}
set CORE_ASPECT_RATIO 0.5
set CORE_MARGIN 10
set MACRO_CHANNEL 60
set MACRO_HALO_BAND 10
set MACRO_ROWS_HALO_X 2.76
set MACROS_PER_ROW 4
# Channels take buffers, ties, and the core clock and reset roots beside
# their pins, no other logic.
set CHANNEL_CELLS {u_core_clock_mux.* u_core_reset_sync.*}

# Regions by hierarchy name
# The west region takes the sample registers, delay lines, taps and lanes.
# The register block and its crossings sit at its south end.
set WEST_REGION_CELLS {
    u_equalizer.in_data*
    u_equalizer.in_valid*
    u_equalizer.u_delay_line.*
    u_equalizer.u_taps.*
    u_equalizer.g_stream*.u_lane.*
}
set REGS_REGION_CELLS {
    u_regs.*
    u_cfg_cdc.*
    u_tap_cdc.*
    u_status_cdc.*
    u_core_alive_sync.*
    u_bus_clock_mux.*
}
# Cells that the band keeps out of the west region, though no fence holds them.
set BAND_REGION_CELLS {}
set WEST_REGION_DENSITY 0.47
set REGS_REGION_DENSITY 0.45
set REGION_DENSITY_MAX 0.70

# Taps
set TAP_CELL_NAME $kit_tap
set TAPCELL_DISTANCE 14

# Pins
set IO_PLACER_H met3
set IO_PLACER_V met2
set PIN_MIN_DISTANCE 2
set PINS_WEST {smp_valid smp_data*}
set PINS_EAST {llr_valid llr_data* llr_last llr_ready}
set PINS_SOUTH_WEST {
    hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot*
    hmastlock hwdata* hready hreadyout hresp hrdata* irq
}
set PINS_NORTH_CHANNEL {core_clk core_rst_n}
# The core clock and reset pins stand in the north middle channel, or on
# the north edge at CLOCK_PIN_X um, where the clock trunk then runs down.
set CLOCK_PIN_X {}
set PINS_SOUTH_CHANNEL {scan_clk scan_mode scan_en scan_in* scan_out*}
# A level keeps the pin positions of its release, which the pin placer
# would move with the netlist, so that it stays a drop-in. The file is
# written by scripts/keep_pins.py from that release's routed DEF.
set PIN_POSITIONS flow/pins_mdet.tcl

# Power grid
set POWER_NET vccd1
set GROUND_NET vssd1
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
# Straps on met4 stand at twice the kit's usual pitch to leave signal
# tracks. The static drop in rails and straps stays far under 3%.
set PDN_MET4_PITCH 54.28
set PDN_MET4_OFFSET 13.57
set PDN_MET5_WIDTH 1.6
set PDN_MET5_PITCH 27.2
set PDN_MET5_OFFSET 13.6
set PDN_MACRO_HALO 2.0

# Routing layers
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set TOP_SUPPLY_LAYER met5

# Scan
set SCAN_CHAINS 8
set SCAN_CLOCK_CHAIN hclk
set SCAN_ENABLE_PORT scan_en
set SCAN_ENABLE_CASE {func 0 shift 1}
set SCAN_CLOCK_PORT scan_clk
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_TWIN_MAP {__df __sdf __edf __sedf}
# Synchronizer flops stay as the kit wrapper instantiates them. The first
# stage takes an asynchronous input and must drive its second stage alone,
# and 16 flops are a negligible loss of scan coverage.
set SCAN_EXCLUDE_CELLS {*sync.u_stage1 *sync.u_stage2}
set SCAN_OUT_BUFFER ${kit_lib_prefix}buf_2
set SCAN_ROW_BAND 30

# Global placement
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
# Buffers that timing-driven placement keeps join no region; empty keeps
# the placer's default.
set GPL_KEEP_RESIZE_BELOW_OVERFLOW {}
set PLACE_SEED 1

# Detailed placement
set TIE_PADDING_SITES 1
set TIE_SEPARATION 5
set TIE_CELL [lindex $kit_tie 0]
set PORT_BUFFER_CELL ${kit_lib_prefix}buf_4
set REPAIR_SLEW_MARGIN 20
set REPAIR_CAP_MARGIN 20
set PLACE_UTILIZATION_MAX 0.62

# Clock gates
# A gate's registers are split into groups of at most GATE_GROUP_SIZE
# within GATE_GROUP_SPAN_UM of half perimeter, each with a leaf gate.
set GATE_GROUP_SIZE 8
set GATE_GROUP_SPAN_UM 100.0
# Groups of one or two registers join a neighbouring group of the same
# gate, which saves leaf gates and their clock power.
set GATE_MERGE_SIZE 2
set GATE_MERGE_SPAN_UM 100.0

# Spare cells
# Every group holds these cells around one point, with its inputs on a
# tie cell of its own and its outputs open. The band and the west part
# get a regular grid of groups, and the control units more groups
# around their centres. Flip-flops of the groups by the register block
# hang on the hclk tree, all others on the core_clk tree.
set SPARE_PREFIX spare
set SPARE_GROUP_CELLS {
    dfrtp_1 2
    nand2_1 3
    nor2_1 3
    inv_2 2
    mux2_1 1
    xor2_1 1
    a21oi_1 1
    o21ai_1 1
}
set SPARE_BAND_GRID {12 4}
set SPARE_WEST_GRID {2 8}
set SPARE_CONTROL_GROUPS {
    u_regs.* 4
    u_equalizer.u_sched.* 4
    u_sob.u_pack.* 3
    u_sob.u_read.* 3
    u_detector.u_issue.* 2
    u_*_cdc.* 2
}
set SPARE_HCLK_UNITS {u_regs.*}
set SPARE_CONTROL_RADIUS_UM 40.0
set SPARE_EDGE_MARGIN_UM 15.0
set SPARE_TRUNK_CLEARANCE_UM 30.0

# Clock tree
# The latest core_clk sink at ss after the tree step, in ns
set CTS_LATEST_SINK_MAX 3.30

# Wire estimates
set WIRE_RC_SIGNAL_LAYERS {met2 met3}
set WIRE_RC_CLOCK_LAYERS {met3 met4}
