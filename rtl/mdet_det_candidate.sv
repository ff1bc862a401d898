// Candidate of an issue slot

module mdet_det_candidate #(
  parameter int NUM_EVAL = 3,
  parameter int LANE = 0
) (
  input  logic [5:0] cycle,
  input  logic [1:0] mod0,
  input  logic [1:0] mod1,
  output logic       valid,
  output logic       order,
  output logic [2:0] index_re,
  output logic [2:0] index_im
);

  logic [7:0] number;
  logic [7:0] count0;
  logic [7:0] count1;
  logic [7:0] point;
  logic [1:0] enum_mod;

  function automatic logic [7:0] points(input logic [1:0] mod);
    case (mod)
      2'd0:    return 8'd4;
      2'd1:    return 8'd16;
      default: return 8'd64;
    endcase
  endfunction

  // ordering 0 first, then ordering 1
  assign number = 8'(cycle * NUM_EVAL + LANE);
  assign count0 = points(mod0);
  assign count1 = points(mod1);
  assign valid = number < count0 + count1;
  assign order = number >= count1;
  assign point = order ? number - count1 : number;
  assign enum_mod = order ? mod0 : mod1;

  // split the point into axis indices
  always_comb begin
    case (enum_mod)
      2'd0: begin
        index_re = {2'b00, point[1]};
        index_im = {2'b00, point[0]};
      end
      2'd1: begin
        index_re = {1'b0, point[3:2]};
        index_im = {1'b0, point[1:0]};
      end
      default: begin
        index_re = point[5:3];
        index_im = point[2:0];
      end
    endcase
  end

endmodule
