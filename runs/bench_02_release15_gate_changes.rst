Single-gate changes of the release 1.5 layouts
==============================================

The own check ``make gate_faults`` (seed 1, 24 changes) failed on the routed
netlists of ``2141671`` of ``mdet`` and ``mdet_m4`` (record "Closing runs of
the branch head with leaf clusters of 20 pins"). The RTL, the constraints and
the flow did not change in this work, and every figure below is on those two
netlists, the ``final.v`` files of the clean builds of ``2141671``. Only the
bench's stimulus and the proofs changed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Runs and proofs
     - ``mdet`` bench
     - ``mdet_m4`` bench
     - Scan only, proved
     - Result
   * - Five S = 43 bench runs (``2141671``)
     - 22 of 24
     - 21 of 24
     - 0 of 3
     - fail on both
   * - Seven bench runs, two proofs (``4f93508``)
     - 23 of 24
     - 23 of 24
     - 2 of 2
     - pass on both

Tracing
-------

Each change was cut out of its netlist with the cells that it reaches up to
the next registers and their input cones, beside a copy with the change. Both
were evaluated bit-parallel with the kit's cell functions (Liberty, typical
corner) on register values chosen in the RTL's terms. The unchanged cone gave
the RTL's value on every input tried.
The tracing scripts were written for this work and are not in the
repository, so ``make`` does not rebuild these figures.

- ``mdet`` ``u_bit_min._10126_`` feeds only ``llr_out1[20:23]`` from
  ``minimum[0][4]`` and the ring's LLR shifts. Over every positive and
  negative difference of 0 to 65,535 at shifts 0 to 7, the LLR differs only
  where the shifted difference is 2,048 to 2,062 (shifts 0 to 4) or 1,024 to
  1,038 (shifts 1, 3, 5). The original gives 15 there and the change the
  low four bits.
- ``mdet_m4`` ``u_bit_min._09254_`` feeds ``minimum[1][4][1]``. Of 20,000
  random stage-3 elements and running minimums, 3,914 differed, each where
  the cycle's least metric is under the running minimum and agrees with it in
  bits 15 to 4. All 240 such low-bit pairs differed at every high part tried.
- ``mdet_m4`` ``g_eval[0].u_eval.u_slice_re._0654_`` feeds
  ``partial_low[20:7]`` of the real slicer multiplier. Over all 16,384 coarse
  estimates and 64 low reciprocal bits, 393,216 pairs differ, by +128
  (262,144) or -128 (131,072), set by estimate bits 6:5 and reciprocal bits
  2:1.
  Replaying the model's record of ``detector_edges`` with lane 0's product
  changed by that rule gave no index change. The same on
  ``detector_margins`` gave 18 index changes, 7 of which change an LLR or the
  hard decision.
- ``mdet`` ``u_bit_min._09309_`` and ``mdet_m4`` ``u_bit_min._08494_`` are
  the tie-break lane bit of ``t2_element[2]`` and a cell of the comparator
  against the unused lane. Both are redundant (verification plan, Gate
  changes).

Runs of the new cases
---------------------

Four-state simulator, netlists of ``2141671``, each change alone
(``scripts/gate_faults.py --only``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Unchanged netlist
     - Changed netlist
     - Wrong LLR words
   * - ``mdet``, ``_10126_``, qpsk with case detector_margins
     - pass (19 s)
     - fail
     - 14
   * - ``mdet_m4``, ``_09254_``, qpsk with case detector_faint
     - pass (20 s)
     - fail
     - 81
   * - ``mdet_m4``, ``_0654_``, qpsk with case detector_margins
     - pass (19 s)
     - fail
     - 34

A first ``detector_margins`` aimed at a reciprocal of 252, from reading the
table of the slicer change with the bits of the wrong pair, and missed
``_0654_``: at 252 the products near a threshold have estimate bits 6:5 of
00, where the change adds nothing. The channel with 2% more gain than
``detector_edges`` gives 250 in 1,120 of 1,920 symbols after the warm-up.
The two new runs pass on the RTL of ``mdet`` and ``mdet_m4`` with the
simulator. The whole draw on each netlist, with every S = 43 run and no pass
files, gave 23 of 24 by the bench runs, and failed only on the one change of
each level that the scan run alone catches. With the proofs passed (5 min 15
s for ``formal_tie_lane_netlist``, 10 s for the unused-lane proofs) the
script accepted both. ``make gate_faults`` of ``mdet`` takes about six
minutes more than before, for the new proof.

Not checked: the new cases on the ``s32`` set, which ``mdet_e4`` uses; its
draw needs neither.
