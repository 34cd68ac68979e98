// Lane testbench

`timescale 1ns/1ps

module tb_gpm_lane;

  // Hold one hypothesis, its rows and its reference result
  class Hypothesis;
    int          id;
    int          rows;
    bit          active;
    bit          active_held;
    bit [31:0]   rate;
    bit          et;
    bit [19:0]   info;
    bit [1:0]    pass;
    int          gap;
    bit          truncate;
    int          cut_after;
    int          sample_a [512][8];
    int          sample_b [512][8];
    int          sample_s [512][8];
    int          weight   [512][8];
    longint      satd     [64];
    bit          expect_stop;
    int          stop_block;
    bit [31:0]   final_cost;
    int          first_edge;
  endclass

  logic         clk;
  logic         rst;
  logic         test_mode;
  logic [111:0] row_a;
  logic [111:0] row_b;
  logic [79:0]  row_src;
  logic [31:0]  weights;
  logic         row_valid;
  logic         row_first;
  logic         row_last;
  logic [2:0]   row_in_block;
  logic [1:0]   row_pass;
  logic         active;
  logic [31:0]  rate;
  logic         et_enable;
  logic [19:0]  hyp_info_in;
  logic [31:0]  third_best;
  logic         third_valid;
  logic         cost_valid;
  logic [31:0]  cost;
  logic [19:0]  hyp_info;
  logic         stopped;
  logic [1:0]   stopped_pass;
  logic         busy;

  gpm_lane dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .row_a        (row_a),
    .row_b        (row_b),
    .row_src      (row_src),
    .weights      (weights),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_in_block (row_in_block),
    .row_pass     (row_pass),
    .active       (active),
    .rate         (rate),
    .et_enable    (et_enable),
    .hyp_info_in  (hyp_info_in),
    .third_best   (third_best),
    .third_valid  (third_valid),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .hyp_info     (hyp_info),
    .stopped      (stopped),
    .stopped_pass (stopped_pass),
    .busy         (busy)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int cycle;
  int errors;
  int next_id;
  int results_final;
  int results_stopped;
  int max_final_latency;
  int max_stop_latency;
  int pass_count;

  Hypothesis expected [$];
  int        capture_edge [int];
  bit        stop_seen [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Score a block straight from the formulas
  function automatic int hadamard(int u, int k);
    return ($countones(u & k) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic void reference_satd(Hypothesis h);
    for (int block = 0; block < h.rows / 8; block++) begin
      int     residual [8][8];
      int     row_coef [8][8];
      longint total;
      total = 0;
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 8; k++) begin
          int row;
          int predicted;
          row = 8 * block + r;
          predicted = (h.sample_a[row][k] * h.weight[row][k] + h.sample_b[row][k] * (8 - h.weight[row][k]) + 64) >>> 7;
          if (predicted > 1023) predicted = 1023;
          if (predicted < 0) predicted = 0;
          residual[r][k] = h.sample_s[row][k] - predicted;
        end
      end
      for (int r = 0; r < 8; r++) begin
        for (int v = 0; v < 8; v++) begin
          row_coef[r][v] = 0;
          for (int k = 0; k < 8; k++) begin
            row_coef[r][v] += hadamard(v, k) * residual[r][k];
          end
        end
      end
      for (int u = 0; u < 8; u++) begin
        for (int v = 0; v < 8; v++) begin
          longint coef;
          coef = 0;
          for (int r = 0; r < 8; r++) begin
            coef += hadamard(u, r) * row_coef[r][v];
          end
          total += (coef < 0) ? -coef : coef;
        end
      end
      h.satd[block] = (total + 2) >>> 2;
    end
  endfunction

  function automatic void reference_result(Hypothesis h, bit valid_third, bit [31:0] best_third);
    bit [31:0] partial;
    int        blocks;
    blocks = h.rows / 8;
    partial = h.rate;
    h.expect_stop = 1'b0;
    for (int block = 0; block < blocks; block++) begin
      partial = partial + 32'(h.satd[block]);
      if (block < blocks - 1 && h.et && valid_third && partial >= best_third) begin
        h.expect_stop = 1'b1;
        h.stop_block = block;
        return;
      end
    end
    h.final_cost = partial;
  endfunction

  // Sum the partial cost up to a block
  function automatic bit [31:0] partial_cost(Hypothesis h, int last_block);
    bit [31:0] partial;
    partial = h.rate;
    for (int block = 0; block <= last_block; block++) begin
      partial = partial + 32'(h.satd[block]);
    end
    return partial;
  endfunction

  // Make rows of one kind: 0 random, 1 near the source, 2 full swing, 3 one strong coefficient
  function automatic Hypothesis make_hypothesis(int rows, int kind);
    Hypothesis h;
    int        pattern_u;
    int        pattern_v;
    h = new();
    h.id          = next_id++;
    h.rows        = rows;
    h.active      = 1'b1;
    h.active_held = $urandom_range(1, 0) == 1;
    h.rate        = $urandom_range(60000, 0);
    h.et          = 1'b0;
    h.info        = 20'($urandom);
    h.pass        = 2'(pass_count);
    h.gap         = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
    h.truncate    = 1'b0;
    h.cut_after   = -1;
    pattern_u = $urandom_range(7, 0);
    pattern_v = $urandom_range(7, 0);
    for (int r = 0; r < rows; r++) begin
      for (int k = 0; k < 8; k++) begin
        case (kind)
          0: begin
            h.sample_a[r][k] = $urandom_range(16383, 0);
            h.sample_b[r][k] = $urandom_range(16383, 0);
            h.sample_s[r][k] = $urandom_range(1023, 0);
            h.weight[r][k]   = $urandom_range(8, 0);
          end
          1: begin
            h.sample_s[r][k] = $urandom_range(1023, 0);
            h.sample_a[r][k] = (h.sample_s[r][k] << 4) + $urandom_range(40, 0);
            h.sample_b[r][k] = (h.sample_s[r][k] << 4) + $urandom_range(40, 0);
            if (h.sample_a[r][k] > 16383) h.sample_a[r][k] = 16383;
            if (h.sample_b[r][k] > 16383) h.sample_b[r][k] = 16383;
            h.weight[r][k]   = $urandom_range(8, 0);
          end
          2: begin
            h.sample_a[r][k] = $urandom_range(1, 0) * 16383;
            h.sample_b[r][k] = $urandom_range(1, 0) * 16383;
            h.sample_s[r][k] = $urandom_range(1, 0) * 1023;
            h.weight[r][k]   = $urandom_range(1, 0) * 8;
          end
          default: begin
            h.sample_a[r][k] = 0;
            h.sample_b[r][k] = 0;
            h.weight[r][k]   = $urandom_range(8, 0);
            h.sample_s[r][k] = (hadamard(pattern_u, r % 8) * hadamard(pattern_v, k) > 0) ? 1023 : 0;
          end
        endcase
      end
    end
    reference_satd(h);
    return h;
  endfunction

  function automatic int random_rows();
    int choice;
    choice = $urandom_range(9, 0);
    case (choice)
      0, 1, 2: return 8;
      3, 4:    return 16;
      5:       return 32;
      6:       return 64;
      7:       return 128;
      8:       return 256;
      default: return 512;
    endcase
  endfunction

  task automatic idle_inputs();
    row_valid    = 1'b0;
    row_first    = 1'($urandom);
    row_last     = 1'($urandom);
    row_in_block = 3'($urandom);
    row_pass     = 2'($urandom);
    active       = 1'($urandom);
    rate         = $urandom;
    et_enable    = 1'($urandom);
    hyp_info_in  = 20'($urandom);
    row_a        = 112'({$urandom, $urandom, $urandom, $urandom});
    row_b        = 112'({$urandom, $urandom, $urandom, $urandom});
    row_src      = 80'({$urandom, $urandom, $urandom});
    weights      = $urandom;
  endtask

  // Drive one pass as the sequencer does: consecutive rows, context with row_first.
  // Every driving task starts at a falling edge and sets the inputs for the next rising edge.
  task automatic drive_pass(Hypothesis h);
    for (int g = 0; g < h.gap; g++) begin
      idle_inputs();
      @(negedge clk);
    end
    for (int r = 0; r < h.rows; r++) begin
      if ((h.truncate && stop_seen.exists(h.id)) || (h.cut_after >= 0 && r >= h.cut_after)) begin
        break;
      end
      if (r == 0) begin
        h.first_edge = cycle + 1;
        if (h.active) begin
          expected.push_back(h);
        end
      end
      row_valid    = 1'b1;
      row_first    = r == 0;
      row_last     = r == h.rows - 1;
      row_in_block = 3'(r % 8);
      row_pass     = h.pass;
      active       = h.active && (h.active_held || r == 0);
      rate         = (r == 0) ? h.rate : $urandom;
      et_enable    = (r == 0) ? h.et : 1'($urandom);
      hyp_info_in  = (r == 0) ? h.info : 20'($urandom);
      for (int k = 0; k < 8; k++) begin
        row_a[14*k +: 14]   = 14'(h.sample_a[r][k]);
        row_b[14*k +: 14]   = 14'(h.sample_b[r][k]);
        row_src[10*k +: 10] = 10'(h.sample_s[r][k]);
        weights[4*k +: 4]   = 4'(h.weight[r][k]);
      end
      capture_edge[h.id * 1024 + r] = cycle + 1;
      @(negedge clk);
    end
    pass_count++;
  endtask

  // Wait for every expected result, then for busy to fall
  task automatic drain(int limit);
    int waited;
    waited = 0;
    idle_inputs();
    while ((expected.size() != 0 || busy) && waited < limit) begin
      @(negedge clk);
      idle_inputs();
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
      expected.delete();
    end
    if (busy) begin
      fail("busy stays high after the pipeline has drained");
    end
  endtask

  // Check results, latency and busy at every falling edge
  always @(negedge clk) begin
    if (rst) begin
      if (cost_valid || stopped) begin
        fail("result pulse while in reset");
      end
    end else begin
      if ($isunknown({cost_valid, stopped, busy})) begin
        fail("unknown value on cost_valid, stopped or busy");
      end
      if (cost_valid && $isunknown({cost, hyp_info})) begin
        fail("unknown cost or hyp_info with cost_valid");
      end
      if (stopped && $isunknown(stopped_pass)) begin
        fail("unknown stopped_pass with stopped");
      end
      if (cost_valid && stopped) begin
        fail("cost_valid and stopped together");
      end
      if (cost_valid || stopped) begin
        if (expected.size() == 0) begin
          fail("result pulse with no hypothesis outstanding");
        end else begin
          Hypothesis h;
          int        latency;
          h = expected.pop_front();
          if (cost_valid) begin
            latency = cycle - capture_edge[h.id * 1024 + h.rows - 1];
            if (h.expect_stop) begin
              fail($sformatf("hypothesis %0d: final cost %0d, expected a stop after block %0d", h.id, cost, h.stop_block));
            end else if (cost != h.final_cost || hyp_info != h.info) begin
              fail($sformatf("hypothesis %0d: cost %0d info %h, expected cost %0d info %h", h.id, cost, hyp_info, h.final_cost, h.info));
            end
            if (latency > 11) begin
              fail($sformatf("hypothesis %0d: cost_valid %0d cycles after the last row's capture", h.id, latency));
            end
            if (latency > max_final_latency) max_final_latency = latency;
            results_final++;
          end else begin
            if (!h.expect_stop) begin
              fail($sformatf("hypothesis %0d: stopped in pass %0d, expected final cost %0d", h.id, stopped_pass, h.final_cost));
            end else begin
              latency = cycle - capture_edge[h.id * 1024 + 8 * h.stop_block + 7];
              if (stopped_pass != h.pass) begin
                fail($sformatf("hypothesis %0d: stopped_pass %0d, expected %0d", h.id, stopped_pass, h.pass));
              end
              if (latency > 11) begin
                fail($sformatf("hypothesis %0d: stopped %0d cycles after its block's last row", h.id, latency));
              end
              if (latency > max_stop_latency) max_stop_latency = latency;
            end
            stop_seen[h.id] = 1'b1;
            results_stopped++;
          end
        end
      end
      if (expected.size() != 0 && expected[0].first_edge <= cycle && !busy) begin
        fail($sformatf("busy low while hypothesis %0d is in the pipeline", expected[0].id));
      end
    end
  end

  // Run passes under one early-termination setting
  task automatic run_segment(string name, int count, int kind, bit et, bit valid_third, bit [31:0] best_third, bit truncate);
    int first_final;
    int first_stopped;
    first_final   = results_final;
    first_stopped = results_stopped;
    third_valid = valid_third;
    third_best  = best_third;
    for (int n = 0; n < count; n++) begin
      Hypothesis h;
      h = make_hypothesis(random_rows(), (kind < 0) ? $urandom_range(3, 0) : kind);
      h.et       = et;
      h.truncate = truncate && $urandom_range(1, 0) == 1;
      if ($urandom_range(7, 0) == 0) begin
        h.active = 1'b0;
      end
      reference_result(h, valid_third, third_best);
      drive_pass(h);
    end
    drain(40);
    $display("  %-44s %4d final %4d stopped, %0d errors", name, results_final - first_final,
             results_stopped - first_stopped, errors);
  endtask

  // Set third_best at one partial cost of a hypothesis
  task automatic run_equal_case(int rows, int block, int offset);
    Hypothesis h;
    bit [31:0] best_third;
    h = make_hypothesis(rows, 0);
    h.et = 1'b1;
    h.gap = 0;
    best_third = partial_cost(h, block) + 32'(offset);
    third_valid = 1'b1;
    third_best  = best_third;
    reference_result(h, 1'b1, best_third);
    drive_pass(h);
    drain(40);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_gpm_lane seed %0d", seed);

    errors = 0;
    next_id = 0;
    pass_count = 0;
    results_final = 0;
    results_stopped = 0;
    max_final_latency = 0;
    max_stop_latency = 0;
    test_mode = 1'b0;
    third_valid = 1'b0;
    third_best = 32'hFFFF_FFFF;
    rst = 1'b1;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (busy) begin
      fail("busy after reset");
    end

    $display("Segments of back-to-back passes");
    run_segment("early termination off, random data", 60, 0, 1'b0, 1'b0, 32'hFFFF_FFFF, 1'b0);
    run_segment("early termination off, mixed data", 60, -1, 1'b0, 1'b0, 32'hFFFF_FFFF, 1'b0);
    run_segment("full-swing data", 40, 2, 1'b0, 1'b0, 32'hFFFF_FFFF, 1'b0);
    run_segment("peak single coefficient", 40, 3, 1'b0, 1'b0, 32'hFFFF_FFFF, 1'b0);
    run_segment("enabled, third best all ones", 40, -1, 1'b1, 1'b0, 32'hFFFF_FFFF, 1'b0);
    run_segment("enabled, third_valid low with a low figure", 40, -1, 1'b1, 1'b0, 32'd1000, 1'b0);
    run_segment("off, with a low third-best cost", 40, -1, 1'b0, 1'b1, 32'd1000, 1'b0);
    run_segment("enabled, third best 150000", 80, 0, 1'b1, 1'b1, 32'd150000, 1'b0);
    run_segment("enabled, third best 150000, passes cut short", 80, 0, 1'b1, 1'b1, 32'd150000, 1'b1);
    run_segment("enabled, third best 700000, passes cut short", 80, -1, 1'b1, 1'b1, 32'd700000, 1'b1);
    run_segment("enabled, third best 0, passes cut short", 40, 0, 1'b1, 1'b1, 32'd0, 1'b1);

    $display("Third-best cost at, below and above a partial cost");
    for (int n = 0; n < 30; n++) begin
      int rows;
      int block;
      rows = 16 << $urandom_range(5, 0);
      block = $urandom_range(rows / 8 - 2, 0);
      run_equal_case(rows, block, 0);
      run_equal_case(rows, block, 1);
      run_equal_case(rows, block, -1);
    end
    $display("  %0d final %0d stopped, %0d errors", results_final, results_stopped, errors);

    // Reset in the middle of a pass, then run passes as usual
    $display("Reset in the middle of traffic");
    for (int n = 0; n < 10; n++) begin
      Hypothesis h;
      h = make_hypothesis(64, 0);
      h.cut_after = 8 * $urandom_range(7, 1) + $urandom_range(7, 0);
      drive_pass(h);
      idle_inputs();
      rst = 1'b1;
      expected.delete();
      repeat (3) @(negedge clk);
      rst = 1'b0;
      repeat (3) @(negedge clk);
      if (busy) begin
        fail("busy after a reset in mid-traffic");
      end
      run_segment("after reset", 5, 0, 1'b0, 1'b0, 32'hFFFF_FFFF, 1'b0);
    end

    $display("Results: %0d final costs, %0d stops, %0d passes", results_final, results_stopped, pass_count);
    $display("Latency from the capture of the last row: final cost %0d, stop %0d cycles (limit 11)",
             max_final_latency, max_stop_latency);
    if (results_final < 300 || results_stopped < 50) begin
      fail("too few results to cover the lane");
    end
    if (errors != 0) begin
      $fatal(1, "tb_gpm_lane FAILED with %0d errors", errors);
    end
    $display("tb_gpm_lane PASSED");
    $finish;
  end

endmodule
