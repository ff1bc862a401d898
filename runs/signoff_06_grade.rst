Sign-off of the full-rate grade and release 1.2
===============================================

First whole run of the grade
----------------------------

The first routed layout of ``mdet_e4`` with the merged clock gate groups
(run C of :doc:`clock_02_grade`, the flow of ``690398f``) went through the
whole sign-off with ``signoff run signoff/mdet_e4.toml -j 8``::

    SIGNOFF FAIL mdet_e4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Only the record failed, because ``runs/signoff.csv`` had no row of the
grade yet. The own checks on the same layout passed but for the gate
changes, where one of 24 drawn changes was caught by no run. The
strong-channel case ``detector_strong`` was written for it (the test plan,
Gate changes), and the draw then passed, 24 of 24.
The layout needed no ECO: detailed routing left no violation and no
antenna fault, and every timing, slew and clock figure passed with margin.

The band between the macro halos reached a density of 0.643 after the tree
and repair (``mdet``: 0.585), below the 68% that has routed clean in this
kit, and the first global route left 168 overflowing tracks (``mdet``: 167),
which detailed routing cleared.

Via resistances
---------------

The flow's extraction now takes the kit's via resistances. On the routed
``mdet`` the same database was extracted both ways in one session, with
these results (the layout is not changed by it):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, guessed vias
     - Setup, kit's vias
     - Hold, guessed vias
     - Hold, kit's vias
   * - func at ss
     - +0.392 ns
     - +0.397 ns
     - +0.501 ns
     - +0.502 ns
   * - func at ff
     - +4.519 ns
     - +4.514 ns
     - +0.107 ns
     - +0.107 ns
   * - shift at ss
     - +12.385 ns
     - +12.385 ns
     - +0.326 ns
     - +0.331 ns
   * - shift at ff
     - +13.027 ns
     - +13.027 ns
     - +0.107 ns
     - +0.107 ns

Closing runs
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on clean checkouts of
commit ``79198d6``, once with ``LEVEL=mdet`` and once with
``LEVEL=mdet_e4``, side by side on cores 7 to 14 and 0 to 7. Each rebuilt
every result from the committed files, ran the whole sign-off, recorded its
figures and ran the project's own checks::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet, 7 passed, 0 failed
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet_e4, 7 passed, 0 failed

The figures of ``mdet`` equal those recorded for release 1.1, so its rows
in ``runs/signoff.csv`` did not change, and its routed picture is the same
file. The rows of ``mdet_e4`` were added.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet``
     - ``mdet_e4``
   * - Cycles a symbol (workload)
     - 43
     - 32
   * - Synthesized cells, placed cells
     - 65,475, 77,543
     - 70,506, 83,444
   * - Cell area after layout
     - 798,563 um2
     - 853,681 um2
   * - Worst setup slack
     - +0.705 ns
     - +0.715 ns
   * - Worst hold slack (shift, ff), functional at ff
     - +0.066 ns, +0.107 ns
     - +0.093 ns, +0.111 ns
   * - core_clk insertion and skew at ss (own script)
     - 3.418 ns, 0.316 ns
     - 3.040 ns, 0.274 ns
   * - Clock pin slew at tt
     - 138.2 ps
     - 137.8 ps
   * - Power on the workload, of it clock
     - 121.8 mW, 18.9 mW
     - 130.4 mW, 19.5 mW
   * - Static IR drop
     - 0.037%
     - 0.037%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Lines, branches
     - 99.3%, 98.2%
     - 99.3%, 98.7%
   * - Mutants caught (all, control)
     - 100%, 90%
     - 96.7%, 90%
   * - Gate changes caught
     - 24 of 24
     - 24 of 24
   * - LLR words equal to the IHP reference
     - 2,048 of 2,048
     - 2,048 of 2,048

Release runs
------------

Then ``signoff run signoff/LEVEL.toml --release --out
build/signoff/release_LEVEL -j 7`` ran on each build, with the recorded
figures of both levels in ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet_e4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both passed under the release bars, each level's record included.

Not run: an ECO, since no violation was left; flat timing across a
hierarchy, since both levels are flat.
