// Changed cell of the routed netlist

module netlist_change #(
  parameter int SETTLE = 11,
  parameter bit FUNCTIONAL = 1'b1
) (
  input  logic clk,
  input  logic scan_en
);

  logic original;
  logic changed;

  change_cone cone (
    .clk      (clk),
    .scan_en  (scan_en),
    .original (original),
    .changed  (changed)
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

  // Compare from the later of the two settling bounds of the lane proof, which
  // the RTL proof shows is early enough for the first use of a sorted element.
  always_comb
    if (age >= 6'(SETTLE))
      same_output: assert (original == changed);

endmodule
