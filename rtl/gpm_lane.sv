// Evaluation lane

module gpm_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [111:0] row_a,
  input  logic [111:0] row_b,
  input  logic [79:0]  row_src,
  input  logic [31:0]  weights,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [2:0]   row_in_block,
  input  logic [1:0]   row_pass,
  input  logic         active,
  input  logic [31:0]  rate,
  input  logic         et_enable,
  input  logic [19:0]  hyp_info_in,
  input  logic [31:0]  third_best,
  input  logic         third_valid,
  output logic         cost_valid,
  output logic [31:0]  cost,
  output logic [19:0]  hyp_info,
  output logic         stopped,
  output logic [1:0]   stopped_pass,
  output logic         busy
);

  function automatic logic [17:0] majority_shifted(logic [17:0] x, logic [17:0] y, logic [17:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic gclk;
  logic pipe_busy;

  // Gate the lane clock
  gpm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((row_valid & active) | pipe_busy | rst),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Carry row control with the data
  logic       stage_valid [1:6];
  logic       stage_first [1:6];
  logic       stage_last  [1:6];
  logic [2:0] stage_row   [1:6];
  logic [1:0] stage_pass  [1:6];

  // Carry block control
  logic       block_valid [7:9];
  logic       block_first [7:9];
  logic       block_last  [7:9];
  logic [1:0] block_pass  [7:9];

  logic       active_q;
  logic       take;

  // Hold active from row_first to the end of the pass
  assign take = row_valid & (row_first ? active : active_q);

  // Capture the row (stage 1)
  logic [111:0] input_a;
  logic [111:0] input_b;
  logic [79:0]  input_source;
  logic [31:0]  input_weights;

  always_ff @(posedge gclk) begin
    input_a       <= row_a;
    input_b       <= row_b;
    input_source  <= row_src;
    input_weights <= weights;
  end

  // Keep the context by pass number, because the next pass can start before this one's blocks reach the cost stage
  logic [31:0] context_rate [4];
  logic        context_et   [4];
  logic [19:0] context_info [4];

  always_ff @(posedge gclk) begin
    if (take && row_first) begin
      context_rate[row_pass] <= rate;
      context_et[row_pass]   <= et_enable;
      context_info[row_pass] <= hyp_info_in;
    end
  end

  // Blend to two vectors (stage 2)
  logic [10:0] blend_sum   [8];
  logic [10:0] blend_carry [8];
  logic [1:0]  blend_round [8];
  logic [79:0] source_2;

  for (genvar i = 0; i < 8; i++) begin : g_blend
    logic [13:0] sample_a;
    logic [13:0] sample_b;
    logic [3:0]  weight_a;
    logic [3:0]  weight_b;
    logic [17:0] part_a0;
    logic [17:0] part_a1;
    logic [17:0] part_a2;
    logic [17:0] part_b0;
    logic [17:0] part_b1;
    logic [17:0] part_b2;
    logic [17:0] sum_a;
    logic [17:0] carry_a;
    logic [17:0] sum_b;
    logic [17:0] carry_b;
    logic [17:0] sum_ab;
    logic [17:0] carry_ab;
    logic [17:0] sum_all;
    logic [17:0] carry_all;
    logic [8:0]  low_total;

    assign sample_a = input_a[14*i +: 14];
    assign sample_b = input_b[14*i +: 14];
    assign weight_a = input_weights[4*i +: 4];
    assign weight_b = 4'd8 - weight_a;

    // Select shifted samples by weight bit. Bit 3 is set only for weight 8, so it shares a product with bit 0.
    assign part_a0 = weight_a[3] ? {1'b0, sample_a, 3'b000} : (weight_a[0] ? {4'b0000, sample_a} : 18'd0);
    assign part_a1 = weight_a[1] ? {3'b000, sample_a, 1'b0} : 18'd0;
    assign part_a2 = weight_a[2] ? {2'b00, sample_a, 2'b00} : 18'd0;
    assign part_b0 = weight_b[3] ? {1'b0, sample_b, 3'b000} : (weight_b[0] ? {4'b0000, sample_b} : 18'd0);
    assign part_b1 = weight_b[1] ? {3'b000, sample_b, 1'b0} : 18'd0;
    assign part_b2 = weight_b[2] ? {2'b00, sample_b, 2'b00} : 18'd0;

    // Reduce the six products to two vectors
    assign sum_a     = part_a0 ^ part_a1 ^ part_a2;
    assign carry_a   = majority_shifted(part_a0, part_a1, part_a2);
    assign sum_b     = part_b0 ^ part_b1 ^ part_b2;
    assign carry_b   = majority_shifted(part_b0, part_b1, part_b2);
    assign sum_ab    = sum_a ^ carry_a ^ sum_b;
    assign carry_ab  = majority_shifted(sum_a, carry_a, sum_b);
    assign sum_all   = sum_ab ^ carry_ab ^ carry_b;
    assign carry_all = majority_shifted(sum_ab, carry_ab, carry_b);

    // Resolve the seven bits below the shift with the rounding constant 64, so only their carry (0 to 2) is registered
    assign low_total = 9'(sum_all[6:0]) + 9'(carry_all[6:0]) + 9'd64;

    always_ff @(posedge gclk) begin
      blend_sum[i]   <= sum_all[17:7];
      blend_carry[i] <= carry_all[17:7];
      blend_round[i] <= low_total[8:7];
    end
  end

  always_ff @(posedge gclk) begin
    source_2 <= input_source;
  end

  // Add, shift and clip (stage 3)
  logic [9:0]  predicted [8];
  logic [79:0] source_3;

  for (genvar i = 0; i < 8; i++) begin : g_predict
    logic [10:0] shifted;

    assign shifted = blend_sum[i] + blend_carry[i] + 11'(blend_round[i]);

    always_ff @(posedge gclk) begin
      predicted[i] <= shifted[10] ? 10'd1023 : shifted[9:0];
    end
  end

  always_ff @(posedge gclk) begin
    source_3 <= source_2;
  end

  // Subtract and first butterfly (stage 4)
  logic signed [11:0] butterfly [8];

  for (genvar j = 0; j < 4; j++) begin : g_butterfly
    logic signed [11:0] source_low;
    logic signed [11:0] source_high;
    logic signed [11:0] predicted_low;
    logic signed [11:0] predicted_high;

    assign source_low     = $signed({2'b00, source_3[10*j +: 10]});
    assign source_high    = $signed({2'b00, source_3[10*(j+4) +: 10]});
    assign predicted_low  = $signed({2'b00, predicted[j]});
    assign predicted_high = $signed({2'b00, predicted[j+4]});

    always_ff @(posedge gclk) begin
      butterfly[j]   <= source_low - predicted_low + source_high - predicted_high;
      butterfly[j+4] <= source_low - predicted_low - source_high + predicted_high;
    end
  end

  // Finish the row transform (stage 5)
  logic signed [13:0] row_coefficient [8];

  for (genvar u = 0; u < 8; u++) begin : g_row_transform
    localparam int HALF = (u >= 4) ? 4 : 0;
    localparam bit SIGN_1 = (u % 2) == 1;
    localparam bit SIGN_2 = ((u / 2) % 2) == 1;
    localparam bit SIGN_3 = SIGN_1 ^ SIGN_2;

    logic signed [13:0] term_0;
    logic signed [13:0] term_1;
    logic signed [13:0] term_2;
    logic signed [13:0] term_3;

    assign term_0 = 14'(butterfly[HALF]);
    assign term_1 = SIGN_1 ? -14'(butterfly[HALF+1]) : 14'(butterfly[HALF+1]);
    assign term_2 = SIGN_2 ? -14'(butterfly[HALF+2]) : 14'(butterfly[HALF+2]);
    assign term_3 = SIGN_3 ? -14'(butterfly[HALF+3]) : 14'(butterfly[HALF+3]);

    always_ff @(posedge gclk) begin
      row_coefficient[u] <= term_0 + term_1 + term_2 + term_3;
    end
  end

  // Accumulate the columns (stage 6), coefficient (u, v) at 8*u + v
  logic signed [16:0] accumulator [64];
  logic               accumulator_first;
  logic               accumulator_restart;
  logic [7:0]         accumulator_negate;

  // Decode the accumulator controls with stage 5, because each one fans out to over a hundred bits
  always_ff @(posedge gclk) begin
    accumulator_restart <= stage_row[4] == 3'd0;
    for (int u = 0; u < 8; u++) begin
      accumulator_negate[u] <= ^(3'(u) & stage_row[4]);
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_column_row
    for (genvar v = 0; v < 8; v++) begin : g_column
      logic signed [16:0] base;
      logic signed [16:0] addend;

      // Restart with the first row of each block
      assign base   = accumulator_restart ? 17'sd0 : accumulator[8*u+v];
      assign addend = 17'($signed(row_coefficient[v] ^ {14{accumulator_negate[u]}}));

      always_ff @(posedge gclk) begin
        accumulator[8*u+v] <= base + addend + 17'(accumulator_negate[u]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[5] && stage_row[5] == 3'd0) begin
      accumulator_first <= stage_first[5];
    end
  end

  // Sum magnitudes by four (stage 7)
  logic [17:0] quad_sum [16];

  for (genvar g = 0; g < 16; g++) begin : g_quad
    logic [15:0] magnitude [4];
    logic [3:0]  negative;

    // Take the one's complement of negative values and add their count back
    for (genvar k = 0; k < 4; k++) begin : g_magnitude
      assign negative[k]  = accumulator[4*g+k][16];
      assign magnitude[k] = accumulator[4*g+k][15:0] ^ {16{negative[k]}};
    end

    always_ff @(posedge gclk) begin
      quad_sum[g] <= 18'(magnitude[0]) + 18'(magnitude[1]) + 18'(magnitude[2]) + 18'(magnitude[3])
                   + 18'(negative[0]) + 18'(negative[1]) + 18'(negative[2]) + 18'(negative[3]);
    end
  end

  // Sum groups of four (stage 8)
  logic [19:0] group_sum [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge gclk) begin
      group_sum[g] <= 20'(quad_sum[4*g]) + 20'(quad_sum[4*g+1]) + 20'(quad_sum[4*g+2]) + 20'(quad_sum[4*g+3]);
    end
  end

  // Round the block to SATD8 (stage 9)
  logic [21:0] block_total;
  logic [19:0] block_satd;

  assign block_total = 22'(group_sum[0]) + 22'(group_sum[1]) + 22'(group_sum[2]) + 22'(group_sum[3]) + 22'd2;

  always_ff @(posedge gclk) begin
    block_satd <= block_total[21:2];
  end

  // Advance the valid flags
  logic block_done;

  assign block_done = stage_valid[6] && stage_row[6] == 3'd7;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active_q <= 1'b0;
      for (int s = 1; s <= 6; s++) begin
        stage_valid[s] <= 1'b0;
      end
      for (int s = 7; s <= 9; s++) begin
        block_valid[s] <= 1'b0;
      end
    end else begin
      if (row_valid && row_first) begin
        active_q <= active;
      end
      stage_valid[1] <= take;
      for (int s = 2; s <= 6; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      block_valid[7] <= block_done;
      for (int s = 8; s <= 9; s++) begin
        block_valid[s] <= block_valid[s-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    stage_first[1] <= row_first;
    stage_last[1]  <= row_last;
    stage_row[1]   <= row_in_block;
    stage_pass[1]  <= row_pass;
    for (int s = 2; s <= 6; s++) begin
      stage_first[s] <= stage_first[s-1];
      stage_last[s]  <= stage_last[s-1];
      stage_row[s]   <= stage_row[s-1];
      stage_pass[s]  <= stage_pass[s-1];
    end
    block_first[7] <= accumulator_first;
    block_last[7]  <= stage_last[6];
    block_pass[7]  <= stage_pass[6];
    for (int s = 8; s <= 9; s++) begin
      block_first[s] <= block_first[s-1];
      block_last[s]  <= block_last[s-1];
      block_pass[s]  <= block_pass[s-1];
    end
  end

  // Add the block to the cost (stage 10)
  logic [31:0] cost_q;
  logic [19:0] info_q;
  logic        cost_valid_q;
  logic        stopped_q;
  logic [1:0]  stopped_pass_q;
  logic        halted;
  logic [31:0] cost_base;
  logic [31:0] cost_next;
  logic [33:0] cost_margin;
  logic        accept;
  logic        finish;
  logic        stop;

  assign cost_base = block_first[9] ? context_rate[block_pass[9]] : cost_q;
  assign cost_next = cost_base + 32'(block_satd);

  // Take the sign of cost_base + block_satd - third_best from one three-input sum, so the compare does not wait for cost_next
  assign cost_margin = {2'b00, cost_base} + 34'(block_satd) + {2'b11, ~third_best} + 34'd1;

  // Ignore the rest of a stopped hypothesis until a new one starts
  assign accept = block_valid[9] && (block_first[9] || !halted);
  assign finish = accept && block_last[9];
  assign stop   = accept && !block_last[9] && context_et[block_pass[9]] && third_valid && !cost_margin[33];

  always_ff @(posedge gclk) begin
    if (accept) begin
      cost_q <= cost_next;
    end
    if (finish) begin
      info_q <= context_info[block_pass[9]];
    end
    if (stop) begin
      stopped_pass_q <= block_pass[9];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      cost_valid_q <= 1'b0;
      stopped_q    <= 1'b0;
      halted       <= 1'b0;
    end else begin
      cost_valid_q <= finish;
      stopped_q    <= stop;
      if (stop) begin
        halted <= 1'b1;
      end else if (block_valid[9] && block_first[9]) begin
        halted <= 1'b0;
      end
    end
  end

  // Stay busy until the pulse leaves
  always_comb begin
    pipe_busy = cost_valid_q | stopped_q;
    for (int s = 1; s <= 6; s++) begin
      pipe_busy = pipe_busy | stage_valid[s];
    end
    for (int s = 7; s <= 9; s++) begin
      pipe_busy = pipe_busy | block_valid[s];
    end
  end

  // Drive the outputs
  assign cost_valid   = cost_valid_q & ~rst;
  assign cost         = cost_q;
  assign hyp_info     = info_q;
  assign stopped      = stopped_q & ~rst;
  assign stopped_pass = stopped_pass_q;
  assign busy         = pipe_busy;

endmodule
