Sign-off of a clean build
=========================

``make signoff`` ran on a clean checkout of commit ``8095ed6``: synthesis,
the IHP reference, the layout from floorplan to routing, fill, GDS and the
hand-off views, then the whole sign-off run and the project's own checks.
The flow took about 7 minutes on 8 threads and the sign-off run 23 minutes.

Sign-off passed 27 checks and failed three::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 656 pins over; worst rebuffer132/A 1.364 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 36 pins over; worst rebuffer132/A 0.8542 ns (at most 0.75)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/tt_025C_1v80: 151.42 ps (at most 150), u_regs.status[14]$_DFFE_PP0P_/CLK; 18 of 11447 pins over
    ERROR record       runs/signoff.csv has no row for mdet: run once with --record, and commit it
    SIGNOFF FAIL mdet (not signed off): 27 passed; failed: clocks, electrical, record

Against the first full run, the unread inputs and the constant output are
listed, legalization pads the cells whose abutment broke npc.2, and
core_rst_n has its input buffer: drc, structure and the port-buffer item
pass. The slew misses fell from 7,597 pins to 656, but they are still on the
scan enable. The report at ss lists 420 SCE pins of scan flops and the chain
of small rebuffer inverters that feeds them (rebuffer132/A at 1.364 ns), and
the SRAM address pins, whose 0.04 ns limit is listed as one that no cell
meets. The scan enable is held at 0 in the functional mode, so repair in
that mode does not see its net, and the flow does not yet build it a buffer
tree of its own. The clock slew miss is 1.4 ps on 18 hclk leaves of the
register block.

The project's own checks passed five of six::

    checks: bench with four evaluators passed
    checks: four-state outputs passed
    checks: floorplan and scan targets passed
    checks: scan shift on the routed netlist passed
    clock_report: insertion delay 3.769 ns, limit 3.5 ns
    clock_report: skew 0.694 ns, limit 0.6 ns
    checks: LLR stream against the IHP reference passed

The core_clk tree of this build is longer than that of the bring-up build
of the same netlist (insertion 3.491 ns, skew 0.548 ns there). Its latest
sinks are delay-line entries behind their clock gates at the west edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run
     - This run
   * - Worst setup slack (func, ss)
     - +0.828 ns
     - +0.490 ns
   * - Worst hold slack (shift, ff)
     - +0.097 ns
     - +0.068 ns
   * - Hold slack (func, ff)
     - +0.109 ns
     - +0.114 ns
   * - core_clk mean arrival at ss
     - 3.047 ns
     - 3.152 ns
   * - core_clk insertion and skew at ss (own script)
     - 3.553 ns, 0.554 ns
     - 3.769 ns, 0.694 ns
   * - Slew misses
     - 7,597 pins
     - 656 pins
   * - DRC markers
     - 14 (npc.2)
     - 0
   * - Placed cells
     - 71,312
     - 76,693 (789,177 um2)
   * - Power on the workload
     - 116.1 mW
     - 117.7 mW (59.6 mW in the macros)
   * - Static IR drop
     - 0.037%
     - 0.037% (0.67 mV)
   * - Utilization (cells, taps and macros over the core)
     - 73.8%
     - 75.4%

The global router reported no overflow left (the stage stops on any), and
detailed routing ended with 0 violations and 0 antenna faults after four
iterations. Power and all paths through an SRAM rest on its typical view with
a 10% derate, so they are estimates. The IR drop feeds every met5 strap at
its pins. Flat timing across a hierarchy does not apply, because the block is
one level. The open items stand in signoff/pending with these figures.
