// Phase-noise tracker

module mdet_pn_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        y_valid,
  input  logic [11:0] y_re,
  input  logic [11:0] y_im,
  input  logic [1:0]  mod,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic        z_valid,
  output logic [11:0] z_re,
  output logic [11:0] z_im,
  output logic        q_re_zero,
  output logic        q_re_neg,
  output logic [3:0]  q_re_shift,
  output logic        q_im_zero,
  output logic        q_im_neg,
  output logic [3:0]  q_im_shift
);

  localparam logic signed [15:0] ONE = 16'sd16384;

  logic [11:1]        step;
  logic [1:0]         sym_mod;
  logic [3:0]         sym_kp;
  logic [3:0]         sym_ki;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;
  logic signed [15:0] nsin_q;
  logic signed [11:0] op_re;
  logic signed [11:0] op_im;
  logic signed [15:0] op_sin;
  logic signed [21:0] part_rc_hi;
  logic signed [21:0] part_rc_lo;
  logic signed [21:0] part_is_hi;
  logic signed [21:0] part_is_lo;
  logic signed [21:0] part_ic_hi;
  logic signed [21:0] part_ic_lo;
  logic signed [21:0] part_rs_hi;
  logic signed [21:0] part_rs_lo;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic signed [11:0] rot_re;
  logic signed [11:0] rot_im;
  logic signed [3:0]  level_re;
  logic signed [3:0]  level_im;
  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic signed [15:0] detect_a;
  logic signed [15:0] detect_b;
  logic signed [15:0] phase_error;
  logic signed [11:0] back_re;
  logic signed [11:0] back_im;
  logic signed [23:0] integ;
  logic signed [24:0] integ_step;
  logic signed [15:0] prop;
  logic [15:0]        theta;
  logic [15:0]        theta_round;
  logic [1:0]         quadrant;
  logic [7:0]         index_low;
  logic [8:0]         index_high;
  logic [8:0]         rom_index;
  logic [14:0]        rom_value;
  logic [14:0]        table_low;
  logic [14:0]        table_high;
  logic signed [3:0]  slice_re;
  logic signed [3:0]  slice_im;
  logic [11:0]        magnitude_re;
  logic [11:0]        magnitude_im;
  logic signed [15:0] low;
  logic signed [15:0] high;

  // saturation, slicer and quantizer
  function automatic logic [11:0] saturate12(logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [3:0] slice(logic signed [11:0] value, logic [1:0] modulation);
    logic signed [4:0] level;
    logic signed [4:0] limit;
    case (modulation)
      2'd0: begin
        level = 5'(value >>> 10);
        limit = 5'sd1;
      end
      2'd1: begin
        level = 5'(value >>> 9);
        limit = 5'sd3;
      end
      default: begin
        level = 5'(value >>> 8);
        limit = 5'sd7;
      end
    endcase
    level = 2 * level + 5'sd1;
    if (level > limit) begin
      level = limit;
    end else if (level < -limit) begin
      level = -limit;
    end
    return level[3:0];
  endfunction

  function automatic logic signed [11:0] decision(logic signed [3:0] level, logic [1:0] modulation);
    case (modulation)
      2'd0: return 12'(level) <<< 9;
      2'd1: return 12'(level) <<< 8;
      default: return 12'(level) <<< 7;
    endcase
  endfunction

  function automatic logic signed [23:0] saturate24(logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7fffff;
    end else if (value < -25'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [3:0] log2_floor(logic [11:0] magnitude);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (magnitude[i]) begin
        result = 4'(i);
      end
    end
    return result;
  endfunction

  // step flags (slot cycles 29 to 39)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (restart) begin
      step <= '0;
    end else begin
      step <= {step[10:1], y_valid};
    end
  end

  assign z_valid = step[3];

  // Clock each register only in the step that loads it
  // The rotator's products and sums load only for the derotation and the error
  // rotation, the only steps whose result is taken, and hold in every other cycle.
  logic        symbol_clk;
  logic        product_clk;
  logic        sum_clk;
  logic [10:2] step_clk;
  logic        integ_clk;
  logic        theta_clk;
  logic        phase_clk;

  mdet_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gclk        (symbol_clk)
  );

  mdet_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (y_valid || step[4]),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  mdet_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step[1] || step[5]),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  for (genvar index = 2; index <= 10; index++) begin : g_step
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (step[index]),
      .test_enable (scan_en),
      .gclk        (step_clk[index])
    );
  end

  mdet_clock_gate u_integ_gate (
    .clk         (clk),
    .enable      (restart || step[6]),
    .test_enable (scan_en),
    .gclk        (integ_clk)
  );

  mdet_clock_gate u_theta_gate (
    .clk         (clk),
    .enable      (restart || step[7]),
    .test_enable (scan_en),
    .gclk        (theta_clk)
  );

  mdet_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (restart || step[11]),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge symbol_clk) begin
    sym_mod <= mod;
    sym_kp <= kp;
    sym_ki <= ki;
  end

  // Share one rotator between the derotation (step 0) and the error rotation (step 4).
  assign op_re = step[4] ? error_re : $signed(y_re);
  assign op_im = step[4] ? error_im : $signed(y_im);
  assign op_sin = step[4] ? nsin_q : sin_q;

  always_ff @(posedge product_clk) begin
    part_rc_hi <= 22'(cos_q * $signed(op_re[11:6]));
    part_rc_lo <= 22'(cos_q * $signed({1'b0, op_re[5:0]}));
    part_is_hi <= 22'(op_sin * $signed(op_im[11:6]));
    part_is_lo <= 22'(op_sin * $signed({1'b0, op_im[5:0]}));
    part_ic_hi <= 22'(cos_q * $signed(op_im[11:6]));
    part_ic_lo <= 22'(cos_q * $signed({1'b0, op_im[5:0]}));
    part_rs_hi <= 22'(op_sin * $signed(op_re[11:6]));
    part_rs_lo <= 22'(op_sin * $signed({1'b0, op_re[5:0]}));
  end

  always_ff @(posedge sum_clk) begin
    sum_re <= (28'(part_rc_hi) <<< 6) + 28'(part_rc_lo) + (28'(part_is_hi) <<< 6) + 28'(part_is_lo) + 28'sd8192;
    sum_im <= (28'(part_ic_hi) <<< 6) + 28'(part_ic_lo) - (28'(part_rs_hi) <<< 6) - 28'(part_rs_lo) + 28'sd8192;
  end

  assign rot_re = saturate12(sum_re[27:14]);
  assign rot_im = saturate12(sum_im[27:14]);

  // derotated output
  always_ff @(posedge step_clk[2]) begin
    z_re <= rot_re;
    z_im <= rot_im;
  end

  // slicer and error

  assign slice_re = slice($signed(z_re), sym_mod);
  assign slice_im = slice($signed(z_im), sym_mod);

  always_ff @(posedge step_clk[3]) begin
    level_re <= slice_re;
    level_im <= slice_im;
    error_re <= saturate12(14'(decision(slice_re, sym_mod)) - 14'($signed(z_re)));
    error_im <= saturate12(14'(decision(slice_im, sym_mod)) - 14'($signed(z_im)));
  end

  // phase detector
  always_ff @(posedge step_clk[4]) begin
    detect_a <= 16'($signed(z_im) * level_re);
    detect_b <= 16'($signed(z_re) * level_im);
  end

  always_ff @(posedge step_clk[5])
    phase_error <= detect_a - detect_b;

  // error rotated back
  always_ff @(posedge step_clk[6]) begin
    back_re <= rot_re;
    back_im <= rot_im;
  end

  // loop filter and NCO
  assign integ_step = (25'(phase_error) <<< 8) >>> sym_ki;

  always_ff @(posedge integ_clk or negedge rst_n) begin
    if (!rst_n)
      integ <= 24'sd0;
    else if (restart)
      integ <= 24'sd0;
    else
      integ <= saturate24(25'(integ) + integ_step);
  end

  always_ff @(posedge theta_clk or negedge rst_n) begin
    if (!rst_n)
      theta <= 16'd0;
    else if (restart)
      theta <= 16'd0;
    else
      theta <= theta + prop + integ[23:8];
  end

  always_ff @(posedge step_clk[6])
    prop <= phase_error >>> sym_kp;

  // quantized error
  assign magnitude_re = back_re[11] ? 12'(-back_re) : back_re;
  assign magnitude_im = back_im[11] ? 12'(-back_im) : back_im;

  always_ff @(posedge step_clk[7]) begin
    q_re_zero <= back_re == 12'sd0;
    q_re_neg <= back_re[11];
    q_re_shift <= log2_floor(magnitude_re);
    q_im_zero <= back_im == 12'sd0;
    q_im_neg <= back_im[11];
    q_im_shift <= log2_floor(magnitude_im);
  end

  // sine table lookups
  assign theta_round = theta + 16'd32;

  always_ff @(posedge step_clk[8]) begin
    quadrant <= theta_round[15:14];
    index_low <= theta_round[13:6];
    index_high <= 9'd256 - {1'b0, theta_round[13:6]};
  end

  assign rom_index = step[9] ? {1'b0, index_low} : index_high;

  mdet_pn_sine_rom u_rom (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge step_clk[9])
    table_low <= rom_value;

  always_ff @(posedge step_clk[10])
    table_high <= rom_value;

  // cos and sin by quadrant
  assign low = $signed({1'b0, table_low});
  assign high = $signed({1'b0, table_high});

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_q <= ONE;
      sin_q <= 16'sd0;
      nsin_q <= 16'sd0;
    end else if (restart) begin
      cos_q <= ONE;
      sin_q <= 16'sd0;
      nsin_q <= 16'sd0;
    end else begin
      case (quadrant)
        2'd0: begin
          cos_q <= high;
          sin_q <= low;
          nsin_q <= -low;
        end
        2'd1: begin
          cos_q <= -low;
          sin_q <= high;
          nsin_q <= -high;
        end
        2'd2: begin
          cos_q <= -high;
          sin_q <= -low;
          nsin_q <= low;
        end
        default: begin
          cos_q <= low;
          sin_q <= -high;
          nsin_q <= high;
        end
      endcase
    end
  end

endmodule
