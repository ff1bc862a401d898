Closing runs of release 1.4
===========================

The closing runs were made on clean checkouts of commit ``b147e69``, each
with ``make signoff LEVEL=... THREADS=8 SIGNOFF_FLAGS=--record`` and the
build folder in a cache folder of its own, ``mdet`` and ``mdet_m4`` side by
side and ``mdet_e4`` after them. ``signoff run signoff/mdet_m4.toml -D
build=build/mdet_m4 --release --out build/signoff/release_mdet_m4 -j 4`` ran
on the derivative's build, and ``make eco_metal LEVEL=mdet`` on ``mdet``'s.

Released levels
---------------

The change to the RTL, the file lists, the constraints, the kit set-up and
the layout scripts left the released levels as they were (review finding
D1 in :doc:`../doc/design_review`):

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release 1.3.1
     - sha256, ``b147e69``
   * - ``build/mdet/synth.v``
     - ``63633e20a0ea7445...``
     - ``63633e20a0ea7445...``
   * - ``build/mdet_e4/synth.v``
     - ``466074e7687437cf...``
     - ``466074e7687437cf...`` (built at ``3670ea3``, same inputs)
   * - ``build/mdet/final.def``
     - ``d61027bc34d325dd...``
     - ``d61027bc34d325dd...``
   * - ``build/mdet_e4/final.def``
     - ``c19e581b...``
     - ``c19e581b...`` (the single-gate change work's build of the same inputs)

``mdet`` gave ``SIGNOFF PASS mdet: 29 passed`` (the record check stands
aside when ``--record`` writes the row) and the seven own checks passed
(``checks: level mdet, 7 passed, 0 failed``, gate changes 24 of 24). ``mdet_e4``
gave ``SIGNOFF PASS mdet_e4: 29 passed`` and ``checks: level mdet_e4, 7
passed, 0 failed``: its single-gate change step ran the RTL proof and the
netlist proof on its own routed netlist first (``PASS bit_min_lanes``,
``PASS bit_min_lanes netlist``), then caught 22 of 24 changes by the bench
runs and 20 by the scan run, and passed with ``_09588_`` and ``_09192_``
proved redundant on that netlist. The recorded figures of both levels did
not change, so ``runs/signoff.csv`` kept their rows.

Derivative
----------

::

    figures: bench_cycles_per_symbol=43 synth_cells=64755 die_area_um2=2.6781e+06
      core_area_um2=2.6061e+06 cell_area_um2=7.9312e+05 wire_length_um=2.9282e+06
      power_mw=104.59 period_ns=13.333 setup_slack_ns=0.49747 hold_slack_ns=0.12487
      timed_endpoints=47817 exceptions=10 excepted_endpoints=4566 die_aspect=2.1256
    SIGNOFF PASS mdet_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout is that of the level's first sign-off (``final.def``
``a2339c7be2562070...`` in both). The timing reports show the derated SRAM
read arc (D2): ``report_dcalc`` gives 0.39 ns from ``clk0`` to ``dout0[0]``
on the typical view, and the path through it at ss times the arc at
0.430 ns. Sign-off's sdc and slack checks passed on all three levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet``
     - ``mdet_m4``
   * - Die and core (um)
     - 2,511.48 x 1,266.64, core 2,491.36 x 1,245.76
     - 2,385.90 x 1,122.48, core 2,365.78 x 1,101.60
   * - Die area, aspect
     - 3,181,127 um2, 1.98
     - 2,678,125 um2, 2.13
   * - Utilization at the floorplan, placed
     - 44.98%, 53.7%
     - 44.9%, 53.1%
   * - Synthesized cells, placed cells
     - 65,475, 78,349
     - 64,755, 73,162
   * - Power on the workload, macros, clock (estimates)
     - 121.6, 59.6 mW
     - 104.6, 44.4, 17.1 mW
   * - core_clk insertion and skew (own script, ss)
     - 3.162 ns, 0.231 ns
     - 2.970 ns, 0.212 ns
   * - Setup and hold (worst of modes and corners)
     - +0.527 ns, +0.099 ns
     - +0.497 ns, +0.125 ns
   * - Static IR drop
     - 0.037%
     - 0.053%

Own checks of ``mdet_m4``: four-state outputs, floorplan and scan targets,
scan shift, clock report (2.970 ns, 0.212 ns), the LLR stream of the routed
netlist against ``mdet``'s IHP reference on the S = 43 workload (2,048 of
2,048 words, four and two states) and the IHP report passed. The
single-gate change check failed::

    gate_faults: bench runs catch 19 of 24 changes
    gate_faults: scan run catches 19 of 24 changes
    gate_faults: caught only by the scan run: fault 1 (u_detector.u_bit_min._06461_),
      fault 14 (u_detector.g_eval[2].u_eval.u_slice_re._0709_),
      fault 22 (u_detector.g_eval[0].u_eval.u_slice_re._0805_), fault 24 (u_detector.g_eval[0].u_eval._5159_)
    gate_faults: 1 of 24 changes are caught by no run, 4 problems with changes caught only by the scan run
    gate_faults: FAIL

The draw is made from the derivative's own routed netlist, whose cells
differ from ``mdet``'s, and the S = 43 set has only the workload and
detector runs. Fault 9 (``u_detector.u_bit_min._08476_``, ``o221ai_1`` to
``a221oi_1``) is caught by no run, and four are caught by the scan run
alone without a proof that they are redundant. A trial with the stream run
of the ``detector_strong`` case added (``--runs`` on the same netlist, those
five changes only) caught fault 24 and none of the other four, and the
``detector_negative`` case cannot be played as a stream run. The check
stands failed: the bench does not reach these cells at three evaluators on
this netlist, and whether any of them is redundant is not known. The
cases are locked, so a new directed case was not written.

The release run on the derivative's build passed, and ``make views
LEVEL=mdet_m4`` wrote the 19 hand-off views::

    SIGNOFF PASS mdet_m4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Metal-only change
-----------------

``make eco_metal LEVEL=mdet`` in the clean checkout of ``b147e69``, on the
closing build of ``mdet``, drew the change again (27 spares, no cell added,
removed or moved), passed its mask check (``PASS cells: 221008 instances in
the start, 0 removed, 0 added or moved``, li1, licon, via4 and met5 with 0
polygons differing) and its directed test, and wrote the changed block's
views (``eco_metal: 20 views written to build/eco/mdet/views``). Of its
sign-off, antenna, electrical, slack, equiv, clocks, routing and gatesim
had passed and frozen stood open on the li1 tool item when these notes were
written; DRC, LVS and the bench were still running and are not recorded
here. The same change with the same view step and sign-off configuration,
built on the tree of ``f1626aa`` (whose ``mdet`` inputs are the same), gave
``SIGNOFF PARTIAL mdet_eco (not signed off): 10 passed; open: frozen``,
with DRC, LVS, bench and the rest of its named checks passed.
