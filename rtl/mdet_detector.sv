// Max-log detector

module mdet_detector #(
  parameter int NUM_EVAL = 3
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
  input  logic [3:0]  ctx_llr_shift,

  output logic        llr_out_valid,
  output logic [29:0] llr_out0,
  output logic [29:0] llr_out1
);

  localparam int EVAL_STAGES = 9;

  // tracking, rotation and symbol settings
  logic [1:0][1:0][9:0][15:0] bank_data;
  logic [3:0][3:0]            ring_mods;
  logic [3:0][3:0]            ring_llr_shift;
  logic [3:0]                 ring_bank;
  logic [1:0][1:0][3:0][15:0] rotated;
  logic                       rotated_valid;
  logic [1:0]                 rotated_seq;
  logic                       rotate_active;
  logic                       rotate_bank;
  logic                       decision_valid;
  logic [1:0]                 decision_seq;
  logic [1:0][1:0][3:0]       decision_level;
  logic                       snapshot_valid;
  logic                       snapshot_bank;
  logic [7:0][15:0]           snapshot_h;
  logic                       qr_busy;
  logic                       qr_write_bank;

  mdet_det_track u_track (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dp_start       (dp_start),
    .z_valid        (z_valid),
    .z0_re          (z0_re),
    .z0_im          (z0_im),
    .z1_re          (z1_re),
    .z1_im          (z1_im),
    .ctx_index      (ctx_index),
    .ctx_mod0       (ctx_mod0),
    .ctx_mod1       (ctx_mod1),
    .ctx_det_mu     (ctx_det_mu),
    .ctx_llr_shift  (ctx_llr_shift),
    .bank_data      (bank_data),
    .ring_mods      (ring_mods),
    .ring_llr_shift (ring_llr_shift),
    .ring_bank      (ring_bank),
    .rotated        (rotated),
    .rotated_valid  (rotated_valid),
    .rotated_seq    (rotated_seq),
    .rotate_active  (rotate_active),
    .rotate_bank    (rotate_bank),
    .decision_valid (decision_valid),
    .decision_seq   (decision_seq),
    .decision_level (decision_level),
    .snapshot_valid (snapshot_valid),
    .snapshot_bank  (snapshot_bank),
    .snapshot_h     (snapshot_h)
  );

  mdet_qr u_qr (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dp_start       (dp_start),
    .snapshot_valid (snapshot_valid),
    .snapshot_bank  (snapshot_bank),
    .snapshot_h     (snapshot_h),
    .bank_data      (bank_data),
    .busy           (qr_busy),
    .write_bank     (qr_write_bank)
  );

  // candidate issue
  logic                       cand_valid;
  logic [1:0]                 cand_seq;
  logic [5:0]                 cand_cycle;
  logic                       cand_first;
  logic                       cand_last;
  logic [NUM_EVAL-1:0]        lane_valid;
  logic [NUM_EVAL-1:0]        lane_order;
  logic [NUM_EVAL-1:0][3:0]   lane_level_re;
  logic [NUM_EVAL-1:0][3:0]   lane_level_im;

  mdet_det_issue #(
    .NUM_EVAL (NUM_EVAL)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .dp_start      (dp_start),
    .rotated_valid (rotated_valid),
    .rotated_seq   (rotated_seq),
    .ring_mods     (ring_mods),
    .cand_valid    (cand_valid),
    .cand_seq      (cand_seq),
    .cand_cycle    (cand_cycle),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .lane_valid    (lane_valid),
    .lane_order    (lane_order),
    .lane_level_re (lane_level_re),
    .lane_level_im (lane_level_im)
  );

  // issue context beside the evaluators, one entry per stage
  logic [EVAL_STAGES:0]       stage_valid;
  logic [EVAL_STAGES:0][1:0]  stage_seq;
  logic [EVAL_STAGES:0][5:0]  stage_cycle;
  logic [EVAL_STAGES:0]       stage_first;
  logic [EVAL_STAGES:0]       stage_last;

  assign stage_valid[0] = cand_valid;
  assign stage_seq[0] = cand_seq;
  assign stage_cycle[0] = cand_cycle;
  assign stage_first[0] = cand_first;
  assign stage_last[0] = cand_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid[EVAL_STAGES:1] <= '0;
    else if (dp_start)
      stage_valid[EVAL_STAGES:1] <= '0;
    else
      stage_valid[EVAL_STAGES:1] <= stage_valid[EVAL_STAGES-1:0];
  end

  always_ff @(posedge clk) begin
    stage_seq[EVAL_STAGES:1] <= stage_seq[EVAL_STAGES-1:0];
    stage_cycle[EVAL_STAGES:1] <= stage_cycle[EVAL_STAGES-1:0];
    stage_first[EVAL_STAGES:1] <= stage_first[EVAL_STAGES-1:0];
    stage_last[EVAL_STAGES:1] <= stage_last[EVAL_STAGES-1:0];
  end

  // bank values for the stage that reads them
  logic [1:0][1:0][15:0] r12;
  logic [1:0][1:0][15:0] r22;
  logic [1:0][15:0]      inv;
  logic [1:0][15:0]      r11;
  logic                  r_bank;
  logic                  inv_bank;
  logic                  r11_bank;

  assign r_bank = ring_bank[stage_seq[0]];
  assign inv_bank = ring_bank[stage_seq[2]];
  assign r11_bank = ring_bank[stage_seq[4]];

  for (genvar order = 0; order < 2; order++) begin : g_order
    assign r12[order][0] = bank_data[r_bank][order][5];
    assign r12[order][1] = bank_data[r_bank][order][6];
    assign r22[order][0] = bank_data[r_bank][order][7];
    assign r22[order][1] = bank_data[r_bank][order][8];
    assign inv[order] = bank_data[inv_bank][order][9];
    assign r11[order] = bank_data[r11_bank][order][4];
  end

  // evaluators
  logic [NUM_EVAL-1:0]       eval_valid;
  logic [NUM_EVAL-1:0][15:0] eval_metric;
  logic [NUM_EVAL-1:0][2:0]  eval_index_re;
  logic [NUM_EVAL-1:0][2:0]  eval_index_im;

  for (genvar lane = 0; lane < NUM_EVAL; lane++) begin : g_eval
    mdet_cand_eval u_eval (
      .clk          (clk),
      .in_valid     (lane_valid[lane]),
      .in_order     (lane_order[lane]),
      .in_level_re  (lane_level_re[lane]),
      .in_level_im  (lane_level_im[lane]),
      .s1_r12       (r12),
      .s1_r22       (r22),
      .s2_mods      (ring_mods[stage_seq[1]]),
      .s2_rotated   (rotated[stage_seq[1][0]]),
      .s3_inv       (inv),
      .s5_mods      (ring_mods[stage_seq[4]]),
      .s5_r11       (r11),
      .s6_mods      (ring_mods[stage_seq[5]]),
      .out_valid    (eval_valid[lane]),
      .out_metric   (eval_metric[lane]),
      .out_index_re (eval_index_re[lane]),
      .out_index_im (eval_index_im[lane])
    );
  end

  // per-bit minimums, LLRs and hard decision
  mdet_bit_min #(
    .NUM_EVAL (NUM_EVAL)
  ) u_bit_min (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_start       (dp_start),
    .lane_valid     (eval_valid),
    .lane_metric    (eval_metric),
    .lane_index_re  (eval_index_re),
    .lane_index_im  (eval_index_im),
    .cand_valid     (stage_valid[EVAL_STAGES]),
    .cand_seq       (stage_seq[EVAL_STAGES]),
    .cand_cycle     (stage_cycle[EVAL_STAGES]),
    .cand_first     (stage_first[EVAL_STAGES]),
    .cand_last      (stage_last[EVAL_STAGES]),
    .ring_mods      (ring_mods),
    .ring_llr_shift (ring_llr_shift),
    .llr_out_valid  (llr_out_valid),
    .llr_out0       (llr_out0),
    .llr_out1       (llr_out1),
    .decision_valid (decision_valid),
    .decision_seq   (decision_seq),
    .decision_level (decision_level)
  );

  // a symbol never reads a bank while its refresh is running
  always_ff @(posedge clk) begin
    if (rst_n && !dp_start && qr_busy) begin
      assert (!(rotate_active && rotate_bank == qr_write_bank));
      assert (!(stage_valid[0] && r_bank == qr_write_bank));
    end
  end

endmodule
