// Weight slice testbench

`timescale 1ns/1ps

module tb_gpm_weight_gen;

  // Type in angleIdx and distanceIdx by merge_gpm_partition_idx, and disLut
  int angle_table [64] = '{
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21, 21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30
  };
  int distance_table [64] = '{
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3
  };
  int dis_lut [32] = '{
    8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8, -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8
  };

  logic        clk = 1'b0;
  logic        rst;
  logic        test_mode;
  logic        build_start;
  logic [5:0]  build_mode;
  logic [1:0]  build_log2w;
  logic [1:0]  build_log2h;
  logic        next_ready;
  logic        swap;
  logic        rd_en;
  logic [8:0]  rd_row;
  logic [31:0] weights;

  int errors;
  int checked_rows;
  int cycle;
  int max_build_cycles [4][4];

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  gpm_weight_gen dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .build_start (build_start),
    .build_mode  (build_mode),
    .build_log2w (build_log2w),
    .build_log2h (build_log2h),
    .next_ready  (next_ready),
    .swap        (swap),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .weights     (weights)
  );

  // Compute the weight of sample i of row r straight from the formula, rows in block order
  function automatic int reference_weight(int mode, int log2w, int log2h, int r, int i);
    int width;
    int height;
    int angle;
    int distance;
    int blocks_across;
    int block;
    int x;
    int y;
    int part_flip;
    int shift_hor;
    int offset_x;
    int offset_y;
    int index;
    int index_l;
    int w;
    width  = 8 << log2w;
    height = 8 << log2h;
    angle    = angle_table[mode];
    distance = distance_table[mode];
    blocks_across = width / 8;
    block = r / 8;
    y = 8 * (block / blocks_across) + r % 8;
    x = 8 * (block % blocks_across) + i;
    part_flip = (angle >= 13 && angle <= 27) ? 0 : 1;
    shift_hor = (angle % 16 == 8 || (angle % 16 != 0 && height >= width)) ? 0 : 1;
    if (shift_hor == 0) begin
      offset_x = (-width) >>> 1;
      offset_y = ((-height) >>> 1) + (angle < 16 ? (distance * height) >>> 3 : -((distance * height) >>> 3));
    end else begin
      offset_x = ((-width) >>> 1) + (angle < 16 ? (distance * width) >>> 3 : -((distance * width) >>> 3));
      offset_y = (-height) >>> 1;
    end
    index = (((x + offset_x) <<< 1) + 1) * dis_lut[angle] + (((y + offset_y) <<< 1) + 1) * dis_lut[(angle + 8) % 32];
    index_l = (part_flip != 0) ? 32 + index : 32 - index;
    w = (index_l + 4) >>> 3;
    if (w < 0) w = 0;
    if (w > 8) w = 8;
    return w;
  endfunction

  // Track the mask in the current memory
  int current_mode;
  int current_log2w;
  int current_log2h;
  bit current_valid;

  // Check each read in the cycle after its address
  logic       check_pending;
  logic [8:0] check_row;
  int         check_mode;
  int         check_log2w;
  int         check_log2h;

  always @(posedge clk) begin
    check_pending <= rd_en && current_valid;
    check_row     <= rd_row;
    check_mode    <= current_mode;
    check_log2w   <= current_log2w;
    check_log2h   <= current_log2h;
  end

  always @(negedge clk) begin
    if (!rst && check_pending) begin
      for (int i = 0; i < 8; i++) begin
        int expected;
        expected = reference_weight(check_mode, check_log2w, check_log2h, int'(check_row), i);
        if ($isunknown(weights[4*i +: 4]) || weights[4*i +: 4] != 4'(expected)) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR mode %0d size %0dx%0d row %0d sample %0d: weight %0d, expected %0d",
                     check_mode, 8 << check_log2w, 8 << check_log2h, check_row, i, weights[4*i +: 4], expected);
          end
        end
      end
      checked_rows++;
    end
  end

  // Start a build of the next mask and wait for next_ready
  task automatic build_mask(int mode, int log2w, int log2h);
    int start;
    int words;
    @(negedge clk);
    build_start = 1'b1;
    build_mode  = 6'(mode);
    build_log2w = 2'(log2w);
    build_log2h = 2'(log2h);
    start = cycle;
    @(negedge clk);
    build_start = 1'b0;
    build_mode  = 6'($urandom);
    build_log2w = 2'($urandom);
    build_log2h = 2'($urandom);
    if (next_ready) begin
      errors++;
      $display("ERROR next_ready still high after build_start");
    end
    words = (8 << log2w) * (8 << log2h) / 16;
    while (!next_ready) begin
      @(negedge clk);
      if (cycle - start > words + 16) begin
        errors++;
        $display("ERROR build of mode %0d size %0dx%0d did not finish", mode, 8 << log2w, 8 << log2h);
        return;
      end
    end
    if (cycle - start <= words) begin
      errors++;
      $display("ERROR next_ready after %0d cycles, before all %0d words can be written", cycle - start, words);
    end
    if (cycle - start > max_build_cycles[log2w][log2h]) begin
      max_build_cycles[log2w][log2h] = cycle - start;
    end
  endtask

  task automatic swap_masks(int mode, int log2w, int log2h);
    @(negedge clk);
    swap = 1'b1;
    @(negedge clk);
    swap = 1'b0;
    current_mode  = mode;
    current_log2w = log2w;
    current_log2h = log2h;
    current_valid = 1'b1;
    if (next_ready) begin
      errors++;
      $display("ERROR next_ready still high after swap");
    end
  endtask

  // Read every row of the current mask once, in pass order or from the last row down
  task automatic read_mask(int log2w, int log2h, bit reverse);
    int rows;
    rows = (8 << log2w) * (8 << log2h) / 8;
    for (int r = 0; r < rows; r++) begin
      @(negedge clk);
      rd_en  = 1'b1;
      rd_row = reverse ? 9'(rows - 1 - r) : 9'(r);
    end
    @(negedge clk);
    rd_en  = 1'b0;
    rd_row = 9'($urandom);
  endtask

  int modes [$];
  int sizes_w [$];
  int sizes_h [$];
  int builds;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors = 0;
    checked_rows = 0;
    current_valid = 1'b0;
    rst = 1'b1;
    test_mode = 1'b0;
    build_start = 1'b0;
    build_mode = 6'd0;
    build_log2w = 2'd0;
    build_log2h = 2'd0;
    swap = 1'b0;
    rd_en = 1'b0;
    rd_row = 9'd0;
    for (int w = 0; w < 4; w++) begin
      for (int h = 0; h < 4; h++) begin
        max_build_cycles[w][h] = 0;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (next_ready) begin
      errors++;
      $display("ERROR next_ready high after reset");
    end

    // Shuffle every mode at every size
    for (int w = 0; w < 4; w++) begin
      for (int h = 0; h < 4; h++) begin
        for (int m = 0; m < 64; m++) begin
          modes.push_back(m);
          sizes_w.push_back(w);
          sizes_h.push_back(h);
        end
      end
    end
    for (int k = modes.size() - 1; k > 0; k--) begin
      int j;
      int t;
      j = $urandom_range(k, 0);
      t = modes[k];   modes[k] = modes[j];     modes[j] = t;
      t = sizes_w[k]; sizes_w[k] = sizes_w[j]; sizes_w[j] = t;
      t = sizes_h[k]; sizes_h[k] = sizes_h[j]; sizes_h[j] = t;
    end

    // Build the first mask, then read each mask while the next one is built
    $display("Building %0d masks, each read while the next is built", modes.size());
    build_mask(modes[0], sizes_w[0], sizes_h[0]);
    for (int k = 0; k < modes.size(); k++) begin
      swap_masks(modes[k], sizes_w[k], sizes_h[k]);
      if (k + 1 < modes.size()) begin
        fork
          read_mask(sizes_w[k], sizes_h[k], k % 2 == 1);
          build_mask(modes[k + 1], sizes_w[k + 1], sizes_h[k + 1]);
        join
      end else begin
        read_mask(sizes_w[k], sizes_h[k], 1'b0);
      end
      builds++;
      if (builds % 256 == 0) begin
        $display("  %0d masks checked, %0d rows, %0d errors", builds, checked_rows, errors);
      end
    end

    // Reset in the middle of a build, then build again
    $display("Reset during a build");
    @(negedge clk);
    build_start = 1'b1;
    build_mode  = 6'd17;
    build_log2w = 2'd3;
    build_log2h = 2'd3;
    @(negedge clk);
    build_start = 1'b0;
    repeat (40) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (300) @(negedge clk);
    if (next_ready) begin
      errors++;
      $display("ERROR next_ready set by a build that a reset interrupted");
    end
    build_mask(45, 1, 2);
    swap_masks(45, 1, 2);
    read_mask(1, 2, 1'b1);

    // Build twice without a swap
    $display("Second build without a swap");
    build_mask(20, 2, 1);
    build_mask(38, 3, 2);
    swap_masks(38, 3, 2);
    read_mask(3, 2, 1'b1);
    build_mask(3, 3, 3);
    swap_masks(3, 3, 3);
    read_mask(3, 3, 1'b0);

    // Print the build latency by size
    for (int w = 0; w < 4; w++) begin
      for (int h = 0; h < 4; h++) begin
        $display("  %2dx%-2d  %3d words  next_ready after %3d cycles", 8 << w, 8 << h,
                 (8 << w) * (8 << h) / 16, max_build_cycles[w][h]);
      end
    end

    if (checked_rows == 0) begin
      errors++;
      $display("ERROR no row was checked");
    end
    $display("%0d masks, %0d rows checked, %0d errors", builds + 4, checked_rows, errors);
    if (errors != 0) begin
      $fatal(1, "tb_gpm_weight_gen FAILED");
    end
    $display("tb_gpm_weight_gen PASSED");
    $finish;
  end

endmodule
