// Read-data patch of release 2.1

// The layout of release 2.0 gains this logic on its spare cells: ID bit 0
// and STATUS bit 4. Its outputs take the place of the D inputs of rdata_q[0]
// and rdata_q[4], whose old D nets come in as *_next. Each input is a net of
// that layout, found by its function (eco/gpm_regs_2_1_patch.bind).
module gpm_regs_2_1_patch (
  input  logic       rdata_next_0,
  input  logic       rdata_next_4,
  input  logic       id_read,
  input  logic       read_take,
  input  logic       status_selected,
  input  logic [4:0] err_status_n,
  input  logic       rst,
  output logic       rdata_d_0,
  output logic       rdata_d_4
);

  // Set ID bit 0 on a read of ID
  assign rdata_d_0 = rdata_next_0 | id_read;

  // Set STATUS bit 4 on a read of STATUS while an error bit is set
  assign rdata_d_4 = rdata_next_4 | (read_take & status_selected & ~&err_status_n & ~rst);

endmodule
