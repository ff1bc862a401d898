// Equalizer filter lane

module mdet_eq_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_last,
  input  logic [35:0] tap,
  input  logic [19:0] sample,
  output logic        y_valid,
  output logic [11:0] y_re,
  output logic [11:0] y_im,

  input  logic [19:0] update_sample,
  input  logic [4:0]  update_mu,
  input  logic        q_re_zero,
  input  logic        q_re_neg,
  input  logic [3:0]  q_re_shift,
  input  logic        q_im_zero,
  input  logic        q_im_neg,
  input  logic [3:0]  q_im_shift,
  input  logic [35:0] update_tap,
  output logic [35:0] update_data
);

  localparam logic signed [33:0] ROUND = 34'sd16384;

  logic               read_valid;
  logic               read_first;
  logic               read_last;
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               sum_last;
  logic signed [17:0] w_re;
  logic signed [17:0] w_im;
  logic signed [9:0]  x_re;
  logic signed [9:0]  x_im;
  logic signed [22:0] part_rr_hi;
  logic signed [22:0] part_rr_lo;
  logic signed [22:0] part_ii_hi;
  logic signed [22:0] part_ii_lo;
  logic signed [22:0] part_ri_hi;
  logic signed [22:0] part_ri_lo;
  logic signed [22:0] part_ir_hi;
  logic signed [22:0] part_ir_lo;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic signed [33:0] acc_re;
  logic signed [33:0] acc_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic signed [9:0]  u_re;
  logic signed [9:0]  u_im;
  logic signed [21:0] term_a;
  logic signed [21:0] term_b;
  logic signed [21:0] term_c;
  logic signed [21:0] term_d;
  logic signed [23:0] rounding;
  logic signed [23:0] total_re;
  logic signed [23:0] total_im;
  logic signed [23:0] delta_re;
  logic signed [23:0] delta_im;
  logic signed [17:0] old_re;
  logic signed [17:0] old_im;

  // saturation and shifts
  function automatic logic [11:0] saturate12(logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'h7ff;
    end else if (value < -19'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [21:0] scale(logic signed [9:0] value, logic zero, logic negative,
                                               logic [3:0] shift);
    logic signed [21:0] shifted;
    shifted = 22'(value) <<< shift;
    if (zero) begin
      return 22'sd0;
    end else if (negative) begin
      return -shifted;
    end
    return shifted;
  endfunction

  function automatic logic [17:0] saturate18(logic signed [24:0] value);
    if (value > 25'sd131071) begin
      return 18'h1ffff;
    end else if (value < -25'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // strobes aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_last <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      read_valid <= mac_valid;
      part_valid <= read_valid;
      product_valid <= part_valid;
      sum_last <= product_valid && product_last;
      y_valid <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= mac_first;
    read_last <= mac_last;
    part_first <= read_first;
    part_last <= read_last;
    product_first <= part_first;
    product_last <= part_last;
  end

  assign w_re = tap[35:18];
  assign w_im = tap[17:0];
  assign x_re = sample[9:0];
  assign x_im = sample[19:10];

  // partial products on the two halves of the sample
  always_ff @(posedge clk) begin
    part_rr_hi <= 23'(w_re * $signed(x_re[9:5]));
    part_rr_lo <= 23'(w_re * $signed({1'b0, x_re[4:0]}));
    part_ii_hi <= 23'(w_im * $signed(x_im[9:5]));
    part_ii_lo <= 23'(w_im * $signed({1'b0, x_im[4:0]}));
    part_ri_hi <= 23'(w_re * $signed(x_im[9:5]));
    part_ri_lo <= 23'(w_re * $signed({1'b0, x_im[4:0]}));
    part_ir_hi <= 23'(w_im * $signed(x_re[9:5]));
    part_ir_lo <= 23'(w_im * $signed({1'b0, x_re[4:0]}));
  end

  // complex product
  always_ff @(posedge clk) begin
    product_re <= (29'(part_rr_hi) <<< 5) + 29'(part_rr_lo) - (29'(part_ii_hi) <<< 5) - 29'(part_ii_lo);
    product_im <= (29'(part_ri_hi) <<< 5) + 29'(part_ri_lo) + (29'(part_ir_hi) <<< 5) + 29'(part_ir_lo);
  end

  // accumulate, starting from the rounding constant
  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_re <= (product_first ? ROUND : acc_re) + 34'(product_re);
      acc_im <= (product_first ? ROUND : acc_im) + 34'(product_im);
    end
  end

  // scale and saturate to 12 bits
  assign scaled_re = acc_re[33:15];
  assign scaled_im = acc_im[33:15];

  always_ff @(posedge clk) begin
    if (sum_last) begin
      y_re <= saturate12(scaled_re);
      y_im <= saturate12(scaled_im);
    end
  end

  // LMS tap update
  assign u_re = update_sample[9:0];
  assign u_im = update_sample[19:10];

  always_ff @(posedge clk) begin
    term_a <= scale(u_re, q_re_zero, q_re_neg, q_re_shift);
    term_b <= scale(u_im, q_im_zero, q_im_neg, q_im_shift);
    term_c <= scale(u_re, q_im_zero, q_im_neg, q_im_shift);
    term_d <= scale(u_im, q_re_zero, !q_re_neg, q_re_shift);
  end

  // round half up
  always_comb begin
    rounding = 24'sd0;
    if (update_mu != 5'd0 && update_mu <= 5'd22) begin
      rounding[update_mu - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    total_re <= 24'(term_a) + 24'(term_b) + rounding;
    total_im <= 24'(term_c) + 24'(term_d) + rounding;
  end

  // Force the step to 0 above mu = 22, where it is 0 for every input, to keep the sum at 24 bits.
  always_ff @(posedge clk) begin
    if (update_mu > 5'd22) begin
      delta_re <= 24'sd0;
      delta_im <= 24'sd0;
    end else begin
      delta_re <= total_re >>> update_mu;
      delta_im <= total_im >>> update_mu;
    end
  end

  // saturated add
  assign old_re = update_tap[35:18];
  assign old_im = update_tap[17:0];
  assign update_data = {saturate18(25'(old_re) + 25'(delta_re)), saturate18(25'(old_im) + 25'(delta_im))};

endmodule
