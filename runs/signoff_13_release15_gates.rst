Closing runs of release 1.5 with every drawn gate change caught or proved
=========================================================================

``make signoff LEVEL=... THREADS=8 SIGNOFF_FLAGS=--record`` ran on clean
checkouts of commit ``8b88d14``. Commit ``4f93508`` adds the directed cases
``detector_margins`` and ``detector_faint`` to the single-gate change
check's S = 43 runs and proves the two changes that only the scan run
catches (record "Single-gate changes of the release 1.5 layouts"), and
``8b88d14`` moves the steps that the netlist proofs shared by copy into one
file. The RTL, constraints and flow are those of ``2141671``.

The same command had first run on clean checkouts of ``4f93508``, and
exited with 0 on every level with the same verdicts, figures and counts as
below (54, 46 and 42 minutes). The proof scripts changed after those runs,
so the runs were made again on ``8b88d14``. Both times ``mdet`` and
``mdet_m4`` ran side by side, the layout steps pinned to cores 0-7 and
7-14, and ``mdet_e4`` started about 17 minutes later, when the other two
were in sign-off's later checks. The runs of ``8b88d14`` took 56,
48 and 43 minutes from the checkout to the end of the own checks.
These runs are not release runs: ``signoff run --release``, the drop-in
comparison with release 1.4.1, the metal-only change and the power report
were not run.

Sign-off
--------

Each layout is the one that ``2141671`` built: ``final.v`` and ``final.def``
of every level are equal byte for byte to those of the earlier closing
builds (sha256 ``139edc57`` and ``747d7d3e`` for ``mdet``, ``92ec4b76`` and
``d632c2ba`` for ``mdet_e4``, ``d2111778`` and ``f1226304`` for
``mdet_m4``). All three levels gave ``SIGNOFF PASS`` with 29 checks, and
``--record`` left ``runs/signoff.csv`` unchanged, since every figure is the
same. The last lines of each run::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - ``power_mw`` (release 1.5 target)
     - 100.01 (109.2)
     - 109.45 (115.4)
     - 87.74 (92.5)
   * - Setup slack at ss, worst hold slack
     - +0.600 ns, +0.098 ns
     - +0.699 ns, +0.101 ns
     - +0.626 ns, +0.115 ns
   * - Insertion delay, skew (project's clock report, core_clk at ss)
     - 3.287 ns, 0.241 ns
     - 3.243 ns, 0.256 ns
     - 3.040 ns, 0.224 ns
   * - Clock tree step: latest sink at ss (aim 3.30 ns)
     - 3.253 ns
     - 3.229 ns
     - 3.015 ns

Own checks
----------

All seven own checks passed on every level, and ``make signoff`` exited
with 0 on each::

    checks: level mdet, 7 passed, 0 failed
    checks: level mdet_e4, 7 passed, 0 failed
    checks: level mdet_m4, 7 passed, 0 failed

The single-gate change check, with its draw unchanged (seed 1, 24 cells of
each level's routed netlist):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Single-gate changes
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - Caught by the bench runs
     - 23 of 24
     - 24 of 24
     - 23 of 24
   * - Caught by the scan run
     - 22 of 24
     - 18 of 24
     - 20 of 24
   * - Caught only by the scan run, proved redundant
     - ``u_bit_min._09309_`` by ``formal_tie_lane_netlist``
     - none
     - ``u_bit_min._08494_`` by ``formal_unused_lane`` and ``formal_unused_lane_netlist``
   * - Verdict
     - PASS
     - PASS
     - PASS

Lines of ``mdet``'s run::

    PASS settle1: base case and induction passed in 169 s
    change 1: settles 1 edge(s) after any start
    PASS settle0: counterexample to same_registers at step 0, as expected, in 15 s
    PASS scan1: counterexample to same_registers at step 1, as expected, in 21 s
    PASS start: base case and induction passed in 149 s
    PASS start_deepest: counterexample to same_deepest_state at step 2, as expected, in 9 s
    PASS bit_min_tie_lane netlist
    gate_faults: bench runs catch 23 of 24 changes
    gate_faults: fault 8 (u_detector.u_bit_min._09309_, a22o_1 -> o22a_1): proved redundant by formal_tie_lane_netlist, passed on this netlist by formal_tie_lane_netlist
    gate_faults: PASS

The counts of each run are in the verification plan (Gate changes). The
tie-lane proof adds about six minutes to ``mdet``'s own checks, which is
why its run took eight minutes longer than ``mdet_m4``'s.

Not run here: the release runs, the drop-in comparison, the metal-only
change on the new ``mdet`` layout, the power report, and the released pin
positions of ``mdet_m4``, which stay open items of release 1.5.
