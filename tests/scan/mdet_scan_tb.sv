// Scan shift bench

`timescale 1ns/1ps

module mdet_scan_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;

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
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hwdata     (32'h0),
    .hready     (1'b1),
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
  int marker [CHAINS];
  int longest = 0;
  int errors  = 0;
  int matched [CHAINS];
  int first_bad [CHAINS];

  // Pattern: 0011 repeated, with one inverted bit whose place differs by chain
  function automatic logic pattern(input int chain, input int step);
    logic bit_value;
    bit_value = ((step % 4) >= 2);
    if (step == marker[chain])
      bit_value = ~bit_value;
    return bit_value;
  endfunction

  // Watchdog
  initial begin
    #10ms;
    $display("RESULT FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int step;
    logic expected;

    $timeformat(-9, 1, " ns", 12);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d given", chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      marker[chain]    = 20 + 3 * chain;
      matched[chain]   = 0;
      first_bad[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end
    $display("[%t] shifting %0d cycles, longest chain %0d", $realtime, longest + WINDOW, longest);

    // Edge k captures the bit driven before it; after edge k, scan_out of a chain
    // of length L shows the bit driven before edge k - L + 1.
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int edge_count = 1; edge_count <= longest + WINDOW; edge_count++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        step = edge_count - length[chain];
        if (step >= 0 && step < WINDOW) begin
          expected = pattern(chain, step);
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            errors++;
            if (first_bad[chain] < 0)
              first_bad[chain] = step;
            if (errors <= 20)
              $display("[%t] MISMATCH scan_out[%0d] after %0d edges: %b, expected %b (bit %0d of the pattern)",
                       $realtime, chain, edge_count, scan_out[chain], expected, step);
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
      if (edge_count % 512 == 0)
        $display("[%t] %0d edges shifted", $realtime, edge_count);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == WINDOW)
        $display("[%t] chain %0d: PASS, %0d of %0d bits after %0d edges", $realtime, chain, matched[chain], WINDOW,
                 length[chain]);
      else
        $display("[%t] chain %0d: FAIL, %0d of %0d bits after %0d edges, first wrong bit %0d", $realtime, chain,
                 matched[chain], WINDOW, length[chain], first_bad[chain]);
    end
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
