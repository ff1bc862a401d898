$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
