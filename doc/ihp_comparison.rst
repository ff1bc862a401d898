IHP reference comparison
========================

The block shipped on IHP SG13G2, and the IHP reference netlist is synthesized from the same RTL with the IHP
wrappers (``rtl/ihp/``). It is not laid out. The port is complete only when the reference and the signed-off
sky130 netlist give bit-identical LLR streams on the sustained workload. ``scripts/compare_ihp.sh`` checks this.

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

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variable
     - Default
     - Meaning
   * - ``COMPARE_MODES``
     - ``fourstate twostate``
     - Simulation modes to run
   * - ``COMPARE_SET``
     - from ``NUM_EVAL``
     - Case set (``s43`` for the default of three evaluators)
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

- in four states from an unknown start, with the cells' timing paths and checks off (``SIM``)
- compiled in two states from a random start of every register (``SIM_VERILATE``)

The testbench compares every LLR word with ``expect.txt`` of the case and prints only summaries, so the module
``tests/ihp/mdet_llr_log.sv`` is bound into it. It prints each word that the testbench takes, with its index,
``llr_last``, data and ``core_clk`` cycle. The script then requires, for every run, ``BENCH PASS`` and exactly the
words of ``expect.txt``, and, in each mode, the same word list from both netlists. It also reports whether the
words left both netlists in the same cycles. That is expected, because each macro's read data is captured at the
rising edge after the read on both kits, but it is not part of the requirement.

Note that the comparison covers what the workload exercises and is no proof of equivalence. Three single-gate
changes in the sky130 bit minimums and one in an evaluator left the workload's stream unchanged, while changes in
the detector's channel tracker, in a lane and in the IHP bit minimums were found. Equivalence of the sky130
netlists with the RTL is proven separately (``make equiv``).

Results
-------

The comparison was run on the RTL, testbench and cases of commit ``05a1602``. The netlists were the IHP reference
synthesis (90,187 cells) and the sky130 netlist after detailed placement with the scan chains stitched (91,439
cells, 19,987 of them tap cells). Both gave the 2,048 words of the two codewords of ``tests/cases/s43/workload``,
identical in both modes and in the same cycles, at 43 cycles a symbol. The whole comparison took 1 minute 38
seconds.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Run
     - Netlist
     - Words
     - Differ
     - Time
     - Result
   * - IHP, four states
     - ``ihp/synth.v``
     - 2048
     - 0
     - 8 s
     - pass
   * - sky130, four states
     - ``detail_place.v``
     - 2048
     - 0
     - 8 s
     - pass
   * - IHP, two states
     - ``ihp/synth.v``
     - 2048
     - 0
     - 62 s
     - pass
   * - sky130, two states
     - ``detail_place.v``
     - 2048
     - 0
     - 20 s
     - pass

The times include the build of the two-state simulation. The script was also run on netlists with one gate
changed, and it failed on each of them. An ``a21oi`` turned into an ``o21ai`` in the IHP bit minimums changed 43
words, and a ``nand2`` turned into a ``nor2`` in the sky130 lane of stream 0 changed 237 words. In both modes the
testbench reported ``BENCH FAIL`` and the script listed the differing words.

The routed sky130 netlist has not been compared yet, because the build does not produce it yet. The comparison
must be repeated on that netlist for sign-off.
