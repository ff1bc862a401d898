First full-size placement
=========================

The layout stages were brought up on the synthesized netlist of the full RTL
with three evaluators (65,475 cells, 0.628 mm2 of cells) and run to a legal
detailed placement with scan stitched. Timing is at ss_100C_1v60 in
functional mode with ideal clocks, 5% derates and 0.4 ns of setup
uncertainty, before the clock tree.

A design-wide slew limit of 0.2 ns was tried first, to keep the SRAM address
pins near their characterized range. Repair then added 89% of cell area, and
legalization ran out of rows. The limit was set to 0.75 ns on the whole
design and the SRAM address and mask pins were listed as pins with a limit
that no cell meets.

The west fence was first drawn over the full west part of the core, where
its cells reached only 31% density. It is now sized from the area of its own
cells at the region density of the settings, and the register block takes
the south end of the west part.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Note
   * - B
     - 0.2 ns slew limit everywhere
     - global placement
     - n/a
     - n/a
     - legalization failed, repair added 89% area
   * - C
     - 0.75 ns slew limit, SRAM pins listed
     - detailed placement
     - +0.475
     - 0
     - west fence at 31% density
   * - D
     - west fence sized from its cells
     - detailed placement, floorplan check passed
     - +0.568
     - 0
     - worst core_clk path in a phase tracker

Run D, from the report of the detailed placement stage::

    region regs     1206 cells      13427 um2 density 0.552
    region west    21376 cells     200726 um2 density 0.578
    timing detail_place: setup WNS 0.568 ns, TNS 0.000 ns

The outline came out at a core of 2,491.36 by 1,245.76 um (height over width
0.500) and a die of 2,511.48 by 1,266.64 um, with 44.98% utilization by the
plan's definition at the floorplan and 53.7% after placement. Scan replaced
11,431 flip-flops. Chain 0 holds the 228 hclk flip-flops and chains 1 to 7
hold 1,600 or 1,601 core_clk flip-flops each, so no chain crosses trees and
no lockup latch is needed. The 16 synchronizer flip-flops stay out of the
chains.

A trial global route on met1 to met4 with a layer adjustment of 0.2 left 6
tracks of overflow on 6 gcell edges at 36.6% average usage. All of them lie at
the AHB pins on the south edge of the west part (hclk, hreadyout and the
register block's nets), which the next run must spread. Clock tree, routing,
hold and parasitics were not run here.
