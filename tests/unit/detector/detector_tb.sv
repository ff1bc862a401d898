// Detector unit testbench

`timescale 1ns / 1ps

module detector_tb;

  parameter int NUM_EVAL = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dp_start = 1'b0;
  logic        z_valid = 1'b0;
  logic [11:0] z0_re;
  logic [11:0] z0_im;
  logic [11:0] z1_re;
  logic [11:0] z1_im;
  logic [15:0] ctx_index;
  logic [1:0]  ctx_mod0;
  logic [1:0]  ctx_mod1;
  logic [4:0]  ctx_det_mu;
  logic [3:0]  ctx_llr_shift;
  logic        llr_out_valid;
  logic [29:0] llr_out0;
  logic [29:0] llr_out1;

  mdet_detector #(
    .NUM_EVAL (NUM_EVAL)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dp_start      (dp_start),
    .z_valid       (z_valid),
    .z0_re         (z0_re),
    .z0_im         (z0_im),
    .z1_re         (z1_re),
    .z1_im         (z1_im),
    .ctx_index     (ctx_index),
    .ctx_mod0      (ctx_mod0),
    .ctx_mod1      (ctx_mod1),
    .ctx_det_mu    (ctx_det_mu),
    .ctx_llr_shift (ctx_llr_shift),
    .llr_out_valid (llr_out_valid),
    .llr_out0      (llr_out0),
    .llr_out1      (llr_out1)
  );

  always #6.667 clk = ~clk;

  // expected LLR words in output order
  int          expect_file;
  int          received = 0;
  int          errors = 0;
  int          sent = 0;
  logic [31:0] expected0;
  logic [31:0] expected1;

  always @(posedge clk) begin
    if (llr_out_valid) begin
      if ($fscanf(expect_file, "%h %h", expected0, expected1) != 2) begin
        $display("ERROR: output %0d has no expected word", received);
        errors++;
      end else if (llr_out0 !== expected0[29:0] || llr_out1 !== expected1[29:0]) begin
        if (errors < 20)
          $display("ERROR: symbol %0d got %08h %08h, expected %08h %08h", received,
                   llr_out0, llr_out1, expected0, expected1);
        errors++;
      end
      received++;
      if (received % 1000 == 0)
        $display("%0d symbols compared, %0d errors", received, errors);
    end
  end

  // drive the stimulus
  string       stimulus_name;
  string       expect_name;
  int          stimulus_file;
  string       kind;
  int          gap;
  int          fields [9];
  int          since = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("expect=%s", expect_name)) begin
      $display("BENCH FAIL: give +stimulus= and +expect=");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "r");
    expect_file = $fopen(expect_name, "r");
    if (stimulus_file == 0 || expect_file == 0) begin
      $display("BENCH FAIL: cannot open the vector files");
      $finish;
    end
    $display("NUM_EVAL %0d, stimulus %s", NUM_EVAL, stimulus_name);
    // drive inputs at the falling edge, clear of the gated bank clocks
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    while ($fscanf(stimulus_file, "%s", kind) == 1) begin
      if (kind == "S") begin
        repeat (300) @(negedge clk);
        dp_start <= 1'b1;
        @(negedge clk);
        dp_start <= 1'b0;
        since = 1000;
      end else begin
        void'($fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d %d", gap, fields[0], fields[1],
                      fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8]));
        while (since < gap) begin
          @(negedge clk);
          since++;
        end
        z_valid <= 1'b1;
        z0_re <= 12'(fields[0]);
        z0_im <= 12'(fields[1]);
        z1_re <= 12'(fields[2]);
        z1_im <= 12'(fields[3]);
        ctx_index <= 16'(fields[4]);
        ctx_mod0 <= 2'(fields[5]);
        ctx_mod1 <= 2'(fields[6]);
        ctx_det_mu <= 5'(fields[7]);
        ctx_llr_shift <= 4'(fields[8]);
        @(negedge clk);
        z_valid <= 1'b0;
        since = 1;
        sent++;
      end
    end
    repeat (400) @(negedge clk);
    $display("%0d symbols sent, %0d compared, %0d errors", sent, received, errors);
    if (errors == 0 && received == sent && sent > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
