# FUMITORY-MDET functional mode

# Core clock
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Hold scan_mode and scan_en low: the clock muxes pass core_clk and hclk, the resets act and the
# scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mdet_common.sdc

# Samples, west edge
set core [at_mean_arrival core_clk]
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 5.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# LLR stream, east edge
set_input_delay {*}$core -max 6.7 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set llrs [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$core -max 6.7 $llrs
set_output_delay {*}$core -min 0.0 $llrs

# AHB-Lite registers, south edge
set fabric [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$fabric -max 9.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric -max 9.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# Crossings between core_clk and hclk
# Every crossing is a four-phase handshake: the request passes a two-flop synchronizer and the
# data is held until the acknowledge returns. Bound each path to one core_clk period so that held
# data settles before the request is seen, and leave hold out because the handshake orders them.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Scan ports
# The chains are idle here but their ends are still timed. Chain 0 holds the hclk flops and
# chains 1 to 7 the core_clk flops, so each end is budgeted on its own chain's clock.
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 6.7 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 6.7 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$fabric -max 6.7 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 6.7 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[0]}]
