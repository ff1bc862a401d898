// LLR word log

module mdet_llr_log (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        llr_valid,
  input logic        llr_ready,
  input logic        llr_last,
  input logic [29:0] llr_data
);

  longint cycles = 0;
  int     words  = 0;

  always @(posedge core_clk)
    cycles <= cycles + 1;

  // Sample as the testbench does, at the falling edge
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      $display("LLR %0d %0d %08x %0d", words, llr_last, llr_data, cycles);
      words++;
    end
  end

  final
    $display("LLR WORDS %0d", words);

endmodule

// Attach to the testbench ports without changing it
bind mdet_tb mdet_llr_log u_llr_log (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .llr_valid  (llr_valid),
  .llr_ready  (llr_ready),
  .llr_last   (llr_last),
  .llr_data   (llr_data)
);
