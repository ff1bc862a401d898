// Symbol slot scheduler

module mdet_sched #(
  parameter int SLOT = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        cfg_valid,
  input  logic [26:0] cfg_data,
  input  logic        sob_idle,

  output logic        enabled,
  output logic        dp_start,
  output logic        write_en,
  output logic [4:0]  write_entry,

  output logic        filter_valid,
  output logic        filter_first,
  output logic        filter_last,
  output logic [4:0]  filter_step,
  output logic        filter_antenna,
  output logic [4:0]  filter_entry,
  output logic        filter_zero,

  output logic        update_antenna,
  output logic [4:0]  update_entry,
  output logic        update_zero,
  output logic [4:0]  update_read_step,
  output logic        update_write,
  output logic [4:0]  update_write_step,
  output logic [4:0]  update_mu,

  output logic [15:0] sym_index,
  output logic [1:0]  sym_mod0,
  output logic [1:0]  sym_mod1,
  output logic [3:0]  sym_kp,
  output logic [3:0]  sym_ki,
  output logic [4:0]  sym_det_mu,
  output logic [3:0]  sym_llr_shift,

  output logic        desc_valid,
  output logic [1:0]  desc_kind,
  output logic [1:0]  desc_mod0,
  output logic [1:0]  desc_mod1,
  output logic        stat_pending,
  output logic [15:0] stat_applied_codeword,
  output logic [15:0] stat_overrun_count,
  output logic        overrun
);

  localparam logic [5:0] LAST_CYCLE = 6'(SLOT - 1);
  localparam logic [12:0] CODEWORD = 13'd6144;

  logic        pend_valid;
  logic [26:0] pend_cfg;
  logic [25:0] cfg;
  logic        slot_busy;
  logic [5:0]  slot_cycle;
  logic        slot_free;
  logic [4:0]  avail;
  logic        start;
  logic        skip;
  logic        boundary_load;
  logic        disable_load;
  logic        fields_load;
  logic        enable_load;
  logic        any_load;
  logic [25:0] slot_cfg;
  logic [15:0] next_index;
  logic [4:0]  next_base;
  logic [2:0]  next_early;
  logic [4:0]  cur_base;
  logic [2:0]  cur_early;
  logic [4:0]  prev_base;
  logic [2:0]  prev_early;
  logic        cur_processed;
  logic        update_run;
  logic [12:0] cw_offset;
  logic [15:0] cw_index;
  logic [3:0]  llrs;
  logic [13:0] cw_sum;
  logic        update_start;
  logic        update_valid;
  logic        update_first;
  logic        update_last;
  logic [4:0]  update_step;
  logic [3:0]  update_delay_valid;
  logic [4:0]  update_delay_step [4];
  logic [4:0]  sym_mu;

  // load and start decisions
  assign slot_free = !slot_busy || slot_cycle == LAST_CYCLE;
  assign start = enabled && slot_free && !(pend_valid && !pend_cfg[26]) && avail >= 5'd2;
  assign skip = avail >= 5'd5;
  assign boundary_load = start && pend_valid && pend_cfg[26] && cw_offset == 13'd0;
  assign disable_load = enabled && slot_free && pend_valid && !pend_cfg[26];
  assign fields_load = !enabled && pend_valid && !pend_cfg[26];
  assign enable_load = !enabled && pend_valid && pend_cfg[26] && sob_idle;
  assign any_load = boundary_load || disable_load || fields_load || enable_load;
  assign slot_cfg = boundary_load ? pend_cfg[25:0] : cfg;
  assign write_en = in_valid && enabled;

  // pending and current configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      cfg <= 26'd0;
      enabled <= 1'b0;
      dp_start <= 1'b0;
    end else begin
      if (cfg_valid) begin
        pend_valid <= 1'b1;
      end else if (any_load) begin
        pend_valid <= 1'b0;
      end
      if (any_load) begin
        cfg <= pend_cfg[25:0];
      end
      if (enable_load) begin
        enabled <= 1'b1;
      end else if (disable_load) begin
        enabled <= 1'b0;
      end
      dp_start <= enable_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pend_cfg <= cfg_data;
    end
  end

  assign stat_pending = pend_valid;

  // sample count and write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail <= 5'd0;
      write_entry <= 5'd0;
    end else if (enable_load) begin
      avail <= 5'd0;
      write_entry <= 5'd0;
    end else begin
      avail <= avail + {4'd0, write_en} - (start ? 5'd2 : 5'd0);
      if (write_en) begin
        write_entry <= (write_entry == 5'd19) ? 5'd0 : write_entry + 5'd1;
      end
    end
  end

  // slot timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_cycle <= 6'd0;
    end else if (start) begin
      slot_busy <= 1'b1;
      slot_cycle <= skip ? LAST_CYCLE : 6'd0;
    end else if (slot_free) begin
      slot_busy <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 6'd1;
    end
  end

  // symbol index and ring positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 16'd0;
      next_base <= 5'd1;
      next_early <= 3'd0;
      cur_processed <= 1'b0;
      update_run <= 1'b0;
    end else if (enable_load) begin
      next_index <= 16'd0;
      next_base <= 5'd1;
      next_early <= 3'd0;
      cur_processed <= 1'b0;
      update_run <= 1'b0;
    end else if (disable_load) begin
      cur_processed <= 1'b0;
      update_run <= 1'b0;
    end else if (start) begin
      next_index <= next_index + 16'd1;
      next_base <= (next_base >= 5'd18) ? next_base - 5'd18 : next_base + 5'd2;
      if (next_early != 3'd6) begin
        next_early <= next_early + 3'd1;
      end
      cur_processed <= !skip;
      update_run <= !skip && cur_processed;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_base <= next_base;
      cur_early <= next_early;
      prev_base <= cur_base;
      prev_early <= cur_early;
    end
  end

  // codeword position
  always_comb begin
    llrs = 4'd0;
    llrs = llrs + ((slot_cfg[1:0] == 2'd0) ? 4'd2 : (slot_cfg[1:0] == 2'd1) ? 4'd4 : 4'd6);
    llrs = llrs + ((slot_cfg[3:2] == 2'd0) ? 4'd2 : (slot_cfg[3:2] == 2'd1) ? 4'd4 : 4'd6);
  end

  assign cw_sum = {1'b0, cw_offset} + {10'd0, llrs};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_offset <= 13'd0;
      cw_index <= 16'd0;
    end else if (enable_load) begin
      cw_offset <= 13'd0;
      cw_index <= 16'd0;
    end else if (start) begin
      if (cw_sum >= {1'b0, CODEWORD}) begin
        cw_offset <= 13'(cw_sum - {1'b0, CODEWORD});
        cw_index <= cw_index + 16'd1;
      end else begin
        cw_offset <= cw_sum[12:0];
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_applied_codeword <= 16'd0;
      stat_overrun_count <= 16'd0;
      overrun <= 1'b0;
    end else begin
      if (enable_load) begin
        stat_applied_codeword <= 16'd0;
      end else if (any_load) begin
        stat_applied_codeword <= cw_index;
      end
      if (start && skip && stat_overrun_count != 16'hffff) begin
        stat_overrun_count <= stat_overrun_count + 16'd1;
      end
      overrun <= start && skip;
    end
  end

  // descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= start || disable_load;
    end
  end

  always_ff @(posedge clk) begin
    if (disable_load) begin
      desc_kind <= 2'd2;
      desc_mod0 <= cfg[1:0];
      desc_mod1 <= cfg[3:2];
    end else begin
      desc_kind <= {1'b0, skip};
      desc_mod0 <= slot_cfg[1:0];
      desc_mod1 <= slot_cfg[3:2];
    end
  end

  // symbol context, held for the whole slot
  always_ff @(posedge clk) begin
    if (start) begin
      sym_index <= next_index;
      sym_mod0 <= slot_cfg[1:0];
      sym_mod1 <= slot_cfg[3:2];
      sym_mu <= slot_cfg[8:4];
      sym_kp <= slot_cfg[12:9];
      sym_ki <= slot_cfg[16:13];
      sym_det_mu <= slot_cfg[21:17];
      sym_llr_shift <= slot_cfg[25:22];
      update_mu <= sym_mu;
    end
  end

  // filter reads at cycles 0 to 23
  mdet_sched_seq u_filter_seq (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start && !skip),
    .base    (next_base),
    .early   (next_early),
    .valid   (filter_valid),
    .first   (filter_first),
    .last    (filter_last),
    .step    (filter_step),
    .antenna (filter_antenna),
    .entry   (filter_entry),
    .zero    (filter_zero)
  );

  // update sample reads at cycles 4 to 27
  assign update_start = update_run && slot_busy && slot_cycle == 6'd3;

  mdet_sched_seq u_update_seq (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (update_start),
    .base    (prev_base),
    .early   (prev_early),
    .valid   (update_valid),
    .first   (update_first),
    .last    (update_last),
    .step    (update_step),
    .antenna (update_antenna),
    .entry   (update_entry),
    .zero    (update_zero)
  );

  // tap read three cycles and write four cycles after the sample read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delay_valid <= 4'd0;
    end else begin
      update_delay_valid <= {update_delay_valid[2:0], update_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_delay_step[0] <= update_step;
    update_delay_step[1] <= update_delay_step[0];
    update_delay_step[2] <= update_delay_step[1];
    update_delay_step[3] <= update_delay_step[2];
  end

  assign update_read_step = update_delay_step[2];
  assign update_write = update_delay_valid[3];
  assign update_write_step = update_delay_step[3];

endmodule
