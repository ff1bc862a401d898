First full sign-off run
=======================

The first whole sign-off run judged a bring-up layout: the netlist and
placement of commit ``ff59392`` taken through the first version of the back-end
stages (clock tree, repair in both modes, routing, fill, GDS). It ran every
check in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with
extracted parasitics and 5% OCV. 26 checks passed, among them slack (all 42
items, setup and hold in both modes at every corner), clocks, crossings,
gatesim, equiv, rtl, lvs, routing, antenna, grid and ir. Four failed::

    FAIL  structure    5 of 7 items passed
            fail constant_output: ... hreadyout
            fail unread_input: ... htrans[0], hwdata[26], hwdata[27], hwdata[28], hwdata[29] and 2 more
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 14 of 'npc.2 : min. npc spacing ...'
    FAIL  electrical   12 of 19 items passed
            fail slew/func/ss_100C_1v60: 7597 pins over; worst rebuffer637/A 2.552 ns (at most 0.75)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    ERROR record       runs/signoff.csv has no row for mdet

The unread inputs are real: a zero-wait slave reads only htrans[1], and no
register has a bit above 25. They and the constant hreadyout are now listed
with their reasons. The 14 npc.2 markers were all and2_0 cells abutting
o21ai, and3b, a32oi or clkbuf cells, so legalization now pads and2_0 and the
tie cell by one site on each side; the kit's deck then found no marker. The
slew misses are the pins of the scan enable (SCE), whose net the repair left
under-buffered, and core_rst_n reaches the reset synchronizer without an
input buffer. Both are for the flow. The record needs a run with
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func, ss
     - +0.828 ns
   * - Worst hold slack (shift, ff)
     - +0.097 ns
   * - core_clk mean arrival at ss
     - 3.047 ns
   * - Clock skew (sign-off's figure)
     - 0.529 ns
   * - Clock slew at the typical corner
     - 141 ps
   * - Power on the workload
     - 116.1 mW (59.6 mW in the macros)
   * - Static IR drop
     - 0.037% (fed over every met5 pin)
   * - Placed cells
     - 71,312 (738,488 um2)
   * - Router violations
     - 0
   * - Coverage
     - 99.3% of lines, 98.2% of branches
   * - Mutants caught
     - 96.7% overall, 90% in control logic

The power and every path that touches an SRAM rest on the macro's typical
view with a 10% derate, so they are estimates. The IR drop assumes that
every met5 strap is fed at its pins, which the integration notes ask of the
chip. The project's clock report on this layout, with the extracted ss
parasitics, gave an insertion delay of 3.553 ns (limit 3.5 ns) and a skew of
0.554 ns, so the tree was shortened before the next run.
