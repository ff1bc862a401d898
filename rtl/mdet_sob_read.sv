// Soft-output buffer reader and output skid buffer

module mdet_sob_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  full,
  output logic        rd_en,
  output logic        rd_buffer,
  output logic [9:0]  rd_addr,
  output logic        drain_done,
  input  logic [29:0] bus_data,
  output logic        llr_valid,
  output logic [29:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic [15:0] codeword_count
);

  logic       buffer;
  logic [9:0] word;
  logic [1:0] credit;
  logic [2:0] in_flight;
  logic [2:0] last_flight;
  logic       pop;
  logic       push;
  logic [1:0] occupancy;
  logic [29:0] data1;
  logic        last1;
  logic        head_load;

  // Issue reads in code-bit order while the skid buffer has room
  assign rd_en      = full[buffer] && (credit != 2'd0);
  assign rd_buffer  = buffer;
  assign rd_addr    = {word[4:0], word[9:5]};
  assign drain_done = rd_en && (word == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= 1'b0;
      word   <= 10'd0;
    end else if (rd_en) begin
      word <= word + 10'd1;
      if (drain_done) begin
        buffer <= ~buffer;
      end
    end
  end

  // Follow each read through port register, macro and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight   <= 3'd0;
      last_flight <= 3'd0;
    end else begin
      in_flight   <= {in_flight[1:0], rd_en};
      last_flight <= {last_flight[1:0], drain_done};
    end
  end

  assign push = in_flight[2];
  assign pop  = llr_valid && llr_ready;

  // Count free skid entries not yet claimed by a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - {1'b0, rd_en} + {1'b0, pop};
    end
  end

  // Two-entry skid buffer, head on the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + {1'b0, push} - {1'b0, pop};
    end
  end

  assign llr_valid = occupancy != 2'd0;

  assign head_load = (occupancy == 2'd0) ? push : pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      llr_data <= (occupancy == 2'd2) ? data1 : bus_data;
    end
    if (push) begin
      data1 <= bus_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_last <= 1'b0;
      last1    <= 1'b0;
    end else begin
      if (head_load) begin
        llr_last <= (occupancy == 2'd2) ? last1 : last_flight[2];
      end
      if (push) begin
        last1 <= last_flight[2];
      end
    end
  end

  // Count codewords sent complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_count <= 16'd0;
    end else if (pop && llr_last) begin
      codeword_count <= codeword_count + 16'd1;
    end
  end

endmodule
