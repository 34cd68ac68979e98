// Buffers unit test

`timescale 1ns / 1ps

module tb_gpm_buffers;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Ports
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;
  logic         src_valid;
  logic         src_ready;
  logic [79:0]  src_data;
  logic         load_start;
  logic [9:0]   load_rows;
  logic [2:0]   load_cands;
  logic         load_done;
  logic         load_error;
  logic         err_tag;
  logic         err_count;
  logic         loading;
  logic         rd_en;
  logic [8:0]   rd_row;
  logic [2:0]   rd_cand_a;
  logic [2:0]   rd_cand_b;
  logic [111:0] row_a;
  logic [111:0] row_b;
  logic [79:0]  row_src;

  gpm_buffers dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .load_start (load_start),
    .load_rows  (load_rows),
    .load_cands (load_cands),
    .load_done  (load_done),
    .load_error (load_error),
    .err_tag    (err_tag),
    .err_count  (err_count),
    .loading    (loading),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_cand_a  (rd_cand_a),
    .rd_cand_b  (rd_cand_b),
    .row_a      (row_a),
    .row_b      (row_b),
    .row_src    (row_src)
  );

  int errors = 0;

  // Expected bank contents
  logic [111:0] cand_mem [6][512];
  bit           cand_known [6][512];
  logic [79:0]  src_mem [512];
  bit           src_known [512];

  // Rows offered on the west ports, in order
  logic [127:0] pred_list [$];
  logic [79:0]  src_list [$];
  int           pred_gap_percent = 30;
  int           src_gap_percent = 30;

  // Load under test
  int rows_r;
  int cands_n;
  bit cand_closed [8];
  int cand_count [8];
  int expected_tags;
  int expected_counts;
  int seen_tags;
  int seen_counts;
  int done_pulses;
  bit done_error;
  int pred_taken;
  int src_taken;
  bit load_open;

  function automatic logic [127:0] pred_row(int cand, int row, bit last);
    logic [127:0] data;
    data[111:0]   = {$urandom, $urandom, $urandom, $urandom};
    data[120:112] = 9'(row);
    data[123:121] = 3'(cand);
    data[124]     = last;
    data[127:125] = 3'($urandom);
    return data;
  endfunction

  // West drivers: each row is held until taken, then the next follows after a random gap
  bit pred_was_taken;
  bit src_was_taken;

  bit withdraw = 1'b0;

  always @(negedge clk) begin
    if (rst || withdraw) begin
      pred_valid <= 1'b0;
      src_valid  <= 1'b0;
    end else begin
      if (!pred_valid || pred_was_taken) begin
        if (pred_list.size() != 0 && $urandom_range(0, 99) >= pred_gap_percent) begin
          pred_valid <= 1'b1;
          pred_data  <= pred_list.pop_front();
        end else begin
          pred_valid <= 1'b0;
        end
      end
      if (!src_valid || src_was_taken) begin
        if (src_list.size() != 0 && $urandom_range(0, 99) >= src_gap_percent) begin
          src_valid <= 1'b1;
          src_data  <= src_list.pop_front();
        end else begin
          src_valid <= 1'b0;
        end
      end
    end
  end

  // Model the write side
  always @(posedge clk) begin
    pred_was_taken <= pred_valid & pred_ready;
    src_was_taken  <= src_valid & src_ready;
    if (rst && (pred_ready || src_ready)) begin
      $error("ready high during reset");
      errors++;
    end
    if (!rst && pred_valid && pred_ready) begin
      int  cand;
      int  row;
      bit  last;
      cand = int'(pred_data[123:121]);
      row  = int'(pred_data[120:112]);
      last = pred_data[124];
      if (!load_open) begin
        $error("prediction row taken outside a load");
        errors++;
      end
      if (cand >= cands_n || cand_closed[cand]) begin
        expected_tags++;
      end else begin
        // A row beyond R is dropped, but its last mark still ends the candidate
        if (row >= rows_r) begin
          expected_tags++;
        end else begin
          cand_mem[cand][row]   = pred_data[111:0];
          cand_known[cand][row] = 1'b1;
          cand_count[cand]++;
        end
        if (last) begin
          cand_closed[cand] = 1'b1;
          if (cand_count[cand] != rows_r) begin
            expected_counts++;
          end
        end
      end
      pred_taken++;
    end
    if (!rst && src_valid && src_ready) begin
      if (!load_open || src_taken >= rows_r) begin
        $error("source row taken outside a load or beyond R");
        errors++;
      end else begin
        src_mem[src_taken]   = src_data;
        src_known[src_taken] = 1'b1;
      end
      src_taken++;
    end
    if (!rst) begin
      seen_tags   += int'(err_tag);
      seen_counts += int'(err_count);
      if (load_done) begin
        done_pulses++;
        done_error = load_error;
      end
    end
  end

  // Run one load and check its end
  task automatic run_load(int rows, int cands, int extra_pred, int extra_src, bit expect_error);
    int limit;
    int real_pred;
    rows_r          = rows;
    cands_n         = cands;
    expected_tags   = 0;
    expected_counts = 0;
    seen_tags       = 0;
    seen_counts     = 0;
    done_pulses     = 0;
    pred_taken      = 0;
    src_taken       = 0;
    for (int c = 0; c < 8; c++) begin
      cand_closed[c] = 1'b0;
      cand_count[c]  = 0;
    end

    // Rows of the next CU wait behind this load and must not be taken
    real_pred = pred_list.size() + int'(pred_valid);
    for (int i = 0; i < extra_pred; i++) begin
      pred_list.push_back(pred_row($urandom_range(0, 5), $urandom_range(0, rows - 1), 1'($urandom_range(0, 1))));
    end
    for (int i = 0; i < extra_src; i++) begin
      src_list.push_back(80'hBAD);
    end

    @(negedge clk);
    load_start = 1'b1;
    load_rows  = 10'(rows);
    load_cands = 3'(cands);
    load_open  = 1'b1;
    @(negedge clk);
    load_start = 1'b0;
    load_rows  = 'x;
    load_cands = 'x;

    limit = 0;
    while (done_pulses == 0 && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    repeat (6) @(negedge clk);
    load_open = 1'b0;
    if (done_pulses != 1 || done_error != expect_error) begin
      $error("load of R=%0d N=%0d: %0d done pulses, error %0d, expected one with error %0d", rows, cands, done_pulses, done_error, expect_error);
      errors++;
    end
    if (seen_tags != expected_tags || seen_counts != expected_counts) begin
      $error("error events %0d/%0d, expected %0d/%0d", seen_tags, seen_counts, expected_tags, expected_counts);
      errors++;
    end
    if (src_taken != rows || pred_taken != real_pred) begin
      $error("load took %0d of %0d source rows and %0d of %0d prediction rows", src_taken, rows, pred_taken, real_pred);
      errors++;
    end
    if (loading || pred_ready || src_ready) begin
      $error("load still open after load_done");
      errors++;
    end
    $display("[tb_gpm_buffers] load R=%0d N=%0d: %0d prediction rows taken, %0d tag errors, %0d count errors",
             rows, cands, pred_taken, seen_tags, seen_counts);
    // Withdraw the rows of the next CU, which this test never loads
    pred_list.delete();
    src_list.delete();
    withdraw = 1'b1;
    @(negedge clk);
    withdraw = 1'b0;
    @(negedge clk);
  endtask

  // Queue a clean load: every candidate in a random order, interleaved
  task automatic queue_rows(int rows, int cands);
    int next_row [6];
    int order [$];
    for (int c = 0; c < cands; c++) begin
      next_row[c] = 0;
      for (int r = 0; r < rows; r++) begin
        order.push_back(c);
      end
    end
    order.shuffle();
    foreach (order[i]) begin
      int c;
      c = order[i];
      pred_list.push_back(pred_row(c, next_row[c], next_row[c] == rows - 1));
      next_row[c]++;
    end
    for (int r = 0; r < rows; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
  endtask

  // Read rows of a pair and compare with the model in the cycle after each read
  bit           last_read;
  logic [111:0] want_a;
  logic [111:0] want_b;
  logic [79:0]  want_src;
  int           rows_checked = 0;

  always @(posedge clk) begin
    if (!rst && last_read) begin
      if ((!$isunknown(want_a) && row_a !== want_a) || (!$isunknown(want_b) && row_b !== want_b)
          || (!$isunknown(want_src) && row_src !== want_src)) begin
        $error("read data differs from the rows written");
        errors++;
      end
      rows_checked++;
    end
    last_read <= !rst && rd_en;
    want_a    <= cand_known[rd_cand_a][rd_row] ? cand_mem[rd_cand_a][rd_row] : 'x;
    want_b    <= cand_known[rd_cand_b][rd_row] ? cand_mem[rd_cand_b][rd_row] : 'x;
    want_src  <= src_known[rd_row] ? src_mem[rd_row] : 'x;
  end

  task automatic read_pass(int rows, int cand_a, int cand_b);
    for (int r = 0; r < rows; r++) begin
      @(negedge clk);
      rd_en     = 1'b1;
      rd_row    = 9'(r);
      rd_cand_a = 3'(cand_a);
      rd_cand_b = 3'(cand_b);
    end
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  task automatic read_random(int rows, int cands, int count);
    for (int i = 0; i < count; i++) begin
      int a;
      int b;
      a = $urandom_range(0, cands - 1);
      b = (a + $urandom_range(1, cands - 1)) % cands;
      @(negedge clk);
      rd_en     = ($urandom_range(0, 3) != 0);
      rd_row    = 9'($urandom_range(0, rows - 1));
      rd_cand_a = 3'(a);
      rd_cand_b = 3'(b);
    end
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  initial begin
    load_start = 1'b0;
    load_rows  = '0;
    load_cands = '0;
    load_open  = 1'b0;
    rd_en      = 1'b0;
    rd_row     = '0;
    rd_cand_a  = '0;
    rd_cand_b  = '0;
    for (int c = 0; c < 6; c++) begin
      for (int r = 0; r < 512; r++) begin
        cand_known[c][r] = 1'b0;
      end
    end
    for (int r = 0; r < 512; r++) begin
      src_known[r] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Rows offered before the load starts wait at the port
    $display("[tb_gpm_buffers] rows wait for the load");
    queue_rows(8, 2);
    repeat (20) @(negedge clk);
    if (pred_taken != 0 || src_taken != 0) begin
      $error("rows taken before load_start");
      errors++;
    end
    run_load(8, 2, 4, 4, 1'b0);
    read_pass(8, 0, 1);
    read_pass(8, 1, 0);

    // Full size with six candidates, then every pair
    $display("[tb_gpm_buffers] 64x64 with six candidates");
    queue_rows(512, 6);
    run_load(512, 6, 3, 3, 1'b0);
    for (int a = 0; a < 6; a++) begin
      read_pass(512, a, (a + 1) % 6);
    end
    read_random(512, 6, 3000);

    // Full-rate ports
    $display("[tb_gpm_buffers] back-to-back rows");
    pred_gap_percent = 0;
    src_gap_percent  = 0;
    queue_rows(64, 3);
    run_load(64, 3, 2, 2, 1'b0);
    read_random(64, 3, 300);
    pred_gap_percent = 30;
    src_gap_percent  = 30;

    // Discarded rows: candidate beyond the count, row beyond R, row after the last
    $display("[tb_gpm_buffers] rows that are discarded");
    pred_list.push_back(pred_row(3, 0, 1'b0));
    pred_list.push_back(pred_row(0, 16, 1'b0));
    queue_rows(16, 3);
    pred_list.insert(10, pred_row(7, 2, 1'b1));
    src_list.push_back(80'h0);
    run_load(16, 3, 0, 0, 1'b1);
    read_random(16, 3, 200);

    // A last-marked row beyond R ends its candidate short
    for (int r = 0; r < 16; r++) begin
      pred_list.push_back(pred_row(1, r, r == 15));
      if (r < 9) begin
        pred_list.push_back(pred_row(0, r, 1'b0));
      end
    end
    pred_list.push_back(pred_row(0, 300, 1'b1));
    for (int r = 0; r < 16; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
    run_load(16, 2, 2, 0, 1'b1);

    // A row after its candidate's last row while other candidates are open
    pred_list.push_back(pred_row(0, 7, 1'b1));
    for (int r = 0; r < 8; r++) begin
      pred_list.push_back(pred_row(0, r, r == 7));
    end
    for (int r = 0; r < 8; r++) begin
      pred_list.push_back(pred_row(1, r, r == 7));
    end
    for (int r = 0; r < 8; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
    run_load(8, 2, 0, 0, 1'b1);

    // Wrong row counts: a repeated row, and a candidate that ends short
    $display("[tb_gpm_buffers] row count errors");
    for (int r = 0; r < 32; r++) begin
      pred_list.push_back(pred_row(0, r, 1'b0));
      if (r == 5) begin
        pred_list.push_back(pred_row(0, 5, 1'b0));
      end
    end
    pred_list.push_back(pred_row(0, 31, 1'b1));
    for (int r = 0; r < 20; r++) begin
      pred_list.push_back(pred_row(1, r, r == 19));
    end
    for (int r = 0; r < 32; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
    run_load(32, 2, 0, 0, 1'b1);
    read_pass(32, 0, 1);

    // So many repeated rows that a plain 10-bit count would wrap back to R
    for (int i = 0; i < 1031; i++) begin
      pred_list.push_back(pred_row(0, i % 8, 1'b0));
    end
    pred_list.push_back(pred_row(0, 7, 1'b1));
    for (int r = 0; r < 8; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
    run_load(8, 1, 0, 0, 1'b1);

    // The row that ends the load is the one in error
    src_gap_percent  = 0;
    pred_gap_percent = 90;
    for (int r = 0; r < 7; r++) begin
      pred_list.push_back(pred_row(0, r, r == 6));
    end
    for (int r = 0; r < 8; r++) begin
      src_list.push_back({$urandom, $urandom, 16'($urandom)});
    end
    run_load(8, 1, 0, 0, 1'b1);
    src_gap_percent  = 30;
    pred_gap_percent = 30;

    // No candidates: the load ends with the source alone
    $display("[tb_gpm_buffers] loads of zero and one candidate");
    queue_rows(8, 0);
    run_load(8, 0, 2, 0, 1'b0);
    queue_rows(16, 1);
    run_load(16, 1, 2, 1, 1'b0);

    // Reset in mid-load: ready falls at once, the next load starts clean
    $display("[tb_gpm_buffers] reset in mid-load");
    queue_rows(64, 4);
    @(negedge clk);
    load_start = 1'b1;
    load_rows  = 10'd64;
    load_cands = 3'd4;
    rows_r     = 64;
    cands_n    = 4;
    load_open  = 1'b1;
    for (int c = 0; c < 8; c++) begin
      cand_closed[c] = 1'b0;
      cand_count[c]  = 0;
    end
    @(negedge clk);
    load_start = 1'b0;
    repeat (40) @(negedge clk);
    #0.5;
    rst = 1'b1;
    #0.1;
    if (pred_ready || src_ready) begin
      $error("ready not low in the reset cycle");
      errors++;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    load_open = 1'b0;
    pred_list.delete();
    src_list.delete();
    @(negedge clk);
    if (loading || load_done) begin
      $error("load state left after reset");
      errors++;
    end
    queue_rows(32, 4);
    run_load(32, 4, 2, 2, 1'b0);
    read_random(32, 4, 400);

    repeat (5) @(negedge clk);
    $display("[tb_gpm_buffers] %0d row reads checked", rows_checked);
    if (rows_checked < 5000) begin
      $error("too few reads checked");
      errors++;
    end
    if (errors == 0) begin
      $display("[tb_gpm_buffers] PASS");
    end else begin
      $display("[tb_gpm_buffers] FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
