// Interrupt gap test

`timescale 1ns / 1ps

module irq_gap_tb;

  localparam logic [11:0] ADDR_EVENTS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        core_alive = 1'b1;
  logic        cfg_start;
  logic [26:0] cfg_data;
  logic        tap_start;
  logic [41:0] tap_data;
  logic        status_valid = 1'b0;
  logic [65:0] status_data = '0;

  mdet_regs dut (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .core_alive   (core_alive),
    .cfg_start    (cfg_start),
    .cfg_data     (cfg_data),
    .cfg_ready    (1'b1),
    .cfg_done     (1'b0),
    .tap_start    (tap_start),
    .tap_data     (tap_data),
    .tap_ready    (1'b1),
    .status_valid (status_valid),
    .status_data  (status_data)
  );

  always #10ns hclk = ~hclk;

  // Count rising edges of irq
  int unsigned edges = 0;
  logic        irq_last = 1'b0;
  always @(posedge hclk) begin
    if (irq && !irq_last) begin
      edges++;
      $display("irq rises at %0t", $realtime);
    end
    irq_last <= irq;
  end

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
    #1ps;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    wait_hclk(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    wait_hclk(1);
  endtask

  // One status copy with the given overrun and overflow counts
  task automatic send_status(logic [15:0] overruns, logic [15:0] overflows);
    status_data  = {2'b00, 16'd0, overruns, overflows, 16'd0};
    status_valid = 1'b1;
    wait_hclk(1);
    status_valid = 1'b0;
  endtask

  int unsigned errors = 0;

  task automatic expect_edges(string step, int unsigned expected);
    if (edges != expected) begin
      errors++;
      $display("ERROR %s: %0d rising edges of irq, expected %0d", step, edges, expected);
    end else begin
      $display("ok %s: %0d rising edges of irq", step, edges);
    end
  endtask

  initial begin
    wait_hclk(4);
    hresetn = 1'b1;
    wait_hclk(2);

    // Take the first status copy, which sets no event
    send_status(16'd0, 16'd0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h7);
    wait_hclk(4);
    expect_edges("after reset and enable", 0);

    // An overrun event raises irq
    send_status(16'd1, 16'd0);
    wait_hclk(4);
    expect_edges("first event", 1);

    // An overflow event while irq is high gives a new edge
    send_status(16'd1, 16'd1);
    wait_hclk(4);
    expect_edges("second event while irq is high", 2);

    // Clearing the overrun leaves the overflow pending and gives a new edge
    ahb_write(ADDR_EVENTS, 32'h1);
    wait_hclk(4);
    expect_edges("clear of one of two events", 3);
    if (!irq) begin
      errors++;
      $display("ERROR irq is low with the overflow event still pending");
    end

    // Clearing the last event leaves irq low
    ahb_write(ADDR_EVENTS, 32'h2);
    wait_hclk(4);
    expect_edges("clear of the last event", 3);
    if (irq) begin
      errors++;
      $display("ERROR irq is high with no event pending");
    end

    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
