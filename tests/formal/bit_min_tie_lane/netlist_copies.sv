// Copies of the state a changed cell reaches

module netlist_copies #(
  parameter int SETTLE = 1,
  parameter bit FUNCTIONAL = 1'b1,
  parameter bit COMMON_START = 1'b0,
  parameter bit DEEPEST = 1'b0
) (
  input  logic clk,
  input  logic scan_en
);

  logic same_next;
  logic same_state;
  logic same_deepest;

  change_copies copies (
    .clk          (clk),
    .scan_en      (scan_en),
    .same_next    (same_next),
    .same_state   (same_state),
    .same_deepest (same_deepest)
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

  // start both copies in one state
  always_comb
    if (COMMON_START && age == 6'd0)
      common_start: assume (same_state);

  // compare the next state of every register beyond the copies
  always_comb
    if (!DEEPEST && age >= 6'(SETTLE))
      same_registers: assert (same_next);

  // compare the deepest copied registers, which the change must reach
  always_comb
    if (DEEPEST && age >= 6'(SETTLE))
      same_deepest_state: assert (same_deepest);

endmodule
