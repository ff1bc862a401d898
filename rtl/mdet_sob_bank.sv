// Soft-output buffer macro and capture register

module mdet_sob_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
`ifdef MDET_SRAM_WORDS
  input  logic [8:0]  addr,
`else
  input  logic [7:0]  addr,
`endif
  input  logic [29:0] wdata,
  output logic [29:0] term
);

  logic [31:0] rdata;
  logic        macro_clk;
  logic        capture_enable;
  logic        select;
  logic        capture_clk;
  logic [29:0] captured;

  // Clock the macro only in cycles that access it
  // The macro's clock power is the same for every edge, selected or not, and
  // a bank is selected in about one cycle of a hundred on the workload.
  mdet_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

`ifdef MDET_SRAM_WORDS
  mdet_sram_512x32 u_sram (
`else
  mdet_sram_256x32 u_sram (
`endif
    .clk   (macro_clk),
    .cs    (cs),
    .we    (we),
    .addr  (addr),
    .wdata ({2'b00, wdata}),
    .rdata (rdata)
  );

  // Track a read through capture and bus select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      select         <= 1'b0;
    end else begin
      capture_enable <= cs & ~we;
      select         <= capture_enable;
    end
  end

  // Capture read data at the edge after the read
  mdet_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= rdata[29:0];
  end

  // Drive the AND-OR read bus
  assign term = select ? captured : 30'd0;

endmodule
