// Sorted lanes of the routed netlist

module netlist_lanes #(
  parameter int VALID_SETTLE = 11,
  parameter int ORDER_SETTLE = 1,
  parameter bit FUNCTIONAL = 1'b1
) (
  input  logic clk,
  input  logic scan_en
);

  logic valid_a;
  logic valid_b;
  logic order_a;
  logic order_b;

  lanes_cone cone (
    .clk     (clk),
    .scan_en (scan_en),
    .valid_a (valid_a),
    .valid_b (valid_b),
    .order_a (order_a),
    .order_b (order_b)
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

  // check the data pins of the two stage-2 muxes
  always_comb begin
    if (age >= 6'(VALID_SETTLE))
      valid_pins: assert (valid_a == valid_b);
    if (age >= 6'(ORDER_SETTLE))
      order_pins: assert (order_a == order_b);
  end

endmodule
