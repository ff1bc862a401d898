Release notes
=============

Release 1.5 (in progress)
-------------------------

Release 1.5 cuts the workload power of every level by gating clocks, and
keeps each level's die, macro placements and regions, and the pins of
``mdet`` and ``mdet_e4``, so that it can replace release 1.4.1 as it
stands. The RTL freeze is lifted for this change only. It is not released
yet. The closing runs of commit ``8b88d14`` passed sign-off and all seven
of the project's own checks on all three levels, within the power targets.
The release runs, the drop-in comparison and the metal-only change have
not been run on the new layouts.

- Each SRAM macro is clocked through a clock gate whose enable is the
  bank's select, because the macro's view charges the same energy for every
  clock edge and a bank is selected in about one cycle of a hundred. The
  macro clock buffers of the clock tree step are no longer needed.
- 76 clock gates clock 2,387 flip-flops of the channel tracker, the two
  phase trackers and the QR unit only in the cycles that load them, in
  place of load-enable multiplexers. ``make hold_share`` measures each
  gated bank's load share on the workload.
- The clock tree builder sizes each leaf to its load from ``clkbuf_4`` to
  ``clkbuf_16`` and the inverters of the same drives, with up to 20 clock
  pins a leaf, and the slow-leaf mend takes a small leaf to the next size
  before it splits one. The clock tree step repairs hold before setup as
  well as after it.
- Each level keeps its released core, fence sizes and pin positions, which
  the smaller synthesized area and the pin placer would otherwise move
  (``mdet_m4`` keeps its core and fences but not yet its pins), and
  ``make drop_in`` compares a build's die, pins, macros and regions with a
  released build.
- Repair after global routing aims 20% under the slew limit, and the
  detailed route stage repairs slew and load on its extracted wires and
  routes the changed nets again.
- CI runs the model tests once instead of once a level, and
  ``scripts/peak_memory.py`` measures the peak memory of a run.
- The buffer's unit harness also runs on an SRAM model that makes the read
  data unknown after every rising edge, as the kit's model does.
- Two directed S = 43 cases, ``detector_margins`` (slicer products near a
  threshold at a reciprocal of 250, and LLR differences on bit 11 of the
  clamp alone) and ``detector_faint`` (close running minimums of 64-QAM
  through a weak channel), join the single-gate change check's runs. The
  new proof ``formal_tie_lane_netlist`` shows a changed lane bit of the
  sort to be redundant on the routed netlist, and the unused-lane netlist
  proof finds each change's settling depth. The draws of the new layouts
  then pass on every level.

Release 1.4.1
-------------

Release 1.4.1 completes the derivative's own checks and keeps every layout
of release 1.4: the RTL, constraints, flow and settings of the three levels
are those of ``b147e69``, and the closing builds of ``f1788be`` give the
same synthesized netlists and ``final.def`` files. Its tag is ``v1.4.1`` on
the commit that recorded its closing runs; the repository has no remote, so
the tag was not pushed.

- Two directed S = 43 cases, ``detector_weak`` and ``detector_edges``,
  and the stream run of ``detector_strong`` join the single-gate change
  check's runs at 43 cycles a symbol. The derivative's draw then passes
  with 24 of 24 caught by the bench runs, and ``mdet``'s still does. The
  first case plays in the modchange run, because one of its changes shows
  only where the constellation changes between two pairs in adjacent slots.
- The metal-only change keeps the part of each reconnected net's wire that
  joins the pins that stay, and hands the via into a pin that changes net
  to the new net. The drawn change reroutes fewer nets, and sign-off's
  frozen check counts 43 li1 pads instead of 52. The item stays open as a
  fault of the command.

Release 1.4
-----------

Release 1.4 adds a third level, the compact derivative ``mdet_m4``, and
keeps the layouts of the released levels. Its build commit is
``b147e69``, tagged ``v1.4`` on the commit that recorded its closing runs;
the repository has no remote, so the tag was not pushed. ``mdet`` and ``mdet_e4`` keep the synthesized netlists of
release 1.2 and the ``final.def`` of release 1.3 byte for byte.

- ``mdet_m4`` is ``mdet`` (three evaluators, 43 cycles a symbol) with its
  codeword buffers in four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros,
  two a buffer, word n in macro n[9] at row n[8:0]. The preprocessor macro
  ``MDET_SRAM_WORDS=512`` chooses the depth and the new wrapper
  ``mdet_sram_512x32``; without it the RTL elaborates as released. Its die
  is 2,385.90 x 1,122.48 um (2.68 mm2, 16% under the released 3.18 mm2),
  with the west region holding the equalizer and the detector but its bit
  minimums, and the core clock entering on the north edge above it
  (:doc:`plan`, Compact derivative mdet_m4). It is not a drop-in: the port
  names, the edge of each interface and the pin order stay, the pin
  positions change (:doc:`integration`).
- Each level reads only its own SRAM wrapper, views and bench model. The
  constraints derate the SRAM cells that the linked design holds, and each
  stage's reports show the derated read arc. The kit set-up writes the views
  of both macros.
- A project bench model of the 512-word macro, with a unit test that fails
  on a wrong row, and a buffer unit test that checks every filled macro row
  against the mapping at both depths.
- The single-gate change check fails on a change that only the scan capture
  run catches unless ``tests/formal/redundant_changes.txt`` lists it with
  proofs that passed on the same routed netlist, and ``make gate_faults``
  runs those proofs first, so ``make signoff LEVEL=mdet_e4`` proves them.
- ``make eco_metal`` writes the changed block's hand-off views beside its
  sign-off, and the change's sign-off configuration names its SRAM.
- ``make congestion_map`` maps the global route and counts the nets across
  the band's mouth.

All three levels pass sign-off on the build commit. The single-gate change
check of ``mdet_m4`` fails: of the 24 changes drawn from its netlist, the
bench runs catch 19, the scan capture run alone four, and no run one
(:doc:`../runs/signoff_09_release14`). The other six own checks of the
derivative and all seven of each released level pass.

Release 1.3.1
-------------

Release 1.3.1 keeps the layouts of release 1.3: the RTL, constraints, flow
and settings of both levels are those of ``c563c1a``, and the closing
builds give the same ``final.def``. It adds checks and closes the grade's
open gate-change item.

- The single-gate change check has a sixth run, a random-pattern scan
  capture test on the routed netlist (32 patterns through the eight chains,
  compared with the unchanged netlist's response). It catches the two
  multiplexers of the bit minimums' sorting network that no bench run can
  show at four evaluators, so the grade's draw passes with 24 of 24. The
  bench runs alone still catch 22 of 24 there, and the check prints both
  counts.
- A k-induction proof of the RTL and of the routed netlists' cone shows that
  those two multiplexers see equal data in every cycle at four evaluators,
  and fails at three (``make formal_lanes``, ``make
  formal_lanes_netlist``). CI runs the RTL proof.
- The metal-only change's sign-off holds li1 again. Its frozen check counts
  each new mcon via's li1 pad as a li1 change, so that item stands open
  with a tool reason, and the change's own mask check, which compares the
  merged li1 mask, stands in. The change's report lists the status of
  every sign-off check.
- These notes gain the section on release 1.3, which its tag lacked.

Release 1.3
-----------

Release 1.3 makes both levels ready for a fix in metal only. Its build
commit is ``c563c1a``, tagged ``v1.3`` on the commit that recorded the
change stage (``e991bc8``); the repository has no remote, so the tag was
not pushed. The RTL and the synthesized netlists are those of release 1.2,
byte for byte.

- Both levels hold 82 groups of 15 spare cells (two flip-flops with reset,
  nand, nor, inverters, a mux, an XOR, AND-OR and OR-AND gates, and a tie
  cell), 1,230 cells and 9,337 um2, 1.49% of the synthesized area of
  ``mdet`` and 1.38% of the grade's, on a grid over the band and the west
  region and beside the control logic. Their flip-flops are clock tree
  sinks and stay out of the scan chains (:doc:`plan`, Spare cells and
  metal-only changes).
- The fences come down at the start of the clock tree step, and ``mdet``
  takes the grade's leaf-gate merge. The routed core_clk insertion delay is
  3.162 ns on both levels (3.418 ns in ``mdet`` 1.2), skew 0.231 and
  0.280 ns.
- ``make eco_metal`` builds a fix given as an RTL patch in ``eco/`` into
  the spares of the routed ``mdet``, in a build folder of its own, and signs
  it off with its own configuration. The drawn fix (``eco/irq_gap``, the
  interrupt gap) took 27 spares with no cell added, removed or moved.
- ``make sram_budget`` gives what a characterized SRAM view must meet, and
  the integration notes list it. ``make compare_ihp`` refuses a case set
  that disagrees with the level.
- A fourth directed detector case, ``detector_faded``, holds a channel
  column at zero for the grade's gate-change draw.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on clean checkouts of
``c563c1a`` gave ``SIGNOFF PASS mdet: 29 passed`` and ``SIGNOFF PASS
mdet_e4: 29 passed``, and ``signoff run --release`` 30 passed on each
(record "Sign-off with spare cells and release 1.3"). Setup was +0.527 and
+0.577 ns, hold +0.099 and +0.125 ns. All seven own checks passed for
``mdet``; the grade's gate-change draw caught 22 of 24 and stood open until
release 1.3.1.

Release 1.2
-----------

Release 1.2 adds the full-rate grade ``mdet_e4`` beside the released block
``mdet``. The grade is the same RTL with four candidate evaluators, chosen
at build time with ``make LEVEL=mdet_e4``, and runs at the statement of
work's full rate of 32 cycles a symbol (2.34 Mbaud a stream, 28 Mb/s at
64-QAM). It keeps the ports, pin positions, die, macro placement, power
grid, clocks, constraints and port budgets of ``mdet``, so it takes the
released block's place in the chip. Its build commit is ``79198d6``. The tag
``v1.2`` was set on it in the working repository but could not be pushed,
because the repository has no remote. The documents and the recorded
figures were committed after it and change no input of the build.

- The top takes its evaluator count from the macro ``MDET_NUM_EVAL``, which
  only the grade defines. ``mdet`` rebuilds to the same synthesized netlist
  (byte-identical to that of ``c36771a``) and the same layout, and passes
  sign-off with its recorded figures.
- The grade merges clock gate groups of one or two registers into a
  neighbouring group of the same gate, which took its latest core_clk sink
  from 3.342 ns to 3.040 ns (record "Clock distribution of the full-rate
  grade"). The clock tree step of both levels now fails when its latest sink
  is later than 3.30 ns.
- The flow's extraction takes the kit's via resistances, as the views and
  sign-off do.
- The simulator front end adds the cell models' options, and the cell model
  lists name files only.
- Every own check runs for either level, and CI runs the landing checks of
  both. The separate four-evaluator bench script is gone, because sign-off
  runs the bench on the grade.
- A third directed detector case, ``detector_strong``, drives r11 beyond
  21,845 at a 16-QAM slice, which the grade's gate-change draw needed, and a
  unit test of the candidate enumeration answers the grade's new mutant
  survivor.
- The integration notes give the grade's insertion delay by corner and what
  the timing models leave out, and the port note says what differs between
  the levels (nothing at the ports).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on clean checkouts of
``79198d6`` gave ``SIGNOFF PASS mdet: 29 passed`` and ``SIGNOFF PASS
mdet_e4: 29 passed``, and all seven own checks passed for each level
(record "Sign-off of the full-rate grade and release 1.2"). ``signoff run signoff/LEVEL.toml
--release`` on the same builds then gave ``SIGNOFF PASS mdet: 30 passed``
and ``SIGNOFF PASS mdet_e4: 30 passed`` under the release bars, each
level's recorded figures included.

Open items
~~~~~~~~~~

- The grade starts at 48.3% utilization of the released outline, against
  the statement of work's 45%, because it keeps the released die.
- Every path through an SRAM and the power rest on the macro's typical
  Liberty view, so they are estimates.
- Two control mutants in the channel tracker survive in both levels, and a
  repeated QPSK candidate of evaluator 3 in the grade, which changes no
  output; the unit test ``tests/unit/candidate`` catches that one.
- The IHP reference of both levels misses recovery by 4.14 ns on its
  unbuffered core reset net; it is not laid out, and every data path meets.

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
