Release notes
=============

Release 1.1
-----------

Release 1.1 keeps the design of release 1.0 (RTL, constraints, flow and
layout unchanged) and closes its open gate-change item. Its build commit is
``c36771a``, tagged ``v1.1``; the documents were committed after it and
change no input of the build.

- Run detector plays a second directed case through an ill-conditioned
  channel with a negative real part of r12, with 64-QAM enumerated in both
  orderings at LLR shift 0, and both cases change stream 1 between 64-QAM
  and a smaller constellation on sequence number 1. The three drawn
  single-gate changes that no run caught in release 1.0 are now caught;
  ``make gate_faults`` passes with 24 of 24 (record "Single-gate changes in
  the detector" in ``runs/``).
- The bench reset its count of driven samples only at power-up, so a second
  case in one run wrote its register events before its samples; it now
  resets the count when a case's samples start.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
``c36771a`` gave ``SIGNOFF PASS mdet: 29 passed`` and all eight own checks
passed; the figures equal those of release 1.0 below (record "Closing run
with the second detector case"). ``signoff run signoff/mdet.toml
--release`` on the same build then gave ``SIGNOFF PASS mdet: 30 passed``
under the release bars, the recorded figures included.

Open items
~~~~~~~~~~

- The comparator change in the bit minimums is caught by a single LLR word,
  through a near-tie of the ill-conditioned channel that was not placed by
  construction; another seed or channel can lose it.
- Every path through an SRAM and the power rest on the macro's typical
  Liberty view, so they are estimates.
- Two control mutants in the channel tracker survive, because no legal
  input reaches them.

Release 1.0
-----------

Release 1.0 is the sky130_fd_sc_hd port of FUMITORY-MDET, signed off at
75 MHz. Its design is commit ``00a39a9``, tagged ``v1.0``. The documents and
the recorded sign-off row were committed after it and change no input of the
build. You rebuild the release with ``make signoff`` from a clean checkout of
the tag, and the hand-off views with ``make views``.

The release contains the RTL with the sky130 and IHP wrappers, the testbench
and the model, the constraints of the functional and shift modes, the flow
from synthesis to GDS with the clock distribution of :doc:`plan` (Clock
distribution), the sign-off configuration, and the documents. The hand-off
views are built, not committed: GDS with the macros merged, the abstract
LEF, Liberty views of both modes at ss, tt and ff, the netlists with and
without supply pins, SPEF at the three corners and the SDC of each mode.
:doc:`integration` says how to use them.

Sign-off
~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
``00a39a9`` gave ``SIGNOFF PASS mdet: 29 passed``, and its figures stand in
``runs/signoff.csv``. The own checks passed seven of eight: the bench with
four evaluators, the four-state run, the floorplan and scan targets, the
scan shift through all eight chains of the routed netlist, the clock report,
the LLR comparison with the IHP reference on the routed netlist and the IHP
report. ``signoff run signoff/mdet.toml --release`` on the same build then
gave ``SIGNOFF PASS mdet: 30 passed`` under the release bars, the recorded
figures included (run record "Closing sign-off run").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +0.705 ns (functional, ss)
   * - Worst hold slack
     - +0.066 ns (shift, ff), +0.107 ns (functional, ff)
   * - core_clk insertion delay and skew at ss
     - 3.418 ns and 0.316 ns with sign-off's parasitics (limits 3.5 and 0.6 ns)
   * - core_clk mean arrival, ss, tt, ff
     - 3.065, 1.725 and 1.170 ns
   * - Clock pin slew at tt
     - 138.2 ps
   * - Cells
     - 65,475 synthesized, 77,543 placed, 798,563 um2
   * - Die
     - 2,511.48 x 1,266.64 um
   * - Power on the workload
     - 121.8 mW, 59.6 mW of it in the macros (estimate)
   * - Static IR drop
     - 0.037% (0.67 mV)
   * - LLR stream against the IHP reference
     - 2,048 of 2,048 words equal, in four and in two states

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Three of 24 drawn single-gate changes in the bit minimums and an
  evaluator were caught by no bench run (``make gate_faults``); closed in
  release 1.1.
- Every path through an SRAM and the power rest on the macro's typical
  Liberty view, so they are estimates.
- Two control mutants in the channel tracker survive, because no legal
  input reaches them.
