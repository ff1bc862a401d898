Ports and registers
===================

FUMITORY-MDET has three clock domains. The core (``core_clk``, 75 MHz) takes
the samples of both antennas at the west edge and sends LLR words to the LDPC
decoder at the east edge. The register block (``hclk``, 50 MHz, asynchronous
to the core) is an AHB-Lite slave at the south edge. ``scan_clk`` replaces
both clocks in scan mode. This page gives what you see at the ports and in the
registers. The symbol schedule and the arithmetic are specified in
:doc:`equalizer` and :doc:`detector`.

Ports
-----

Timing is given for functional mode against the port's clock, as the input
or output delay range that the block is built for. The scan ports are timed
in shift mode against ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Bits
     - Timing
     - Description
   * - ``core_clk``
     - in
     - 1
     - 13.333 ns
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a two-flop synchronizer
   * - ``smp_valid``
     - in
     - 1
     - 0 to 5.3 ns
     - A sample is on ``smp_data`` in this cycle
   * - ``smp_data``
     - in
     - 40
     - 0 to 5.3 ns
     - [9:0] antenna 0 I, [19:10] antenna 0 Q, [29:20] antenna 1 I, [39:30] antenna 1 Q, two's complement
   * - ``llr_valid``
     - out
     - 1
     - 0 to 6.7 ns
     - An LLR word is on ``llr_data``
   * - ``llr_data``
     - out
     - 30
     - 0 to 6.7 ns
     - Six 5-bit LLRs, the first code bit in [4:0]
   * - ``llr_last``
     - out
     - 1
     - 0 to 6.7 ns
     - The word is the last of a codeword
   * - ``llr_ready``
     - in
     - 1
     - 0 to 6.7 ns
     - The decoder takes the word at the next rising edge
   * - ``hclk``
     - in
     - 1
     - 20 ns
     - Register clock
   * - ``hresetn``
     - in
     - 1
     - 0 to 9 ns
     - Register reset, active low, released synchronously to ``hclk`` by the system
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - 0 to 9 ns
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - 0 to 9 ns
     - AHB-Lite slave outputs. ``hreadyout`` is always 1 and ``hresp`` always OKAY
   * - ``irq``
     - out
     - 1
     - 0 to 9 ns
     - Interrupt, level, high while any enabled event is set
   * - ``scan_clk``
     - in
     - 1
     - 40 ns
     - Scan clock, used for both domains when ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Selects ``scan_clk`` and holds both resets inactive
   * - ``scan_en``
     - in
     - 1
     - 0 to 16 ns
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - 0 to 16 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 0 to 16 ns
     - Scan chain outputs, tied low until the chains are stitched in the layout

In functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` must be 0.

Sample input
------------

The front end drives one sample per cycle at most, with ``smp_valid`` high for
that cycle. Valid samples must be at least 8 ``core_clk`` cycles apart. There
is no ready signal, so the block always takes a valid sample, and drops it
while the core is in reset or the datapath is disabled. Which samples form a
symbol, and when a symbol is skipped, is specified in :doc:`equalizer`
(Sample input and delay line, Symbol schedule).

LLR output
----------

The output is a valid/ready stream on ``core_clk``. A word is transferred at
a rising edge where ``llr_valid`` and ``llr_ready`` are both 1. While
``llr_valid`` is 1 and ``llr_ready`` is 0, the block holds ``llr_valid``,
``llr_data`` and ``llr_last`` unchanged. ``llr_valid`` never waits for
``llr_ready``, and ``llr_ready`` may change in any cycle. The words come from
registers at the port, so ``llr_ready`` reaches no output in the same cycle.

A codeword holds 6,144 LLRs in 1,024 words, and ``llr_last`` marks its last
word. Codewords are sent in the order of their symbols, and each is sent
complete or not at all. The stream never carries a partial codeword, also
across an overflow, a disable or a back-pressure stall of any length. Only a
core reset can cut a codeword short, so the decoder's input must be reset
together with the block.

Within a codeword the words are sent interleaved. LLR *i* of the codeword
(counted in symbol order from 0) is stored in word *n* = floor(*i* / 6), in
bits [5k+4:5k] with k = *i* mod 6. The m-th word sent (m = 0 to 1,023) is
stored word

   n = 32 (m mod 32) + floor(m / 32)

so the words of a codeword pass a 32 by 32 word interleaver, written by rows
and read by columns.

Each LLR is a 5-bit two's complement number from -15 to +15. A positive LLR
means that the code bit is more likely 0. The LLRs of a skipped symbol are 0.

The block sends at most two words in any five cycles, so a codeword takes at
least 2,560 cycles to leave. The first word of a codeword can leave five
cycles after the packer completes its last word, if the codeword before it
has been read.

Overflow
~~~~~~~~

The buffer holds two codewords. A codeword that starts while both are still
occupied is discarded whole. The decision is taken once, when the first word
of the codeword (its LLRs 0 to 5) is complete. At that moment the buffer that
it would fill must have been read out, that is, the read of its last word
must have been issued. If not, none of the codeword's words is written,
OVERFLOW_COUNT increments (saturating at 65,535) and the codeword after it
tries the same buffer again. With ``llr_ready`` always 1 an overflow cannot
occur, because a codeword leaves in 2,560 cycles and fills in 8,192 cycles or
more (512 symbols at 64-QAM, one symbol in 16 cycles at the fastest sample
rate).

Disable
~~~~~~~

When a configuration with ENABLE = 0 is loaded, the equalizer queues a flush
behind the last symbol. When the packer reaches the flush, after the LLRs of
every symbol before it, the partly filled codeword is dropped. Its words that
were already written are never read, and the next codeword after the next
enable starts in the same buffer. Complete codewords in the buffers are still
sent. A new enable is loaded only once the buffer is idle (see
:doc:`equalizer`, Configuration loading).

Soft-output buffer
------------------

The buffer is built from eight 256 by 32 SRAM macros. Macros 0 to 3 form
buffer 0 in the north row and macros 4 to 7 buffer 1 in the south row, used
in turn. A macro word holds six LLRs in bits [29:0], and bits [31:30] are
written as 0 and not read.

For every symbol the equalizer queues a descriptor (processed, skipped or
flush) with the modulation of both streams. A processed descriptor waits for
the detector's LLRs of that symbol, which come in the same order and at least
S cycles apart. A queue of 16 descriptors holds the symbols in flight, and
the detector's LLRs are held in one register until their descriptor is at
the head of the queue.

The packer takes one stream of the head descriptor per cycle and appends its
LLRs to the word being filled, stream 0 first, most significant bit first.
QPSK gives 2 LLRs, 16-QAM 4 and 64-QAM 6 (MOD code 3 acts as 64-QAM). A
skipped symbol appends the same number of zero LLRs, so that every codeword
keeps its length and alignment. The LLRs of a symbol continue across word and
codeword boundaries. With 64-QAM on stream 0 and 16-QAM on stream 1, for
example, word 0 holds the six stream 0 LLRs of symbol 0, and word 1 holds
its four stream 1 LLRs and the first two stream 0 LLRs of symbol 1.

Word *n* of a codeword (0 to 1,023) is written to macro *n*\ [9:8] of its
buffer at row *n*\ [7:0]. The reader sends word m from row
{m[2:0], m[9:5]} of macro m[4:3]. A buffer is either filling or draining, so
a macro is never read and written in one cycle. Read data leaves the macro
after the falling edge and is captured at the next rising edge in a register
beside the macro. The eight capture registers feed an AND-OR bus to a
two-entry skid buffer at the east edge, which drives the ports.

``sob_idle`` is 1 while the descriptor queue is empty. A flush is taken in
one cycle, so no flush is then in progress.

Register map
------------

Registers are 32 bits wide at word addresses in ``haddr[11:0]``. Bits not
listed read 0 and ignore writes. Unmapped addresses read 0 and ignore writes.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D440100
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] APPLY, [2] TAP_WRITE
   * - 0x008
     - CONFIG
     - RW
     - 0
     - [25:0] configuration fields
   * - 0x00C
     - STATUS
     - RO
     - see text
     - [0] CORE_IN_RESET, [1] CORE_ENABLED, [2] APPLY_BUSY, [3] TAP_BUSY, [4] CONFIG_PENDING,
       [31:16] APPLIED_CODEWORD
   * - 0x010
     - EVENTS
     - W1C
     - 0
     - [0] OVERRUN, [1] OVERFLOW, [2] APPLIED
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] one enable per event
   * - 0x018
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] skipped symbols since the core reset, saturating
   * - 0x01C
     - OVERFLOW_COUNT
     - RO
     - 0
     - [15:0] discarded codewords since the core reset, saturating
   * - 0x020
     - CODEWORD_COUNT
     - RO
     - 0
     - [15:0] codewords sent complete since the core reset, wrapping
   * - 0x024
     - TAP_INDEX
     - RW
     - 0
     - [5:0] {s, a, k[3:0]}: stream s, antenna a, tap k (0 to 11)
   * - 0x028
     - TAP_RE
     - RW
     - 0
     - [17:0] real part of the tap, Q2.15
   * - 0x02C
     - TAP_IM
     - RW
     - 0
     - [17:0] imaginary part of the tap, Q2.15

The reset values hold after ``hresetn``. While the core is in reset, STATUS
shows CORE_IN_RESET = 1, APPLY_BUSY and TAP_BUSY as they are, and 0 in every
core field. Once the core is out of reset its fields show the core's state.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Field
     - Function
   * - 0
     - ENABLE
     - The ENABLE bit sent to the core by APPLY. Reads the value last written
   * - 1
     - APPLY
     - Write 1 to send {ENABLE, CONFIG} to the core, with ENABLE taken from the same write. Reads 1
       until the transfer has completed and STATUS shows the core's state after it
   * - 2
     - TAP_WRITE
     - Write 1 to send {TAP_INDEX, TAP_RE, TAP_IM} to the core. Reads 1 until the transfer has
       completed

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - 1:0
     - MOD0
     - Modulation of stream 0: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 acts as 64-QAM
   * - 3:2
     - MOD1
     - Modulation of stream 1, coded as MOD0
   * - 8:4
     - EQ_MU
     - Step size of the equalizer's LMS update
   * - 12:9
     - PN_KP
     - Proportional gain of both phase trackers
   * - 16:13
     - PN_KI
     - Integral gain of both phase trackers
   * - 21:17
     - DET_MU
     - Step size of the detector's channel tracking
   * - 25:22
     - LLR_SHIFT
     - Scaling of the LLRs

The use of each field is specified in :doc:`equalizer` and :doc:`detector`.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Function
   * - 0
     - CORE_IN_RESET
     - 1 while the core is in reset, and for two ``hclk`` edges after its reset synchronizer releases
   * - 1
     - CORE_ENABLED
     - The core datapath is enabled
   * - 2
     - APPLY_BUSY
     - Same as CTRL.APPLY
   * - 3
     - TAP_BUSY
     - Same as CTRL.TAP_WRITE
   * - 4
     - CONFIG_PENDING
     - The core holds a received configuration that it has not loaded yet
   * - 31:16
     - APPLIED_CODEWORD
     - Index of the codeword from which the last loaded configuration applies

EVENTS and interrupt
~~~~~~~~~~~~~~~~~~~~

OVERRUN sets when a received OVERRUN_COUNT differs from the one received
before it, and OVERFLOW likewise with OVERFLOW_COUNT. APPLIED sets when
CTRL.APPLY returns to 0 after a transfer. The first status received after
either reset sets no event. Several changes between two status copies set the
event once. A saturated count no longer changes and sets no event.

Write 1 to a bit of EVENTS to clear it. ``irq`` is a register that follows
EVENTS AND IRQ_ENABLE, ORed over the three bits, one ``hclk`` cycle later.

AHB-Lite behaviour
------------------

The slave has zero wait states. ``hreadyout`` is always 1 and ``hresp``
always OKAY. An address phase is taken at a rising edge where ``hready`` is
1, and a transfer is one with ``hsel`` = 1 and ``htrans`` NONSEQ or SEQ.

- A write is performed at the end of its data phase with ``hwdata``. Only
  aligned word writes (``hsize`` = 2, ``haddr[1:0]`` = 0) are taken. Other
  writes complete OKAY and change nothing.
- A read returns the whole word at ``haddr[11:2]`` for any ``hsize``.
  ``hrdata`` is valid in the data phase and reflects every write that has
  completed, so a read that directly follows a write to the same register
  returns the new value.
- ``hburst``, ``hprot`` and ``hmastlock`` are ignored. Each beat of a burst
  is taken as a single transfer at its own address.

Transfers to the core
---------------------

APPLY and TAP_WRITE each start a four-phase request and acknowledge handshake
to ``core_clk``. The data is copied into a held register when the write
completes, so later writes to CONFIG or the tap registers do not change a
transfer in flight. While the core is out of reset it receives the data
within 4 ``hclk`` cycles of the ``hclk`` edge that ends the write's data
phase. TAP_WRITE reads 0 again within 12 ``hclk`` cycles of that edge. APPLY
stays 1 until two more status copies have arrived from the core after the
acknowledge, because the first may have left the core before the
configuration arrived. It reads 0 within 32 ``hclk`` cycles of that edge,
and from then on STATUS shows the configuration as received (CONFIG_PENDING,
CORE_ENABLED and APPLIED_CODEWORD). A core reset after the core has received
the configuration ends the wait without an APPLIED event, except that one
less than one ``hclk`` cycle after the receipt can instead leave APPLY busy
until the core receives it again (see Resets). What the core does with a
configuration (hold it as pending, load it at a codeword boundary or at once)
is specified in :doc:`equalizer` (Configuration loading). A tap write is performed only while
the core datapath is disabled, and is otherwise acknowledged and dropped.

Status, counts and APPLIED_CODEWORD come back from the core as one word by
the same kind of handshake, resent continuously. A value read over the bus is
at most 20 ``hclk`` cycles (400 ns) old, and the fields of one STATUS read
come from one copy.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - APPLY written while an APPLY transfer is busy
     - The new APPLY is ignored, and no second transfer starts. ENABLE of that write is still stored
       in CTRL. Wait for CTRL.APPLY = 0 before the next APPLY
   * - TAP_WRITE written while a tap transfer is busy
     - Ignored, like APPLY
   * - APPLY and TAP_WRITE in one write
     - Both transfers start. The order in which the core receives them is free
   * - CONFIG or a tap register written while its transfer is busy
     - The transfer keeps the value copied at its start
   * - Configuration received while another is pending in the core
     - The newer one replaces the pending one (see :doc:`equalizer`)
   * - TAP_WRITE while the core datapath is enabled
     - Acknowledged (TAP_WRITE returns to 0) and dropped by the core
   * - A counter read while it increments
     - The read returns the value of one status copy, old or new. The order is free
   * - Overflow and overrun in the same slot
     - Both counts increment, and both events set independently
   * - W1C write in the cycle in which the event sets again
     - The event stays set
   * - Reset during a transfer
     - See the next section

Resets
------

Both resets are active low and asserted asynchronously. ``core_rst_n`` is
released through a two-flop synchronizer, so samples are taken from the third
rising edge of ``core_clk`` after it rises. ``hresetn`` is released by the
system synchronously to ``hclk``, and an address phase at the first rising
edge after its release is taken. No port accepts a transfer while the logic
behind it is in reset: samples are dropped during a core reset,
``llr_valid`` is 0 from the assertion of a core reset, and AHB-Lite
transfers change nothing while ``hresetn`` is low (``hreadyout`` stays 1).

The minimum length of each reset is 8 ``core_clk`` cycles plus 4 ``hclk``
cycles, 187 ns, with both clocks running. A reset of one domain must last
until the other domain has seen the dropped request or acknowledge of every
handshake, which takes up to three edges of the other clock (60 ns for
``hclk``). The 187 ns cover this with margin, and the design needs no more.
Both resets may overlap in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - The equalizer, detector and buffer return to their reset state. The core configuration is
       disabled with all fields 0, and the taps hold no defined value, so you must load the taps and
       apply a configuration again. Codewords in the buffer are lost, and a codeword that is being sent
       is cut short. The register block keeps every
       register. STATUS shows CORE_IN_RESET, its core fields and the three counts read 0 until the
       first status copy after the reset, which sets no event. A transfer that the core had not received stays busy and is
       received when the core leaves reset. One that it received at least one ``hclk`` cycle before
       the reset is lost, and one received less than one ``hclk`` cycle before it is either lost or
       received again when the core leaves reset
   * - ``hresetn``
     - Every register returns to its reset value, and ``irq`` goes low. The core keeps running on the
       configuration it has loaded. A transfer in flight is either received by the core complete or
       not received at all, never with cleared data. The counts read 0 until the first status copy
       after the reset, which shows the core's counts and sets no event
   * - both
     - Both of the above. After both resets the core is disabled and every register holds its reset
       value

While ``scan_mode`` is 1 both resets are held inactive.

Test ports
----------

``scan_mode`` = 1 selects ``scan_clk`` for both clock trees and holds both
resets inactive. ``scan_en`` = 1 shifts the eight scan chains and opens every
clock gate. The ``hclk`` flip-flops form one chain and the ``core_clk``
flip-flops the other seven.
