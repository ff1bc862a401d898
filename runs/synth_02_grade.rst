First synthesis of the full-rate grade
======================================

The grade ``mdet_e4`` was synthesized at commit ``cc572bf`` with
``make synth LEVEL=mdet_e4 THREADS=8``, which defines ``MDET_NUM_EVAL`` as 4
for the RTL. The released level was synthesized again from the same tree
with ``make synth LEVEL=mdet``, and once more from a clean checkout of the
released build commit ``c36771a``.

The released level is unchanged
-------------------------------

The top now takes the default of ``NUM_EVAL`` from a macro, which changes the
text of rtl/mdet.sv and so the synthesis input. The netlist did not change:
``build/mdet/synth.v`` of the new tree and of ``c36771a`` are byte-identical
(sha256 ``63633e20a0ea744562b2...``, 65,475 cells, 11,447 registers, 627,790
um2). The comparison was of the files themselves, so no equivalence proof
was needed. A whole sign-off run of ``mdet`` from the new tree gave SIGNOFF
PASS with 30 checks passed, the record among them (17 of 17).

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Trial, four evaluators (ca6c383)
     - ``mdet_e4`` (cc572bf)
     - ``mdet`` (cc572bf)
   * - Evaluators
     - 20,824
     - 20,885 (5,200 to 5,242 each)
     - 15,747
   * - Per-bit minimums
     - 6,148
     - 6,246
     - 6,225
   * - Channel tracker and QR
     - 13,679
     - 13,725
     - 13,630
   * - Lanes and phase trackers
     - 17,940
     - 17,954
     - 17,966
   * - Taps
     - 4,878
     - 4,905
     - 4,949
   * - Delay line
     - 1,990
     - 2,005
     - 2,002
   * - Scheduler
     - 940
     - 954
     - 964
   * - Buffer, registers, crossings, rest
     - 3,760
     - 3,832
     - 3,992
   * - Total cells
     - 70,159
     - 70,506
     - 65,475
   * - Registers
     - 12,149
     - 12,149
     - 11,447
   * - Standard-cell area
     - 0.671 mm2
     - 0.674 mm2 (674,394 um2)
     - 0.628 mm2

The grade is 0.5% above the trial, from the RTL changes between the trial
and the freeze, and under the ceiling of 76,000 synthesized cells. In the
released core it starts at 48.3% utilization by the plan's definition
(45.0% for ``mdet``).

Synthesis estimated the worst stage of the grade at 0.23 ns of spare time,
with wires and the tree counted (from a lane's product register into its
accumulator; 0.20 ns for ``mdet``, from a tracker bank into an evaluator's
slicing multiplier). Its ideal-clock report shows -5.38 ns on the tap
registers' update paths, where ``mdet`` shows -4.40 ns on the same
endpoints. Both close in layout (:doc:`signoff_06_grade`). The IHP
reference with four evaluators has 97,686 cells and 12,149 registers.
