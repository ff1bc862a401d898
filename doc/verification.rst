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

The sign-off command builds the bench with the simulator (Verilator, ``--binary --timing``) and runs it from the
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
``hclk`` is chosen at random. ``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in`` stay at 0.

Both resets are asserted 0.5 ns after time 0, before any clock edge, and held for the minimum length of 187 ns.
``hresetn`` is always released 1 ns after a rising edge of ``hclk``, as the system releases it synchronously.
Inputs are driven 1 ns after the rising edge of their clock, and outputs are looked at on the falling edge, so no
access races a clock edge.

The default ``NUM_EVAL`` is 3, so sign-off runs the bench with the ``s43`` cases.
``scripts/bench_num_eval4.sh`` runs the same runs with ``NUM_EVAL`` = 4 and ``+set=s32`` (finding R1). Because the
signed-off bench may not override parameters, the script builds a copy of the bench in ``build/bench_num_eval4/``
whose ``dut`` instance sets ``NUM_EVAL`` = 4. It takes the files, runs and period from ``design.json`` and the
simulator command from ``SIM_VERILATE``, which tools/ defines. It fails if any run fails.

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
   * - qpsk
     - qpsk
     - QPSK on both streams, one codeword
     - Bit-exact stream
     -
   * - qam16
     - qam16
     - 16-QAM on both streams. The samples stop in codeword 0, the datapath is disabled and enabled again, and the
       case is replayed from its start
     - No word of the partial codeword is sent. The replay is bit-exact, so the sample count, phase loops, channel
       estimate and delay line restart cleanly
     - S2
   * - mixed
     - mixed
     - 64-QAM on stream 0 and 16-QAM on stream 1, 10 LLRs a pair, so codewords end inside a pair
     - Bit-exact stream
     - S4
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
       ``hclk`` cycle after it, a write to CONFIG and a read of CONFIG back to back
     - The read returns the written value, the write inside the reset changed nothing, every register is at its reset
       value and ``irq`` is 0, the core stays enabled, and the stream is bit-exact
     - R6
   * - both_resets
     - short
     - Starts from a random state (``+verilator+rand+reset+2``). After the power-up reset, random register writes and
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

Results
-------

Before the default changed from 4 to 3 evaluators, every run passed at ``NUM_EVAL`` = 4 with the ``s32`` cases
(``FIGURE cycles_per_symbol 32``), and every run passed at ``NUM_EVAL`` = 3 with the ``s43`` cases
(``FIGURE cycles_per_symbol 43``). The twelve runs took 7 to 9 s of processor time together in Verilator. The bench
is seen to fail on a bad input: one flipped bit in an expected word fails the run at that word, and a wrong overrun
count in ``info.txt`` fails run jitter.

Not checked here: the scan ports, which the scan shift simulation covers, and the netlists, which the sign-off
command runs through the same bench.
