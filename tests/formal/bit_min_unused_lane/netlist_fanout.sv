// Fanout of a changed cell of the routed netlist

module netlist_fanout #(
  parameter int SETTLE = 3,
  parameter bit FUNCTIONAL = 1'b1
) (
  input  logic clk,
  input  logic scan_en
);

  logic same;

  change_fanout cone (
    .clk     (clk),
    .scan_en (scan_en),
    .same    (same)
  );

  // count edges from the start state
  logic [5:0] age = 6'd0;

  always_ff @(posedge clk)
    if (age != 6'd63)
      age <= age + 6'd1;

  // hold scan off, as in every functional mode
  always_comb
    if (FUNCTIONAL)
      functional: assume (!scan_en);

  // compare every cell that reads the changed net once the unused lane has settled
  always_comb
    if (age >= 6'(SETTLE))
      same_loads: assert (same);

endmodule
