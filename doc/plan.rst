Plan
====

FUMITORY-MDET is the joint detector of a dual-antenna line-of-sight backhaul
modem. It separates the two streams of a 2x2 MIMO link and turns every
received symbol pair into 5-bit log-likelihood ratios (LLRs) for the LDPC
decoder. Complex 10-bit samples from both antennas, two per symbol, pass
through a fractionally spaced 2x2 equalizer and two phase-noise trackers, one
for each transmit oscillator. A max-log detector then evaluates the candidate
points of both streams jointly and writes the LLRs into eight SRAM macros,
from which they leave in code-bit order, six to a word, towards the decoder.
Software configures the block over AHB-Lite.

The block is one flat level named ``mdet`` in sky130_fd_sc_hd, clocked at
75 MHz. It holds about 65,500 standard cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. It is a port of the IHP SG13G2
design with the same function, clock and interfaces, and :doc:`port_note`
lists what the port changed. No unit is hardened as a partition, because the
flow and sign-off handle this size flat and a partition would only add
abstract views and an IR budget split between levels.

Ports and registers are specified in :doc:`interface`. The arithmetic of each
unit is in :doc:`equalizer` and :doc:`detector`, and :doc:`integration` says
what the chip around the block must provide.


Data flow
---------

Each valid sample on ``smp_data`` carries one complex T/2 sample of each
antenna. It is registered at the west edge and written into a 20-entry ring,
one ring for each antenna. Samples 2n and 2n+1 of both antennas form symbol
n.

Once both samples of a symbol are present and the previous symbol has been
handled, the scheduler starts the symbol's slot. Two equalizer lanes, one for
each output stream, each perform one complex multiply-accumulate a cycle over
two antennas and 12 taps. The sample read in a cycle is broadcast to both
lanes. The lane result y is rounded to 12 bits and derotated by the phase
tracker of its stream, which gives z. The tracker slices z, updates its
second-order loop and NCO, and rotates the decision error back for the LMS
update of the taps. That update is done in the following slot.

The detector tracks the residual 2x2 channel from its own hard decisions and
refreshes a QR factorization for both layer orderings every 64 symbols. For
each symbol it forms Q^H z for both orderings. Then NUM_EVAL candidate
evaluators enumerate every point of one layer, slice the other layer and
compute the metric. The per-bit minimums of the metric give one LLR for each
coded bit, which is b0 + b1 LLRs a pair, where b is 2, 4 or 6 for QPSK,
16-QAM or 64-QAM.

The soft-output buffer packs six LLRs into a 30-bit word and writes the words
of a codeword (6,144 LLRs, 1,024 words) in symbol order into one of two
buffers of four macros each. A complete codeword is read out in code-bit
order through a 32 x 32 word interleaver and sent east on ``llr_data`` under
valid/ready. The decoder therefore sees a codeword only after its last symbol
has been detected, about one codeword period after its first sample arrived.


Units
-----

The planned size is the first synthesis with three evaluators (slow corner,
registers kept by name), which replaced the first estimates. The first
estimates of 38,000 cells and 0.50 mm2 are kept in the last column for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - Unit
     - Function
     - Cells (plan)
     - First estimate
     - Reason for the difference
   * - ``mdet_cand_eval`` (3 copies)
     - One candidate of one ordering a cycle, nine pipeline stages. Each
       candidate carries the bank of the R set it reads.
     - 15,747
     - 8,400
     - Two complex slicing multipliers and the metric adders of every stage
       are wider than estimated
   * - ``mdet_bit_min``
     - 24 running minimums (2 orderings x 6 bits x bit value), each fed by
       every evaluator in a cycle, and the LLR from the two minimums of a bit
     - 6,225
     - 5,000
     - Saturating compare-and-select on every input
   * - ``mdet_det_track``, ``mdet_qr``
     - Residual channel tracking, Q^H z for both orderings, and the sequential
       QR unit with two banks of Q, R and 1/r11
     - 13,630
     - 3,500
     - The complex multiply-accumulate of the LMS update and the Newton
       iteration of the reciprocal
   * - ``mdet_eq_lane`` (2 copies), ``mdet_pn_track`` (2 copies)
     - Complex multiply-accumulate of one output stream and the LMS tap
       update. Derotator, slicer, phase detector, proportional-integral loop,
       16-bit NCO and the rotator of the error
     - 17,966
     - 10,800
     - Four real 18 x 10 multipliers in each lane plus the LMS update path
   * - ``mdet_eq_taps``
     - 4 sub-filters x 12 taps x 2 components x 18 bits (1,728 flip-flops),
       one clock gate for each tap
     - 4,949
     - 3,000
     - Write and read multiplexers of 48 taps
   * - ``mdet_delay_line``
     - Two 20-entry rings of complex 10-bit samples (800 flip-flops) with a
       filter and an update read port
     - 2,002
     - 2,300
     -
   * - ``mdet_sched``
     - Slot scheduler, sample write pointer, skips and configuration loading
     - 964
     - 500
     - Skip and configuration rules
   * - ``mdet_sob``, ``mdet_regs``, ``mdet_cdc_handshake``, rest
     - Packer, the eight macros, interleaved reader, capture registers, read
       bus and output skid buffer. AHB-Lite slave, registers on hclk and the
       handshakes to core_clk
     - 3,992
     - 3,000
     -
   * - Total
     -
     - 65,475
     - 38,000
     -

The planned size is 65,475 cells, 11,447 flip-flops and 0.628 mm2 of cell
area before scan, clock tree and repair. Scan, the clock tree, the leaf
clock gates and repair add about 15% in layout. The specification's ceiling
for synthesized cells is 76,000. The equalizer units form the group
``mdet_equalizer`` and the detector units the group ``mdet_detector``.
Memories, clock gates, clock muxes and synchronizers are instantiated only
through the kit wrappers ``mdet_sram_256x32``, ``mdet_clock_gate``,
``mdet_clock_mux`` and ``mdet_sync``.


Symbol schedule
---------------

A slot lasts S = ceil(128 / NUM_EVAL) cycles, which is 32 with four
evaluators and 43 with three. The slot of symbol n starts at the first clock
edge at which both samples of symbol n have been written at earlier edges and
the previous slot has ended. Cycles below are counted from the first cycle of
a slot. The equalizer specification, Symbol schedule, gives every step
exactly. The figures here are those the two latency rules depend on.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle of slot n
     - Step
   * - 0 to 23
     - Both lanes filter symbol n. Tap (a, k) and sample (a, k) are read at
       cycle 12a + k.
   * - 28 to 30
     - Derotation by the NCO phase theta_n. z leaves for the detector at
       cycle 31.
   * - 31 to 34
     - Slicer and LMS error, rotated back by theta_n and quantized. Q(e_n) is
       held from cycle 35.
   * - 32 to 37
     - Phase detector, loop filter and NCO. The cosine and sine of
       theta_(n+1) are held from cycle 38.
   * - 4 to 31 of slot n+1
     - Update of every tap from e_n. Sample (a, k) of symbol n is read at
       cycle 4 + 12a + k, tap (a, k) at cycle 7 + 12a + k, and the tap is
       written at the end of cycle 8 + 12a + k.
   * - from 31
     - Detector: Q^H z for both orderings, the candidates of both orderings
       over the evaluators, per-bit minimums and LLRs. The LLRs leave for the
       buffer 50 + S cycles after z, at cycle 113 when S = 32.

The detector and the buffer run behind the equalizer, so one symbol is being
filtered while the one before it is detected.

Phase loop latency
~~~~~~~~~~~~~~~~~~

The phase correction from symbol n must reach the rotator for symbol n+1.
The cosine and sine of theta_(n+1) are ready from cycle 38 of slot n. Symbol
n+1 is derotated from cycle 28 of its own slot, and that slot starts S or
more cycles after slot n, so the rotator needs the new phase at cycle 60 of
slot n at the earliest. That leaves at least 22 cycles, and the margin only
grows when slots are spaced further apart. Every symbol is therefore
derotated with the phase from the symbol just before it.

Tap update latency
~~~~~~~~~~~~~~~~~~

Every tap updated from the error of symbol n must be written before symbol
n+2 is filtered, and symbol n+1 must filter with the taps from before that
update, so that the result never depends on the spacing of slots. The update
is therefore timed from the start of slot n+1, not from slot n:

- Q(e_n) is held from cycle 35 of slot n. Slot n+1 starts at cycle 32 of
  slot n or later, so the update's first use at its cycle 5 is cycle 37 of
  slot n or later.
- Slot n+1 reads tap (a, k) for filtering at cycle 12a + k, seven cycles
  before the update reads the same tap.
- The last tap is written at the end of cycle 31 of slot n+1. Slot n+2
  starts at cycle S of slot n+1 or later, so it filters only updated taps.

An update timed from slot n, as first planned, wrote tap (0,0) at cycle 41 of
slot n. With three evaluators, or with a late symbol at S = 32, that is
before slot n+1 reads it, and the LLRs would depend on arrival jitter (review
finding R1 in :doc:`design_review`).

Sample ring, input rule and skips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end has no ready signal, so the block must keep up with the link.
You must keep valid samples at least 8 core_clk cycles apart. At the nominal
rate they are S/2 cycles apart (16 at S = 32). A symbol that cannot be
processed in time is skipped. At the start of the slot of symbol n, if the
first sample of symbol n+2 has already been written, symbol n is skipped. Its
slot lasts one cycle, it is neither filtered nor used for a tap update, the
pending update from symbol n-1 is dropped, its LLRs are written as zeros, and
the overrun count is incremented.

The ring depth follows from these rules. In slot n the pending update reads
the samples of symbol n-1, the oldest of which is sample 2n-12, at cycle 27.
If slot n is not skipped, sample 2n+4 had not been written before the slot
started, so the newest sample written by then is 2n+3. With 8 cycles between
samples, samples 2n+4 to 2n+7 take the writes at cycles 0, 8, 16 and 24 at
the earliest, and sample 2n+8, which shares an entry with sample 2n-12,
cannot be written before cycle 32. A ring of 20 entries therefore never
loses a sample that a running update still needs, with five cycles to spare.
A sample closer than 8 cycles to the previous one removes that margin.

Even at the maximum input rate, and with either slot length, the rule skips
at most two consecutive symbols before it processes one again.

Codewords and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LLR position counts every LLR from the symbol at which the datapath was
enabled, skipped symbols included, and a codeword is 6,144 positions. A
skipped pair occupies b0 + b1 zero LLRs of its own modulation, so codewords
keep their length and their alignment with the transmitter's frame.

Software writes CONFIG and then sets CTRL.APPLY. The core holds a received
configuration as pending and loads it only at a point where no symbol or
codeword can mix two configurations:

- A configuration that enables the datapath while it is disabled is loaded
  once the buffer is idle. The sample count, the symbol index, the codeword
  position and the phase loops restart at 0, and the detector restarts its
  channel estimate.
- A configuration that keeps the datapath enabled is loaded at the start of
  the first slot whose symbol begins at a codeword boundary. STATUS records
  the codeword from which it applies.
- A configuration that disables the datapath is loaded at once if no slot is
  running, else at the end of the running slot. Later samples are dropped,
  the partly filled codeword is discarded and complete codewords still
  drain. This also works when the samples stop in mid-codeword.

A codeword boundary is only usable where it falls between two symbol pairs.
With 12, 8, 6 or 4 LLRs a pair every boundary qualifies. With 10 LLRs a pair
(64-QAM on one stream and 16-QAM on the other) only every fifth codeword
boundary does, because 6,144 and 10 have their least common multiple at five
codewords. A change made in such a mode can therefore take up to five
codewords to apply.

The equalizer cannot acquire two streams from reset by decision-directed LMS
alone. Software must load the initial taps through TAP_INDEX, TAP_RE, TAP_IM
and CTRL.TAP_WRITE while the datapath is disabled. A tap write while it is
enabled is acknowledged and dropped. A core reset returns the core
configuration to disabled, and the taps keep no reset value, so after a core
reset software must load the taps and apply the configuration again.
STATUS.CORE_ENABLED always shows the core's own state.

QR refresh and banks
~~~~~~~~~~~~~~~~~~~~

The evaluators are busy in every cycle, and symbol n-1 still reads R and
1/r11 while symbol n starts Q^H z. No single swap cycle can keep both symbols
on one set, so the detector keeps two banks and every symbol carries the bank
bit it started with through the evaluators.

When the datapath is enabled the channel estimate starts at the identity and
both banks hold its QR. Symbol n uses bank floor((n - 32) / 64) mod 2, and
bank 1 for n < 32. Refresh k (k >= 1) copies the channel estimate just before
the update by the first processed symbol whose index is at least 64k. The QR
of that copy is written into bank k mod 2 and is used from symbol 64k + 32.
Because the bank depends only on the symbol index, the model reproduces it
whatever the arrival timing. The bank that refresh k overwrites was last read
by symbol 64k - 33, which has left the evaluators long before the copy is
taken.

The new bank must be complete before symbol 64k + 32 reads it. The copy is
taken at the channel update by symbol m, which is at most two symbols after
64k because of the skip rule. Symbol 64k + 32 cannot start its slot until
57 more samples have arrived after sample 2m + 4, which had not arrived when
slot m started. With 8 cycles between samples its slot therefore starts at
least 457 cycles after slot m. The copy follows the z of symbol m by about
51 + N cycles, where N is the number of issue cycles (at most S), and symbol
64k + 32 starts reading its bank one cycle after its own z. That leaves at
least 375 cycles at S = 32 and 364 at S = 43. The QR unit takes 101 cycles,
and :doc:`detector` (QR refresh and banks) gives its program.


Throughput
----------

The slot length sets the throughput, and the number of evaluators sets the
slot length. The slot stays S cycles for every modulation.

.. list-table::
   :header-rows: 1

   * - NUM_EVAL
     - Cycles a symbol (S)
     - Symbol rate per stream
     - Rate at 64-QAM, both streams
     - Evaluator cells (estimate)
   * - 4
     - 32
     - 2.34 Mbaud
     - 28.1 Mb/s
     - 20,900 (first synthesis)
   * - 3 (default)
     - 43
     - 1.74 Mbaud
     - 20.9 Mb/s
     - 15,700 (first synthesis)

The specification accepts three or four evaluators, that is, at most 43
cycles a symbol. The block is built with three. The first synthesis before
the RTL freeze gave 70,159 cells with four evaluators and 65,475 with three, both far above the
first estimate of 38,000, and three evaluators came nearest it. The record of that
run in runs/ gives the count by unit. The testbench measures the figure at the LLR port in the
sustained 64-QAM workload and prints ``FIGURE cycles_per_symbol N``, which
sign-off holds to 43. The buffer sends at most two words in any five
cycles, so a codeword of 1,024 words leaves in 2,560 cycles or more while the
decoder is ready. That is well below the fill time of a codeword, which is
16,384 cycles for 512 pairs at S = 32 and never less than 8,192 cycles even
with samples at the 8-cycle minimum, so a ready decoder never causes an
overflow.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Pin
     - Use
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - north, middle channel
     - Datapath, buffer, core side of the handshakes. 11,219 flip-flops
       (11,921 in ``mdet_e4``), the eight macros and the clock gates.
   * - ``hclk``
     - 20 ns (50 MHz)
     - south, west part
     - AHB-Lite slave and registers, asynchronous to core_clk. About 300
       flip-flops (estimate).
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - south, middle channel
     - Scan shift only, through both clock muxes

core_clk and hclk each pass through a clock mux (``mdet_clock_mux``,
sky130_fd_sc_hd__mux2_2), which selects scan_clk when ``scan_mode`` is 1.
One tree is built below each mux. All clock gates are ``mdet_clock_gate``
(sky130_fd_sc_hd__sdlclkp_2) instantiated in the RTL with their test enable
on ``scan_en``. There are 78 of them: one for each of the 48 taps, one for
each of the 20 ring entries (both antennas together), one for each of the two
banks of R registers and one for the capture register of each macro. Gated
clocks drive only the flip-flops behind their gate. The layout copies each
gate for groups of nearby registers, as described below.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core_clk insertion delay must stay at or under 3.5 ns and the skew at or
under 0.6 ns at the slow corner, because the front end and the decoder
balance their own trees to this figure. The routed figure is aimed at
3.35 ns or less, and the clock tree step fails when its latest sink is
later than 3.30 ns, so that routing and repair do not push the routed
figure over the limit.

The pin enters the north middle channel, so that the root lies near the
centre of the band. The longest branches run about 1,450 um west and 600 um
north or south to the delay line and the taps in the west region. Those
registers are also the gated ones. In the first tree, which the builder
made for the whole clock at once, each of the 78 gates sat at the level of
the leaf buffers and drove a tree of its own (an inverter pair) to its 30 to
312 registers. A gated register was then a gate and two inverters, about
1.0 ns, below a point that a free register reached with one leaf buffer
(0.3 ns). The latest sinks came 3.677 ns after the clock edge on the routed
block. The distribution is therefore built in four parts:

#. Root. The clock mux (``mux2_8``) stands at the pin, and one clkbuf_16
   trunk buffer stands in the middle of the band below the channel. The net
   between them runs down the channel on met3 and met4 with double width and
   spacing.
#. Leaf gates. The registers of each clock gate are divided by halving the
   longer side of their box until a group holds at most 8 registers within
   100 um of half perimeter. Each group beyond the first gets a copy of the
   gate, with the same clock, enable and test inputs, at the group's centre.
   A macro behind a gate counts at its clock pin.
   Every gate then drives its registers directly and within the clock-pin
   slew limit. The 78 gates become about 900 leaf gates, which take about
   20,000 um2 against 1,800 um2 before and add about a quarter to the clock
   power (1.3% of the total).
#. Tree. The tree builder makes one tree below the trunk, whose sinks are
   the free registers, the macros, the leaf gates and the spare
   flip-flops. The fences are taken down at the start of the clock tree
   step, because the builder and repair keep new cells out of a fence. It counts each gate's
   own delay, so it reaches a leaf gate about 0.4 ns before the registers
   beside it, and gated and free registers arrive together. It sizes each
   leaf gate, and each leaf from ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``
   and the inverters of the same sizes, by its load, with up to 20 clock
   pins a leaf. Its slew aim is 0.19 ns at ss, which keeps most clock pins
   under 150 ps at tt.
#. Macros. Each macro clock pin gets small buffers until it is within 0.08 ns
   of the mean register arrival, because the half-cycle read below spends the
   skew between a macro and its capture register.
#. Slew. After repair and the last legalization, a leaf whose registers see
   more than 0.20 ns at ss (about 126 ps at tt) takes the next size up, a
   leaf of the largest size gets a twin beside it on the same input net for
   the farther half of its registers, and a leaf gate takes ``sdlclkp_4``
   again. The step fails if any register clock pin is left over.

hclk has a tree of its own below its mux. In shift mode scan_clk reaches the
core tree through the core mux and the hclk tree through the bus mux. The
hclk tree is far shallower, so delay cells ahead of the bus mux's scan input
bring its registers within 0.25 ns of the core registers on scan_clk, and the
path from the scan_clk port to both muxes is kept from then on, so that later
repair cannot rebuffer it. Ports in shift mode allow 1.2 ns between a port
register and the mean.

.. list-table::
   :header-rows: 1

   * - Longest branch at ss, clock tree step
     - Before (one tree, gated subtrees)
     - After (leaf gates)
   * - Port and clock mux
     - 0.52 ns
     - 0.52 ns
   * - Trunk buffer
     - 0.36 ns
     - 0.36 ns
   * - Tree to the gate or the leaf
     - 1.44 ns
     - 1.6 to 1.9 ns
   * - Gate and its own tree
     - 1.0 ns
     - 0.4 to 0.5 ns
   * - Latest register
     - 3.570 ns
     - 3.283 ns
   * - Skew
     - 0.576 ns
     - 0.266 ns

The figures come from the clock tree step on placement parasitics, read in
that step's session. A reload of the saved database reads the latest sink
about 0.03 ns later. The limit is judged on the routed layout with
sign-off's parasitics, and those figures stand in the run records.

Once the spare flip-flops joined the tree, the grade's tree step came to
3.347 ns and failed its aim, and ``mdet`` came to 3.280 ns. The latest sinks
of the grade were gated tap registers at the far side of the west region.
Every leaf of that region stood on the fence's east edge and drove up to
290 um of wire into it, because the tree builder puts no cell inside a
fence whose members it is not. ``mdet``'s latest sinks were QR bank
registers in the middle of the band, reached through a first branch that
stood at the fence's edge too. The fences have done their work once
detailed placement is legal, so the clock tree step now takes them down at
its start, and the tree's cells stand among their sinks. A first trial took
the fences down only around the tree's build, after the step's first
legalization, and the builder still kept its cells at the edge. Moving the
trunk to the middle of the sinks' span helped one level and not the
other, so the trunk stays below the channel. The trials are in the run
record. The macro clock buffers also stop short of the mean,
because routing made the buffered macros of a trial about 0.15 ns later
than the tree step measured them.

.. list-table::
   :header-rows: 1

   * - Tree step, latest sink and skew at ss
     - ``mdet``
     - ``mdet_e4``
   * - Release 1.2, no spares
     - 3.283 ns, 0.266 ns
     - 3.008 ns, 0.286 ns
   * - Spares, fences up
     - 3.280 ns, 0.326 ns
     - 3.347 ns, 0.279 ns
   * - Spares, fences down around the build, trunk at the sinks' middle
     - 3.200 ns, 0.375 ns
     - 3.150 ns, 0.422 ns
   * - Spares, fences down from the step's start, trunk at the sinks' middle
     - 3.171 ns, 0.265 ns
     - 3.376 ns, 0.270 ns
   * - Spares, fences down from the step's start, trunk below the channel
       (release 1.3)
     - 3.134 ns, 0.235 ns
     - 3.111 ns, 0.252 ns

At the tree step of release 1.3 the aim of 3.30 ns thus leaves 0.166 ns in
``mdet`` and 0.189 ns in ``mdet_e4``, against 0.017 ns in ``mdet`` of
release 1.2.

The builder's result moves by 0.1 to 0.3 ns for small changes of its
sinks, as the trials show, so the aim is kept and each run's figure is
recorded.

Stage budget
~~~~~~~~~~~~

The logic between two registers is budgeted at the slow corner
(ss_100C_1v60) with scan flip-flops. The 5% on-chip variation is taken as a
margin on the whole period, which stands for the late derate on the data path
together with the derates on the clock branches below their common point.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 13.333
   * - On-chip variation, 5% of the period
     - -0.667
   * - Setup uncertainty
     - -0.4
   * - Allowed skew
     - -0.6
   * - Clock to output, sky130_fd_sc_hd__sdfxtp
     - -0.8
   * - Setup, sky130_fd_sc_hd__sdfxtp
     - -0.46
   * - Logic and wires
     - 10.4
   * - Eight full-adder or mux4 levels at 1.2 ns
     - 9.6
   * - Left for wires
     - 0.8

A stage therefore holds at most eight full-adder or mux4 levels. Every
multiplier is split into two register stages (partial products, then
compression and the final adder), and no stage of the minimum trees holds
more than one 16-bit compare and select. A ninth level (10.8 ns, 11.3 ns
derated) misses by 0.3 to 0.4 ns before any wire.

Half-cycle SRAM read
~~~~~~~~~~~~~~~~~~~~

The sky130 macro drives its read data after the falling edge of core_clk.
The data is captured at the next rising edge by a 30-bit register placed
beside each macro, so the path has half a period.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Half period
     - 6.667
   * - Macro output delay after the falling edge (typical view, 10% derate)
     - -0.55
   * - Wire to the capture register beside the macro
     - -0.2
   * - Setup of the capture register
     - -0.46
   * - Setup uncertainty
     - -0.4
   * - Allowed skew between macro and register
     - -0.6
   * - Slack (estimate)
     - 4.4

The macro has only a typical Liberty view, so this slack is an estimate. Hold
on this path has half a period of margin at the fast corner. The captured
words then cross the band on an AND-OR bus to the output skid buffer in a
full cycle.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing between hclk and core_clk is a four-phase request and
acknowledge handshake with held data. Request and acknowledge are reset to 0
in their own domains and pass through two-flop synchronizers. The held data
has no reset. Three handshakes carry the configuration and the tap writes to
the core and the status and counters back. Each crossing path is bounded by a
maximum delay of one core_clk period (13.333 ns) without clock latency, with
its hold check removed. The asynchronous ``core_rst_n`` and, in functional
mode, the idle scan ports are bounded the same way. No other timing exception
is planned.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Reset
     - Domain
     - Release
     - Effect of this reset alone
   * - ``core_rst_n``
     - core_clk
     - Asserted asynchronously, released through a two-flop synchronizer.
       Samples are taken from the third core_clk edge after it rises.
     - The core configuration returns to disabled and the datapath, buffer
       and core counters are cleared. The AHB side still completes every
       transfer and reads STATUS.CORE_IN_RESET as 1.
   * - ``hresetn``
     - hclk
     - Released synchronously by the system. It resets the hclk registers
       directly, so a transfer in the first hclk cycle after the release is
       taken.
     - The registers return to their reset values. The core keeps running
       on its last applied configuration.

Either reset must be asserted for at least 187 ns, which is 8 core_clk cycles
plus 4 hclk cycles. :doc:`interface` states what each port does during and
after each reset. Because the handshakes are four-phase with unreset data, a
reset of one side can only drop or repeat a transfer of valid data, never
deliver cleared data. Both resets are held inactive while ``scan_mode`` is 1.


Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - core_clk, hclk
   * - shift
     - 1
     - 1
     - scan_clk on both trees

The flip-flops are replaced by their scan twins after the floorplan and
stitched by location after a first global placement into eight chains. The
hclk flip-flops form chain 0 and the core_clk flip-flops fill chains 1 to 7,
whose lengths differ by at most one. That is 1,600 or 1,601 flip-flops a
chain and 64 us a shift at 25 MHz (1,700 or 1,701 and 68 us in ``mdet_e4``). Each chain stays on one tree, so no
lockup latch is expected. A chain that has to cross between the trees gets
a sky130_fd_sc_hd__dlxtn_1 at the crossing. The flip-flops of the
two-flop synchronizers stay outside the chains, and no chain ends on a
synchronizer's first stage. In shift mode every clock gate is open through
its test enable. Scan ports are in the RTL, and the scan outputs are tied low
there until the chains are stitched.


Floorplan
---------

The eight macros dominate the outline. They stand in two rows of four, with
the logic in a band between the rows and in a region at the west end.
The outline below is derived from the first synthesis with three evaluators
(0.628 mm2 of cells), where the plan had estimated 0.50 mm2.

Outline
~~~~~~~

Utilization is the synthesized standard-cell area over the part of the core
that is open to standard cells, that is, the core less the macros, their
band-side halos and the channels closed to logic. It is 45% at the
floorplan, with the width about twice the height.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Value
     - Derivation
   * - Macro
     - 479.78 x 397.5 um
     - LEF view
   * - Eight macros
     - 1.526 mm2
     - 8 x 479.78 x 397.5 um
   * - Length of a macro row
     - 2,099 um
     - 4 x 479.78 + 3 x 60 um
   * - Channels between macros
     - 0.143 mm2
     - 6 x 60 x 397.5 um
   * - Band-side halos
     - 0.038 mm2
     - 8 x 479.78 x 10 um
   * - Area closed to cells
     - 1.707 mm2
     - sum of the three above
   * - Cell area
     - 0.628 mm2
     - first synthesis, three evaluators
   * - Open area at 45%
     - 1.395 mm2
     - 0.628 / 0.45
   * - Core
     - 2,491 x 1,246 um
     - 1.707 + 1.395 = 3.10 mm2 with width = 2 x height, snapped to rows and sites
   * - Band
     - 2,099 x 451 um
     - 1,246 - 2 x 397.5 um tall, 431 um open between the halos
   * - West part
     - 391 x 1,246 um
     - 2,491 - 2,099 um wide, less the 0.5 um row margin
   * - Die
     - 2,511 x 1,267 um
     - core plus about 10 um on every side (10.12 and 10.88 um on the west and south after snapping)

Macros
~~~~~~

Four macros stand flush with the north core edge and four with the south
edge, aligned to the east edge, with 60 um channels between neighbours. The
north row (macros 0 to 3) is codeword buffer 0 and the south row (macros 4 to
7) is buffer 1. North macros are in orientation R0 and south macros in MX, so
that the pins of port 0, on the bottom and left edges, face the band.
Flush placement also avoids short rows above or below a macro, which would
get no tap cells.

The macros block met1 to met4, so no signal crosses them. The tie-offs of
the unused port 1 (``csb1``, ``clk1`` and ``addr1``) sit on the top and right
edges, which face the core edge. The die is therefore the core plus 10 um on
every side, without rows, so that those ties can be routed around the macros
in that margin.

Channels and halos
~~~~~~~~~~~~~~~~~~

The channels between macros take no logic (a soft placement blockage), only
buffers, the tie cells of port 1 and pin access. Without the blockage the
placer fills them and global routing overflows at their mouths. The middle
channel of each row, between its second and third macro, also takes pins.
Each macro has a 10 um halo on its band side, which keeps the capture
registers and their pins clear of the macro edge.

Regions
~~~~~~~

The band carries the data flow from west to east. The phase trackers and the
detector's input stages stand at its west end, the evaluators and bit
minimums in the middle, and the packer, the capture registers and the read
bus towards the east end, where the output skid buffer meets the LLR pins.

The west region, a fence about 298 um wide and the full core height, holds
the sample registers, both delay lines, the taps and both lanes. Its width is
set from the area of its own cells (0.20 mm2 after placement) at the
region density of the layout settings, and placement filled it to 58%. They hold the most
congested logic, the broadcast of every sample read to both lanes, so they
stay at the plan's utilization and not above it. The register block and its
crossings sit at the south end of the west region, next to the AHB pins and
the west end of the band.

Utilization after the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan replacement adds 6.26 um2 to each of the 11,431 flip-flops in the
chains (dfxtp_1 to sdfxtp_1), about 0.072 mm2, which brings 45% to about 50%.
Tap cells and placement repair bring it to 53.7% after detailed placement
(first placement run), and the clock tree and timing repair add a few points
more. In this kit a final 68% has routed clean on met1 to met4
and 74% has not, which leaves about 11 points of margin.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Interface
     - Pins
     - Placement
   * - Samples (``smp_valid``, ``smp_data``)
     - 41
     - West edge, centred on the band, on met3
   * - LLRs (``llr_valid``, ``llr_data``, ``llr_last``, ``llr_ready``)
     - 33
     - East edge, centred on the band, on met3
   * - AHB-Lite, ``hclk``, ``hresetn``, ``irq``
     - 97
     - South edge, within the west region, on met2
   * - ``core_clk``, ``core_rst_n``
     - 2
     - North edge, in the middle channel, on met2
   * - Scan (``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - 19
     - South edge, in the middle channel, on met2

Pins cannot enter over a macro, so the south pins use the 391 um of the west
part and the 60 um of the middle channel. That is 2.8 um and 3.2 um of edge
a pin, several met2 tracks each.


Power grid and IR drop
----------------------

Signals use met1 to met4, and met5 carries power only. The grid has met1
rails along the rows, vertical met4 straps and horizontal met5 straps, and
the flow's settings give their widths and pitches (1.6 um straps at 54.28 um
on met4 and 27.2 um on met5 for each net). Over a macro only met5 is drawn,
and the macro's met4 supply rings (``vccd1``, ``vssd1``) are joined from the
met5 straps that cross it. The block's supply pins are its met5 straps.

The static IR drop must stay at or under 3% on each rail, which is 54 mV of
the 1.8 V typical supply, counting each macro at 6 mW. The block is one
level, so the whole 3% is its own and no part of it goes to a lower level.
The current is estimated at about 39 mA, from 48 mW for the macros and about
22 mW for the logic. The logic's share is an estimate until the workload's
activity is measured.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - How the met5 straps are fed
     - Drop (estimate)
   * - Along every strap, as sign-off feeds block pins
     - under 1 mV
   * - At both ends of every strap
     - about 5 mV (0.3%)
   * - At one end of every strap
     - about 19 mV (1.1%)

A met5 strap is about 2,375 um long at 0.0285 ohm per square and 1.6 um
wide, so it has about 42 ohm. About 44 straps of each net share the 39 mA,
so each carries about 0.9 mA, and a uniformly loaded strap fed at both ends
drops I R / 8 at its middle. The met4 straps and met1 rails between the met5
straps add only microvolts. Current density leaves a wide margin too. A
strap's 0.9 mA compares with about 16 mA that 1.6 um of met5 may carry, and
each macro's 3.3 mA enters its rings through about 28 met5 crossings for
each net, at 2.49 mA for each via4 cut. The grid is thus set by routing and
by the macros' supply pins rather than by static drop.

Full-rate grade mdet_e4
-----------------------

The released level ``mdet`` has three candidate evaluators and takes 43
cycles a symbol, 1.74 Mbaud a stream. The grade ``mdet_e4`` is the same RTL
with four evaluators, 32 cycles a symbol, which is the full rate of 2.34
Mbaud a stream or 28 Mb/s at 64-QAM. You choose it at build time with
``make LEVEL=mdet_e4``. Its design description defines the macro
``MDET_NUM_EVAL`` as 4, which sets the top's default of ``NUM_EVAL``, and
runs the bench's twelve runs on the S = 32 case set. No unit is copied, and
the bench overrides no parameter.

The grade is a drop-in for the released block. It keeps the ports, the pin
positions, the die of 2,511.48 x 1,266.64 um, the macro placement, the power
grid, the clocks, the constraints and the port budgets. Its limits are those
of ``mdet`` with the throughput goal at 32 cycles a symbol. The only layout
settings of its own are the fixed core outline, so that the floorplan does
not size the core from the larger cell area, and the merging of small clock
gate groups described below.

Size
~~~~

The first synthesis of the grade is compared below with the trial synthesis
with four evaluators at commit ca6c383, which was made before the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Trial (ca6c383)
     - First synthesis
     - ``mdet`` (three)
   * - ``mdet_cand_eval`` (4 copies, ``mdet``: 3)
     - 20,824
     - 20,885
     - 15,747
   * - ``mdet_bit_min``
     - 6,148
     - 6,246
     - 6,225
   * - ``mdet_det_track``, ``mdet_qr``
     - 13,679
     - 13,725
     - 13,630
   * - ``mdet_eq_lane``, ``mdet_pn_track`` (2 copies each)
     - 17,940
     - 17,954
     - 17,966
   * - ``mdet_eq_taps``
     - 4,878
     - 4,905
     - 4,949
   * - ``mdet_delay_line``
     - 1,990
     - 2,005
     - 2,002
   * - ``mdet_sched``
     - 940
     - 954
     - 964
   * - ``mdet_sob``, ``mdet_regs``, ``mdet_cdc_handshake``, rest
     - 3,760
     - 3,832
     - 3,992
   * - Cells
     - 70,159
     - 70,506
     - 65,475
   * - Flip-flops
     - 12,149
     - 12,149
     - 11,447
   * - Cell area
     - 0.671 mm2
     - 0.674 mm2
     - 0.628 mm2

The fourth evaluator adds 5,140 cells and 692 flip-flops, and the
grade has 702 more flip-flops in all. The bit minimums
sort four inputs a cycle in both levels, and in ``mdet`` the fourth input is
held at the largest metric. Synthesis keeps their registers by name, so the
fourth input changes only the compare logic that it feeds, 21 cells. The other units together differ from
the trial by 0.6% (one unit by up to 1.9%), from the RTL changes between
the trial and the freeze. The grade stays under the specification's ceiling of 76,000
synthesized cells.

Utilization of the released outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released core is 2,491.36 x 1,245.76 um (3.104 mm2). Less the macros,
their band-side halos and the channels closed to logic (1.708 mm2), 1.396
mm2 is open to standard cells. By the plan's definition the grade's
utilization is 0.674 / 1.396 = 48.3%, against 45.0% for ``mdet``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - ``mdet``
     - ``mdet_e4``
     - Change
   * - Synthesis (plan's definition)
     - 45.0%
     - 48.3%
     - +3.3
   * - After scan replacement (6.26 um2 a flip-flop)
     - 50.1%
     - 53.7%
     - +3.6
   * - Band density at global placement (estimate)
     - 0.55
     - 0.60
     - +0.05
   * - West region density at global placement
     - 0.58
     - 0.58
     - 0

The statement of work asks for 45% at the start, and the grade starts at
48.3%. It keeps the released outline all the same, because it must be a
drop-in for the released block. A 45% outline would need a core of about
2,532 x 1,268 um and a die that chip integration has not planned for. The
departure is stated in the README's targets.

All growth lands in the band, because the west region holds only the
equalizer, which is the same in both levels, and keeps its fence of 296.7 x
1,164.16 um. The band between the macro halos is 2,099 x 430.76 um, 0.904
mm2. The densities in the table are those of the placed cells over the rows
of each region, taps and placement buffers included. In ``mdet`` the band
went from 0.55 at global placement to 0.60 after the tree and repair. The
grade should add the same five points or a little more to its 0.60, about
0.65 to 0.68 at the end, which is at the 68% that has routed clean on met1 to
met4 in this kit and leaves little margin. The region report after each stage
and the congestion map of the first global route show whether the middle of
the band goes beyond it. If it does, a placement density limit for the band
comes first, because the outline stays.

Placement of the fourth evaluator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No unit of the band is fenced, so the placer decides where the evaluators go
from their connections. All four read Q^H z, R and 1/r11 from the channel
tracker's two banks, which stand at the band's west end after the phase
trackers, and each feeds all 24 running minimums of ``mdet_bit_min`` in the
middle of the band. The fourth evaluator therefore lies beside the other
three, between the tracker's banks and the bit minimums, and the bit
minimums move a little east. The packer and the read bus keep the band's
east end.

Congestion
~~~~~~~~~~

The bit minimums are the most congested logic of the band. Each evaluator
sends a 16-bit metric, two 3-bit slice indices and a valid bit to the first
sorting stage of ``mdet_bit_min``, whose 24 running minimums then take the
sorted candidates. The sorting network is four inputs wide in both levels,
so the fourth evaluator adds its 23 nets there and no new fanout. The added
wiring is mostly the fourth evaluator itself and the broadcast of Q^H z, R
and 1/r11 from the tracker's banks to four evaluators instead of three.
Congestion is therefore expected in the middle of the band between the
banks and the bit minimums, and globally it should stay close to that of
``mdet``, whose first global route left about 170 overflowing tracks that
detailed routing cleared. The soft blockages over the channels between
macros stay, so that the placer does not spill logic into them.

Clock distribution of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has about 700 more core_clk registers (11,921 sinks against
11,219), almost all of them in the fourth evaluator and in the middle of the
band. The latest sinks of ``mdet`` are the delay-line entries and taps at
the west end, about 1,450 um from the trunk, and the equalizer does not
change. The added registers lie about 300 to 700 um from the trunk, where
the tree reaches its sinks about 0.2 ns earlier than in the west region. So
the longest branch and the insertion delay should stay as in ``mdet``. The
root mux (``mux2_8``) and the trunk buffer (``clkbuf_16``) are already the
largest of their kinds, so the added load must not reach them. The tree
builder clusters sinks by place, so the new registers join the clusters of
the band's middle below the existing branches. One more 300 um branch on the
trunk would add about 0.05 ns to every sink. The released block's insertion
was 3.418 ns against the limit of 3.5 ns, a margin of 0.08 ns, and the
project's clock report judges the routed layout with sign-off's
parasitics.

In ``mdet``, 115 of the 909 leaf gates drive a single register, because
halving a group can leave a group of one. The grade merges a group of one
or two registers into the nearest group of the same gate, when the two
together still keep the rule of every group, at most 8 registers within 100
um of half perimeter. A merged gate thus drives no more load than the
largest groups of ``mdet``, which stay within the 0.20 ns at ss at which the
slew step twins a leaf. Larger merged groups would not: ten clock pins
alone are 16.6 fF, and with routed wires over 150 um the gate's slew at ss
is about 0.24 ns, so the slew step would twin them again after repair, and
their gate delay would rise by about 0.04 ns. ``sdlclkp_4`` is the largest
clock gate of the kit, so no larger gate can take such a group. Fewer leaf
gates cut area and clock power, and the tree builder balances the remaining
gates as before.

The step aims at about 3.35 ns, and ``mdet`` rose by 0.135 ns from the tree
step (3.283 ns) to the routed figure with sign-off's parasitics (3.418 ns).
So the clock tree step fails when its latest core_clk sink at ss is later
than 3.30 ns, which leaves about 0.065 ns for routing beyond that rise.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The fourth evaluator's paths have the same structure as the other three:
its registers are fed from the tracker's bank registers and feed the bit
minimums, all on the same tree, with a leaf gate only on the R registers.
The hold repair margin of 0.12 ns at the flow's fast corner is kept, which
left 0.066 ns at sign-off on ``mdet``. The half-cycle SRAM reads and their
capture registers are unchanged, and the skew between each macro and the
mean register arrival is again held to 0.08 ns by the macro clock buffers.

Spare cells and metal-only changes
----------------------------------

A fault that is found after the masks are made should be fixable in metal
alone, without a new set of base layers. The block therefore carries groups
of unused cells, spread over the layout with their inputs tied, which a
later change can wire into the logic by changing only the contact to met1
and the layers above it. Both levels have the same groups. The grid points
are the same in both, and the groups of the control units follow where
placement puts those units in each level.

Spare group
~~~~~~~~~~~

Every group holds the cells below and a tie cell of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Cell
     - Count
     - Area each (um2)
     - Use in a fix
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 2
     - 25.02
     - register with reset
   * - ``sky130_fd_sc_hd__nand2_1``
     - 3
     - 3.75
     - any logic function
   * - ``sky130_fd_sc_hd__nor2_1``
     - 3
     - 3.75
     - any logic function
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - 3.75
     - inversion, or a pair as a delay
   * - ``sky130_fd_sc_hd__mux2_1``
     - 1
     - 11.26
     - select, or a register's hold path
   * - ``sky130_fd_sc_hd__xor2_1``
     - 1
     - 8.76
     - compare and parity
   * - ``sky130_fd_sc_hd__a21oi_1``
     - 1
     - 5.01
     - AND-OR
   * - ``sky130_fd_sc_hd__o21ai_1``
     - 1
     - 5.01
     - OR-AND
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - 3.75
     - tie of the group

A group is 15 cells and 113.9 um2. With two inputs on each gate and a mux
and a register, one group takes a fix of about ten gates and two registers,
which covers a changed condition, a missing qualifier or a new status bit.

There are 82 groups, 1,230 cells and 164 flip-flops, 9,337 um2 in all. That
is 1.49% of the synthesized standard-cell area of ``mdet`` (627,790 um2) and
1.38% of ``mdet_e4`` (674,394 um2). The table gives the density of each
area after detailed placement, after the spare stage and after global
routing, when the tree and repair are in.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level and area
     - Placed
     - With spares
     - Routed
   * - ``mdet`` band
     - 54.7%
     - 55.4%
     - 59.7%
   * - ``mdet`` west region
     - 57.8%
     - 58.3%
     - 66.4%
   * - ``mdet`` register region
     - 55.3%
     - 57.6%
     - 63.7%
   * - ``mdet_e4`` band
     - 60.1%
     - 60.9%
     - 64.9%
   * - ``mdet_e4`` west region
     - 58.0%
     - 58.5%
     - 65.6%
   * - ``mdet_e4`` register region
     - 56.0%
     - 58.3%
     - 65.0%

Every area stays under the 70% at which the floorplan check fails a region
and under the 68% that has routed clean in this kit. The spares add about
0.6 points to the grade's band, which is the fullest area of either level.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

Most groups stand on a regular grid, so that any cell of the block has a
group within about 100 um. The band, 2,100 by 431 um between the halos, has
a grid of 12 by 4 points, about 175 by 108 um apart. The west part, 391 um
wide over the full core height above the register region, has 2 by 8
points, about 196 by 145 um apart. Another 18 groups stand on a circle of
40 um radius around the centre of the control units, where a fix is most
likely to be needed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Unit
     - Groups
     - Clock of the spare registers
   * - Register block (``u_regs``)
     - 4
     - hclk, inside the register region
   * - Symbol scheduler (``u_equalizer.u_sched``)
     - 4
     - core_clk
   * - Codeword packer (``u_sob.u_pack``)
     - 3
     - core_clk
   * - Buffer read control (``u_sob.u_read``)
     - 3
     - core_clk
   * - Detector issue (``u_detector.u_issue``)
     - 2
     - core_clk
   * - Crossings (``u_cfg_cdc``, ``u_tap_cdc``, ``u_status_cdc``)
     - 2
     - core_clk, inside the register region

The crossings sit in the register region beside the register block. The
four groups of the register block serve their hclk side, and two groups on
core_clk serve their core side. A group whose point lies inside a fence
joins that fence's region, as repair buffers do. A point in the band is kept 15 um inside the
band-side halos, which keeps every group out of the halos and out of the
channels between macros. A point within 30 um of the trunk's channel is
moved sideways, because the trunk runs down the north middle channel to the
middle of the band and the first levels of the tree spread from there. The
cells of a group are set out in two rows about the point and legalized with
every other cell locked, so that the placement of the logic is that of
the stage before.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every gate input and every flip-flop's D input is on the LO output of the
group's tie cell, and the RESET_B input on its HI output. The outputs are
left open. A change in metal takes an input off the tie by removing its
wire, and routes it to the new net. The tie cell keeps driving the inputs
that stay spare. Synthesis and repair must neither size nor remove a spare
gate, so the gates and ties are kept (dont_touch) from the spare stage on.

The spare flip-flops are clock sinks from the start. The four groups of
the register region hang on the hclk tree, all others on the core_clk tree.
A flip-flop that a fix uses therefore needs no new clock wire. The tree, its
insertion delay and its skew stay as built and as signed off, and the
flip-flop's clock arrival is balanced with the registers beside it, so its
hold at ff is timed like theirs. Wiring a flip-flop to the nearest leaf in
the change instead would add a pin and up to 100 um of wire to a leaf net
that drives 20 to 30 registers, which delays them by about 20 to 35 ps at
ss and takes the leaf's slew near the 0.20 ns at which the clock tree step
twins a leaf, and no twin can be added in metal. The leaf may also be gated.
The cost of sinks from the start is small. The 156 flip-flops on core_clk
are 1.4% more sinks, and their clock pins took 0.49 mW on the workload,
0.4% of the block's power. A fix that needs a register
on a gated clock uses the spare mux as a hold path on a free one.

The spare flip-flops are plain ``dfrtp_1`` cells and stay outside the scan
chains, which keep their lengths. A register that a fix adds is thus neither
controlled nor observed by scan. The logic in front of it is tested only
through the functional outputs it reaches, and the logic behind it only from
the states that functional patterns give it. A fix that matters for test
coverage needs its own test patterns, written with the fix. The loss is
small (one register of 11,400 in a chain for each spare that a fix uses),
but it is a departure from full scan, and the record of each fix states it.

Masks of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells' pins are on li1, and the router uses met1 to met4 for signals,
so no signal wire is on li1. A metal-only change keeps every layer up to
li1 and its contacts as they are (wells, diffusion, poly, implants, licon
and li1) and may change the contact from li1 to met1 (mcon) and met1, via,
met2, via2, met3, via3 and met4. met5 and via4 carry only the grid, which
does not change. The change moves, adds and removes no cell, fill and tap
cells included. The old logic that a fix bypasses stays placed, with its
outputs left open.

The changed nets are routed incrementally. Their old wires are removed, the
global router routes them in the free capacity, and the detailed router
routes them and repairs what they break. Other wires are not ripped up, but
the detailed router may push a neighbouring wire aside where a new wire
needs its track. Such nets are counted as rerouted. An antenna fault on a
changed net is repaired only with metal jumpers, because a diode is a cell
on the base layers, and met4 has no jumper above it, since met5 carries only
the grid. At the 0.126 um2 gate of a spare ``nand2_1`` input, about 220 um
of met4 already reaches the kit's ratio. A change therefore takes the group
nearest to its loads, so that its nets stay short, and ends a long net on a
spare ``inv_2``, whose larger gate allows about four times the length. The
change's own antenna check fails it on any fault.

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

The spare cells need no entry in the sign-off configuration of a level. The
equivalence and RTL checks compare registers that the design has, and the
spare flip-flops drive nothing. A metal-only change has a configuration of
its own. Its frozen table starts from the routed database of the level and
keeps the base layers, the placement, the pins and the outline. The
comparison of logic is left out, because the change alters it, and the
equivalence check compares the changed layout with the synthesis of the
patched RTL instead. Routing, antennas, DRC and LVS, timing in every mode at
every corner, the electrical limits and the clocks are judged as for the
level. The frozen start is the routed database that make rebuilds from the
released commit, and the record of the change compares its checksum with
that of the release. The bench is locked with the released function, so it
runs unchanged on the changed netlist, and a run that checks what the change
alters fails there. The change carries a directed test of its own, and its
record lists the bench runs that see the change and why.

Compact derivative mdet_m4
--------------------------

The derivative ``mdet_m4`` is the released block with its codeword buffer in
four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros instead of eight of the
256-word kind, in a smaller outline. You choose it with ``make
LEVEL=mdet_m4``, whose design description defines the preprocessor macro
``MDET_SRAM_WORDS`` as 512. Its function, clocks, modes, ports,
constraints, port budgets and throughput are those of ``mdet``, with three
evaluators and 43 cycles a symbol. Its limits differ only in the die area,
at most 2,750,000 um2, and in the power counted for each macro. The
routed netlist must give the same LLR stream as the IHP reference of
``mdet`` on the S = 43 cases.

The derivative is not a drop-in. The die and the pin positions change,
while the port names, the edge of each interface and the order of the pins
along each edge stay. Without ``MDET_SRAM_WORDS`` the RTL elaborates as
released, with ``u_bank0`` to ``u_bank7`` and the wrapper
``mdet_sram_256x32``, and the released levels' synthesis does not read the
new wrapper ``mdet_sram_512x32``. So ``mdet`` and ``mdet_e4`` keep their
synthesized netlists byte for byte. Scan, clock gating, spare cells and the
hand-off views are built for the derivative as for ``mdet``.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First synthesis
     - ``mdet_m4``
     - ``mdet``
   * - Cells
     - 64,755
     - 65,475
   * - Registers
     - 11,317
     - 11,447
   * - Standard-cell area
     - 623,812 um2
     - 627,790 um2
   * - Clock gates in the RTL
     - 74
     - 78
   * - Macros
     - 4 of 683.10 x 416.54 um
     - 8 of 479.78 x 397.5 um
   * - Macro area
     - 1.138 mm2
     - 1.526 mm2

The 130 registers fewer are four capture registers of 30 flip-flops, and
the chip select and read tracking of four banks (12 flip-flops), less the
two row address bits that the deeper macro adds. The read bus loses four
of its eight inputs.

Codeword buffer
~~~~~~~~~~~~~~~

A codeword buffer is two macros, one row. Word n of a buffer is stored in
macro n[9] of its row at row address n[8:0]. The packer, the 32 x 32 word
interleaver of the reader, the ping-pong between the two buffers, the
overflow rule and the output skid buffer do not change, and a macro still
sees at most one access a cycle. The wrapper ties port 1 off (``clk1`` and
``addr1`` at 0, ``csb1`` at 1).

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Instance
     - Place
     - Buffer
     - Words
   * - ``u_sob.u_bank0``
     - north row, west, R0
     - 0
     - 0 to 511
   * - ``u_sob.u_bank1``
     - north row, east, R0
     - 0
     - 512 to 1,023
   * - ``u_sob.u_bank2``
     - south row, west, MX
     - 1
     - 0 to 511
   * - ``u_sob.u_bank3``
     - south row, east, MX
     - 1
     - 512 to 1,023

Outline
~~~~~~~

Utilization is defined as in Floorplan, and the outline is again sized to
45% of the area open to cells. Each row is two macros flush with its core
edge and aligned to the east edge, with one channel between them, so the
west part beside the rows is far wider than in ``mdet`` and the band
between the rows is lower.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Value
     - Derivation
   * - Four macros
     - 1,138,154 um2
     - 4 x 683.10 x 416.54 um
   * - Band-side halos
     - 27,324 um2
     - 4 x 683.10 x 10 um
   * - Channels between macros
     - 50,201 um2
     - 2 x 60.26 x 416.54 um, 60 um snapped to sites
   * - Area closed to cells
     - 1,215,679 um2
     - sum of the three above
   * - Open area at 45%
     - 1,386,249 um2
     - 623,812 / 0.45
   * - Core
     - 2,365.78 x 1,101.60 um
     - 2,601,928 um2 with the height 0.465 of the width, snapped to 405
       rows of 5,143 sites (2,606,143 um2)
   * - Utilization
     - 44.9%
     - 623,812 / (2,606,143 - 1,215,679)
   * - Macro row
     - 1,426.46 um
     - 2 x 683.10 + 60.26 um
   * - West part
     - 939.32 x 1,101.60 um
     - 2,365.78 - 1,426.46 um wide
   * - Band
     - 1,426.46 x 268.52 um
     - 1,101.60 - 2 x 416.54 um tall, 248.52 um open between the halos
   * - Die
     - 2,385.90 x 1,122.48 um
     - core plus 10.12 um west, 10.88 um south and 10 um north and east

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline goal
     - Limit
     - ``mdet_m4``
   * - Die area
     - at most 2,750,000 um2
     - 2,678,125 um2
   * - Die aspect, width over height
     - 1.8 to 2.2
     - 2.126

The aspect goal is the die's, not the core's. The margins add more to the
height than to the width in proportion, so the die's aspect is a little
lower than the core's (2.148), and a core from about 1.82 to 2.22 times as
wide as it is tall keeps the die within the goal (review finding D4 in
:doc:`design_review`). The die is 16% smaller than the released 3.18 mm2.
A first trial with a core twice as wide as it is tall (die 2,301.72 x
1,163.28 um, west part 855.14 um) did not complete global routing, and the
run records in runs/ give the cause. The wider core gives the west part,
which holds most of the logic, 84 um more.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 40 16

   * - Region
     - Box (um)
     - Contents
     - Density at synthesis
   * - West (fence)
     - 10.12 to 949.44, 38.08 to 1,112.48
     - ``u_equalizer`` and ``u_detector`` but the bit minimums: sample
       registers, delay lines, taps, lanes, phase trackers, channel
       tracker, QR and the three evaluators (56,173 cells, 543,196 um2)
     - 0.54
   * - Register (fence)
     - 10.12 to 949.44, 10.88 to 38.08
     - Register block and crossings (763 cells, 10,800 um2)
     - 0.42
   * - Band
     - 949.44 to 2,375.90, 437.42 to 685.94
     - Bit minimums (``u_detector.u_bit_min``) and the buffer
       (``u_sob``), not fenced. All cells outside the fences come to
       69,816 um2.
     - about 0.20

In ``mdet`` the west region holds the sample registers, delay lines, taps
and lanes, and the phase trackers and the detector stand in the band. Here
the band is too low and too short for the detector, so the west region
takes all of it but the bit minimums. Within the region the data flows
west to east as in the band of ``mdet``. The sample registers, delay lines
and taps lie at its west side, then the lanes and phase trackers, and the
channel tracker, QR and evaluators lie at its east side by the band. The
register block and its crossings stay at the south end of the west part,
in a region ten rows tall by the AHB-Lite pins.

The split follows the widest nets of the detector. The channel tracker's
two banks of Q, R and 1/r11 are broadcast to every evaluator, 330 bits
after the bank select and 640 before it. With the evaluators in the band
that broadcast would cross the band's mouth between the two west macros,
which is 268.52 um tall, or about 395 met3 tracks, and 330 bits would take
84% of them before any other net. The evaluators therefore stand beside the
tracker's banks, and only their outputs (23 nets each, 69 in all) and the
bit minimums' control cross into the band. Three evaluators and the bit
minimums, about 0.2 mm2 of cells, would also not fit the band's west half
(713 x 248.52 um, 0.177 mm2).

The band then holds the bit minimums at its west end, by the mouth, and
the packer, the capture registers, the read bus and the output skid buffer
towards the LLR pins at its east end. Its cells fill it to about 0.20, so
its height is set by the macros and the aspect, not by its logic.

Scan, the clock tree, leaf gates, taps and repair grow the west region far
more than the band, so its density is the binding one. The released level
grew by about 1.37 times from synthesis to the routed layout, and on met1
to met4 a final density of 68% has routed clean where 74% has not. The
first routed layout of the derivative gave these densities (cells and
taps, fill left out):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - West region
     - Register block
     - Band
   * - Synthesis
     - 0.54
     - 0.42
     - about 0.20
   * - Global placement
     - 0.617
     - 0.519
     - 0.234
   * - Detailed placement with spare cells
     - 0.631
     - 0.569
     - 0.250
   * - Routed
     - 0.695
     - 0.660
     - 0.282

It routed with no router violation, but the west region has little room
left for a later change of its logic.

Few nets cross the mouth. They are the evaluators' outputs to the bit
minimums, the control of the bit minimums and the buffer, the address,
select and write pins of the two west macros, whose drivers stand in the
band beside the row address registers and whose pins face the west region,
the scan signals from the pins in the south channel, one branch of the
clock tree, which feeds the band and the east macros, and configuration and
status between the register block and the buffer. On the first global
route of the level 322 nets crossed the mouth, with 188 of them on met1 and
163 on met3, less than half of the free tracks of either layer.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Interface
     - Pins
     - Placement
   * - Samples (``smp_valid``, ``smp_data``)
     - 41
     - West edge, centred on the band, on met3
   * - LLRs (``llr_valid``, ``llr_data``, ``llr_last``, ``llr_ready``)
     - 33
     - East edge, centred on the band, on met3
   * - AHB-Lite, ``hclk``, ``hresetn``, ``irq``
     - 97
     - South edge, under the west region (x 10.12 to 949.44 um), on met2
   * - ``core_clk``, ``core_rst_n``
     - 2
     - North edge within 10 um of x = 555 um (placed at 563.73 and 564.65 um), above the west region, on met2
   * - Scan (``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - 19
     - South edge, in the south channel (x 1,632.54 to 1,692.80 um), on
       met2

The AHB-Lite pins have the 939 um of the west part, 9.7 um of edge a pin,
and the scan pins keep 3.2 um a pin in the south channel.

In ``mdet`` core_clk enters in the north middle channel, near the middle
of the band. Here the north channel lies at x = 1,632.54 to 1,692.80 um,
east of most core_clk registers, which now stand in the west region. So
core_clk enters on the north edge where the tree's root is nearest the
centroid of the placed core_clk registers, above the west region and clear
of the north macros, which start at x = 949.44 um. In a trial placement of
this floorplan the 11,078 core_clk flip-flops and clock gates had their
centroid at x = 554.7 um, y = 548.4 um, so the pins stand within 10 um of
x = 555 um and the trunk buffer at x = 555 um, y = 561.7 um. The clock mux stands
at the pin, and the trunk buffer below it at the band's middle height. The
limits of Clock distribution apply unchanged.

Macro pins
~~~~~~~~~~

The 512-word macro places its pins differently from the 256-word macro,
whose clk0 is on the bottom edge with the data pins.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Edge
     - Port 0
     - Port 1
   * - Bottom, met4
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``
     - ``addr1[8:7]``
   * - Left, met3
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     -
   * - Top, met4
     -
     - ``clk1``, ``dout1``, ``addr1[1:0]``
   * - Right, met3
     -
     - ``csb1``, ``addr1[6:2]``

With R0 in the north row and MX in the south row, the bottom edge of every
macro faces the band and the left edge faces west. The left-edge pins lie
within 185 um of the band-side corner. The left edge of the west macro of a
row is the boundary of the west region, so that macro's clock, select,
write and address nets turn round the corner of the mouth from the band,
where their registers stand, and run up along the fence's east edge. The
east macro of a row takes them in the channel.

The top edge faces the core edge, so ``clk1`` and ``addr1[1:0]`` are tied
in the 10 um die margin, and ``dout1`` is left open. The right edge of the
east macro lies on the east core edge and is tied in the margin too, while
that of the west macro faces the channel and is tied there. ``addr1[8:7]``
face the band and are tied from it, beside port 0's pins.

Half-cycle read
~~~~~~~~~~~~~~~

The read works as described in Half-cycle SRAM read. The kit's typical view
gives 0.38 to 0.53 ns from clk0 to dout0 for the 512-word macro, against
0.34 to 0.48 ns for the 256-word macro, and 0.58 ns with the 10% derate.
That is 0.03 ns more than the 0.55 ns in that budget, and the estimated
slack stays at 4.4 ns. The view is typical only, so the slack is an
estimate.

The 30 used ``dout0`` pins span about 363 um of the bottom edge, twice the
182 um of the 256-word macro. The view's tables end at 27.6 fF on
``dout0``, which is also its maximum capacitance. A capture flip-flop's D
pin takes 1.6 fF at ss, which leaves about 26 fF, or about 120 um of
signal wire at about 0.2 fF a micron on the lower metals. Each capture
register therefore stands along its macro's data pins in the band, each
flip-flop near its pin. As one block at the middle of the pins, its end
flip-flops would be about 180 um from their pins.

Power grid
~~~~~~~~~~

The grid is that of the released levels: met1 rails, met4 and met5 straps,
and met5 straps over each macro joined to its met4 rings. The static IR
drop must stay at or under 3% on each rail, with each 512-word macro
counted at 9 mW. That is the statement of work's 6 mW for the 256-word
macro, scaled by the two macros' clock-pin energy per access in the kit's
typical views (13.81 against 9.59, which gives 8.64 mW) and rounded up.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static IR estimate
     - ``mdet_m4``
     - ``mdet``
   * - Macros
     - 36 mW
     - 48 mW
   * - Current with 22 mW of logic
     - 32 mA
     - 39 mA
   * - met5 straps of each net
     - about 40
     - about 44
   * - Current a strap
     - 0.8 mA
     - 0.9 mA
   * - Drop, strap fed at both ends
     - about 4 mV (0.2%)
     - about 5 mV (0.3%)
   * - Drop, strap fed at one end
     - about 17 mV (0.9%)
     - about 19 mV (1.1%)

A strap is about 2,366 um long and 42 ohm, as in ``mdet``. Each macro's
5 mA enters its rings through about 30 met5 crossings for each net.

Spare cells
~~~~~~~~~~~

The groups are those of Spare cells and metal-only changes, on a grid
drawn for this outline, because the west part now holds most of the logic.
The west part takes 6 by 8 grid points, about 157 by 134 um apart, and the
band 8 by 2, about 178 by 124 um apart, with the same groups around the
control units as in ``mdet``, 82 groups in all. Points are kept 30 um clear
of the clock trunk, which here runs down from the pin at x = 555 um in the
west part.

Power
-----

The block has a power target from release 1.5 on. Sign-off's ``power_mw`` on
the locked workload (typical corner, the workload's activity, routed
parasitics) must be at most 109.2 mW for ``mdet``, 115.4 mW for ``mdet_e4``
and 92.5 mW for ``mdet_m4``. That is a fifth less standard-cell power than
release 1.4.1, with the power that the limits count for the macros (48, 48
and 36 mW) unchanged. Every other target of the level stays met, and each
level keeps its die, pins, macro positions and regions, so release 1.5 is a
drop-in for 1.4.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table gives release 1.4.1 from sign-off's per-instance power of the
closing builds. The clock network and the register clock pins are about
three quarters of the standard-cell power.

.. list-table::
   :header-rows: 1

   * - mW
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - Sign-off ``power_mw``
     - 121.61
     - 129.35
     - 104.59
   * - Counted for the macros by the limits
     - 48.00
     - 48.00
     - 36.00
   * - Macros, typical view
     - 11.58
     - 11.58
     - 8.36
   * - Standard cells
     - 62.03
     - 69.76
     - 60.23
   * - Flip-flops
     - 28.74
     - 31.78
     - 28.68
   * - Clock buffers and inverters
     - 17.45
     - 18.09
     - 16.90
   * - Clock gates
     - 1.70
     - 1.69
     - 1.67
   * - Other logic
     - 14.14
     - 18.20
     - 12.99

Three causes stand out.

- The macros take the same clock energy on every edge of ``clk0``, selected
  or not, and the typical view has no other power. A bank is selected in
  about one cycle of a hundred on the workload (``csb0`` is high 98.9% of
  the time), so nearly all of the 11.58 mW is spent on edges that do
  nothing.
- Every leaf of the core_clk tree was a ``clkbuf_16``: 498 of them in
  ``mdet`` took 15.5 mW, 6.4 mW of it their own internal power, each
  driving 19 to 24 clock pins on about 70 fF.
- 8,219 of ``mdet``'s 11,611 flip-flops see every core_clk edge, at about
  3.0 uW each (``sdfxtp_1``, 3.5 uW for ``sdfrtp_1``, the median internal
  power in sign-off's power of release 1.4.1), and many of them hold for
  most cycles of a slot behind a load-enable multiplexer.

Macro clocks
~~~~~~~~~~~~

Each bank's macro is clocked through a gate of its own
(``u_macro_gate``, the kit wrapper ``mdet_clock_gate``), whose enable is the
bank's select and whose test enable is ``scan_en``. A macro then sees an
edge only in a cycle that reads or writes it. The macro samples its select,
address and data at the rising edge and drives read data after the falling
edge. The read data is valid from that falling edge until the macro's next
rising edge, and nothing may use it later, because the kit's model of the
macro makes it unknown after every rising edge, selected or not, while the
bench models hold it. The capture register beside the macro keeps its own
gate, which opens in the cycle after a read, so it takes the data at the
first edge after the read either way.

The saving is about 11.4 mW in ``mdet`` and ``mdet_e4`` and 8.2 mW in
``mdet_m4`` by estimate (the macro power times the unselected share).
The gate costs the macro clock pin the gate's own delay, which replaces the
small buffers that the clock tree step used to add in front of each macro,
so the half-cycle read keeps its skew budget. The select now also meets
the gate's enable setup at the gate's clock pin, which the tree reaches
about 0.4 ns before the registers, instead of the macro's setup at its own
pin. That path starts at a select register in the buffer's control and
needs no multicycle or exception. In shift mode the test enable opens every
gate, so the macros are clocked as before and the scan capture of the
select registers is unchanged.

Clock tree
~~~~~~~~~~

The tree is sized to its load. The builder clusters the free registers, the
leaf gates and the macro gates into leaves of up to 20 clock pins within
300 um, and sizes each leaf from ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``
and the inverters of the same drives, taking the smallest cell that meets
the slew aim of 0.19 ns at ss on the cluster's pins and wire. The levels
above the leaves keep the inverters ``clkinv_4`` to ``clkinv_16`` and are
sized by the builder for their own fanout, and the trunk stays a
``clkbuf_16`` below the channel. Where a leaf is an inverter, the levels
above it must invert once more, so that every register still sees the
rising edge of core_clk. The routed timing would show a register on the
falling edge as a half-cycle path.

A leaf's internal power scales with its size, and a smaller leaf also loads
the level above it less. The table gives the load that each leaf cell
drives within the aim at ss, from the kit's Liberty, and its internal power
at tt and 75 MHz. A leaf of the released size carries 19 to 24 flip-flop
pins (about 70 fF), so the saving comes from leaves of fewer pins on
``clkbuf_8`` and from inverter leaves, not from ``clkbuf_4``. A leaf gate's
clock pin (4.3 fF) loads a leaf as much as 2.4 flip-flops (1.8 fF), so a
cluster of 40 leaf gates is beyond every cell and the slow-leaf mend below
splits it.

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Load within 0.19 ns at ss
     - Flip-flop pins with wire
     - Internal power at tt, uW
   * - ``clkbuf_4``
     - 35 fF
     - about 10
     - 3.5
   * - ``clkbuf_8``
     - 62 fF
     - about 19
     - 6.9
   * - ``clkbuf_16``
     - 106 fF
     - about 33
     - 13.4 to 13.8
   * - ``clkinv_8``
     - 97 fF
     - about 30
     - 3.0 to 3.2
   * - ``clkinv_16``
     - 167 fF
     - about 51
     - 5.5 to 6.0

The saving of the tree is therefore small against the other two changes.
Trials on the same placements (record "Clock tree sized to its load") gave
1.1 mW less tree power in ``mdet_m4``, 0.4 mW less in ``mdet_e4`` and
0.07 mW more in ``mdet``, where the leaves saved 0.24 mW and the levels
above them took 0.29 mW more. Most of the tree's power is the switching of
the register clock pins and the leaf wires, which no sizing changes. The
sized tree reaches every level's latest sink earlier, by 0.01 to 0.1 ns.

The slow-leaf mend after repair takes a leaf whose registers see more than
0.20 ns at ss to the next size up before it splits a leaf of the largest
size, and the step still fails on any pin left over. Smaller leaves are
slower, so the latest sink moves by the difference of the leaf delays. The
aim of 3.30 ns at the tree step keeps 0.2 ns for routing against the limit of
3.5 ns, and the clock report of each routed level gives the figure.

The leaf-gate split and merge, the clock mux at the pin, the scan clock
balance and the spare cells' clock ties are unchanged. The gated registers
of the next section leave the tree, because each gate becomes leaf gates
beside its registers, so the tree has fewer free registers to reach.

Registers that hold
~~~~~~~~~~~~~~~~~~~

Most core_clk flip-flops of release 1.4.1 took every clock edge and held
their value through a multiplexer in front of the D pin. A flip-flop that
holds still draws its clock-pin power, about 2.98 uW for
``sky130_fd_sc_hd__sdfxtp_1`` and 3.54 uW for ``sdfrtp_1`` at tt on the
workload, so a bank that holds for most of a symbol slot is clocked through
``mdet_clock_gate`` instead, as the taps, the ring entries, the QR banks and
the capture registers already were. The gate takes the bank's load
condition as its enable and ``scan_en`` as its test enable, and the
multiplexer is removed, so the flip-flops load at every gated edge.

The load share of a bank is the share of core_clk cycles in which its
enable is high. You measure it with ``make hold_share LEVEL=... RELEASED=...``,
which runs the workload of the level's case set on the RTL with a counter
bound into every clock gate, counts the flip-flops behind each gate in the
synthesized netlist and prices them from the per-instance power and
activity of the sign-off folder named by ``RELEASED``. The saving of a gate
is its flip-flops times their clock-pin power times the hold share, less
2.20 uW for each leaf gate that layout makes of it (one for every 4.4
flip-flops, as in the released layouts). The estimate leaves out the leaf
clock buffers and wires that the gated flip-flops no longer load, which is a
further saving.

Gated banks
^^^^^^^^^^^

Load shares and savings are from the workload of ``mdet`` (S = 43) and of
``mdet_e4`` (S = 32), priced from the sign-off power of release 1.4.1 of
each level.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 8 14 12

   * - Unit
     - Bank and enable
     - Gates
     - Flip-flops
     - Load share, ``mdet`` / ``mdet_e4``
     - Saving, mW
   * - Channel tracker
     - Symbol ring entry, at ``z_valid`` with its write sequence number
     - 4
     - 288
     - 0.005 / 0.007
     - 0.71 / 0.71
   * - Channel tracker
     - Word of Q^H z, at the last product of its sum
     - 16
     - 256
     - 0.010 / 0.013
     - 0.61 / 0.61
   * - Channel tracker
     - Entry of the channel estimate, at ``dp_start`` or at its update step
       when the step size is not 0
     - 4
     - 160
     - 0.021 / 0.027
     - 0.39 / 0.38
   * - Channel tracker
     - LMS terms and sums (steps 1 to 4 and 2 to 5), weights and
       rounded steps (7 to 10 and 8 to 11)
     - 4
     - 189
     - 0.083 / 0.107
     - 0.43 / 0.41
   * - Channel tracker
     - Error of each antenna (steps 4 and 6), held decision
       (``decision_valid``) and LMS operands (LMS start)
     - 4
     - 84
     - 0.021 / 0.027
     - 0.21 / 0.20
   * - QR unit
     - Channel snapshot and write bank, at ``snapshot_valid``
     - 1
     - 129
     - 0.0003 / 0.0004
     - 0.32 / 0.32
   * - QR unit
     - Accumulator, one stage after an issue
     - 1
     - 40
     - 0.018 / 0.023
     - 0.10 / 0.10
   * - QR unit
     - Norms, cross terms, square, Newton step, root, exponents and
       mantissa, each at the program step that writes it
     - 12
     - 227
     - 0.0003 to 0.002
     - 0.57 / 0.56
   * - Phase trackers (two)
     - Symbol settings at ``y_valid``, and the registers of steps 2 to 10,
       each at its own step
     - 20
     - 430
     - 0.021 / 0.027
     - 1.05 / 1.04
   * - Phase trackers (two)
     - Rotator products at ``y_valid`` or step 4, and sums at step 1 or 5
     - 4
     - 408
     - 0.041 / 0.054
     - 0.96 / 0.94
   * - Phase trackers (two)
     - Integrator (step 6), NCO phase (step 7), cosine and sine (step 11),
       each also at the restart
     - 6
     - 176
     - 0.021 / 0.027
     - 0.52 / 0.51
   * - Total
     -
     - 76
     - 2,387
     -
     - 5.86 / 5.78

The rotator products and sums of a phase tracker had no enable before.
They loaded at every edge, and only the results that the derotation and the
error rotation take were used, so they now load only at those edges. Every
other gated register loads at exactly the edges at which it loaded before,
with the same data.

The gates add 76 clock gates to the 86 of the RTL (78 in release 1.4.1 and
one for each macro) and remove the load multiplexers. The flip-flop counts
are unchanged, and the cells of the synthesized block drop as below.

.. list-table::
   :header-rows: 1

   * - Synthesis, cells (flip-flops)
     - Before
     - After
   * - ``u_detector.u_track``
     - 7,453 (1,128)
     - 6,827 (1,128)
   * - ``u_detector.u_qr``
     - 5,822 (1,150)
     - 5,517 (1,150)
   * - ``u_equalizer.g_stream[0]``, lane and phase tracker
     - 9,045 (1,047)
     - 8,948 (1,047)
   * - ``u_equalizer.g_stream[1]``, lane and phase tracker
     - 8,910 (1,047)
     - 8,816 (1,047)
   * - ``mdet``, whole block
     - 64,899 (11,447), 0.629 mm2
     - 63,884 (11,447), 0.618 mm2

Banks that keep their clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank that loads in most cycles, or whose gate would save little, keeps
the free-running clock. The load share given here is a floor, the most
changes a cycle of any one of its bits in the released activity.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - Bank
     - Flip-flops
     - Load share at least
     - Reason
   * - Equalizer lanes, multiply-accumulate pipeline and accumulators
     - about 540 a lane
     - 0.25 to 0.35
     - The filter (cycles 0 to 27) and the tap update (4 to 31 of the next
       slot) keep the pipeline busy in about 32 of 43 cycles, and in every
       cycle at S = 32
   * - Candidate evaluators, pipeline
     - 692 each
     - 0.02 to 0.87
     - No enable, because the pipeline takes a candidate in every cycle of
       the slot, and the single-gate change check draws its gates there
   * - Bit minimums, minimums and sorting stages
     - 842
     - 0.07 to 0.66
     - The minimums (384 flip-flops) could save at most 0.95 mW at a load
       share of 0, under the 1 mW a level that would justify drawing the
       single-gate change check again
   * - Channel tracker and QR multipliers, rotation accumulator
     - 200
     - 0.01 to 0.33
     - The multipliers are shared with no enable, and the rotation runs
       in 32 cycles of a slot
   * - Buffer: packer queue and holding words, write data, read data
     - about 250
     - 0 to 0.04
     - Not gated in this release, about 0.6 mW
   * - Handshake held data, register file on hclk
     - 290
     - 0
     - Held data is named in the crossing rules, and the hclk registers
       draw two thirds of a core register's clock power

Enables and the design rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The enable of every new gate is the load condition that the register had,
except the rotator products and sums above, so the registers change at the
same edges as before and both loop latencies keep the figures of the
symbol schedule:

- Phase loop. The cosine and sine of theta_(n+1) still load at step 11,
  four cycles after step 7, and the rotator products of symbol n+1 load at its
  ``y_valid``, which the schedule places at cycle 60 or later. The products
  and sums load at both rotations of every symbol, so the derotation of
  symbol n+1 takes the new phase.
- Tap update. The quantized error of symbol n still loads at step 7 (cycle
  35 of slot n), and the lanes and taps, which apply it from cycle 4 of slot
  n+1 to cycle 31, are unchanged. Every tap is written before slot n+2
  filters, as before.

Resets. The integrator, NCO phase, cosine and sine keep their asynchronous
reset, which acts without a clock edge. Each synchronous restart by
``dp_start`` is part of the enable of the registers that it loads: the
channel estimate (identity), the integrator, the phase, the cosine and
sine, and the QR banks. The other gated registers have no reset, as
before, and the four-state run shows no unknown control output after
reset.

Configuration writes. A new configuration reaches these units only through
the symbol fields that the channel tracker takes at ``z_valid`` (modulation,
LLR shift, step size, bank and block) and the phase tracker takes at
``y_valid`` (modulation and loop gains). Those loads are the gate enables,
so a configuration applied at a codeword boundary reaches the same first
symbol as before. A configuration that enables the datapath loads the
restart values through the ``dp_start`` term of the enables.

Scan. ``scan_en`` opens every gate during shift, so each chain shifts
through the gated flip-flops at every scan_clk edge. In capture and in
functional mode ``scan_en`` is low and each gate follows its functional
enable. The gate's latch holds the enable while the clock is high, so an
enable that changes after a rising edge cannot cut a clock pulse short.

Hold at the fast corner across a new gate is set by layout. Each new gate
becomes a group of leaf gates beside its registers, as the present gates
do, so a gated register is reached through a leaf gate in place of a leaf
buffer.

Saving
^^^^^^

The 76 gates save about 5.9 mW in ``mdet``, 5.8 mW in ``mdet_e4`` and
5.9 mW in ``mdet_m4`` by the estimate above (``make hold_share`` on the RTL
of this change, priced from release 1.4.1 of each level), about a tenth of
the standard-cell power of each level. The
routed figure of each level is the power report of its closing run.

Limits kept
~~~~~~~~~~~

Every change keeps the limits of the level. They are judged on the routed
layout, and the run records give the figures.

.. list-table::
   :header-rows: 1

   * - Limit
     - How the changes keep it
   * - Insertion delay at most 3.5 ns (aim 3.35 ns), skew at most 0.6 ns
     - The clock tree step fails above 3.30 ns at its latest sink. Smaller
       leaves are slower but load the levels above them less. Both figures
       are those of the project's clock report, core_clk registers in
       functional mode at ss. Sign-off's own skew figure is the spread of
       scan_clk in shift mode, which the scan clock balance holds to the
       1.2 ns of the shift-mode port budgets, and the run records give it
       beside the clock report's.
   * - Clock pin slew at most 150 ps at tt
     - The slew step mends every pin above 0.20 ns at ss after the last
       legalization, for leaves of any size.
   * - Setup at ss, hold at ss, tt and ff
     - Repair at both corners and both modes, as before. A gate's enable
       is checked for setup and hold at the gate's clock pin.
   * - Half-cycle SRAM read
     - The macro gate's delay stands in for the former macro clock buffers.
   * - Scan shift
     - Every new gate takes ``scan_en`` as its test enable.
   * - Phase loop and tap update latencies
     - A gated register loads in every cycle in which it loaded before.
