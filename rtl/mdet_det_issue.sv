// Candidate issue sequencer

module mdet_det_issue #(
  parameter int NUM_EVAL = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dp_start,

  // rotated input ready
  input  logic                        rotated_valid,
  input  logic [1:0]                  rotated_seq,
  input  logic [3:0][3:0]             ring_mods,

  // issue register
  output logic                        cand_valid,
  output logic [1:0]                  cand_seq,
  output logic [5:0]                  cand_cycle,
  output logic                        cand_first,
  output logic                        cand_last,
  output logic [NUM_EVAL-1:0]         lane_valid,
  output logic [NUM_EVAL-1:0]         lane_order,
  output logic [NUM_EVAL-1:0][3:0]    lane_level_re,
  output logic [NUM_EVAL-1:0][3:0]    lane_level_im
);

  function automatic logic [7:0] points(input logic [1:0] mod);
    case (mod)
      2'd0:    return 8'd4;
      2'd1:    return 8'd16;
      default: return 8'd64;
    endcase
  endfunction

  function automatic logic [3:0] level_of(input logic [2:0] index, input logic [1:0] mod);
    case (mod)
      2'd0:    return 4'({index, 1'b0}) - 4'd1;
      2'd1:    return 4'({index, 1'b0}) - 4'd3;
      default: return 4'({index, 1'b0}) - 4'd7;
    endcase
  endfunction

  // issue cycles of a symbol, ceil((M0 + M1) / NUM_EVAL)
  logic [3:0] start_mods;
  logic [1:0] start_seq;
  logic [5:0] start_cycles;
  logic       active;
  logic [5:0] cycle;
  logic [5:0] cycles;
  logic [1:0] seq;
  logic       pending;
  logic [1:0] pending_seq;
  logic       last;
  logic       start;

  assign start_seq = pending ? pending_seq : rotated_seq;
  assign start_mods = ring_mods[start_seq];
  assign start_cycles = 6'((32'(points(start_mods[1:0])) + 32'(points(start_mods[3:2])) + NUM_EVAL - 1) / NUM_EVAL);
  assign last = active && cycle == cycles - 6'd1;
  assign start = (pending || rotated_valid) && (!active || last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      cycle <= 6'd0;
    end else if (dp_start) begin
      active <= 1'b0;
      pending <= 1'b0;
      cycle <= 6'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        cycle <= 6'd0;
      end else if (last) begin
        active <= 1'b0;
      end else if (active) begin
        cycle <= cycle + 6'd1;
      end
      if (rotated_valid && !(start && !pending))
        pending <= 1'b1;
      else if (start)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seq <= start_seq;
      cycles <= start_cycles;
    end
    if (rotated_valid)
      pending_seq <= rotated_seq;
  end

  // candidates of this cycle
  logic [3:0] mods;

  assign mods = ring_mods[seq];

  for (genvar lane = 0; lane < NUM_EVAL; lane++) begin : g_lane
    logic       valid;
    logic       order;
    logic [2:0] index_re;
    logic [2:0] index_im;
    logic [1:0] enum_mod;

    mdet_det_candidate #(
      .NUM_EVAL (NUM_EVAL),
      .LANE     (lane)
    ) u_candidate (
      .cycle    (cycle),
      .mod0     (mods[1:0]),
      .mod1     (mods[3:2]),
      .valid    (valid),
      .order    (order),
      .index_re (index_re),
      .index_im (index_im)
    );

    assign enum_mod = order ? mods[1:0] : mods[3:2];

    always_ff @(posedge clk) begin
      lane_valid[lane] <= valid;
      lane_order[lane] <= order;
      lane_level_re[lane] <= level_of(index_re, enum_mod);
      lane_level_im[lane] <= level_of(index_im, enum_mod);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= active && !dp_start;
  end

  always_ff @(posedge clk) begin
    cand_seq <= seq;
    cand_cycle <= cycle;
    cand_first <= cycle == 6'd0;
    cand_last <= last;
  end

  // the rotation never runs more than one symbol ahead
  always_ff @(posedge clk)
    if (rst_n && rotated_valid && !dp_start)
      assert (!pending);

endmodule
