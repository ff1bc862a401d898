Power report: baseline of release 1.4.1
=======================================

``make power_report`` splits the workload power of a routed layout by class,
by level of the clock tree and by unit. It runs the bench's workload test on
the routed netlist ``final.v`` with the kit's cell models in the four-state
simulator, and a module bound into the testbench
(``tests/power/mdet_power_trace.sv``) dumps the nets of the block and the
pins of its cells. The dump of the whole run is about 6.6 GB, so it is
never written: it streams through a pipe into ``scripts/saif_from_vcd.c``,
which the target compiles and which writes SAIF (toggle count and time at
each value of every pin). A timing session at tt_025C_1v80 then reads the
typical views of the cells and the macro, ``final.def``, the parasitics
that sign-off extracts at tt (``SIGNOFF_OUT/parasitics/tt_025C_1v80.spef``),
the functional constraints with propagated clocks and the SAIF, and takes
the power of every cell. ``scripts/power_report.py`` writes the tables to
``build/LEVEL/power_report/report.txt`` and fails on a missing input, a
failed or incomplete bench run, more than 0.5% of pins without workload
activity, any loaded net without parasitics, a register that no clock
reaches, or a missing section.

Register clock-pin power is taken in a second pass of the same session.
Every pin of each register but its clock pin is set to zero toggles, and the
internal power left is the clock pin's at the simulated clock rate. The
kit's clock-pin internal power of the flip-flops has no state condition, so
the duty of the stopped pins does not change it. Other register power is
the rest: data pins, output switching and leakage.

The tree is walked from each clock pin. The root is the single chain of
cells from the pin (the clock mux, the trunk and, where it has one load,
the first buffer of the built tree), and each level below counts one more
buffer or inverter. The leaf clock gates are a class of their own, and the
registers behind them are counted as gated.

Runs
----

The report ran on the routed layouts of the closing builds of release 1.4.1
(``final.def`` sha256 ``d61027bc...``, ``c19e581b...`` and
``a2339c7b...``, as recorded), from a clone at ``0f4f4ef`` with the report's
files added, one level at a time:

.. code-block:: sh

   make power_report LEVEL=mdet THREADS=4 BUILD=<release build>/mdet \
       SIGNOFF_OUT=<release build>/signoff/mdet -o <release build>/mdet/final.odb

``-o`` keeps make from redoing the layout. The layout stamps of the clone
equal those of the builds at ``THREADS=8``, with which they were made, and
differ at ``THREADS=4`` only by the thread count in the key, which would
otherwise start every stage again.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole target
     - Simulation and conversion
     - Pins with workload activity
     - Bench
   * - ``mdet``
     - 408 s
     - 373 s
     - 297,641 of 297,641
     - ``BENCH PASS``, 43 cycles a symbol
   * - ``mdet_e4``
     - 383 s
     - 342 s
     - all
     - ``BENCH PASS``, 32 cycles a symbol
   * - ``mdet_m4``
     - 281 s
     - 261 s
     - all
     - ``BENCH PASS``, 43 cycles a symbol

The machine was shared with other runs at the time. A second run of ``mdet_m4`` with the final
converter wrote the same report in 252 s. No loaded net lacked
parasitics; the drivers without them (1,630 on ``mdet``) drive no load:
spare outputs, the unused read port of each macro and unused inputs.

Power by class
--------------

Workload power in mW at tt_025C_1v80, from ``report.txt`` of each level.

.. list-table::
   :header-rows: 1

   * - Class
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - core_clk root
     - 0.087
     - 0.149
     - 0.083
   * - core_clk level 1
     - 0.125
     - 0.086
     - 0.071
   * - core_clk level 2
     - 0.132
     - 0.264
     - 0.269
   * - core_clk level 3
     - 0.379
     - 0.661
     - 0.714
   * - core_clk level 4
     - 2.392
     - 3.119
     - 2.924
   * - core_clk level 5
     - 5.289
     - 12.186
     - 10.981
   * - core_clk level 6
     - 7.757
     -
     -
   * - hclk tree
     - 0.332
     - 0.341
     - 0.346
   * - clock gates
     - 1.699
     - 1.695
     - 1.666
   * - register clock pins
     - 24.742
     - 26.867
     - 24.708
   * - other register power
     - 3.995
     - 4.911
     - 3.970
   * - logic
     - 15.095
     - 19.480
     - 14.498
   * - standard cells
     - 62.024
     - 69.759
     - 60.230
   * - macros, typical view (estimate)
     - 11.584
     - 11.584
     - 8.357
   * - total
     - 73.608
     - 81.343
     - 68.587

The core_clk tree takes 16.16, 16.47 and 15.04 mW, and with the clock gates
and the register clock pins the clock network is 69.2%, 65.0% and 69.3% of
the standard-cell power. A register that sees every core_clk edge draws
about 3.0 uW at its clock pin (``u_detector.u_track``: 1,128 registers,
3.378 mW). The registers split as follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - core_clk, every edge
     - 7,975
     - 8,677
     - 7,965
   * - core_clk, behind a clock gate
     - 3,392
     - 3,392
     - 3,272
   * - hclk
     - 244
     - 244
     - 244

The scan clock's path to the two muxes (delay cells and buffers) draws
nothing on the workload, and tap, decap, fill and diode cells together
draw under 1 uW.

Clock tree by level and by size
-------------------------------

Cells of the core_clk tree, the sinks that each level drives directly, and
the level's power in mW.

.. list-table::
   :header-rows: 1

   * - Level
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - root
     - mux2_8, clkbuf_16, clkinv_16
     - mux2_8, clkbuf_16, 2 clkinv_16
     - mux2_8, clkbuf_16
   * - 1
     - 2 clkinv_8, 1 clkinv_16
     - 2 clkinv_16
     - 1 clkinv_16, 1 clkinv_4
   * - 2
     - 3 clkbuf_16, 1 clkinv_16
     - 4 clkinv_16
     - 4 clkinv_16
   * - 3
     - 4 clkinv_16, 2 clkinv_8, 1 clkinv_4
     - 11 clkinv_16, 1 clkinv_8
     - 10 clkinv_16, 1 clkinv_8
   * - 4
     - 48 clkbuf_16, 4 clkinv_16, 1 clkinv_8; 607 gates; 2.392
     - 42 clkinv_16; 752 gates; 3.119
     - 43 clkinv_16; 749 gates; 2.924
   * - 5
     - 160 clkbuf_16; 166 gates, 2 macros, 2,238 registers; 5.289
     - 417 clkbuf_16; 2 gates, 8 macros, 8,677 registers; 12.186
     - 366 clkbuf_16; 5 gates, 4 macros, 7,965 registers; 10.981
   * - 6
     - 253 clkbuf_16; 6 macros, 5,737 registers; 7.757
     -
     -

.. list-table::
   :header-rows: 1

   * - core_clk tree cells
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - clkbuf_16
     - 465, 15.205 mW, 32.7 uW a cell, fanout 19.6
     - 418, 12.209 mW, 29.2 uW, fanout 20.8
     - 367, 11.031 mW, 30.1 uW, fanout 21.7
   * - clkinv_16
     - 11, 0.732 mW
     - 61, 4.193 mW
     - 58, 3.922 mW
   * - clkinv_8
     - 5, 0.175 mW
     - 1, 0.033 mW
     - 1, 0.042 mW
   * - clkinv_4
     - 1, 0.019 mW
     -
     - 1, 0.014 mW
   * - mux2_8
     - 1, 0.029 mW
     - 1, 0.030 mW
     - 1, 0.033 mW
   * - sdlclkp_4, sdlclkp_1 (gates)
     - 763 and 10, 1.699 mW, 4.4 registers a gate
     - 744 and 10, 1.695 mW
     - 747 and 7, 1.666 mW

Every leaf is a clkbuf_16. In ``mdet`` the leaves stand at levels 4 to 6,
because the tree's branches reach the west region and the macros in
different depths, and level 6 alone takes 7.76 mW.

Top units
---------

The largest units of ``mdet`` (mW). The tree counts apart, and repair
buffers without hierarchy count with the cell whose output they carry.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (every edge)
     - Clock pins
     - Other register
     - Gates
     - Logic
     - Total
   * - core_clk tree
     -
     -
     -
     -
     -
     - 16.160
   * - ``u_detector.u_track``
     - 1,128 (1,128)
     - 3.378
     - 0.175
     -
     - 1.583
     - 5.136
   * - ``u_detector.g_eval[2].u_eval``
     - 692 (692)
     - 2.063
     - 0.558
     -
     - 1.947
     - 4.568
   * - ``u_detector.g_eval[0].u_eval``
     - 692 (692)
     - 2.063
     - 0.535
     -
     - 1.923
     - 4.520
   * - ``u_detector.g_eval[1].u_eval``
     - 692 (692)
     - 2.063
     - 0.530
     -
     - 1.905
     - 4.498
   * - ``u_detector.u_bit_min``
     - 842 (842)
     - 2.517
     - 0.396
     -
     - 1.337
     - 4.250
   * - ``u_equalizer.g_stream[1].u_lane``
     - 529 (529)
     - 1.579
     - 0.402
     -
     - 1.493
     - 3.474
   * - ``u_equalizer.u_taps``
     - 1,872 (144)
     - 0.536
     - 0.477
     - 1.024
     - 1.338
     - 3.375
   * - ``u_equalizer.g_stream[0].u_lane``
     - 529 (529)
     - 1.579
     - 0.400
     -
     - 1.289
     - 3.268
   * - ``u_detector.u_qr``
     - 1,150 (526)
     - 1.580
     - 0.006
     - 0.266
     - 0.053
     - 1.905
   * - ``u_equalizer.g_stream[0].u_pn_track``
     - 518 (518)
     - 1.599
     - 0.032
     -
     - 0.223
     - 1.854
   * - each ``u_sob.u_bankN``
     - 32 (2)
     - 0.008
     - 0.000
     - 0.008 to 0.013
     - 0.002
     - 1.46 to 1.47, of which 1.448 macro

``mdet_e4`` and ``mdet_m4`` order the same way: the channel tracker first
(5.52 and 5.07 mW), then each evaluator and the bit minimums (4.4 to 4.7
mW), the taps and the lanes (3.3 to 3.8 mW). The full tables are in each
level's ``report.txt``.

Comparison with sign-off
------------------------

Sign-off's per-instance power of the same builds (``power/instances.tsv``,
its own simulation of the workload) against this report, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, standard cells
     - This report
     - Sign-off, all cells and macros
     - This report
     - Sign-off ``power_mw``
   * - ``mdet``
     - 62.028
     - 62.024 (-0.01%)
     - 73.612
     - 73.608
     - 121.61
   * - ``mdet_e4``
     - 69.763
     - 69.759 (-0.01%)
     - 81.347
     - 81.343
     - 129.35
   * - ``mdet_m4``
     - 60.234
     - 60.230 (-0.01%)
     - 68.590
     - 68.587
     - 104.59

Sign-off's ``power_mw`` is its listing total plus the power that the limits
count for the macros (eight times 6 mW, and four times 9 mW for
``mdet_m4``), so the report's total plus that allowance gives it within
5 uW. No level differs by more than 0.01%, and every class agrees to 2 uW
when sign-off's cells are put in the report's classes. The 4 uW left is
spread over 50,000 to 59,000 cells, with no cell over 0.03 uW: this report's run
starts the registers without reset unknown and counts no toggle until they
are loaded, where sign-off's starts them at random values, and this session
times the nets with the constraints' input drivers and propagated clocks.
A split by cell name that counts every clkbuf and clkinv cell as the clock
tree gives 17.46 mW on ``mdet``: 1,948 such cells (1.00 mW) drive data nets
after repair, and this report counts them as logic.

Checks seen to fail
-------------------

- ``SIGNOFF_OUT`` pointed at a folder without sign-off's parasitics:
  ``power_report: missing parasitics .../parasitics/tt_025C_1v80.spef, which
  sign-off extracts`` and ``power_report: FAIL`` before the simulation
  started.
- The activity of ``mdet_e4``'s netlist on ``mdet``'s layout: the session
  annotated 179,446 of 297,641 pins, and the tables stopped with
  ``power_report: 118195 of 297641 pins (39.71%) have no workload activity,
  more than 0.50%`` and ``power_report: FAIL``.

Routes not taken
----------------

The compiled two-state build can trace SAIF itself, but with tracing it
reached 25 us of the 664 us workload in two minutes, where it runs the
whole workload without, about an hour a level. Verilator's own build of the
routed netlist with the kit's cell models and SAIF tracing took 27 minutes
to compile. The timer's ``read_vcd`` took 29.4 minutes on the 6.6 GB dump
and gave the same power as ``read_saif`` does in 5 s on the converted file.

Not checked
-----------

- Glitch power: the simulation has no cell delays, as sign-off's, so
  glitches are left out.
- Macro power rests on the typical view of each SRAM and is an estimate.
- The activity covers the whole workload run, with the 21 us of register
  set-up before the core is enabled (3% of the run), as sign-off's does.
- No hold share of the registers is measured: the report counts the
  registers that see every edge and their power, not how often each bank
  loads.
- Only the typical corner is reported.
- ``make power_report`` was not run on a build that make made in the same
  clone, only on the release builds with ``-o``, so its dependence on
  ``final.odb`` through the layout stamps was not exercised. CI does not
  run it.
