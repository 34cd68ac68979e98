// Four-state reset testbench

`timescale 1ns/100fs

module reset_tb;

  localparam realtime CORE_PERIOD = 0.709ns;
  localparam realtime AXI_PERIOD = 2 * CORE_PERIOD;
  localparam int SETTLE_CYCLES = 16;
  localparam int REPORTED_FAULTS = 20;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axi_aresetn = 1'b1;

  logic         pred_ready;
  logic         src_ready;
  logic         job_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [15:0]  scan_out;

  gpm_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .pred_valid    (1'b0),
    .pred_ready    (pred_ready),
    .pred_data     (128'd0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_data      (80'd0),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_data      (64'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Both clocks rise together on every other core edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Count each domain's edges with its reset input low, then high. The domain
  // is in reset from the second low edge to the second high edge.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit core_released = 1'b0;
  bit axi_released = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      core_low_edges++;
    else if (core_released)
      core_high_edges++;
  end

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn)
      axi_low_edges++;
    else if (axi_released)
      axi_high_edges++;
  end

  // Outputs, their domain, and whether each rises once its domain is out of reset
  typedef struct {
    string name;
    bit    axi;
    bit    rises;
  } output_t;

  localparam int OUTPUTS = 9;
  output_t outputs [OUTPUTS] = '{
    '{"pred_ready",    1'b0, 1'b0},
    '{"src_ready",     1'b0, 1'b0},
    '{"job_ready",     1'b0, 1'b1},
    '{"res_valid",     1'b0, 1'b0},
    '{"s_axi_awready", 1'b1, 1'b1},
    '{"s_axi_wready",  1'b1, 1'b1},
    '{"s_axi_bvalid",  1'b1, 1'b0},
    '{"s_axi_arready", 1'b1, 1'b1},
    '{"s_axi_rvalid",  1'b1, 1'b0}
  };

  function automatic logic output_value(int index);
    case (index)
      0: return pred_ready;
      1: return src_ready;
      2: return job_ready;
      3: return res_valid;
      4: return s_axi_awready;
      5: return s_axi_wready;
      6: return s_axi_bvalid;
      7: return s_axi_arready;
      8: return s_axi_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  int unknown [OUTPUTS];
  int wrong [OUTPUTS];
  int samples [OUTPUTS];
  int rise_cycle [OUTPUTS] = '{default: -1};
  int scan_unknown [16];
  int scan_samples = 0;
  int reported = 0;

  task automatic report_fault(string text);
    if (reported < REPORTED_FAULTS)
      $display("reset_sim: %.3f ns: %s", $realtime / 1ns, text);
    reported++;
  endtask

  // Sample between rising edges, where every output has settled
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      int low_edges;
      int high_edges;
      logic value;
      low_edges = outputs[index].axi ? axi_low_edges : core_low_edges;
      high_edges = outputs[index].axi ? axi_high_edges : core_high_edges;
      value = output_value(index);

      // Check low in reset. Out of reset the block is idle, so valids and the
      // west readies stay low, and the other readies rise once and stay high.
      if (low_edges >= 2 && high_edges < 2) begin
        samples[index]++;
        if ($isunknown(value)) begin
          unknown[index]++;
          report_fault($sformatf("%s is %b in reset", outputs[index].name, value));
        end else if (value !== 1'b0) begin
          wrong[index]++;
          report_fault($sformatf("%s is 1 in reset", outputs[index].name));
        end
      end else if (high_edges >= 2) begin
        samples[index]++;
        if ($isunknown(value)) begin
          unknown[index]++;
          report_fault($sformatf("%s is %b after reset", outputs[index].name, value));
        end else if (value === 1'b1 && !outputs[index].rises) begin
          wrong[index]++;
          report_fault($sformatf("%s is 1 with nothing offered", outputs[index].name));
        end else if (value === 1'b1 && rise_cycle[index] < 0) begin
          rise_cycle[index] = high_edges - 2;
        end else if (value === 1'b0 && rise_cycle[index] >= 0) begin
          wrong[index]++;
          report_fault($sformatf("%s fell with nothing offered", outputs[index].name));
        end
      end
    end

    // The chain ends have no specified value in functional mode, but must be known
    if (core_high_edges >= 2 && axi_high_edges >= 2) begin
      scan_samples++;
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          scan_unknown[chain]++;
          if (scan_unknown[chain] == 1)
            report_fault($sformatf("scan_out[%0d] is %b after reset", chain, scan_out[chain]));
        end
      end
    end
  end

  initial begin
    realtime core_reset;
    realtime axi_reset;
    real core_reset_ns;
    real axi_reset_ns;
    int faults;

    // The minimum reset is three periods of the domain's own clock
    core_reset = 3 * CORE_PERIOD;
    axi_reset = 3 * AXI_PERIOD;
    if ($value$plusargs("core_reset_ns=%f", core_reset_ns))
      core_reset = core_reset_ns * 1ns;
    if ($value$plusargs("axi_reset_ns=%f", axi_reset_ns))
      axi_reset = axi_reset_ns * 1ns;

    // Run both clocks from the unknown start
    repeat (4) @(posedge s_axi_aclk);
    $display("reset_sim: %.3f ns: both clocks run from an unknown state", $realtime / 1ns);

    // Assert both resets between edges and release each after its length
    #(0.3 * CORE_PERIOD);
    $display("reset_sim: %.3f ns: rst_n low for %.3f ns, s_axi_aresetn low for %.3f ns",
             $realtime / 1ns, core_reset / 1ns, axi_reset / 1ns);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fork
      begin
        #(core_reset);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("reset_sim: %.3f ns: rst_n released after %0d core edges", $realtime / 1ns, core_low_edges);
      end
      begin
        #(axi_reset);
        s_axi_aresetn = 1'b1;
        axi_released = 1'b1;
        $display("reset_sim: %.3f ns: s_axi_aresetn released after %0d AXI edges", $realtime / 1ns, axi_low_edges);
      end
    join

    // Watch both domains leave reset and stay idle
    wait (core_high_edges >= 2 && axi_high_edges >= 2);
    $display("reset_sim: %.3f ns: both domains out of reset", $realtime / 1ns);
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);

    // Report each output and count the faults
    faults = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_sim: %s: %0d samples, %0d unknown, %0d wrong%s",
               outputs[index].name, samples[index], unknown[index], wrong[index],
               rise_cycle[index] >= 0 ? $sformatf(", high from cycle %0d out of reset", rise_cycle[index]) : "");
      faults += unknown[index] + wrong[index];
      if (samples[index] == 0) begin
        $display("reset_sim: %s was never sampled", outputs[index].name);
        faults++;
      end
      if (outputs[index].rises && rise_cycle[index] < 0) begin
        $display("reset_sim: %s never rose after reset", outputs[index].name);
        faults++;
      end
    end
    for (int chain = 0; chain < 16; chain++) begin
      if (scan_unknown[chain] != 0)
        $display("reset_sim: scan_out[%0d] unknown in %0d of %0d samples", chain, scan_unknown[chain], scan_samples);
      faults += scan_unknown[chain];
    end
    $display("reset_sim: scan_out known in %0d of 16 chains over %0d samples",
             16 - scan_unknown.sum() with (int'(item != 0)), scan_samples);

    if (faults != 0)
      $fatal(1, "reset_sim: FAIL, %0d faults", faults);
    $display("reset_sim: PASS");
    $finish;
  end

endmodule
