// Four-state reset bench

`timescale 1ns/1ps

module mdet_fourstate_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] ID_VALUE        = 32'h4D44_0100;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid  = 1'b0;
  logic [39:0] smp_data   = '0;
  logic        llr_valid;
  logic [29:0] llr_data;
  logic        llr_last;
  logic        llr_ready  = 1'b1;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b1;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [2:0]  hburst     = 3'b000;
  logic [3:0]  hprot      = 4'b0011;
  logic        hmastlock  = 1'b0;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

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

  // Clocks
  always #6.6665 core_clk = ~core_clk;

  initial begin
    #7.29;
    forever #10.0 hclk = ~hclk;
  end

  // Settings
  string       case_folder  = "tests/cases/s32/short";
  int          idle_cycles  = 200;
  int          sample_limit = -1;
  int          drain_cycles = 3000;
  longint      timeout_ns   = 2_000_000;

  logic [11:0] setup_addr[$];
  logic [31:0] setup_data[$];
  int          sample_delta[$];
  logic [39:0] sample_value[$];

  // Results
  bit          checking      = 1'b0;
  bit          bus_checking  = 1'b0;
  longint      core_checks   = 0;
  longint      bus_checks    = 0;
  int          unknowns      = 0;
  int          failures      = 0;
  int          llr_words     = 0;
  int          llr_codewords = 0;
  int          bus_reads     = 0;
  int          irq_rises     = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("[%t] FAIL %s", $realtime, message);
  endtask

  task automatic check_known(input string name, input logic [31:0] value, input bit known);
    if (!known) begin
      unknowns++;
      if (unknowns <= 20)
        $display("[%t] UNKNOWN %s = %h", $realtime, name, value);
    end
  endtask

  // Read a case file, skipping its title line
  task automatic load_case();
    int          file;
    int          fields;
    string       line;
    logic [31:0] word_a;
    logic [39:0] word_b;

    file = $fopen({case_folder, "/setup.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/setup.txt", case_folder);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h", word_a, word_b);
      if (fields != 2)
        $fatal(1, "setup.txt: unparsed line '%s'", line);
      setup_addr.push_back(word_a[11:0]);
      setup_data.push_back(word_b[31:0]);
    end
    $fclose(file);

    file = $fopen({case_folder, "/samples.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/samples.txt", case_folder);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h", word_a, word_b);
      if (fields != 2)
        $fatal(1, "samples.txt: unparsed line '%s'", line);
      sample_delta.push_back(int'(word_a));
      sample_value.push_back(word_b);
    end
    $fclose(file);

    if (setup_addr.size() == 0 || sample_delta.size() == 0)
      $fatal(1, "case %s has no set-up or no samples", case_folder);
    if (sample_limit < 0 || sample_limit > sample_delta.size())
      sample_limit = sample_delta.size();
  endtask

  // Core side outputs, checked mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      check_known("llr_valid", 32'(llr_valid), !$isunknown(llr_valid));
      check_known("llr_last", 32'(llr_last), !$isunknown(llr_last));
      check_known("scan_out", 32'(scan_out), !$isunknown(scan_out));
      if (llr_valid === 1'b1) begin
        check_known("llr_data", 32'(llr_data), !$isunknown(llr_data));
        if (llr_ready === 1'b1) begin
          llr_words++;
          if (llr_last === 1'b1)
            llr_codewords++;
        end
      end
    end
  end

  // Bus side outputs, checked mid-cycle
  logic irq_before = 1'b0;

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_checks++;
      check_known("hreadyout", 32'(hreadyout), !$isunknown(hreadyout));
      check_known("hresp", 32'(hresp), !$isunknown(hresp));
      check_known("irq", 32'(irq), !$isunknown(irq));
      check_known("scan_out", 32'(scan_out), !$isunknown(scan_out));
      if (irq === 1'b1 && irq_before === 1'b0)
        irq_rises++;
      irq_before = irq;
    end
  end

  // AHB-Lite single transfers
  task automatic wait_ready();
    int waits = 0;
    @(negedge hclk);
    while (hready !== 1'b1) begin
      waits++;
      if (waits > 16)
        $fatal(1, "hreadyout not high for 16 cycles at address %03x", haddr);
      @(negedge hclk);
    end
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    wait_ready();
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
    hwdata = write ? data : 32'h0;
    wait_ready();
    result = hrdata;
    if (!write) begin
      bus_reads++;
      check_known($sformatf("hrdata of read %03x", address), hrdata, !$isunknown(hrdata));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_transfer(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'h0, data);
  endtask

  // Poll STATUS until the masked bits match
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: STATUS reads %08x after 200 reads", what, status));
  endtask

  // Watchdog
  initial begin
    #(timeout_ns * 1ns);
    $display("[%t] FAIL watchdog after %0d ns", $realtime, timeout_ns);
    $display("RESULT FAIL");
    $fatal(1, "watchdog");
  end

  // Run
  logic [31:0] value;
  string       unknown_list;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("samples=%d", sample_limit));
    void'($value$plusargs("drain=%d", drain_cycles));
    load_case();
    $display("[%t] case %s: %0d set-up writes, %0d of %0d samples", $realtime, case_folder, setup_addr.size(),
             sample_limit, sample_delta.size());

    // Show that the registers start unknown
    #1;
    unknown_list = "";
    if ($isunknown(llr_valid))
      unknown_list = {unknown_list, " llr_valid"};
    if ($isunknown(llr_last))
      unknown_list = {unknown_list, " llr_last"};
    if ($isunknown(irq))
      unknown_list = {unknown_list, " irq"};
    if ($isunknown(llr_data))
      unknown_list = {unknown_list, " llr_data"};
    if (unknown_list == "")
      fail("no output is unknown before reset, so the simulation did not start from unknown registers");
    else
      $display("[%t] unknown before reset:%s", $realtime, unknown_list);

    // Assert both resets, then release hresetn at an hclk edge and core_rst_n between edges
    // The bus side has no synchronizer, so its outputs are checked from the first cycle.
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (12) @(posedge hclk);
    #1;
    hresetn      = 1'b1;
    bus_checking = 1'b1;
    $display("[%t] hresetn released, checking bus outputs every cycle", $realtime);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    $display("[%t] core_rst_n released", $realtime);

    // Wait for the core reset synchronizer
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    $display("[%t] checking core outputs every cycle", $realtime);
    repeat (idle_cycles) @(posedge core_clk);
    $display("[%t] idle: %0d core and %0d bus cycles checked", $realtime, core_checks, bus_checks);

    // Read the identification and status
    bus_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08x, expected %08x", value, ID_VALUE));
    for (logic [11:0] address = 12'h004; address <= 12'h02C; address += 12'h004)
      bus_read(address, value);
    bus_write(ADDR_IRQ_ENABLE, 32'h7);

    // Load taps and configuration, waiting out each handshake
    foreach (setup_addr[i]) begin
      bus_write(setup_addr[i], setup_data[i]);
      if (setup_addr[i] == ADDR_CTRL && setup_data[i][2])
        poll_status(32'h8, 32'h0, "tap write");
      if (setup_addr[i] == ADDR_CTRL && setup_data[i][1])
        poll_status(32'h4, 32'h0, "apply");
    end
    poll_status(32'h2, 32'h2, "core enable");
    $display("[%t] set-up done, %0d register reads, irq %b", $realtime, bus_reads, irq);

    // Drive the samples
    @(posedge core_clk);
    #1;
    for (int i = 0; i < sample_limit; i++) begin
      repeat (sample_delta[i] - 1) @(posedge core_clk);
      #1;
      smp_valid = 1'b1;
      smp_data  = sample_value[i];
      @(posedge core_clk);
      #1;
      smp_valid = 1'b0;
      if ((i + 1) % 256 == 0)
        $display("[%t] %0d samples driven, %0d LLR words out", $realtime, i + 1, llr_words);
    end

    // Drain the buffer and clear the events
    repeat (drain_cycles) @(posedge core_clk);
    bus_read(ADDR_EVENTS, value);
    bus_write(ADDR_EVENTS, value);
    bus_read(ADDR_STATUS, value);
    repeat (8) @(posedge hclk);
    checking     = 1'b0;
    bus_checking = 1'b0;

    // Summary
    $display("[%t] %0d core and %0d bus cycles checked, %0d LLR words in %0d codewords, %0d register reads, %0d irq rises",
             $realtime, core_checks, bus_checks, llr_words, llr_codewords, bus_reads, irq_rises);
    if (sample_limit == sample_delta.size() && llr_codewords == 0)
      fail("no codeword came out, so llr_data was never checked");
    $display("[%t] %0d unknown output values, %0d other failures", $realtime, unknowns, failures);
    if (unknowns == 0 && failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
