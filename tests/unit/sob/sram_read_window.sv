// SRAM macro models with a short read window

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam int FORGET_NS = 1;
  localparam int READ_NS = 3;

  logic [31:0] memory [256];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  // Register port 0 inputs
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Write port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
        end
      end
    end
  end

  // Drive port 0 read data for one window
  // The word turns unknown 1 ns after every rising edge, selected or not, as in the PDK's own
  // model, so that read data used after the macro's next edge shows as X.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      dout0 <= #(FORGET_NS) 32'hxxxx_xxxx;
    end else if (!csb0_q && web0_q) begin
      dout0 <= #(READ_NS) memory[addr0_q];
    end
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Drive port 1 read data for one window
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      dout1 <= #(FORGET_NS) 32'hxxxx_xxxx;
    end else if (!csb1_q) begin
      dout1 <= #(READ_NS) memory[addr1_q];
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam int FORGET_NS = 1;
  localparam int READ_NS = 3;

  logic [31:0] memory [512];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // Register port 0 inputs
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Write port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
        end
      end
    end
  end

  // Drive port 0 read data for one window
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      dout0 <= #(FORGET_NS) 32'hxxxx_xxxx;
    end else if (!csb0_q && web0_q) begin
      dout0 <= #(READ_NS) memory[addr0_q];
    end
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Drive port 1 read data for one window
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      dout1 <= #(FORGET_NS) 32'hxxxx_xxxx;
    end else if (!csb1_q) begin
      dout1 <= #(READ_NS) memory[addr1_q];
    end
  end

endmodule
