// QR refresh unit and banks

module mdet_qr (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       dp_start,

  // snapshot of the channel estimate, Q2.13
  input  logic                       snapshot_valid,
  input  logic                       snapshot_bank,
  input  logic [7:0][15:0]           snapshot_h,

  // [bank][order][field]: q_a re, q_a im, q_b re, q_b im, r11, r12 re, r12 im, r22 re, r22 im, 1/r11
  output logic [1:0][1:0][9:0][15:0] bank_data,
  output logic                       busy,
  output logic                       write_bank
);

  localparam int ORDER_START = 24;
  localparam int ORDER_LENGTH = 37;
  localparam int LAST_STEP = ORDER_START + 2 * ORDER_LENGTH + 2;
  localparam int REFRESH_LIMIT = 360;

  // operand codes
  localparam logic [3:0] A_CROSS_RE = 4'd8;
  localparam logic [3:0] A_MANTISSA = 4'd12;
  localparam logic [3:0] A_SQUARE = 4'd13;
  localparam logic [3:0] A_STEP = 4'd14;
  localparam logic [3:0] A_ROOT = 4'd15;
  localparam logic [3:0] B_ROOT = 4'd8;
  localparam logic [3:0] B_ONE = 4'd9;
  localparam logic [3:0] B_MANTISSA = 4'd10;

  // destination codes
  localparam logic [4:0] D_NONE = 5'd0;
  localparam logic [4:0] D_NORM = 5'd1;
  localparam logic [4:0] D_CROSS = 5'd3;
  localparam logic [4:0] D_SQUARE = 5'd7;
  localparam logic [4:0] D_STEP = 5'd8;
  localparam logic [4:0] D_ROOT = 5'd9;
  localparam logic [4:0] D_BANK = 5'd16;

  // reciprocal square root seeds, Q2.14, by the top four mantissa bits
  function automatic logic [15:0] seed(input logic [3:0] index);
    case (index)
      4'd4:    return 16'd30894;
      4'd5:    return 16'd27945;
      4'd6:    return 16'd25705;
      4'd7:    return 16'd23930;
      4'd8:    return 16'd22479;
      4'd9:    return 16'd21263;
      4'd10:   return 16'd20225;
      4'd11:   return 16'd19326;
      4'd12:   return 16'd18536;
      4'd13:   return 16'd17837;
      4'd14:   return 16'd17211;
      default: return 16'd16646;
    endcase
  endfunction

  // exact QR of the identity
  function automatic logic [15:0] identity_field(input int order, input int field);
    case (field)
      0:       return order == 0 ? 16'd16384 : 16'd0;
      2:       return order == 0 ? 16'd0 : 16'd16384;
      4:       return 16'd4096;
      7:       return order == 0 ? 16'd4096 : 16'hf000;
      9:       return 16'd256;
      default: return 16'd0;
    endcase
  endfunction

  // step counter
  logic [6:0] step;
  logic [7:0][15:0] h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (dp_start) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (snapshot_valid) begin
      busy <= 1'b1;
      step <= 7'd0;
    end else if (busy) begin
      step <= step + 7'd1;
      if (step == 7'(LAST_STEP))
        busy <= 1'b0;
    end
  end

  // snapshot, clocked only when a refresh starts
  logic snapshot_clk;

  mdet_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_valid),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    h <= snapshot_h;
    write_bank <= snapshot_bank;
  end

  // program: products of the norms, cross term and determinant, then each ordering
  logic       issue;
  logic [3:0] a_select;
  logic [3:0] b_select;
  logic       negate;
  logic       first;
  logic [4:0] destination;
  logic       order;
  logic [5:0] local_step;
  logic       normalize_exponent;
  logic       normalize_mantissa;
  logic       load_seed;

  always_comb begin
    issue = 1'b0;
    a_select = 4'd0;
    b_select = 4'd0;
    negate = 1'b0;
    first = 1'b0;
    destination = D_NONE;
    normalize_exponent = 1'b0;
    normalize_mantissa = 1'b0;
    load_seed = 1'b0;
    order = step >= 7'(ORDER_START + ORDER_LENGTH);
    local_step = order ? 6'(step - 7'(ORDER_START + ORDER_LENGTH)) : 6'(step - 7'(ORDER_START));

    if (busy && step < 7'(ORDER_START)) begin
      issue = 1'b1;
      first = step[1:0] == 2'd0;
      case (step[4:2])
        3'd0, 3'd1: begin
          a_select = {1'b0, step[2], step[1:0]};
          b_select = {1'b0, step[2], step[1:0]};
        end
        3'd2: begin
          a_select = {2'b00, step[1:0]};
          b_select = {2'b01, step[1:0]};
        end
        3'd3: begin
          a_select = {2'b00, step[1:0]};
          b_select = {2'b01, step[1], ~step[0]};
          negate = step[0];
        end
        3'd4: begin
          a_select = {2'b00, step[1:0]};
          b_select = {2'b01, ~step[1], step[0]};
          negate = step[1] ^ step[0];
        end
        default: begin
          a_select = {2'b00, step[1:0]};
          b_select = {2'b01, ~step[1], ~step[0]};
          negate = step[1];
        end
      endcase
      if (step[1:0] == 2'd3)
        destination = D_NORM + 5'(step[4:2]);
    end else if (busy && step < 7'(ORDER_START + 2 * ORDER_LENGTH)) begin
      case (local_step)
        6'd0:  normalize_exponent = 1'b1;
        6'd1:  normalize_mantissa = 1'b1;
        6'd2:  load_seed = 1'b1;
        6'd3, 6'd15: begin
          issue = 1'b1;
          a_select = A_ROOT;
          b_select = B_ROOT;
          destination = D_SQUARE;
        end
        6'd7, 6'd19: begin
          issue = 1'b1;
          a_select = A_SQUARE;
          b_select = B_MANTISSA;
          destination = D_STEP;
        end
        6'd11, 6'd23: begin
          issue = 1'b1;
          a_select = A_STEP;
          b_select = B_ROOT;
          destination = D_ROOT;
        end
        6'd27, 6'd28, 6'd29, 6'd30: begin
          issue = 1'b1;
          a_select = {1'b0, order, 2'(local_step - 6'd27)};
          b_select = B_ROOT;
          destination = D_BANK + 5'(local_step - 6'd27);
        end
        6'd31: begin
          issue = 1'b1;
          a_select = A_MANTISSA;
          b_select = B_ROOT;
          destination = D_BANK + 5'd4;
        end
        6'd32, 6'd33, 6'd34, 6'd35: begin
          issue = 1'b1;
          a_select = A_CROSS_RE + 4'(local_step - 6'd32);
          b_select = B_ROOT;
          negate = order && local_step != 6'd32;
          destination = D_BANK + 5'(local_step - 6'd27);
        end
        6'd36: begin
          issue = 1'b1;
          a_select = A_ROOT;
          b_select = B_ONE;
          destination = D_BANK + 5'd9;
        end
        default: ;
      endcase
    end
    first = first || (issue && step >= 7'(ORDER_START));
  end

  // working registers
  logic [32:0]        norm [2];
  logic signed [19:0] mixed_term [4];
  logic signed [5:0]  exponent [2];
  logic [15:0]        mantissa;
  logic [18:0]        square;
  logic signed [17:0] newton_step;
  logic [15:0]        root;

  // operands
  logic signed [19:0] a_operand;
  logic signed [17:0] b_operand;

  always_comb begin
    case (a_select)
      4'd8, 4'd9, 4'd10, 4'd11: a_operand = mixed_term[a_select[1:0]];
      A_MANTISSA:               a_operand = 20'(mantissa);
      A_SQUARE:                 a_operand = 20'(square);
      A_STEP:                   a_operand = 20'(newton_step);
      A_ROOT:                   a_operand = 20'(root);
      default:                  a_operand = 20'($signed(h[a_select[2:0]]));
    endcase
    case (b_select)
      B_ROOT:     b_operand = 18'(root);
      B_ONE:      b_operand = 18'sd1;
      B_MANTISSA: b_operand = 18'(mantissa);
      default:    b_operand = 18'($signed(h[b_select[2:0]]));
    endcase
  end

  logic signed [37:0] product;

  mdet_det_mult #(
    .A_WIDTH (20),
    .B_WIDTH (18)
  ) u_mult (
    .clk     (clk),
    .a       (a_operand),
    .b       (b_operand),
    .product (product)
  );

  // control one to three stages behind the issue
  logic [2:0]       pipe_valid;
  logic [1:0]       pipe_negate;
  logic [1:0]       pipe_first;
  logic [2:0][4:0]  pipe_destination;
  logic [2:0]       pipe_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pipe_valid <= 3'b000;
    else if (dp_start)
      pipe_valid <= 3'b000;
    else
      pipe_valid <= {pipe_valid[1:0], issue};
  end

  always_ff @(posedge clk) begin
    pipe_negate <= {pipe_negate[0], negate};
    pipe_first <= {pipe_first[0], first};
    pipe_destination <= {pipe_destination[1:0], destination};
    pipe_order <= {pipe_order[1:0], order};
  end

  // accumulate
  logic signed [39:0] acc;
  logic signed [39:0] acc_base;

  assign acc_base = pipe_first[1] ? 40'sd0 : acc;

  logic acc_clk;

  mdet_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (pipe_valid[1]),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk)
    acc <= pipe_negate[1] ? acc_base - 40'(product) : acc_base + 40'(product);

  // write back with scaling and saturation
  logic [4:0]         write_destination;
  logic               write_order;
  logic [3:0]         write_field;
  logic signed [6:0]  write_shift;
  logic signed [49:0] shifted;
  logic [15:0]        write_value;
  logic               write_enable;
  logic signed [5:0]  write_exponent;

  assign write_destination = pipe_destination[2];
  assign write_order = pipe_order[2];
  assign write_field = 4'(write_destination - D_BANK);
  assign write_enable = pipe_valid[2] && write_destination >= D_BANK;
  assign write_exponent = exponent[write_order];

  always_comb begin
    case (write_field)
      4'd4:    write_shift = 7'sd18 - 7'(write_exponent);
      4'd9:    write_shift = 7'sd6 + 7'(write_exponent);
      4'd0, 4'd1, 4'd2, 4'd3:
               write_shift = 7'sd13 + 7'(write_exponent);
      default: write_shift = 7'sd15 + 7'(write_exponent);
    endcase
    if (write_shift < 0)
      shifted = 50'(acc) <<< 7'(-write_shift);
    else
      shifted = 50'(acc) >>> write_shift;
    case (write_field)
      4'd4:    write_value = (shifted > 50'sd32767) ? 16'd32767 : (shifted < 0) ? 16'd0 : shifted[15:0];
      4'd9:    write_value = (shifted > 50'sd4095) ? 16'd4095 : (shifted < 0) ? 16'd0 : shifted[15:0];
      default: write_value = (shifted > 50'sd32767) ? 16'h7fff : (shifted < -50'sd32768) ? 16'h8000 : shifted[15:0];
    endcase
  end

  // working registers, each clocked only when the program writes it
  logic [19:0] mixed_value;

  assign mixed_value = (acc > 40'sd4294967295) ? 20'sh7ffff
                     : (acc < -40'sd4294967296) ? 20'sh80000
                     : 20'(acc >>> 13);

  for (genvar index = 0; index < 2; index++) begin : g_norm
    logic        norm_clk;
    logic [32:0] value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_valid[2] && write_destination == D_NORM + 5'(index)),
      .test_enable (scan_en),
      .gclk        (norm_clk)
    );

    always_ff @(posedge norm_clk)
      value <= acc[32:0];

    assign norm[index] = value;
  end

  for (genvar index = 0; index < 4; index++) begin : g_mixed
    logic               mixed_clk;
    logic signed [19:0] value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_valid[2] && write_destination == D_CROSS + 5'(index)),
      .test_enable (scan_en),
      .gclk        (mixed_clk)
    );

    always_ff @(posedge mixed_clk)
      value <= mixed_value;

    assign mixed_term[index] = value;
  end

  logic square_clk;
  logic step_clk;
  logic root_clk;

  mdet_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (pipe_valid[2] && write_destination == D_SQUARE),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  mdet_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (pipe_valid[2] && write_destination == D_STEP),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  mdet_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (load_seed || (pipe_valid[2] && write_destination == D_ROOT)),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  always_ff @(posedge square_clk)
    square <= acc[32:14];

  always_ff @(posedge step_clk)
    newton_step <= 18'sd49152 - 18'(acc >>> 16);

  // the seed wins over a write in the same cycle
  always_ff @(posedge root_clk) begin
    if (load_seed)
      root <= seed(mantissa[15:12]);
    else
      root <= acc[30:15];
  end

  // normalize the norm to a mantissa in [1/4, 1) and an exponent
  logic [32:0]        norm_selected;
  logic [5:0]         leading;
  logic signed [5:0]  mantissa_shift;

  assign norm_selected = (norm[order] == 33'd0) ? 33'd1 : norm[order];

  always_comb begin
    leading = 6'd0;
    for (int position = 0; position < 33; position++)
      if (norm_selected[position])
        leading = 6'(position);
  end

  assign mantissa_shift = 6'sd10 + 2 * exponent[order];

  logic mantissa_clk;

  for (genvar index = 0; index < 2; index++) begin : g_exponent
    logic              exponent_clk;
    logic signed [5:0] value;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (normalize_exponent && order == 1'(index)),
      .test_enable (scan_en),
      .gclk        (exponent_clk)
    );

    always_ff @(posedge exponent_clk)
      value <= 6'(($signed({1'b0, leading}) - 7'sd24) >>> 1);

    assign exponent[index] = value;
  end

  mdet_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (normalize_mantissa),
    .test_enable (scan_en),
    .gclk        (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk)
    mantissa <= (mantissa_shift < 0) ? 16'(norm_selected << 6'(-mantissa_shift))
                                     : 16'(norm_selected >> mantissa_shift);

  // banks, each behind its own clock gate
  logic [1:0] bank_clock;
  logic [1:0] bank_enable;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = dp_start || (write_enable && write_bank == 1'(bank));

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (scan_en),
      .gclk        (bank_clock[bank])
    );

    logic [1:0][9:0][15:0] contents;

    for (genvar bank_order = 0; bank_order < 2; bank_order++) begin : g_order
      for (genvar field = 0; field < 10; field++) begin : g_field
        always_ff @(posedge bank_clock[bank]) begin
          if (dp_start)
            contents[bank_order][field] <= identity_field(bank_order, field);
          else if (write_enable && write_bank == 1'(bank) && write_order == 1'(bank_order)
                   && write_field == 4'(field))
            contents[bank_order][field] <= write_value;
        end
      end
    end

    assign bank_data[bank] = contents;
  end

  // a refresh never starts before the last one ended, and ends within the limit
  always_ff @(posedge clk)
    if (rst_n && snapshot_valid && !dp_start)
      assert (!busy);

  always_ff @(posedge clk)
    if (rst_n && busy)
      assert (int'(step) <= LAST_STEP && LAST_STEP < REFRESH_LIMIT);

endmodule
