// Candidate and source buffers

module gpm_buffers (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [127:0] pred_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [79:0]  src_data,
  input  logic         load_start,
  input  logic [9:0]   load_rows,
  input  logic [2:0]   load_cands,
  output logic         load_done,
  output logic         load_error,
  output logic         err_tag,
  output logic         err_count,
  output logic         loading,
  input  logic         rd_en,
  input  logic [8:0]   rd_row,
  input  logic [2:0]   rd_cand_a,
  input  logic [2:0]   rd_cand_b,
  output logic [111:0] row_a,
  output logic [111:0] row_b,
  output logic [79:0]  row_src
);

  // Hold the load state
  logic       loading_q;
  logic [9:0] rows_q;
  logic [8:0] last_row_q;
  logic [8:0] row_high_q;
  logic [7:0] cand_open_q;
  logic       pred_ready_q;
  logic       src_ready_q;
  logic [8:0] src_row_q;
  logic       error_seen_q;
  logic       load_done_q;
  logic       load_error_q;

  assign loading    = loading_q;
  assign load_done  = load_done_q;
  assign load_error = load_error_q;

  // Close the ports in reset
  assign pred_ready = pred_ready_q & ~rst;
  assign src_ready  = src_ready_q & ~rst;

  // Decode the offered tag
  logic       pred_take;
  logic [8:0] pred_row;
  logic [2:0] pred_cand;
  logic       pred_last;
  logic       pred_row_ok;
  logic       pred_keep;
  logic       pred_closes;
  logic       one_open;

  assign pred_take = pred_valid & pred_ready;
  assign pred_row  = pred_data[120:112];
  assign pred_cand = pred_data[123:121];
  assign pred_last = pred_data[124];

  // R is a power of two, so a row is below R when none of its bits at or above log2(R) is set
  assign pred_row_ok = ~|(pred_row & row_high_q);
  assign pred_keep   = cand_open_q[pred_cand] & pred_row_ok;

  // A last mark ends its candidate even on a row beyond R, so that a bad tag cannot hold the load open
  assign pred_closes = pred_take & cand_open_q[pred_cand] & pred_last;

  // Find the last open candidate from the registers alone, so that the offered tag meets only a compare
  logic [2:0] last_open;
  logic       pred_ends_load;

  assign one_open = ($countones(cand_open_q) == 1);

  always_comb begin
    last_open = '0;
    for (int c = 0; c < 8; c++) begin
      if (cand_open_q[c]) begin
        last_open = 3'(c);
      end
    end
  end

  assign pred_ends_load = pred_take & pred_last & one_open & (pred_cand == last_open);

  // Count source rows
  logic src_take;
  logic src_closes;

  assign src_take   = src_valid & src_ready;
  assign src_closes = src_take & (src_row_q == last_row_q);

  // Register the west inputs
  logic         pred_write_q;
  logic         pred_drop_q;
  logic         pred_close_q;
  logic [2:0]   pred_cand_q;
  logic [8:0]   pred_row_q;
  logic [111:0] pred_samples_q;
  logic         src_write_q;
  logic [8:0]   src_write_row_q;
  logic [79:0]  src_samples_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_write_q    <= 1'b0;
      pred_drop_q     <= 1'b0;
      pred_close_q    <= 1'b0;
      pred_cand_q     <= '0;
      pred_row_q      <= '0;
      pred_samples_q  <= '0;
      src_write_q     <= 1'b0;
      src_write_row_q <= '0;
      src_samples_q   <= '0;
    end else begin
      pred_write_q    <= pred_take & pred_keep;
      pred_drop_q     <= pred_take & ~pred_keep;
      pred_close_q    <= pred_closes;
      pred_cand_q     <= pred_cand;
      pred_row_q      <= pred_row;
      pred_samples_q  <= pred_data[111:0];
      src_write_q     <= src_take;
      src_write_row_q <= src_row_q;
      src_samples_q   <= src_data;
    end
  end

  // Count rows of each candidate
  logic [9:0] cand_rows_q [6];
  logic [7:0] rows_short;
  logic [7:0] rows_full;
  logic       count_wrong;
  logic       load_finish;

  always_comb begin
    rows_short = '0;
    rows_full  = '0;
    for (int c = 0; c < 6; c++) begin
      rows_short[c] = (cand_rows_q[c] == {1'b0, last_row_q});
      rows_full[c]  = (cand_rows_q[c] == rows_q);
    end
  end

  // Check the count at the last row
  assign count_wrong = pred_close_q & ~(pred_write_q ? rows_short[pred_cand_q] : rows_full[pred_cand_q]);

  // End the load with the last write
  assign load_finish = loading_q & ~pred_ready_q & ~src_ready_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (rst | load_start) begin
        cand_rows_q[c] <= '0;
      end else if (pred_write_q & (pred_cand_q == 3'(c)) & (cand_rows_q[c] != 10'h3FF)) begin
        // Saturate so that repeated rows never wrap back to a count of R
        cand_rows_q[c] <= cand_rows_q[c] + 10'd1;
      end
    end
  end

  // Open and close the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q    <= 1'b0;
      rows_q       <= '0;
      last_row_q   <= '0;
      row_high_q   <= '1;
      cand_open_q  <= '0;
      pred_ready_q <= 1'b0;
      src_ready_q  <= 1'b0;
      src_row_q    <= '0;
    end else if (load_start) begin
      loading_q    <= 1'b1;
      rows_q       <= load_rows;
      last_row_q   <= 9'(load_rows - 10'd1);
      row_high_q   <= ~9'(load_rows - 10'd1);
      for (int c = 0; c < 8; c++) begin
        cand_open_q[c] <= (c < int'(load_cands));
      end
      pred_ready_q <= (load_cands != 3'd0);
      src_ready_q  <= 1'b1;
      src_row_q    <= '0;
    end else begin
      if (load_finish) begin
        loading_q <= 1'b0;
      end
      // Close candidates
      for (int c = 0; c < 8; c++) begin
        if (pred_take & pred_last & (pred_cand == 3'(c))) begin
          cand_open_q[c] <= 1'b0;
        end
      end
      if (pred_ends_load) begin
        pred_ready_q <= 1'b0;
      end
      if (src_take) begin
        src_row_q <= src_row_q + 9'd1;
      end
      if (src_closes) begin
        src_ready_q <= 1'b0;
      end
    end
  end

  // Report the load one cycle after its last write, so that the errors of that row are registered first
  logic finishing_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_tag      <= 1'b0;
      err_count    <= 1'b0;
      error_seen_q <= 1'b0;
      finishing_q  <= 1'b0;
      load_done_q  <= 1'b0;
      load_error_q <= 1'b0;
    end else begin
      err_tag      <= pred_drop_q;
      err_count    <= count_wrong;
      finishing_q  <= load_finish;
      load_done_q  <= finishing_q;
      load_error_q <= finishing_q & (error_seen_q | err_tag | err_count);
      if (load_start) begin
        error_seen_q <= 1'b0;
      end else if (err_tag | err_count) begin
        error_seen_q <= 1'b1;
      end
    end
  end

  // Select bank addresses
  logic [7:0]   cand_addr;
  logic [7:0]   src_addr;
  logic [127:0] cand_wdata;
  logic [127:0] src_wdata;

  assign cand_addr  = pred_write_q ? pred_row_q[8:1] : rd_row[8:1];
  assign src_addr   = src_write_q ? src_write_row_q[8:1] : rd_row[8:1];
  assign cand_wdata = {16'h0000, pred_samples_q};
  assign src_wdata  = {48'h0, src_samples_q};

  // Register read selects
  logic [11:0] sel_a_q;
  logic [11:0] sel_b_q;
  logic [1:0]  sel_src_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_a_q   <= '0;
      sel_b_q   <= '0;
      sel_src_q <= '0;
    end else begin
      for (int k = 0; k < 12; k++) begin
        sel_a_q[k] <= rd_en & (rd_cand_a == 3'(k / 2)) & (rd_row[0] == 1'(k % 2));
        sel_b_q[k] <= rd_en & (rd_cand_b == 3'(k / 2)) & (rd_row[0] == 1'(k % 2));
      end
      sel_src_q[0] <= rd_en & ~rd_row[0];
      sel_src_q[1] <= rd_en & rd_row[0];
    end
  end

  // Place candidate banks
  logic [127:0] cand_rdata [12];
  logic [111:0] pair_a [6];
  logic [111:0] pair_b [6];

  for (genvar k = 0; k < 12; k++) begin : g_cand
    logic bank_write;
    logic bank_read;

    assign bank_write = pred_write_q & (pred_cand_q == 3'(k / 2)) & (pred_row_q[0] == 1'(k % 2));
    assign bank_read  = rd_en & ((rd_cand_a == 3'(k / 2)) | (rd_cand_b == 3'(k / 2))) & (rd_row[0] == 1'(k % 2));

    gpm_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (cand_addr),
      .wdata (cand_wdata),
      .rdata (cand_rdata[k])
    );
  end

  // Merge each pair, then the six pairs
  always_comb begin
    row_a = '0;
    row_b = '0;
    for (int c = 0; c < 6; c++) begin
      pair_a[c] = ({112{sel_a_q[2*c]}} & cand_rdata[2*c][111:0]) | ({112{sel_a_q[2*c+1]}} & cand_rdata[2*c+1][111:0]);
      pair_b[c] = ({112{sel_b_q[2*c]}} & cand_rdata[2*c][111:0]) | ({112{sel_b_q[2*c+1]}} & cand_rdata[2*c+1][111:0]);
      row_a     = row_a | pair_a[c];
      row_b     = row_b | pair_b[c];
    end
  end

  // Place source banks
  logic [127:0] src_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_src
    logic bank_write;
    logic bank_read;

    assign bank_write = src_write_q & (src_write_row_q[0] == 1'(k % 2));
    assign bank_read  = rd_en & (rd_row[0] == 1'(k % 2));

    gpm_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (src_addr),
      .wdata (src_wdata),
      .rdata (src_rdata[k])
    );
  end

  assign row_src = ({80{sel_src_q[0]}} & src_rdata[0][79:0]) | ({80{sel_src_q[1]}} & src_rdata[1][79:0]);

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the single-port rule
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(rd_en && (pred_write_q || src_write_q)))
        else $error("gpm_buffers: bank write and read in one cycle");
      assert (!(load_start && loading_q))
        else $error("gpm_buffers: load started while a load is in progress");
    end
  end
`endif

endmodule
