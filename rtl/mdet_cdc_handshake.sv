// Four-phase handshake between clock domains

module mdet_cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             tx_start,
  input  logic [WIDTH-1:0] tx_data,
  output logic             tx_ready,
  output logic             tx_done,
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  output logic             rx_valid,
  output logic [WIDTH-1:0] rx_data
);

  logic             request;
  logic             request_rx;
  logic             acknowledge;
  logic             acknowledge_tx;
  logic [WIDTH-1:0] held;

  // Raise the request with held data, drop it on acknowledge
  assign tx_ready = !request && !acknowledge_tx;
  assign tx_done  = request && acknowledge_tx;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      request <= 1'b0;
    end else if (tx_start && tx_ready) begin
      request <= 1'b1;
    end else if (tx_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_start && tx_ready) begin
      held <= tx_data;
    end
  end

  mdet_sync u_request_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (request),
    .q     (request_rx)
  );

  // Take the held data once per request
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_rx;
    end
  end

  assign rx_valid = request_rx && !acknowledge;
  assign rx_data  = held;

  mdet_sync u_acknowledge_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_tx)
  );

endmodule
