Metal-only change: li1 pads of the frozen check
===============================================

Sign-off's frozen check holds li1 for the interrupt gap change
(``eco/irq_gap`` on the routed ``mdet``, start ``final.def``
``d61027bc34d325dd...``) and failed its li1 item with 52 ``L1M1_PR`` pads.
That item stands open in ``signoff/pending`` as a fault of the command. The
row may stay only while it is true and while attempts to meet the check
miss, so it was tried three ways on the change rebuilt from ``b147e69``.

The claim was checked first. Every pad that differs from the start (108 by
net and place) lies inside its pin's li1 shape, in the cells' LEF and GDS,
and the merged li1 mask equals the start's (``scripts/eco_masks.py``:
``PASS li1: 0 polygons differ``; licon, via4, met5 and all 221,008 cell
instances match as well). Most of the pads were not needed by the fix: the
stage destroyed the whole wire of each reconnected net, so the router chose
new ways into pins that kept their net, and it moved vias of other nets to
make room.

.. list-table::
   :header-rows: 1

   * - Pads that differ from the start, change of ``b147e69``
     - Count
     - A start via on that pin
   * - Nets of the start, pin kept its net
     - 29
     - yes, at another place
   * - Nets of the start, rewired spare inputs
     - 23
     - yes, 20 at the same place
   * - New nets
     - 56
     - 27 at the same place, 29 none or elsewhere (mostly spare outputs)

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Attempt
     - Why it could pass
     - li1 changes
     - Cause of the miss
   * - 1. ``signoff run signoff/mdet_eco.toml --only frozen`` with
       sign-off 1.6d on the change of ``b147e69``
     - The command was corrected after version 1.2
     - 52
     - The same comparison of routed shapes
   * - 2. The start given as a database, not as DEF (``start =`` an
       ``.odb`` of the same layout)
     - The start might then be read as merged shapes
     - 52
     - The router's own database cannot be read by sign-off (``incompatible
       database schema revision 0.139 > 0.129``); one written by OpenROAD
       from the start's DEF gave the same 52 items, since the comparison
       reads the same routed shapes
   * - 3. The stage keeps the part of each reconnected net's wire that
       joins the pins that stay, and hands the via into a pin that changes
       net to its new net at the same place (commit ``5fb77b7``)
     - Pins that keep a via keep its li1 pad
     - 43
     - 27 pads are on spare outputs, which had no via in the start, and a
       pin is reached only through mcon; the others are vias that the
       router moves to make way

For attempt 3 the router was also tried with the untouched nets given
priority, with them held as dont_touch (48 left), and with moved wires put
back and routed again (three rounds, 54 to 68 wires moved each round).
None stopped the router moving other nets' vias, and none was kept. The
merged-mask check passed on every run. The item stays open with the
figure of attempt 3, which is the stage as committed.

.. list-table::
   :header-rows: 1

   * - Figure, drawn change
     - Wire destroyed (``b147e69``)
     - Wire trimmed (trial build)
   * - li1 changes (sign-off)
     - 52
     - 43
   * - Pads where the start had none, in nets of the start and in new nets
     - 32 and 29
     - 13 and 28
   * - Nets trimmed, vias handed to new nets
     - 0, 0
     - 26, 52
   * - Nets rerouted (stage, sign-off)
     - 91, 117
     - 89, 107
   * - Worst setup at ss, hold at ff
     - +0.527, +0.099 ns
     - +0.527, +0.099 ns
   * - ``u_regs.irq`` D setup and hold
     - 16.540, 0.306 ns
     - 16.529, 0.305 ns

The trial build pinned three cores and took 82 minutes; its stage log
reads ``eco: 53 nets touched, 26 trimmed to the pins that stay, 52 pin
vias moved with their pins, 0 routed anew``. Sign-off of the change gave 10
checks passed and frozen open on li1; the mask check and the directed test
passed. Across the trials the router moved 12 to 16 vias of other nets.
The trimming has no test of its own beyond the fallback to a new route,
the router's checks and sign-off's routing and LVS checks.
