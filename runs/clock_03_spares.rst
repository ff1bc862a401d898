Clock distribution with spare cells
===================================

The spare stage (commit ``1b6e354``) added 164 flip-flops to the clock
trees, 156 on core_clk and 8 on hclk, and ``mdet`` took the leaf-gate merge
of the grade. Each trial below was judged at the clock tree step on
placement parasitics, from the same placed database of each level, and the
chosen one on the routed layout. Figures are at ss_100C_1v60 in functional
mode. Trials marked "build" give the latest sink right after the tree was
built, before macro buffers, repair and the slew step; the others give the
step's final figure, which its aim of 3.30 ns judges.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - ``mdet`` latest, skew (ns)
     - ``mdet_e4`` latest, skew (ns)
     - Kept
   * - Release 1.2, no spares (commit ``79198d6``)
     - 3.283, 0.266
     - 3.008, 0.286
     - reference
   * - 80 spare groups, tree as released
     - 3.280, 0.326
     - 3.347, 0.279 (aim missed)
     - no
   * - ``-max_skew`` 0.2 instead of 0.3 (build)
     - 3.425
     - 3.421
     - no
   * - Tree builder without timing (build)
     - 3.417
     - 3.226
     - no
   * - Trunk at x 1,255 um (build)
     - 3.128
     - 3.356
     - no
   * - Trunk at x 1,150 um (build)
     - 3.361
     - 3.285
     - no
   * - Fences down around the build only
     - 3.292, 0.349
     - 3.157, 0.313
     - no
   * - As above, 82 groups, trunk at the sinks' middle, macro buffers stop at the mean (commit ``7e3c2c6``)
     - 3.200, 0.375
     - 3.150, 0.422
     - no: sign-off failed
   * - Fences down from the step's start, trunk at the sinks' middle
     - 3.171, 0.265
     - 3.376, 0.270 (aim missed)
     - no
   * - As above, trunk below the channel (commit ``c563c1a``)
     - 3.134, 0.235
     - 3.111, 0.252
     - yes
   * - As above, clusters up to 400 um
     - 3.513, 0.225
     - 3.241, 0.211
     - no
   * - As above, trunk at the sinks' middle, 40 sinks a cluster
     - 3.180, 0.275
     - 3.176, 0.231
     - no

The first trial showed the cause. In the grade the latest sinks were gated
tap registers at the far side of the west region, and the path to them
ran through leaves that all stood at x = 306.8 to 310.5 um, on the west
fence's east edge (308.2 um), each driving up to 290 um of wire into the
fence::

    0.752  core_clk_trunk/X (clkbuf_16) at 1,450 um
    ...    clkbuf_1_0_0 (clkinv_16) at 951 um, clkbuf_2_0_0 (clkinv_4) at 307 um
    2.247  clkbuf_leaf_6 (clkinv_16) at 306.8, 353.6 um, 50 loads
    2.693  g_tap[18].u_gate1.u_cell (sdlclkp_4) at 19.8, 372.6 um

In ``mdet`` the latest sinks were QR bank registers in the middle of the
band, 270 um from the trunk, which the first split sent through a branch at
x = 471 um and back. Of 509 tree cells in the grade, 130 stood between x =
300 and 320 um, in release 1.2 as now: the tree builder puts no cell inside
a fence whose members it is not, and nor does repair.

The settings trials (skew bound, timing, trunk place) moved the latest sink
by up to 0.3 ns either way without a cause, and were not taken. Taking the
fences down around the build alone changed the tree, but its cells still
stood on the edge, because the step's first legalization had already read
the fences. That build (commit ``7e3c2c6``) passed its aim and was signed
off: ``mdet`` passed, at 3.280 ns and 0.349 ns skew by the project's clock
report, and the grade failed two sign-off items in the register region::

    fail slew/func/tt_025C_1v80: 161.99 ps (at most 150), u_regs.status[26]$_DFFE_PP0P_/CLK; 15 of 12313 pins over
    fail slew/func/ss_100C_1v60: 5 pins over; worst u_regs.status[36]$_DFFE_PP0P_/SCE 0.8173 ns (at most 0.75)

Both were the same fault: an hclk leaf (``clkbuf_16`` at x = 316 um) drove
15 registers 140 to 180 um inside the register region, and a scan enable
buffer from repair at x = 314 um drove 280 um into it. The fences have done
their work once detailed placement is legal, so the clock tree step now
takes them down at its start. The tree's cells then stood among their
sinks (110 of 442 inside the west region, 7 at its edge in ``mdet``), hclk
skew fell from 0.044 to 0.006 ns, and with the trunk back below the channel
both levels met the aim with 0.17 and 0.19 ns to spare. Sign-off's clocks,
electrical and slack checks on that build passed on both levels (clock pin
slew 118.6 and 126.5 ps at tt, hold +0.099 and +0.125 ns).

The closing builds of commit ``c563c1a`` give the routed figures below,
from the project's clock report with sign-off's parasitics and from
``scripts/clock_power.py`` on sign-off's power listing of the workload. For
``mdet`` the release 1.2 column is the closing build of ``79198d6``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``mdet`` 1.2
     - ``mdet`` 1.3
     - ``mdet_e4`` 1.3
   * - Leaf gates after the split, groups merged
     - 909, none
     - 771, 138
     - 752, 88
   * - Clock gates in the final layout, area
     - 910, 20,025 um2
     - 773, 17,372 um2
     - 754, 16,944 um2
   * - Power of the clock gates, of the tree's cells
     - 2.00 mW, 18.08 mW
     - 1.70 mW, 17.46 mW
     - 1.69 mW, 18.10 mW
   * - Clock power (sign-off)
     - 18.92 mW
     - 18.19 mW
     - 18.50 mW
   * - Latest core_clk sink at the tree step, skew
     - 3.283 ns, 0.266 ns
     - 3.134 ns, 0.235 ns
     - 3.111 ns, 0.252 ns
   * - Margin to the tree step's aim of 3.30 ns
     - 0.017 ns
     - 0.166 ns
     - 0.189 ns
   * - Routed latest sink and skew (own script)
     - 3.418 ns, 0.316 ns
     - 3.162 ns, 0.231 ns
     - 3.162 ns, 0.280 ns
   * - Clock pin slew at tt (sign-off)
     - 138.2 ps
     - 118.6 ps
     - 126.5 ps

The merge took 137 clock gates and 2,653 um2 out of ``mdet`` and 0.30 mW out
of the gates, and the tree with its cells among the sinks took another
0.62 mW, so the clock power fell by 0.73 mW although the 156 spare
flip-flops now hang on the tree (their clock pins take 0.49 mW). Routing
added 0.028 ns in ``mdet`` and 0.051 ns in the grade to the tree step's
latest sink, against 0.135 ns in release 1.2, because the leaves no longer
drive long wires into the fences.

