// Candidate decoder unit testbench

`timescale 1ns / 1ps

module candidate_tb;

  parameter int NUM_EVAL = 4;

  localparam int SLOT = (128 + NUM_EVAL - 1) / NUM_EVAL;

  logic [5:0]               cycle = 6'd0;
  logic [1:0]               mod0 = 2'd0;
  logic [1:0]               mod1 = 2'd0;
  logic [NUM_EVAL-1:0]      valid;
  logic [NUM_EVAL-1:0]      order;
  logic [NUM_EVAL-1:0][2:0] index_re;
  logic [NUM_EVAL-1:0][2:0] index_im;

  for (genvar lane = 0; lane < NUM_EVAL; lane++) begin : g_lane
    mdet_det_candidate #(
      .NUM_EVAL (NUM_EVAL),
      .LANE     (lane)
    ) dut (
      .cycle    (cycle),
      .mod0     (mod0),
      .mod1     (mod1),
      .valid    (valid[lane]),
      .order    (order[lane]),
      .index_re (index_re[lane]),
      .index_im (index_im[lane])
    );
  end

  // Code 3 acts as 64-QAM.
  function automatic int axis_levels(input int code);
    case (code)
      0:       return 2;
      1:       return 4;
      default: return 8;
    endcase
  endfunction

  int    errors = 0;
  string first_error = "";

  // keep the first mismatch for the verdict
  task automatic mismatch(input string message);
    if (errors == 0) begin
      first_error = message;
      $display("MISMATCH %s", message);
    end
    errors++;
  endtask

  int    levels0;
  int    levels1;
  int    points0;
  int    points1;
  int    total;
  int    issue_cycles;
  int    found;
  int    used;
  int    number;
  int    levels;
  int    point;
  int    expected_order;
  int    expected_point;
  int    pairs = 0;
  int    candidates = 0;
  bit    seen[2][64];
  string pair;
  string where;

  initial begin
    $display("NUM_EVAL %0d, slot of %0d cycles", NUM_EVAL, SLOT);

    for (int code0 = 0; code0 < 4; code0++) begin
      for (int code1 = 0; code1 < 4; code1++) begin
        levels0 = axis_levels(code0);
        levels1 = axis_levels(code1);
        points0 = levels0 * levels0;
        points1 = levels1 * levels1;
        total = points0 + points1;
        issue_cycles = (total + NUM_EVAL - 1) / NUM_EVAL;
        found = 0;
        used = 0;
        seen = '{default: 1'b0};
        pair = $sformatf("mod0 %0d mod1 %0d", code0, code1);
        mod0 = 2'(code0);
        mod1 = 2'(code1);

        // sweep every cycle of the slot
        for (int t = 0; t < SLOT; t++) begin
          cycle = 6'(t);
          #1;
          for (int lane = 0; lane < NUM_EVAL; lane++) begin
            number = t * NUM_EVAL + lane;
            where = $sformatf("%s cycle %0d lane %0d (candidate %0d)", pair, t, lane, number);

            if (valid[lane] !== 1'b1) begin
              if (valid[lane] !== 1'b0)
                mismatch($sformatf("%s: valid is %b", where, valid[lane]));
              else if (number < total)
                mismatch($sformatf("%s: not valid, but %0d candidates are due", where, total));
              continue;
            end

            found++;
            used = t + 1;
            if (number >= total) begin
              mismatch($sformatf("%s: valid beyond the %0d candidates of the pair", where, total));
              continue;
            end
            if ($isunknown({order[lane], index_re[lane], index_im[lane]})) begin
              mismatch($sformatf("%s: unknown ordering or index", where));
              continue;
            end

            // check the axis indices against the enumerated stream
            levels = order[lane] ? levels0 : levels1;
            if (int'(index_re[lane]) >= levels || int'(index_im[lane]) >= levels) begin
              mismatch($sformatf("%s: ordering %0d index (%0d, %0d) outside %0d levels", where,
                                 order[lane], index_re[lane], index_im[lane], levels));
              continue;
            end
            point = int'(index_re[lane]) * levels + int'(index_im[lane]);
            if (seen[order[lane]][point])
              mismatch($sformatf("%s: ordering %0d point %0d repeated", where, order[lane], point));
            seen[order[lane]][point] = 1'b1;

            // compare with the numbering c = t NUM_EVAL + e
            expected_order = number >= points1 ? 1 : 0;
            expected_point = expected_order == 1 ? number - points1 : number;
            if (int'(order[lane]) != expected_order || point != expected_point)
              mismatch($sformatf("%s: ordering %0d point %0d, expected ordering %0d point %0d", where,
                                 order[lane], point, expected_order, expected_point));
          end
        end

        // check the totals of the symbol
        if (found != total)
          mismatch($sformatf("%s: %0d valid candidates, expected %0d", pair, found, total));
        for (int o = 0; o < 2; o++) begin
          for (int p = 0; p < (o == 1 ? points0 : points1); p++) begin
            if (!seen[o][p]) begin
              mismatch($sformatf("%s: ordering %0d point %0d never issued", pair, o, p));
              break;
            end
          end
        end
        if (used != issue_cycles)
          mismatch($sformatf("%s: candidates in %0d cycles, expected %0d", pair, used, issue_cycles));
        if (issue_cycles > SLOT)
          mismatch($sformatf("%s: %0d issue cycles exceed the slot of %0d", pair, issue_cycles, SLOT));

        $display("checked %s: %0d of %0d candidates in %0d of %0d cycles", pair, found, total, used, SLOT);
        pairs++;
        candidates += found;
      end
    end

    $display("NUM_EVAL %0d: %0d modulation pairs, %0d candidates, %0d lane cycles, %0d mismatches",
             NUM_EVAL, pairs, candidates, pairs * SLOT * NUM_EVAL, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", first_error);
    $finish;
  end

endmodule
