// Soft-output buffer

module mdet_sob (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [1:0]  desc_kind,
  input  logic [1:0]  desc_mod0,
  input  logic [1:0]  desc_mod1,
  input  logic        llr_out_valid,
  input  logic [29:0] llr_out0,
  input  logic [29:0] llr_out1,
  output logic        llr_valid,
  output logic [29:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic        sob_idle,
  output logic [15:0] stat_overflow_count,
  output logic [15:0] stat_codeword_count,
  output logic        overflow
);

  logic        wr_en;
  logic        wr_buffer;
  logic [9:0]  wr_word;
  logic [29:0] wr_data;
  logic        fill_done;
  logic        rd_en;
  logic        rd_buffer;
  logic [9:0]  rd_addr;
  logic        drain_done;
  logic [1:0]  full;

`ifdef MDET_SRAM_WORDS
  // The build of mdet_m4 defines MDET_SRAM_WORDS as 512: two 512-word macros a buffer.
  // Leave it undefined for the released eight 256-word macros.
  localparam int SRAM_WORDS = `MDET_SRAM_WORDS;
  if (SRAM_WORDS != 512) begin : g_words_check
    $error("MDET_SRAM_WORDS must be 512, or undefined for the 256-word macro");
  end

  logic [3:0]  macro_cs;
  logic [1:0]  row_we;
  logic [8:0]  row_addr [2];
  logic [29:0] macro_wdata;
  logic [29:0] term [4];
  logic [29:0] bus_data;
`else
  logic [7:0]  macro_cs;
  logic [1:0]  row_we;
  logic [7:0]  row_addr [2];
  logic [29:0] macro_wdata;
  logic [29:0] term [8];
  logic [29:0] bus_data;
`endif

  mdet_sob_pack u_pack (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_kind      (desc_kind),
    .desc_mod0      (desc_mod0),
    .desc_mod1      (desc_mod1),
    .llr_out_valid  (llr_out_valid),
    .llr_out0       (llr_out0),
    .llr_out1       (llr_out1),
    .full           (full),
    .wr_en          (wr_en),
    .wr_buffer      (wr_buffer),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .fill_done      (fill_done),
    .sob_idle       (sob_idle),
    .overflow       (overflow),
    .overflow_count (stat_overflow_count)
  );

  mdet_sob_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .full           (full),
    .rd_en          (rd_en),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .drain_done     (drain_done),
    .bus_data       (bus_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .codeword_count (stat_codeword_count)
  );

  // Mark buffers full from the last write until the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && wr_buffer == b[0]) begin
          full[b] <= 1'b1;
        end else if (drain_done && rd_buffer == b[0]) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && rd_en && wr_buffer == rd_buffer))
    else $error("soft-output buffer: read and write in one buffer");

`ifdef MDET_SRAM_WORDS
  // Register the macro ports, one address per row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_cs <= 4'd0;
      row_we   <= 2'b00;
    end else begin
      for (int i = 0; i < 4; i++) begin
        macro_cs[i] <= (wr_en && {wr_buffer, wr_word[9]} == 2'(i))
                    || (rd_en && {rd_buffer, rd_addr[9]} == 2'(i));
      end
      for (int b = 0; b < 2; b++) begin
        row_we[b] <= wr_en && wr_buffer == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en && wr_buffer == b[0]) begin
        row_addr[b] <= wr_word[8:0];
      end else if (rd_en && rd_buffer == b[0]) begin
        row_addr[b] <= rd_addr[8:0];
      end
    end
    if (wr_en) begin
      macro_wdata <= wr_data;
    end
  end

  // Buffer 0 in the north row, buffer 1 in the south row, word n in macro n[9]
  mdet_sob_bank u_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[0]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[0]));
  mdet_sob_bank u_bank1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[1]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[1]));
  mdet_sob_bank u_bank2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[2]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[2]));
  mdet_sob_bank u_bank3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[3]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[3]));

  // Merge the capture registers
  always_comb begin
    bus_data = 30'd0;
    for (int i = 0; i < 4; i++) begin
      bus_data = bus_data | term[i];
    end
  end
`else
  // Register the macro ports, one address per row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_cs <= 8'd0;
      row_we   <= 2'b00;
    end else begin
      for (int i = 0; i < 8; i++) begin
        macro_cs[i] <= (wr_en && {wr_buffer, wr_word[9:8]} == 3'(i))
                    || (rd_en && {rd_buffer, rd_addr[9:8]} == 3'(i));
      end
      for (int b = 0; b < 2; b++) begin
        row_we[b] <= wr_en && wr_buffer == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en && wr_buffer == b[0]) begin
        row_addr[b] <= wr_word[7:0];
      end else if (rd_en && rd_buffer == b[0]) begin
        row_addr[b] <= rd_addr[7:0];
      end
    end
    if (wr_en) begin
      macro_wdata <= wr_data;
    end
  end

  // Buffer 0 in the north row, buffer 1 in the south row
  mdet_sob_bank u_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[0]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[0]));
  mdet_sob_bank u_bank1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[1]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[1]));
  mdet_sob_bank u_bank2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[2]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[2]));
  mdet_sob_bank u_bank3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[3]), .we(row_we[0]),
                         .addr(row_addr[0]), .wdata(macro_wdata), .term(term[3]));
  mdet_sob_bank u_bank4 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[4]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[4]));
  mdet_sob_bank u_bank5 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[5]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[5]));
  mdet_sob_bank u_bank6 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[6]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[6]));
  mdet_sob_bank u_bank7 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cs(macro_cs[7]), .we(row_we[1]),
                         .addr(row_addr[1]), .wdata(macro_wdata), .term(term[7]));

  // Merge the capture registers
  always_comb begin
    bus_data = 30'd0;
    for (int i = 0; i < 8; i++) begin
      bus_data = bus_data | term[i];
    end
  end

`endif

endmodule
