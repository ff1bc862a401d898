// SRAM macro model, sky130 1RW+1R 512x32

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

  logic [31:0] memory [512];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // Register port 0 inputs
  always_ff @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Write or read port 0 at the falling edge
  always_ff @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          memory[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  // Register port 1 inputs
  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Read port 1 at the falling edge
  always_ff @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= memory[addr1_q];
    end
  end

endmodule
