// Two-flop synchronizer, IHP

module mdet_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (stage1),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
