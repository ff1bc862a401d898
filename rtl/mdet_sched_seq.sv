// Slot read sequence

module mdet_sched_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [4:0] base,
  input  logic [2:0] early,
  output logic       valid,
  output logic       first,
  output logic       last,
  output logic [4:0] step,
  output logic       antenna,
  output logic [4:0] entry,
  output logic       zero
);

  logic [4:0] base_held;
  logic [2:0] early_held;
  logic [3:0] tap;
  logic [3:0] next_tap;
  logic [4:0] next_limit;

  // step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
    end else if (last) begin
      valid <= 1'b0;
    end
  end

  assign first = valid && step == 5'd0;
  assign last = valid && step == 5'd23;
  assign next_tap = (tap == 4'd11) ? 4'd0 : tap + 4'd1;

  // samples before sample 0 read as zero
  assign next_limit = {1'b0, early_held, 1'b1};

  always_ff @(posedge clk) begin
    if (start) begin
      base_held <= base;
      early_held <= early;
      step <= 5'd0;
      tap <= 4'd0;
      antenna <= 1'b0;
      entry <= base;
      zero <= 1'b0;
    end else if (valid) begin
      step <= step + 5'd1;
      tap <= next_tap;
      zero <= early_held != 3'd6 && {1'b0, next_tap} > next_limit;
      if (tap == 4'd11) begin
        antenna <= 1'b1;
        entry <= base_held;
      end else begin
        entry <= (entry == 5'd0) ? 5'd19 : entry - 5'd1;
      end
    end
  end

endmodule
