// Register-map patch of release 1.2

// The layout of release 1.1 keeps every cell. This logic is added to it: the
// count of cycles with a result beat offered, the read of CNT_RES_STALL, the
// new ID and the listing of 0x038. Its inputs are nets of that layout, most
// of them the QN outputs of its flip-flops (suffix _n), and its outputs take
// the place of the D inputs of rdata_q, rresp_q[1] and bresp_q[1], whose old
// D nets come in as *_next.
module gpm_regs_patch (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_rst,

  input  logic        beats_0_n,
  input  logic        clear_n,
  input  logic [31:0] cnt_res_beats_n,

  input  logic        ar_ready_n,
  input  logic        aw_ready_n,
  input  logic        w_ready_n,
  input  logic        aw_held_n,
  input  logic        w_held_n,
  input  logic [11:0] aw_addr_n,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,

  input  logic [31:0] rdata_next,
  input  logic        rresp_next,
  input  logic        bresp_next,
  output logic [31:0] rdata_d,
  output logic        rresp_d,
  output logic        bresp_d
);

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CNT_RES_STALL = 12'h038;

  // Count cycles with a result beat offered
  logic [31:0] cnt_res_valid_q;

  always_ff @(posedge clk) begin
    if (rst | ~clear_n) begin
      cnt_res_valid_q <= '0;
    end else begin
      cnt_res_valid_q <= ~beats_0_n ? cnt_res_valid_q + 32'd1 : cnt_res_valid_q;
    end
  end

  // Decode the read and the write
  logic        rd_take;
  logic        rd_stall;
  logic        rd_id;
  logic [31:0] stalls;
  logic        aw_take;
  logic        w_take;
  logic        wr_take;
  logic [11:0] wr_addr;

  assign rd_take  = ~ar_ready_n & ~axi_rst & s_axi_arvalid;
  assign rd_stall = rd_take & (s_axi_araddr == ADDR_CNT_RES_STALL);
  assign rd_id    = rd_take & (s_axi_araddr == ADDR_ID);
  assign stalls   = cnt_res_valid_q + cnt_res_beats_n + 32'd1;
  assign aw_take  = s_axi_awvalid & ~aw_ready_n & ~axi_rst;
  assign w_take   = s_axi_wvalid & ~w_ready_n & ~axi_rst;
  assign wr_take  = (aw_take | ~aw_held_n) & (w_take | ~w_held_n);
  assign wr_addr  = ~aw_held_n ? ~aw_addr_n : s_axi_awaddr;

  // Merge into the old next states. At 0x038 the old read mux gives 0 and
  // SLVERR, and at 0x000 the old ID's two low bits.
  always_comb begin
    rdata_d    = rdata_next | ({32{rd_stall & ~rst}} & stalls);
    rdata_d[0] = (rdata_next[0] & ~rd_id) | (rd_stall & ~rst & stalls[0]);
    rdata_d[1] = rdata_next[1] | rd_id | (rd_stall & ~rst & stalls[1]);
  end

  assign rresp_d = rresp_next & ~rd_stall;
  assign bresp_d = bresp_next & ~(wr_take & (wr_addr == ADDR_CNT_RES_STALL));

endmodule
