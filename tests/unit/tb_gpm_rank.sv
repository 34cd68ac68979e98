// Rank unit test

`timescale 1ns / 1ps

module tb_gpm_rank;

  parameter int LANES = 4;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Ports
  logic [LANES-1:0]    cost_valid;
  logic [LANES*32-1:0] cost;
  logic [LANES*20-1:0] hyp_info;
  logic [31:0]         third_best;
  logic                third_valid;
  logic                idle;
  logic                cu_flush;
  logic [15:0]         cu_tag;
  logic                cu_error;
  logic                result_free;
  logic                res_valid;
  logic                res_ready;
  logic [63:0]         res_data;
  logic                ev_cu;
  logic                ev_res_beat;
  logic                result_waiting;

  gpm_rank #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .cost_valid     (cost_valid),
    .cost           (cost),
    .hyp_info       (hyp_info),
    .third_best     (third_best),
    .third_valid    (third_valid),
    .idle           (idle),
    .cu_flush       (cu_flush),
    .cu_tag         (cu_tag),
    .cu_error       (cu_error),
    .result_free    (result_free),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ev_cu          (ev_cu),
    .ev_res_beat    (ev_res_beat),
    .result_waiting (result_waiting)
  );

  // Reference: every hypothesis of the CU in arrival order
  typedef struct {
    logic [31:0] cost;
    logic [11:0] info;
    int          order;
  } hyp_t;

  hyp_t        scored [$];
  logic [63:0] expected_beats [$];
  int          errors = 0;
  int          beats_taken = 0;
  int          cu_events = 0;
  int          beat_events = 0;
  int          order = 0;
  int          flushes = 0;

  // Best three by cost, the earlier hypothesis first on a tie
  function automatic void best_three(output hyp_t best [3], output int count);
    hyp_t sorted [$];
    sorted = scored;
    sorted.sort() with ({item.cost, 32'(item.order)});
    count = (sorted.size() < 3) ? sorted.size() : 3;
    for (int i = 0; i < 3; i++) begin
      if (i < count) begin
        best[i] = sorted[i];
      end else begin
        best[i].cost  = '1;
        best[i].info  = '0;
        best[i].order = 0;
      end
    end
  endfunction

  // Deliver the final costs of one pass, lane 0 first in job order
  task automatic deliver_pass(logic [LANES-1:0] lanes, int cost_range);
    @(negedge clk);
    cost_valid = lanes;
    for (int k = 0; k < LANES; k++) begin
      cost[32 * k +: 32]     = 32'($urandom_range(0, cost_range));
      hyp_info[20 * k +: 20] = 20'($urandom);
      if (lanes[k]) begin
        hyp_t h;
        h.cost  = cost[32 * k +: 32];
        h.info  = hyp_info[20 * k +: 12];
        h.order = order;
        scored.push_back(h);
        order++;
      end
    end
    #0.1;
    if (idle) begin
      $error("idle while a cost arrives");
      errors++;
    end
    @(negedge clk);
    cost_valid = '0;
    cost       = 'x;
    hyp_info   = 'x;

    // A pass delivers at most every eight cycles
    repeat (7) @(negedge clk);
    check_third();
  endtask

  task automatic check_third();
    hyp_t best [3];
    int   count;
    best_three(best, count);
    if (!idle) begin
      $error("rank not idle eight cycles after a pass");
      errors++;
    end
    if (third_valid != (count == 3) || third_best != best[2].cost) begin
      $error("third best %h valid %0d, expected %h valid %0d", third_best, third_valid, best[2].cost, count == 3);
      errors++;
    end
  endtask

  // Flush the CU and queue the three beats that must follow
  task automatic flush(logic [15:0] tag, bit error);
    hyp_t best [3];
    int   count;
    best_three(best, count);
    while (!result_free) begin
      @(negedge clk);
    end
    cu_flush = 1'b1;
    flushes++;
    cu_tag   = tag;
    cu_error = error;
    for (int i = 0; i < 3; i++) begin
      logic [63:0] beat;
      beat          = '0;
      beat[31:0]    = (i < count) ? best[i].cost : 32'hFFFF_FFFF;
      beat[43:32]   = (i < count) ? best[i].info : 12'h000;
      beat[45:44]   = 2'(i);
      beat[46]      = (i >= count);
      beat[47]      = error;
      beat[63:48]   = tag;
      expected_beats.push_back(beat);
    end
    @(negedge clk);
    cu_flush = 1'b0;
    cu_tag   = 'x;
    cu_error = 1'bx;
    scored.delete();
    order = 0;
  endtask

  // Result port: random back-pressure, beats checked in order
  int ready_percent = 70;

  always @(negedge clk) begin
    res_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      if (res_valid) begin
        $error("res_valid high during reset");
        errors++;
      end
    end else begin
      if (res_valid && res_ready) begin
        if (expected_beats.size() == 0) begin
          $error("unexpected result beat %h", res_data);
          errors++;
        end else begin
          logic [63:0] beat;
          beat = expected_beats.pop_front();
          if (res_data !== beat) begin
            $error("result beat %h, expected %h", res_data, beat);
            errors++;
          end
        end
        beats_taken++;
      end
      if (ev_res_beat != (res_valid && res_ready)) begin
        $error("ev_res_beat %0d without a matching beat", ev_res_beat);
        errors++;
      end
      if (result_waiting != res_valid || result_free != !res_valid) begin
        $error("result_waiting %0d result_free %0d with res_valid %0d", result_waiting, result_free, res_valid);
        errors++;
      end
      cu_events   += int'(ev_cu);
      beat_events += int'(ev_res_beat);
    end
  end

  task automatic drain_results();
    int limit;
    limit = 0;
    while (expected_beats.size() != 0 && limit < 1000) begin
      @(negedge clk);
      limit++;
    end
    if (expected_beats.size() != 0) begin
      $error("%0d result beats never left", expected_beats.size());
      errors++;
    end
  endtask

  // Stimulus
  initial begin
    logic [LANES-1:0] lanes;

    cost_valid = '0;
    cost       = '0;
    hyp_info   = '0;
    cu_flush   = 1'b0;
    cu_tag     = '0;
    cu_error   = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check_third();

    // Costs with many ties, so arrival order decides
    $display("[tb_gpm_rank] ties within and across passes");
    for (int cu = 0; cu < 20; cu++) begin
      int passes;
      passes = $urandom_range(1, 6);
      for (int p = 0; p < passes; p++) begin
        lanes = LANES'($urandom_range(1, (1 << LANES) - 1));
        deliver_pass(lanes, (cu < 10) ? 4 : 1000);
      end
      flush(16'(cu), 1'($urandom_range(0, 1)));
    end
    drain_results();

    // Fewer than three hypotheses leave empty ranks
    $display("[tb_gpm_rank] empty ranks");
    flush(16'h0E00, 1'b1);
    deliver_pass(LANES'(1), 100);
    flush(16'h0E01, 1'b0);
    deliver_pass(LANES'(3), 100);
    flush(16'h0E02, 1'b0);
    drain_results();

    // A stalled result port holds the beats until it is released
    $display("[tb_gpm_rank] result port stall");
    ready_percent = 0;
    deliver_pass('1, 50);
    flush(16'h5700, 1'b0);
    deliver_pass('1, 50);
    repeat (200) @(negedge clk);
    if (!res_valid || expected_beats.size() != 3) begin
      $error("result beats lost during a stall");
      errors++;
    end
    ready_percent = 100;
    flush(16'h5701, 1'b0);
    ready_percent = 50;
    drain_results();

    // Largest costs and a full pass in one cycle
    $display("[tb_gpm_rank] cost range and full passes");
    for (int cu = 0; cu < 10; cu++) begin
      for (int p = 0; p < 8; p++) begin
        deliver_pass('1, 32'h7FFF_FFFF);
      end
      flush(16'hA000 + 16'(cu), 1'b0);
    end
    drain_results();

    // Reset with beats waiting: res_valid falls at once and the beats are gone
    $display("[tb_gpm_rank] reset with beats waiting");
    ready_percent = 0;
    deliver_pass('1, 100);
    flush(16'hC0DE, 1'b0);
    repeat (3) @(negedge clk);
    rst = 1'b1;
    #0.1;
    if (res_valid !== 1'b0) begin
      $error("res_valid not low in the reset cycle");
      errors++;
    end
    repeat (2) @(negedge clk);
    rst = 1'b0;
    expected_beats.delete();
    scored.delete();
    order = 0;
    #0.1;
    if (res_valid || !result_free || third_valid || third_best != '1 || !idle) begin
      $error("state left after reset");
      errors++;
    end
    ready_percent = 80;
    deliver_pass('1, 300);
    flush(16'hC0DF, 1'b0);
    drain_results();

    repeat (5) @(negedge clk);
    $display("[tb_gpm_rank] %0d flushes, %0d beats taken, %0d CU events, %0d beat events", flushes, beats_taken, cu_events, beat_events);
    if (beat_events != beats_taken || cu_events != flushes) begin
      $error("events do not match the beats taken or the flushes");
      errors++;
    end
    if (errors == 0) begin
      $display("[tb_gpm_rank] PASS");
    end else begin
      $display("[tb_gpm_rank] FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
