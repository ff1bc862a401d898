Sign-off after the scan enable tree
===================================

The previous clean build missed the slew limit on 656 pins, all on the scan
enable and the small inverters that fed it. Both modes hold scan_en constant
by case analysis, and repair leaves a constant net alone, so the 11,500 scan
enable pins never got a buffer tree. Repair now lifts the case on scan_en at
placement, after the clock tree and at global route, and runs once more after
hold repair, whose buffers had been left driving long wires. core_rst_n,
which the port buffering passes by, gets a kept input buffer.

A trial without the trunk buffer, with extra buffers for early registers,
brought the core_clk insertion delay to 3.364 ns and the skew to 0.523 ns,
but 642 clock pins then missed the 150 ps clock slew limit at tt (192 ps), so
that change was not taken.

``make signoff`` then ran on a clean checkout of commit ``08e9840``::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst hreadyout 0.8331 ns (at most 0.75), _0842_/X 0.833 ns
    FAIL  clocks       13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row mdet:clocks:slew/*: remove the row
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL mdet (not signed off): 27 passed; failed: clocks; open: electrical, record

The clocks check failed only on its stale pending row, which is removed. The
four slew misses are the constant outputs hreadyout and hresp, each driven by
a buf_1 behind a tie cell, which repair does not touch. The project's checks
passed five of six::

    clock_report: insertion delay 3.677 ns, limit 3.5 ns
    clock_report: skew 0.556 ns, limit 0.6 ns
    checks: LLR stream against the IHP reference passed
    5 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8095ed6)
     - After (08e9840)
   * - Slew misses at ss
     - 656 pins, worst 1.364 ns
     - 4 pins, worst 0.833 ns
   * - Clock pin slew at tt
     - 151.4 ps (18 pins over)
     - 145.5 ps
   * - core_clk insertion and skew at ss (own script)
     - 3.769 ns, 0.694 ns
     - 3.677 ns, 0.556 ns
   * - Worst setup slack
     - +0.490 ns
     - +0.659 ns
   * - Worst hold slack
     - +0.068 ns
     - +0.094 ns
   * - Placed cells
     - 76,693
     - 75,549 (768,372 um2)
   * - Power on the workload
     - 117.7 mW
     - 117.1 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Still open: the insertion delay, whose latest sinks are delay-line entries
behind their clock gates at the west edge, the two constant output ports, and
a run with --record.
