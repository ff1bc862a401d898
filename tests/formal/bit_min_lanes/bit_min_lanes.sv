// Sorted lanes of the bit minimums

module bit_min_lanes #(
  parameter int NUM_EVAL = 4,
  parameter int VALID_SETTLE = 11,
  parameter int ORDER_SETTLE = 1,
  parameter int FIRST_USE = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_start,
  input  logic        z_valid,
  input  logic [11:0] z0_re,
  input  logic [11:0] z0_im,
  input  logic [11:0] z1_re,
  input  logic [11:0] z1_im,
  input  logic [15:0] ctx_index,
  input  logic [1:0]  ctx_mod0,
  input  logic [1:0]  ctx_mod1,
  input  logic [4:0]  ctx_det_mu,
  input  logic [3:0]  ctx_llr_shift
);

  mdet_detector #(
    .NUM_EVAL (NUM_EVAL)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dp_start      (dp_start),
    .z_valid       (z_valid),
    .z0_re         (z0_re),
    .z0_im         (z0_im),
    .z1_re         (z1_re),
    .z1_im         (z1_im),
    .ctx_index     (ctx_index),
    .ctx_mod0      (ctx_mod0),
    .ctx_mod1      (ctx_mod1),
    .ctx_det_mu    (ctx_det_mu),
    .ctx_llr_shift (ctx_llr_shift),
    .llr_out_valid (),
    .llr_out0      (),
    .llr_out1      ()
  );

  // Stage 3 reads a stage-2 register one edge after it loads, so every mux input
  // must have settled two edges before the first sorted element is used.
  if (VALID_SETTLE + 2 > FIRST_USE || ORDER_SETTLE + 2 > FIRST_USE)
    $error("a mux input settles after the first use of the sorted elements");

  // count edges from the start state and from the last reset
  logic [5:0] age = 6'd0;
  logic [5:0] since_reset = 6'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 6'd63)
      age <= age + 6'd1;
    if (!rst_n)
      since_reset <= 6'd0;
    else if (since_reset != 6'd63)
      since_reset <= since_reset + 6'd1;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // check the data inputs of the two stage-2 muxes
  always_comb begin
    if (age >= 6'(VALID_SETTLE))
      valid_lanes: assert (dut.u_bit_min.t1_element[1].valid == dut.u_bit_min.t1_element[3].valid);
    if (age >= 6'(ORDER_SETTLE))
      order_lanes: assert (dut.u_bit_min.t1_element[0].order == dut.u_bit_min.t1_element[2].order);
  end

  // check that no sorted element is used before FIRST_USE edges after a reset
  always_comb begin
    if (reset_seen && dut.u_bit_min.t3_valid)
      first_use: assert (since_reset >= 6'(FIRST_USE));
  end

  // tie the fields to the register bits that synthesis names
  always_comb begin
    valid_bit: assert (dut.u_bit_min.t1_element[1][13] == dut.u_bit_min.t1_element[1].valid
                       && dut.u_bit_min.t1_element[3][13] == dut.u_bit_min.t1_element[3].valid);
    order_bit: assert (dut.u_bit_min.t1_element[0][12] == dut.u_bit_min.t1_element[0].order
                       && dut.u_bit_min.t1_element[2][12] == dut.u_bit_min.t1_element[2].order);
  end

endmodule
