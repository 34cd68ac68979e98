// Test clock mux

module gpm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The select is static in each mode, so a plain AND-OR needs no glitch protection
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
