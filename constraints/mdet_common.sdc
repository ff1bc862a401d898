# FUMITORY-MDET constraints for every mode

# Kit cells
# The IHP reference synthesis sets mdet_kit to ihp-sg13g2. Every other reader gets sky130.
if {[info exists ::mdet_kit] && $::mdet_kit eq "ihp-sg13g2"} {
    set data_driver sg13g2_buf_4
    set clock_driver sg13g2_buf_4
    set sram_pattern RM_IHPSG13_*
} else {
    set data_driver sky130_fd_sc_hd__buf_4
    set clock_driver sky130_fd_sc_hd__clkbuf_4
    set sram_pattern sky130_sram_*
}

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers
set_driving_cell -lib_cell $clock_driver -pin X [get_ports {core_clk hclk scan_clk core_rst_n scan_mode}]
set_driving_cell -lib_cell $data_driver -pin X [get_ports {smp_valid smp_data[*] llr_ready}]
set_driving_cell -lib_cell $data_driver -pin X [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_driving_cell -lib_cell $data_driver -pin X [get_ports {scan_en scan_in[*]}]

# Loads
set_load 0.030 [get_ports {llr_valid llr_data[*] llr_last}]
set_load 0.010 [get_ports {hreadyout hresp hrdata[*] irq}]
set_load 0.010 [get_ports {scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# Derate each sky130 macro that the design links by 10% either way, because its Liberty
# exists for the typical corner only.
if {$sram_pattern eq "sky130_sram_*"} {
    set sram_names {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $sram_pattern"] {
        lappend sram_names [get_property $cell ref_name]
    }
    foreach sram [lsort -unique $sram_names] {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
    }
}

# Slew limit
# Cap every net at half the library's 1.5 ns. The SRAM is characterized up to 0.04 ns only, which
# no cell meets at the slow corner, so its Liberty copy drops that limit and this one binds there.
set_max_transition 0.75 [current_design]

# Core reset
# core_rst_n is asserted asynchronously and released through a two-flop synchronizer, so it is
# bounded within one core_clk period instead of being timed against a clock.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
