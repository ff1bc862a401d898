Clock tree sized to its load
============================

Up to commit ``18a926e`` the tree builder had one buffer in its list,
``clkbuf_16``, so every leaf of the core_clk tree was a ``clkbuf_16`` or, where
the builder needed the other polarity, a ``clkinv_16``. On the placement of
that commit the leaves drove 18 to 22 clock pins on average and took about
three quarters of the tree's power. The clock tree step now gives the
builder a list of leaf cells of its own (``clkbuf_4``, ``clkbuf_8``,
``clkbuf_16`` and the three inverters of the same sizes), which it sizes by
the load of each cluster, with clusters of up to 40 clock pins and a slew aim
of 0.19 ns at ss instead of 0.17 ns. The upper levels keep their list
(``clkinv_4`` to ``clkinv_16`` and ``clkbuf_16``), and the trunk, the clock
mux at the pin, the leaf-gate split and merge, the macro clock step and the
spare flip-flops' clock ties are unchanged. The mend of slow leaves takes a
smaller leaf to the next size up before it gives any leaf a twin, and the
stage still fails on any register clock pin over 0.20 ns at ss.
The cap of 40 pins a leaf chosen here was lowered to 20 when the levels
kept their released pins and fences (record "Clock tree leaf clusters and
the repair order").

Commit ``18a926e`` put a clock gate in front of each macro's clock, and the
clock tree step of ``mdet_m4`` failed on it before any change of the tree
(the other levels were not tried without the fixes below).
The leaf-gate split placed each macro's gate at the macro's origin, which
for the south row lies 375 um from the clock pin, so the gate drove 0.2 ns
or more of slew into the pin. A macro now counts at its clock pin in the
split. The mend then stopped with ODB-0368 when it sized such a gate up,
because the leaf gates are kept from repair by then, so the mend lifts the
keep around the size change, as its twin step already did.

Trials
------

Each trial ran the clock tree step alone on the same placed database of
commit ``18a926e`` (``THREADS=4``), with the two fixes above in every trial.
Latest sink, skew and setup are the step's own figures at ss on placement
parasitics. The tree's power was estimated with OpenROAD's ``report_power``
on the saved step at tt_025C_1v80 with propagated clocks, the slow
constraints' clock period (75 MHz), the default activity and wires estimated
from the kit's nominal RC rules. It counts every cell from the core_clk pin
down to the leaf gates, and the leaf gates, and the switching power of a net
is booked to its driver, so the leaves carry the register clock pins. The
estimate compares trees. It is not sign-off's workload power.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial (``mdet_m4`` unless named)
     - Leaves, median pins
     - Tree power (mW)
     - Latest sink (ns)
     - Skew (ns)
     - Setup WNS (ns)
   * - A: as before, ``clkbuf_16`` leaves, aim 0.17 ns
     - 474, 19
     - 10.90
     - 3.101
     - 0.200
     - +0.542
   * - B: smaller buffers and ``clkinv_2`` in the one list, aim 0.17 ns
     - 639, 14
     - 10.41
     - 2.985
     - 0.210
     - +0.380
   * - C: leaf list of buffers and inverters, 40 pins, aim 0.19 ns (kept)
     - 598, 14
     - 9.77
     - 3.004
     - 0.221
     - +0.421
   * - D: leaf list of inverters only, 40 pins, aim 0.19 ns
     - 550, 16
     - 10.37
     - 3.115
     - 0.256
     - +0.440
   * - E: as C, clock gates started at ``sdlclkp_2``
     - 597, 14
     - 9.68
     - 2.887
     - 0.222
     - +0.255
   * - ``mdet`` A
     - 402, 23
     - 10.13
     - 3.214
     - 0.218
     - +0.392
   * - ``mdet`` C (kept)
     - 541, 15
     - 10.20
     - 3.157
     - 0.188
     - +0.208
   * - ``mdet_e4`` A
     - 447, 22
     - 11.15
     - 3.084
     - 0.182
     - +0.105
   * - ``mdet_e4`` C (kept)
     - 609, 15
     - 10.75
     - 3.074
     - 0.183
     - +0.228
   * - ``mdet`` A, then each leaf taken down to the smallest size that keeps
       its pins within 0.19 ns and its latest pin within 0.05 ns (a session
       on the saved step, without repair and mend)
     - 402, 23
     - 10.06
     - 3.252
     - n/a
     - n/a

Trial B showed that the builder sizes a leaf by its load once it has more
than one size to choose from, but it also made smaller clusters. Trial C
gave the leaves a list of their own and raised the slew aim by 0.02 ns, and
took 1.13 mW (10%) out of ``mdet_m4``'s tree and 0.40 mW (4%) out of
``mdet_e4``'s. Inverter leaves (D) saved half of the leaves' internal power, but the builder then put a level of 156
inverters above them, whose input load cost more than the leaves saved. The
builder sized every clock gate of trial E back to ``sdlclkp_4``, so the
gates stay as they were. Trial C on ``mdet`` saved 0.24 mW in the leaves and
spent 0.29 mW more in the levels above them, which drive 541 leaves instead
of 402, so ``mdet``'s tree power is unchanged. A sizing step after the
builder (last row, on ``mdet`` A) found only 14 of 402 leaves that a smaller
size kept within 0.19 ns, and saved 0.07 mW, so it was not taken: the
builder's leaves are already full at their slew, and the power of a leaf
follows the load it drives at a given slew far more than its size.

The leaves' own load is most of what is left. Of ``mdet_m4``'s 9.77 mW the
leaves take 7.19 mW, of which 4.78 mW is the switching of the register clock
pins and the leaf wires, which no sizing of the tree changes, and the leaf
gates take 1.34 mW.

Tree before and after
---------------------

Cells of the core_clk tree by level and size at the clock tree step, with
the level counted from the core_clk pin (the clock mux is level 0 and the
trunk level 1). Leaves are the cells that drive register, macro or leaf-gate
clock pins, whatever their level.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Cells
     - ``mdet_m4`` A
     - ``mdet_m4`` C
     - ``mdet`` A
     - ``mdet`` C
     - ``mdet_e4`` A
     - ``mdet_e4`` C
   * - Levels 2 and 3
     - 1 ``clkinv_16``, 2 ``clkinv_8``, 1 ``clkinv_4``
     - 5 ``clkinv_16``, 1 ``clkinv_4``
     - 2 ``clkinv_16``
     - 3 ``clkinv_16``
     - 2 ``clkinv_16``, 2 ``clkinv_4``
     - 2 ``clkinv_16``
   * - Levels 4 and over, not leaves
     - 31 ``clkbuf_16``, 10 ``clkinv_16``, 3 ``clkinv_8``, 1 ``clkinv_4``
     - 29 ``clkinv_16``, 1 ``clkinv_8``
     - 19 ``clkinv_16``, 3 ``clkinv_8``
     - 25 ``clkinv_16``, 2 ``clkinv_8``, 15 ``clkinv_4``
     - 18 ``clkbuf_16``, 14 ``clkinv_16``, 1 ``clkinv_8``
     - 28 ``clkinv_16``, 27 ``clkinv_8``
   * - Leaves
     - 474 ``clkbuf_16``
     - 477 ``clkbuf_8``, 72 ``clkbuf_16``, 16 ``clkbuf_4``, 33 ``clkinv_16``
     - 368 ``clkbuf_16``, 33 ``clkinv_16``, 1 ``clkinv_8``
     - 323 ``clkbuf_8``, 171 ``clkbuf_16``, 5 ``clkbuf_4``, 42 ``clkinv_16``
     - 406 ``clkbuf_16``, 41 ``clkinv_16``
     - 424 ``clkbuf_8``, 109 ``clkbuf_16``, 7 ``clkbuf_4``, 46 ``clkinv_8``, 23 ``clkinv_16``
   * - Leaf gates
     - 727 ``sdlclkp_4``, 20 ``sdlclkp_1``
     - 726 ``sdlclkp_4``, 21 ``sdlclkp_1``
     - 739 ``sdlclkp_4``, 13 ``sdlclkp_1``
     - 738 ``sdlclkp_4``, 14 ``sdlclkp_1``
     - 794 ``sdlclkp_4``, 3 ``sdlclkp_1``
     - 794 ``sdlclkp_4``, 3 ``sdlclkp_1``

Clock power by level, estimated as above (mW, internal plus switching).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Part of the tree
     - ``mdet_m4`` A
     - ``mdet_m4`` C
     - ``mdet`` A
     - ``mdet`` C
     - ``mdet_e4`` A
     - ``mdet_e4`` C
   * - Clock mux and trunk
     - 0.03
     - 0.05
     - 0.03
     - 0.04
     - 0.03
     - 0.03
   * - Levels 2 and 3
     - 0.07
     - 0.16
     - 0.05
     - 0.09
     - 0.08
     - 0.05
   * - Levels 4 and over, not leaves
     - 1.23
     - 1.03
     - 0.72
     - 0.97
     - 1.01
     - 1.33
   * - Leaves, internal
     - 3.49
     - 2.42
     - 2.80
     - 2.59
     - 3.12
     - 2.55
   * - Leaves, switching (clock pins and wire)
     - 4.73
     - 4.78
     - 5.07
     - 5.04
     - 5.34
     - 5.23
   * - Leaf gates
     - 1.34
     - 1.34
     - 1.46
     - 1.47
     - 1.58
     - 1.58
   * - core_clk tree
     - 10.90
     - 9.77
     - 10.13
     - 10.20
     - 11.15
     - 10.75
   * - hclk tree
     - 0.22
     - 0.22
     - 0.21
     - 0.18
     - 0.20
     - 0.21

Routed layouts
--------------

``mdet_m4`` and ``mdet`` with trial C were routed from the same placed
databases (``make finish``, ``THREADS=4``), and sign-off ran its slack,
electrical and clocks checks on each. Insertion delay and skew come from the
project's clock report with sign-off's ss parasitics, clock pin slew, skew,
setup and hold from sign-off, and the tree's power from the estimate above
on sign-off's tt parasitics. The release 1.4.1 columns are that release's
closing builds, which have no macro clock gates, with the tree's power from
the same script on their routed layouts and sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``mdet_m4`` 1.4.1
     - ``mdet_m4`` C
     - ``mdet`` 1.4.1
     - ``mdet`` C
   * - Insertion delay, skew by the clock report (ns)
     - 2.970, 0.212
     - 3.080, 0.218
     - 3.162, 0.231
     - 3.182, 0.210
   * - Skew by sign-off (ns)
     - 0.206
     - 0.216
     - 0.202
     - 0.200
   * - Clock pin slew at tt (ps)
     - 129.0
     - 118.3
     - 118.6
     - 119.1
   * - Setup WNS at ss (ns)
     - +0.497
     - +1.393
     - +0.527
     - +0.954
   * - Hold WNS, worst of ss, tt and ff (ns)
     - +0.125 (ff)
     - +0.111 (shift, ff)
     - +0.099 (shift, ff)
     - +0.102 (shift, ff)
   * - core_clk tree power, estimate (mW)
     - 9.55
     - 9.38
     - 10.32
     - 9.78
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

On the router's own ss parasitics the clock report read 3.051 ns and
0.227 ns for ``mdet_m4`` and 3.166 ns and 0.207 ns for ``mdet``, against
2.932 and 0.195 ns and 3.147 and 0.229 ns on the release's layouts. The
SRAM budgets (``make sram_budget`` with sign-off's parasitics) gave no
negative slack at any corner or mode, the least being 0.262 ns
(``mdet_m4``, address hold at ff) and 0.304 ns (``mdet``, data hold at ff).
The half-cycle read is part of sign-off's setup figure, an estimate on the
macros' typical view.

Routed, the change takes 0.17 mW (2%) out of ``mdet_m4``'s tree and 0.55 mW
(5%) out of ``mdet``'s against release 1.4.1, by the same estimate. Against
the tree of the same placement (trial A) it takes 1.13 mW out of
``mdet_m4`` and nothing out of ``mdet``, so part of the routed difference
comes from the new placement and not from the sizing. The builder moves the
tree's power by some 0.1 mW for small changes of its inputs, as trials C and
E show, and the latest sink by up to 0.2 ns. Trial C reached every level's
aim at the tree step with 0.14 to 0.30 ns to spare, earlier than trial A on
every level.

``mdet_e4`` with trial C was routed too (0 router violations, 0 antenna
faults). The clock report with sign-off's parasitics gives 3.148 ns and
0.197 ns (release 1.4.1: 3.162 ns and 0.280 ns), and sign-off gives a skew
of 0.261 ns (0.211 ns), clock pin slew of 115.8 ps at tt (126.5 ps), setup
+0.339 ns (+0.577 ns) and hold +0.057 ns in shift mode at ff (+0.125 ns).
Its tree takes 10.32 mW by the estimate against 10.42 mW in release 1.4.1.
Hold in shift mode at ff is met on every level and is each level's smallest
margin. It fell by 0.014 ns on ``mdet_m4`` and by 0.068 ns on ``mdet_e4``,
and the grade's setup margin fell by 0.238 ns, against the release, whose
layouts had no macro clock gates.

Checks
------

``signoff run signoff/LEVEL.toml --only slack,electrical,clocks`` passed on
the three routed layouts, each a partial run::

    mdet_m4  PASS  electrical   19 of 19 items passed
    mdet_m4  PASS  slack        42 of 42 items passed
    mdet_m4  PASS  clocks       13 of 13 items passed
    mdet_m4  figures: period_ns=13.333 setup_slack_ns=1.3925 hold_slack_ns=0.11132
    mdet     PASS  electrical   19 of 19 items passed
    mdet     PASS  slack        42 of 42 items passed
    mdet     PASS  clocks       13 of 13 items passed
    mdet     figures: period_ns=13.333 setup_slack_ns=0.95393 hold_slack_ns=0.10233
    mdet_e4  PASS  electrical   19 of 19 items passed
    mdet_e4  PASS  slack        42 of 42 items passed
    mdet_e4  PASS  clocks       13 of 13 items passed
    mdet_e4  figures: period_ns=13.333 setup_slack_ns=0.33873 hold_slack_ns=0.05736

The project's clock report with sign-off's parasitics passed on all three
(``mdet_m4`` 3.080 ns and 0.218 ns, ``mdet`` 3.182 ns and 0.210 ns,
``mdet_e4`` 3.148 ns and 0.197 ns), and ``make sram_budget`` ran on
``mdet_m4`` and ``mdet``. The clock tree step of each ``make finish`` gave the
same figures as its trial, so the step is repeatable.

Not run: sign-off's power on the workload (the power check was left out of
the partial runs, so no figure here is sign-off's workload power), the
other sign-off checks (bench and gate-level simulation, equivalence, DRC,
LVS, antenna, IR drop and the rest), the scan shift simulation (the tree
step does not change the placed netlist that it reads, and shift timing is
inside sign-off's slack check), the LLR comparison with the IHP reference,
the SRAM budget of ``mdet_e4``, and the project's own checks beside
sign-off. None of the three levels has been signed off with this change.
