First synthesis and the evaluator count
=======================================

The first synthesis of the full RTL, with every unit and all eight macros,
ran at commit ``ca6c383`` with four candidate evaluators and again at the
next RTL commit with three. Both used the slow corner (ss_100C_1v60), the
13.333 ns clock and registers kept by name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - NUM_EVAL = 4
     - NUM_EVAL = 3
   * - Lanes and phase trackers (two streams)
     - 10,800
     - 17,940
     - 17,966
   * - Taps
     - 3,000
     - 4,878
     - 4,949
   * - Delay line
     - 2,300
     - 1,990
     - 2,002
   * - Scheduler
     - 500
     - 940
     - 964
   * - Evaluators
     - 11,200 / 8,400
     - 20,824
     - 15,747
   * - Per-bit minimums
     - 5,000
     - 6,148
     - 6,225
   * - Channel tracker and QR
     - 3,500
     - 13,679
     - 13,630
   * - Buffer, registers, crossings, rest
     - 3,000
     - 3,760
     - 3,992
   * - Total cells
     - 38,000
     - 70,159
     - 65,475
   * - Registers
     - 7,200
     - 12,149
     - 11,447
   * - Standard-cell area
     - 0.50 mm2
     - 0.671 mm2
     - 0.628 mm2

Both counts are far above the plan. The lanes carry four real 18 x 10
multipliers each plus the LMS update path, and the channel tracker and QR
unit are four times their estimate because of the complex multiply-accumulate
of the LMS update and the Newton iteration. Nothing was padded or cut.

Three evaluators come nearest the planned size, so the block is built with
``NUM_EVAL`` = 3. A symbol then takes 43 cycles, the slowest rate that the
specification accepts (20.9 Mb/s at 64-QAM on both streams). The bench passes
all twelve runs with three evaluators on the S = 43 cases and, through the
project script, with four on the S = 32 cases.

Synthesis estimated the worst stage at 0.20 ns of spare time with wires,
clock tree and port buffers included (three evaluators). The latest path runs
from the channel tracker's bank register into the imaginary slicing
multiplier of an evaluator.
