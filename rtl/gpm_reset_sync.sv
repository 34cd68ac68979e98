// Reset synchronizer

module gpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_0_q;
  logic sync_1_q;
  logic rst_raw;
  logic test_mode_n;

  // Assertion is synchronized too, so that ready and valid outputs fall only from a clock edge
  always_ff @(posedge clk) begin
    sync_0_q <= !rst_n;
    sync_1_q <= sync_0_q;
  end

  // Bypass in test mode so that scan capture controls the reset. Kit cells keep the select
  // apart from the logic behind it, so that case analysis on test_mode cuts the raw reset.
  INVx1_ASAP7_75t_R u_reset_inv (
    .A (rst_n),
    .Y (rst_raw)
  );

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_raw),
    .B1 (test_mode_n),
    .B2 (sync_1_q),
    .Y  (rst)
  );

endmodule
