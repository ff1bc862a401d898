# Layout settings of the compact derivative

# Floorplan
# Two 512-word macros a row, with one channel between them, leave a west
# part beside the rows and a band between them. A core 2.15 times as wide
# as it is tall gives the west part, which holds most of the logic, about
# 940 um, and leaves the band about 270 um.
set MACROS_PER_ROW 2
set CORE_ASPECT_RATIO 0.465
# The core of release 1.4 is kept, so that the derivative stays a drop-in
# for itself when synthesis shrinks.
set CORE_SIZE {2365.78 1101.60}
set FENCE_SIZE {939.32 27.20}

# Regions by hierarchy name
# The west region takes the equalizer and the detector but for its bit
# minimums, so that the broadcast from the channel tracker's banks to the
# evaluators stays out of the band's mouth. The band takes the bit
# minimums and the buffer.
# The detector's own cells, the bank select among them, are named by the
# module alone and join the west region by the pattern u_detector.*.
set WEST_REGION_CELLS {
    u_equalizer.*
    u_detector.*
}
set BAND_REGION_CELLS {
    u_detector.u_bit_min.*
    u_sob.*
}

# Global placement
# Buffers from the placer's timing repair join no region, and it spread
# about 600 of them from the crowded west region into the empty band,
# which doubled the nets across the band's mouth. Repair after
# placement puts its buffers into the region they lie in.
set GPL_KEEP_RESIZE_BELOW_OVERFLOW 0

# Pins
# The core clock enters on the north edge above the west region, at the x
# of the centre of the core_clk registers of a trial placement (554.7 um).
set CLOCK_PIN_X 555.0
# The released pin positions are not kept here yet. With them, global
# placement of the gated netlist left 13 register block cells and 65 west
# region cells outside their fences, which the floorplan check fails, and
# the pin placer's positions pass it.
set PIN_POSITIONS {}

# Spare cells
set SPARE_BAND_GRID {8 2}
set SPARE_WEST_GRID {6 8}
