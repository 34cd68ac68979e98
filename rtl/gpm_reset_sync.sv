// Reset synchronizer

module gpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_0_q;
  logic sync_1_q;

  // Assertion is synchronized too, so that ready and valid outputs fall only from a clock edge
  always_ff @(posedge clk) begin
    sync_0_q <= !rst_n;
    sync_1_q <= sync_0_q;
  end

  // Bypass in test mode so that scan capture controls the reset
  assign rst = test_mode ? !rst_n : sync_1_q;

endmodule
