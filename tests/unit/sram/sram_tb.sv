// SRAM macro model unit testbench

module sram_tb #(
  parameter int ROWS = 512
);

  localparam int ADDR_BITS = $clog2(ROWS);
  localparam int MAX_REPORTS = 12;

  logic                 clk0 = 1'b0;
  logic                 csb0 = 1'b1;
  logic                 web0 = 1'b1;
  logic [3:0]           wmask0 = 4'h0;
  logic [ADDR_BITS-1:0] addr0 = '0;
  logic [31:0]          din0 = 32'd0;
  logic [31:0]          dout0;
  logic                 clk1 = 1'b0;
  logic                 csb1 = 1'b1;
  logic [ADDR_BITS-1:0] addr1 = '0;
  logic [31:0]          dout1;

  if (ROWS == 512) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk0),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk1),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
    );
  end else if (ROWS == 256) begin : g_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk0),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk1),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
    );
  end else begin : g_rows_check
    $error("ROWS must be 256 or 512");
  end

  // Port 1 runs on its own clock, 2 ns behind port 0
  always #5 clk0 = ~clk0;

  initial begin
    #2;
    forever #5 clk1 = ~clk1;
  end

  int unsigned errors = 0;
  logic [31:0] contents [ROWS];

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR at %0d ns: %s", $time, text);
    end
  endfunction

  // Distinct data for every row in every pass, because an odd multiplier is a bijection
  function automatic logic [31:0] pattern(int row, int pass);
    return (32'(row) + 32'(pass) * 32'd4099) * 32'h9E37_79B1 ^ 32'hA5C3_0F96;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    logic [31:0] result = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        result[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return result;
  endfunction

  // Run one port 0 cycle from just after a falling edge
  // The inputs change 1 ns after the rising edge, so the model must act on the registered values.
  task automatic cycle0(input logic select, input logic write, input int row, input logic [31:0] data,
                        input logic [3:0] mask);
    logic [31:0] previous = dout0;
    logic        reading = select && !write;

    csb0   = !select;
    web0   = !write;
    addr0  = ADDR_BITS'(row);
    din0   = data;
    wmask0 = mask;
    @(posedge clk0);
    #1;
    if (dout0 !== previous) begin
      report($sformatf("port 0 dout changed before the falling edge, row %0d", row));
    end
    csb0   = ~csb0;
    web0   = ~web0;
    addr0  = ~addr0;
    din0   = ~din0;
    wmask0 = ~wmask0;

    @(negedge clk0);
    #1;
    if (select && write) begin
      contents[row] = merge(contents[row], data, mask);
    end
    if (reading && dout0 !== contents[row]) begin
      report($sformatf("port 0 read row %0d gave %08h, expected %08h", row, dout0, contents[row]));
    end
    if (!reading && dout0 !== previous) begin
      report($sformatf("port 0 dout changed from %08h to %08h without a read", previous, dout0));
    end
    csb0 = 1'b1;
  endtask

  // Run one port 1 cycle from just after a falling edge of clk1
  task automatic cycle1(input logic select, input int row);
    logic [31:0] previous = dout1;

    csb1  = !select;
    addr1 = ADDR_BITS'(row);
    @(posedge clk1);
    #1;
    if (dout1 !== previous) begin
      report($sformatf("port 1 dout changed before the falling edge, row %0d", row));
    end
    csb1  = ~csb1;
    addr1 = ~addr1;

    @(negedge clk1);
    #1;
    if (select && dout1 !== contents[row]) begin
      report($sformatf("port 1 read row %0d gave %08h, expected %08h", row, dout1, contents[row]));
    end
    if (!select && dout1 !== previous) begin
      report($sformatf("port 1 dout changed from %08h to %08h without a read", previous, dout1));
    end
    csb1 = 1'b1;
  endtask

  // Compare every row of the array with the written data
  task automatic peek_all(string phase);
    int wrong = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (g_macro.u_macro.memory[row] !== contents[row]) begin
        wrong++;
        report($sformatf("%s: row %0d holds %08h, expected %08h", phase, row,
                         g_macro.u_macro.memory[row], contents[row]));
      end
    end
    $display("sram_tb: %s, %0d of %0d rows hold their data", phase, ROWS - wrong, ROWS);
  endtask

  initial begin
    #(ROWS * 200 * 10);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int errors_before;
    int row;

    $display("sram_tb: %0d rows", ROWS);
    @(negedge clk0);
    #1;

    // Write every row through port 0
    errors_before = errors;
    for (row = 0; row < ROWS; row++) begin
      cycle0(1'b1, 1'b1, row, pattern(row, 0), 4'hf);
    end
    peek_all("write of every row through port 0");

    // Read every row through port 0 back to back
    errors_before = errors;
    for (row = 0; row < ROWS; row++) begin
      cycle0(1'b1, 1'b0, row, pattern(row, 9), 4'h0);
    end
    $display("sram_tb: read back of every row through port 0, %0d errors", errors - errors_before);

    // Read every row through port 1, in reverse order while port 0 reads in order
    errors_before = errors;
    @(negedge clk1);
    #1;
    fork
      for (int port1_row = ROWS - 1; port1_row >= 0; port1_row--) begin
        cycle1(1'b1, port1_row);
      end
      for (int port0_row = 0; port0_row < ROWS; port0_row++) begin
        cycle0(1'b1, 1'b0, port0_row, 32'd0, 4'h0);
      end
    join
    $display("sram_tb: read back of every row through port 1 beside port 0, %0d errors",
             errors - errors_before);

    // Hold dout through idle cycles and writes
    errors_before = errors;
    @(negedge clk0);
    #1;
    cycle0(1'b1, 1'b0, ROWS / 2, 32'd0, 4'h0);
    for (row = 0; row < 8; row++) begin
      cycle0(1'b0, 1'b1, ROWS / 2, ~pattern(row, 5), 4'hf);
      cycle0(1'b0, 1'b0, row, 32'd0, 4'h0);
    end
    cycle0(1'b1, 1'b1, 3, pattern(3, 1), 4'hf);
    cycle0(1'b1, 1'b1, ROWS - 3, pattern(ROWS - 3, 1), 4'hf);
    @(negedge clk1);
    #1;
    cycle1(1'b1, ROWS - 1);
    for (row = 0; row < 6; row++) begin
      cycle1(1'b0, row);
    end
    peek_all("idle cycles with the write enable low");
    $display("sram_tb: dout held through idle cycles and writes, %0d errors", errors - errors_before);

    // Write byte lanes under every mask value
    errors_before = errors;
    @(negedge clk0);
    #1;
    for (row = 0; row < ROWS; row += 7) begin
      cycle0(1'b1, 1'b1, row, pattern(row, 2), 4'(row / 7));
    end
    for (row = ROWS / 2 - 2; row < ROWS / 2 + 2; row++) begin
      cycle0(1'b1, 1'b1, row, pattern(row, 3), 4'(row));
    end
    cycle0(1'b1, 1'b1, ROWS - 1, pattern(ROWS - 1, 3), 4'b0101);
    peek_all("byte-masked writes");
    for (row = 0; row < ROWS; row++) begin
      cycle0(1'b1, 1'b0, row, 32'd0, 4'h0);
    end
    $display("sram_tb: byte-masked writes, %0d errors", errors - errors_before);

    // Rewrite every row downwards, reading each back at once
    errors_before = errors;
    for (row = ROWS - 1; row >= 0; row--) begin
      cycle0(1'b1, 1'b1, row, pattern(row, 4), 4'hf);
      cycle0(1'b1, 1'b0, row, 32'd0, 4'h0);
    end
    peek_all("second write of every row");
    @(negedge clk1);
    #1;
    for (row = 0; row < ROWS; row++) begin
      cycle1(1'b1, row);
    end
    $display("sram_tb: second write and read of every row, %0d errors", errors - errors_before);

    $display("sram_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
