First closing runs of release 1.5
=================================

The gated design was built and signed off from clean checkouts of commit
``9b6d8ad``: macro clock gates, 76 register bank gates and the sized clock
tree, with the released cores kept (``make signoff LEVEL=... THREADS=8``).
It met the power target of every level that finished, and it showed three
faults of the flow that the runs of earlier releases had not. Each is fixed
in a later commit, and each fix changes the layout of every level, so the
closing runs are to be repeated on the fixed flow. These runs close nothing.

Runs
----

``make signoff`` was first given ``SIGNOFF_FLAGS="--record --release"``.
The command refuses the pair (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so sign-off did
not run and the own checks went on alone. Sign-off was then run by itself
with ``--record`` in the same checkouts, which is what ``make signoff`` runs
before the own checks. The clock report of the own checks needs sign-off's
parasitics, so it failed in that first pass and was run again after
sign-off. An earlier start from ``851f720`` was stopped after 15 minutes,
before sign-off, when the sized tree was taken in.

Memory. With the sign-offs of ``mdet`` and ``mdet_m4`` in their routing and
DRC steps and the own checks of all three levels beside them, the sign-off
of ``mdet_e4`` reached 12.7 GiB of PSS 20 minutes in (``peak_memory.py``,
six timing runs of about 1.1 GiB and the command's own 5.5 GiB), and the
kernel ended it for want of memory after 25 minutes (``Out of memory:
Killed process ... (python3)``). It had been given a higher OOM score so
that the two older runs would survive. Both did, and ``mdet_e4`` was
started again once they were in DRC. Its second run peaked at 22.3 GiB of
PSS about 22 minutes in, in its routing check. So a 47 GB machine signs
off two levels at once, not three. The own checks of a level stayed under
4 GB (summed resident memory).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - ``mdet`` 1.4.1
     - ``mdet`` ``9b6d8ad``
     - ``mdet_m4`` 1.4.1
     - ``mdet_m4`` ``9b6d8ad``
     - ``mdet_e4`` 1.4.1
     - ``mdet_e4`` ``9b6d8ad``
   * - Verdict
     - PASS, 29
     - FAIL: electrical, 28 passed
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29
   * - ``power_mw`` (target)
     - 121.61
     - 100.15 (109.2)
     - 104.59
     - 87.73 (92.5)
     - 129.35
     - 109.46 (115.4)
   * - Macros, typical view
     - 11.58
     - 0.20
     - 8.36
     - 0.24
     - 11.58
     - 0.23
   * - Standard cells
     - 62.03
     - 51.95 (16% less)
     - 60.23
     - 51.48 (15% less)
     - 69.76
     - 61.23 (12% less)
   * - Flip-flops
     - 28.74
     - 21.66
     - 28.68
     - 21.63
     - 31.78
     - 25.03
   * - Clock buffers and inverters
     - 17.46
     - 14.00
     - 16.94
     - 14.28
     - 18.10
     - 15.03
   * - Clock gates
     - 1.70 (773)
     - 2.69 (1,201)
     - 1.67 (754)
     - 2.72 (1,217)
     - 1.69 (754)
     - 2.82 (1,232)
   * - Other logic
     - 14.13
     - 13.61
     - 12.95
     - 12.85
     - 18.18
     - 18.35
   * - Synthesized cells
     - 65,475
     - 63,884
     - 64,755
     - 63,216
     - 70,506
     - 70,068
   * - Setup at ss, worst hold (ns)
     - +0.527, +0.099
     - +0.684, +0.104
     - +0.497, +0.125
     - +0.903, +0.117
     - +0.577, +0.125
     - +0.443, +0.079
   * - Insertion delay, skew (clock report, ns)
     - 3.162, 0.231
     - 3.192, 0.226
     - 2.970, 0.212
     - 3.039, 0.231
     - 3.162, 0.280
     - 3.353, 0.290
   * - Sign-off's skew (scan_clk in shift mode, ns)
     - 0.202
     - 0.271
     - 0.206
     - 0.220
     - 0.211
     - 0.613
   * - Clock pin slew at tt (ps)
     - 118.6
     - 121.6
     - 129.0
     - 117.5
     - 126.5
     - 119.2
   * - Spare groups, share of synthesized area
     - 82, 1.49%
     - 82, 1.51%
     - 82, 1.50%
     - 82, 1.53%
     - 82, 1.38%
     - 82, 1.38%
   * - Own checks
     - 7 of 7
     - 7 of 7 with the clock report run again
     - 7 of 7
     - 6 of 7: single-gate changes 23 of 24
     - 7 of 7 (2 changes proved redundant)
     - 5 of 7, 6 with the clock report run again: single-gate changes 21 of 24
   * - Drop-in comparison with 1.4.1
     -
     - die and macros equal, 116 pins and both fences moved
     -
     - die, macros and fences equal, 157 pins moved
     -
     - die and macros equal, 151 pins and both fences moved

The power by class is sign-off's per-instance power summed by cell kind
(flip-flops, clock buffers and inverters, clock gates, the rest). Standard
cell power fell by 12 to 16%, and the macros' clock power by 8.1 to
11.4 mW, so ``power_mw`` is 8.3%, 5.2% and 5.1% under the targets of
``mdet``, ``mdet_m4`` and ``mdet_e4``.

``make power_report`` came after these runs and was run on the ``mdet`` and
``mdet_m4`` builds, and then ``mdet_e4``'s, with their sign-off
parasitics, from the checkout of ``0620d35`` with ``-o`` on ``final.odb``,
so that no stage was redone. Its standard cell totals equal sign-off's
(51.947, 51.480 and 61.228 mW). Against release 1.4.1
(record "Power baseline of release 1.4.1"), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - ``mdet`` 1.4.1
     - ``mdet`` ``9b6d8ad``
     - ``mdet_m4`` 1.4.1
     - ``mdet_m4`` ``9b6d8ad``
     - ``mdet_e4`` 1.4.1
     - ``mdet_e4`` ``9b6d8ad``
   * - core_clk tree, all levels
     - 16.16 (6 levels)
     - 12.52 (5 levels)
     - 15.04
     - 12.52
     - 16.47
     - 13.58
   * - Clock gates
     - 1.70
     - 2.69
     - 1.67
     - 2.72
     - 1.70
     - 2.83
   * - Register clock pins
     - 24.74
     - 17.70
     - 24.71
     - 17.66
     - 26.87
     - 19.87
   * - Other register power
     - 4.00
     - 3.96
     - 3.97
     - 3.97
     - 4.91
     - 5.16
   * - Logic
     - 15.10
     - 14.77
     - 14.50
     - 14.30
     - 19.48
     - 19.43

The tree of ``mdet`` now has 267 ``clkbuf_8``, 86 ``clkbuf_16``, 140
``clkinv_4``, 33 ``clkinv_8`` and 27 ``clkinv_16`` on core_clk, where
release 1.4.1 had 465 ``clkbuf_16`` and 11 ``clkinv_16``. ``mdet_m4``'s has
344 ``clkbuf_8``, 49 ``clkbuf_16``, 88 ``clkinv_8``, 38 ``clkinv_16`` and 8
smaller cells.

``mdet_e4``'s tree reached 3.353 ns at its latest sink in the clock report,
inside the 3.5 ns limit and 0.003 ns over the 3.35 ns aim, and sign-off's
skew figure, the spread of scan_clk in shift mode, came to 0.613 ns. The
limit of 0.6 ns applies to core_clk in functional mode, where the clock
report gives 0.290 ns, and the shift-mode ports keep their 1.2 ns budget
(sign-off's port skew 0.442 ns), but the figure has grown from 0.211 ns
with the gated registers, as the review's finding P3 expected. Its own
checks left the single-gate change check at 21 of 24: faults 8
(``u_bit_min._09476_``) and 16 (``g_eval[0].u_eval.u_slice_im._0796_``)
were caught by no run, and fault 12 (``u_bit_min._09604_``) by the scan
capture run only.

Faults and their fixes
----------------------

Slew after routing (``mdet``). A ``buf_4`` that repair had put in front of
15 tap muxes passed on its global route and came out of detailed routing at
0.912 ns against 0.75 ns, 17 pins over in both modes. The router's own
report after detailed routing showed it too, and no stage repaired it.
Commit ``e0136d4`` repairs slew, load and fanout on the extracted wires at
the end of the detailed route stage, reroutes the changed nets and fails on
any pin left over. On this build's global route the stage found the same 17
pins, changed 2 nets and left none, with 0 routing violations and setup and
hold unchanged at every corner.

Pins and fences (``mdet``, ``mdet_m4``). Keeping the core kept the die and
the macros, but the west fence follows its cells' area, and the pin placer
places each interface from the netlist, so the register interface moved
by up to 58 um in ``mdet`` and most pins of ``mdet_m4`` moved. Commit
``e4bc7cf`` sets each level's released fence size and takes every signal
pin's shape from the level's release 1.4.1 DEF (``scripts/keep_pins.py``).
The floorplan stage of all three levels on the gated netlists then gives
the released die, macros, regions and 192 signal pins exactly. For
``mdet_m4``, though, global placement then left 13 members of the register
block and 65 of the west region outside their fences, which the floorplan
check fails (seen first in a CI run of ``e4bc7cf``, then in a build of its
own). Release 1.4.1 placed its own netlist with the same pins and fences
without a stray. The level places its pins with the pin placer again until
the cause is found, so its drop-in stays open.

Single-gate change (``mdet_m4``). Fault 11 of the draw,
``u_detector.u_bit_min._06148_`` (``inv_4``, input A inverted), is caught
by the scan capture run only. It is not listed as redundant, so the check
fails. The bit minimums' RTL is unchanged, but their cells came out of a
new synthesis, so the draw is new. The inverter selects the fourth sorted
element, which holds the unused lane with an all-ones metric at three
evaluators, so the change reaches no LLR. Commit ``493d543`` proves this
on the RTL (``make formal_unused_lane``) and on a copy of this build's
routed netlist (``formal_unused_lane_netlist``), and lists the change, after
which ``gate_faults.py`` judged fault 11 redundant on that copy. The other
23 changes of the draw were caught by bench runs in the closing run. The
check was not run again in full.

Not run
-------

``signoff run --release`` and ``make eco_metal`` were not run on these
builds, because the fixes above change every layout. The figures in ``runs/signoff.csv`` were written in the closing
checkouts only, and the file is not updated until the repeated runs.
