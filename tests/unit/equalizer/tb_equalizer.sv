// Equalizer unit testbench

module tb_equalizer #(
  parameter int NUM_EVAL = 4
);

  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0]  kind;
    logic [39:0] data;
    logic [17:0] re;
    logic [17:0] im;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [15:0] v0;
    logic [15:0] v1;
    logic [15:0] v2;
    logic [15:0] v3;
    logic [15:0] v4;
    logic [15:0] v5;
    logic [15:0] v6;
    logic [15:0] v7;
    logic [15:0] v8;
  } expect_t;

  localparam int MAX_REPORTS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [39:0] smp_data = '0;
  logic        cfg_valid = 1'b0;
  logic [26:0] cfg_data = '0;
  logic        tap_valid = 1'b0;
  logic [5:0]  tap_index = '0;
  logic [17:0] tap_re = '0;
  logic [17:0] tap_im = '0;
  logic        sob_idle = 1'b1;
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
  logic        overrun;

  stimulus_t stimulus [$];
  expect_t   want_desc [$];
  expect_t   want_z [$];
  expect_t   want_start [$];
  expect_t   want_overrun [$];
  expect_t   want_load [$];
  expect_t   want_final [$];
  int        errors = 0;
  int        checked [6] = '{default: 0};
  int        cycle = 0;
  logic [15:0] applied_now = '0;
  logic        enabled_now = 1'b0;

  always #5 clk = !clk;

  mdet_equalizer #(
    .NUM_EVAL (NUM_EVAL)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .smp_valid             (smp_valid),
    .smp_data              (smp_data),
    .cfg_valid             (cfg_valid),
    .cfg_data              (cfg_data),
    .tap_valid             (tap_valid),
    .tap_index             (tap_index),
    .tap_re                (tap_re),
    .tap_im                (tap_im),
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
    .overrun               (overrun)
  );

  // read the vectors
  task automatic read_vectors(string folder);
    int        handle;
    longint    fields [11];
    int        count;
    stimulus_t item;
    expect_t   want;

    handle = $fopen({folder, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", folder);
    end
    while ($fscanf(handle, "%h %h %h %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4]) == 5) begin
      item.cycle = 32'(fields[0]);
      item.kind = 4'(fields[1]);
      item.data = 40'(fields[2]);
      item.re = 18'(fields[3]);
      item.im = 18'(fields[4]);
      stimulus.push_back(item);
    end
    $fclose(handle);

    handle = $fopen({folder, "/expect.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/expect.txt", folder);
    end
    forever begin
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2],
          fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
          fields[10]);
      if (count != 11) begin
        break;
      end
      want.cycle = 32'(fields[1]);
      want.v0 = 16'(fields[2]);
      want.v1 = 16'(fields[3]);
      want.v2 = 16'(fields[4]);
      want.v3 = 16'(fields[5]);
      want.v4 = 16'(fields[6]);
      want.v5 = 16'(fields[7]);
      want.v6 = 16'(fields[8]);
      want.v7 = 16'(fields[9]);
      want.v8 = 16'(fields[10]);
      case (fields[0])
        0: want_desc.push_back(want);
        1: want_z.push_back(want);
        2: want_start.push_back(want);
        3: want_overrun.push_back(want);
        4: want_load.push_back(want);
        default: want_final.push_back(want);
      endcase
    end
    $fclose(handle);
    $display("tb_equalizer: %0d stimulus events, %0d descriptors, %0d z, %0d loads expected",
        stimulus.size(), want_desc.size(), want_z.size(), want_load.size());
  endtask

  task automatic report(string what, expect_t want, string seen);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s at cycle %0d: expected cycle %0d %h %h %h %h %h %h %h %h %h, seen %s",
          what, cycle, want.cycle, want.v0, want.v1, want.v2, want.v3, want.v4, want.v5,
          want.v6, want.v7, want.v8, seen);
    end
  endtask

  // compare the outputs of one cycle
  task automatic check_outputs();
    expect_t want;
    string   seen;

    if ($isunknown({desc_valid, z_valid, dp_start, overrun, stat_pending})) begin
      report("unknown strobe", '0, $sformatf("%b %b %b %b %b", desc_valid, z_valid, dp_start, overrun, stat_pending));
    end

    if (desc_valid) begin
      seen = $sformatf("%0d %h %h %h", cycle, desc_kind, desc_mod0, desc_mod1);
      if (want_desc.size() == 0) begin
        report("descriptor", '0, seen);
      end else begin
        want = want_desc.pop_front();
        if (want.cycle != cycle || want.v0 !== 16'(desc_kind) || want.v1 !== 16'(desc_mod0)
            || want.v2 !== 16'(desc_mod1)) begin
          report("descriptor", want, seen);
        end
        checked[0]++;
      end
    end

    if (z_valid) begin
      seen = $sformatf("%0d %h %h %h %h %h %h %h %h %h", cycle, z0_re, z0_im, z1_re, z1_im, ctx_index,
          ctx_mod0, ctx_mod1, ctx_det_mu, ctx_llr_shift);
      if (want_z.size() == 0) begin
        report("z", '0, seen);
      end else begin
        want = want_z.pop_front();
        if (want.cycle != cycle || want.v0 !== 16'(z0_re) || want.v1 !== 16'(z0_im)
            || want.v2 !== 16'(z1_re) || want.v3 !== 16'(z1_im) || want.v4 !== ctx_index
            || want.v5 !== 16'(ctx_mod0) || want.v6 !== 16'(ctx_mod1)
            || want.v7 !== 16'(ctx_det_mu) || want.v8 !== 16'(ctx_llr_shift)) begin
          report("z", want, seen);
        end
        checked[1]++;
      end
    end

    if (dp_start) begin
      seen = $sformatf("%0d", cycle);
      if (want_start.size() == 0 || want_start[0].cycle != cycle) begin
        report("dp_start", want_start.size() != 0 ? want_start[0] : '0, seen);
      end
      if (want_start.size() != 0) begin
        void'(want_start.pop_front());
        checked[2]++;
      end
    end

    if (overrun) begin
      seen = $sformatf("%0d", cycle);
      if (want_overrun.size() == 0 || want_overrun[0].cycle != cycle) begin
        report("overrun", want_overrun.size() != 0 ? want_overrun[0] : '0, seen);
      end
      if (want_overrun.size() != 0) begin
        void'(want_overrun.pop_front());
        checked[3]++;
      end
    end

    // status follows every load, and holds between loads
    while (want_load.size() != 0 && want_load[0].cycle == cycle) begin
      want = want_load.pop_front();
      applied_now = want.v0;
      enabled_now = want.v1[0];
      checked[4]++;
    end
    if (stat_applied_codeword !== applied_now || stat_enabled !== enabled_now) begin
      report("status", '{cycle: cycle, v0: applied_now, v1: 16'(enabled_now), default: '0},
          $sformatf("%h %h", stat_applied_codeword, stat_enabled));
    end

    if (want_final.size() != 0 && want_final[0].cycle == cycle) begin
      want = want_final.pop_front();
      if (stat_overrun_count !== want.v0) begin
        report("overrun count", want, $sformatf("%h", stat_overrun_count));
      end
      checked[5]++;
    end
  endtask

  task automatic check_empty(string what, ref expect_t queue [$]);
    if (queue.size() != 0) begin
      errors++;
      $display("MISSING %0d expected %s events, first at cycle %0d", queue.size(), what, queue[0].cycle);
    end
  endtask

  // drive the inputs of the next edge
  task automatic drive_inputs(int edge_number);
    stimulus_t item;

    smp_valid = 1'b0;
    cfg_valid = 1'b0;
    tap_valid = 1'b0;
    while (stimulus.size() != 0 && int'(stimulus[0].cycle) == edge_number) begin
      item = stimulus.pop_front();
      case (item.kind)
        4'd0: begin
          smp_valid = 1'b1;
          smp_data = item.data;
        end
        4'd1: begin
          cfg_valid = 1'b1;
          cfg_data = item.data[26:0];
        end
        4'd2: begin
          tap_valid = 1'b1;
          tap_index = item.data[5:0];
          tap_re = item.re;
          tap_im = item.im;
        end
        default: begin
          sob_idle = item.data[0];
        end
      endcase
    end
  endtask

  initial begin
    string folder;
    int    last_cycle;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    read_vectors(folder);
    last_cycle = int'(want_final[want_final.size() - 1].cycle);

    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (cycle == 2) begin
        rst_n = 1'b1;
      end
      check_outputs();
      drive_inputs(cycle + 1);
      if (cycle % 20000 == 0) begin
        $display("tb_equalizer: cycle %0d, %0d z and %0d descriptors checked, %0d errors",
            cycle, checked[1], checked[0], errors);
      end
      if (cycle >= last_cycle) begin
        break;
      end
    end

    check_empty("descriptor", want_desc);
    check_empty("z", want_z);
    check_empty("dp_start", want_start);
    check_empty("overrun", want_overrun);
    check_empty("load", want_load);
    check_empty("final", want_final);
    $display("tb_equalizer: NUM_EVAL %0d, %0d cycles, checked %0d descriptors, %0d z, %0d dp_start, %0d overruns, %0d loads",
        NUM_EVAL, cycle, checked[0], checked[1], checked[2], checked[3], checked[4]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
