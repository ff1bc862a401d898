IHP reference comparison
========================

The block shipped on IHP SG13G2, and the IHP reference netlist is synthesized from the same RTL with the IHP
wrappers (``rtl/ihp/``). It is not laid out. The port is complete only when the reference and the signed-off
sky130 netlist give bit-identical LLR streams on the sustained workload. ``scripts/compare_ihp.sh`` checks this.

IHP reference synthesis
-----------------------

You synthesize the reference and time it at IHP's slow corner with:

.. code-block:: sh

   make ihp ihp_report

``make ihp`` writes the netlist ``$BUILD/ihp/synth.v``. ``make ihp_report`` times it with ``flow/ihp_timing.tcl``
in the place-and-route tool, once in each mode, and writes ``$BUILD/ihp/timing.rpt`` (the two parts are
``timing_func.rpt`` and ``timing_shift.rpt``). The script reads the standard cells' slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C``) and the SRAM's own slow view (``RM_IHPSG13_1P_256x32_c2_bm_bist`` at
``slow_1p08V_125C``), both named in the IHP kit views that ``flow/kit.tcl`` writes. Clocks are ideal and no net has
wire capacitance, so the figures describe the netlist as synthesis leaves it. The target fails when the script
stops, when a constraint warns or matches nothing, when one of the eight nets of highest fan-out shows wire
capacitance, or when a mode's report lacks one of its sections (Size, Wrapper cells, Setup, Worst paths and High
fan-out nets).

Constraints
~~~~~~~~~~~

The reference is timed with the same constraint files as sky130, ``constraints/mdet_func.sdc`` and
``constraints/mdet_shift.sdc``, which both source ``constraints/mdet_common.sdc``. Only the cell names differ. The
common file picks its driving cells and SRAM name by the Tcl variable ``mdet_kit``, which the IHP synthesis and the
timing script set to ``ihp-sg13g2``. Every input is then driven by ``sg13g2_buf_4``, and the 10% derate that sky130
puts on its SRAM is left out, because that derate stands in for the slow view that only IHP has. The clocks,
uncertainties, derates, port delays, loads, slew limit, case analysis and the bounds on ``core_rst_n`` and on the
crossings apply unchanged, and no line is dropped. The script captures what each file prints and stops on any
warning or unmatched name, so a constraint that cannot apply on IHP fails the report instead of being skipped. With
``mdet_kit`` set to sky130, for example, the run stops at ``set_driving_cell`` on ``sky130_fd_sc_hd__clkbuf_4``.

Shift mode reads without a miss, but the IHP netlist has no scan chains, because scan is inserted only in the
sky130 layout, and ``scan_out`` is tied to 0. It therefore times the functional paths on ``scan_clk`` through the
clock muxes and is given for completeness.

Results
~~~~~~~

The figures come from the RTL, constraints and synthesis scripts of commit ``c9441a8``, built with ``make
BUILD=build/h5 THREADS=4 ihp ihp_report``. Slacks are setup slacks at ``slow_1p08V_125C``. The clock gates are
counted among the standard cells, and areas are the Liberty areas.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - Value
   * - Standard cells
     - 90,187, of them 78 clock gates
   * - SRAM macros
     - 8
   * - Flip-flops
     - 11,447
   * - Standard cell area
     - 1,300,898 um2
   * - SRAM area
     - 395,908 um2
   * - Total area
     - 1,696,806 um2
   * - Worst setup slack, functional mode
     - -4.140 ns, recovery at the reset pins of the core_clk domain
   * - TNS, functional mode
     - -2,230.468 ns over 543 endpoints
   * - Worst slack by group, functional mode
     - core_clk +2.990 ns, hclk +8.450 ns, crossings and ``core_rst_n`` bound +11.707 ns, recovery -4.140 ns
   * - Worst setup slack, shift mode
     - +13.330 ns (``core_rst_n`` bound), +20.357 ns on ``scan_clk``, TNS 0

The wrappers in ``rtl/ihp/`` instantiate the following cells. The slacks are those of the functional mode into
the cells (setup, recovery or clock gating check) and out of them. The clock muxes lie on the ideal clock paths, so
no data path meets them.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 12 12 12

   * - Wrapper
     - Cell
     - Instances
     - Area (um2)
     - Slack in (ns)
     - Slack out (ns)
   * - ``mdet_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 8
     - 395,908
     - +12.022
     - +7.348
   * - ``mdet_clock_gate``
     - ``sg13g2_slgcp_1``
     - 78
     - 2,405.9
     - +10.616
     - none
   * - ``mdet_clock_mux``
     - ``sg13g2_mux2_2``
     - 2
     - 39.9
     - none
     - none
   * - ``mdet_sync``
     - ``sg13g2_dfrbp_1``, two in each
     - 16
     - 841.9
     - -4.140
     - -4.140

Every failing endpoint lies on one net. The core reset (the synchronizer's output ORed with ``scan_mode``) is a
single ``sg13g2_or2_1`` that drives 543 reset pins, 2.890 pF without any wire. They are 541 flops of the core_clk
domain and the two ``hclk`` flops of the synchronizer that shows the core reset on the bus side. The gate's output
slew is 17.9 ns and its delay 13.2 ns, which leaves the recovery checks 4.140 ns short, and 3.740 ns short on the
two ``hclk`` flops under the bound on the crossings. Synthesis leaves such nets to the buffering of layout, which
the reference never gets. The sky130 netlist gets its buffers there, and its timing is reported by sign-off. Every
data path of the reference meets, with 2.990 ns to spare on core_clk. The synthesis report's own estimate
(``synth_results.txt``, -2.318 ns) differs, because it models wires by fan-out and adds a 10% derate for layout.

OpenROAD 26Q2, run on the same script, gave the same cells, worst slack and 543 failing endpoints. It counts the two
``hclk`` flops in the group of the crossings rather than of the recovery checks, and sums the TNS to -2,230.367 ns.

The reference of the full-rate grade is synthesized from the same RTL with ``MDET_NUM_EVAL`` = 4 (``make ihp
ihp_report LEVEL=mdet_e4``). The figures come from the closing build of commit ``79198d6``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``mdet``
     - ``mdet_e4``
   * - Standard cells
     - 90,187
     - 97,686
   * - Flip-flops
     - 11,447
     - 12,149
   * - Standard cell area
     - 1,300,898 um2
     - 1,401,549 um2
   * - Worst slack on core_clk, functional mode
     - +2.990 ns
     - +2.981 ns
   * - Worst slack on hclk, functional mode
     - +8.450 ns
     - +8.290 ns
   * - Recovery at the core reset pins
     - -4.140 ns, 543 endpoints
     - -4.140 ns, 543 endpoints
   * - Worst setup slack, shift mode
     - +13.330 ns
     - +13.330 ns

The grade's reference has the same unbuffered core reset net, a single ``sg13g2_or2_1`` driving 543 pins, and
misses recovery by the same 4.140 ns, since the fourth evaluator adds no register with a reset. Every data path
meets.

Running the comparison
----------------------

You build the two netlists and then run the script from the repository's root:

.. code-block:: sh

   make ihp synth place
   scripts/compare_ihp.sh build/mdet/detail_place.v

The first argument is the sky130 netlist, and the second, optional one is the IHP netlist. Without arguments the
script takes ``final.v``, else ``detail_place.v``, else ``synth.v`` from ``$BUILD`` (``build/mdet``), and
``$BUILD/ihp/synth.v``. For sign-off you give it the routed netlist. The script prints each run's progress, a
table of results and a last line ``compare_ihp: PASS`` or ``compare_ihp: FAIL``. It exits with 0 only on a pass.
It also fails when it cannot run, for example on a missing netlist, cell model or case file, a netlist without
eight macros or of the other kit, a failed build or a time-out.

``make compare_ihp LEVEL=mdet_e4`` compares the grade's netlists on its own workload. The Makefile gives the
script the level's case set (``CASE_SET``, ``s43`` for ``mdet`` and ``s32`` for ``mdet_e4``), and the script
fails when it is unset or names no case folder.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variable
     - Default
     - Meaning
   * - ``COMPARE_MODES``
     - ``fourstate twostate``
     - Simulation modes to run
   * - ``COMPARE_WORK``
     - ``$BUILD/compare_ihp``
     - Folder of builds, logs and word lists
   * - ``COMPARE_JOBS``
     - 4
     - Threads of the simulator and of its build
   * - ``COMPARE_SEED``
     - 1
     - Seed of the random start state in two-state mode
   * - ``COMPARE_SECONDS``
     - 1800
     - Limit of each build and run

What is compared
----------------

Each netlist runs the workload run of the top-level testbench (``+test=workload``) with its kit's cell models and
SRAM model. The IHP side uses ``tb/models/ihp_cells.f``, which takes the sg13g2 cell and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` models from the installed PDK. The sky130 side uses
``tb/models/sky130_cells.f`` and ``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv``. The testbench holds the
scan inputs at 0. Every netlist is simulated twice:

- in four states from an unknown start, with the cells' timing paths and checks off
- compiled in two states from a random start of every register

Both go through the simulator front end in tools/.

The testbench compares every LLR word with ``expect.txt`` of the case and prints only summaries, so the module
``tests/ihp/mdet_llr_log.sv`` is bound into it. It prints each word that the testbench takes, with its index,
``llr_last``, data and ``core_clk`` cycle. The script then requires, for every run, ``BENCH PASS`` and exactly the
words of ``expect.txt``, and, in each mode, the same word list from both netlists. It also reports whether the
words left both netlists in the same cycles. That is expected, because each macro's read data is captured at the
rising edge after the read on both kits, but it is not part of the requirement.

Note that the comparison covers what the workload exercises and is no proof of equivalence. On the signed-off
netlist, 5 of 24 drawn single-gate changes in the bit minimums and evaluators left the workload's stream unchanged
and 3 of them also the detector run (``make gate_faults``, see :doc:`verification`). Equivalence of the sky130
netlists with the RTL is proven separately (``make equiv`` and sign-off's equiv and rtl checks).

Results
-------

The comparison ran in the own checks of the closing sign-off run, on a clean
checkout of commit ``00a39a9`` (``make signoff``). The netlists were the IHP
reference synthesis (``build/mdet/ihp/synth.v``) and the routed sky130 netlist
of the signed-off build (``build/mdet/final.v``), on the workload case
``tests/cases/s43/workload``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Run
     - Netlist
     - Words
     - Differ
     - Cycles a symbol
     - Time
   * - IHP, four states
     - ``ihp/synth.v``
     - 2,048
     - 0
     - 43
     - 9 s
   * - sky130, four states
     - ``final.v``
     - 2,048
     - 0
     - 43
     - 11 s
   * - IHP, two states
     - ``ihp/synth.v``
     - 2,048
     - 0
     - 43
     - 60 s
   * - sky130, two states
     - ``final.v``
     - 2,048
     - 0
     - 43
     - 30 s

In both modes the two netlists gave the same 2,048 LLR words, equal to the
case's ``expect.txt``, and every word left both netlists in the same cycle::

    compare_ihp: fourstate: the IHP and sky130 streams are identical, 2048 words
    compare_ihp: twostate: the IHP and sky130 streams are identical, 2048 words
    compare_ihp: PASS

The grade was compared in the own checks of its closing run, on a clean checkout of commit ``79198d6``: the IHP
reference with four evaluators against the routed ``build/mdet_e4/final.v`` on ``tests/cases/s32/workload``, 32
cycles a symbol.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Run (``mdet_e4``)
     - Netlist
     - Words
     - Differ
     - Cycles a symbol
     - Time
   * - IHP, four states
     - ``ihp/synth.v``
     - 2,048
     - 0
     - 32
     - 7 s
   * - sky130, four states
     - ``final.v``
     - 2,048
     - 0
     - 32
     - 9 s
   * - IHP, two states
     - ``ihp/synth.v``
     - 2,048
     - 0
     - 32
     - 60 s
   * - sky130, two states
     - ``final.v``
     - 2,048
     - 0
     - 32
     - 27 s

Both modes gave the same 2,048 LLR words from both netlists, equal to the case's ``expect.txt``.
