Max-log detector
================

The detector group (``mdet_detector``) turns each derotated symbol pair from the equalizer into
twelve 5-bit LLRs, six per stream. It tracks the residual 2x2 channel ``H`` (``z ~ H d``) from its
own hard decisions, refreshes a QR factorization of ``H`` for both layer orderings every 64
symbols, and evaluates every point of the enumerated layer of each ordering while the other layer
is sliced. The per-bit minimums of the metric give max-log LLRs. Everything runs on ``core_clk``
with the synchronized core reset.

The group contains the tracking and rotation unit (``mdet_det_track``), the QR unit with its two
banks (``mdet_qr``), the candidate issue sequencer (``mdet_det_issue``), ``NUM_EVAL`` candidate
evaluators (``mdet_cand_eval``) and the minimum and LLR unit (``mdet_bit_min``). The two-stage
multiplier ``mdet_det_mult`` and the candidate decoder ``mdet_det_candidate`` are shared helpers.
The bit-exact reference is ``model/detector.py`` (class ``DetectorModel``). Its results do not
depend on ``NUM_EVAL``.

In this section all numbers are two's complement unless marked unsigned. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity, and a negative shift amount shifts left.
``sat_N(v)`` clamps v to the range of an N-bit signed number, and ``clamp(v, a, b)`` to [a, b].
A complex product with a level pair ``l = (l_re, l_im)`` is written ``x * l``.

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
     - Test enable of the two bank clock gates
   * - ``dp_start``
     - in
     - 1
     - Datapath enabled: restart (see Start and reset)
   * - ``z_valid``
     - in
     - 1
     - One cycle per processed symbol, at least S = ceil(128 / NUM_EVAL) cycles apart
   * - ``z0_re``, ``z0_im``, ``z1_re``, ``z1_im``
     - in
     - 12 each
     - Derotated symbol of stream 0 and 1
   * - ``ctx_index``
     - in
     - 16
     - Symbol index, counted over processed and skipped symbols, wrapping at 2^16
   * - ``ctx_mod0``, ``ctx_mod1``
     - in
     - 2 each
     - Modulation of stream 0 and 1 (0 QPSK, 1 16-QAM, 2 and 3 64-QAM)
   * - ``ctx_det_mu``, ``ctx_llr_shift``
     - in
     - 5, 4
     - DET_MU and LLR_SHIFT of the symbol's configuration
   * - ``llr_out_valid``
     - out
     - 1
     - One cycle per processed symbol, in input order, 50 + S cycles after its ``z_valid``
   * - ``llr_out0``, ``llr_out1``
     - out
     - 30 each
     - LLRs of stream 0 and 1, most significant bit in [4:0]; unused fields are 0

Number formats
--------------

Per modulation, the grid unit is u = 2^k with k = 9 (QPSK), 8 (16-QAM) or 7 (64-QAM), and each axis
has m = 2, 4 or 8 levels. A level is an odd integer ``2 i - (m - 1)`` for the level index
i = 0 to m - 1, and a point is the level pair times u in z units.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Quantity
     - Format
     - Notes
   * - z
     - 12 bits, integer
     - Equalizer output unit
   * - H entries
     - 20 bits, Q2.17
     - Identity is 131072; saturated to [-2^19, 2^19 - 1]
   * - Q entries q_a, q_b
     - 16 bits, Q1.14
     - First column of Q; the second is ``(-conj(q_b), conj(q_a))``
   * - r11
     - 16 bits, Q3.12
     - Real, in [0, 32767]
   * - r12, r22
     - 16 bits, Q3.12
     - Complex; r22 = det(H) / r11 of the ordering, with its sign
   * - 1/r11
     - 12 bits unsigned, Q4.8
     - In [0, 4095]
   * - y1, y2 (Q^H z)
     - 16 bits
     - Unit z/8
   * - metric
     - 16 bits unsigned
     - Unit (4 z)^2, saturated at 65535
   * - LLR
     - 5 bits
     - [-15, 15], positive when the bit is more likely 0

Symbol processing
-----------------

Rotation
~~~~~~~~

At ``z_valid`` the symbol takes its bank ``b = ((index - 32) mod 2^16) >>> 6 mod 2``, so symbols
below 32 use bank 1. For each ordering o the rotation uses that bank's ``q_a``, ``q_b`` and forms
four sums of products, each rounded as ``sat_16(sum >>> 11)``::

   y1_re = qa_re z0_re + qa_im z0_im + qb_re z1_re + qb_im z1_im
   y1_im = qa_re z0_im - qa_im z0_re + qb_re z1_im - qb_im z1_re
   y2_re = -qb_re z0_re + qb_im z0_im + qa_re z1_re - qa_im z1_im
   y2_im = -qb_re z0_im - qb_im z0_re + qa_re z1_im + qa_im z1_re

Ordering 0 has the column order (stream 0, stream 1). It slices stream 0 (x1) and enumerates
stream 1 (x2). Ordering 1 has the reverse order.

Candidates
~~~~~~~~~~

Candidates are numbered c = 0 to M1 + M0 - 1, where M_s is the number of points of stream s.
Candidates c < M1 belong to ordering 0 with point p = c of stream 1. The others belong to
ordering 1 with p = c - M1 of stream 0. Point p has the I level index ``p >> log2(m)`` and the Q
level index ``p mod m``. In issue cycle t, evaluator e takes candidate ``c = t NUM_EVAL + e``, so
a symbol takes N = ceil((M0 + M1) / NUM_EVAL) issue cycles, at most S.

For an enumerated level pair l2 with grid shift k2, and a sliced stream with k1 and m1 levels per
axis, the evaluator computes, per component::

   a  = r12 * l2                         (exact)
   b  = r22 * l2                         (exact)
   v  = sat_17(y1 - (a >>> (9 - k2)))
   e2 = y2 - (b >>> (9 - k2))
   p  = (v >>> 3) x (1/r11)
   i1 = clamp((p >>> (9 + k1)) + m1 / 2, 0, m1 - 1),  l1 = 2 i1 - (m1 - 1)
   e1 = v - ((r11 x l1) >>> (9 - k1))
   metric = min(65535, Q(e1_re)^2 + Q(e1_im)^2 + Q(e2_re)^2 + Q(e2_im)^2)

with ``Q(e) = clamp(e >>> 5, -256, 255)``. A product of a bank value and a level is a shift-add.
An estimate exactly on a decision boundary takes the upper level.

LLRs
~~~~

For each ordering, each bit slot j of the enumerated stream and each bit value, the unit keeps the
minimum metric over the candidates of that ordering whose point has that bit value (24 minimums).
The bits of a point are the Gray codes ``i xor (i >> 1)`` of its I and Q level indices, I bits
first, most significant first. The LLRs of stream 1 come from ordering 0 and those of stream 0
from ordering 1::

   LLR = clamp((min_1 - min_0) >>> LLR_SHIFT, -15, 15)

Slot j goes to bits [5j+4:5j] of the stream's output. Slots at or above the stream's bit count
(2, 4 or 6) are 0. A minimum with no candidate would be 65535, which cannot happen for a used slot.

Hard decision
~~~~~~~~~~~~~

The hard decision is the candidate with the smallest metric over both orderings. On a tie the
lower candidate number wins. Its enumerated point and sliced point give the level pairs d0 and d1
of stream 0 and 1. The model reports them as ``last_decision``.

Channel tracking
~~~~~~~~~~~~~~~~

After its hard decision, each symbol updates ``H`` in symbol order. For each antenna i::

   P_i   = sum over j of (H_ij * d_j) << (k_j - 7)
   eps_i = sat_12(z_i - ((P_i + 512) >>> 10))          (per component)

If DET_MU is 0, ``H`` is left unchanged. Otherwise, with s = DET_MU + 2, for each i and j::

   w_re = eps_re l_re + eps_im l_im        (l = d_j, so w = eps_i conj(d_j))
   w_im = eps_im l_re - eps_re l_im
   H_ij = clamp(H_ij + (((w << k_j) + 2^(s-1)) >>> s), -2^19, 2^19 - 1)

The normalized step is about 2^-DET_MU. Values of DET_MU above about 24 give no update at all.

QR refresh and banks
--------------------

A refresh takes place at the first processed symbol of every 64-symbol block (index >> 6) other
than the block that was current at the last start. Before that symbol updates ``H``, ``H`` is
copied, and the QR of the copy is written into bank (index >> 6) mod 2. With no block missed
entirely, this is the first processed symbol with index >= 64k, bank k mod 2, and it is used by
symbols 64k + 32 and later. The index wraps through 0 like any other block change.

A refresh takes 101 cycles from the copy, well inside the limit of 360 cycles that the input timing rule guarantees between the copy and the first read of the new bank. It completes before
the new bank is read if the first processed symbol of block k has its ``z_valid`` at least 220
cycles (seven slots of 32) before symbol 64k + 32. A symbol that reads a bank during its refresh
breaks an assertion. The bank that is written was last read by symbols below 64(k - 1) + 32,
which have left the evaluators long before.

Arithmetic
~~~~~~~~~~

With ``h = H >>> 4`` (Q2.13), columns ``a = (h00, h10)`` and ``c = (h01, h11)``::

   n0  = |h00|^2 + |h10|^2,  n1 = |h01|^2 + |h11|^2           (exact, unit 2^-26)
   x   = sat_20((conj(h00) h01 + conj(h10) h11) >>> 13)       (per component)
   det = sat_20((h00 h11 - h10 h01) >>> 13)                   (per component)

Ordering 0 uses n0, column a, x and det. Ordering 1 uses n1, column c, conj(x) and -det; the
negation is applied to the product with y before the shift.

The reciprocal square root of n (n = 0 is taken as 1) uses an even normalization: with L the
position of the leading one of n, ``e = (L - 24) >>> 1`` and the mantissa
``M = n >>> (10 + 2e)`` lies in [2^14, 2^16). The seed is ``y = SEED[M >> 12]`` (Q2.14), followed
by two Newton steps::

   t = (y y) >>> 14
   y = (y (49152 - ((M t) >>> 16))) >>> 15

.. list-table:: Seed table, y ~ 1 / sqrt((index + 0.5) / 16) in Q2.14
   :header-rows: 1

   * - index
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - seed
     - 30894
     - 27945
     - 25705
     - 23930
     - 22479
     - 21263
     - 20225
     - 19326
     - 18536
     - 17837
     - 17211
     - 16646

The bank values of the ordering are then::

   q (4 values) = sat_16((column x y) >>> (13 + e))
   r11          = clamp((M y) >>> (18 - e), 0, 32767)
   r12, r22     = sat_16((x or det, signed as above, times y) >>> (15 + e))
   1/r11        = clamp(y >>> (6 + e), 0, 4095)

At a start both banks hold the exact QR of the identity, not the result of this arithmetic.

.. list-table:: Bank contents after a start
   :header-rows: 1

   * - Ordering
     - q_a
     - q_b
     - r11
     - r12
     - r22
     - 1/r11
   * - 0
     - (16384, 0)
     - (0, 0)
     - 4096
     - (0, 0)
     - (4096, 0)
     - 256
   * - 1
     - (0, 0)
     - (16384, 0)
     - 4096
     - (0, 0)
     - (-4096, 0)
     - 256

Each bank has its own clock gate (``mdet_clock_gate``), which opens only for a start or a write
into that bank. The unit has one 20 x 18 multiplier and runs a fixed program: the norms, cross
term and determinant, then for each ordering the normalization, seed, Newton steps and ten bank
writes.

Pipeline and latency
--------------------

Cycles count from the cycle in which ``z_valid`` is high (cycle 0). The first candidate is in
issue cycle t = 0; candidate t is t cycles later at every step.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Step
   * - 1 to 32
     - Rotation, one 16 x 12 product a cycle through a two-stage multiplier
   * - 34
     - Both rotated inputs complete
   * - 35 + t
     - Issue of cycle t (N cycles for the symbol)
   * - 36 + t to 44 + t
     - Evaluator, nine register stages: shift-adds of r12 x2 and r22 x2; subtraction and
       saturation; the 1/r11 product in two stages; slice and r11 x1; e1; squares in two stages;
       sum and saturation
   * - 45 + t to 47 + t
     - Sort of the cycle's candidates by (metric, evaluator), three compare stages
   * - 48 + t
     - Running minimums and best candidate, one compare each
   * - 48 + N
     - LLRs from the final minimums, hard decision
   * - 49 + N to 61 + N
     - Channel update (at most one decision waits while the previous one runs)
   * - 50 + S
     - ``llr_out_valid``
   * - 51 + N to 152 + N
     - QR refresh, when the symbol starts a block

The LLRs are held so that every symbol leaves exactly 50 + S cycles after its ``z_valid`` (82 with
four evaluators, 93 with three), and outputs are at least S cycles apart. No stage has more than
one 16-bit compare and select in the minimum path, and every multiplier has two register stages.

The rotation needs 32 cycles for each symbol, so ``NUM_EVAL`` must be at most 4 (S at least 32).
Rotated inputs are kept for two symbols and the symbol settings (z, modulations, DET_MU,
LLR_SHIFT, bank, block) for four, addressed by a two-bit sequence number that every candidate
carries through the pipeline. Assertions check that ``z_valid`` never arrives while the rotation of
the previous symbol is still running and that no more than one decision waits for the update.

Start and reset
---------------

``dp_start`` sets ``H`` to the identity, loads both banks with the QR of the identity, clears the
sequence numbers and the last block (block 0, so block 0 itself causes no refresh), and drops every
symbol, candidate, decision and refresh in progress. ``rst_n`` resets the control registers only.
The datapath registers, ``H`` and the banks have no reset and hold no defined value until the
first ``dp_start``, which always comes before the first ``z_valid``.

Verification
------------

Run the unit test from the repository root. It builds and runs through the simulator front end
in tools/::

   tests/unit/detector/run.sh

It builds ``tests/unit/detector/detector_tb.sv`` with four and with three evaluators. For each
build, ``tests/unit/detector/gen_vectors.py`` writes 4,500 symbols in three starts from the model:
random slowly turning channels, random modulation pairs (code 3 included), SNRs of 14 to 28 dB with full-scale noise
symbols mixed in, every DET_MU class including 0, LLR shifts from 0 to 15, index gaps from skipped
symbols, starts at index 0 and at 65472 (which crosses the wrap), and gaps from S to S + 400
cycles. The testbench compares every LLR word bit for bit and passes only if all symbols come out
and match. It also checks the assertions above.

``tests/model/test_maxlog.py`` compares the model's LLRs with exhaustive max-log over all M0 x M1
points with the same fixed-point metric, on random channels. It passes when at least 99.5% of the
LLRs are equal and none differs by more than 2. With ``--drop-r11`` it evaluates the metric
without the r11 x1 term and must fail.
