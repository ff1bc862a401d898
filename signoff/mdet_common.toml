# FUMITORY-MDET sign-off settings of every level

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

# Scan ports in functional mode, idle but timed on their chains' clocks
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Functional ports during shift, timed on scan_clk with the scan budget
[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = ["smp_*", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM pins
# Every level's wrapper names its macro u_macro, and each level's own settings give the macro.
[[timing.macro_pin]]
name = ["u_sob.u_bank*.u_sram.u_macro/addr0*", "u_sob.u_bank*.u_sram.u_macro/wmask0*", "u_sob.u_bank*.u_sram.u_macro/addr1*"]
reason = "The SRAM's Liberty limits the address and mask pins to 0.04 ns of slew, its characterized range, which no cell meets at the slow corner. The constraints hold every net, these pins too, to 0.75 ns instead."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "Flip-flops are swapped for scan flops after the floorplan and stitched into eight chains after the first global placement. The functional mode holds scan_en low."

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.u_stage2"]
modes = ["func"]
reason = "the synchronized core reset clears the two-flop synchronizer that reports it on the hclk side, which releases on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_tap_cdc.request", "u_status_cdc.request", "u_cfg_cdc.acknowledge", "u_tap_cdc.acknowledge", "u_status_cdc.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held", "u_tap_cdc.held", "u_status_cdc.held"]
reason = "held data of the four-phase handshakes, read only while the synchronized request is high and the acknowledge is low"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a zero-wait register slave needs no burst, protection or lock information, htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE and BUSY, and no register has a bit above 25"

[[allow]]
what = "constant_output"
names = ["hresp", "hreadyout"]
reason = "every transfer completes with OKAY in its first data cycle, so the slave never inserts a wait state"
