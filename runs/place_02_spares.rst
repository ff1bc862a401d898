Spare cells
===========

The spare stage (commit ``1b6e354``, groups by the crossings added before
the closing runs) places 82 groups of spare cells after detailed placement
in both levels, with every other cell locked. It was run on the placed
databases of both levels, whose synthesized netlists and placement up to
detailed placement are those of release 1.2 (same netlists, same settings
up to that stage). The figures come from the stage's report
(``reports/spares.rpt``) and list (``spares.txt``) of the closing builds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mdet``
     - ``mdet_e4``
   * - Groups, cells, flip-flops
     - 82, 1,230, 164
     - 82, 1,230, 164
   * - Flip-flops on core_clk and on hclk
     - 156, 8
     - 156, 8
   * - Area, share of the synthesized cell area
     - 9,337 um2, 1.49%
     - 9,337 um2, 1.38%
   * - Cells in the band
     - 868 (6,554 um2)
     - 870 (6,604 um2)
   * - Cells in the west region
     - 199 (1,705 um2)
     - 199 (1,705 um2)
   * - Cells in the west part outside the fence
     - 88 (508 um2)
     - 86 (458 um2)
   * - Cells in the register region
     - 75 (569 um2)
     - 75 (569 um2)
   * - Farthest move in legalization
     - 41.9 um
     - 53.2 um
   * - Density of band, west and register region after the stage
     - 55.4%, 58.3%, 57.6%
     - 60.9%, 58.5%, 58.3%

The floorplan check of both levels passes on the stage's layout: 82 groups
of the set mix, no pin open, off its tie or driving a net, no spare cell in
a halo, a channel or on a macro, 164 spare flip-flops outside the chains and
none in a chain. Its spare pin check was seen to fail on a layout with one
spare input taken off its tie::

    FAIL spare pins: 1 pins open, off their tie, on a tie clock or driving a net, such as spare_g05_nand2_0/A open

A group moves at most 53 um in legalization, because the band is about 55
to 61% full where the grid points fall, and the cells of a group end up
within a few rows of each other. The pictures mark each spare cell a few
pixels wide, core_clk groups in red and hclk groups in yellow
(``make spares_picture``):

.. image:: ../doc/images/mdet_spares.png

.. image:: ../doc/images/mdet_e4_spares.png

Not checked here: whether every group can take a given fix. That is
judged by each metal-only change on the group that it uses.
