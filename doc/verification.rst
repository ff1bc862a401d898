Verification
============

The top-level testbench (``tb/mdet_tb.sv``, module ``mdet_tb``) checks the block from its ports alone. It was
written from the specification (:doc:`interface`, :doc:`equalizer` and :doc:`detector`) and compares every LLR word
with the bit-exact reference model. The design stands once, as ``dut``, with the default ``NUM_EVAL``. The bench
does not reach inside it, override parameters, use DPI or write files.

Test cases
----------

The model writes each case into ``tests/cases/SET/CASE/`` with ``model/gen_cases.py``. Set ``s32`` is for
``NUM_EVAL`` = 4 (S = 32) and ``s43`` for ``NUM_EVAL`` = 3 (S = 43). The bench skips blank lines and lines that
start with ``#``, such as the generator's title line.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Records (hexadecimal unless noted)
   * - ``setup.txt``
     - ``ADDR DATA``: register writes before the first sample (taps, CONFIG, then CTRL = ENABLE | APPLY)
   * - ``samples.txt``
     - ``DELTA DATA40``: the sample is driven DELTA ``core_clk`` cycles after the previous one
   * - ``events.txt``
     - ``SAMPLE ADDR DATA``: a register write issued while that sample is driven
   * - ``expect.txt``
     - ``LAST DATA30``: the expected LLR words in output order
   * - ``info.txt``
     - ``KEY VALUE`` in decimal: symbols, codewords, overruns, cycles_per_symbol, applied_codeword and bit errors

The bench polls STATUS after each write that sets CTRL.TAP_WRITE or CTRL.APPLY until the transfer has finished,
and starts the samples once CORE_ENABLED is 1.

Running the bench
-----------------

The sign-off command builds the bench with its own Verilator and runs it from the
repository's root once for each entry of the bench's ``plusargs`` in ``design.json``, with ``+period_ns`` added
last. Each run ends with the line ``BENCH PASS``, or ``BENCH FAIL`` with the number of errors. A watchdog ends a run
that has not finished after 6 ms of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, as in the table of runs below
   * - ``+set=SET``
     - Case set, ``s43`` by default
   * - ``+case=NAME``
     - Another case for the run
   * - ``+seed=N``
     - Seed of the bench's own random choices, 1 by default
   * - ``+period_ns=T``
     - ``core_clk`` period, 13.333 ns by default

``core_clk`` runs at ``+period_ns``. ``hclk`` runs at 20 ns with its first rising edge 7.29 ns after time 0, so the
edges of the two clocks are apart at the start and their phase then drifts slowly. In run both_resets the phase of
``hclk`` is chosen at random. ``scan_clk``, ``scan_en`` and ``scan_in`` stay at 0, and so does ``scan_mode`` except at the end of run ahb_reset. That run
changes ``scan_mode`` only while ``core_clk``, ``hclk`` and ``scan_clk`` are all low, so the clock muxes make no edge.

Both resets are asserted 0.5 ns after time 0, before any clock edge, and held for the minimum length of 187 ns.
``hresetn`` is always released 1 ns after a rising edge of ``hclk``, as the system releases it synchronously.
Inputs are driven 1 ns after the rising edge of their clock, and outputs are looked at on the falling edge, so no
access races a clock edge.

Sign-off runs the bench at each level's evaluator count. For ``mdet`` the default ``NUM_EVAL`` is 3 and the runs
use the ``s43`` cases. For ``mdet_e4`` the design description defines ``MDET_NUM_EVAL`` as 4 and adds ``+set=s32``
to every run, so the same twelve runs cover four evaluators (finding R1) without a parameter override in the
bench.

What every run checks
---------------------

- Every LLR word taken is compared bit for bit with ``expect.txt``, ``llr_last`` included, so ``llr_last`` is
  checked at every codeword end and the zero LLRs of skipped symbols are checked where they fall.
- A word that is not taken holds ``llr_valid``, ``llr_data`` and ``llr_last`` until it is.
- No more than two words are taken in any five cycles.
- ``llr_valid`` is 0 while ``core_rst_n`` is low.
- Every AHB-Lite transfer completes with ``hreadyout`` within 16 cycles and an OKAY response.
- STATUS shows the configuration sent (CONFIG_PENDING, or CORE_ENABLED equal to ENABLE) in the same read that
  first shows APPLY_BUSY at 0.
- OVERRUN_COUNT, OVERFLOW_COUNT and CODEWORD_COUNT match the case at the end of the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 36 26 12

   * - Run
     - Case
     - Drives
     - Checks
     - Covers
   * - workload
     - workload
     - 64-QAM on both streams for two codewords and a few symbols, on a changing channel, at the nominal rate
     - Prints ``FIGURE cycles_per_symbol N`` (the cycles between the two ``llr_last`` words over 512 symbol pairs,
       rounded), and N is at most 43 and equals S. Gives the activity for power
     - R2, S5
   * - streams
     - qpsk, mixed
     - QPSK on both streams for one codeword. Then the datapath is disabled, and 64-QAM on stream 0 with 16-QAM
       on stream 1 (10 LLRs a pair, so codewords end inside a pair) follows from a new set-up
     - Both streams bit-exact, and CODEWORD_COUNT adds up over both cases
     - S4
   * - detector
     - detector
     - Constructed symbols for the detector's minimums: two cases, three and two codewords, the datapath disabled
       and enabled between them, most of the fill skipped (see Directed detector case)
     - Bit-exact stream with the zero LLRs of skipped symbols, OVERRUN_COUNT, EVENTS.OVERRUN and APPLIED_CODEWORD 2
     -
   * - qam16
     - qam16
     - 16-QAM on both streams. The samples stop in codeword 0, the datapath is disabled and enabled again, and the
       case is replayed from its start
     - No word of the partial codeword is sent. The replay is bit-exact, so the sample count, phase loops, channel
       estimate and delay line restart cleanly
     - S2
   * - jitter
     - jitter
     - Symbols late and early by the slack and by one sample more, and a late burst, so that 11 symbols are skipped
     - Bit-exact stream with the zero LLRs of skipped symbols. OVERRUN_COUNT equals the case's overruns, EVENTS.OVERRUN
       and ``irq`` are set, and a W1C write clears both
     - R1, R4, R5, S3, S4
   * - backpressure
     - workload
     - Pass 1 drives the first two codewords with ``llr_ready`` low, then the datapath is disabled and enabled again.
       Pass 2 replays the whole case, with ``llr_ready`` low until sample 128 and random (60%) after it
     - The output is whole expected codewords in order: both codewords of pass 1, then codeword 1 of pass 2. Codeword 0
       of pass 2 is missing, because it started while both buffers held unread codewords. OVERFLOW_COUNT is 1,
       EVENTS.OVERFLOW and ``irq`` are set, and a W1C write clears both
     -
   * - modchange
     - modchange
     - 64-QAM on both streams, then in codeword 0 a CONFIG write and APPLY that switch stream 1 to 16-QAM
     - CONFIG_PENDING is 1 and APPLIED_CODEWORD 0 after the APPLY, APPLIED_CODEWORD is 1 at the end, and the stream is
       bit-exact
     - R8, S4
   * - core_reset
     - short
     - ``core_rst_n`` alone for 187 ns while samples arrive and codeword 0 leaves, STATUS reads during it, a STATUS
       read and a sample in the first cycle after it. Then the taps and configuration are loaded again and the case is
       replayed
     - STATUS.CORE_IN_RESET is seen with every core field 0, every transfer completes, no word is sent from the reset
       until the replay, the core comes back disabled with its counts at 0 and no event, and the replay is bit-exact
     - S6
   * - ahb_reset
     - short
     - ``hresetn`` alone for exactly 187 ns while samples arrive, with a write to IRQ_ENABLE inside it. In the first
       ``hclk`` cycle after it, a write to CONFIG and a read of CONFIG back to back. At the end, from the idle core,
       both resets for 187 ns while ``scan_mode`` is 1
     - The read returns the written value, the write inside the reset changed nothing, every register is at its reset
       value and ``irq`` is 0, the core stays enabled, and the stream is bit-exact. The resets in scan mode change no
       register, count or core state
     - R6
   * - both_resets
     - short
     - Starts from a random register state, set by its plusargs in ``design.json``. After the power-up reset, random register writes and
       APPLYs, random samples and random ``llr_ready`` for 2,000 to 6,000 cycles, then both resets together at a random
       time, an ID read in the first cycle after them, and the case
     - Every register holds its reset value after power-up and after the resets, and the case is bit-exact
     -
   * - apply_resets
     - short
     - From an enabled, idle core, an APPLY of the same configuration, and one reset placed in it: ``core_rst_n``
       every 13.9 ns, ``hresetn`` every ``hclk`` cycle (and 1, 5 and 9 ns after the write), both every 7.1 ns, from
       the write until 60 ns after the measured busy time. Then the case
     - No handshake hangs. After ``hresetn`` the core is still enabled (the configuration arrived whole or not at
       all, never cleared). After ``core_rst_n`` a configuration that arrived after the reset is loaded at once.
       After both, the core is disabled and CTRL and CONFIG are 0. APPLY is busy for at most 32 ``hclk`` cycles. The
       case is bit-exact afterwards
     - R7
   * - registers
     - short
     - Reset values, four patterns in every RW register, writes to read-only and unmapped addresses, byte and
       unaligned writes, a halfword read, a three-beat burst, a write held by another slave's wait states
       (``hready`` low), ENABLE without APPLY, the APPLIED event with each IRQ_ENABLE setting and W1C, and 48 tap
       writes while enabled. Then the case
     - Every register as the specification gives it, APPLY and TAP_WRITE busy in the cycle after the write, and a
       bit-exact case, which shows that the tap writes while enabled were dropped
     - S1

Directed detector case
----------------------

Run detector drives symbols that are built for the minimum and LLR unit and the candidate evaluators, which the
channel cases reach only by chance. ``model/detector_cases.py`` builds two cases, ``detector`` and
``detector_negative``, and ``model/gen_cases.py`` writes them with the others. The run plays the first, disables and
enables the datapath, and plays the second; each is compared word by word, and the codeword and overrun counts are
checked as they add up. The taps make z = 2 x[2n+1] + x[2n] on each stream's own antenna, so every integer z from
-1,533 to 1,533 can be sent, and the unused taps are written as 0. EQ_MU = 31 freezes the taps, PN_KP = PN_KI = 15
nearly stop the phase loops, and DET_MU = 3 lets the channel estimate follow the symbols.

The first case's symbols pass through a fixed channel whose columns are far from orthogonal, so r12 of both orderings
is about 0.9 after the first refresh and the sliced layer's error changes with the enumerated point; the real part
of r12 is positive. The second case's channel, ((1, -0.85 + 0.2j), (-0.6 - 0.15j, 0.6)), is ill-conditioned and gives
r12 a negative real part of more than one unit, so that an evaluator's shifted operand (8 r12 at level 7) passes
2**15 with that sign too, and candidates of one bit value often come within a few units of each other. The channel
estimate starts from the identity at each start and settles on the equivalent channel nearest to it, so the sign
can't be changed inside one case: a trial that let the channel drift from one sign to the other over a codeword's
fill ended with r12 turned by about 60 degrees and its real part still positive, the change taken up by a turn of
the decisions. Hence the second case.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Codeword
     - Streams 0, 1
     - LLR_SHIFT
     - Symbols
   * - detector 0
     - 16-QAM, 16-QAM
     - 4
     - 100 on the grid to train the channel estimate, 202 directed, 466 fill
   * - detector 1
     - QPSK, 64-QAM
     - 7
     - 201 directed, 567 fill
   * - detector 2
     - 64-QAM (MOD code 3), QPSK
     - 9
     - 200 directed, 568 fill
   * - detector_negative 0
     - 16-QAM, 16-QAM
     - 0
     - 100 on the grid, 102 directed, 566 fill
   * - detector_negative 1
     - 64-QAM, 64-QAM
     - 0
     - 200 directed, 312 fill

Each codeword ends on a symbol, so the next configuration, sent 32 symbols into the codeword, loads at the boundary.
The directed counts set where the changes land: the symbol ring of the channel tracker holds the settings of four
symbols by sequence number (processed symbols since the start, modulo 4), and the bit minimums read a finished
symbol's modulations from it while later symbols are already written. In each case one change switches stream 1
between 64-QAM and a smaller constellation on sequence number 1, so the ring holds both at once.
Directed symbols come at the nominal rate. A directed symbol moves each component of the transmitted point (four in
five symbols) or of the received point: onto a decision boundary or within a quarter grid unit of one, within half a
grid unit of the point, anywhere, or to full scale. Fill symbols lie on the grid and arrive every 8 cycles, so most
of them are skipped. The three codewords take about 0.8 ms of simulated time.

The generator replays the detector model on the case and counts what the symbols reach. A minimum counts for a lane
only where replacing its candidate by the next best one of the same bit value changes the LLR, so that a fault that
loses the winner is seen at the port. Where equal metrics meet, the first candidate in number order wins, as the
specification's rule for the hard decision gives. The value of a minimum does not depend on that rule, but the
decision does, and it reaches the port through the channel update and the next refresh.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Item
     - Reached when
     - s43
     - s32
   * - lane_wins
     - For each enumerated modulation, ordering, bit slot, bit value and lane that holds such a candidate, the lane's
       candidate is the minimum
     - 136
     - 152
   * - sliced_decides
     - For each enumerated modulation, ordering, bit slot and bit value, the minimum is not the candidate with the
       least enumerated-layer error, so the sliced layer decides it
     - 48
     - 48
   * - slice_index
     - Every lane's winning candidate has every sliced level index of every sliced modulation
     - 66
     - 88
   * - llr_clamped
     - Every LLR slot of both streams clamps at +15 and at -15
     - 24
     - 24
   * - llr_limit
     - Each stream has the raw values -16, -15, 15 and 16 before the clamp
     - 8
     - 8
   * - metric_saturated, error_clamped
     - Every lane has a metric above 65,535 and an error term clamped high and low
     - 9
     - 12
   * - decision_order, decision_tie
     - The hard decision comes from each ordering, and a tie with another decision falls in one issue cycle, across
       cycles of one ordering and across the orderings
     - 5
     - 5
   * - ring_change (both cases)
     - Stream 1 changes between 64-QAM and a smaller constellation on sequence number 1
     - 1 + 1
     - 1 + 1
   * - wide_level_sum (both cases)
     - For each lane that evaluates a level of 7 of an enumerated 64-QAM, a winning candidate as in lane_wins whose
       shifted operand (r12 real part times 8) reaches 2**15: positive r12 in the first case, negative in the second
     - 3 + 3
     - 2 + 2

The first case must reach every item of the list, the second its ring change and wide level sums. Both count a
further item, minimum_close, without requiring it: at LLR shift 0, a cycle's least metric of a bit value differs
from the minimum so far only in the three low bits, and the LLR shows which of the two the comparison took. The
second case reaches 3 (s43) and 5 (s32) of the 80 possible (32 in its 16-QAM codeword, 48 in its 64-QAM one); the first, whose shifts are 4 and more, none. A trial
that built the first codeword of the first case at shift 2 reached none of its 32, because two such metrics must
agree to the unit while the phase loops move z at the detector by up to about 80 from the value that the samples
give, so the stimulus can't place it; the close comparisons that are reached come from the ill-conditioned channel.

``model/gen_cases.py`` writes a case only when every required item is reached, and otherwise lists the missing items and
exits with an error. ``python3 model/detector_cases.py`` prints the counts. The generator also checks that the stream
is the same whether an APPLY reaches the core 1 or 2,000 cycles after its sample. A first version of the case sent
the configuration right at the start of a codeword, just after the fill, and its APPLY raced the boundary: the model
loaded it with 40 cycles of latency, the RTL a few cycles sooner, and the streams differed. When the second case
was added, its events were written before its first sample, because the bench's count of driven samples still held
the first case's total; the bench now resets the count when it starts a case's samples.

Gate changes
~~~~~~~~~~~~

``make gate_faults`` changes single gates of the sky130 netlist in the bit minimums (``u_detector.u_bit_min``) and
the evaluators (``u_detector.g_eval[*].u_eval``) and runs the workload and detector runs on each changed netlist in
the four-state simulator, through the simulation front end of tools/. It draws 24 combinational cells, half in each
part, from a seed, and lists them in ``faults.txt`` of its work folder. A cell takes the dual function with the same
inputs (and and or, nand and nor, xor and xnor, AND-OR-invert and OR-AND-invert), or, where no such cell exists, one
of its inputs inverted. Both runs must first pass on the unchanged netlist. The script fails when a change is caught
by no run, or when it cannot run. You call it with options to change the netlist, runs, count or seed::

   scripts/gate_faults.py build/mdet/final.v --runs workload,detector --count 24 --seed 1

On the routed netlist of the release build of ``00a39a9`` (seed 1; 5,330 cells drawn from in the bit minimums,
13,540 in the evaluators) the single directed case of that release left three changes uncaught, and the script
failed. Each was traced through its cone in the netlist to the condition that shows it:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - Condition that shows it
     - Stimulus that now reaches it
   * - bit minimum ``_06553_``, ``o22ai`` to ``a22oi``
     - The comparator of the running minimum of ordering 0, slot 2, bit value 1 takes the wrong side where the
       two metrics agree in bits 15 to 3 (and in one pattern of bits 4 and 3): a later cycle's smaller metric is
       dropped. Seen only where the LLR is not clamped at a shift that shows a few units.
     - detector_negative: ill-conditioned channel, LLR shift 0; one word of the run differs
   * - bit minimum ``_06417_``, ``o22a`` to ``a22o``
     - The read of the symbol ring for stream 1's modulation mixes entries 0 and 1 (and, at sequence numbers 2
       and 3, entries 0 to 3) where they differ in being 64-QAM: the finished symbol gets the other's LLR width,
       hold time and decision levels.
     - Both cases: a change of stream 1 between 64-QAM and a smaller constellation on sequence number 1; the
       release case's changes landed on 0 and 3
   * - evaluator 2 ``_4623_``, ``a22oi`` to ``o22ai``
     - A carry into bits 15 to 19 of the level sum r12 re x level im + r12 im x level re is wrong where the real
       part of r12 is -4,096 or less and the level is 7 (the operand 8 r12 passes -2**15). The release case's
       r12 had a positive real part only.
     - detector_negative: real part of r12 down to about -4,500, 64-QAM enumerated in both orderings

After the second case was added (commit ``fa6fe9d``, RTL and netlist unchanged) the script was run again on the
same routed netlist with seed 1 and passed: every one of the 24 changes is caught, 19 by run workload and 23 by run
detector. One change in evaluator 0's slicer (``_0907_``, ``o21ai`` to ``a21oi``) is caught by the workload alone.
The three faults were first emulated in the model (the netlist cone of each gate evaluated with the kit's Liberty
functions), which predicted the one-word miss of the first; the gate-level runs gave the same. The change of the
comparator is caught by one word only, through a near-tie that the ill-conditioned channel gives, not one that was
placed; a changed seed or channel can lose it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, netlist of ``00a39a9``
     - Bit minimums
     - Evaluators
     - Result
   * - workload, detector (one case, release 1.0)
     - 10 of 12
     - 11 of 12
     - fail
   * - workload
     - 9 of 12
     - 10 of 12
     - n/a
   * - workload, detector (two cases)
     - 12 of 12
     - 12 of 12
     - pass

On the full-rate grade the draw is made from the grade's own routed netlist. The first draw on it (the layout of
``690398f``, seed 1) left one change uncaught: evaluator 0's ``_4363_``, ``o22ai`` to ``a22oi``, the multiplexer of
bit 16 of ``s5_scaled_re >>> slice_shift`` in the error of the sliced layer. It takes bit 16 of r11 times the
sliced level where bit 17 is due, and so shows only with a 16-QAM sliced layer at level 3 and r11 above 21,845, a
channel gain above 5.3, which no case near unit gain gives. The third directed case ``detector_strong`` reaches it:
16-QAM on both streams through a channel whose first column has a gain of 5.5 (r11 about 22,500) and whose second
gives r12 about 0.8 r11, with only the points sent whose z stays in range, over four codewords at LLR shift 12.
The channel grows from the identity over 2,000 symbols, so that the estimate follows it with its own decisions; a
ramp of 320 symbols left it near a third of the gain. The generator refuses the case unless a winning candidate
whose r11 times level reaches 2**16 changes an LLR in every evaluator and in both parts. The case has one
configuration and no events, so the locked bench plays it in its stream run, as ``+test=qpsk
+case=detector_strong``, and the script adds that run for the ``s32`` set; the runs of ``mdet`` are unchanged.
The change alone then fails that run with 218 wrong words, the 218 that the model predicted, and the whole draw
passes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, routed netlist of ``mdet_e4``
     - Caught
     - Of 24
     - Result
   * - workload
     - 20
     - 24
     - n/a
   * - detector
     - 23
     - 24
     - n/a
   * - qpsk with case detector_strong
     - 19
     - 24
     - n/a
   * - all three
     - 24
     - 24
     - pass

The layout of release 1.3 repairs and buffers differently, so the same seed draws other cells from the grade's
routed netlist (commit ``c563c1a``), and four of the new draw's changes were caught by no run: two multiplexers of
the bit minimums' sorting network (``_09588_`` and ``_09192_``, ``a22o`` to ``o22a``), a bit-minimum ``a21oi``
(``_07188_``) and evaluator 0's ``_4364_`` (``and2`` to ``or2``). Nine other bench runs caught none of them. The
evaluator change alters the sliced layer's error only where the signs of v and of r11 times the sliced level
differ. The slicer gives the level the sign of v, so that happens only where r11 is 0, a column of the channel
estimate faded to about 2**-12 of unit gain. The fourth directed case ``detector_faded`` steers the first column of
the estimate to zero and holds it there for 608 symbols (64-QAM on both streams, DET_MU 1, LLR shift 0), and the
generator refuses the case unless every lane has a winning candidate with r11 at 0 and a negative sliced error. It
plays as ``+test=qpsk +case=detector_faded`` and catches ``_07188_`` and ``_4364_``; the change alone fails it with
51 wrong words, as the model predicted.

The two sorting-network changes remain for the bench. Each swaps the inputs of a multiplexer for the ``valid`` bit
of ``t2_element[1]`` and the ``order`` bit of ``t2_element[0]``, so it shows only where the two elements differ in
that bit. With four evaluators every issue cycle holds four candidates of one ordering, all valid or all unused,
because evaluator e takes candidate t NUM_EVAL + e in cycle t and each ordering's point count (4, 16 or 64) is a
multiple of four (:doc:`detector`, Candidates), and the unit test ``tests/unit/candidate`` checks that schedule. At
three evaluators the unused fourth lane differs in ``valid``, which is why the same cells can matter in ``mdet``.

``make formal_lanes`` proves this on the RTL by k-induction (SymbiYosys with Yices). The wrapper in
``tests/formal/bit_min_lanes`` holds the detector with every input free, tracking and QR cut out so that their
outputs are free in every cycle, and every register starting at any value. At four evaluators the two ``valid``
inputs are equal from 11 edges after any start (the issue register, nine evaluator stages and T1) and the two
``order`` inputs from one edge, and no sorted element is used before 14 edges after a reset. The same properties
fail at three evaluators (steps 11 and 1) and at bounds one edge lower, as they must. ``make formal_lanes_netlist``
proves the same on the routed netlists: it cuts the cone of the four T1 registers (297 cells on ``mdet_e4``) with the
kit's Liberty functions, and also fails at three evaluators and with ``scan_en`` left free. The netlist trace shows
that each ``a22o`` is a multiplexer with complementary selects whose data pins are the T1 registers' outputs, and an
``o22a`` on equal data gives the same output whatever the select. The two changes are therefore redundant in
functional operation and no bench run can catch them. The netlist proof also proves each listed change itself: with
the changed cell in place of the original, its output equals the original's from 11 edges after any start with
``scan_en`` at 0, and the same task run with ``scan_en`` free fails at step 11, as it must. Not proved by a tool: the
first 11 edges after a start, which rest on the RTL proof (no sorted element is used before 14 edges after a reset)
and on the netlist's equivalence with the RTL, and the design's own immediate assertions, which the proofs leave
out.

A structural test does see them. The last run of the script, ``scan_capture``, uses the scan capture bench
``tests/scan/mdet_scan_capture_tb.sv``. With ``scan_mode`` at 1, it shifts a random bit into each of the eight chains
for the longest chain's length, draws the functional inputs at random, takes one ``scan_clk`` edge with ``scan_en``
at 0 and shifts the response out while the next pattern goes in, for 32 patterns from seed 1 (about 20 s a run). The
unchanged netlist's response is the reference, and a changed netlist is caught where a bit that the reference has
at 0 or 1 differs. The reference must be complete and hold known bits, and the chain listing must agree with the
netlist, or the script fails. The scan run does not see the 180 flip-flops outside the chains (spares and
synchronizer stages), the outputs, which it does not strobe, or the SRAM contents, whose first reads are unknown.
It is seen to fail on a listing with a wrong chain length, one with a flop left out, a truncated or unknown
reference and a listing of the other level; an identical response or one that differs only where the reference is
unknown is not counted as caught.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, routed netlist of ``mdet_e4`` of ``c563c1a``
     - Caught
     - Of 24
     - Result
   * - workload
     - 19
     - 24
     - n/a
   * - detector
     - 20
     - 24
     - n/a
   * - qpsk with case detector_strong
     - 15
     - 24
     - n/a
   * - qpsk with case detector_faded
     - 20
     - 24
     - n/a
   * - the four bench runs
     - 22
     - 24
     - fail before the scan run
   * - scan_capture
     - 20
     - 24
     - n/a
   * - all five
     - 24
     - 24
     - pass

A change that only the scan run catches passes the check only when ``tests/formal/redundant_changes.txt`` lists
it for the level, with the same change, and names proofs (``formal_lanes``, ``formal_lanes_netlist``) that passed in
the same build: each proof deletes its pass file when it starts and writes it again only when every task passed,
with the sha256 of each file it read and each change it proved, and the netlist proof's pass must name the change on
the same routed netlist. ``make gate_faults`` therefore first runs the proofs that the list names for the level, so
``make signoff LEVEL=mdet_e4`` proves the two changes on its own routed netlist. Any other change seen by the scan
run alone fails the check, with a message that names it. On the routed ``mdet_e4`` of ``b147e69``'s inputs
(``final.def`` ``c19e581b``) the check passed 24 of 24, and it failed, each time naming the change, with the list
emptied, with one line removed, with the change text altered, with the proofs cut to the RTL proof, with the netlist
proof's pass file missing, with a pass proved on the placed instead of the routed netlist, and with a pass older than
an edit of the proof's script. Given two changes that are not redundant (an input of each ``a22o`` inverted), the
netlist proof failed at step 11 and wrote no pass file.

The scan run catches every change but four on each level, among them the two sorting-network changes, which it sees
in 15 and 20 of its 32 patterns. The four that it misses on ``mdet_e4`` (``_05979_``, ``_09384_``, ``_07188_`` and
``_4537_``) lie deep in comparators and saturation logic that random patterns rarely steer; bench runs catch them.
On ``mdet`` the workload catches 22, the detector run 24 and the scan run 20 of 24. The bench's reach into the
detector is the bench runs' count, which the script prints apart from the scan run's: 22 of 24 on ``mdet_e4``, with
the two left proved redundant, and 24 of 24 on ``mdet``.

The compact derivative's draw, from its own routed netlist (``final.def`` ``a2339c7b``, seed 1), left five changes
to the scan run or to no run with the workload and detector runs. None of them is redundant. Each was traced through
its cone in the netlist, and the two slicer cells were evaluated against their originals over every pair of the
multiplier's inputs (2**14 estimates by 2**12 reciprocals), which also showed the unchanged cone equal to the RTL's
product for every pair:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - Condition that shows it
     - Stimulus that reaches it
   * - bit minimum ``_06461_``, ``o21ai_0`` input A1 inverted
     - Bit 2 of the output hold count. The change adds 4 cycles of hold to a pair with both streams in 16-QAM or
       64-QAM, and takes 4 off where stream 0 is QPSK and stream 1 is not. A QPSK pair in the slot right after any
       other pair has its minimums done one cycle after the earlier pair's hold ends, so 4 more cycles drop the
       earlier pair's LLRs. With one configuration the longer hold always fits.
     - detector_weak, second codeword: QPSK on both streams from the first pair after a 16-QAM codeword, at the
       nominal rate
   * - bit minimum ``_08476_``, ``o221ai_1`` to ``a221oi_1``
     - The comparator of the running minimum of ordering 1, slot 2, bit value 0 takes a later, larger metric where
       the two agree in bits 15 to 7 and bits 6 and 5 step from 01 to 10, or rise while bits 4 to 0 fall. The LLR
       shows it only at a shift that keeps a few units of such a difference.
     - detector_weak, first codeword: 16-QAM through the first detector channel at 0.09 of its gain, LLR shift 5
   * - evaluator 2 ``u_slice_re._0709_``, ``o221ai_1`` to ``a221oi_1``
     - A cell of the low partial product, which recodes reciprocal bits 1 and 2 against estimate bits 4 and 5. The
       slice index falls by one level where the coarse estimate is 0 and reciprocal bit 2 is 1 (2,048 pairs in
       each modulation), and at a few products 22 to 62 above a threshold.
     - detector_edges: r11 near 4,100 (reciprocal near 255), sliced estimates placed on the zero threshold
   * - evaluator 0 ``u_slice_re._0805_``, ``maj3_1`` input C inverted
     - A carry of the low partial products' adder tree. The slice index changes only for products 1 to 16 under a
       threshold (255 x 257 = 65,535, for example), so only in 16-QAM and 64-QAM slicing, and only at
       reciprocals for which such a product exists.
     - detector_edges: products placed 1 to 16 under a threshold
   * - evaluator 0 ``_5159_``, ``o22ai_1`` to ``a22oi_1``
     - Not traced further
     - The stream run of detector_strong, which the S = 43 runs did not include

The cases are stream cases of one configuration, except ``detector_weak``, whose second codeword changes the
constellation and so plays in the modchange run (``+test=modchange +case=detector_weak``). The generator refuses
``detector_weak`` unless a near, larger least metric changes an LLR in every 16-QAM bit slot and value (16 items)
and a QPSK pair follows a 16-QAM pair in the next slot, and refuses ``detector_edges`` unless every lane and part has
a sliced estimate on the zero threshold and a product 1 to 16 under a threshold where the other level changes an LLR
(12 items). With a unit-gain channel ``detector_weak`` misses 16 of its 17 items, and with 16-QAM and QPSK as the
second pair it misses the pair item. The S = 43 runs of the script then were workload, detector, the stream runs of
``detector_strong`` and ``detector_edges``, the modchange run of ``detector_weak`` and the scan run, each of
which passes on the unchanged netlists of ``mdet`` and ``mdet_m4``. The derivative's draw then passes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, routed netlist of ``mdet_m4`` (``f1788be``)
     - Caught
     - Of 24
     - Result
   * - workload
     - 17
     - 24
     - n/a
   * - detector
     - 19
     - 24
     - n/a
   * - qpsk with case detector_strong
     - 16
     - 24
     - n/a
   * - qpsk with case detector_edges
     - 19
     - 24
     - n/a
   * - modchange with case detector_weak
     - 19
     - 24
     - n/a
   * - the five bench runs
     - 24
     - 24
     - pass
   * - scan_capture
     - 19
     - 24
     - n/a

The build with gated clocks (``9b6d8ad``) routes a new netlist of ``mdet_m4``, and the same seed draws one change
that only the scan run catches: bit minimum ``_06148_``, an ``inv_4`` with input A inverted. Its input is true where
``t3_element[3]`` is the first sorted element that is valid, of ordering 0 and has bit 1 in slot 2, and its output
selects against that element in ``cycle_minimum[0][2][1]``. Each of its 13 loads is an ``o221ai`` that ORs the
inverter's output with one metric bit of ``t3_element[3]``, so the change shows only where that metric bit is 0. At
three evaluators the fourth lane is unused, with metric 0xffff and lane 3. This is the largest key of the sort, so
no compare moves it and ``t3_element[3]`` holds it from the third edge after any start. Its metric bits are all 1,
and the change is redundant in functional operation. The scan run loads random values into those registers and
sees the change in 13 of its 32 patterns. At four evaluators the fourth lane carries candidates, and the same cell
would matter.

``make formal_unused_lane`` proves this on the RTL of the bit minimums with every input free. At three evaluators
``t3_element[3]`` holds the unused lane's metric, lane, valid and order bits from three edges after any start, and
no sorted element is used before three edges after a reset. The proof fails at four evaluators (step 3) and with
either bound one edge off (steps 2 and 4). ``make formal_unused_lane_netlist`` reads the level's routed netlist and
every change listed for the level with its name. It cuts out the changed cell, its loads and their input cones with
the kit's Liberty functions. The registers of the fourth lane through T1 to T3 keep their logic, and every other
register is free. It then proves that each load of the changed copy gives its original's output from three edges
after any start with ``scan_en`` at 0. For ``_06148_`` the cone holds 334 cells with 53 registers kept. The same task
fails with ``scan_en`` free (step 3) and one edge earlier (step 2), as it must. Given a change that is not redundant
(input B1 of the load ``_06152_`` inverted), the proof fails at step 3, and given a change outside the fourth lane's
cone (``_06345_``) it refuses to cut a cone. It writes no pass file in either case. Not proved by a tool: the first
three edges after a start, which rest on the RTL proof and on the netlist's equivalence with the RTL.

On that build's routed netlist the bench runs catch 23 of the 24 changes, and the scan run 21. With the change
listed and both proofs passed on a copy of the netlist (sha256 ``ba0aa6df``), the script judged ``_06148_`` alone
(``--only``) and passed: every bench run passes on it, the scan run catches it, and the netlist proof's pass names
it on that netlist. The same run fails with the line taken out of the list and with the pass files missing. On the
placed netlist the cell is an ``inv_1``, so the proof refuses the listed change there.

Release 1.5 routes a new netlist of every level, and the same seed draws other cells. On ``mdet_e4`` the bench
runs catch all 24 changes, so the level lists no change. On ``mdet`` and ``mdet_m4`` five changes were caught by no
bench run. Each was traced through its cone in the routed netlist, and the cone was evaluated with the kit's cell
functions beside its changed copy over the inputs that the cone reads (for the slicer cell, every coarse estimate
against every low six bits of the reciprocal):

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Change
     - Condition that shows it
     - Stimulus or proof
   * - ``mdet`` bit minimum ``_10126_``, ``nor2_1`` to ``nand2_1``
     - The upper clamp of stream 1's LLR in slot 4 (64-QAM) fails where the shifted difference is 2,048 to 2,062
       (LLR shift 0 to 4) or 1,024 to 1,038 (shifts 1, 3 and 5). The LLR then takes the difference's low four
       bits instead of 15.
     - detector_margins: differences placed on bit 11 alone at LLR shift 3, in every stream and slot
   * - ``mdet`` bit minimum ``_09309_``, ``a22o_1`` to ``o22a_1``
     - Bit 1 of the lane field of ``t2_element[2]``, whose data inputs are 1 and 0 in function, so the change
       inverts it. The stage-3 comparator reads the lane only below the metric, so at most two elements of equal
       metric trade places in ``t3_element[1]`` and ``[2]``. Every running minimum takes the same metric
       whichever comes first, and ``best`` reads ``t3_element[0]`` alone. Redundant in functional operation.
     - ``formal_tie_lane_netlist``
   * - ``mdet_m4`` bit minimum ``_09254_``, ``nor2_1`` to ``nand2_1``
     - The running minimum of ordering 1, slot 4, bit value 1 keeps its value where a later cycle's least metric
       is smaller and agrees with it in bits 15 to 4.
     - detector_faint: 64-QAM at a tenth of the first detector channel's gain, LLR shift 3
   * - ``mdet_m4`` bit minimum ``_08494_``, ``o221ai_1`` to ``a221oi_1``
     - A cell of the stage-2 comparator of ``t1_element[1]`` against ``t1_element[3]``, which at three
       evaluators holds the unused lane from one edge after any start. Redundant in functional operation.
     - ``formal_unused_lane``, ``formal_unused_lane_netlist``
   * - ``mdet_m4`` evaluator 0 ``u_slice_re._0654_``, ``a22oi_1`` to ``o22ai_1``
     - A cell of the low partial product of the real slicer multiplier. Taking (coarse estimate bits 6:5,
       reciprocal bits 2:1), the change adds 128 to the product at (00, 00), (00, 01), (01, 10) and (10, 11), and
       takes 128 off at (01, 11) and (10, 10). The slice index moves by one level where the product lies that
       close to a threshold. At the reciprocal of 255 of detector_edges, every product within 128 under a
       threshold has estimate bits 6:5 of 00 or 11.
     - detector_margins: reciprocal mostly 250, products placed 17 to 128 under a threshold

Two directed stream cases of 64-QAM at LLR shift 3 reach the three changes that are not redundant, and the S = 43
runs gain their stream runs, ``+test=qpsk +case=detector_margins`` and ``+test=qpsk +case=detector_faint``.
``detector_margins`` goes through the channel of ``detector_edges`` with 2% more gain, so that the reciprocal of
r11 is 250 in most symbols, and no product comes within 16 of a threshold. After a warm-up of 128 symbols every
fourth symbol places, in turn, a sliced estimate on the zero threshold, a product 17 to 128 under a threshold, or
an LLR whose shifted difference has bit 11 as its only bit above bit 3. The generator refuses the case unless
every lane and part has both kinds of edge where the other level changes an LLR or the hard decision, and every
stream and slot has the clamp bit (24 items). ``detector_faint`` needs no placement. Its weak channel keeps the
metrics small, so that successive least metrics of a bit value often agree above bit 4, and the generator refuses
it unless every ordering, 64-QAM slot and bit value has a later, smaller least metric that agrees with the running
minimum in bits 15 to 4 and changes the LLR if dropped (24 items). Each case's run passes on the RTL of ``mdet``
and ``mdet_m4`` and on their unchanged routed netlists. Judged alone, ``_10126_`` fails the margins run with 14
wrong LLR words, ``_0654_`` with 34 and ``_09254_`` fails the faint run with 81.

The two redundant changes are listed in ``tests/formal/redundant_changes.txt``. The unused-lane netlist proof
finds each listed change's least settling depth from one to three edges. It requires a counterexample one edge
earlier and with ``scan_en`` free, so ``_06148_`` settles at 3 as before and ``_08494_`` at 1.
``make formal_tie_lane_netlist`` reads the level's routed netlist and cuts out two copies, as routed and with the
change, of the changed cell and of every stage-2 and stage-3 register of the sort that the change reaches on a
data pin (``t2_element[2][15]`` and 46 registers of ``t3_element[1]`` and ``[2]`` on ``mdet``), with the logic from
them to the next registers. The other registers of those stages keep their logic and are shared, and every other
register is free in every cycle. The proof shows by k-induction that the next state of each of the 400 other
registers that the copies reach is the same in both copies from one edge after any start, with ``scan_en`` at 0.
It fails, as it must, with the bound at 0 and with ``scan_en`` free. Started in one state, the copies must agree
from the first edge and their stage-3 registers must differ at step 2, which shows that the change reaches them.
The two long tasks take about two and a half minutes each. Given an inverted input of a stage-3 comparator cell,
or a changed multiplexer of a ``t2_element[1]`` metric bit, the proof fails and writes no pass file.

The bench runs then catch 23 of 24 on each level and the two others are proved, so the draws pass:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs, routed netlists of ``8b88d14``
     - ``mdet``
     - ``mdet_m4``
     - Of
   * - workload
     - 19
     - 17
     - 24
   * - detector
     - 21
     - 20
     - 24
   * - qpsk with case detector_strong
     - 17
     - 16
     - 24
   * - qpsk with case detector_edges
     - 21
     - 18
     - 24
   * - modchange with case detector_weak
     - 21
     - 16
     - 24
   * - qpsk with case detector_margins
     - 19
     - 17
     - 24
   * - qpsk with case detector_faint
     - 22
     - 19
     - 24
   * - the seven bench runs
     - 23
     - 23
     - 24
   * - scan_capture
     - 22
     - 20
     - 24
   * - proved redundant
     - 1
     - 1
     - n/a

Results
-------

Before the default changed from 4 to 3 evaluators, every run passed at ``NUM_EVAL`` = 4 with the ``s32`` cases
(``FIGURE cycles_per_symbol 32``), and every run passed at ``NUM_EVAL`` = 3 with the ``s43`` cases
(``FIGURE cycles_per_symbol 43``). With runs streams and detector in place of qpsk and mixed, the twelve runs took 6 to
10 s of processor time together in Verilator, 0.7 s of it in run detector. The bench is seen to fail on a bad input:
one flipped bit in an expected word fails the run at that word, and a wrong overrun count in ``info.txt`` fails run
jitter.

Sign-off's mutants check caught 29 of 30 drawn mutants and 18 of 20 in control logic before run detector and the
scan-mode step of run ahb_reset, and 30 of 30 and 18 of 20 after them. The new step catches ``scan_mode`` stuck at 0
in the bus reset. With the second detector case (sign-off's lock, design, bench, coverage and mutants checks on
``fa6fe9d``) the figures are the same: 30 of 30 and 18 of 20, lines 99.3% and branches 98.2%, and the bench check,
twelve runs and their build, took 16 to 29 s. Two mutants in the channel tracker stay, because no legal input
reaches them; the ill-conditioned channel of the second case does not change that:

- ``!dp_start`` stuck at 1 in ``snapshot_valid``. A start is loaded only when the descriptor queue is empty, that is
  after the LLRs of the last symbol left at 50 + S cycles, while that symbol's channel update begins at 50 + N
  cycles or, behind a running update, by cycle 63, so the start never falls in the cycle that takes the snapshot.
- ``done_step[1:0] == 2'd3`` stuck at 1 above the saturation of a rotated value. It also writes the partial sums of
  the first three products, but a partial sum of a unit-norm column stays below 28,400 and never saturates, and the
  last product overwrites the value before any evaluator reads it.

On ``mdet_e4`` the same draw, at four evaluators, caught 29 of 30 and 18 of 20 (96.7% and 90%, lines 99.3% and
branches 98.7%). The two tracker mutants above survive there too. The third survivor is the QPSK case of the point
count of stream 0 stuck at 0 in the candidate generator of evaluator 3 (``u_detector.u_issue.g_lane[3]``). It makes
that evaluator issue candidates beyond the symbol's count whose points repeat QPSK points already evaluated, so the
bit minimums and every output stay the same, and no bench run can see it. The unit test
``tests/unit/candidate`` checks the enumeration itself for every pair of modulations at three and four evaluators,
with each point of each ordering issued exactly once by the evaluator and cycle that :doc:`detector` gives, and it
fails on this change. Sign-off counts only the bench's runs, so the mutant stays a survivor there.

Not checked here: the scan ports, which the scan shift simulation covers, and the netlists, which the sign-off
command runs through the same bench.
