# FUMITORY-MDET scan shift mode

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Hold scan_mode and scan_en high: both clock muxes pass scan_clk, the resets are held off and every
# scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mdet_common.sdc

# Scan ports, south edge
set shift [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$shift -max 16.0 $scan_inputs
set_input_delay {*}$shift -min 0.0 $scan_inputs
set_output_delay {*}$shift -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives and strobes every pin on scan_clk during shift, with the scan ports' budget.
set data_inputs [get_ports {smp_valid smp_data[*] llr_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$shift -max 16.0 $data_inputs
set_input_delay {*}$shift -min 0.0 $data_inputs
set data_outputs [get_ports {llr_valid llr_data[*] llr_last hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$shift -max 16.0 $data_outputs
set_output_delay {*}$shift -min 0.0 $data_outputs
