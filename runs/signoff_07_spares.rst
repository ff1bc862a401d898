Sign-off with spare cells and release 1.3
=========================================

Release 1.3 adds 82 groups of spare cells to both levels, takes the fences
down at the start of the clock tree step, and gives ``mdet`` the grade's
leaf-gate merge. The RTL and the synthesized netlists are those of release
1.2: ``build/LEVEL/synth.v`` of both closing builds is byte-identical with
that of commit ``79198d6`` (sha256 ``63633e20...`` for ``mdet``,
``466074e7...`` for ``mdet_e4``), so no equivalence proof between them was
needed.

Closing runs
------------

``make signoff LEVEL=mdet THREADS=8 SIGNOFF_FLAGS=--record`` and the same for
``mdet_e4``, each on a clean checkout of commit ``c563c1a`` with an empty
build folder, side by side on cores 0 to 6 and 7 to 11::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet, 7 passed, 0 failed
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet_e4, 6 passed, 1 failed

The grade's missed own check is the single-gate change draw, which the
same seed makes from other cells of the new routed netlist. Four of its 24
changes were caught by no run::

    gate_faults: run workload catches 19 of 24 changes
    gate_faults: run detector catches 20 of 24 changes
    gate_faults: run qpsk +case=detector_strong catches 15 of 24 changes
    gate_faults: 4 of 24 changes are caught by no run

The new directed case ``detector_faded`` (commit after ``c563c1a``; the
netlist and the bench are unchanged) catches two of them, and the draw on
the same routed netlist (``scripts/gate_faults.py`` of commit ``621ed29`` on
the closing build) then gives::

    gate_faults: run qpsk +case=detector_faded catches 20 of 24 changes
    gate_faults: 2 of 24 changes are caught by no run
    gate_faults: FAIL
 The two left are multiplexers
of the sorting network whose two inputs are equal in every cycle at four
evaluators (the verification document, Gate changes); they stand in
``signoff/pending`` after three attempts. ``mdet`` caught 24 of 24 (workload
22, detector 24).

The same build was made a third time in the working tree from the same
inputs, and all three gave the same ``final.def`` (sha256
``d61027bc34d325dd...`` for ``mdet``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``mdet`` 1.2
     - ``mdet`` 1.3
     - ``mdet_e4`` 1.2
     - ``mdet_e4`` 1.3
   * - Setup at ss (worst of both modes)
     - +0.705 ns
     - +0.527 ns
     - +0.715 ns
     - +0.577 ns
   * - Hold (worst, shift at ff)
     - +0.066 ns
     - +0.099 ns
     - +0.093 ns
     - +0.125 ns
   * - core_clk insertion, skew (own script)
     - 3.418, 0.316 ns
     - 3.162, 0.231 ns
     - 3.040, 0.274 ns
     - 3.162, 0.280 ns
   * - Clock pin slew at tt
     - 138.2 ps
     - 118.6 ps
     - 137.8 ps
     - 126.5 ps
   * - Placed cells, cell area
     - 77,543, 798,563 um2
     - 78,349, 809,992 um2
     - 83,444, 853,681 um2
     - 84,607, 857,587 um2
   * - Power on the workload, clock power
     - 121.8, 18.92 mW
     - 121.6, 18.19 mW
     - 130.4, 19.55 mW
     - 129.3, 18.50 mW
   * - Wire length
     - 3.195 m
     - 3.092 m
     - 3.364 m
     - 3.235 m
   * - IR drop, DRC, LVS
     - 0.037%, 0, clean
     - 0.037%, 0, clean
     - 0.037%, 0, clean
     - 0.037%, 0, clean
   * - Mutants, control mutants
     - 100%, 90%
     - 100%, 90%
     - 96.7%, 90%
     - 96.7%, 90%

The changes from release 1.2 come from the clock tree. With the fences down
the tree's cells stand among their sinks, so the latest sink is earlier
(3.162 ns in both levels), the tree is shorter (wire length 3% less) and
clock power is 0.7 to 1.1 mW lower. The tree spends less skew on timing than
it did, which costs setup (+0.527 ns against +0.705 ns in ``mdet``) but
leaves far more than the stage budget needs. Hold and the clock pin slew
improve, and the 1,230 spare cells add 9,337 um2 and about 0.5 mW (their
flip-flops' clock pins). The clock distribution trials are in
:doc:`clock_03_spares`, the spares in :doc:`place_02_spares`.

A first pair of closing runs, on commit ``3e88fcc``, gave ``SIGNOFF PASS
mdet: 29 passed`` and failed the grade on an hclk leaf and a scan enable
buffer that drove into the register region from outside it
(:doc:`clock_03_spares`). The own checks of that ``mdet`` run were stopped
unfinished when the checkouts were replaced. Commit ``c563c1a`` took the
fences down at the start of the clock tree step.

Release runs
------------

``signoff run signoff/LEVEL.toml -D build=build/LEVEL --release --out
build/signoff/release_LEVEL -j 4`` on each closing build, side by side::

    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mdet_e4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both ran before the grade's gate-change row was put into
``signoff/pending``, which then was empty.

The hand-off views of both levels were written by ``make views`` inside
``make signoff`` from the builds with the spares (24 views each).

Not run here: a second clean build of ``mdet_e4``; the change of
:doc:`eco_01_irq_gap` on the grade.
