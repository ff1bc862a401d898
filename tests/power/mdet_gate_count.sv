// Clock gate enable counter

module mdet_gate_count (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      loads <= loads + 1;
  end

  final
    $display("GATE %m %0d %0d", loads, cycles);

endmodule

bind mdet_clock_gate mdet_gate_count u_count (
  .clk    (clk),
  .enable (enable)
);
