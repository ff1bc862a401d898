Integration notes
=================

FUMITORY-MDET is placed in the chip as one hard block with a die of 2,511.48
by 1,266.64 um. The front end sits next to its west edge and delivers the
samples, the LDPC decoder sits across a routing channel to the east and takes
the LLR stream, and the AHB-Lite fabric reaches the registers on the south
edge. The block uses every signal layer from met1 to met4 and its own met5
supply straps, so no chip wire may cross it.

The behaviour at the ports and registers is specified in :doc:`interface`.
The block comes in three levels with the same ports. ``mdet`` is the
released block with three candidate evaluators (43 cycles a symbol), and
``mdet_e4`` is the full-rate grade with four (32 cycles a symbol). Either
one takes the same place in the chip, with the same pins and die. The
compact derivative ``mdet_m4`` is ``mdet`` with its codeword buffer in four
512-word macros, in a die of 2,385.90 by 1,122.48 um. Its ports keep their
names, their edges and their order along each edge, but the pins stand
elsewhere, so the chip must be floorplanned and wired for it. Where this
page gives no separate figure for the derivative, the text holds for every
level. :doc:`port_note` (Levels) lists what differs between the levels, and
every figure in this page names the build it comes from.


Hand-off views
--------------

``make views`` (or ``make handoff``) writes every view into ``views/`` of the
build folder, from the signed-off database: ``build/mdet/views`` for the
released block, ``build/mdet_e4/views`` with ``make views LEVEL=mdet_e4``
and ``build/mdet_m4/views`` with ``make views LEVEL=mdet_m4``. The file
names and the cell name ``mdet`` are the same in every level, so take the
views of the level that you place. It writes each corner in
OpenROAD sessions of its own, because with several corners loaded the fast
view took the slow clock-to-output and hid hold. The step fails when a view
is missing or empty. CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95,
and MODE is ``func`` or ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and use
   * - ``mdet.gds``
     - The routed block merged with the standard cells and the SRAM macros
       (eight, or four 512-word macros in ``mdet_m4``). Pin shapes are
       drawn on the drawing datatype as well as the pin datatype, so your
       wires end on metal. Use it for the chip's GDS, DRC and LVS.
   * - ``mdet.lef``
     - The abstract for place and route: outline, signal pins on the edges
       with their antenna data, and the ``vccd1`` and ``vssd1`` pins on
       met5. Every layer up to met4 is obstructed over the whole block. On
       met5 the obstruction covers the span of the straps only, which leaves
       the 10 um at the west and east ends open for your met5 to reach the
       strap ends.
   * - ``mdet_MODE_CORNER.lib``
     - Timing model of the block in one mode at one corner, for chip timing
       with the block as a cell. It carries the port checks, the
       clock-to-output arcs and the clock tree delay of each clock
       (``min_clock_tree_path`` and ``max_clock_tree_path``). It is written
       without the driving cells of the constraints, so it counts from the
       pin and you add your own driver.
   * - ``mdet.v``
     - The netlist without physical cells (fill, taps, decaps and antenna
       diodes), with the scan chains and the macro instances. Use it for
       simulation, equivalence and flat timing.
   * - ``mdet_power.v``
     - Every instance with its ``vccd1`` and ``vssd1`` connections, for LVS
       and power-aware simulation.
   * - ``mdet_CORNER.spef``
     - Parasitics at each corner, extracted with the kit's maximum,
       nominal and minimum rules for ss, tt and ff, and the via resistance
       of the kit's nominal technology LEF, as sign-off extracts.
   * - ``mdet_MODE_CORNER.sdc``
     - The mode's constraints as read at that corner, flattened. Use them to
       time the block alone from ``mdet.v`` and the SPEF.
   * - ``manifest.txt``
     - The size of every view, written once all of them are checked

The SPEF lists the pins of the two antenna diodes (nine in ``mdet_m4``),
which ``mdet.v`` leaves out. A timer that reads the two together warns
about them and drops their load, about 1 fF each.

For ``mdet_m4`` the views step writes the same 19 views and
``manifest.txt``. Its LEF gives the derivative's outline, 2,385.9 by
1,122.48 um, and its pins, and its met5 obstruction leaves 10.12 um open at
the west end and 10 um at the east end, as in ``mdet``. Its netlists hold
the four ``sky130_sram_2kbyte_1rw1r_32x512_8`` instances
``u_sob.u_bank0.u_sram.u_macro`` to ``u_sob.u_bank3.u_sram.u_macro``, and
its timing models carry that macro's derated typical arcs.

The port budgets in the SDC count from the register whose clock arrives
nearest the mean arrival at that corner, so each corner has its own file.
The views step picks that register again from its own extraction. It was
seen to pick another register than sign-off did, with an arrival within
10 ps of sign-off's choice. The driving cells in each SDC name the cells of
the block's constraints, read from that corner's library.

The SRAM macro has a typical Liberty view only. Every view at every corner
uses it with the 10% derate of the constraints, so the macro's arcs in the
timing models are estimates (see `SRAM figures`_).

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing model carries the checks and arcs at the block's pins, and no path
inside the block. The block's constraints hold three exceptions, which the
models do not carry.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Exception in the block's constraints
     - What the timing model gives
     - How to constrain it in the chip
   * - ``set_max_delay 13.333 -ignore_clock_latency`` between core_clk and
       hclk, both ways, and ``set_false_path -hold`` between them
     - Nothing. These paths start and end on registers inside the block,
       behind the four-phase handshakes, and were closed at the block's
       sign-off.
     - Nothing to add. Keep core_clk and hclk asynchronous in the chip's
       constraints (``set_clock_groups -asynchronous`` or false paths
       between them), so that the chip timer does not try to time the two
       clocks' pins of the block against each other.
   * - ``set_max_delay 13.333 -ignore_clock_latency -from core_rst_n``
     - A ``setup_rising`` check of ``core_rst_n`` against ``core_clk`` at
       the reset synchronizer, with the block's clock latency
       counted, and no hold check
     - Treat ``core_rst_n`` as an asynchronous assertion: bound the path
       from the chip's reset source to the pin to one core_clk period,
       ignoring clock latency, and give it no hold check
       (``set_false_path -hold``), and leave the model's setup check out
       of the chip's reset timing.
   * - ``set_false_path -hold -from core_rst_n``
     - No hold check on ``core_rst_n``
     - As above


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - What the chip must provide
   * - ``core_clk``
     - 75 MHz
     - The clock of the front end and the decoder, from the same source.
       Their registers at this block's ports must see core_clk at the
       block's mean arrival (see below).
   * - ``hclk``
     - 50 MHz
     - The AHB-Lite clock, asynchronous to core_clk
   * - ``scan_clk``
     - 25 MHz at most
     - The shift clock, used only while ``scan_mode`` is 1. Hold it low in
       functional mode.

The port budgets count from the mean arrival of core_clk at the block's
registers, so the front end and the decoder must be balanced to that mean.
The table gives the core_clk tree on the latest routed build, in functional
mode. Arrivals are late arrivals with the 5% derate, from the port driven by
a sky130_fd_sc_hd__clkbuf_4 to every register and macro clock pin. The mean
is the one that sign-off measures for the port budgets (registers only,
midway between early and late).

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion, earliest to latest sink
     - core_clk skew
     - core_clk mean arrival
     - hclk insertion
   * - ss_100C_1v60
     - 2.917 to 3.147 ns
     - 0.229 ns
     - 2.906 ns
     - 1.482 to 1.494 ns
   * - tt_025C_1v80
     - 1.609 to 1.726 ns
     - 0.117 ns
     - 1.632 ns
     - 0.808 to 0.817 ns
   * - ff_n40C_1v95
     - 1.079 to 1.168 ns
     - 0.088 ns
     - 1.103 ns
     - 0.534 to 0.541 ns

These figures come from the views sessions of the signed-off build of
release 1.3 (commit ``c563c1a``), with the views' own extraction. The mean
is sign-off's figure from the same build. The specification limits the
core_clk insertion delay to 3.5 ns and the skew to 0.6 ns at ss. With
sign-off's parasitics the latest sink is at 3.162 ns and the skew 0.231 ns
(the project's clock report). The spare flip-flops are sinks of these trees
and are counted in them. The timing models count from the pin without a
driver, so their ``max_clock_tree_path`` of core_clk at zero input slew is a
little less than the latest sink above. In shift mode scan_clk reaches the
registers at a mean of 4.211 ns at ss, 2.328 ns at tt and 1.553 ns at ff.

The full-rate grade has its own tree. Its figures come from the views
sessions of the signed-off build of ``mdet_e4`` of the same commit, with the
mean from sign-off on the same build.

.. list-table::
   :header-rows: 1

   * - Corner (``mdet_e4``)
     - core_clk insertion, earliest to latest sink
     - core_clk skew
     - core_clk mean arrival
     - hclk insertion
   * - ss_100C_1v60
     - 2.879 to 3.142 ns
     - 0.263 ns
     - 2.874 ns
     - 1.405 to 1.417 ns
   * - tt_025C_1v80
     - 1.617 to 1.764 ns
     - 0.147 ns
     - 1.637 ns
     - 0.760 to 0.769 ns
   * - ff_n40C_1v95
     - 1.102 to 1.204 ns
     - 0.101 ns
     - 1.120 ns
     - 0.504 to 0.511 ns

With sign-off's parasitics the grade's latest sink is at 3.162 ns and its
skew 0.280 ns (the project's clock report). In shift mode scan_clk reaches
its registers at a mean of 4.030 ns at ss, 2.239 ns at tt and 1.506 ns at ff.
The front end and the decoder are balanced to the mean of the level that the
chip places, which is about 0.03 ns earlier at ss in the grade.

The compact derivative has its own tree, which starts at the core_clk pin
on the north edge above the west region. Its figures come from the views
sessions of the first routed build of ``mdet_m4`` (commit 9a4b206, whose layout is byte-identical with that of the closing build of release 1.4, commit b147e69),
with the mean from sign-off on the same build.

.. list-table::
   :header-rows: 1

   * - Corner (``mdet_m4``)
     - core_clk insertion, earliest to latest sink
     - core_clk skew
     - core_clk mean arrival
     - hclk insertion
   * - ss_100C_1v60
     - 2.738 to 2.932 ns
     - 0.195 ns
     - 2.725 ns
     - 1.890 to 1.900 ns
   * - tt_025C_1v80
     - 1.502 to 1.611 ns
     - 0.109 ns
     - 1.532 ns
     - 1.042 to 1.050 ns
   * - ff_n40C_1v95
     - 1.012 to 1.090 ns
     - 0.078 ns
     - 1.042 ns
     - 0.682 to 0.688 ns

With sign-off's parasitics the derivative's latest sink is at 2.970 ns and
its skew 0.212 ns (the project's clock report). In shift mode scan_clk
reaches its registers at a mean of 4.045 ns at ss, 2.258 ns at tt and
1.511 ns at ff. Its core_clk mean is 0.18 ns earlier at ss than that of
``mdet``, so a chip that takes the derivative must balance the front end and
the decoder to it again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - Asynchronous, at any time
     - At any time. The block synchronizes the release to core_clk.
     - 187 ns with both clocks running
   * - ``hresetn``
     - Asynchronous, at any time
     - Synchronous to hclk, as AHB-Lite defines it
     - 187 ns with both clocks running

Both resets are active low. The minimum length is 8 core_clk cycles plus 4
hclk cycles. A longer reset is always allowed, the two need no order, and
they may overlap in any way. The block takes samples from the third core_clk
edge after ``core_rst_n`` rises, and it takes an AHB transfer in the first
hclk cycle after ``hresetn`` rises.

A core reset alone leaves the core disabled with no valid taps, but an APPLY
that is still busy can be taken after the reset and enable the core. After
the reset, software waits for CTRL.APPLY = 0 and reads STATUS.CORE_ENABLED
before it loads the taps and applies the configuration again, and any
codeword that was in the buffer is lost. An AHB reset alone leaves the core
running on its last applied configuration. Both resets are held inactive
while ``scan_mode`` is 1.


Ports and budgets
-----------------

The outside share is what the chip may spend between its own register and
the block's pin. The inside share is what remains of the period for the
block.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 14 24

   * - Ports
     - Edge
     - Clock
     - Outside (max, min)
     - Inside
     - Driver and load
   * - ``smp_valid``, ``smp_data[39:0]``
     - west
     - core_clk
     - 5.3 ns, 0 ns
     - 8.0 ns
     - buf_4
   * - ``llr_valid``, ``llr_data[29:0]``, ``llr_last``
     - east
     - core_clk
     - 6.7 ns, 0 ns
     - 6.6 ns
     - 30 fF
   * - ``llr_ready``
     - east
     - core_clk
     - 6.7 ns, 0 ns
     - 6.6 ns
     - buf_4
   * - AHB-Lite inputs and ``hresetn``
     - south
     - hclk
     - 9 ns, 0 ns
     - 11 ns
     - buf_4
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - south
     - hclk
     - 9 ns, 0 ns
     - 11 ns
     - 10 fF
   * - ``scan_in[0]``, ``scan_out[0]``
     - south
     - hclk
     - 6.7 ns, 0 ns
     - 13.3 ns
     - buf_4, 10 fF
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - south
     - core_clk
     - 6.7 ns, 0 ns
     - 6.6 ns
     - buf_4, 10 fF
   * - ``core_clk``, ``core_rst_n``
     - north
     -
     -
     -
     - clkbuf_4
   * - ``hclk``
     - south
     -
     -
     -
     - clkbuf_4
   * - ``scan_clk``, ``scan_mode``
     - south
     -
     -
     -
     - clkbuf_4

Drivers are sky130_fd_sc_hd cells, and a driver must be at least as strong
as the one listed. An output may see at most the load listed. Every port is
met by a register that the block places near its pin, so the inside share
holds little more than that register, a buffer and the wire from the pin.
The minimum outside delay of 0 ns means that the chip may change an input
right at the clock edge, and the block keeps its own hold margin for that.
``core_rst_n`` and ``scan_mode`` are asynchronous and are not timed against
a clock. In shift mode every data and scan port is timed at 16 ns, both
ways, against scan_clk.

The samples have no ready signal. The front end must deliver two T/2
samples of each antenna per symbol, at least 8 core_clk cycles apart, and
the first valid sample after the datapath is enabled must be the first
sample of the first symbol of a codeword. The block drops samples until it
is enabled, so start the frame only after STATUS.CORE_ENABLED reads 1. A
symbol that arrives too early is skipped and its LLRs are sent as zeros, so
the codewords stay aligned. The decoder may hold ``llr_ready`` low at any
time. If it stalls so long that a new codeword starts while both buffers
still hold unread codewords, the new codeword is discarded whole and the
overflow counter is incremented.

Pins
~~~~

The table below is generated from the routed layout. The pins are placed
with the floorplan, so they stay where they are from one layout to the
next.

.. include:: integration_pins.inc

The pins of ``mdet_m4`` follow, generated in the same way from its routed
layout. Each port has the edge, layer, shape and pitch that it has in
``mdet``, and the pins of each edge are in the same order. Only the
positions differ: the samples and the LLRs move down with the band between
the macro rows, the AHB-Lite pins start about 243 um further east, and
core_clk and core_rst_n stand at x = 564 um above the west region instead
of x = 1,422 um. The test pins stand in the south channel between the
macros, at x = 1,676 to 1,693 um.

.. include:: integration_pins_m4.inc


Power
-----

The supply nets are ``vccd1`` and ``vssd1`` at 1.8 V. Their pins are the
block's horizontal met5 straps (see the table above), which run the full
width of the core and end 10 um inside the west and east die edges. Connect
every strap of both nets at both ends.

The specification allows a static IR drop of 3% on each rail (54 mV),
counting each of the eight macros at 6 mW. The block is one level, so the
whole 3% is shared between the chip's grid up to the block's pins and the
block itself, and the two drops add. Sign-off measured 0.037% (0.67 mV) in
the block, with every strap fed along its whole length as sign-off feeds the
pins of a block. Fed at its ends only, a strap drops more along its
length. The block drew 121.6 mW on the workload (68 mA), 59.6 mW of it in
the macros (estimate). A strap of about 44 ohm carries about 1.4 mA, so it drops about
8 mV (0.44%) at its middle when fed at both ends and about 32 mV (1.8%) when
fed at one end. These two figures are estimates from the strap resistance and
the workload current. Feed both ends of every strap, and keep the chip's
own drop up to the pins under 2.5%.

In ``mdet_m4`` the same 3% counts each of its four 512-word macros at 9 mW.
Its supply pins are 40 straps of ``vccd1`` and 41 of ``vssd1`` on met5, from
x = 10.12 to 2,375.90 um. The figures below come from the power and IR
drop reports of the sign-off run of the first routed build of ``mdet_m4``
(commit 9a4b206, whose layout is byte-identical with that of the closing build of release 1.4, commit b147e69), on the same workload at tt_025C_1v80.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sign-off figure
     - ``mdet_m4``
   * - Power on the workload
     - 104.6 mW (58 mA)
   * - Power of the four macros
     - 44.4 mW
   * - Clock power
     - 17.1 mW
   * - Static IR drop, each rail
     - 0.053% (0.96 mV)

The macro power is the 36 mW counted for the four macros plus the 8.4 mW
(2.1 mW a macro) that their typical view gives for the workload's clock and
accesses, so the total is an estimate too. A strap of about 42 ohm then
carries about 1.45 mA, so it drops about 8 mV (0.42%) at its middle when fed
at both ends and about 31 mV (1.7%) when fed at one end. As for ``mdet``,
feed both ends of every strap and keep the chip's own drop up to the pins
under 2.5%.


Scan
----

The block has eight scan chains. Chain 0 holds the hclk flip-flops and
chains 1 to 7 the core_clk flip-flops, each chain on one clock tree, so no
chain has a lockup latch. The 16 flip-flops of the two-flop synchronizers
and the 164 spare flip-flops are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Functional clock
     - Length (flip-flops)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - hclk
     - 228
   * - 1, 2, 4, 6
     - ``scan_in[n]``
     - ``scan_out[n]``
     - core_clk
     - 1,600
   * - 3, 5, 7
     - ``scan_in[n]``
     - ``scan_out[n]``
     - core_clk
     - 1,601

The lengths are those of the routed ``mdet``. The chains of ``mdet_e4``
hold 1,700 or 1,701 core_clk flip-flops. In ``mdet_m4``, which has 130
registers fewer, chain 0 holds the same 228 hclk flip-flops, chain 1 holds
1,581 core_clk flip-flops and chains 2 to 7 hold 1,582 each (the first
routed build, commit 9a4b206, the layout of release 1.4). The flow stitches the chains by
location, so they can change by a few flip-flops with the layout and are
read from the build's ``scan_chains.txt``, which lists every flip-flop from
scan input to scan output.

To shift, hold ``scan_mode`` at 1 for the whole test, which puts both clock
trees on scan_clk and holds both resets inactive, and set ``scan_en`` to 1,
which also opens every clock gate. Each rising edge of scan_clk moves every
chain by one flip-flop, so a bit applied at ``scan_in[n]`` appears at
``scan_out[n]`` after exactly the chain's length in rising edges, without
inversion. A full load of the longest chain takes 1,601 edges, 64 us at
25 MHz, and 1,582 edges, 63 us, in ``mdet_m4``. With ``scan_en`` at 0 and
``scan_mode`` at 1, one scan_clk edge captures the functional response. Only the shift mode is timed. Shift
is simulated through every chain on the routed netlist, and capture with 32
random patterns, without delays, by the scan run of the single-gate change
check (:doc:`verification`, Gate changes).


Spare cells and metal-only changes
----------------------------------

Every level carries 82 groups of spare cells, listed in :doc:`port_note`
(Spare cells) and placed as :doc:`plan` (Spare cells and metal-only
changes) describes, on a grid of its own in ``mdet_m4``. A fix found after
the masks are made can be wired into them by changing only mcon, met1 to
met4 and their vias. The flow does this
from the routed database of the released commit, in a build folder of its
own, and the released levels are built without any change.

To make a change:

#. Write the fix as a patch of the RTL in ``eco/NAME/rtl.patch`` (paths
   ``a/rtl/...`` and ``b/rtl/...``), and a directed test of it in
   ``eco/NAME/test/run.sh`` that takes the patched RTL folder, passes on it
   and fails on the released RTL.
#. Check out the released commit and run ``make eco_metal LEVEL=mdet
   ECO_NAME=NAME``. It builds the level if its routed database is missing,
   then patches a copy of the RTL, synthesizes it, finds the changed and the
   new registers, maps the patch onto the spare masters, takes the nearest
   free spares, reconnects them, keeps the part of each changed net's wire
   that still joins the pins that stay (with the via into a pin that moves
   to another net handed to that net), routes the rest, writes the GDS,
   compares its cells and masks up to li1 with the release's, runs the
   directed test, writes the hand-off views of the changed layout and signs
   the result off with ``signoff/mdet_eco.toml``. Everything goes to
   ``build/eco/mdet``, and sign-off to ``build/signoff/eco_mdet``.
#. Read ``build/eco/mdet/eco_metal.rpt``. Every sign-off check must pass
   except the frozen check's li1 item, which stands open in
   ``signoff/pending``: sign-off counts the li1 pad of each mcon via at a
   place where the release had none as a li1 change, though the pads lie
   inside the cells' li1 pins, and the mask check, which must pass, compares
   the merged li1 mask instead. A spare's output never had a via, so each
   spare output that a change uses brings one such pad. The
   report lists the changed registers,
   the patch, the spare cells used, the cells added, removed, resized and
   moved (all must be 0), the nets reconnected and rerouted, the slack of
   every scene before and after, the slack at the edited register pins, the
   time of each step and the size of every view.
#. Once sign-off passes, give chip integration the whole folder
   ``build/eco/mdet/views``. It replaces every view of the release.

The views of a change are the set that ``make views`` writes for the
released block (see `Hand-off views`_), with the same file names and cell
name, plus the routed DEF. The release's views step writes them from the
changed layout, in sessions of one corner and mode each, and ``mdet.gds``
and ``mdet.def`` are copies of the ``final.gds`` and ``final.def`` that
sign-off judges. The step fails when a view is missing or empty, and it is
redone only when the changed layout or the views step changes. For the
interrupt gap change it took about 3 minutes on three cores.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View of the change
     - What differs from the release's
   * - ``mdet.gds``
     - The change's wires on mcon, met1 to met4 and their vias. Cells and
       the masks up to li1 are those of the release.
   * - ``mdet.def``
     - The routed layout as signed off, which the release does not hand
       off. Use it where the chip's flow reads the block as DEF, for example
       for flat extraction.
   * - ``mdet.v``, ``mdet_power.v``
     - The spare cells that the change uses are connected, and its new nets
       (named ``eco_*``) are added. No instance is added or removed.
   * - ``mdet_CORNER.spef``
     - Extracted again at each corner, with the changed and new nets
   * - ``mdet_MODE_CORNER.lib``, ``mdet_MODE_CORNER.sdc``
     - Written again from the new extraction. In the interrupt gap change,
       90 of the 192 pins changed, all of them AHB, scan and clock pins on
       the south edge by the register block: ``hready`` gained 0.9 fF of
       pin capacitance, and single table entries moved by up to 0.2 ns at
       ss. The port budgets of an SDC can count from another register
       nearest the same mean arrival.
   * - ``mdet.lef``
     - The same outline, pins and obstructions. The antenna figures of the
       pins whose nets the change reroutes are those of the new wires
       (11 AHB input pins in the interrupt gap change), so run the chip's
       antenna check with this LEF.

A cell whose output the change disconnects stays in place and drives a net
with no load (``u_regs._394_`` in the interrupt gap change). The SPEF leaves
such a net out, as it leaves out the 282 nets without a load in the
release, and a chip timer lists its driver as unannotated.

The stage fails on a changed output port (seen on a trial patch of
``hrdata``), a slew, capacitance or fanout violator that the release did
not have, a routing or antenna fault, and any cell or mask change below
mcon (seen on a layout with one li1 shape added). It is written to fail on
a changed macro pin or clock gate enable too, which no trial has reached,
and a new register with a set, constant patch inputs and spares used by an
earlier change have not been tried. A hold miss may be mended with
spare inverters or a spare mux as a delay, never with a new cell. The
stage starts from the release each time, so two fixes are made as one
patch. Only ``mdet`` has a sign-off configuration for a change. A change of
``mdet_e4`` or ``mdet_m4`` needs ``signoff/mdet_e4_eco.toml`` or
``signoff/mdet_m4_eco.toml`` written the same way.

SRAM figures
------------

The sky130 SRAM macros come with a typical Liberty view only. Every figure
that rests on one is an estimate:

- the half-cycle read from each macro to its capture register (4.4 ns of
  planned slack, :doc:`plan`, Half-cycle SRAM read), and hold into the
  macros at ff,
- the macro arcs in every timing model, which use the typical view with a
  10% derate at all three corners,
- the 59.6 mW of macro power on the workload, out of 121.6 mW (44.4 mW of
  104.6 mW in ``mdet_m4``), and the current and strap drop derived from it.

A macro with characterized views must therefore meet the figures below for
the routed block to pass as signed off. Each is the present figure of the
typical view, as timed with its derate, plus the worst slack of the paths
through it, from ``make sram_budget`` on the closing builds of release 1.3
with sign-off's parasitics (one corner a session). Clock to read data counts
from the falling edge at ``clk0``. The figures for shift mode are looser at
every corner and bind nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (functional mode)
     - ``mdet``
     - ``mdet_e4``
     - Typical view as timed
   * - Largest clock to read data, ss_100C_1v60
     - 4.485 ns (bank 0, ``dout0[10]``)
     - 4.549 ns (bank 0, ``dout0[12]``)
     - 0.32 to 0.39 ns
   * - Largest setup, ss_100C_1v60
     - 8.66 ns (``din0``, ``addr0``)
     - 8.04 ns (``din0``, bank 3)
     - 0.103 ns
   * - Largest hold, ff_n40C_1v95
     - 0.147 ns (``din0[3]`` of bank 5)
     - 0.231 ns (``csb0`` of bank 6)
     - -0.056 ns
   * - Least clock to read data, ff_n40C_1v95
     - no bound (hold slack 6.99 ns)
     - no bound (hold slack 6.9 ns)
     - 0.32 ns

The hold figure binds first. A characterized view whose hold into ``din0``
at ff exceeds 0.147 ns needs hold buffers on the write data of ``mdet``.
The clock to read data leaves 4.1 ns in Liberty terms at the present 10%
derate, so a macro like the kit's older 1RW+1R 32x256 one, whose typical
100 C view gives 5.9 to 7.8 ns, would miss the half-cycle read by 1.4 to
3.3 ns and could not be dropped in. The derate stays at 10%, because there
is no founded figure for another.

The 512-word macro of ``mdet_m4`` must meet the figures below. They come
from ``make sram_budget LEVEL=mdet_m4`` on the first routed build of
``mdet_m4`` (commit 9a4b206, whose layout is byte-identical with that of the closing build of release 1.4, commit b147e69), with sign-off's parasitics of that build
and one corner a session. In shift mode the hold figures are those of
functional mode and the others are looser, so shift binds nothing here
either.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (functional mode)
     - ``mdet_m4``
     - Typical view as timed
   * - Largest clock to read data, ss_100C_1v60
     - 4.651 ns (bank 0, ``dout0[22]``)
     - 0.36 to 0.44 ns
   * - Largest setup, ss_100C_1v60
     - 9.90 ns (``addr0[6]`` of bank 2)
     - 0.103 ns
   * - Largest hold, ff_n40C_1v95
     - 0.244 ns (``csb0`` of bank 3)
     - -0.056 ns
   * - Least clock to read data, ff_n40C_1v95
     - no bound (hold slack 7.03 ns)
     - 0.37 ns

The hold figure binds first here too. A characterized view of the 512-word
macro whose hold at ff exceeds 0.244 ns into ``csb0``, or 0.255 ns into
``din0``, needs hold buffers on those nets. The clock to read data leaves
4.2 ns in Liberty terms at the present 10% derate.


Checklist
---------

Before you release the chip around the block, check that it does the
following:

- It takes the views, the pin positions and the core_clk mean arrival of
  the level that it places, which for ``mdet_m4`` differ from those of
  ``mdet``.
- It clocks the front end, the block and the decoder from one core_clk
  source, with the front end and the decoder balanced to the block's mean
  arrival.
- It keeps valid samples at least 8 core_clk cycles apart and starts them at
  a symbol and codeword boundary after each enable.
- It asserts each reset for at least 187 ns with both clocks running, and
  releases ``hresetn`` synchronously to hclk.
- Its software loads the taps while the datapath is disabled, then writes
  CONFIG and sets CTRL.APPLY, and repeats both after every core reset once
  CTRL.APPLY reads 0.
- It holds ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0 in
  functional mode.
- It feeds every met5 supply strap at both ends and routes nothing over the
  block.
- It stays within the outside share of every port budget and within the
  listed loads.
