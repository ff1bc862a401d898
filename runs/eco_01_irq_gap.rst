Metal-only change: interrupt gap
================================

The drawn change ``eco/irq_gap`` was made in metal alone on the routed
``mdet`` of release 1.3. The released block drives ``irq`` as a level, so an
edge-triggered interrupt input misses an event that sets while another is
pending, or that stays set across a write that clears the others. The patch
adds one hclk flip-flop, ``u_regs.irq_gap``, which holds ``irq`` low for one
cycle after a write to EVENTS or IRQ_ENABLE and after an enabled event newly
sets. It was chosen as the kind of fix that a system problem calls for, in
control logic, with a register and a few gates, and touching no port.

The run was ``make eco_metal LEVEL=mdet THREADS=8`` on a clean checkout of
commit ``b3dd928``. Its start, ``build/mdet``, was the closing build of
release 1.3 (commit ``c563c1a``), copied in with its content stamps, so
make rebuilt nothing of the level; the start's ``final.def`` has the
checksum of the release's (sha256 ``d61027bc34d325dd...``), as does its
GDS (``73628675f28b3461...``). The whole command took 25 minutes, 22 of them
in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Registers changed and new
     - ``u_regs.irq``; ``u_regs.irq_gap``
   * - Patch from the new synthesis
     - 12 cells over 18 cut nets (17 proved by truth table, one 32-source
       comparator matched by simulation alone, 3 candidates rejected)
   * - Mapped onto spare masters
     - 26 cells (10 nand2, 8 nor2, 3 inv, 2 a21oi, 1 o21ai, 1 dfrtp)
   * - Spare cells used
     - 27 of 1,148 free, in groups 64, 65, 66, 67 and 81 by the register
       block; one spare mux2 as a repeater; the register is
       ``spare_g65_dfrtp_1`` on hclk, its reset on the nearest of 19 copies
       of the hclk reset net
   * - Cells added, removed, resized, moved (sign-off's frozen figures)
     - 0, 0, 0, 0
   * - Nets reconnected; rerouted (stage, sign-off)
     - 53; 91, 117
   * - Worst setup at ss, hold at ff, before and after
     - +0.527 and +0.099 ns, unchanged
   * - Slack at ``u_regs.irq`` D, setup and hold
     - 16.977 to 16.540 ns, 0.330 to 0.306 ns
   * - Slack at the new register's D
     - 7.862 ns setup, 0.434 ns hold
   * - Cells and masks up to li1 against the start (own check)
     - 221,008 cell instances unchanged; li1, licon, via4 and met5 merge to
       the start's masks
   * - Directed test of the change (own check)
     - three rising edges of ``irq`` through two events and two clears,
       on the patched RTL; the released RTL gives one and fails

The command was then run once more on a clean checkout of commit
``4a87284`` with an empty build folder, so that it built the level itself
(``make eco_metal LEVEL=mdet THREADS=8``, 29 minutes on eight cores). The
level's ``final.def`` came out with the release's checksum, and the change
gave the same figures: 27 spares, 0 cells added, removed, resized or moved,
91 and 117 nets rerouted, setup +0.527 ns and hold +0.099 ns, the same
checks passed.

Sign-off of ``signoff/mdet_eco.toml`` judged the named checks and the
bench::

    PASS  bench        17 of 17 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL mdet_eco (not signed off): 11 passed; not run: lock, design, coverage, mutants, ...

The verdict is PARTIAL because ``--only`` leaves the other checks out, as
it must for a change: coverage and mutants judge the release's bench on the
release's RTL. Every run of the locked bench passes on the patched RTL and
on both patched netlists, because the bench samples ``irq`` three hclk
cycles after each write and the gap is over by then, so no run of it sees
the change. The directed test is what sees it.

Three runs on a trial layout of the same flow failed first, each at a check
that was right:

- The frozen check first held met1 to met4 and their vias, and failed 8
  items on the change's own wires. With li1 held it failed 45 items: the
  router writes a li1 pad under each new via on a cell pin. Those pads lie
  inside the pins' own li1 shapes, as a GDS comparison of the merged li1
  mask showed (0 polygons differ). The change's own mask check compares
  the merged li1 and licon masks, and was seen to fail on a GDS with one
  li1 square added (``FAIL li1: 1 polygons differ, 0.2500 um2``). The
  configuration first left li1 out of the held layers. It now holds li1
  again, and the 52 pads of the closing layout stand as an open item whose
  reason starts with ``tool:`` in ``signoff/pending``, because sign-off
  compares routed shapes and cannot see that a pad adds nothing to the
  mask. The frozen check therefore reads ``open``, with the mask check
  standing in for li1 (run with li1 held in :doc:`signoff_08_scan_capture`).
- Equivalence failed on ``u_regs.irq``. A cut point with the same simulated
  values as the needed net was the next state of ``irq_enable[1]``; the two
  differ only on a write to IRQ_ENABLE, which no random pattern hit. Cut
  points now need the same truth table where they have 22 sources or fewer.
- Electrical failed on slew (0.93 ns against 0.75 ns) on a cut net driven
  by an ``o21ai_0`` 35 um from its spare. The spare choice now estimates
  each net's slew and adds a spare repeater above 0.55 ns.

Not tried: a change of ``mdet_e4``, which has no change configuration; a new
register with a set; constant patch inputs; a second change on top of the
first. The one cut net matched by simulation alone rests on sign-off's
equivalence proof, which passed.
