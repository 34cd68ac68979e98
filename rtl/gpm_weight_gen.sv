// Weight mask slice

module gpm_weight_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        build_start,
  input  logic [5:0]  build_mode,
  input  logic [1:0]  build_log2w,
  input  logic [1:0]  build_log2h,
  output logic        next_ready,
  input  logic        swap,
  input  logic        rd_en,
  input  logic [8:0]  rd_row,
  output logic [31:0] weights
);

  // angleIdx and distanceIdx of merge_gpm_partition_idx (ITU-T H.266, section 8.5.7)
  localparam logic [4:0] ANGLE [64] = '{
    5'd0,  5'd0,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,  5'd3,
    5'd3,  5'd3,  5'd4,  5'd4,  5'd4,  5'd4,  5'd5,  5'd5,
    5'd5,  5'd5,  5'd8,  5'd8,  5'd11, 5'd11, 5'd11, 5'd11,
    5'd12, 5'd12, 5'd12, 5'd12, 5'd13, 5'd13, 5'd13, 5'd13,
    5'd14, 5'd14, 5'd14, 5'd14, 5'd16, 5'd16, 5'd18, 5'd18,
    5'd18, 5'd19, 5'd19, 5'd19, 5'd20, 5'd20, 5'd20, 5'd21,
    5'd21, 5'd21, 5'd24, 5'd24, 5'd27, 5'd27, 5'd27, 5'd28,
    5'd28, 5'd28, 5'd29, 5'd29, 5'd29, 5'd30, 5'd30, 5'd30
  };

  localparam logic [1:0] DISTANCE [64] = '{
    2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2,
    2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3
  };

  // disLut
  localparam logic signed [4:0] DISPLACEMENT [32] = '{
     5'sd8,  5'sd8,  5'sd8,  5'sd8,  5'sd4,  5'sd4,  5'sd2,  5'sd1,
     5'sd0, -5'sd1, -5'sd2, -5'sd4, -5'sd4, -5'sd8, -5'sd8, -5'sd8,
    -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd4, -5'sd4, -5'sd2, -5'sd1,
     5'sd0,  5'sd1,  5'sd2,  5'sd4,  5'sd4,  5'sd8,  5'sd8,  5'sd8
  };

  logic gclk;
  logic building;

  // Gate the builder clock. The macros and the read side stay on clk.
  gpm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (building | rst),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // Latch the build request
  logic [5:0] mode_q;
  logic [1:0] log2w_q;
  logic [1:0] log2h_q;

  always_ff @(posedge gclk) begin
    if (build_start) begin
      mode_q  <= build_mode;
      log2w_q <= build_log2w;
      log2h_q <= build_log2h;
    end
  end

  // Derive the partition geometry (setup 1)
  logic [4:0]        angle;
  logic [1:0]        distance;
  logic [4:0]        angle_y;
  logic              shift_hor;
  logic signed [7:0] half_width;
  logic signed [7:0] half_height;
  logic signed [7:0] distance_x;
  logic signed [7:0] distance_y;
  logic signed [7:0] offset_x;
  logic signed [7:0] offset_y;

  // Keep disLut as zero, sign and log2 of the magnitude
  logic              displacement_x_zero;
  logic              displacement_x_negative;
  logic [1:0]        displacement_x_log;
  logic              displacement_y_zero;
  logic              displacement_y_negative;
  logic [1:0]        displacement_y_log;
  logic              flip;
  logic signed [7:0] offset_x_q;
  logic signed [7:0] offset_y_q;
  logic [5:0]        last_block;

  function automatic logic [1:0] magnitude_log(logic signed [4:0] value);
    case (value)
      5'sd8, -5'sd8: return 2'd3;
      5'sd4, -5'sd4: return 2'd2;
      5'sd2, -5'sd2: return 2'd1;
      default:       return 2'd0;
    endcase
  endfunction

  assign angle    = ANGLE[mode_q];
  assign distance = DISTANCE[mode_q];
  assign angle_y  = angle + 5'd8;

  assign shift_hor   = !(angle[3:0] == 4'd8 || (angle[3:0] != 4'd0 && log2h_q >= log2w_q));
  assign half_width  = -($signed(8'd4) <<< log2w_q);
  assign half_height = -($signed(8'd4) <<< log2h_q);

  // Subtract distanceIdx * W / 8 for angles from 16 on
  assign distance_x = angle[4] ? -$signed(8'(distance) << log2w_q) : $signed(8'(distance) << log2w_q);
  assign distance_y = angle[4] ? -$signed(8'(distance) << log2h_q) : $signed(8'(distance) << log2h_q);

  assign offset_x = shift_hor ? half_width + distance_x : half_width;
  assign offset_y = shift_hor ? half_height : half_height + distance_y;

  always_ff @(posedge gclk) begin
    displacement_x_zero     <= DISPLACEMENT[angle] == 5'sd0;
    displacement_x_negative <= DISPLACEMENT[angle][4];
    displacement_x_log      <= magnitude_log(DISPLACEMENT[angle]);
    displacement_y_zero     <= DISPLACEMENT[angle_y] == 5'sd0;
    displacement_y_negative <= DISPLACEMENT[angle_y][4];
    displacement_y_log      <= magnitude_log(DISPLACEMENT[angle_y]);
    flip                    <= !(angle >= 5'd13 && angle <= 5'd27);
    offset_x_q              <= offset_x;
    offset_y_q              <= offset_y;
    last_block              <= (6'd1 << (3'(log2w_q) + 3'(log2h_q))) - 6'd1;
  end

  // Form the origin and the steps (setup 2).
  // V(x, y) = weightIdxL + 4 is origin + step_x * x + step_y * y, where each step is 2 * disLut, negated when partFlip is 0.
  logic signed [12:0] origin_x;
  logic signed [12:0] origin_y_even;
  logic signed [12:0] origin_y_odd;

  logic signed [12:0] origin_even;
  logic signed [12:0] origin_odd;
  logic               step_x_zero;
  logic               step_x_negative;
  logic [1:0]         step_x_log;
  logic               step_y_zero;
  logic               step_y_negative;
  logic [1:0]         step_y_log;

  function automatic logic signed [12:0] signed_shift(logic signed [8:0] value, logic zero, logic negative, logic [1:0] shift);
    logic signed [12:0] shifted;
    shifted = 13'(value) <<< shift;
    if (zero) begin
      return 13'sd0;
    end
    return negative ? -shifted : shifted;
  endfunction

  // Use 2 * offset + 1 for the even row and 2 * offset + 3 for the odd one
  assign origin_x      = signed_shift({offset_x_q, 1'b1}, displacement_x_zero, displacement_x_negative ^ !flip, displacement_x_log);
  assign origin_y_even = signed_shift({offset_y_q, 1'b1}, displacement_y_zero, displacement_y_negative ^ !flip, displacement_y_log);
  assign origin_y_odd  = signed_shift({offset_y_q + 8'sd1, 1'b1}, displacement_y_zero, displacement_y_negative ^ !flip, displacement_y_log);

  always_ff @(posedge gclk) begin
    origin_even     <= 13'sd36 + origin_x + origin_y_even;
    origin_odd      <= 13'sd36 + origin_x + origin_y_odd;
    step_x_zero     <= displacement_x_zero;
    step_x_negative <= displacement_x_negative ^ !flip;
    step_x_log      <= displacement_x_log;
    step_y_zero     <= displacement_y_zero;
    step_y_negative <= displacement_y_negative ^ !flip;
    step_y_log      <= displacement_y_log;
  end

  // Count the words
  logic       config_valid;
  logic       setup_valid;
  logic       run;
  logic [7:0] word;
  logic       step_valid;
  logic       step_last;
  logic [7:0] step_word;
  logic       write_valid;
  logic       write_last;
  logic [7:0] write_address;

  always_ff @(posedge gclk) begin
    if (rst) begin
      config_valid <= 1'b0;
      setup_valid  <= 1'b0;
      run          <= 1'b0;
      step_valid   <= 1'b0;
      write_valid  <= 1'b0;
    end else if (build_start) begin
      config_valid <= 1'b1;
      setup_valid  <= 1'b0;
      run          <= 1'b0;
      step_valid   <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      config_valid <= 1'b0;
      setup_valid  <= config_valid;
      if (setup_valid) begin
        run <= 1'b1;
      end else if (run && word == {last_block, 2'b11}) begin
        run <= 1'b0;
      end
      step_valid  <= run;
      write_valid <= step_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (setup_valid) begin
      word <= 8'd0;
    end else if (run) begin
      word <= word + 8'd1;
    end
    step_word  <= word;
    step_last  <= word == {last_block, 2'b11};
    write_address <= step_word;
    write_last <= step_last;
  end

  assign building = build_start | config_valid | setup_valid | run | step_valid | write_valid;

  // Find V at the first sample of rows 2k and 2k+1, blocks in raster order
  logic [5:0]         block;
  logic [2:0]         block_x;
  logic [2:0]         block_y;
  logic [5:0]         row_y;
  logic [9:0]         span_x;
  logic [9:0]         span_y;
  logic signed [12:0] term_x;
  logic signed [12:0] term_y;
  logic signed [12:0] value_even;
  logic signed [12:0] value_odd;

  assign block   = word[7:2];
  assign block_x = 3'(block & ((6'd1 << log2w_q) - 6'd1));
  assign block_y = 3'(block >> log2w_q);
  assign row_y   = {block_y, word[1:0], 1'b0};

  // Shift instead of multiply, since every step is zero or a power of two
  assign span_x = 10'({block_x, 4'b0000}) << step_x_log;
  assign span_y = 10'({row_y, 1'b0}) << step_y_log;
  assign term_x = step_x_zero ? 13'sd0 : step_x_negative ? -$signed(13'(span_x)) : $signed(13'(span_x));
  assign term_y = step_y_zero ? 13'sd0 : step_y_negative ? -$signed(13'(span_y)) : $signed(13'(span_y));

  always_ff @(posedge gclk) begin
    value_even <= origin_even + term_x + term_y;
    value_odd  <= origin_odd + term_x + term_y;
  end

  // Clip the 16 weights of the word
  logic [63:0] write_data;
  logic [63:0] word_data;

  function automatic logic [3:0] clip_weight(logic signed [12:0] value);
    if (value[12]) begin
      return 4'd0;
    end
    if (value[11:6] != 6'd0) begin
      return 4'd8;
    end
    return {1'b0, value[5:3]};
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_column
    logic signed [12:0] column_step;

    // Add i * step_x, a constant for each shift and sign
    assign column_step = signed_shift(9'(2 * i), step_x_zero, step_x_negative, step_x_log);

    assign word_data[4*i +: 4]    = clip_weight(value_even + column_step);
    assign word_data[4*i+32 +: 4] = clip_weight(value_odd + column_step);
  end

  always_ff @(posedge gclk) begin
    write_data <= word_data;
  end

  // Swap current and next
  logic        current;
  logic        read_select;
  logic        read_half;
  logic        write_0;
  logic        write_1;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      current    <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (swap) begin
        current <= !current;
      end
      if (build_start || swap) begin
        next_ready <= 1'b0;
      end else if (write_valid && write_last) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_select <= current;
    read_half   <= rd_row[0];
  end

  // Read the current mask and write the other, so that no macro is read and written in one cycle
  assign write_0 = write_valid & current;
  assign write_1 = write_valid & !current;

  gpm_sram_256x64 u_mask_0 (
    .clk   (clk),
    .ce    ((rd_en & !current) | write_0),
    .we    (write_0),
    .addr  (write_0 ? write_address : rd_row[8:1]),
    .wdata (write_data),
    .rdata (read_data_0)
  );

  gpm_sram_256x64 u_mask_1 (
    .clk   (clk),
    .ce    ((rd_en & current) | write_1),
    .we    (write_1),
    .addr  (write_1 ? write_address : rd_row[8:1]),
    .wdata (write_data),
    .rdata (read_data_1)
  );

  // Select the row's half word
  always_comb begin
    if (read_select) begin
      weights = read_half ? read_data_1[63:32] : read_data_1[31:0];
    end else begin
      weights = read_half ? read_data_0[63:32] : read_data_0[31:0];
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no swap comes during a build, which would move the writes onto the mask being read
  always @(posedge clk) begin
    if (checks_armed && !rst && swap) begin
      assert (!(config_valid || setup_valid || run || step_valid || write_valid))
        else $error("gpm_weight_gen: swap while a mask is being built");
    end
  end
`endif

endmodule
