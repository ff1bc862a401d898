Integration notes
=================

FUMITORY-MDET is placed in the chip as one hard block of about 2,395 by
1,210 um (a first estimate, replaced once the floorplan is built from the
first synthesis). The front end sits next to its west edge and delivers the
samples, the LDPC decoder sits across a routing channel to the east and
takes the LLR stream, and the AHB-Lite fabric reaches the registers on the
south edge. The block uses every signal layer from met1 to met4 and its own
met5 straps, so no chip wire may cross it.

The behaviour at the ports and registers is specified in :doc:`interface`.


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
       Their trees must be balanced to this block's insertion delay, which
       is at most 3.5 ns at ss.
   * - ``hclk``
     - 50 MHz
     - The AHB-Lite clock, asynchronous to core_clk
   * - ``scan_clk``
     - 25 MHz
     - The shift clock, used only while ``scan_mode`` is 1. Hold it low in
       functional mode.

The port budgets below count from the mean arrival of core_clk at the
block's registers. The front end and the decoder exchange data with the
block synchronously, so their registers must see core_clk at that same
time. The insertion delay is estimated at 2.9 ns. The measured figure from
the signed-off layout replaces that estimate and is the one to balance to.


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
hclk cycles. A longer reset is always allowed, and the two may overlap in any
way. The block takes samples from the third core_clk edge after
``core_rst_n`` rises, and it takes an AHB transfer in the first hclk cycle
after ``hresetn`` rises.

A core reset alone leaves the core disabled with no valid taps. After it,
software must load the taps and apply the configuration again, and any
codeword that was in the buffer is lost. An AHB reset alone leaves the core
running on its last applied configuration. Both resets are held inactive
while ``scan_mode`` is 1.


Ports and budgets
-----------------

Budgets are given for the functional mode except for the scan ports, which
are timed in shift mode only. The outside share is what the chip may spend
between its own register and the block's pin. The inside share is what
remains of the period for the block.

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
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``
     - south
     - scan_clk
     - 16 ns, 0 ns
     - 24 ns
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
In shift mode every data port is timed at 16 ns against scan_clk, like the
scan ports.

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

``core_rst_n`` and ``scan_mode`` are asynchronous and are not timed against a
clock. Hold ``scan_mode``, ``scan_en`` and ``scan_in`` at 0 in functional
mode.

Pin sides follow the floorplan (:doc:`plan`, Floorplan). The samples and
LLRs are centred on the band between the macro rows, on met3. The AHB-Lite
pins take the west part of the south edge, and ``core_clk`` with
``core_rst_n`` and the scan pins enter the middle channels of the north and
south macro rows, on met2.


Power
-----

The supply nets are ``vccd1`` and ``vssd1`` at 1.8 V. Their pins are the
block's horizontal met5 straps, 1.6 um wide at a pitch of 27.2 um for each
net, which run the full width of the core and end 10 um inside the west and
east die edges. Connect every strap of both nets.

The static IR drop inside the block is at most 3% on each rail (54 mV),
counting each of the eight macros at 6 mW, and is measured from the met5
pins. The block is one level, so that limit is its own. The drop in the
chip's grid up to those pins is not part of it. The block draws about 39 mA
(about 70 mW, an estimate until the workload's power is measured). Straps
fed at both ends drop about 5 mV along their length, and straps fed at one
end about 19 mV, so feed each strap at both the west and the east edge.


Hand-off views
--------------

The block is handed over with the views below, each built by the Makefile
from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The routed block merged with the cells and the eight macros
   * - LEF
     - Outline, signal pins on met2 and met3, supply pins on met5, and
       obstructions on met1 to met4 over the whole block
   * - Liberty
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written from its own corner
   * - Netlist
     - The signed-off Verilog netlist with scan chains and macro instances
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for the functional and the shift mode
   * - Scan chains
     - The order of the flip-flops in each of the eight chains
   * - IHP reference
     - The synthesized IHP SG13G2 netlist, for the LLR comparison of
       :doc:`port_note`

Timing views and parasitics come from the signed-off layout. Figures in the
plan that are marked as estimates are replaced by measured ones as the
layout is built.


Checklist
---------

Before you release the chip around the block, check that it does the
following:

- It clocks the front end, the block and the decoder from one core_clk
  source, with trees balanced to the block's insertion delay.
- It keeps valid samples at least 8 core_clk cycles apart and starts them at
  a symbol and codeword boundary after each enable.
- It asserts each reset for at least 187 ns with both clocks running, and
  releases ``hresetn`` synchronously to hclk.
- Its software loads the taps while the datapath is disabled, then writes
  CONFIG and sets CTRL.APPLY, and repeats both after every core reset.
- It holds ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0 in
  functional mode.
- It feeds every met5 supply strap at both ends and routes nothing over the
  block.
- It stays within the outside share of every port budget and within the
  listed loads.
