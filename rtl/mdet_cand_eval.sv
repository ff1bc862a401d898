// Candidate evaluator

module mdet_cand_eval (
  input  logic                  clk,

  // candidate from the issue register
  input  logic                  in_valid,
  input  logic                  in_order,
  input  logic signed [3:0]     in_level_re,
  input  logic signed [3:0]     in_level_im,

  // symbol values for the stage that uses them, both orderings
  input  logic [1:0][1:0][15:0] s1_r12,
  input  logic [1:0][1:0][15:0] s1_r22,
  input  logic [3:0]            s2_mods,
  input  logic [1:0][3:0][15:0] s2_rotated,
  input  logic [1:0][15:0]      s3_inv,
  input  logic [3:0]            s5_mods,
  input  logic [1:0][15:0]      s5_r11,
  input  logic [3:0]            s6_mods,

  output logic                  out_valid,
  output logic [15:0]           out_metric,
  output logic [2:0]            out_index_re,
  output logic [2:0]            out_index_im
);

  // odd level times a value as two shifted operands, negated by inversion and a carry
  function automatic void level_terms(input logic signed [15:0] value, input logic signed [3:0] level,
                                      input logic negate, output logic [19:0] main_term,
                                      output logic [19:0] side_term, output logic [1:0] carries);
    logic [19:0] wide;
    logic [19:0] side_base;
    logic        invert;
    logic        side_negative;
    wide = 20'(value);
    invert = negate ^ level[3];
    side_base = wide;
    side_negative = 1'b0;
    case (level)
      4'sd1, -4'sd1: begin
        main_term = wide;
        side_base = 20'd0;
      end
      4'sd3, -4'sd3: main_term = wide << 1;
      4'sd5, -4'sd5: main_term = wide << 2;
      default: begin
        main_term = wide << 3;
        side_negative = 1'b1;
      end
    endcase
    side_negative = side_negative ^ invert;
    main_term = main_term ^ {20{invert}};
    side_term = side_base ^ {20{side_negative}};
    carries = 2'(invert) + 2'(side_negative);
  endfunction

  // a level_a +/- b level_b, exact in 20 bits
  function automatic logic signed [19:0] level_sum(input logic signed [15:0] value_a, input logic signed [3:0] level_a,
                                                   input logic signed [15:0] value_b, input logic signed [3:0] level_b,
                                                   input logic subtract);
    logic [19:0] main_a;
    logic [19:0] side_a;
    logic [1:0]  carries_a;
    logic [19:0] main_b;
    logic [19:0] side_b;
    logic [1:0]  carries_b;
    level_terms(value_a, level_a, 1'b0, main_a, side_a, carries_a);
    level_terms(value_b, level_b, subtract, main_b, side_b, carries_b);
    return main_a + side_a + main_b + side_b + 20'(carries_a) + 20'(carries_b);
  endfunction

  function automatic logic signed [18:0] times_level(input logic signed [15:0] value,
                                                      input logic signed [3:0] level);
    return 19'(level_sum(value, level, 16'sd0, 4'sd1, 1'b0));
  endfunction

  // 9 - log2 of the grid unit
  function automatic logic [1:0] unit_shift(input logic [1:0] mod);
    case (mod)
      2'd0:    return 2'd0;
      2'd1:    return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic signed [16:0] saturate17(input logic signed [20:0] value);
    if (value > 21'sd65535)
      return 17'sd65535;
    if (value < -21'sd65536)
      return -17'sd65536;
    return 17'(value);
  endfunction

  function automatic logic signed [8:0] square_input(input logic signed [20:0] value);
    logic signed [20:0] scaled;
    scaled = value >>> 5;
    if (scaled > 21'sd255)
      return 9'sd255;
    if (scaled < -21'sd256)
      return -9'sd256;
    return 9'(scaled);
  endfunction

  // S1: r12 x2 and r22 x2 as shift-adds
  logic                     s1_valid;
  logic                     s1_order;
  logic signed [19:0]       s1_a_re;
  logic signed [19:0]       s1_a_im;
  logic signed [19:0]       s1_b_re;
  logic signed [19:0]       s1_b_im;
  logic signed [15:0]       r12_re;
  logic signed [15:0]       r12_im;
  logic signed [15:0]       r22_re;
  logic signed [15:0]       r22_im;

  assign r12_re = s1_r12[in_order][0];
  assign r12_im = s1_r12[in_order][1];
  assign r22_re = s1_r22[in_order][0];
  assign r22_im = s1_r22[in_order][1];

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_order <= in_order;
    s1_a_re <= level_sum(r12_re, in_level_re, r12_im, in_level_im, 1'b1);
    s1_a_im <= level_sum(r12_re, in_level_im, r12_im, in_level_re, 1'b0);
    s1_b_re <= level_sum(r22_re, in_level_re, r22_im, in_level_im, 1'b1);
    s1_b_im <= level_sum(r22_re, in_level_im, r22_im, in_level_re, 1'b0);
  end

  // S2: subtract from the rotated input
  logic                     s2_valid;
  logic                     s2_order;
  logic signed [16:0]       s2_v_re;
  logic signed [16:0]       s2_v_im;
  logic signed [8:0]        s2_e2_re;
  logic signed [8:0]        s2_e2_im;
  logic [1:0]               enum_shift;
  logic signed [15:0]       y1_re;
  logic signed [15:0]       y1_im;
  logic signed [15:0]       y2_re;
  logic signed [15:0]       y2_im;

  assign enum_shift = unit_shift(s1_order ? s2_mods[1:0] : s2_mods[3:2]);
  assign y1_re = s2_rotated[s1_order][0];
  assign y1_im = s2_rotated[s1_order][1];
  assign y2_re = s2_rotated[s1_order][2];
  assign y2_im = s2_rotated[s1_order][3];

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_order <= s1_order;
    s2_v_re <= saturate17(21'(y1_re) - 21'(s1_a_re >>> enum_shift));
    s2_v_im <= saturate17(21'(y1_im) - 21'(s1_a_im >>> enum_shift));
    s2_e2_re <= square_input(21'(y2_re) - 21'(s1_b_re >>> enum_shift));
    s2_e2_im <= square_input(21'(y2_im) - 21'(s1_b_im >>> enum_shift));
  end

  // S3 and S4: estimate of the sliced stream, v / r11, in z units
  logic                     s3_valid;
  logic                     s3_order;
  logic signed [16:0]       s3_v_re;
  logic signed [16:0]       s3_v_im;
  logic signed [8:0]        s3_e2_re;
  logic signed [8:0]        s3_e2_im;
  logic                     s4_valid;
  logic                     s4_order;
  logic signed [16:0]       s4_v_re;
  logic signed [16:0]       s4_v_im;
  logic signed [8:0]        s4_e2_re;
  logic signed [8:0]        s4_e2_im;
  logic signed [26:0]       s4_product_re;
  logic signed [26:0]       s4_product_im;
  logic signed [12:0]       inv;
  logic signed [13:0]       coarse_re;
  logic signed [13:0]       coarse_im;

  assign inv = {1'b0, s3_inv[s2_order][11:0]};
  assign coarse_re = 14'(s2_v_re >>> 3);
  assign coarse_im = 14'(s2_v_im >>> 3);

  mdet_det_mult #(
    .A_WIDTH (14),
    .B_WIDTH (13)
  ) u_slice_re (
    .clk     (clk),
    .a       (coarse_re),
    .b       (inv),
    .product (s4_product_re)
  );

  mdet_det_mult #(
    .A_WIDTH (14),
    .B_WIDTH (13)
  ) u_slice_im (
    .clk     (clk),
    .a       (coarse_im),
    .b       (inv),
    .product (s4_product_im)
  );

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_order <= s2_order;
    s3_v_re <= s2_v_re;
    s3_v_im <= s2_v_im;
    s3_e2_re <= s2_e2_re;
    s3_e2_im <= s2_e2_im;
    s4_valid <= s3_valid;
    s4_order <= s3_order;
    s4_v_re <= s3_v_re;
    s4_v_im <= s3_v_im;
    s4_e2_re <= s3_e2_re;
    s4_e2_im <= s3_e2_im;
  end

  // S5: slice the estimate, then r11 x1 as shift-adds
  logic                     s5_valid;
  logic                     s5_order;
  logic signed [16:0]       s5_v_re;
  logic signed [16:0]       s5_v_im;
  logic signed [8:0]        s5_e2_re;
  logic signed [8:0]        s5_e2_im;
  logic [2:0]               s5_index_re;
  logic [2:0]               s5_index_im;
  logic signed [18:0]       s5_scaled_re;
  logic signed [18:0]       s5_scaled_im;
  logic [1:0]               slice_mod;
  logic [2:0]               slice_index_re;
  logic [2:0]               slice_index_im;
  logic signed [15:0]       r11;

  assign slice_mod = s4_order ? s5_mods[3:2] : s5_mods[1:0];
  assign r11 = s5_r11[s4_order];

  function automatic logic [2:0] slice(input logic signed [26:0] product, input logic [1:0] mod);
    logic signed [10:0] quotient;
    case (mod)
      2'd0: begin
        quotient = 11'(product >>> 18);
        if (quotient < 0)
          return 3'd0;
        return 3'd1;
      end
      2'd1: begin
        quotient = 11'(product >>> 17);
        if (quotient < -11'sd2)
          return 3'd0;
        if (quotient > 11'sd1)
          return 3'd3;
        return {1'b0, ~quotient[1], quotient[0]};
      end
      default: begin
        quotient = 11'(product >>> 16);
        if (quotient < -11'sd4)
          return 3'd0;
        if (quotient > 11'sd3)
          return 3'd7;
        return {~quotient[2], quotient[1:0]};
      end
    endcase
  endfunction

  function automatic logic signed [3:0] level_of(input logic [2:0] index, input logic [1:0] mod);
    case (mod)
      2'd0:    return 4'({index, 1'b0}) - 4'sd1;
      2'd1:    return 4'({index, 1'b0}) - 4'sd3;
      default: return 4'({index, 1'b0}) - 4'sd7;
    endcase
  endfunction

  assign slice_index_re = slice(s4_product_re, slice_mod);
  assign slice_index_im = slice(s4_product_im, slice_mod);

  always_ff @(posedge clk) begin
    s5_valid <= s4_valid;
    s5_order <= s4_order;
    s5_v_re <= s4_v_re;
    s5_v_im <= s4_v_im;
    s5_e2_re <= s4_e2_re;
    s5_e2_im <= s4_e2_im;
    s5_index_re <= slice_index_re;
    s5_index_im <= slice_index_im;
    s5_scaled_re <= times_level(r11, level_of(slice_index_re, slice_mod));
    s5_scaled_im <= times_level(r11, level_of(slice_index_im, slice_mod));
  end

  // S6: error of the sliced layer
  logic                     s6_valid;
  logic signed [8:0]        s6_e1_re;
  logic signed [8:0]        s6_e1_im;
  logic signed [8:0]        s6_e2_re;
  logic signed [8:0]        s6_e2_im;
  logic [2:0]               s6_index_re;
  logic [2:0]               s6_index_im;
  logic [1:0]               slice_shift;

  assign slice_shift = unit_shift(s5_order ? s6_mods[3:2] : s6_mods[1:0]);

  always_ff @(posedge clk) begin
    s6_valid <= s5_valid;
    s6_e1_re <= square_input(21'(s5_v_re) - 21'(s5_scaled_re >>> slice_shift));
    s6_e1_im <= square_input(21'(s5_v_im) - 21'(s5_scaled_im >>> slice_shift));
    s6_e2_re <= s5_e2_re;
    s6_e2_im <= s5_e2_im;
    s6_index_re <= s5_index_re;
    s6_index_im <= s5_index_im;
  end

  // S7 and S8: squares
  logic                     s7_valid;
  logic                     s8_valid;
  logic [2:0]               s7_index_re;
  logic [2:0]               s7_index_im;
  logic [2:0]               s8_index_re;
  logic [2:0]               s8_index_im;
  logic signed [17:0]       s8_square_e1_re;
  logic signed [17:0]       s8_square_e1_im;
  logic signed [17:0]       s8_square_e2_re;
  logic signed [17:0]       s8_square_e2_im;

  mdet_det_mult #(
    .A_WIDTH (9),
    .B_WIDTH (9)
  ) u_square_e1_re (
    .clk     (clk),
    .a       (s6_e1_re),
    .b       (s6_e1_re),
    .product (s8_square_e1_re)
  );

  mdet_det_mult #(
    .A_WIDTH (9),
    .B_WIDTH (9)
  ) u_square_e1_im (
    .clk     (clk),
    .a       (s6_e1_im),
    .b       (s6_e1_im),
    .product (s8_square_e1_im)
  );

  mdet_det_mult #(
    .A_WIDTH (9),
    .B_WIDTH (9)
  ) u_square_e2_re (
    .clk     (clk),
    .a       (s6_e2_re),
    .b       (s6_e2_re),
    .product (s8_square_e2_re)
  );

  mdet_det_mult #(
    .A_WIDTH (9),
    .B_WIDTH (9)
  ) u_square_e2_im (
    .clk     (clk),
    .a       (s6_e2_im),
    .b       (s6_e2_im),
    .product (s8_square_e2_im)
  );

  always_ff @(posedge clk) begin
    s7_valid <= s6_valid;
    s7_index_re <= s6_index_re;
    s7_index_im <= s6_index_im;
    s8_valid <= s7_valid;
    s8_index_re <= s7_index_re;
    s8_index_im <= s7_index_im;
  end

  // S9: metric saturated to 16 bits
  logic [18:0] metric_sum;

  assign metric_sum = 19'(s8_square_e1_re[16:0]) + 19'(s8_square_e1_im[16:0])
                    + 19'(s8_square_e2_re[16:0]) + 19'(s8_square_e2_im[16:0]);

  always_ff @(posedge clk) begin
    out_valid <= s8_valid;
    out_metric <= (metric_sum > 19'd65535) ? 16'hffff : metric_sum[15:0];
    out_index_re <= s8_index_re;
    out_index_im <= s8_index_im;
  end

endmodule
