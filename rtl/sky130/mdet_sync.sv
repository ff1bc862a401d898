// Two-flop synchronizer, sky130

module mdet_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (stage1)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
