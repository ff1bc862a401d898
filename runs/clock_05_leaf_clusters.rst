Clock tree leaf clusters and the repair order
=============================================

From a clean checkout of commit ``42fa7df`` the clock tree step of ``mdet``
and ``mdet_e4`` failed its aim: the latest core_clk sink came at 3.462 ns
and 3.466 ns at ss against 3.30 ns, so ``make signoff`` stopped before
routing. ``mdet_m4`` met it at 2.996 ns. Each level had kept the pins and
fences of its release 1.4.1 since commit ``e4bc7cf`` (``mdet_m4`` its fences
only), and this was the first clock tree step of ``mdet`` and ``mdet_e4``
on those placements. All figures below are the step's own, at ss on
placement parasitics, with ``THREADS=8``, from the placed database (the
spare stage) of a clean checkout of ``42fa7df`` unless a row names
another commit.

What the tree was
-----------------

The step on commit ``e0136d4``, the last before the kept pins and fences,
gave ``mdet`` a latest sink of 3.151 ns. Against it the new tree was later
everywhere, not on one branch: sorted by the register's x position in
bins of 250 um, every bin's earliest register came 0.25 to 0.35 ns later
and its latest 0.26 to 0.34 ns later. The builder's own report of the
core_clk tree gave 303 clock buffers of which 283 leaves, against 553 and
507 on ``e0136d4``, and a fanout distribution with most leaves driving 19
to 29 pins, against 13 to 17. Leaf ``clkinv_16`` cells drove up to 53 pins, one
of them 0.358 pF at 0.353 ns of slew, and on the path to the latest sink
the levels above the leaf drove 0.18 to 0.33 pF at 0.22 to 0.33 ns of
slew. The level below the trunk also
differs: its one inverter drove a single branch point 700 um to the west,
which fed both halves of the die, so the east half of the tree started
with an 840 um wire back east.

Trials
------

Each trial ran the clock tree step alone on the same placed database of
``mdet``, with the step's aim turned into a message so that the step ran
to its end. Only the last two rows were run on the other levels.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - ``mdet`` latest (ns)
     - ``mdet_e4`` latest (ns)
     - ``mdet_m4`` latest (ns)
   * - As at ``42fa7df``: leaves of up to 40 pins
     - 3.462
     - 3.466
     - 2.996
   * - A west and an east tree, each from a buffer at the trunk
     - 3.515 (west 3.400 mean, east 2.784 mean)
     - not run
     - not run
   * - Longest wire between two tree cells 400 um
     - 3.626
     - not run
     - not run
   * - Tree built without the data paths
     - 3.658
     - not run
     - not run
   * - Skew bound of the builder 0.4 ns instead of 0.3 ns
     - 3.462 (the same tree)
     - not run
     - not run
   * - Leaves of up to 20 pins
     - 3.254
     - 3.226, setup 1.753 ns short
     - 3.015
   * - Leaves of up to 20 pins, hold repaired before and after setup (kept)
     - 3.253, setup +0.327 ns
     - 3.229, setup +0.312 ns
     - 3.015, setup +0.337 ns

The split into two trees gave the east half a tree 0.6 ns earlier than the
west half, and the west tree alone was no earlier than the single tree, so
the long wire below the trunk was not the cause. The cap on the leaf
clusters was: with up to 20 pins the builder made 595 clock buffers on
``mdet`` (565 on ``mdet_e4``, 539 on ``mdet_m4``), and most leaves drive 11
to 17 pins, as on ``e0136d4``.

With leaves of up to 20 pins, setup repair on ``mdet_e4`` reached +0.237 ns
and then took back all of its work, because it ended with less hold slack
than it began, and the step ended 1.753 ns short of setup at ss. Hold
misses of up to 0.122 ns at ``u_tap_cdc.u_request_sync.u_stage1`` stood
when setup repair started; every level's tree leaves such misses of 0.04 to
0.16 ns at the first stage of one synchronizer or another. The step now
repairs hold before setup as well as after it, and setup repair then keeps
its work on all three levels.

Timing at the end of the step with the kept settings:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at the clock tree step
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - Latest core_clk sink at ss (aim 3.30 ns)
     - 3.253 ns
     - 3.229 ns
     - 3.015 ns
   * - core_clk skew at ss
     - 0.228 ns
     - 0.238 ns
     - 0.212 ns
   * - Setup at ss, functional mode
     - +0.327 ns
     - +0.312 ns
     - +0.337 ns
   * - Hold at ff, functional mode
     - +0.128 ns
     - +0.111 ns
     - +0.110 ns

The aim of 3.30 ns and the step's check of it are unchanged. The routed
figures of each level are in the closing runs' record.
