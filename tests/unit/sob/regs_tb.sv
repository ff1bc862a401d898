// Register block and crossing unit testbench

module regs_tb;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] CONFIG         = 12'h008;
  localparam logic [11:0] STATUS         = 12'h00C;
  localparam logic [11:0] EVENTS         = 12'h010;
  localparam logic [11:0] IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] OVERRUN_COUNT  = 12'h018;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h01C;
  localparam logic [11:0] CODEWORD_COUNT = 12'h020;
  localparam logic [11:0] TAP_INDEX      = 12'h024;
  localparam logic [11:0] TAP_RE         = 12'h028;
  localparam logic [11:0] TAP_IM         = 12'h02C;

  // 187 ns: 8 core_clk plus 4 hclk cycles
  localparam realtime RESET_MIN = 187ns;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic        core_reset_n;
  logic        core_alive;
  logic        cfg_start;
  logic [26:0] cfg_send;
  logic        cfg_ready;
  logic        cfg_done;
  logic        cfg_valid;
  logic [26:0] cfg_data;
  logic        tap_start;
  logic [41:0] tap_send;
  logic        tap_ready;
  logic        tap_valid;
  logic [41:0] tap_data;
  logic        status_valid;
  logic [65:0] status_data;

  // Wire the block as the top level does
  mdet_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_reset_n)
  );

  mdet_sync u_core_alive_sync (
    .clk   (hclk),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_alive)
  );

  mdet_regs dut (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .core_alive   (core_alive),
    .cfg_start    (cfg_start),
    .cfg_data     (cfg_send),
    .cfg_ready    (cfg_ready),
    .cfg_done     (cfg_done),
    .tap_start    (tap_start),
    .tap_data     (tap_send),
    .tap_ready    (tap_ready),
    .status_valid (status_valid),
    .status_data  (status_data)
  );

  mdet_cdc_handshake #(.WIDTH(27)) u_cfg_cdc (
    .tx_clk   (hclk),
    .tx_rst_n (hresetn),
    .tx_start (cfg_start),
    .tx_data  (cfg_send),
    .tx_ready (cfg_ready),
    .tx_done  (cfg_done),
    .rx_clk   (core_clk),
    .rx_rst_n (core_reset_n),
    .rx_valid (cfg_valid),
    .rx_data  (cfg_data)
  );

  mdet_cdc_handshake #(.WIDTH(42)) u_tap_cdc (
    .tx_clk   (hclk),
    .tx_rst_n (hresetn),
    .tx_start (tap_start),
    .tx_data  (tap_send),
    .tx_ready (tap_ready),
    .tx_done  (),
    .rx_clk   (core_clk),
    .rx_rst_n (core_reset_n),
    .rx_valid (tap_valid),
    .rx_data  (tap_data)
  );

  // Core side: configuration, last tap and status counters
  logic [26:0] core_config;
  logic [41:0] core_tap;
  int unsigned config_takes = 0;
  int unsigned tap_takes = 0;
  logic [15:0] core_overrun;
  logic [15:0] core_overflow;
  logic [15:0] core_codewords;
  logic [15:0] core_applied;
  bit          bump_overrun = 1'b0;
  bit          bump_overflow = 1'b0;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_config    <= 27'd0;
      core_overrun   <= 16'd0;
      core_overflow  <= 16'd0;
      core_codewords <= 16'd0;
      core_applied   <= 16'd0;
    end else begin
      if (cfg_valid) begin
        core_config  <= cfg_data;
        core_applied <= core_applied + 16'd1;
      end
      if (bump_overrun) begin
        core_overrun <= core_overrun + 16'd1;
      end
      if (bump_overflow) begin
        core_overflow <= core_overflow + 16'd1;
      end
      core_codewords <= core_codewords + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && cfg_valid) begin
      config_takes <= config_takes + 1;
    end
    if (core_reset_n && tap_valid) begin
      core_tap  <= tap_data;
      tap_takes <= tap_takes + 1;
    end
  end

  mdet_cdc_handshake #(.WIDTH(66)) u_status_cdc (
    .tx_clk   (core_clk),
    .tx_rst_n (core_reset_n),
    .tx_start (1'b1),
    .tx_data  ({core_config[26], 1'b0, core_applied, core_overrun, core_overflow, core_codewords}),
    .tx_ready (),
    .tx_done  (),
    .rx_clk   (hclk),
    .rx_rst_n (hresetn),
    .rx_valid (status_valid),
    .rx_data  (status_data)
  );

  // Clocks: core_clk 13.333 ns, hclk 20 ns with a random phase
  realtime hclk_phase = 0ns;
  initial begin
    #1ps;
    #(hclk_phase);
    forever #10ns hclk = ~hclk;
  end

  always #6.6665ns core_clk = ~core_clk;

  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned seed = 1;

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: read %08h, expected %08h at %0t", what, actual, expected, $realtime);
    end
  endtask

  // Drive just after a rising edge, sample at the falling edge
  task automatic align();
    @(posedge hclk);
    #1ps;
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
    #1ps;
  endtask

  // AHB-Lite single transfers, address phase then data phase
  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = size;
    align();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = data;
    align();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    align();
    hsel   = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    data = hrdata;
    align();
  endtask

  task automatic read_expect(string what, logic [11:0] address, logic [31:0] expected,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    expect_equal(what, data & mask, expected);
  endtask

  // Write then read in back-to-back pipelined transfers
  task automatic write_read_back(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    align();
    hwdata = data;
    hwrite = 1'b0;
    align();
    hsel   = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    expect_equal($sformatf("read after write of %03h", address), hrdata, expected);
    align();
  endtask

  // Poll a register field until it matches, with a limit
  task automatic wait_field(string what, logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_read(address, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    errors++;
    $display("ERROR %s: %03h never matched %08h under mask %08h (last %08h)", what, address, value, mask, data);
  endtask

  // Assert at any time, release just after a rising edge
  task automatic pulse_hresetn(realtime length);
    #($urandom_range(0, 19999) * 1ps);
    hresetn = 1'b0;
    #(length);
    align();
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic bump(bit overflow);
    @(negedge core_clk);
    if (overflow) bump_overflow = 1'b1;
    else bump_overrun = 1'b1;
    @(negedge core_clk);
    bump_overflow = 1'b0;
    bump_overrun  = 1'b0;
    align();
  endtask

  // Reset values and plain access
  task automatic test_registers();
    logic [31:0] data;
    $display("registers: reset values, read and write");
    read_expect("ID", ID, 32'h4D44_0100);
    read_expect("CTRL reset", CTRL, 32'd0);
    read_expect("CONFIG reset", CONFIG, 32'd0);
    read_expect("EVENTS reset", EVENTS, 32'd0);
    read_expect("IRQ_ENABLE reset", IRQ_ENABLE, 32'd0);
    read_expect("TAP_INDEX reset", TAP_INDEX, 32'd0);
    read_expect("TAP_RE reset", TAP_RE, 32'd0);
    read_expect("TAP_IM reset", TAP_IM, 32'd0);
    expect_equal("hreadyout", {31'd0, hreadyout}, 32'd1);
    expect_equal("hresp", {31'd0, hresp}, 32'd0);

    ahb_write(CONFIG, 32'hFFFF_FFFF);
    read_expect("CONFIG mask", CONFIG, 32'h03FF_FFFF);
    ahb_write(TAP_INDEX, 32'hFFFF_FFFF);
    read_expect("TAP_INDEX mask", TAP_INDEX, 32'h0000_003F);
    ahb_write(TAP_RE, 32'hFFFF_FFFF);
    read_expect("TAP_RE mask", TAP_RE, 32'h0003_FFFF);
    ahb_write(TAP_IM, 32'h1234_5678);
    read_expect("TAP_IM value", TAP_IM, 32'h0000_5678);
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFF8);
    read_expect("IRQ_ENABLE mask", IRQ_ENABLE, 32'd0);
    ahb_write(ID, 32'd0);
    read_expect("ID read-only", ID, 32'h4D44_0100);
    ahb_write(OVERRUN_COUNT, 32'hFFFF);
    read_expect("OVERRUN_COUNT read-only", OVERRUN_COUNT, 32'd0);
    read_expect("unmapped 0x030", 12'h030, 32'd0);
    read_expect("unmapped 0xFFC", 12'hFFC, 32'd0);
    ahb_write(12'h030, 32'hFFFF_FFFF);
    read_expect("unmapped write", 12'h030, 32'd0);

    // Byte and unaligned writes are ignored
    ahb_write(CONFIG, 32'h0000_0055, 3'b000);
    read_expect("byte write ignored", CONFIG, 32'h03FF_FFFF);
    ahb_write(CONFIG | 12'h002, 32'h0000_0055);
    read_expect("unaligned write ignored", CONFIG, 32'h03FF_FFFF);

    write_read_back(CONFIG, 32'h0123_4567, 32'h0123_4567);
    write_read_back(TAP_RE, 32'h0002_AAAA, 32'h0002_AAAA);
  endtask

  // Configuration and tap transfers
  task automatic test_apply();
    logic [31:0] data;
    int unsigned takes;
    $display("apply: configuration and tap transfers");
    takes = config_takes;
    ahb_write(CONFIG, 32'h02AB_CDEF);
    ahb_write(CTRL, 32'h0000_0003);
    ahb_read(CTRL, data);
    expect_equal("CTRL.APPLY busy", data & 32'h3, 32'h3);
    wait_field("APPLY done", CTRL, 32'h2, 32'h0);
    expect_equal("configuration at the core", {5'd0, core_config}, {5'd0, 1'b1, 26'h2AB_CDEF});
    expect_equal("one configuration transfer", config_takes - takes, 1);
    read_expect("EVENTS.APPLIED", EVENTS, 32'h4);
    expect_equal("irq masked", {31'd0, irq}, 32'd0);
    ahb_write(IRQ_ENABLE, 32'h4);
    wait_hclk(2);
    expect_equal("irq raised", {31'd0, irq}, 32'd1);
    ahb_write(EVENTS, 32'h3);
    read_expect("W1C of other bits", EVENTS, 32'h4);
    ahb_write(EVENTS, 32'h4);
    read_expect("W1C of APPLIED", EVENTS, 32'h0);
    wait_hclk(2);
    expect_equal("irq cleared", {31'd0, irq}, 32'd0);

    // STATUS shows the configuration as soon as APPLY reads 0
    ahb_write(CONFIG, 32'h0000_0055);
    ahb_write(CTRL, 32'h0000_0002);
    wait_field("disabling APPLY done", CTRL, 32'h2, 32'h0);
    read_expect("CORE_ENABLED 0 right after APPLY", STATUS, 32'h0, 32'hFFFF);
    ahb_write(CTRL, 32'h0000_0003);
    wait_field("enabling APPLY done", CTRL, 32'h2, 32'h0);
    read_expect("CORE_ENABLED 1 right after APPLY", STATUS, 32'h2, 32'hFFFF);

    // Tap write
    takes = tap_takes;
    ahb_write(TAP_INDEX, 32'h2B);
    ahb_write(TAP_RE, 32'h3_1234);
    ahb_write(TAP_IM, 32'h0_ABCD);
    ahb_write(CTRL, 32'h0000_0005);
    wait_field("TAP_WRITE done", CTRL, 32'h4, 32'h0);
    expect_equal("tap at the core, index", {26'd0, core_tap[41:36]}, 32'h2B);
    expect_equal("tap at the core, real", {14'd0, core_tap[35:18]}, 32'h3_1234);
    expect_equal("tap at the core, imaginary", {14'd0, core_tap[17:0]}, 32'h0_ABCD);
    expect_equal("one tap transfer", tap_takes - takes, 1);
    read_expect("CTRL.ENABLE kept", CTRL, 32'h1);

    // A second APPLY while one is pending is ignored
    takes = config_takes;
    ahb_write(CONFIG, 32'h0000_0011);
    ahb_write(CTRL, 32'h0000_0003);
    ahb_write(CTRL, 32'h0000_0002);
    wait_field("APPLY done", CTRL, 32'h2, 32'h0);
    expect_equal("the first of two APPLY", {5'd0, core_config}, {5'd0, 1'b1, 26'h11});
    expect_equal("one transfer for two APPLY", config_takes - takes, 1);
    read_expect("ENABLE from the second write", CTRL, 32'h0);
    ahb_write(EVENTS, 32'h7);
  endtask

  // Status, counters and events
  task automatic test_status();
    logic [31:0] data;
    $display("status: counters and events");
    ahb_write(IRQ_ENABLE, 32'h3);
    wait_hclk(20);
    read_expect("no events before counts change", EVENTS, 32'd0);
    bump(1'b0);
    wait_field("OVERRUN event", EVENTS, 32'h1, 32'h1);
    wait_field("OVERRUN_COUNT", OVERRUN_COUNT, 32'hFFFF_FFFF, 32'd1);
    expect_equal("irq on OVERRUN", {31'd0, irq}, 32'd1);
    bump(1'b1);
    bump(1'b1);
    wait_field("OVERFLOW_COUNT", OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'd2);
    read_expect("OVERRUN and OVERFLOW events", EVENTS, 32'h3);
    ahb_write(EVENTS, 32'h3);
    read_expect("events cleared", EVENTS, 32'h0);
    ahb_read(CODEWORD_COUNT, data);
    checks++;
    if (data[31:16] != 0 || data == 0) begin
      errors++;
      $display("ERROR CODEWORD_COUNT %08h", data);
    end
    ahb_write(IRQ_ENABLE, 32'h0);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] data;
    int unsigned takes;
    $display("resets: each alone at its minimum length");

    // core_rst_n alone: the bus side keeps answering
    ahb_write(CONFIG, 32'h0000_0033);
    fork
      pulse_core_reset(RESET_MIN);
      begin
        wait_hclk(3);
        ahb_read(STATUS, data);
        expect_equal("CORE_IN_RESET during core reset", data & 32'h1, 32'h1);
        read_expect("counts read 0 during core reset", OVERFLOW_COUNT, 32'd0);
        read_expect("CONFIG kept during core reset", CONFIG, 32'h33);
      end
    join
    align();
    read_expect("access right after core reset", CONFIG, 32'h33);
    wait_field("core leaves reset", STATUS, 32'h1, 32'h0);
    expect_equal("core configuration after core reset", {5'd0, core_config}, 32'd0);
    read_expect("no events from a core reset", EVENTS, 32'd0);

    // hresetn alone: the core keeps its configuration and counts
    bump(1'b0);
    wait_field("OVERRUN_COUNT before hresetn", OVERRUN_COUNT, 32'hFFFF_FFFF, 32'd1);
    ahb_write(CONFIG, 32'h0000_0044);
    ahb_write(CTRL, 32'h3);
    wait_field("APPLY done", CTRL, 32'h2, 32'h0);
    pulse_hresetn(RESET_MIN);
    ahb_write(TAP_RE, 32'h1_5555);
    read_expect("write in the first cycle after hresetn", TAP_RE, 32'h1_5555);
    read_expect("CONFIG reset by hresetn", CONFIG, 32'd0);
    expect_equal("core configuration kept over hresetn", {5'd0, core_config}, {5'd0, 1'b1, 26'h44});
    wait_field("status after hresetn", STATUS, 32'h2, 32'h2);
    read_expect("OVERRUN_COUNT after hresetn", OVERRUN_COUNT, 32'd1);
    read_expect("no events from the first status after hresetn", EVENTS, 32'd0);
    ahb_write(EVENTS, 32'h7);
  endtask

  // Resets placed in each cycle of an APPLY handshake
  task automatic test_apply_resets();
    logic [31:0] data;
    logic [26:0] previous;
    logic [26:0] sent;
    $display("apply resets: each reset in each cycle of a transfer");
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 24; offset++) begin
        previous = core_config;
        sent   = {1'b1, 6'(offset), 4'(which), 16'($urandom)};
        ahb_write(CONFIG, {6'd0, sent[25:0]});
        hsel   = 1'b1;
        haddr  = CTRL;
        htrans = 2'b10;
        hwrite = 1'b1;
        align();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h3;

        // Step through the transfer in half core_clk periods
        #(offset * 6.6665ns + $urandom_range(0, 999) * 1ps);
        fork
          if (which != 1) pulse_hresetn(RESET_MIN);
          if (which != 0) pulse_core_reset(RESET_MIN);
        join
        align();
        ahb_read(ID, data);
        expect_equal("access after the reset", data, 32'h4D44_0100);
        wait_field("no hung transfer", CTRL, 32'h2, 32'h0);
        wait_field("core out of reset", STATUS, 32'h1, 32'h0);
        wait_hclk(8);
        checks++;
        case (which)
          0: if (core_config != previous && core_config != sent) begin
               errors++;
               $display("ERROR hresetn at %0d: core has %07h, neither %07h nor %07h", offset, core_config,
                        previous, sent);
             end
          default: if (core_config != 27'd0 && core_config != sent) begin
               errors++;
               $display("ERROR reset %0d at %0d: core has %07h, neither 0 nor %07h", which, offset,
                        core_config, sent);
             end
        endcase

        // The next transfer must go through
        ahb_write(CONFIG, 32'h0000_0077);
        ahb_write(CTRL, 32'h3);
        wait_field("APPLY after the reset", CTRL, 32'h2, 32'h0);
        expect_equal("configuration after the reset", {5'd0, core_config}, {5'd0, 1'b1, 26'h77});
        read_expect("STATUS after the reset", STATUS, 32'h2, 32'hFFFF);
        ahb_write(EVENTS, 32'h7);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase = $urandom_range(0, 19999) * 1ps;
    $display("regs_tb: seed %0d, hclk phase %0t", seed, hclk_phase);

    // Both resets together from the start
    #(RESET_MIN + 13ns);
    core_rst_n = 1'b1;
    align();
    hresetn = 1'b1;
    wait_field("core out of reset", STATUS, 32'h1, 32'h0);

    test_registers();
    test_apply();
    test_status();
    test_resets();
    test_apply_resets();

    $display("regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("ERROR watchdog");
    $display("RESULT FAIL");
    $finish;
  end

endmodule
