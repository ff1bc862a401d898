// Scan capture bench

`timescale 1ns/1ps

module mdet_scan_capture_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;

  // Shift-mode port timing: inputs change 8 ns after a rising edge of scan_clk, inside the
  // 0 to 16 ns input delay of shift mode, and outputs are strobed 30 ns after it, later than
  // the 24 ns at which the 16 ns output delay has them valid.
  localparam real DRIVE_DELAY  = 8.0;
  localparam real STROBE_DELAY = 30.0;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid  = 1'b0;
  logic [39:0] smp_data   = '0;
  logic        llr_valid;
  logic [29:0] llr_data;
  logic        llr_last;
  logic        llr_ready  = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b1;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = '0;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [2:0]  hburst     = '0;
  logic [3:0]  hprot      = 4'b0011;
  logic        hmastlock  = 1'b0;
  logic [31:0] hwdata     = '0;
  logic        hready     = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  mdet dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clock, 25 MHz
  always #20.0 scan_clk = ~scan_clk;

  int length [CHAINS];
  int longest  = 0;
  int patterns = 16;
  int seed     = 1;
  int printed  = 0;
  logic response [CHAINS][MAX_LENGTH];
  longint unsigned state;

  // Draw one bit (xorshift64*), the same in every simulator
  function automatic logic random_bit();
    longint unsigned product;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63];
  endfunction

  function automatic logic [31:0] random_word(input int bits);
    logic [31:0] word = '0;
    for (int index = 0; index < bits; index++)
      word[index] = random_bit();
    return word;
  endfunction

  // Draw the functional inputs of one pattern
  // The resets are not drawn. They stay high, and scan_mode holds them inactive in any case.
  task automatic draw_inputs();
    smp_valid = random_bit();
    smp_data  = {random_word(8), random_word(32)};
    llr_ready = random_bit();
    hsel      = random_bit();
    haddr     = random_word(12);
    htrans    = random_word(2);
    hwrite    = random_bit();
    hsize     = random_word(3);
    hburst    = random_word(3);
    hprot     = random_word(4);
    hmastlock = random_bit();
    hwdata    = random_word(32);
    hready    = random_bit();
  endtask

  task automatic draw_scan_in();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = random_bit();
  endtask

  // Print one pattern's response, first bit out first
  task automatic print_response(input int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("RESPONSE %0d %0d ", pattern, chain);
      for (int bit_index = 0; bit_index < length[chain]; bit_index++)
        $write("%b", response[chain][bit_index]);
      $write("\n");
      printed++;
    end
  endtask

  initial begin
    realtime limit;

    $timeformat(-9, 1, " ns", 12);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d given", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d, outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    if (patterns < 1)
      $fatal(1, "+patterns=%0d: at least one pattern is needed", patterns);
    state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    if (state == 0)
      state = 1;

    // Stop a hung run
    limit = (patterns + 1) * (longest + 1) * 40.0 + 1000.0;
    fork
      begin
        #(limit);
        $display("RESULT FAIL watchdog after %t", $realtime);
        $fatal(1, "watchdog");
      end
    join_none

    $display("[%t] %0d patterns from seed %0d, %0d shift edges a pattern, longest chain %0d", $realtime, patterns,
             seed, longest, longest);

    // Load the first pattern
    scan_en = 1'b1;
    draw_inputs();
    draw_scan_in();

    // Each pass shifts the last response out and the next pattern in, then captures.
    // The pass after the last capture only shifts out, with zeros going in.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int step = 0; step < longest; step++) begin
        if (pattern > 0) begin
          for (int chain = 0; chain < CHAINS; chain++)
            if (step < length[chain])
              response[chain][step] = scan_out[chain];
        end
        @(posedge scan_clk);
        #(DRIVE_DELAY);
        if (step < longest - 1) begin
          if (pattern < patterns)
            draw_scan_in();
          else
            scan_in = '0;
        end else if (pattern < patterns) begin
          scan_en = 1'b0;
        end
        #(STROBE_DELAY - DRIVE_DELAY);
      end
      if (pattern > 0)
        print_response(pattern - 1);

      // Take one capture edge with scan_en low
      if (pattern < patterns) begin
        @(posedge scan_clk);
        #(DRIVE_DELAY);
        scan_en = 1'b1;
        if (pattern + 1 < patterns) begin
          draw_inputs();
          draw_scan_in();
        end else begin
          scan_in = '0;
        end
        #(STROBE_DELAY - DRIVE_DELAY);
        $display("[%t] %0d of %0d patterns captured", $realtime, pattern + 1, patterns);
      end
    end

    // Judge the count of response lines
    if (printed == patterns * CHAINS) begin
      $display("[%t] %0d response lines for %0d patterns and %0d chains", $realtime, printed, patterns, CHAINS);
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d response lines, %0d expected", printed, patterns * CHAINS);
      $error("scan capture bench printed too few responses");
    end
    $finish;
  end

endmodule
