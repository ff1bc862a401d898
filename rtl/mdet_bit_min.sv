// Per-bit minimums and LLRs

module mdet_bit_min #(
  parameter int NUM_EVAL = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dp_start,

  // evaluator outputs and their issue context
  input  logic [NUM_EVAL-1:0]            lane_valid,
  input  logic [NUM_EVAL-1:0][15:0]      lane_metric,
  input  logic [NUM_EVAL-1:0][2:0]       lane_index_re,
  input  logic [NUM_EVAL-1:0][2:0]       lane_index_im,
  input  logic                           cand_valid,
  input  logic [1:0]                     cand_seq,
  input  logic [5:0]                     cand_cycle,
  input  logic                           cand_first,
  input  logic                           cand_last,

  // symbol settings by sequence number
  input  logic [3:0][3:0]                ring_mods,
  input  logic [3:0][3:0]                ring_llr_shift,

  output logic                           llr_out_valid,
  output logic [29:0]                    llr_out0,
  output logic [29:0]                    llr_out1,
  output logic                           decision_valid,
  output logic [1:0]                     decision_seq,
  output logic [1:0][1:0][3:0]           decision_level
);

  typedef struct packed {
    logic [15:0] metric;
    logic [1:0]  lane;
    logic        valid;
    logic        order;
    logic [5:0]  bits;
    logic [2:0]  slice_re;
    logic [2:0]  slice_im;
  } element_t;

  function automatic logic [1:0] axis_bits(input logic [1:0] mod);
    case (mod)
      2'd0:    return 2'd1;
      2'd1:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic signed [3:0] level_of(input logic [2:0] index, input logic [1:0] mod);
    case (mod)
      2'd0:    return 4'({index, 1'b0}) - 4'sd1;
      2'd1:    return 4'({index, 1'b0}) - 4'sd3;
      default: return 4'({index, 1'b0}) - 4'sd7;
    endcase
  endfunction

  // bit slots of a point, most significant first
  function automatic logic [5:0] slot_bits(input logic [2:0] index_re, input logic [2:0] index_im,
                                           input logic [1:0] mod);
    logic [2:0] gray_re;
    logic [2:0] gray_im;
    gray_re = index_re ^ (index_re >> 1);
    gray_im = index_im ^ (index_im >> 1);
    case (mod)
      2'd0:    return {gray_re[0], gray_im[0], 4'b0000};
      2'd1:    return {gray_re[1:0], gray_im[1:0], 2'b00};
      default: return {gray_re, gray_im};
    endcase
  endfunction

  // ties go to the lower lane, which is the earlier candidate
  function automatic logic swap(input element_t low, input element_t high);
    return {high.metric, high.lane} < {low.metric, low.lane};
  endfunction

  // input elements, unused lanes last
  element_t input_element [4];
  logic [3:0] cand_mods;

  assign cand_mods = ring_mods[cand_seq];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane < NUM_EVAL) begin : g_used
      logic       order;
      logic [2:0] enum_re;
      logic [2:0] enum_im;

      mdet_det_candidate #(
        .NUM_EVAL (NUM_EVAL),
        .LANE     (lane)
      ) u_candidate (
        .cycle    (cand_cycle),
        .mod0     (cand_mods[1:0]),
        .mod1     (cand_mods[3:2]),
        .valid    (),
        .order    (order),
        .index_re (enum_re),
        .index_im (enum_im)
      );

      assign input_element[lane] = '{
        metric:   lane_valid[lane] ? lane_metric[lane] : 16'hffff,
        lane:     2'(lane),
        valid:    lane_valid[lane],
        order:    order,
        bits:     slot_bits(enum_re, enum_im, order ? cand_mods[1:0] : cand_mods[3:2]),
        slice_re: lane_index_re[lane],
        slice_im: lane_index_im[lane]
      };
    end else begin : g_unused
      assign input_element[lane] = '{metric: 16'hffff, lane: 2'(lane), default: '0};
    end
  end

  // T1 to T3: sort the four candidates by metric
  element_t t1_element [4];
  element_t t2_element [4];
  element_t t3_element [4];
  logic     t1_valid;
  logic     t2_valid;
  logic     t3_valid;
  logic     t1_first;
  logic     t2_first;
  logic     t3_first;
  logic     t1_last;
  logic     t2_last;
  logic     t3_last;
  logic [1:0] t1_seq;
  logic [1:0] t2_seq;
  logic [1:0] t3_seq;

  always_ff @(posedge clk) begin
    t1_element[0] <= swap(input_element[0], input_element[1]) ? input_element[1] : input_element[0];
    t1_element[1] <= swap(input_element[0], input_element[1]) ? input_element[0] : input_element[1];
    t1_element[2] <= swap(input_element[2], input_element[3]) ? input_element[3] : input_element[2];
    t1_element[3] <= swap(input_element[2], input_element[3]) ? input_element[2] : input_element[3];
    t2_element[0] <= swap(t1_element[0], t1_element[2]) ? t1_element[2] : t1_element[0];
    t2_element[2] <= swap(t1_element[0], t1_element[2]) ? t1_element[0] : t1_element[2];
    t2_element[1] <= swap(t1_element[1], t1_element[3]) ? t1_element[3] : t1_element[1];
    t2_element[3] <= swap(t1_element[1], t1_element[3]) ? t1_element[1] : t1_element[3];
    t3_element[0] <= t2_element[0];
    t3_element[1] <= swap(t2_element[1], t2_element[2]) ? t2_element[2] : t2_element[1];
    t3_element[2] <= swap(t2_element[1], t2_element[2]) ? t2_element[1] : t2_element[2];
    t3_element[3] <= t2_element[3];
  end

  // context beside the sort
  always_ff @(posedge clk) begin
    t1_first <= cand_first;
    t1_last <= cand_last;
    t1_seq <= cand_seq;
    t2_first <= t1_first;
    t2_last <= t1_last;
    t2_seq <= t1_seq;
    t3_first <= t2_first;
    t3_last <= t2_last;
    t3_seq <= t2_seq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= cand_valid && !dp_start;
      t2_valid <= t1_valid && !dp_start;
      t3_valid <= t2_valid && !dp_start;
    end
  end

  // T4: first sorted candidate of each bit slot and value, then the running minimums
  logic [1:0][5:0][1:0][15:0] cycle_minimum;
  logic [1:0][5:0][1:0][15:0] minimum;
  element_t                   best;
  logic                       t4_done;
  logic [1:0]                 t4_seq;

  always_comb begin
    for (int order = 0; order < 2; order++) begin
      for (int slot = 0; slot < 6; slot++) begin
        for (int bit_value = 0; bit_value < 2; bit_value++) begin
          cycle_minimum[order][slot][bit_value] = 16'hffff;
          for (int k = 3; k >= 0; k--) begin
            if (t3_element[k].valid && t3_element[k].order == order[0]
                && t3_element[k].bits[5 - slot] == bit_value[0])
              cycle_minimum[order][slot][bit_value] = t3_element[k].metric;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid) begin
      for (int order = 0; order < 2; order++) begin
        for (int slot = 0; slot < 6; slot++) begin
          for (int bit_value = 0; bit_value < 2; bit_value++) begin
            if (t3_first || cycle_minimum[order][slot][bit_value] < minimum[order][slot][bit_value])
              minimum[order][slot][bit_value] <= cycle_minimum[order][slot][bit_value];
          end
        end
      end
      if (t3_first || t3_element[0].metric < best.metric)
        best <= t3_element[0];
      t4_seq <= t3_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      t4_done <= 1'b0;
    else
      t4_done <= t3_valid && t3_last && !dp_start;
  end

  // L1: LLRs and hard decision
  function automatic logic [2:0] index_of(input logic [2:0] gray_code);
    return {gray_code[2], gray_code[2] ^ gray_code[1], gray_code[2] ^ gray_code[1] ^ gray_code[0]};
  endfunction

  function automatic logic [4:0] scale_llr(input logic [15:0] one, input logic [15:0] zero,
                                           input logic [3:0] shift);
    logic signed [16:0] scaled;
    scaled = $signed({1'b0, one} - {1'b0, zero}) >>> shift;
    if (scaled > 17'sd15)
      return 5'd15;
    if (scaled < -17'sd15)
      return 5'(-15);
    return scaled[4:0];
  endfunction

  function automatic logic [7:0] points(input logic [1:0] mod);
    case (mod)
      2'd0:    return 8'd4;
      2'd1:    return 8'd16;
      default: return 8'd64;
    endcase
  endfunction

  localparam int SLOT = (128 + NUM_EVAL - 1) / NUM_EVAL;

  logic [3:0]        done_mods;
  logic [3:0]        done_shift;
  logic [5:0]        issue_cycles;
  logic [1:0]        enum_mod;
  logic [1:0]        slice_mod;
  logic [2:0]        enum_gray_re;
  logic [2:0]        enum_gray_im;
  logic signed [3:0] enum_level_re;
  logic signed [3:0] enum_level_im;
  logic signed [3:0] slice_level_re;
  logic signed [3:0] slice_level_im;
  logic              l1_valid;

  assign done_mods = ring_mods[t4_seq];
  assign done_shift = ring_llr_shift[t4_seq];
  assign issue_cycles = 6'((32'(points(done_mods[1:0])) + 32'(points(done_mods[3:2])) + NUM_EVAL - 1) / NUM_EVAL);
  assign enum_mod = best.order ? done_mods[1:0] : done_mods[3:2];
  assign slice_mod = best.order ? done_mods[3:2] : done_mods[1:0];

  always_comb begin
    case (enum_mod)
      2'd0: begin
        enum_gray_re = {2'b00, best.bits[5]};
        enum_gray_im = {2'b00, best.bits[4]};
      end
      2'd1: begin
        enum_gray_re = {1'b0, best.bits[5:4]};
        enum_gray_im = {1'b0, best.bits[3:2]};
      end
      default: begin
        enum_gray_re = best.bits[5:3];
        enum_gray_im = best.bits[2:0];
      end
    endcase
  end

  assign enum_level_re = level_of(index_of(enum_gray_re), enum_mod);
  assign enum_level_im = level_of(index_of(enum_gray_im), enum_mod);
  assign slice_level_re = level_of(best.slice_re, slice_mod);
  assign slice_level_im = level_of(best.slice_im, slice_mod);

  always_ff @(posedge clk) begin
    if (t4_done) begin
      for (int slot = 0; slot < 6; slot++) begin
        llr_out0[5 * slot +: 5] <= (slot < 2 * axis_bits(done_mods[1:0]))
                                 ? scale_llr(minimum[1][slot][1], minimum[1][slot][0], done_shift) : 5'd0;
        llr_out1[5 * slot +: 5] <= (slot < 2 * axis_bits(done_mods[3:2]))
                                 ? scale_llr(minimum[0][slot][1], minimum[0][slot][0], done_shift) : 5'd0;
      end
      decision_level[0] <= best.order ? {enum_level_im, enum_level_re} : {slice_level_im, slice_level_re};
      decision_level[1] <= best.order ? {slice_level_im, slice_level_re} : {enum_level_im, enum_level_re};
      decision_seq <= t4_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= t4_done && !dp_start;
  end

  assign decision_valid = l1_valid;

  // hold the LLRs to a fixed latency, so that outputs stay a slot apart
  logic       holding;
  logic [5:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      hold_count <= 6'd0;
      llr_out_valid <= 1'b0;
    end else if (dp_start) begin
      holding <= 1'b0;
      hold_count <= 6'd0;
      llr_out_valid <= 1'b0;
    end else begin
      if (t4_done) begin
        holding <= 1'b1;
        hold_count <= 6'(SLOT) - issue_cycles;
      end else if (holding && hold_count != 6'd0) begin
        hold_count <= hold_count - 6'd1;
      end else begin
        holding <= 1'b0;
      end
      llr_out_valid <= holding && hold_count == 6'd0 && !t4_done;
    end
  end

  always_ff @(posedge clk)
    if (rst_n && t4_done && !dp_start)
      assert (!holding);

endmodule
