Closing sign-off run
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``00a39a9``, with the leaf-gate clock distribution of
:doc:`clock_01_distribution` and the port buffers of the constant outputs. It
rebuilt every result from the committed files, ran the whole sign-off and
wrote its figures to ``runs/signoff.csv``, then ran the project's own
checks::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=121.84 period_ns=13.333 setup_slack_ns=0.70517 hold_slack_ns=0.066013 ... die_aspect=1.9828
    clock_report: insertion delay 3.418 ns, limit 3.5 ns
    clock_report: skew 0.316 ns, limit 0.6 ns
    compare_ihp: PASS
    gate_faults: 3 of 24 changes are caught by no run
    7 passed, 1 failed

A first attempt of the same commit minus one fix stopped in sign-off's
gate-level simulation: the split clock leaves gave a cell and a net the same
name (``clock_split_1``), which the netlist reader refuses. The nets now
take a name of their own, and the run was started again from a clean
checkout.

Sign-off passed every check. Its notes that matter to a user: paths into the
SRAM and its power rest on the macro's typical view and are estimates, the
SRAM is a black box in DRC and LVS, density was not checked by DRC, 1,506 of
34,864 compare points of the rtl check rest on random simulation, and two
control mutants in the channel tracker survive (the verification document).

The own checks passed the bench with four evaluators, the four-state run,
the floorplan and scan targets (8 chains, 228 and 1,600 to 1,601 flops),
the scan shift on the routed netlist, the clock report, the IHP comparison
in both simulation modes (2,048 of 2,048 words) and the IHP report. The
single-gate changes failed: the draw on this netlist has 24 changes, of
which the workload caught 19, the detector run 21, and none caught three
(``u_bit_min._06553_`` o22ai_1 to a22oi_1, ``u_bit_min._06417_`` o22a_1 to
a22o_1, ``g_eval[2].u_eval._4623_`` a22oi_1 to o22ai_1). The check stays in
and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``08e9840``)
     - After (``00a39a9``)
   * - Sign-off checks
     - 27 passed, electrical and record open
     - 29 passed, SIGNOFF PASS
   * - core_clk insertion and skew at ss (own script)
     - 3.677 ns, 0.556 ns
     - 3.418 ns, 0.316 ns
   * - Clock pin slew at tt
     - 145.5 ps
     - 138.2 ps
   * - Worst setup and hold slack
     - +0.659 ns, +0.094 ns
     - +0.705 ns, +0.066 ns (shift, ff)
   * - Slew misses
     - 4 pins, 0.833 ns
     - none
   * - Placed cells, cell area
     - 75,549, 768,372 um2
     - 77,543, 798,563 um2
   * - Power on the workload
     - 117.1 mW
     - 121.8 mW (59.6 mW in the macros, estimate)
   * - Static IR drop
     - 0.037%
     - 0.037% (0.67 mV)
   * - Mutants caught
     - 96.7% and 90%
     - 100% and 90%

Release run
-----------

Then ``signoff run signoff/mdet.toml --release --out build/signoff/release
-j 8`` ran on the same build of the same checkout, with the recorded
figures in place. It applies the release bars, under which nothing may be
open::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the closing run.
