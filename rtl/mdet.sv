// FUMITORY-MDET top level

// Choose the evaluator count of the level
// The build of mdet_e4 defines MDET_NUM_EVAL as 4. Without it the block is the released mdet.
`ifndef MDET_NUM_EVAL
`define MDET_NUM_EVAL 3
`endif

module mdet #(
  parameter int NUM_EVAL = `MDET_NUM_EVAL
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  input  logic [39:0] smp_data,
  output logic        llr_valid,
  output logic [29:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_clock;
  logic        bus_clock;
  logic        core_reset_n;
  logic        bus_reset_n;
  logic        core_alive;

  logic        cfg_start;
  logic [26:0] cfg_send;
  logic        cfg_ready;
  logic        cfg_done;
  logic        cfg_valid;
  logic [26:0] cfg_data;

  logic        tap_start;
  logic [41:0] tap_send;
  logic        tap_ready;
  logic        tap_valid;
  logic [41:0] tap_data;

  logic [65:0] status_send;
  logic        status_valid;
  logic [65:0] status_data;

  logic        z_valid;
  logic [11:0] z0_re;
  logic [11:0] z0_im;
  logic [11:0] z1_re;
  logic [11:0] z1_im;
  logic [15:0] ctx_index;
  logic [1:0]  ctx_mod0;
  logic [1:0]  ctx_mod1;
  logic [4:0]  ctx_det_mu;
  logic [3:0]  ctx_llr_shift;
  logic        dp_start;
  logic        desc_valid;
  logic [1:0]  desc_kind;
  logic [1:0]  desc_mod0;
  logic [1:0]  desc_mod1;
  logic        stat_enabled;
  logic        stat_pending;
  logic [15:0] stat_applied_codeword;
  logic [15:0] stat_overrun_count;

  logic        llr_out_valid;
  logic [29:0] llr_out0;
  logic [29:0] llr_out1;

  logic        sob_idle;
  logic [15:0] stat_overflow_count;
  logic [15:0] stat_codeword_count;

  // Select the scan clock in scan mode
  mdet_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  mdet_clock_mux u_bus_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (bus_clock)
  );

  // Synchronize the core reset; the bus reset is released synchronously by the system
  mdet_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  assign bus_reset_n = hresetn | scan_mode;

  // Show the core reset on the bus side
  mdet_sync u_core_alive_sync (
    .clk   (bus_clock),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_alive)
  );

  mdet_regs u_regs (
    .hclk         (bus_clock),
    .hresetn      (bus_reset_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .core_alive   (core_alive),
    .cfg_start    (cfg_start),
    .cfg_data     (cfg_send),
    .cfg_ready    (cfg_ready),
    .cfg_done     (cfg_done),
    .tap_start    (tap_start),
    .tap_data     (tap_send),
    .tap_ready    (tap_ready),
    .status_valid (status_valid),
    .status_data  (status_data)
  );

  // Cross configuration and tap writes to the core, status back
  mdet_cdc_handshake #(
    .WIDTH (27)
  ) u_cfg_cdc (
    .tx_clk   (bus_clock),
    .tx_rst_n (bus_reset_n),
    .tx_start (cfg_start),
    .tx_data  (cfg_send),
    .tx_ready (cfg_ready),
    .tx_done  (cfg_done),
    .rx_clk   (core_clock),
    .rx_rst_n (core_reset_n),
    .rx_valid (cfg_valid),
    .rx_data  (cfg_data)
  );

  mdet_cdc_handshake #(
    .WIDTH (42)
  ) u_tap_cdc (
    .tx_clk   (bus_clock),
    .tx_rst_n (bus_reset_n),
    .tx_start (tap_start),
    .tx_data  (tap_send),
    .tx_ready (tap_ready),
    .tx_done  (),
    .rx_clk   (core_clock),
    .rx_rst_n (core_reset_n),
    .rx_valid (tap_valid),
    .rx_data  (tap_data)
  );

  assign status_send = {stat_enabled, stat_pending, stat_applied_codeword, stat_overrun_count,
                        stat_overflow_count, stat_codeword_count};

  mdet_cdc_handshake #(
    .WIDTH (66)
  ) u_status_cdc (
    .tx_clk   (core_clock),
    .tx_rst_n (core_reset_n),
    .tx_start (1'b1),
    .tx_data  (status_send),
    .tx_ready (),
    .tx_done  (),
    .rx_clk   (bus_clock),
    .rx_rst_n (bus_reset_n),
    .rx_valid (status_valid),
    .rx_data  (status_data)
  );

  mdet_equalizer #(
    .NUM_EVAL (NUM_EVAL)
  ) u_equalizer (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .smp_valid             (smp_valid),
    .smp_data              (smp_data),
    .cfg_valid             (cfg_valid),
    .cfg_data              (cfg_data),
    .tap_valid             (tap_valid),
    .tap_index             (tap_data[41:36]),
    .tap_re                (tap_data[35:18]),
    .tap_im                (tap_data[17:0]),
    .sob_idle              (sob_idle),
    .z_valid               (z_valid),
    .z0_re                 (z0_re),
    .z0_im                 (z0_im),
    .z1_re                 (z1_re),
    .z1_im                 (z1_im),
    .ctx_index             (ctx_index),
    .ctx_mod0              (ctx_mod0),
    .ctx_mod1              (ctx_mod1),
    .ctx_det_mu            (ctx_det_mu),
    .ctx_llr_shift         (ctx_llr_shift),
    .dp_start              (dp_start),
    .desc_valid            (desc_valid),
    .desc_kind             (desc_kind),
    .desc_mod0             (desc_mod0),
    .desc_mod1             (desc_mod1),
    .stat_enabled          (stat_enabled),
    .stat_pending          (stat_pending),
    .stat_applied_codeword (stat_applied_codeword),
    .stat_overrun_count    (stat_overrun_count),
    .overrun               ()
  );

  mdet_detector #(
    .NUM_EVAL (NUM_EVAL)
  ) u_detector (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .dp_start      (dp_start),
    .z_valid       (z_valid),
    .z0_re         (z0_re),
    .z0_im         (z0_im),
    .z1_re         (z1_re),
    .z1_im         (z1_im),
    .ctx_index     (ctx_index),
    .ctx_mod0      (ctx_mod0),
    .ctx_mod1      (ctx_mod1),
    .ctx_det_mu    (ctx_det_mu),
    .ctx_llr_shift (ctx_llr_shift),
    .llr_out_valid (llr_out_valid),
    .llr_out0      (llr_out0),
    .llr_out1      (llr_out1)
  );

  mdet_sob u_sob (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_kind           (desc_kind),
    .desc_mod0           (desc_mod0),
    .desc_mod1           (desc_mod1),
    .llr_out_valid       (llr_out_valid),
    .llr_out0            (llr_out0),
    .llr_out1            (llr_out1),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_last            (llr_last),
    .llr_ready           (llr_ready),
    .sob_idle            (sob_idle),
    .stat_overflow_count (stat_overflow_count),
    .stat_codeword_count (stat_codeword_count),
    .overflow            ()
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
