// Soft-output buffer descriptor queue and packer

module mdet_sob_pack #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [1:0]  desc_kind,
  input  logic [1:0]  desc_mod0,
  input  logic [1:0]  desc_mod1,
  input  logic        llr_out_valid,
  input  logic [29:0] llr_out0,
  input  logic [29:0] llr_out1,
  input  logic [1:0]  full,
  output logic        wr_en,
  output logic        wr_buffer,
  output logic [9:0]  wr_word,
  output logic [29:0] wr_data,
  output logic        fill_done,
  output logic        sob_idle,
  output logic        overflow,
  output logic [15:0] overflow_count
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] KIND_PROCESSED = 2'd0;

  logic [5:0]              queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    pop;

  logic [29:0] hold0;
  logic [29:0] hold1;
  logic        hold_valid;
  logic        consume;

  logic [1:0]  head_kind;
  logic [1:0]  head_mod0;
  logic [1:0]  head_mod1;
  logic        head_valid;
  logic        is_flush;
  logic        is_processed;
  logic        step;
  logic        half;
  logic [1:0]  mod;
  logic [2:0]  pairs;
  logic [29:0] incoming;

  logic [19:0] word;
  logic [1:0]  fill;
  logic [2:0]  total;
  logic [49:0] merged;
  logic        complete;
  logic [9:0]  word_index;
  logic        buffer;
  logic        discard;
  logic        discard_now;

  // Queue descriptors in symbol order
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      queue[write_pointer] <= {desc_kind, desc_mod1, desc_mod0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (desc_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + desc_valid - pop;
    end
  end

  assign sob_idle = queue_count == '0;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_valid && !pop && queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH)))
    else $error("soft-output buffer: descriptor queue overflow");

  // Hold the detector's LLRs until the packer reaches their descriptor
  always_ff @(posedge clk) begin
    if (llr_out_valid) begin
      hold0 <= llr_out0;
      hold1 <= llr_out1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (llr_out_valid) begin
      hold_valid <= 1'b1;
    end else if (consume) begin
      hold_valid <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(llr_out_valid && hold_valid && !consume))
    else $error("soft-output buffer: detector output overwrites held LLRs");

  // Take one stream of the head descriptor per cycle
  assign {head_kind, head_mod1, head_mod0} = queue[read_pointer];
  assign head_valid   = queue_count != '0;
  assign is_flush     = head_kind[1];
  assign is_processed = head_kind == KIND_PROCESSED;
  assign step         = head_valid && (!is_processed || hold_valid);
  assign pop          = step && (is_flush || half);
  assign consume      = step && is_processed && half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (step) begin
      half <= ~half & ~is_flush;
    end
  end

  assign mod      = half ? head_mod1 : head_mod0;
  assign pairs    = (mod == 2'd0) ? 3'd1 : (mod == 2'd1) ? 3'd2 : 3'd3;
  assign incoming = !is_processed ? 30'd0 : half ? hold1 : hold0;

  // Append the stream's LLR pairs behind the filled part of the word
  always_comb begin
    case (fill)
      2'd1:    merged = {10'd0, incoming, word[9:0]};
      2'd2:    merged = {incoming, word[19:0]};
      default: merged = {20'd0, incoming};
    endcase
  end

  assign total    = {1'b0, fill} + pairs;
  assign complete = total >= 3'd3;

  // Decide at the first word whether the codeword is kept or discarded
  assign discard_now = (word_index == 10'd0) ? full[buffer] : discard;
  assign wr_en       = step && !is_flush && complete && !discard_now;
  assign wr_buffer   = buffer;
  assign wr_word     = word_index;
  assign wr_data     = merged[29:0];
  assign fill_done   = wr_en && (word_index == 10'd1023);
  assign overflow    = step && !is_flush && complete && (word_index == 10'd0) && full[buffer];

  always_ff @(posedge clk) begin
    if (step && !is_flush) begin
      word <= complete ? merged[49:30] : merged[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill       <= 2'd0;
      word_index <= 10'd0;
      buffer     <= 1'b0;
      discard    <= 1'b0;
    end else if (step && is_flush) begin
      fill       <= 2'd0;
      word_index <= 10'd0;
    end else if (step) begin
      fill <= complete ? 2'(total - 3'd3) : total[1:0];
      if (complete) begin
        word_index <= word_index + 10'd1;
        if (word_index == 10'd0) begin
          discard <= discard_now;
        end
        if (fill_done) begin
          buffer <= ~buffer;
        end
      end
    end
  end

  // Count discarded codewords, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
    end else if (overflow && overflow_count != 16'hffff) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

endmodule
