Closing runs of release 1.4.1
=============================

The closing runs were made on clean checkouts of commit ``f1788be``, each
with ``make signoff LEVEL=... THREADS=8 SIGNOFF_FLAGS=--record`` and the
build folder in a cache folder of its own, the three levels side by side.
The change since release 1.4 is in the bench's stimulus and the single-gate
change check alone: two directed S = 43 cases and three more runs of that
check at 43 cycles a symbol. No file that synthesis or layout reads
changed, and the builds gave the same netlists and layouts:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release 1.4
     - sha256, ``f1788be``
   * - ``build/mdet/synth.v``
     - ``63633e20a0ea7445...``
     - ``63633e20a0ea7445...``
   * - ``build/mdet/final.def``
     - ``d61027bc34d325dd...``
     - ``d61027bc34d325dd...``
   * - ``build/mdet_m4/final.def``
     - ``a2339c7be2562070...``
     - ``a2339c7be2562070...``
   * - ``build/mdet_m4/final.v``
     - ``d67a74c8174f01ca...``
     - ``d67a74c8174f01ca...``

The first attempt did not finish. With a fourth run beside them (the
metal-only change), the kernel ended ``mdet_e4``'s sign-off process for
want of memory, and the runs of ``mdet`` and ``mdet_m4``, started from the
same shell, were ended with it. ``mdet_m4`` had then printed ``SIGNOFF PASS
mdet_m4: 29 passed`` and was in its own checks; ``mdet`` had passed 28
checks. ``make signoff`` was started again on ``mdet`` and ``mdet_e4`` in
the same checkouts (every layout stage up to date, so only sign-off and
the own checks ran), and the seven own checks of ``mdet_m4`` were run again
alone on its build. The metal-only change waited until the sign-off of
``mdet_e4`` had ended.

Sign-off
--------

::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` found every figure equal to the rows of release 1.4, so
``runs/signoff.csv`` did not change. The release run of ``mdet_m4``
(:doc:`signoff_09_release14`) was made on the same layout and was not
repeated.

Single-gate changes of the derivative
-------------------------------------

The draw from ``mdet_m4``'s routed netlist (seed 1) is that of release
1.4. Five of its changes were seen by no bench run there. Each was traced
to the condition that shows it (:doc:`../doc/verification`, Gate changes),
and two directed cases were written with the case generator to reach those
conditions. The generator refuses each case unless it reaches them:
``detector_weak`` needs a near, larger least metric that the LLR shows in
every 16-QAM bit slot and value (16 items) and a QPSK pair right after a
16-QAM pair, and ``detector_edges`` needs, for every lane and part, a
sliced estimate on the zero threshold and a product 1 to 16 under a
threshold, each where the other level would change an LLR (12 items). Both
are project cases beside the locked ones, which are unchanged (``signoff
lock``: 0 of 95 locked files missing or changed), and every case file
regenerates byte for byte (``test_reproducible``: 115 files).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, routed netlist of ``mdet_m4`` (``f1788be``)
     - Caught
     - Of 24
     - Result
   * - workload
     - 17
     - 24
     - n/a
   * - detector
     - 19
     - 24
     - n/a
   * - qpsk with case detector_strong
     - 16
     - 24
     - n/a
   * - qpsk with case detector_edges
     - 19
     - 24
     - n/a
   * - modchange with case detector_weak
     - 19
     - 24
     - n/a
   * - the five bench runs
     - 24
     - 24
     - pass
   * - scan_capture
     - 19
     - 24
     - n/a

The five changes and the runs that now catch them::

    fault 1 (u_detector.u_bit_min._06461_, o21ai_0 input A1 inverted): caught by modchange +case=detector_weak, scan_capture
    fault 9 (u_detector.u_bit_min._08476_, o221ai_1 -> a221oi_1): caught by modchange +case=detector_weak
    fault 14 (u_detector.g_eval[2].u_eval.u_slice_re._0709_, o221ai_1 -> a221oi_1): caught by qpsk +case=detector_edges, modchange +case=detector_weak, scan_capture
    fault 22 (u_detector.g_eval[0].u_eval.u_slice_re._0805_, maj3_1 input C inverted): caught by qpsk +case=detector_edges, scan_capture
    fault 24 (u_detector.g_eval[0].u_eval._5159_, o22ai_1 -> a22oi_1): caught by qpsk +case=detector_strong, scan_capture
    gate_faults: bench runs catch 24 of 24 changes
    gate_faults: caught only by the scan run: none
    gate_faults: PASS
    checks: level mdet_m4, 7 passed, 0 failed

Before the gate-level runs, a model of each change (the netlist cone
evaluated against the original) predicted the failures: 68 wrong words for
the slicer change of evaluator 2 and 103 for that of evaluator 0 in
``detector_edges``, with the same first wrong words as the gate-level runs.
Each new run passed on the unchanged routed netlists of ``mdet_m4`` and
``mdet`` and on the RTL of both levels before it was added. The other own
checks of ``mdet_m4`` passed as in release 1.4 (clock skew 0.212 ns, the
LLR stream 2,048 of 2,048 words in four and two states).

``mdet``, whose draw is made from its own netlist, passed as well: its
bench runs catch 24 of 24 (workload 22, detector 24, the new runs 20, 21
and 20) and ``checks: level mdet, 7 passed, 0 failed``.

``mdet_e4`` plays the S = 32 runs, which did not change: ``checks: level
mdet_e4, 7 passed, 0 failed``, the bench runs catching 22 of 24 and the two
others proved redundant on its netlist, as in release 1.4.

A trace of the hold-count change found that a QPSK pair in the slot right
after any other pair finishes its minimums one cycle after the earlier
pair's LLR hold ends. The design meets this, but the output hold count has
no cycle to spare there, and no bench run changed the constellation into
QPSK between adjacent pairs before ``detector_weak``.


Metal-only change
-----------------

``make eco_metal LEVEL=mdet THREADS=8`` ran on a clean checkout of
``5fb77b7``, which keeps the routed wire of each reconnected net, with its
start (``build/mdet``) copied from the closing build of ``mdet`` above, so
make rebuilt nothing of the level. The change took the same 27 spares, with
no cell added, removed or moved, and gave the same ``final.def`` as the
trial build of :doc:`eco_02_li1_pads` (sha256 ``4e0edbf6aa8a1ed1...``)::

    eco: 53 nets touched, 26 trimmed to the pins that stay, 52 pin vias moved with their pins, 0 routed anew
    eco: cells added 0, removed 0, resized 0, moved 0; nets touched 53, rerouted 89
    eco: u_regs.irq$_DFF_PP0_/D setup 16.977 -> 16.529, hold 0.330 -> 0.305 ns
    PASS cells: 221008 instances in the start, 0 removed, 0 added or moved
    eco_metal: 20 views written to build/eco/mdet/views
    OPEN  frozen       7 of 8 items passed
            fail layer/li1: 43 changes: _0089_ (L1M1_PR new at 177.815 33.83), ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4537 s
    SIGNOFF PARTIAL mdet_eco (not signed off): 10 passed; open: frozen

The mask check and the directed test passed, and bench, antenna,
electrical, slack, equiv, clocks, routing, gatesim, LVS and DRC passed.
The first start of this run was ended when its sign-off's routing check
lost a router process to the memory limit (``openroad exited with -9``),
and it was started again once the sign-off of ``mdet_e4`` had ended; only
the sign-off step ran again.

Not run
-------

The release run of ``mdet_m4`` was not repeated (same layout as release
1.4). ``make views`` ran within ``make signoff`` on each level.
