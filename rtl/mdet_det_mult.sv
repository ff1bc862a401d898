// Two-stage signed multiplier

module mdet_det_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
  logic signed [A_WIDTH+B_WIDTH-1:0]    high_shifted;
  logic signed [A_WIDTH+B_WIDTH-1:0]    low_extended;

  // partial products of the low and high halves of b
  always_ff @(posedge clk) begin
    partial_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    partial_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // final sum
  assign high_shifted = {partial_high, LOW_WIDTH'(0)};
  assign low_extended = partial_low;

  always_ff @(posedge clk)
    product <= high_shifted + low_extended;

endmodule
