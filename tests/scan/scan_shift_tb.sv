// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5ns;
  localparam int REPORTED_FAULTS = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axi_aclk = 1'b0;
  logic         s_axi_aresetn = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Recorded flip-flops of each chain, from the chain record
  `include "scan_state.svh"

  int length [CHAINS];
  bit parity [CHAINS];
  bit driven [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int reported = 0;

  task automatic report_fault(string text);
    if (reported < REPORTED_FAULTS)
      $display("scan_shift: %s", text);
    reported++;
  endtask

  initial begin
    string chain_file;
    int file;
    int chain;
    int longest;
    int cycles;
    int total;
    int faults;
    logic expected;
    logic seen;

    // Read each chain's length and parity
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan_shift: FAIL, no +chains=FILE given");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "scan_shift: FAIL, cannot open %s", chain_file);
    for (int line = 0; line < CHAINS; line++) begin
      int length_read;
      int parity_read;
      if ($fscanf(file, "%d %d %d", chain, length_read, parity_read) != 3 || chain != line)
        $fatal(1, "scan_shift: FAIL, %s has no line for chain %0d", chain_file, line);
      length[chain] = length_read;
      parity[chain] = parity_read[0];
    end
    $fclose(file);
    longest = 0;
    total = 0;
    foreach (length[index]) begin
      longest = length[index] > longest ? length[index] : longest;
      total += length[index];
    end
    if (longest != RECORDED_LONGEST)
      $fatal(1, "scan_shift: FAIL, %s and the recorded order differ", chain_file);

    // Fill every chain from its unknown start, then shift as much again to see every bit
    cycles = 2 * longest;
    $display("scan_shift: %0d chains, %0d flip-flops, %0d shift cycles at 100 MHz", CHAINS, total, cycles);

    // Enter shift with both clocks low
    #HALF_PERIOD;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #HALF_PERIOD;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        driven[index].push_back(1'($urandom_range(1, 0)));
        scan_in[index] = driven[index][cycle];
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;

      // The bit at scan_out after edge `cycle` entered length - 1 edges earlier
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index] - 1) begin
          expected = driven[index][cycle - length[index] + 1] ^ parity[index];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            wrong[index]++;
            report_fault($sformatf("chain %0d, cycle %0d: scan_out %b, expected %b",
                                   index, cycle, scan_out[index], expected));
          end
        end
      end
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Compare every flip-flop with the bit that the recorded order puts there.
    // Position k holds the bit driven k edges before the last, inverted k + 1 times.
    faults = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int misplaced;
      misplaced = 0;
      for (int position = 0; position < length[index]; position++) begin
        expected = driven[index][cycles - 1 - position] ^ ((position + 1) % 2);
        seen = recorded_state(index, position);
        if (seen !== expected) begin
          misplaced++;
          report_fault($sformatf("chain %0d, position %0d: QN %b, expected %b",
                                 index, position, seen, expected));
        end
      end
      $display("scan_shift: chain %0d: %0d flip-flops, %0d bits at scan_out, %0d wrong, %0d flip-flops hold a wrong bit",
               index, length[index], checked[index], wrong[index], misplaced);
      faults += wrong[index] + misplaced;
    end

    if (faults != 0)
      $fatal(1, "scan_shift: FAIL, %0d faults", faults);
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
