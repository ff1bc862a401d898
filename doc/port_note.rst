Port note
=========

FUMITORY-MDET shipped on IHP SG13G2 and is rebuilt here on
sky130_fd_sc_hd with the same function, core clock and interfaces. Four
wrapper modules hold everything in the RTL that depends on the kit. Each kit
has its own file of each wrapper, with the same module name and ports, and
all other RTL is common to both kits. The views, don't-use lists and layer
directions of each kit are set up by script from the installed kit at build
time.

The IHP version is only synthesized, as the reference. On the sustained
64-QAM workload its netlist and the signed-off sky130 netlist must give LLR
streams that match bit for bit.


Remapped cells
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - Wrapper
     - IHP SG13G2
     - sky130
     - Change in behaviour
   * - ``mdet_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, single port. ``A_MEN`` from
       ``cs``, ``A_WEN`` from ``we``, ``A_REN`` from ``~we``, bit mask
       ``A_BM`` all ones, ``A_DLY`` tied high as the kit requires, and the
       eight BIST ports tied low.
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 only, with ``csb0``
       from ``~cs``, ``web0`` from ``~we`` and byte mask ``wmask0`` all
       ones. Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low,
       ``dout1`` open).
     - Read data comes after the falling edge instead of the rising edge,
       and is held only until the next rising edge, where the IHP macro
       holds it until the next read. The macro has 3.9 times the area.
   * - ``mdet_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
     - None. Both are latch-based gates with the test enable (``SCE``) on
       ``scan_en``.
   * - ``mdet_clock_mux``
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``
     - None. Neither library has a clock mux cell.
   * - ``mdet_sync``
     - two ``sg13g2_dfrbp_1``, ``Q_N`` open
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - None

The sky130 layout resizes the clock cells after the wrapper has placed them.
The clock tree step makes the core clock mux a ``mux2_8``, so that it drives
the trunk, and copies each of the 78 clock gates for groups of at most eight
nearby registers. The tree builder sizes these leaf gates by load (the
release build has 785 ``sdlclkp_4`` and 125 ``sdlclkp_1``, and a ``mux2_2``
for hclk). Each copy has the same clock, enable and test inputs as its
original, and IHP keeps one ``sg13g2_slgcp_1`` for each gate. The two flops of
each synchronizer stay out of the scan chains.


Memories
--------

Both macros hold 256 words of 32 bits, and the wrapper keeps the
single-port interface of the IHP macro. The sky130 macro has a read-write
port 0 and a read-only port 1. Only port 0 is used, because a buffer is
either filling or draining and a macro is never read and written in one
cycle.

The read timing differs. The IHP macro drives its read data 5.0 to 5.4 ns
after the rising edge at its slow corner and holds it until the next read,
because its read enable is low during a write. The sky130 macro drives it
0.34 to 0.48 ns after the falling edge in its typical view, which is about
7.2 ns after the rising edge, and the kit's model makes it unknown again
shortly after every rising edge. In both kits the data is captured at the
next rising edge by a 30-bit register beside each macro, so the RTL is the
same and never reads the macro output later than that. On sky130 that path
has half a period, and :doc:`plan` (Clocks, Half-cycle SRAM read) gives its
budget.

The sky130 macro measures 479.78 by 397.5 um against 416.64 by 118.78 um on
IHP, 3.9 times the area. The eight macros take 1.526 mm2 instead of
0.396 mm2, which sets the new outline. The macros stand in two rows flush
with the north and south core edges, so port 1's pins, which R0 and MX
place on the core edge, are tied off through a 10 um die margin.

The sky130 macro comes with a typical Liberty view only, where the IHP macro
has a slow view. Its timing is therefore derated by 10% at every corner, and
every figure that rests on it is an estimate. The flow reads run-time copies
of its views. The Liberty copy drops the 0.04 ns slew limit of the address
and mask pins, and the LEF copy gives every input pin a gate area of
0.06 um2, so that antenna repair sees the nets into the macro.


Changed constraints
-------------------

Both kits read the same constraint files, which pick the kit's cells by the
kit's name. Clock periods, uncertainties, port delays, loads, the 5% derates,
the 0.75 ns slew limit and the bounds on the clock crossings and on
``core_rst_n`` are the same in both. The following differ.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Constraint
     - IHP SG13G2
     - sky130
     - Reason
   * - Corners
     - slow_1p08V_125C, for synthesis only
     - ss_100C_1v60 for synthesis, ss_100C_1v60 and ff_n40C_1v95 in the
       layout, and all three of ss, tt_025C_1v80 and ff at sign-off
     - The specification's targets name the sky130 slow corner with hold at
       ff. The IHP version is not laid out, so only its synthesis is timed.
   * - Driving cells of data inputs
     - ``sg13g2_buf_4``
     - ``sky130_fd_sc_hd__buf_4``
     - The kit's cell of the same strength
   * - Driving cells of the clocks, ``core_rst_n`` and ``scan_mode``
     - ``sg13g2_buf_4``
     - ``sky130_fd_sc_hd__clkbuf_4``
     - The specification names clkbuf_4 for sky130. IHP SG13G2 has no
       clock buffer cell.
   * - Derate on the SRAM macro
     - 5%, like every cell
     - 10% early and late
     - The sky130 macro has a typical view only.
   * - Slew limit at the macro's address and mask pins
     - The macro's own Liberty limits and the 0.75 ns of the constraints
     - 0.75 ns of the constraints. The macro's 0.04 ns is dropped from its
       run-time Liberty and listed with its reason in the sign-off
       configuration.
     - No cell meets 0.04 ns at the slow corner, and the limit stopped
       repair.
   * - Clocks
     - Ideal
     - Propagated once the tree is built, with the port budgets counted
       from the mean arrival
     - Only sky130 has a clock tree.
   * - Shift mode
     - None
     - scan_clk at 40 ns, and every data port at 16 ns against it
     - Scan is inserted only in the sky130 layout.
   * - Tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - ``sky130_fd_sc_hd__conb_1``, kept one site apart from its
       neighbours in the layout
     - A conb_1 beside some cells breaks the poly spacing rule npc.2.
   * - Don't-use cells
     - ``sighold`` and ``dfrbp_2``, and in synthesis also scan flops,
       latches, clock gates, delay cells, three-state drivers, antenna,
       fill and decap cells
     - The ``probe`` and ``lpflow`` cells, and in synthesis also scan and
       enable flops, latches, clock gates, delay cells, three-state
       drivers, the spare cell, diodes and decaps
     - Synthesis leaves out what layout inserts or only a wrapper may
       instantiate, in each kit's names.

The rest of the flow's settings exist for sky130 only, because the IHP
version is not laid out: the site and tap cell, the fill cells, the antenna
diode, the hold delay cell of the ECO, the port and scan-out buffers, the
scan twins of each flop, the clock tree cells, the padding of ``and2_0``,
the routing layers (signals on met1 to met4, power on met5) and the power
grid. The sign-off configuration is for the sky130 layout alone, with the
macro's 6 mW for static IR drop and the scan ports listed as inserted.

This note was checked line by line against the constraint files, both sets
of wrappers, the kit set-up, the flow's settings and stage scripts, and the
sign-off configuration.


Levels
------

Three levels are built from the same RTL and constraints: the released
``mdet`` with three candidate evaluators, the full-rate grade ``mdet_e4``
with four, and the compact derivative ``mdet_m4``, which is ``mdet`` with
its codeword buffer in four 512-word macros. The grade has the same port
list, pin positions, die, macro placement, supply pins, clocks, modes, port
budgets, drivers and loads as the released block, so it drops into its
place without a change to the chip. The derivative does not.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``mdet``
     - ``mdet_e4``
     - ``mdet_m4``
   * - RTL macro
     - none (``NUM_EVAL`` = 3)
     - ``MDET_NUM_EVAL`` = 4
     - ``MDET_SRAM_WORDS`` = 512
   * - Cycles a symbol
     - 43 (1.74 Mbaud a stream)
     - 32 (2.34 Mbaud a stream)
     - 43 (1.74 Mbaud a stream)
   * - SRAM macros
     - eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - as ``mdet``
     - four ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - Memory wrapper
     - ``mdet_sram_256x32``, in ``u_sob.u_bank0`` to ``u_bank7``
     - as ``mdet``
     - ``mdet_sram_512x32``, in ``u_sob.u_bank0`` to ``u_bank3``
   * - Synthesized cells
     - 65,475
     - 70,506
     - 64,755
   * - Die
     - 2,511.48 x 1,266.64 um
     - as ``mdet``
     - 2,385.90 x 1,122.48 um
   * - Utilization at the floorplan
     - 45.0%
     - 48.3%, in the released outline
     - 44.9%, in its own outline
   * - Clock gate groups
     - groups of one or two registers merged, 771 leaf gates
     - groups of one or two registers merged, 752 leaf gates
     - groups of one or two registers merged, 751 leaf gates
   * - Power of each macro in the static IR drop
     - 6 mW
     - 6 mW
     - 9 mW
   * - Build and views
     - ``make LEVEL=mdet``, ``build/mdet``
     - ``make LEVEL=mdet_e4``, ``build/mdet_e4``
     - ``make LEVEL=mdet_m4``, ``build/mdet_m4``

The configuration registers and the LLR stream are the same in every level,
and the grade's throughput only shortens the symbol slot. The timing views
differ in their figures, so chip timing must read those of the level that it
places.

The derivative's function, clocks, modes, port list, constraints and port
budgets are those of ``mdet``. Its port names stay, each interface keeps its
edge, and the pins keep their order along each edge, but the die and every
pin position change. The samples and the LLRs stay on met3 at the height of
the band between the macro rows, and the AHB-Lite pins stay on met2 under
the west part. ``core_clk`` and ``core_rst_n`` move from the north middle
channel to the north edge above the west region, where most core_clk
registers now stand. The test pins stay in the south channel between the
macros, which lies further east with two macros a row. The supply straps
are 40 of ``vccd1`` and 41 of ``vssd1``, against 45 and 46. A chip that
takes the derivative in place of ``mdet`` must therefore be floorplanned
and wired to the block again, from the pin table in :doc:`integration`
(Pins).

The wrapper ``mdet_sram_512x32`` uses the 512-word macro as
``mdet_sram_256x32`` uses the 256-word macro. Only port 0 is used, with
``csb0`` from ``~cs``, ``web0`` from ``~we`` and ``wmask0`` all ones, and
port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low, ``dout1``
open). The read timing, the 10% derate on the typical-only view and the
run-time Liberty copy without the 0.04 ns slew limit are as in Memories.
The macro measures 683.10 by 416.54 um, and the four take 1.138 mm2 against
the 1.526 mm2 of the eight 256-word macros. A codeword buffer is one row of
two macros, with word n in macro n[9] at row address n[8:0]. The 9 mW
counted for each macro is the statement of work's 6 mW scaled by the two
macros' clock-pin energy per access in the kit's typical views (13.81
against 9.59), and rounded up.

Without ``MDET_SRAM_WORDS`` the RTL elaborates as released, and the
released levels' synthesis does not read the new wrapper, so ``mdet`` and
``mdet_e4`` keep their synthesized netlists byte for byte. The derivative
has no IHP wrapper of its own. Its routed netlist must give the same LLR
stream as the IHP reference of ``mdet`` on the 43-cycle cases. It carries
the same 82 groups of spare cells as the other levels, on a grid drawn for
its outline.


Spare cells
-----------

Both levels carry the same 82 groups of spare cells for metal-only changes
(:doc:`plan`, Spare cells and metal-only changes). They are sky130_fd_sc_hd
cells with no IHP counterpart in the reference, which has no layout. They
are named ``spare_gNN_TYPE_K`` (group NN, cell type, index K), with the tie
``spare_gNN_tie`` and its nets ``spare_gNN_lo`` and ``spare_gNN_hi``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - In all
     - Connections
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 164
     - D on LO, RESET_B on HI, CLK on core_clk (156) or hclk (8), Q open
   * - ``sky130_fd_sc_hd__nand2_1``, ``nor2_1``
     - 246 each
     - inputs on LO, output open
   * - ``sky130_fd_sc_hd__inv_2``
     - 164
     - input on LO, output open
   * - ``sky130_fd_sc_hd__mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``
     - 82 each
     - inputs on LO, output open
   * - ``sky130_fd_sc_hd__conb_1``
     - 82
     - the group's tie, LO and HI

The spare flip-flops are sinks of the clock trees and are outside the scan
chains. No constraint names a spare cell, and they add no path, because
every input is tied and every output open.
