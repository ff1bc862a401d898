Closing runs of the branch head with leaf clusters of 20 pins
==============================================================

``make signoff LEVEL=... THREADS=8 SIGNOFF_FLAGS=--record`` ran on clean
checkouts of commit ``2141671``, which caps the clock tree's leaf clusters at
20 pins and repairs hold before setup (record "Clock tree leaf clusters and
the repair order"). From ``42fa7df`` the same command had stopped at the
clock tree step of ``mdet`` and ``mdet_e4``. ``mdet`` and ``mdet_e4`` ran
side by side, the layout steps pinned to cores 0-7 and 7-14; ``mdet_m4``
started 26 minutes later, once the other two were past sign-off's routing
check. Each took 42 to 51 minutes from the checkout to the end of its own
checks. These runs are not release runs: ``signoff run --release``, the
drop-in comparison with release 1.4.1, the metal-only change and the power
report were not run.

Sign-off
--------

All three levels gave ``SIGNOFF PASS`` with 29 checks, and ``--record``
wrote their figures to ``runs/signoff.csv``. The last lines of each run::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The checks not applicable are those that the configurations list nothing
for (no frozen release, rebuilt view, hardened block or listed fault) and
the record, which ``--record`` writes instead of comparing. Figures from sign-off's report
unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - Verdict
     - PASS, 29
     - PASS, 29
     - PASS, 29
   * - ``power_mw`` (release 1.5 target)
     - 100.01 (109.2)
     - 109.45 (115.4)
     - 87.74 (92.5)
   * - Setup slack at ss
     - +0.600 ns
     - +0.699 ns
     - +0.626 ns
   * - Worst hold slack
     - +0.098 ns
     - +0.101 ns
     - +0.116 ns
   * - Insertion delay, skew (project's clock report, core_clk at ss)
     - 3.287 ns, 0.241 ns
     - 3.243 ns, 0.256 ns
     - 3.040 ns, 0.224 ns
   * - Sign-off's skew figure (scan_clk in shift mode)
     - 0.229 ns
     - 0.280 ns
     - 0.235 ns
   * - Clock pin slew at tt
     - 121.9 ps
     - 129.2 ps
     - 119.1 ps
   * - Static IR drop
     - 0.030%
     - 0.030%
     - 0.044%
   * - Synthesized cells, placed cell area
     - 63,884, 797,017 um2
     - 70,068, 861,972 um2
     - 63,216, 787,104 um2
   * - Clock tree step: latest sink at ss (aim 3.30 ns)
     - 3.253 ns
     - 3.229 ns
     - 3.015 ns

The clock tree with leaves of up to 20 pins brought sign-off's skew figure
of ``mdet_e4`` from 0.613 ns in the first closing runs of release 1.5 to
0.280 ns.

Own checks
----------

Six of the seven own checks passed on every level: four-state outputs,
floorplan and scan targets, scan shift on the routed netlist, the clock
report, the LLR stream against the IHP reference (2,048 of 2,048 words,
four and two states) and the IHP reference's timing report. The
single-gate change check failed on each level, so ``make signoff`` exited
with 2 on each. Its draw (24 cells from seed 1) follows the routed
netlist, which every layout change redraws.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Single-gate changes
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - Caught by the bench runs
     - 22 of 24
     - 24 of 24
     - 21 of 24
   * - Caught by the scan run
     - 22 of 24
     - 18 of 24
     - 20 of 24
   * - Caught by no run
     - ``u_bit_min._10126_`` (``nor2_1`` to ``nand2_1``)
     - none
     - ``u_bit_min._09254_`` (``nor2_1`` to ``nand2_1``)
   * - Caught only by the scan run, not proved redundant
     - ``u_bit_min._09309_`` (``a22o_1`` to ``o22a_1``)
     - none
     - ``u_bit_min._08494_`` (``o221ai_1`` to ``a221oi_1``), ``g_eval[0].u_eval.u_slice_re._0654_`` (``a22oi_1`` to ``o22ai_1``)
   * - Verdict
     - FAIL
     - FAIL in ``make signoff``: the listed proofs of the level refused the list; PASS when run again with the list fixed
     - FAIL

``mdet_e4``: ``make gate_faults`` first runs the proofs that the list of
redundant changes names for the level, and the two entries of ``mdet_e4``
named cells of the routed netlist of releases 1.3 to 1.4.1 (``_09588_`` and
``_09192_``), which are a ``nand2_1`` and a ``fa_2`` on this netlist, so the
netlist proof refused them. The script's own verdict on the draw was PASS
(every change caught by a bench run, none by the scan run alone). The two
entries were taken out of the list in commit ``6fb1f5f``, and ``make
gate_faults LEVEL=mdet_e4 THREADS=8`` was run again in the same checkout,
brought to that commit, on the same routed netlist (``final.v`` sha256
``92ec4b76``): no proof was listed for the level, the bench runs caught 24
of 24, none was caught only by the scan run, and the check passed. A first
try of that run was given ``THREADS=7``, which is part of the layout's key,
so it redid the floorplan to spare cell stages in that checkout; it was
stopped, and ``make finish THREADS=8`` built the layout again, with
``final.v`` and ``final.def`` equal byte for byte to those that sign-off
had passed. So all seven own checks of ``mdet_e4`` pass on this netlist,
the last in a run of its own.

``mdet_m4``: the list's entry for ``_06148_`` was proved again on this
netlist (the netlist proof passed, and failed as it must with ``scan_en``
free and one edge earlier), but this draw does not hold that cell.

Other bench runs on ``mdet``'s two changes, with the script's ``--only``
option and the unchanged draw: qam16, jitter, modchange, qpsk and streams
each pass on both changed netlists, so none of them catches either change.
Three other pairings of a test with a directed case (qpsk with
detector_weak or detector_negative, modchange with detector_edges) fail
on the unchanged netlist, as those cases are not written for those tests,
so they cannot judge a change.

Read from the netlist and the RTL of the bit minimums, and not proved:
``mdet``'s ``_09309_`` is the multiplexer of bit 15 of ``t2_element[2]``,
which is bit 1 of the element's ``lane`` field, with ``t1_element[2]`` and
``t1_element[0]`` as its data. In functional operation those two bits are
1 and 0, so the ``o22a`` gives the inverted lane bit whatever the select.
The lane field is read only by the sort's compares, as the tie-break of
equal metrics, so the change can show only where ``t2_element[1]`` and
``t2_element[2]`` have equal metrics. Whether such a tie changes an output
was not worked out, and no proof was written. ``mdet``'s ``_10126_`` feeds
only the four low bits of one LLR of stream 1 (``llr_out1`` bits 20 to
23, slot 4), and ``mdet_m4``'s ``_09254_`` only the 16 registers of one
running minimum (``minimum`` bits 336 to 351); no condition that shows
either was worked out in the time of these runs. The cases
and the bench are part of the locked inputs, so a directed case for them
would be a new case outside the lock.

These stay open as misses of the single-gate change check, with the
figures above.
