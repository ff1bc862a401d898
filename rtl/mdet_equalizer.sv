// Equalizer group

module mdet_equalizer #(
  parameter int NUM_EVAL = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [39:0] smp_data,
  input  logic        cfg_valid,
  input  logic [26:0] cfg_data,
  input  logic        tap_valid,
  input  logic [5:0]  tap_index,
  input  logic [17:0] tap_re,
  input  logic [17:0] tap_im,
  input  logic        sob_idle,
  output logic        z_valid,
  output logic [11:0] z0_re,
  output logic [11:0] z0_im,
  output logic [11:0] z1_re,
  output logic [11:0] z1_im,
  output logic [15:0] ctx_index,
  output logic [1:0]  ctx_mod0,
  output logic [1:0]  ctx_mod1,
  output logic [4:0]  ctx_det_mu,
  output logic [3:0]  ctx_llr_shift,
  output logic        dp_start,
  output logic        desc_valid,
  output logic [1:0]  desc_kind,
  output logic [1:0]  desc_mod0,
  output logic [1:0]  desc_mod1,
  output logic        stat_enabled,
  output logic        stat_pending,
  output logic [15:0] stat_applied_codeword,
  output logic [15:0] stat_overrun_count,
  output logic        overrun
);

  localparam int SLOT = (128 + NUM_EVAL - 1) / NUM_EVAL;

  logic        in_valid;
  logic [39:0] in_data;
  logic        enabled;
  logic        write_en;
  logic [4:0]  write_entry;
  logic        filter_valid;
  logic        filter_first;
  logic        filter_last;
  logic [4:0]  filter_step;
  logic        filter_antenna;
  logic [4:0]  filter_entry;
  logic        filter_zero;
  logic        update_antenna;
  logic [4:0]  update_entry;
  logic        update_zero;
  logic [4:0]  update_read_step;
  logic        update_write;
  logic [4:0]  update_write_step;
  logic [4:0]  update_mu;
  logic [3:0]  sym_kp;
  logic [3:0]  sym_ki;
  logic [19:0] filter_sample;
  logic [19:0] update_sample;
  logic [35:0] filter_tap [2];
  logic [35:0] update_tap [2];
  logic [35:0] update_data [2];
  logic        y_valid [2];
  logic [11:0] y_re [2];
  logic [11:0] y_im [2];
  logic        stream_z_valid [2];
  logic [11:0] z_re [2];
  logic [11:0] z_im [2];
  logic        q_re_zero [2];
  logic        q_re_neg [2];
  logic [3:0]  q_re_shift [2];
  logic        q_im_zero [2];
  logic        q_im_neg [2];
  logic [3:0]  q_im_shift [2];
  logic [1:0]  stream_mod [2];

  // The tap update and the phase loop need a slot of at least 32 cycles.
  if (SLOT < 32) begin : g_slot_check
    $error("NUM_EVAL %0d gives %0d cycles a slot, fewer than 32", NUM_EVAL, SLOT);
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  mdet_sched #(
    .SLOT (SLOT)
  ) u_sched (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .in_valid              (in_valid),
    .cfg_valid             (cfg_valid),
    .cfg_data              (cfg_data),
    .sob_idle              (sob_idle),
    .enabled               (enabled),
    .dp_start              (dp_start),
    .write_en              (write_en),
    .write_entry           (write_entry),
    .filter_valid          (filter_valid),
    .filter_first          (filter_first),
    .filter_last           (filter_last),
    .filter_step           (filter_step),
    .filter_antenna        (filter_antenna),
    .filter_entry          (filter_entry),
    .filter_zero           (filter_zero),
    .update_antenna        (update_antenna),
    .update_entry          (update_entry),
    .update_zero           (update_zero),
    .update_read_step      (update_read_step),
    .update_write          (update_write),
    .update_write_step     (update_write_step),
    .update_mu             (update_mu),
    .sym_index             (ctx_index),
    .sym_mod0              (ctx_mod0),
    .sym_mod1              (ctx_mod1),
    .sym_kp                (sym_kp),
    .sym_ki                (sym_ki),
    .sym_det_mu            (ctx_det_mu),
    .sym_llr_shift         (ctx_llr_shift),
    .desc_valid            (desc_valid),
    .desc_kind             (desc_kind),
    .desc_mod0             (desc_mod0),
    .desc_mod1             (desc_mod1),
    .stat_pending          (stat_pending),
    .stat_applied_codeword (stat_applied_codeword),
    .stat_overrun_count    (stat_overrun_count),
    .overrun               (overrun)
  );

  assign stat_enabled = enabled;

  mdet_delay_line u_delay_line (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_en       (write_en),
    .write_entry    (write_entry),
    .write_data     (in_data),
    .filter_antenna (filter_antenna),
    .filter_entry   (filter_entry),
    .filter_zero    (filter_zero),
    .filter_sample  (filter_sample),
    .update_antenna (update_antenna),
    .update_entry   (update_entry),
    .update_zero    (update_zero),
    .update_sample  (update_sample)
  );

  // taps are loaded only while the datapath is disabled
  mdet_eq_taps u_taps (
    .clk               (clk),
    .scan_en           (scan_en),
    .load_valid        (tap_valid && !enabled),
    .load_index        (tap_index),
    .load_re           (tap_re),
    .load_im           (tap_im),
    .filter_step       (filter_step),
    .filter_tap0       (filter_tap[0]),
    .filter_tap1       (filter_tap[1]),
    .update_read_step  (update_read_step),
    .update_tap0       (update_tap[0]),
    .update_tap1       (update_tap[1]),
    .update_write      (update_write),
    .update_write_step (update_write_step),
    .update_data0      (update_data[0]),
    .update_data1      (update_data[1])
  );

  assign stream_mod[0] = ctx_mod0;
  assign stream_mod[1] = ctx_mod1;

  // one lane and one phase tracker per stream
  for (genvar s = 0; s < 2; s++) begin : g_stream
    mdet_eq_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .mac_valid     (filter_valid),
      .mac_first     (filter_first),
      .mac_last      (filter_last),
      .tap           (filter_tap[s]),
      .sample        (filter_sample),
      .y_valid       (y_valid[s]),
      .y_re          (y_re[s]),
      .y_im          (y_im[s]),
      .update_sample (update_sample),
      .update_mu     (update_mu),
      .q_re_zero     (q_re_zero[s]),
      .q_re_neg      (q_re_neg[s]),
      .q_re_shift    (q_re_shift[s]),
      .q_im_zero     (q_im_zero[s]),
      .q_im_neg      (q_im_neg[s]),
      .q_im_shift    (q_im_shift[s]),
      .update_tap    (update_tap[s]),
      .update_data   (update_data[s])
    );

    mdet_pn_track u_pn_track (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .restart    (dp_start),
      .y_valid    (y_valid[s]),
      .y_re       (y_re[s]),
      .y_im       (y_im[s]),
      .mod        (stream_mod[s]),
      .kp         (sym_kp),
      .ki         (sym_ki),
      .z_valid    (stream_z_valid[s]),
      .z_re       (z_re[s]),
      .z_im       (z_im[s]),
      .q_re_zero  (q_re_zero[s]),
      .q_re_neg   (q_re_neg[s]),
      .q_re_shift (q_re_shift[s]),
      .q_im_zero  (q_im_zero[s]),
      .q_im_neg   (q_im_neg[s]),
      .q_im_shift (q_im_shift[s])
    );
  end

  assign z_valid = stream_z_valid[0];
  assign z0_re = z_re[0];
  assign z0_im = z_im[0];
  assign z1_re = z_re[1];
  assign z1_im = z_im[1];

endmodule
