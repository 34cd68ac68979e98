// Error-clear and read-data patch of release 3.1

// The layout of release 3.0 gains this logic on its spare cells. Its outputs
// take the place of the D inputs of err_status_q and rdata_q[2:0], whose old
// D nets come in as *_next, and drive the D input of a spare flip-flop that
// holds err_clear_seen_q. Each input is a net of that layout, found by its
// function (eco/gpm_regs_3_1_patch.bind).
module gpm_regs_3_1_patch (
  input  logic [4:0] err_status_next,
  input  logic [4:0] err_status_n,
  input  logic [4:0] err_clear_n,
  input  logic       err_clear_seen_n,
  input  logic       rst,
  input  logic [2:0] rdata_next,
  input  logic       id_read,
  output logic [4:0] err_status_d,
  output logic       err_clear_seen_d,
  output logic [2:0] rdata_d
);

  // Keep a bit that its clear meets again at the second core edge
  assign err_status_d = err_status_next | (~err_status_n & ~err_clear_n & {5{~err_clear_seen_n & ~rst}});

  // Mark the second core edge of a clear's AXI cycle
  assign err_clear_seen_d = ~&err_clear_n;

  // Read ID as 0x47504D04 in place of 0x47504D03
  assign rdata_d[0] = rdata_next[0] & ~id_read;
  assign rdata_d[1] = rdata_next[1] & ~id_read;
  assign rdata_d[2] = rdata_next[2] | id_read;

endmodule
