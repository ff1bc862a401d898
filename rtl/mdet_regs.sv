// AHB-Lite register block

module mdet_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        core_alive,
  output logic        cfg_start,
  output logic [26:0] cfg_data,
  input  logic        cfg_ready,
  input  logic        cfg_done,
  output logic        tap_start,
  output logic [41:0] tap_data,
  input  logic        tap_ready,
  input  logic        status_valid,
  input  logic [65:0] status_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_CONFIG         = 10'h002;
  localparam logic [9:0] ADDR_STATUS         = 10'h003;
  localparam logic [9:0] ADDR_EVENTS         = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h005;
  localparam logic [9:0] ADDR_OVERRUN_COUNT  = 10'h006;
  localparam logic [9:0] ADDR_OVERFLOW_COUNT = 10'h007;
  localparam logic [9:0] ADDR_CODEWORD_COUNT = 10'h008;
  localparam logic [9:0] ADDR_TAP_INDEX      = 10'h009;
  localparam logic [9:0] ADDR_TAP_RE         = 10'h00A;
  localparam logic [9:0] ADDR_TAP_IM         = 10'h00B;

  logic        write_phase;
  logic [9:0]  word_addr;
  logic        write_enable;

  logic        enable;
  logic [25:0] config_value;
  logic [2:0]  events;
  logic [2:0]  irq_enable;
  logic [5:0]  tap_index;
  logic [17:0] tap_re;
  logic [17:0] tap_im;

  logic [65:0] status;
  logic        status_seen;
  logic [2:0]  event_set;
  logic [2:0]  event_clear;
  logic [1:0]  apply_settle;
  logic        apply_busy;
  logic        apply_end;

  logic        status_enabled;
  logic        status_pending;
  logic [15:0] applied_codeword;
  logic [15:0] overrun_count;
  logic [15:0] overflow_count;
  logic [15:0] codeword_count;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // Register the address phase; only aligned word writes are taken
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      word_addr   <= 10'd0;
    end else if (hready) begin
      write_phase <= hsel && htrans[1] && hwrite && hsize == 3'b010 && haddr[1:0] == 2'b00;
      word_addr   <= haddr[11:2];
    end
  end

  assign write_enable = write_phase && hready;

  // Write the software registers in the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable       <= 1'b0;
      config_value <= 26'd0;
      irq_enable   <= 3'd0;
      tap_index    <= 6'd0;
      tap_re       <= 18'd0;
      tap_im       <= 18'd0;
    end else if (write_enable) begin
      case (word_addr)
        ADDR_CTRL:       enable       <= hwdata[0];
        ADDR_CONFIG:     config_value <= hwdata[25:0];
        ADDR_IRQ_ENABLE: irq_enable   <= hwdata[2:0];
        ADDR_TAP_INDEX:  tap_index    <= hwdata[5:0];
        ADDR_TAP_RE:     tap_re       <= hwdata[17:0];
        ADDR_TAP_IM:     tap_im       <= hwdata[17:0];
        default:         ;
      endcase
    end
  end

  // Start transfers to the core; a start while one is pending is ignored
  assign cfg_start = write_enable && word_addr == ADDR_CTRL && hwdata[1] && !apply_busy;
  assign cfg_data  = {hwdata[0], config_value};
  assign tap_start = write_enable && word_addr == ADDR_CTRL && hwdata[2];
  assign tap_data  = {tap_index, tap_re, tap_im};

  // Receive status; clear it while the core is in reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status      <= 66'd0;
      status_seen <= 1'b0;
    end else if (!core_alive) begin
      status      <= 66'd0;
      status_seen <= 1'b0;
    end else if (status_valid) begin
      status      <= status_data;
      status_seen <= 1'b1;
    end
  end

  assign {status_enabled, status_pending, applied_codeword, overrun_count, overflow_count, codeword_count} = status;

  // Keep APPLY busy until a status copy taken after the core received the
  // configuration has arrived. The first copy after the acknowledge may have
  // left the core before it, the second cannot.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_settle <= 2'd0;
    end else if (!core_alive) begin
      apply_settle <= 2'd0;
    end else if (cfg_done) begin
      apply_settle <= 2'd2;
    end else if (status_valid && apply_settle != 2'd0) begin
      apply_settle <= apply_settle - 2'd1;
    end
  end

  assign apply_busy = !cfg_ready || apply_settle != 2'd0;
  assign apply_end  = core_alive && !cfg_done && status_valid && apply_settle == 2'd1;

  // Set events from count changes and completed APPLY; setting wins over clearing
  assign event_set[0] = core_alive && status_valid && status_seen && status_data[47:32] != overrun_count;
  assign event_set[1] = core_alive && status_valid && status_seen && status_data[31:16] != overflow_count;
  assign event_set[2] = apply_end;
  assign event_clear  = (write_enable && word_addr == ADDR_EVENTS) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      events <= 3'd0;
      irq    <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      irq    <= |(events & irq_enable);
    end
  end

  // Read in the data phase
  always_comb begin
    case (word_addr)
      ADDR_ID:             hrdata = ID_VALUE;
      ADDR_CTRL:           hrdata = {29'd0, !tap_ready, apply_busy, enable};
      ADDR_CONFIG:         hrdata = {6'd0, config_value};
      ADDR_STATUS:         hrdata = {applied_codeword, 11'd0, status_pending, !tap_ready, apply_busy,
                                     status_enabled, !core_alive};
      ADDR_EVENTS:         hrdata = {29'd0, events};
      ADDR_IRQ_ENABLE:     hrdata = {29'd0, irq_enable};
      ADDR_OVERRUN_COUNT:  hrdata = {16'd0, overrun_count};
      ADDR_OVERFLOW_COUNT: hrdata = {16'd0, overflow_count};
      ADDR_CODEWORD_COUNT: hrdata = {16'd0, codeword_count};
      ADDR_TAP_INDEX:      hrdata = {26'd0, tap_index};
      ADDR_TAP_RE:         hrdata = {14'd0, tap_re};
      ADDR_TAP_IM:         hrdata = {14'd0, tap_im};
      default:             hrdata = 32'd0;
    endcase
  end

endmodule
