// Reset synchronizer with scan override

module mdet_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced;

  // Hold the reset inactive in scan mode so the flops shift
  mdet_sync u_sync (
    .clk   (clk),
    .rst_n (arst_n | scan_mode),
    .d     (1'b1),
    .q     (synced)
  );

  assign rst_n = synced | scan_mode;

endmodule
