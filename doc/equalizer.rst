Equalizer, phase trackers and symbol schedule
=============================================

The equalizer group (``mdet_equalizer``) takes the T/2 samples of both antennas, separates the two
transmitted streams with a 2x2 fractionally spaced equalizer, removes the phase drift of each
transmit oscillator and hands one derotated symbol pair at a time to the detector. It also decides
when each symbol is processed, skipped or flushed, and it loads new configurations at codeword
boundaries. Everything runs on ``core_clk`` and uses the synchronized core reset.

The group contains the scheduler (``mdet_sched``), the sample delay line (``mdet_delay_line``), the
tap store (``mdet_eq_taps``), two filter lanes (``mdet_eq_lane``, one for each output stream) and two
phase trackers (``mdet_pn_track``). The bit-exact and cycle-exact reference is ``model/equalizer.py``
(class ``EqualizerModel``).

In this section all numbers are two's complement unless marked unsigned. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity. ``sat_N(v)`` clamps v to the range of an N-bit
signed number.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset (active low)
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 40
     - Samples from the ports, taken by the input register
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 27
     - Received configuration ``{ENABLE, CONFIG[25:0]}``, a one-cycle pulse
   * - ``tap_valid``, ``tap_index``
     - in
     - 1, 6
     - Tap write pulse and tap address ``{s, a, k[3:0]}``
   * - ``tap_re``, ``tap_im``
     - in
     - 18, 18
     - Tap value, Q2.15
   * - ``sob_idle``
     - in
     - 1
     - The soft-output buffer has no descriptor queued and no flush running
   * - ``z_valid``
     - out
     - 1
     - One cycle for each processed symbol
   * - ``z0_re``, ``z0_im``, ``z1_re``, ``z1_im``
     - out
     - 12 each
     - Derotated outputs of stream 0 and 1, valid with ``z_valid``
   * - ``ctx_index``, ``ctx_mod0``, ``ctx_mod1``, ``ctx_det_mu``, ``ctx_llr_shift``
     - out
     - 16, 2, 2, 5, 4
     - Symbol index and configuration of the symbol, valid with ``z_valid``
   * - ``dp_start``
     - out
     - 1
     - One-cycle pulse when the datapath is enabled
   * - ``desc_valid``, ``desc_kind``, ``desc_mod0``, ``desc_mod1``
     - out
     - 1, 2, 2, 2
     - One descriptor for each symbol and each flush (kind 0 processed, 1 skipped, 2 flush)
   * - ``stat_enabled``, ``stat_pending``
     - out
     - 1, 1
     - The datapath is enabled, a received configuration waits to be loaded
   * - ``stat_applied_codeword``
     - out
     - 16
     - Codeword index at which the last configuration was loaded
   * - ``stat_overrun_count``, ``overrun``
     - out
     - 16, 1
     - Skipped symbols since the core reset (saturating), and a pulse for each

Timing conventions
------------------

Cycles are numbered by the rising edges of ``clk``. Registers that change at edge T hold their new
value during cycle T, which ends at edge T+1. A pulse output "at cycle T" is high from edge T to edge
T+1. The reference model uses the same numbering, so you can compare every output cycle by cycle.

Sample input and delay line
---------------------------

The input register takes ``smp_valid`` and ``smp_data`` at every edge. A sample that it holds
during cycle T-1 is written into the delay line at edge T, provided the datapath is enabled during
that cycle. This edge is the sample's write cycle. Samples that arrive while the datapath is
disabled or the core is in reset are dropped and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``smp_data``
     - Field
     - Format
   * - [9:0], [19:10]
     - Antenna 0 I, Q
     - Signed 10-bit integer
   * - [29:20], [39:30]
     - Antenna 1 I, Q
     - Signed 10-bit integer

Valid samples are counted from j = 0 after each enable. Symbol n consists of samples 2n and 2n+1 of
both antennas. Each antenna has a circular buffer of 20 complex entries, and sample j is written
into entry j mod 20. The filter input for symbol n is x[a][k] = sample 2n+1-k of antenna a, for
k = 0 to 11. A sample with a negative index reads as 0, so the buffer needs no clearing at enable.
Each entry has its own clock gate, enabled in the cycle before the entry is written.

The buffer has two read ports, and each port's registered output goes to both lanes. The filter
port reads the symbol that is being filtered. The update port reads the previous symbol's samples
for the tap update.

Symbol schedule
---------------

A slot lasts S = ceil(128 / NUM_EVAL) cycles, which is 32 cycles for NUM_EVAL = 4 and 43 cycles for
NUM_EVAL = 3. The slot of symbol n starts at the first edge at which both samples of symbol n have
been written at earlier edges, the previous slot has ended, the datapath is enabled, and no
disabling configuration is pending. A slot that starts at edge T ends at edge T+S, so the next slot
can start at that edge. The slot's cycles are numbered from 0 (cycle T).

Skip rule
   If the first sample of symbol n+2 (sample 2n+4) has been written at an edge before the slot's
   start, symbol n is skipped. A skipped slot lasts one cycle. It does no filtering and no tap
   update, the pending tap update from symbol n-1 is dropped, and the phase loops keep their state.
   The overrun count is incremented (saturating at 65,535), and ``overrun`` pulses at cycle 0.

Input timing rule
   Valid samples must be at least 8 cycles apart. With this rule the delay line never overwrites a
   sample that a running slot still reads, whatever the arrival jitter. A processed slot starts
   with at most sample 2n+3 written. The last read of the update port, at cycle 27, needs sample
   2n-12 of the previous symbol's window, which is overwritten by sample 2n+8. That sample can
   arrive at cycle 32 at the earliest, because samples 2n+4 to 2n+7 take the writes at cycles 0, 8,
   16 and 24.

Every slot pushes one descriptor at its cycle 0, with the slot's modulations and kind 0
(processed) or 1 (skipped).

The following table gives the steps of a processed slot. The tap update of symbol n-1 reads the
samples at cycles 4 to 27 and the taps at cycles 7 to 30, and it writes each tap at the end of the
cycle after its read. The filter reads tap (a, k) at cycle 12a+k, before its update is written at
the end of cycle 8+12a+k. Symbol n thus filters with the taps from before the update by symbol
n-1's error, and symbol n+1 filters with the updated taps, whatever the gap between the slots.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Slot cycle
     - Step
   * - 0 to 23
     - Filter reads of tap (s, a, k) for both s, and of sample x[a][k], at cycle 12a+k
   * - 1 to 27
     - Products, accumulation, rounding and saturation. y is held from cycle 28
   * - 4 to 27
     - Update-port reads of x[a][k] of symbol n-1, at cycle 4+12a+k
   * - 7 to 31
     - Tap (s, a, k) read at cycle 7+12a+k, written at the end of cycle 8+12a+k
   * - 28 to 30
     - Derotation. ``z_valid`` and z at cycle 31, with the symbol's context
   * - 31 to 35
     - Slicer, error, error rotation, quantizer. Q(e) is held from cycle 36
   * - 32 to 39
     - Phase detector, loop filter, NCO, then the sine table. cos and sin are held from cycle 40

The next derotation starts at cycle 28 of the next slot, that is, at cycle 60 of this slot or
later, so the new cos and sin arrive with 20 cycles to spare. The quantized error is first used
at cycle 5 of the next slot, which is cycle 37 of this slot at the earliest, one cycle after it is
ready.

Configuration loading
---------------------

``cfg_data`` is ``{ENABLE, CONFIG[25:0]}`` with these fields.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use in this group
   * - [1:0], [3:2]
     - MOD0, MOD1
     - Slicer grid and bits per stream. 0 QPSK, 1 16-QAM, 2 64-QAM, 3 acts as 64-QAM
   * - [8:4]
     - EQ_MU
     - LMS step shift, 0 to 31
   * - [12:9], [16:13]
     - PN_KP, PN_KI
     - Phase loop shifts, 0 to 15
   * - [21:17], [25:22]
     - DET_MU, LLR_SHIFT
     - Passed to the detector in the symbol context
   * - [26]
     - ENABLE
     - Datapath on

A configuration is taken into the pending register at the edge where ``cfg_valid`` is high, and it is
considered for loading from the next edge on. A newer configuration replaces one that is still
pending. If a configuration is loaded at the same edge as a new one arrives, the old one is loaded
and the new one stays pending. ``stat_pending`` shows the pending register.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State and ENABLE
     - Loading
   * - Disabled, ENABLE = 0
     - Loaded at the next edge. Only the fields change
   * - Disabled, ENABLE = 1
     - Loaded at the first edge at which ``sob_idle`` is 1. The sample count, symbol index,
       codeword position and both phase loops restart at 0, any pending tap update is cleared,
       ``dp_start`` pulses and ``stat_applied_codeword`` becomes 0. The first sample written at the
       next edge or later is sample 0
   * - Enabled, ENABLE = 0
     - Loaded at the end of the running slot, or at the next edge if no slot is running. The datapath
       stops, the pending tap update is dropped, a flush descriptor (kind 2, with the modulations of
       the configuration that was running) is pushed at the loading edge, and later samples are
       dropped
   * - Enabled, ENABLE = 1
     - Loaded at the start of the first slot, processed or skipped, whose symbol begins at a codeword
       boundary. That slot and all later ones use it

Each symbol keeps the configuration in force at its slot start through all of its steps, including
its own tap update in the next slot. A new EQ_MU therefore first acts on the update from the first
symbol of the new configuration.

The codeword position counts LLRs over all symbols since the enable, skipped ones included. A
symbol adds b = b0 + b1, with 2, 4 or 6 bits per stream for QPSK, 16-QAM and 64-QAM. A symbol
begins at a codeword boundary when the position before it is a multiple of 6,144. When a
configuration is loaded, ``stat_applied_codeword`` is set to floor(position / 6144) (modulo 65,536),
which is the codeword that starts at that symbol for a boundary load. After a core reset the
configuration is 0 (disabled) and the applied codeword is 0. The taps have no reset value.

Equalizer filter
----------------

Each lane s computes one complex multiply and accumulate per cycle for 24 cycles.

.. math::

   acc_s = \sum_{a=0}^{1} \sum_{k=0}^{11} w[s][a][k] \, x[a][k], \qquad
   y_s = sat_{12}((acc_s + 2^{14}) >>> 15)

The sum is exact (34 bits cover it), and the real and imaginary parts are rounded and saturated
separately. Taps are signed 18-bit Q2.15 (1.0 = 32,768). Each 18 x 10 product is formed in two
register stages (two 5-bit halves of the sample, then their sum).

Tap loading and LMS update
--------------------------

Software writes a tap through ``tap_valid`` with ``tap_index = {s, a, k[3:0]}``. The write is made
at the edge where ``tap_valid`` is high, only if the datapath is disabled during that cycle and
k is 11 or less. Other tap writes are dropped. Each of the 48 taps has one clock gate.

After symbol n is processed, its quantized error Q(e) of each stream waits for slot n+1. If symbol
n+1 is processed, every tap is updated there from x of symbol n.

.. math::

   t = Q(e_s) \, \overline{x[a][k]}, \qquad
   w[s][a][k] \leftarrow sat_{18}\left(w[s][a][k] + ((t + r) >>> \mu)\right)

μ is EQ_MU of symbol n, and r is 2^(μ-1) for μ > 0 and 0 for μ = 0, so the step rounds half up.
The real and imaginary parts of t are Q_re x_re + Q_im x_im and Q_im x_re - Q_re x_im, computed
exactly before the shift. The update is dropped if symbol n+1 is skipped or the datapath is
disabled.

Phase tracker
-------------

Each stream has its own tracker with a 16-bit NCO phase θ (unsigned, 2^16 = one turn), an integrator
I (signed 24 bits, 8 fraction bits below the phase LSB) and registers for cos θ and sin θ. θ and I
restart at 0 at every enable and the cos θ and sin θ registers at 16384 and 0, the table's values
for θ = 0. A skipped symbol leaves them unchanged.

Sine lookup
   The quarter-wave table holds T[i] = floor(2^14 sin(π i / 512) + 0.5) for i = 0 to 256, as
   unsigned 15-bit values. Its RTL (``mdet_pn_sine_rom``) is generated by
   ``python3 model/equalizer.py --sine-rom rtl/mdet_pn_sine_rom.sv``. The phase is rounded to
   θr = (θ + 32) mod 2^16, with quadrant q = θr[15:14] and index i = θr[13:6].

   .. list-table::
      :header-rows: 1

      * - q
        - cos θ
        - sin θ
      * - 0
        - T[256-i]
        - T[i]
      * - 1
        - -T[i]
        - T[256-i]
      * - 2
        - -T[256-i]
        - -T[i]
      * - 3
        - T[i]
        - -T[256-i]

Derotation
   z = y e^(-jθ), with z_re = sat12((y_re cos + y_im sin + 2^13) >>> 14) and
   z_im = sat12((y_im cos - y_re sin + 2^13) >>> 14).

Slicer and error
   The grid unit u and the number of levels M per axis are 512 and 2 for QPSK, 256 and 4 for
   16-QAM, and 128 and 8 for 64-QAM. Each component v of z is sliced to the odd level
   l = clamp(2 floor(v / 2u) + 1, -(M-1), M-1), and the decision is d = l u. The error is
   e = sat12(d - z) per component.

Phase detector and loop
   The phase error is p = z_im l_re - z_re l_im (exact, at most 28,672 in magnitude). The loop
   updates, in this order,

   .. math::

      I \leftarrow sat_{24}(I + ((p \cdot 2^8) >>> K_I)), \qquad
      \theta \leftarrow (\theta + (p >>> K_P) + (I >>> 8)) \ \mathrm{mod}\ 2^{16}

   with K_P = PN_KP and K_I = PN_KI of the symbol.

LMS error
   The error is rotated back by the same θ that derotated the symbol, e' = e e^(+jθ), with
   e'_re = sat12((e_re cos - e_im sin + 2^13) >>> 14) and
   e'_im = sat12((e_im cos + e_re sin + 2^13) >>> 14). Each component is then quantized to a sign
   and a power of two, Q(v) = 0 for v = 0, and otherwise sign(v) 2^p with p = floor(log2(abs(v))),
   so p is 0 to 11.

The derotation and the error rotation share one set of four multipliers, because they run at
different cycles of the slot.

Reference model
---------------

The model runs the schedule edge by edge and returns one record for each slot and flush, in
symbol order. You call it as follows.

.. code-block:: python

   model = EqualizerModel(num_eval=4)
   model.load_tap(s, a, k, re, im)
   records = model.run(config, arrivals, config_events, tap_events, idle_low)

``config`` is loaded as an enable at cycle -1 (or ``None`` to start disabled). ``arrivals`` are
``(cycle, data40)`` pairs at the samples' write cycles. ``config_events`` are
``(cycle, cfg27)`` pairs at the cycles where ``cfg_valid`` is high, and ``tap_events`` are
``(cycle, s, a, k, re, im)``. ``idle_low`` lists ``(first, end)`` cycle ranges in which ``sob_idle``
is 0. A record holds ``kind``, ``index``, ``mod0``, ``mod1`` and ``cycle`` (the slot's first cycle,
or the flush cycle). Processed records add ``z``, ``ctx`` and ``z_cycle``. The record of a slot that
loaded a configuration, each flush record, and the first record after an enable carry
``applied_codeword``, and that first record also carries ``dp_start`` (the enable cycle). ``loads``
lists every configuration load with its cycle.

Unit test
---------

``tests/unit/equalizer/run.sh`` builds the testbench ``tb_equalizer`` for NUM_EVAL = 4 and 3 with
the simulator front end of tools/, generates vectors from the model with
``gen_vectors.py`` and compares every descriptor, z, context, ``dp_start``, ``overrun``, the applied
codeword and the enabled state in every cycle, and the final overrun count. The cases are random
arrivals with jitter, bursts and pauses (``jitter``), frequent configuration changes
(``boundary``), full-scale taps with extreme step sizes and many disables (``stress``), and a
directed case (``directed``) that skips the symbol at a codeword boundary while a configuration
waits, delivers a configuration on the edge of a load, and disables once between slots and once
inside a slot. The bench starts from a random state, and the script ends with a line of passed and
failed runs.
