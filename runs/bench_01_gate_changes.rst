Single-gate changes in the detector
===================================

The own check ``make gate_faults`` (scripts/gate_faults.py, seed 1, 24
changes, runs workload and detector) failed on the routed netlist of the
release build of ``00a39a9``: three changes were caught by no run. The RTL
and the netlist did not change in this work; only the bench's stimulus did.
All figures below are on that same netlist (``final.v`` of the clean build of
``00a39a9``, 77,543 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stimulus of run detector
     - Caught by workload
     - Caught by detector
     - Caught by neither
     - Result
   * - One case, three codewords (release 1.0)
     - 19 of 24
     - 21 of 24
     - 3
     - fail
   * - Two cases, commit ``fa6fe9d``
     - 19 of 24
     - 23 of 24
     - 0
     - pass

The changes that were missed, and the run of each on the unchanged and the
changed netlist (four-state simulator, about 40 s each):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change
     - Unchanged netlist
     - One case
     - Two cases
   * - bit minimum ``_06553_`` ``o22ai`` to ``a22oi``
     - pass
     - pass (missed)
     - fail, 1 error
   * - bit minimum ``_06417_`` ``o22a`` to ``a22o``
     - pass
     - pass (missed)
     - fail, 1,561 errors
   * - evaluator 2 ``_4623_`` ``a22oi`` to ``o22ai``
     - pass
     - pass (missed)
     - fail, 280 errors

Before any change of the stimulus, the three changed netlists were run
through the other nine bench runs as well (streams, qam16, jitter,
backpressure, modchange, core_reset, ahb_reset, apply_resets, registers): all
passed, so no run of the bench caught them.

Attempts
--------

1. The directed case of release 1.0 (three codewords built so that every
   bit's minimum is won by each evaluator and by the sliced layer): 21 of 24.
2. Each missed change was traced through its cone in the netlist, evaluated
   with the kit's Liberty functions over random and then realistic register
   values, to the condition that shows it (doc/verification.rst, Gate
   changes). Then three ways were tried in the model, with the changes
   emulated there, before any gate-level run:

   - A channel drifting from a positive to a negative real part of r12 over
     the fill of codeword 1: the channel estimate took the change up by a
     turn of the decisions and r12 kept a positive real part (order 0 ended
     at (2842, -4560)). Not taken.
   - Codeword 0 at LLR shift 2 with 32 new items for comparisons of the
     running minimums decided in the three low bits: none reached, because
     two metrics must agree to the unit while the phase loops move z at the
     detector by up to about 80. Not taken.
   - A second case through an ill-conditioned channel with a negative real
     part of r12 (down to about -4,500), 64-QAM enumerated in both orderings
     at LLR shift 0, and the modulation changes of both cases moved to
     sequence number 1 by the counts of directed symbols. The emulated
     changes were caught (1, a ring change, and 280 words); taken.

3. The bench with both cases passed on the RTL (sign-off's bench, coverage
   and mutants checks on ``fa6fe9d``: 17 of 17 bench items, lines 99.3%,
   branches 98.2%, mutants 30 of 30 and 18 of 20), and the gate-level runs
   caught all three; then the whole script passed::

       gate_faults: run workload catches 19 of 24 changes
       gate_faults: run detector catches 23 of 24 changes
       gate_faults: every one of 24 changes is caught
       gate_faults: PASS

Weaknesses left
---------------

- The comparator change (``_06553_``) is caught by one LLR word, through a
  near-tie that the ill-conditioned channel happens to give with seed 212,
  not one that was placed. The second case reaches 3 of 80 close comparisons
  at s43 (5 at s32); another seed or channel can lose the catch. The
  generator does not require them.
- Run detector no longer catches the slicer change ``_0907_`` of evaluator 0
  (``o21ai`` to ``a21oi``) with the new seed of the first case; the workload
  catches it.
- The draw is 24 of about 18,900 cells; other gates were not tried.
