// Equalizer tap store

module mdet_eq_taps (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_valid,
  input  logic [5:0]  load_index,
  input  logic [17:0] load_re,
  input  logic [17:0] load_im,
  input  logic [4:0]  filter_step,
  output logic [35:0] filter_tap0,
  output logic [35:0] filter_tap1,
  input  logic [4:0]  update_read_step,
  output logic [35:0] update_tap0,
  output logic [35:0] update_tap1,
  input  logic        update_write,
  input  logic [4:0]  update_write_step,
  input  logic [35:0] update_data0,
  input  logic [35:0] update_data1
);

  localparam int STEPS = 24;

  logic [35:0] taps0 [STEPS];
  logic [35:0] taps1 [STEPS];
  logic [4:0]  load_step;
  logic        load_legal;
  logic [35:0] write_data0;
  logic [35:0] write_data1;

  // tap address {a, k} to step 12a + k
  assign load_step = load_index[4] ? 5'd12 + {1'b0, load_index[3:0]} : {1'b0, load_index[3:0]};
  assign load_legal = load_valid && load_index[3:0] <= 4'd11;

  assign write_data0 = load_valid ? {load_re, load_im} : update_data0;
  assign write_data1 = load_valid ? {load_re, load_im} : update_data1;

  // taps, one clock gate each
  for (genvar i = 0; i < STEPS; i++) begin : g_tap
    logic        write0;
    logic        write1;
    logic        tap0_clk;
    logic        tap1_clk;
    logic [35:0] value0;
    logic [35:0] value1;

    assign write0 = (update_write && update_write_step == 5'(i)) || (load_legal && !load_index[5] && load_step == 5'(i));
    assign write1 = (update_write && update_write_step == 5'(i)) || (load_legal && load_index[5] && load_step == 5'(i));

    mdet_clock_gate u_gate0 (
      .clk         (clk),
      .enable      (write0),
      .test_enable (scan_en),
      .gclk        (tap0_clk)
    );

    mdet_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (write1),
      .test_enable (scan_en),
      .gclk        (tap1_clk)
    );

    always_ff @(posedge tap0_clk) begin
      value0 <= write_data0;
    end

    always_ff @(posedge tap1_clk) begin
      value1 <= write_data1;
    end

    assign taps0[i] = value0;
    assign taps1[i] = value1;
  end

  // filter and update read ports
  always_ff @(posedge clk) begin
    filter_tap0 <= taps0[filter_step];
    filter_tap1 <= taps1[filter_step];
    update_tap0 <= taps0[update_read_step];
    update_tap1 <= taps1[update_read_step];
  end

endmodule
