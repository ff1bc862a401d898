// Unused lane of the bit minimums

module unused_lane #(
  parameter int NUM_EVAL = 3,
  parameter int SETTLE = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      dp_start,
  input  logic [NUM_EVAL-1:0]       lane_valid,
  input  logic [NUM_EVAL-1:0][15:0] lane_metric,
  input  logic [NUM_EVAL-1:0][2:0]  lane_index_re,
  input  logic [NUM_EVAL-1:0][2:0]  lane_index_im,
  input  logic                      cand_valid,
  input  logic [1:0]                cand_seq,
  input  logic [5:0]                cand_cycle,
  input  logic                      cand_first,
  input  logic                      cand_last,
  input  logic [3:0][3:0]           ring_mods,
  input  logic [3:0][3:0]           ring_llr_shift
);

  mdet_bit_min #(
    .NUM_EVAL (NUM_EVAL)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_start       (dp_start),
    .lane_valid     (lane_valid),
    .lane_metric    (lane_metric),
    .lane_index_re  (lane_index_re),
    .lane_index_im  (lane_index_im),
    .cand_valid     (cand_valid),
    .cand_seq       (cand_seq),
    .cand_cycle     (cand_cycle),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .ring_mods      (ring_mods),
    .ring_llr_shift (ring_llr_shift),
    .llr_out_valid  (),
    .llr_out0       (),
    .llr_out1       (),
    .decision_valid (),
    .decision_seq   (),
    .decision_level ()
  );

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

  // check that stage 3's last element is the unused lane: metric all ones, lane 3, not valid
  always_comb
    if (age >= 6'(SETTLE))
      unused_last: assert (dut.t3_element[3][31:12] == {16'hffff, 2'd3, 1'b0, 1'b0});

  // check that no sorted element is used before SETTLE edges after a reset
  always_comb
    if (reset_seen && dut.t3_valid)
      first_use: assert (since_reset >= 6'(SETTLE));

endmodule
