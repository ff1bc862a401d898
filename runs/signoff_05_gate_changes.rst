Closing run with the second detector case
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``c36771a``: the RTL, constraints and flow of ``00a39a9`` with the
second directed detector case of :doc:`bench_01_gate_changes` and the
bench's event timing fixed. It rebuilt every result from the committed
files, ran the whole sign-off, recorded its figures and ran the project's
own checks::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=121.84 period_ns=13.333 setup_slack_ns=0.70517 hold_slack_ns=0.066013 ... die_aspect=1.9828
    clock_report: insertion delay 3.418 ns, limit 3.5 ns
    clock_report: skew 0.316 ns, limit 0.6 ns
    gate_faults: run workload catches 19 of 24 changes
    gate_faults: run detector catches 23 of 24 changes
    gate_faults: every one of 24 changes is caught
    8 passed, 0 failed

The build did not change: the recorded figures in ``runs/signoff.csv`` are
the same as those of ``00a39a9``, and the routed picture is the same file.
Sign-off's bench, coverage and mutants checks ran with both detector cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``00a39a9``)
     - After (``c36771a``)
   * - Sign-off checks
     - 29 passed, SIGNOFF PASS
     - 29 passed, SIGNOFF PASS
   * - Own checks
     - 7 of 8 (gate changes: 3 of 24 caught by no run)
     - 8 of 8 (24 of 24 caught)
   * - Worst setup and hold slack
     - +0.705 ns, +0.066 ns (shift, ff)
     - +0.705 ns, +0.066 ns (shift, ff)
   * - core_clk insertion and skew at ss (own script)
     - 3.418 ns, 0.316 ns
     - 3.418 ns, 0.316 ns
   * - Mutants caught
     - 100% and 90%
     - 100% and 90%

Release run
-----------

Then ``signoff run signoff/mdet.toml --release --out build/signoff/release
-j 8`` ran on the same build of the same checkout, with the recorded
figures in place::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the closing run.
