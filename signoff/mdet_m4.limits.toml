kind = "block"
kit = "sky130hd"

# Planned size of the released block, as a ceiling of twice the estimate
cells = 76000

[limits]
ir_drop_pct = 3.0

[timing]
# Crossings and asynchronous inputs within one core_clk period
max_delay_ns = 13.333

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Samples from the front end, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"

# LLR stream to the decoder across a channel, east edge
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

# AHB-Lite register interface, south edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports during shift
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and test mode
[[timing.port]]
name = ["core_clk", "hclk", "scan_clk", "core_rst_n", "scan_mode"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

# Each 512-word SRAM counted at 9 mW for static IR drop: 6 mW for the 256-word macro,
# scaled by the two macros' clock-pin energy per access in the kit's typical views
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0

# Signals on met1 to met4, met5 for power
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Throughput: 43 cycles a symbol with three evaluators
[[goal]]
figure = "bench_cycles_per_symbol"
max = 43

# Outline at 45% utilization of the area open to cells with four 683.1 x 416.54 um macros,
# about 2.68 mm2, with room for the halo and channel choices
[[goal]]
figure = "die_area_um2"
max = 2750000

# About twice as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
