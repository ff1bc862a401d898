core_clk distribution
=====================

The routed block of commit ``08e9840`` missed the core_clk insertion limit:
3.677 ns at the latest sink against 3.5 ns, with 0.556 ns of skew. The
latest sinks were delay-line entries behind their clock gates in the west
region. The tree builder had made one tree for the whole clock, with each of
the 78 gates at the level of the leaf buffers and a tree of its own below
it::

    0.518  u_core_clock_mux.u_cell/X (mux2_8)
    0.881  core_clk_trunk/X (clkbuf_16)
    2.24   ... four more levels ... g_entry[10].u_gate.u_cell/CLK
    2.76   g_entry[10].u_gate.u_cell/GCLK (sdlclkp_4, 0.065 pF)
    3.00   clkbuf_0_u_equalizer_u_delay_line__0011_/Y (clkinv_4)
    3.25   clkbuf_leaf_0_u_equalizer_u_delay_line__0011_/Y (clkinv_16), 40 registers

A gated register was a gate and two inverters, about 1.0 ns, below the
level where a free register took one leaf buffer. Each idea below was judged
at the clock tree step on placement parasitics, on the same placement of
commit ``c9441a8`` with the scripts given. The figures are core_clk at
ss_100C_1v60 in functional mode, over all 11,219 register and macro clock
pins.

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 40

   * - Trial
     - Latest sink (ns)
     - Skew (ns)
     - Finding
   * - Stock builder tree, as at ``08e9840``
     - 3.570
     - 0.576
     - Gated registers 3.26 to 3.59 ns, free ones 3.03 to 3.49 ns.
   * - Spine of clkbuf_16 repeaters along the band's centre line to the
       west region, a tap buffer for the registers and one for the gates of
       each of five regions, the builder below each tap
     - 4.3 to 4.9 before padding
     - over 1
     - Failed. Each spine buffer drove 0.19 to 0.36 pF of wire and took
       0.54 to 0.63 ns, and the builder needed five levels (1.5 ns) below a
       tap of 2,000 registers.
   * - Stock tree with the builder's own gate copying
     - 3.570
     - 0.576
     - The builder copied no gate.
   * - Leaf gates of at most 12 registers, stock tree for every clock
     - 3.610
     - 0.643
     - The builder still put an inverter pair below each leaf gate.
   * - Leaf gates of at most 8, one trunk for gates and one for registers,
       trees listed by net
     - 3.107 before padding
     - about 0.35
     - Leaf gates drove their registers directly. The gate tree's leaves
       gave 0.37 ns at gate clock pins, and scattered tap registers 0.43 ns
       behind their gate.
   * - As above, groups also within 100 um, one or two builder calls
     - 3.55 to 3.97
     - 0.40 to 0.70
     - The gate tree grew as deep as the register tree, so the gate's own
       delay came on top.
   * - One trunk, leaf gates as sinks of the register tree
     - 3.313 before mending, 3.504 after
     - 0.541
     - The builder balanced gated and free registers (means 3.12 and
       3.16 ns). Slow leaves split with the twin among the far registers
       came 0.25 ns late.
   * - As above, slew aim 0.17 ns
     - 3.188 before mending, 3.421 after
     - 0.53
     - Same late twins.
   * - As above, twin beside the leaf it splits
     - 3.216
     - 0.307
     - Taken for review.

The review of the distribution (findings C1 to C5 in the design review)
showed that scan_clk's two branches had lost their balance in shift mode,
that the slew mend ran before repair moved cells, and that the macro step
could overshoot late. Delay cells ahead of the bus mux's scan input, the
mend after the last legalization and the late-side check at the macros
followed.

The first routed build with those fixes, checked with ``signoff run --only
clocks,electrical,slack``, still failed twice::

    fail slew/func/tt_025C_1v80: 150.91 ps (at most 150), u_status_cdc.held[3]$_DFFE_PP_/CLK; 7 of 11447 pins over
    port_skew/shift/ss_100C_1v60/scan_clk pass 1.1634 ns (at most 1.2), u_regs.status[57]$_DFFE_PP0P_/CLK at 3.17, mean 4.333

The mend's limit of 0.22 ns at ss left seven hclk pins just over 150 ps at
tt after routing, so the limit is now 0.20 ns. Setup repair after the
balance had rebuffered the ordinary net from the scan_clk port to the muxes
and taken 1.2 ns off the way to the bus mux. Keeping that path then left a
1.59 ns slew on it, because slew repair came after the keep. Slew repair now
runs first, then the balance, and the path is kept from there. The clock
tree log of the final build reads::

    scan clock: core registers at 4.477 ns, bus registers at 1.921 ns on scan_clk
    scan clock: core registers at 4.477 ns, bus registers at 4.323 ns on scan_clk
    scan clock: 10 cells and 11 nets kept from the port to the muxes
    clock leaves: round 1, 0 gates sized up and 22 leaves split for slew
    clock leaves: no register clock pin over 0.20 ns at ss
    cts clock core_clk func_slow sinks 11219 insertion 3.017 to 3.283 ns, mean 3.133 ns, skew 0.266 ns

It routed with no router violation and no antenna fault. The same check on
sign-off's parasitics and the project's clock report gave::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    slew/func/tt_025C_1v80 pass 138.22 ps (at most 150), u_regs.word_addr[9]$_DFFE_PP0P_/CLK; 0 of 11447 pins over
    port_skew/shift/ss_100C_1v60/scan_clk pass 0.39155 ns (at most 1.2)
    clock_report: insertion delay 3.418 ns, limit 3.5 ns
    clock_report: skew 0.316 ns, limit 0.6 ns

Electrical failed only on its pending row for the constant outputs, which
the port buffers of the detailed placement step had cleared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``08e9840``)
     - After
   * - Clock gates
     - 78
     - 78, as 909 leaf gates and their slew twins
   * - core_clk latest sink and skew, clock tree step
     - 3.570 ns, 0.576 ns
     - 3.283 ns, 0.266 ns
   * - core_clk latest sink and skew, routed, sign-off parasitics
     - 3.677 ns, 0.556 ns
     - 3.418 ns, 0.316 ns
   * - Register clock pin slew at tt
     - 145.5 ps
     - 138.2 ps
   * - scan_clk port skew in shift mode at ss
     - 0.242 ns
     - 0.392 ns
   * - Worst setup and hold slack (sign-off's slack check)
     - +0.659 ns, +0.094 ns
     - +0.616 ns, +0.088 ns
   * - Slew misses at ss
     - 4 pins (0.833 ns at hreadyout)
     - none

The closing sign-off run gives the figures of the whole check.
