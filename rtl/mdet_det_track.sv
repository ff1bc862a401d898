// Channel tracking and input rotation

module mdet_det_track (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         dp_start,

  // symbols from the equalizer
  input  logic                         z_valid,
  input  logic [11:0]                  z0_re,
  input  logic [11:0]                  z0_im,
  input  logic [11:0]                  z1_re,
  input  logic [11:0]                  z1_im,
  input  logic [15:0]                  ctx_index,
  input  logic [1:0]                   ctx_mod0,
  input  logic [1:0]                   ctx_mod1,
  input  logic [4:0]                   ctx_det_mu,
  input  logic [3:0]                   ctx_llr_shift,

  // QR banks [bank][order][field]
  input  logic [1:0][1:0][9:0][15:0]   bank_data,

  // symbol settings by sequence number
  output logic [3:0][3:0]              ring_mods,
  output logic [3:0][3:0]              ring_llr_shift,
  output logic [3:0]                   ring_bank,

  // Q^H z of both orderings, two entries
  output logic [1:0][1:0][3:0][15:0]   rotated,
  output logic                         rotated_valid,
  output logic [1:0]                   rotated_seq,
  output logic                         rotate_active,
  output logic                         rotate_bank,

  // hard decisions
  input  logic                         decision_valid,
  input  logic [1:0]                   decision_seq,
  input  logic [1:0][1:0][3:0]         decision_level,

  // refresh request
  output logic                         snapshot_valid,
  output logic                         snapshot_bank,
  output logic [7:0][15:0]             snapshot_h
);

  localparam logic signed [19:0] H_ONE = 20'sh20000;

  function automatic logic [1:0] unit_shift(input logic [1:0] mod);
    case (mod)
      2'd0:    return 2'd0;
      2'd1:    return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // odd level times a value as two shifted operands, negated by inversion and a carry
  function automatic void level_terms(input logic signed [19:0] value, input logic signed [3:0] level,
                                      input logic negate, output logic [23:0] main_term,
                                      output logic [23:0] side_term, output logic [1:0] carries);
    logic [23:0] wide;
    logic [23:0] side_base;
    logic        invert;
    logic        side_negative;
    wide = 24'(value);
    invert = negate ^ level[3];
    side_base = wide;
    side_negative = 1'b0;
    case (level)
      4'sd1, -4'sd1: begin
        main_term = wide;
        side_base = 24'd0;
      end
      4'sd3, -4'sd3: main_term = wide << 1;
      4'sd5, -4'sd5: main_term = wide << 2;
      default: begin
        main_term = wide << 3;
        side_negative = 1'b1;
      end
    endcase
    side_negative = side_negative ^ invert;
    main_term = main_term ^ {24{invert}};
    side_term = side_base ^ {24{side_negative}};
    carries = 2'(invert) + 2'(side_negative);
  endfunction

  // a x level_a +/- b x level_b, exact in 24 bits
  function automatic logic signed [23:0] level_sum(input logic signed [19:0] value_a, input logic signed [3:0] level_a,
                                                   input logic signed [19:0] value_b, input logic signed [3:0] level_b,
                                                   input logic subtract);
    logic [23:0] main_a;
    logic [23:0] side_a;
    logic [1:0]  carries_a;
    logic [23:0] main_b;
    logic [23:0] side_b;
    logic [1:0]  carries_b;
    level_terms(value_a, level_a, 1'b0, main_a, side_a, carries_a);
    level_terms(value_b, level_b, subtract, main_b, side_b, carries_b);
    return main_a + side_a + main_b + side_b + 24'(carries_a) + 24'(carries_b);
  endfunction

  // symbol ring, written at z_valid
  logic [1:0]         write_seq;
  logic [11:0]        ring_z [4][4];
  logic [4:0]         ring_det_mu [4];
  logic [9:0]         ring_block [4];
  logic [15:0]        bank_index;

  assign bank_index = ctx_index - 16'd32;

  // ring entries, one clock gate each
  for (genvar entry = 0; entry < 4; entry++) begin : g_ring
    logic        entry_clk;
    logic [11:0] z_value [4];
    logic [3:0]  mods_value;
    logic [3:0]  llr_shift_value;
    logic [4:0]  det_mu_value;
    logic        bank_value;
    logic [9:0]  block_value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (z_valid && write_seq == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      z_value[0] <= z0_re;
      z_value[1] <= z0_im;
      z_value[2] <= z1_re;
      z_value[3] <= z1_im;
      mods_value <= {ctx_mod1, ctx_mod0};
      llr_shift_value <= ctx_llr_shift;
      det_mu_value <= ctx_det_mu;
      bank_value <= bank_index[6];
      block_value <= ctx_index[15:6];
    end

    assign ring_z[entry] = z_value;
    assign ring_mods[entry] = mods_value;
    assign ring_llr_shift[entry] = llr_shift_value;
    assign ring_det_mu[entry] = det_mu_value;
    assign ring_bank[entry] = bank_value;
    assign ring_block[entry] = block_value;
  end

  // rotation sequencer, one product a cycle
  logic [4:0]         rotate_step;
  logic [1:0]         rotate_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seq <= 2'd0;
      rotate_active <= 1'b0;
      rotate_step <= 5'd0;
      rotate_seq <= 2'd0;
    end else if (dp_start) begin
      write_seq <= 2'd0;
      rotate_active <= 1'b0;
      rotate_step <= 5'd0;
    end else if (z_valid) begin
      write_seq <= write_seq + 2'd1;
      rotate_active <= 1'b1;
      rotate_step <= 5'd0;
      rotate_seq <= write_seq;
    end else if (rotate_active) begin
      rotate_step <= rotate_step + 5'd1;
      if (rotate_step == 5'd31)
        rotate_active <= 1'b0;
    end
  end

  // select q and z of the product
  logic [1:0]         component;
  logic [1:0]         term;
  logic               rotate_order;
  logic [1:0]         q_field;
  logic signed [15:0] q_operand;
  logic signed [11:0] z_operand;
  logic               negate;

  assign rotate_order = rotate_step[4];
  assign component = rotate_step[3:2];
  assign term = rotate_step[1:0];
  assign rotate_bank = ring_bank[rotate_seq];
  assign q_field = {term[1] ^ component[1], term[0]};
  assign q_operand = bank_data[rotate_bank][rotate_order][q_field];
  assign z_operand = ring_z[rotate_seq][{term[1], term[0] ^ component[0]}];

  always_comb begin
    case (component)
      2'd0:    negate = 1'b0;
      2'd1:    negate = term[0];
      2'd2:    negate = ~(term[1] ^ term[0]);
      default: negate = ~term[1];
    endcase
  end

  logic signed [27:0] rotate_product;

  mdet_det_mult #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_rotate_mult (
    .clk     (clk),
    .a       (q_operand),
    .b       (z_operand),
    .product (rotate_product)
  );

  // product control, two stages behind
  logic [1:0]         product_valid;
  logic [1:0][4:0]    product_step;
  logic [1:0][1:0]    product_seq;
  logic [1:0]         product_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 2'b00;
    else
      product_valid <= {product_valid[0], rotate_active && !dp_start};
  end

  always_ff @(posedge clk) begin
    product_step <= {product_step[0], rotate_step};
    product_seq <= {product_seq[0], rotate_seq};
    product_negate <= {product_negate[0], negate};
  end

  // accumulate four products per output
  logic signed [29:0] rotate_acc;
  logic signed [29:0] rotate_sum;
  logic signed [29:0] rotate_base;
  logic signed [18:0] rotate_scaled;
  logic [4:0]         done_step;

  assign done_step = product_step[1];
  assign rotate_base = (done_step[1:0] == 2'd0) ? 30'sd0 : rotate_acc;
  assign rotate_sum = product_negate[1] ? rotate_base - 30'(rotate_product) : rotate_base + 30'(rotate_product);
  assign rotate_scaled = 19'(rotate_sum >>> 11);

  logic [15:0] rotate_word;

  assign rotate_word = (rotate_scaled > 19'sd32767) ? 16'h7fff
                     : (rotate_scaled < -19'sd32768) ? 16'h8000
                     : rotate_scaled[15:0];

  always_ff @(posedge clk) begin
    if (product_valid[1])
      rotate_acc <= rotate_sum;
  end

  // rotated words, one clock gate each
  for (genvar word = 0; word < 16; word++) begin : g_rotated
    logic        word_clk;
    logic [15:0] value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid[1] && done_step[1:0] == 2'd3 && {product_seq[1][0], done_step[4:2]} == 4'(word)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= rotate_word;

    assign rotated[word / 8][(word / 4) % 2][word % 4] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rotated_valid <= 1'b0;
    else
      rotated_valid <= product_valid[1] && done_step == 5'd31 && !dp_start;
  end

  always_ff @(posedge clk)
    rotated_seq <= product_seq[1];

  // channel estimate, Q2.17
  logic signed [19:0] h_re [2][2];
  logic signed [19:0] h_im [2][2];

  for (genvar col = 0; col < 2; col++) begin : g_snapshot_col
    for (genvar row = 0; row < 2; row++) begin : g_snapshot_row
      assign snapshot_h[4 * col + 2 * row] = 16'(h_re[row][col] >>> 4);
      assign snapshot_h[4 * col + 2 * row + 1] = 16'(h_im[row][col] >>> 4);
    end
  end

  // LMS sequencer, with one decision held while a step runs
  logic [3:0]         lms_step;
  logic [1:0]         lms_seq;
  logic signed [3:0]  lms_level_re [2];
  logic signed [3:0]  lms_level_im [2];
  logic [9:0]         last_block;
  logic               held_valid;
  logic [1:0]         held_seq;
  logic [1:0][1:0][3:0] held_level;
  logic               lms_start;
  logic [1:0][1:0][3:0] start_level;

  assign lms_start = (lms_step == 4'd0 || lms_step == 4'd12) && (held_valid || decision_valid);
  assign start_level = held_valid ? held_level : decision_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_step <= 4'd0;
      last_block <= 10'd0;
      held_valid <= 1'b0;
    end else if (dp_start) begin
      lms_step <= 4'd0;
      last_block <= 10'd0;
      held_valid <= 1'b0;
    end else begin
      if (lms_start)
        lms_step <= 4'd1;
      else if (lms_step == 4'd12)
        lms_step <= 4'd0;
      else if (lms_step != 4'd0)
        lms_step <= lms_step + 4'd1;
      if (decision_valid)
        held_valid <= !(lms_start && !held_valid);
      else if (lms_start)
        held_valid <= 1'b0;
      if (lms_step == 4'd1 && ring_block[lms_seq] != last_block)
        last_block <= ring_block[lms_seq];
    end
  end

  // held decision and LMS operands, each behind a clock gate
  logic held_clk;
  logic start_clk;

  mdet_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  mdet_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (lms_start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge held_clk) begin
    held_seq <= decision_seq;
    held_level <= decision_level;
  end

  always_ff @(posedge start_clk) begin
    lms_seq <= held_valid ? held_seq : decision_seq;
    lms_level_re[0] <= start_level[0][0];
    lms_level_im[0] <= start_level[0][1];
    lms_level_re[1] <= start_level[1][0];
    lms_level_im[1] <= start_level[1][1];
  end

  // refresh on the first symbol of a new block, before its update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      snapshot_valid <= 1'b0;
    else
      snapshot_valid <= lms_step == 4'd1 && ring_block[lms_seq] != last_block && !dp_start;
  end

  always_ff @(posedge clk)
    if (lms_step == 4'd1)
      snapshot_bank <= ring_block[lms_seq][0];

  // H d, one column product a step
  logic [3:0]         lms_mods;
  logic [1:0]         term_pair;
  logic               term_row;
  logic               term_col;
  logic signed [25:0] h_term_re;
  logic signed [25:0] h_term_im;
  logic signed [26:0] h_acc_re;
  logic signed [26:0] h_acc_im;
  logic signed [11:0] error_re [2];
  logic signed [11:0] error_im [2];
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic [1:0]         term_shift;
  logic signed [17:0] error_wide_re;
  logic signed [17:0] error_wide_im;
  logic               error_row;
  logic [4:0]         lms_det_mu;

  assign lms_mods = ring_mods[lms_seq];
  assign lms_det_mu = ring_det_mu[lms_seq];
  assign term_pair = 2'(lms_step - 4'd1);
  assign term_row = term_pair[1];
  assign term_col = term_pair[0];
  assign term_shift = 2'd2 - unit_shift(term_col ? lms_mods[3:2] : lms_mods[1:0]);
  assign term_re = level_sum(h_re[term_row][term_col], lms_level_re[term_col],
                             h_im[term_row][term_col], lms_level_im[term_col], 1'b1);
  assign term_im = level_sum(h_re[term_row][term_col], lms_level_im[term_col],
                             h_im[term_row][term_col], lms_level_re[term_col], 1'b0);

  // LMS working registers, clocked only in their own steps
  logic term_clk;
  logic acc_clk;
  logic [1:0] error_clk;
  logic weight_clk;
  logic delta_clk;

  mdet_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (lms_step >= 4'd1 && lms_step <= 4'd4),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  mdet_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (lms_step >= 4'd2 && lms_step <= 4'd5),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge term_clk) begin
    h_term_re <= 26'(term_re) <<< term_shift;
    h_term_im <= 26'(term_im) <<< term_shift;
  end

  always_ff @(posedge acc_clk) begin
    if (lms_step == 4'd2 || lms_step == 4'd4) begin
      h_acc_re <= 27'(h_term_re) + 27'sd512;
      h_acc_im <= 27'(h_term_im) + 27'sd512;
    end else begin
      h_acc_re <= h_acc_re + 27'(h_term_re);
      h_acc_im <= h_acc_im + 27'(h_term_im);
    end
  end

  // error of each antenna, saturated to 12 bits
  function automatic logic signed [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047)
      return 12'sd2047;
    if (value < -18'sd2048)
      return -12'sd2048;
    return 12'(value);
  endfunction

  assign error_row = lms_step == 4'd6;
  assign error_wide_re = 18'($signed(ring_z[lms_seq][2 * error_row])) - 18'(h_acc_re >>> 10);
  assign error_wide_im = 18'($signed(ring_z[lms_seq][2 * error_row + 1])) - 18'(h_acc_im >>> 10);

  for (genvar row = 0; row < 2; row++) begin : g_error
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (lms_step == 4'(4 + 2 * row)),
      .test_enable (scan_en),
      .gclk        (error_clk[row])
    );

    logic signed [11:0] re_value;
    logic signed [11:0] im_value;

    always_ff @(posedge error_clk[row]) begin
      re_value <= saturate12(error_wide_re);
      im_value <= saturate12(error_wide_im);
    end

    assign error_re[row] = re_value;
    assign error_im[row] = im_value;
  end

  // update terms e conj(d), then rounded step
  logic [1:0]         update_pair;
  logic               update_row;
  logic               update_col;
  logic signed [15:0] update_re;
  logic signed [15:0] update_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic [1:0]         weight_col_mod;
  logic               weight_col;
  logic signed [24:0] delta_re;
  logic signed [24:0] delta_im;
  logic signed [24:0] scaled_re;
  logic signed [24:0] scaled_im;
  logic [5:0]         round_shift;

  assign update_pair = 2'(lms_step - 4'd7);
  assign update_row = update_pair[1];
  assign update_col = update_pair[0];
  assign update_re = 16'(level_sum(20'(error_re[update_row]), lms_level_re[update_col],
                                   20'(error_im[update_row]), lms_level_im[update_col], 1'b0));
  assign update_im = 16'(level_sum(20'(error_im[update_row]), lms_level_re[update_col],
                                   20'(error_re[update_row]), lms_level_im[update_col], 1'b1));

  mdet_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (lms_step >= 4'd7 && lms_step <= 4'd10),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_re <= update_re;
    weight_im <= update_im;
    weight_col <= update_col;
  end

  // v = w << k, delta = ((v >>> (mu + 1)) + 1) >>> 1
  assign weight_col_mod = weight_col ? lms_mods[3:2] : lms_mods[1:0];
  assign round_shift = 6'(lms_det_mu) + 6'd1;
  assign scaled_re = (25'(weight_re) <<< (4'd9 - 4'(unit_shift(weight_col_mod)))) >>> round_shift;
  assign scaled_im = (25'(weight_im) <<< (4'd9 - 4'(unit_shift(weight_col_mod)))) >>> round_shift;

  mdet_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (lms_step >= 4'd8 && lms_step <= 4'd11),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_re <= (scaled_re + 25'sd1) >>> 1;
    delta_im <= (scaled_im + 25'sd1) >>> 1;
  end

  // saturating update of H
  function automatic logic signed [19:0] saturate20(input logic signed [25:0] value);
    if (value > 26'sd524287)
      return 20'sd524287;
    if (value < -26'sd524288)
      return -20'sd524288;
    return 20'(value);
  endfunction

  logic [1:0] write_pair;
  logic       write_h;

  assign write_pair = 2'(lms_step - 4'd9);
  assign write_h = lms_step >= 4'd9 && lms_det_mu != 5'd0;

  // channel entries, one clock gate each
  for (genvar pair = 0; pair < 4; pair++) begin : g_h
    logic               pair_clk;
    logic signed [19:0] re_value;
    logic signed [19:0] im_value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (dp_start || (write_h && write_pair == 2'(pair))),
      .test_enable (scan_en),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (dp_start) begin
        re_value <= (pair == 0 || pair == 3) ? H_ONE : 20'sd0;
        im_value <= 20'sd0;
      end else begin
        re_value <= saturate20(26'(re_value) + 26'(delta_re));
        im_value <= saturate20(26'(im_value) + 26'(delta_im));
      end
    end

    assign h_re[pair / 2][pair % 2] = re_value;
    assign h_im[pair / 2][pair % 2] = im_value;
  end

  // the scheduler never sends faster than the rotation takes
  always_ff @(posedge clk)
    if (rst_n && z_valid && !dp_start)
      assert (!rotate_active || rotate_step == 5'd31);

  always_ff @(posedge clk)
    if (rst_n && decision_valid && !dp_start)
      assert (!held_valid || lms_start);

endmodule
