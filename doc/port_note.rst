Port note
=========

FUMITORY-MDET shipped on IHP SG13G2 and is rebuilt here on
sky130_fd_sc_hd with the same function, core clock and interfaces. Four
wrapper modules hold everything that depends on the kit. Each kit has its own
file of each wrapper, with the same module name and ports, and all other RTL
is common to both kits. The views, don't-use lists and layer directions of
each kit are set up by script from the installed kit at build time.

The IHP version is only synthesized, as the reference. On the sustained
64-QAM workload its netlist and the signed-off sky130 netlist must give LLR
streams that match bit for bit.


Remapped cells
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Wrapper
     - IHP SG13G2
     - sky130
     - Difference
   * - ``mdet_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, single port, BIST ports tied
       off, ``A_DLY`` tied high
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 only, port 1 tied off
       (``csb1`` high, ``clk1`` and ``addr1`` low)
     - Read data after the falling edge, about 3.9 times the area
   * - ``mdet_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
     - None in function, both with a test enable on ``scan_en``
   * - ``mdet_clock_mux``
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``
     - The sky130 library has no dedicated clock mux
   * - ``mdet_sync``
     - two ``sg13g2_dfrbp_1``
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - None


Memories
--------

Both macros hold 256 words of 32 bits, and the wrapper keeps the
single-port interface of the IHP macro. The sky130 macro has a read-write
port 0 and a read-only port 1. Only port 0 is used, because a buffer is
either filling or draining and a macro is never read and written in one
cycle.

The read timing differs. The IHP macro drives its read data about 5.1 ns
after the rising edge at its slow corner. The sky130 macro drives it 0.34 to
0.48 ns after the falling edge in its typical view, which is about 7.2 ns
after the rising edge. In both kits the data is captured at the next rising
edge by a 30-bit register beside each macro, so the RTL is the same. On
sky130 that path has half a period, and :doc:`plan` (Clocks, Half-cycle SRAM
read) gives its budget.

The sky130 macro measures 479.78 by 397.5 um against 416.64 by 118.78 um on
IHP, 3.9 times the area. The eight macros take 1.526 mm2 instead of
0.396 mm2, which sets the new outline. The macros stand in two rows flush
with the north and south core edges, so port 1's pins, which R0 and MX
place on the core edge, are tied off through a 10 um die margin.

The sky130 macro comes with a typical Liberty view only. Its timing is
therefore derated by 10% at every corner, and every figure that rests on it
is an estimate.


Changed constraints
-------------------

Both kits read the same constraint files, which pick the kit's cells by the
kit's name. Clock periods, uncertainties, port delays, loads, the 5% derates
and the bounds on the clock crossings and on ``core_rst_n`` are the same in
both. The following constraints differ.

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 28

   * - Constraint
     - IHP SG13G2
     - sky130
     - Reason
   * - Corners
     - slow_1p08V_125C, for synthesis only
     - ss_100C_1v60 for synthesis, and ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95 at sign-off
     - The specification's targets name the sky130 slow corner. The IHP
       version is not laid out, so only its synthesis is timed.
   * - Driving cells
     - ``sg13g2_buf_4`` on every input
     - ``sky130_fd_sc_hd__buf_4`` on data inputs and
       ``sky130_fd_sc_hd__clkbuf_4`` on the clocks, ``core_rst_n`` and
       ``scan_mode``
     - The cells of each kit, as the specification names them for sky130
   * - Derate on the macros
     - 5%, like every cell
     - 10% early and late
     - The sky130 macro has a typical view only.
   * - Transition at the macro inputs
     - The macro's own limits
     - 0.2 ns on every macro input, in place of the 0.04 ns that the
       macro's Liberty sets on its address and mask pins
     - No cell meets 0.04 ns at the slow corner, so the run-time copy of
       the macro's Liberty drops that limit and the constraint binds
       instead.
   * - Shift mode
     - None
     - scan_clk at 40 ns, and every data port at 16 ns against it
     - Scan is inserted only in the sky130 layout.
