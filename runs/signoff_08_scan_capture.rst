Gate changes by scan capture and release 1.3.1
==============================================

Release 1.3 left one own check open: the grade's single-gate change draw
caught 22 of its 24 changes. The two left, ``u_detector.u_bit_min._09588_``
and ``_09192_`` (``a22o_1`` to ``o22a_1``), are the multiplexers of the
sorting network for the ``valid`` bit of ``t2_element[1]`` and the ``order``
bit of ``t2_element[0]``. No input reaches them at four evaluators, which
release 1.3 argued from the issue schedule without a tool.

Proof
-----

``make formal_lanes`` (k-induction on the detector RTL, tracking and QR cut
free, every register starting anywhere) and ``make formal_lanes_netlist``
(the same on the cone of the four T1 registers cut from the routed
netlists, 297 cells on ``mdet_e4`` and 305 on ``mdet``) gave::

    PASS lanes4: base case and induction passed in 19 s
    PASS valid3: counterexample to valid_lanes at step 11, as expected
    PASS order3: counterexample to order_lanes at step 1, as expected
    PASS bit_min_lanes
    PASS netlist4: base case and induction passed in 2 s
    PASS netlist3_valid: counterexample to valid_pins at step 11, as expected
    PASS netlist3_order: counterexample to order_pins at step 1, as expected
    PASS bit_min_lanes netlist

At four evaluators the two ``valid`` inputs are equal from 11 edges after
any start and the two ``order`` inputs from one, and no sorted element is
used before 14 edges after a reset. The netlist trace shows each ``a22o`` as
a multiplexer with complementary selects whose data pins are the T1
registers' outputs, so the changed cell gives the same output. The changes
are redundant in functional operation, and no bench run can catch them.

Scan capture run
----------------

A structural test can: ``scripts/gate_faults.py`` gained a sixth run,
``scan_capture``, which loads 32 random patterns through the eight chains,
takes one capture edge each and compares the shifted-out response with the
unchanged netlist's wherever that is 0 or 1. The draw, the bench runs and
the rule (every change caught by some run) are unchanged. On the closing
builds below::

    gate_faults: run workload catches 19 of 24 changes
    gate_faults: run detector catches 20 of 24 changes
    gate_faults: run qpsk +case=detector_strong catches 15 of 24 changes
    gate_faults: run qpsk +case=detector_faded catches 20 of 24 changes
    gate_faults: run scan_capture catches 20 of 24 changes
    gate_faults: bench runs catch 22 of 24 changes
    gate_faults: caught only by the scan run: fault 6 (u_detector.u_bit_min._09588_), fault 7 (u_detector.u_bit_min._09192_)
    gate_faults: every one of 24 changes is caught

On ``mdet`` the workload caught 22, the detector run 24 and the scan run 20
of 24. The scan run's reference took 20 s and held 388,076 of 388,256 known
bits on ``mdet_e4``; the unknown bits come from first SRAM reads. It misses
four changes on each level that lie deep in comparators and saturation
logic, all caught by bench runs. It was seen to fail on a chain listing
with a wrong length or a flop left out, on a truncated or unknown
reference, and with the other level's listing.

Closing runs
------------

``make signoff LEVEL=mdet THREADS=8 PNR_CPUS=0-7 SIGNOFF_FLAGS=--record``
and the same for ``mdet_e4`` on cores 8 to 14, each on a clean checkout of
commit ``59eb6b5`` with an empty build folder, side by side (32 and 37
minutes)::

    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet, 7 passed, 0 failed
    SIGNOFF PASS mdet_e4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: level mdet_e4, 7 passed, 0 failed

Both layouts equal those of release 1.3: ``final.def`` sha256
``d61027bc...`` for ``mdet`` and ``c19e581b...`` for ``mdet_e4``, the same
as the closing builds of ``c563c1a``. The recorded figures in
``runs/signoff.csv`` came out unchanged, so the comparison with release 1.2
in :doc:`signoff_07_spares` holds as it stands.

Metal-only change with li1 held
-------------------------------

The change's sign-off configuration now holds li1 among the frozen layers,
and the li1 item stands in ``signoff/pending`` with a reason that starts
with ``tool:`` (:doc:`eco_01_irq_gap`). ``make eco_metal LEVEL=mdet
THREADS=8 PNR_CPUS=0-7`` on a clean checkout of ``59eb6b5`` with an empty
build folder built the level (the same ``final.def``, ``d61027bc...``),
then the change, in 25 minutes::

    OPEN  frozen       7 of 8 items passed, 287 s
            fail layer/li1: 52 changes: _0097_ (L1M1_PR new at 175.71 22.61), ... [open: tool: ...]
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=117
    SIGNOFF PARTIAL mdet_eco (not signed off): 10 passed; open: frozen; not run: ...
    PASS li1: 0 polygons differ, 0.0000 um2
    PASS cells: 221008 instances in the start, 0 removed, 0 added or moved

The other ten named checks (bench, gatesim, equiv, routing, antenna, drc,
lvs, slack, clocks, electrical) passed, the spares, the slack (setup
+0.527 ns, hold +0.099 ns) and the frozen figures are those of the earlier
runs, and the directed test passed. The change's report, rewritten with the
current report script, marks the li1 item as open.

Release runs
------------

``signoff run signoff/LEVEL.toml -D build=build/LEVEL --release --out
build/signoff/release_LEVEL -j 4`` on each closing build, side by side,
with the li1 row of the change in ``signoff/pending``::

    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mdet_e4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of both levels were written by ``make views`` inside
``make signoff``. Not run here: a second clean build of either level, and
the change on ``mdet_e4``, which has no change configuration.
