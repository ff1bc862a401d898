// Soft-output buffer unit testbench

module sob_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [1:0]  desc_kind = 2'd0;
  logic [1:0]  desc_mod0 = 2'd0;
  logic [1:0]  desc_mod1 = 2'd0;
  logic        llr_out_valid = 1'b0;
  logic [29:0] llr_out0 = 30'd0;
  logic [29:0] llr_out1 = 30'd0;
  logic        llr_ready = 1'b1;
  logic        llr_valid;
  logic [29:0] llr_data;
  logic        llr_last;
  logic        sob_idle;
  logic [15:0] stat_overflow_count;
  logic [15:0] stat_codeword_count;
  logic        overflow;

  mdet_sob dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .desc_valid          (desc_valid),
    .desc_kind           (desc_kind),
    .desc_mod0           (desc_mod0),
    .desc_mod1           (desc_mod1),
    .llr_out_valid       (llr_out_valid),
    .llr_out0            (llr_out0),
    .llr_out1            (llr_out1),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_last            (llr_last),
    .llr_ready           (llr_ready),
    .sob_idle            (sob_idle),
    .stat_overflow_count (stat_overflow_count),
    .stat_codeword_count (stat_codeword_count),
    .overflow            (overflow)
  );

  always #5 clk = ~clk;

  int unsigned ready_mode = 0;
  int unsigned seed = 1;
  int unsigned cycle = 0;
  int unsigned overflow_pulses = 0;
  int unsigned errors = 0;
  bit          stimulus_done = 1'b0;
  string       stimulus_file;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive llr_ready by mode (0 always, 1 random, 2 long stalls), then
  // note the word that the next rising edge takes
  int unsigned stretch = 0;
  logic        stalled = 1'b0;
  logic [30:0] stalled_word;

  always @(negedge clk) begin
    if (stimulus_done || ready_mode == 0) begin
      llr_ready = 1'b1;
    end else if (ready_mode == 1) begin
      llr_ready = ($urandom % 2) == 0;
    end else if (stretch == 0) begin
      llr_ready = ~llr_ready;
      stretch   = llr_ready ? ($urandom % 3000) : ($urandom % 40000);
    end else begin
      stretch--;
    end

    if (rst_n) begin
      if (stalled && !(llr_valid && {llr_last, llr_data} == stalled_word)) begin
        $display("ERROR cycle %0d: stalled word changed", cycle);
        errors++;
      end
      if (llr_valid && llr_ready) begin
        $display("W %0d %08h", llr_last, llr_data);
      end
      stalled      = llr_valid && !llr_ready;
      stalled_word = {llr_last, llr_data};
    end
  end

  always @(posedge clk) begin
    if (rst_n && overflow) begin
      overflow_pulses++;
    end
  end

  // Macro rows of the build
`ifdef MDET_SRAM_WORDS
  localparam int MACRO_ROWS = `MDET_SRAM_WORDS;
`else
  localparam int MACRO_ROWS = 256;
`endif
  localparam int BUFFER_MACROS = 1024 / MACRO_ROWS;

  // Read a row straight from a macro model's array
  function automatic logic [31:0] peek(int macro, int row);
    case (macro)
      0: return dut.u_bank0.u_sram.u_macro.memory[row];
      1: return dut.u_bank1.u_sram.u_macro.memory[row];
      2: return dut.u_bank2.u_sram.u_macro.memory[row];
      3: return dut.u_bank3.u_sram.u_macro.memory[row];
`ifndef MDET_SRAM_WORDS
      4: return dut.u_bank4.u_sram.u_macro.memory[row];
      5: return dut.u_bank5.u_sram.u_macro.memory[row];
      6: return dut.u_bank6.u_sram.u_macro.memory[row];
      7: return dut.u_bank7.u_sram.u_macro.memory[row];
`endif
      default: return 32'hxxxx_xxxx;
    endcase
  endfunction

  // Print every row of a buffer's macros once it fills
  // The last word lands at the second falling edge after the buffer is marked full, so the rows
  // are printed at the fourth.
  logic [1:0]  full_before = 2'b00;
  int unsigned dump_wait [2] = '{0, 0};

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (dump_wait[b] != 0) begin
        dump_wait[b]--;
        if (dump_wait[b] == 0) begin
          $display("FILL buffer %0d macros %0d rows %0d cycle %0d", b, BUFFER_MACROS, MACRO_ROWS, cycle);
          for (int index = 0; index < BUFFER_MACROS; index++) begin
            for (int row = 0; row < MACRO_ROWS; row++) begin
              $display("M %0d %0d %08h", index, row, peek(b * BUFFER_MACROS + index, row));
            end
          end
        end
      end
      if (rst_n && dut.full[b] && !full_before[b]) begin
        dump_wait[b] = 3;
      end
      full_before[b] = dut.full[b];
    end
  end

  // Apply the stimulus: DELTA CODE A B C, with C the wait-for-idle code
  initial begin
    int file;
    int count;
    int unsigned delta;
    int unsigned code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int unsigned events = 0;

    void'($value$plusargs("ready_mode=%d", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    void'($urandom(seed));
    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_file);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %h %h %h\n", delta, code, a, b, c);
      if (count != 5) begin
        break;
      end
      repeat (delta) @(negedge clk);
      case (code)
        0: begin
          desc_valid = 1'b1;
          desc_kind  = a[1:0];
          desc_mod0  = b[1:0];
          desc_mod1  = c[1:0];
        end
        1: begin
          llr_out_valid = 1'b1;
          llr_out0      = a[29:0];
          llr_out1      = b[29:0];
        end
        2: begin
          llr_out_valid = 1'b1;
          llr_out0      = a[29:0];
          llr_out1      = b[29:0];
          desc_valid    = 1'b1;
          desc_kind     = c[5:4];
          desc_mod0     = c[1:0];
          desc_mod1     = c[3:2];
        end
        3: begin
          @(negedge clk);
          while (!sob_idle) @(negedge clk);
        end
        default: $fatal(1, "bad stimulus code %0d", code);
      endcase
      if (code != 3) begin
        @(negedge clk);
        desc_valid    = 1'b0;
        llr_out_valid = 1'b0;
      end
      events++;
      if (events % 2000 == 0) begin
        $display("PROGRESS %0d events, cycle %0d", events, cycle);
      end
    end
    $fclose(file);

    // Drain with llr_ready high
    stimulus_done = 1'b1;
    repeat (20000) @(negedge clk);
    if (!sob_idle) begin
      $display("ERROR sob_idle low after the drain");
      errors++;
    end
    if (llr_valid) begin
      $display("ERROR words left after the drain");
      errors++;
    end
    $display("END overflow %0d pulses %0d codewords %0d errors %0d cycles %0d",
             stat_overflow_count, overflow_pulses, stat_codeword_count, errors, cycle);
    $finish;
  end

endmodule
