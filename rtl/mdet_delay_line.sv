// Sample delay line

module mdet_delay_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [4:0]  write_entry,
  input  logic [39:0] write_data,
  input  logic        filter_antenna,
  input  logic [4:0]  filter_entry,
  input  logic        filter_zero,
  output logic [19:0] filter_sample,
  input  logic        update_antenna,
  input  logic [4:0]  update_entry,
  input  logic        update_zero,
  output logic [19:0] update_sample
);

  localparam int ENTRIES = 20;

  logic [39:0] entries [ENTRIES];
  logic [39:0] filter_word;
  logic [39:0] update_word;

  // ring entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en && write_entry == 5'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[i] = value;
  end

  // read ports
  assign filter_word = entries[filter_entry];
  assign update_word = entries[update_entry];

  always_ff @(posedge clk) begin
    if (filter_zero) begin
      filter_sample <= 20'd0;
    end else begin
      filter_sample <= filter_antenna ? filter_word[39:20] : filter_word[19:0];
    end
    if (update_zero) begin
      update_sample <= 20'd0;
    end else begin
      update_sample <= update_antenna ? update_word[39:20] : update_word[19:0];
    end
  end

endmodule
