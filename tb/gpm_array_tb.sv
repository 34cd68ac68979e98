// GPM array testbench

`timescale 1ns/1ps

package gpm_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CTRL            = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS      = 12'h010;
  localparam logic [11:0] REG_SCRATCH         = 12'h014;
  localparam logic [11:0] REG_CNT_CU          = 12'h020;
  localparam logic [11:0] REG_CNT_HYP_DONE    = 12'h024;
  localparam logic [11:0] REG_CNT_HYP_STOPPED = 12'h028;
  localparam logic [11:0] REG_CNT_RES_BEATS   = 12'h02C;
  localparam logic [11:0] REG_CNT_BUSY        = 12'h030;
  localparam logic [11:0] REG_CNT_JOB_ERRORS  = 12'h034;
  localparam logic [11:0] REG_CNT_RES_STALL   = 12'h038;

  localparam logic [31:0] ID_VALUE    = 32'h47504D04;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ERR_STATUS bits
  localparam int ERROR_BEAT_TYPE = 1;
  localparam int ERROR_HEADER    = 2;
  localparam int ERROR_GROUP     = 4;
  localparam int ERROR_ROW       = 8;
  localparam int ERROR_ROW_COUNT = 16;

  // Sample content kinds
  localparam int CONTENT_RANDOM  = 0;
  localparam int CONTENT_NATURAL = 1;
  localparam int CONTENT_NEAR    = 2;
  localparam int CONTENT_FLIP    = 3;
  localparam int CONTENT_SPLIT   = 4;

  // merge_gpm_partition_idx to angleIdx and distanceIdx
  localparam int ANGLE_IDX [64] = '{
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
    5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30};

  localparam int DISTANCE_IDX [64] = '{
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
    2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
    2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3};

  localparam int DIS_LUT [32] = '{
    8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
    -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8};

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Weight of candidate A at column x, line y
  function automatic int gpm_weight(int mode, int width, int height, int x, int y);
    int angle;
    int distance;
    int part_flip;
    int shift_hor;
    int offset_x;
    int offset_y;
    int step;
    int weight_idx;
    int weight_l;
    angle = ANGLE_IDX[mode];
    distance = DISTANCE_IDX[mode];
    part_flip = (angle >= 13 && angle <= 27) ? 0 : 1;
    shift_hor = (angle % 16 == 8 || (angle % 16 != 0 && height >= width)) ? 0 : 1;
    if (shift_hor == 0) begin
      step = (distance * height) >>> 3;
      offset_x = (-width) >>> 1;
      offset_y = ((-height) >>> 1) + ((angle < 16) ? step : -step);
    end else begin
      step = (distance * width) >>> 3;
      offset_x = ((-width) >>> 1) + ((angle < 16) ? step : -step);
      offset_y = (-height) >>> 1;
    end
    weight_idx = (((x + offset_x) <<< 1) + 1) * DIS_LUT[angle]
               + (((y + offset_y) <<< 1) + 1) * DIS_LUT[(angle + 8) % 32];
    weight_l = (part_flip != 0) ? 32 + weight_idx : 32 - weight_idx;
    return clip3(0, 8, (weight_l + 4) >>> 3);
  endfunction

  function automatic int gpm_blend(int a, int b, int w);
    return clip3(0, 1023, (a * w + b * (8 - w) + 64) >>> 7);
  endfunction

  // SATD8 of one residual block, rows of eight
  function automatic int satd8(int d[64]);
    int v[64];
    int sum;
    int t0;
    int t1;
    v = d;
    for (int line = 0; line < 8; line++) begin
      for (int span = 1; span < 8; span = span * 2) begin
        for (int k = 0; k < 8; k++) begin
          if ((k & span) == 0) begin
            t0 = v[line * 8 + k];
            t1 = v[line * 8 + k + span];
            v[line * 8 + k] = t0 + t1;
            v[line * 8 + k + span] = t0 - t1;
          end
        end
      end
    end
    for (int column = 0; column < 8; column++) begin
      for (int span = 1; span < 8; span = span * 2) begin
        for (int k = 0; k < 8; k++) begin
          if ((k & span) == 0) begin
            t0 = v[k * 8 + column];
            t1 = v[(k + span) * 8 + column];
            v[k * 8 + column] = t0 + t1;
            v[(k + span) * 8 + column] = t0 - t1;
          end
        end
      end
    end
    sum = 0;
    for (int k = 0; k < 64; k++) sum += (v[k] < 0) ? -v[k] : v[k];
    return (sum + 2) >>> 2;
  endfunction

  function automatic int truncated_rice_bins(int value, int limit);
    return (value < limit) ? value + 1 : limit;
  endfunction

  function automatic int index_rate(int lambda, int candidates, int cand_a, int cand_b);
    int coded_b;
    int bin_count;
    coded_b = (cand_b > cand_a) ? cand_b - 1 : cand_b;
    bin_count = 6 + truncated_rice_bins(cand_a, candidates - 1) + truncated_rice_bins(coded_b, candidates - 2);
    return (lambda * bin_count + 8) >>> 4;
  endfunction

  function automatic bit size_valid(int width, int height);
    return (width <= 4 * height) && (height <= 4 * width);
  endfunction

  function automatic int log2_size(int size);
    return (size == 8) ? 0 : (size == 16) ? 1 : (size == 32) ? 2 : 3;
  endfunction

  // Column and line of the first sample of a row in block order
  function automatic int row_x(int width, int row);
    return 8 * ((row / 8) % (width / 8));
  endfunction

  function automatic int row_y(int width, int row);
    return 8 * ((row / 8) / (width / 8)) + row % 8;
  endfunction

  // Beat builders
  function automatic logic [63:0] header_word(int width, int height, int candidates, bit et, int groups,
                                              int lambda, int tag);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'(log2_size(width));
    word[3:2] = 2'(log2_size(height));
    word[6:4] = 3'(candidates);
    word[7] = et;
    word[12:8] = 5'(groups - 1);
    word[31:16] = 16'(lambda);
    word[47:32] = 16'(tag);
    word[63:62] = 2'b01;
    return word;
  endfunction

  function automatic logic [63:0] group_word(int cand_a, int cand_b, int count, logic [47:0] modes,
                                             logic [1:0] beat_type = 2'b10);
    logic [63:0] word;
    word = '0;
    word[47:0] = modes;
    word[50:48] = 3'(cand_a);
    word[53:51] = 3'(cand_b);
    word[56:54] = 3'(count - 1);
    word[63:62] = beat_type;
    return word;
  endfunction

  function automatic logic [127:0] pred_word(logic [111:0] samples, int cand, int row, bit last);
    logic [127:0] word;
    word = '0;
    word[111:0] = samples;
    word[120:112] = 9'(row);
    word[123:121] = 3'(cand);
    word[124] = last;
    return word;
  endfunction

  function automatic logic [63:0] result_word(int tag, bit error, bit empty, int rank, int cand_a, int cand_b,
                                              int mode, logic [31:0] cost);
    logic [63:0] word;
    word = '0;
    word[31:0] = cost;
    word[37:32] = 6'(mode);
    word[40:38] = 3'(cand_a);
    word[43:41] = 3'(cand_b);
    word[45:44] = 2'(rank);
    word[46] = empty;
    word[47] = error;
    word[63:48] = 16'(tag);
    return word;
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("tag %04h err %0d empty %0d rank %0d pair %0d,%0d mode %0d cost %0d",
                     word[63:48], word[47], word[46], word[45:44], word[40:38], word[43:41],
                     word[37:32], word[31:0]);
  endfunction

  // Position hash for sample content
  function automatic int unsigned mix32(int unsigned value);
    int unsigned v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int unsigned hash4(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return mix32(a ^ mix32(b ^ mix32(c ^ mix32(d + 32'h9e3779b9))));
  endfunction

  // Bench random numbers, independent of the simulator's own
  class gpm_random;
    int unsigned state;

    function new(int unsigned seed = 1);
      state = mix32(seed ^ 32'h5bd1e995) | 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return mix32(state);
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Sample content of one CU
  class gpm_content;
    int kind;
    int unsigned seed;
    int width;
    int height;
    int near_a;
    int near_b;
    int near_mode;
    int noise;

    function new(int kind, int unsigned seed, int width, int height);
      this.kind = kind;
      this.seed = seed;
      this.width = width;
      this.height = height;
      near_a = 0;
      near_b = 1;
      near_mode = 0;
      noise = 0;
    endfunction

    function int natural_base(int x, int y);
      return 96 + ((x * 5 + y * 3 + int'(seed % 512)) % 640) + int'(hash4(seed, 9, x, y) % 48);
    endfunction

    function int pred_sample(int cand, int row, int i);
      int x;
      int y;
      int unsigned value;
      x = row_x(width, row) + i;
      y = row_y(width, row);
      case (kind)
        CONTENT_NATURAL, CONTENT_NEAR:
          return clip3(0, 16383, (natural_base(x + cand, y + cand / 2) << 4)
                                 + int'(hash4(seed, cand + 16, x, y) % 96) - 48);
        CONTENT_FLIP: begin
          value = hash4(seed, cand, 0, i) % 16384;
          return (row % 2 == 1) ? int'(16383 - value) : int'(value);
        end
        CONTENT_SPLIT: begin
          if (cand < 2)
            return clip3(0, 16383, (natural_base(x, y) << 4) + int'(hash4(seed, cand, x, y) % 33) - 16);
          return (natural_base(x, y) < 512) ? 16383 : 0;
        end
        default:
          return int'(hash4(seed, cand, row, i) % 16384);
      endcase
    endfunction

    function int src_sample(int row, int i);
      int x;
      int y;
      int unsigned value;
      int w;
      x = row_x(width, row) + i;
      y = row_y(width, row);
      case (kind)
        CONTENT_NATURAL, CONTENT_SPLIT:
          return clip3(0, 1023, natural_base(x, y) + int'(hash4(seed, 99, x, y) % 9) - 4);
        CONTENT_NEAR: begin
          w = gpm_weight(near_mode, width, height, x, y);
          return clip3(0, 1023, gpm_blend(pred_sample(near_a, row, i), pred_sample(near_b, row, i), w)
                                + ((noise > 0) ? int'(hash4(seed, 77, row, i) % (2 * noise + 1)) - noise : 0));
        end
        CONTENT_FLIP: begin
          value = hash4(seed, 15, 0, i) % 1024;
          return (row % 2 == 1) ? int'(1023 - value) : int'(value);
        end
        default:
          return int'(hash4(seed, 15, row, i) % 1024);
      endcase
    endfunction

    function logic [111:0] pred_row(int cand, int row);
      logic [111:0] samples;
      for (int i = 0; i < 8; i++) samples[14 * i +: 14] = 14'(pred_sample(cand, row, i));
      return samples;
    endfunction

    function logic [79:0] src_row(int row);
      logic [79:0] samples;
      for (int i = 0; i < 8; i++) samples[10 * i +: 10] = 10'(src_sample(row, i));
      return samples;
    endfunction
  endclass

  // One hypothesis of a job
  class gpm_hyp;
    int order;
    int pass_index;
    int mode;
    int cand_a;
    int cand_b;
    int rate;
    int cost;
    int blocks[$];
  endclass

  // One job as sent, with its expected outcome
  class gpm_cu;
    string title;
    int serial;
    bit junk;
    logic [63:0] job_beats[$];
    logic [127:0] pred_words[$];
    logic [79:0] src_words[$];

    // Decoded header
    int width;
    int height;
    int rows;
    int candidates;
    int loaded;
    bit et;
    int lambda;
    int tag;
    bit header_ok;

    // Expected outcome
    logic [63:0] expected[3];
    int errors;
    bit job_error;
    int evaluated;
    int passes;
    int busy_full;
    int busy_min;
    int busy_max;
    int stopped_max;
    int stopped_min;
    int cut_passes;

    // Port events, as core cycle numbers (-1 for not yet)
    longint header_cycle;
    longint first_row_cycle;
    longint load_done_cycle;
    longint result_cycle[3];
    logic [63:0] observed[3];
    real first_row_ns;
    real load_done_ns;
    int pred_taken;
    int src_taken;
    int beats_taken;

    function new(string title);
      this.title = title;
      junk = 0;
      header_cycle = -1;
      first_row_cycle = -1;
      load_done_cycle = -1;
      result_cycle = '{-1, -1, -1};
      pred_taken = 0;
      src_taken = 0;
      beats_taken = 0;
      errors = 0;
      job_error = 0;
      evaluated = 0;
      passes = 0;
      busy_full = 0;
      busy_min = 0;
      busy_max = 0;
      stopped_max = 0;
      observed = '{'0, '0, '0};
      first_row_ns = 0.0;
      load_done_ns = 0.0;
      stopped_min = 0;
      cut_passes = 0;
    endfunction
  endclass

  // Port-level model of the core domain, with bank contents kept from CU to CU
  class gpm_model;
    int lanes;
    logic [111:0] bank [6][512];
    bit written [6][512];
    int err_status;
    int err_dontcare;

    function new(int lanes);
      this.lanes = lanes;
      err_status = 0;
      err_dontcare = 0;
      forget();
    endfunction

    // Mark every bank row unknown, as after a core reset
    function void forget();
      for (int c = 0; c < 6; c++)
        for (int r = 0; r < 512; r++)
          written[c][r] = 0;
    endfunction

    // Third smallest cost, or -1 below three
    function int third_cost(int costs[$]);
      int best[3];
      int value;
      if (costs.size() < 3) return -1;
      best = '{32'h7fffffff, 32'h7fffffff, 32'h7fffffff};
      foreach (costs[k]) begin
        value = costs[k];
        if (value < best[0]) begin
          best[2] = best[1];
          best[1] = best[0];
          best[0] = value;
        end else if (value < best[1]) begin
          best[2] = best[1];
          best[1] = value;
        end else if (value < best[2]) begin
          best[2] = value;
        end
      end
      return best[2];
    endfunction

    function void score(gpm_cu cu, gpm_hyp hyp);
      int d[64];
      int row;
      int x0;
      int y;
      int w;
      int a;
      int b;
      int s;
      hyp.rate = index_rate(cu.lambda, cu.candidates, hyp.cand_a, hyp.cand_b);
      hyp.cost = hyp.rate;
      for (int block = 0; block < cu.rows / 8; block++) begin
        for (int line = 0; line < 8; line++) begin
          row = 8 * block + line;
          if (!written[hyp.cand_a][row] || !written[hyp.cand_b][row])
            $fatal(1, "bench: %s reads unwritten row %0d of candidate %0d or %0d", cu.title, row,
                   hyp.cand_a, hyp.cand_b);
          x0 = row_x(cu.width, row);
          y = row_y(cu.width, row);
          for (int i = 0; i < 8; i++) begin
            w = gpm_weight(hyp.mode, cu.width, cu.height, x0 + i, y);
            a = int'(bank[hyp.cand_a][row][14 * i +: 14]);
            b = int'(bank[hyp.cand_b][row][14 * i +: 14]);
            s = int'(cu.src_words[row][10 * i +: 10]);
            d[line * 8 + i] = s - gpm_blend(a, b, w);
          end
        end
        hyp.blocks.push_back(satd8(d));
        hyp.cost += hyp.blocks[block];
      end
    endfunction

    // Stops with a third-best cost that sees the passes up to lag passes back. A pass counts as cut when
    // all its hypotheses stop early enough that the lane latency still ends it before its last row.
    function void stops(gpm_cu cu, gpm_hyp hyps[$], int lag, output int stopped, output int cut_passes,
                        output int busy_min, output int busy_max);
      bit final_cost[$];
      int visible[$];
      int threshold;
      int partial;
      int pass_stops;
      int last_stop;
      int pass_size;
      bit stop_here;
      stopped = 0;
      cut_passes = 0;
      busy_min = 0;
      busy_max = 0;
      foreach (hyps[k]) final_cost.push_back(0);
      for (int p = 0; p < cu.passes; p++) begin
        visible.delete();
        foreach (hyps[k])
          if (final_cost[k] && hyps[k].pass_index < p - lag)
            visible.push_back(hyps[k].cost);
        threshold = cu.et ? third_cost(visible) : -1;
        pass_stops = 0;
        pass_size = 0;
        last_stop = 0;
        foreach (hyps[k]) begin
          if (hyps[k].pass_index == p) begin
            pass_size++;
            stop_here = 0;
            partial = hyps[k].rate;
            if (threshold >= 0) begin
              for (int block = 0; block < hyps[k].blocks.size() - 1 && !stop_here; block++) begin
                partial += hyps[k].blocks[block];
                if (partial >= threshold) begin
                  stop_here = 1;
                  pass_stops++;
                  if (block > last_stop) last_stop = block;
                end
              end
            end
            if (stop_here) stopped++;
            else final_cost[k] = 1;
          end
        end
        if (pass_size > 0 && pass_stops == pass_size && 8 * (last_stop + 1) + 24 < cu.rows) begin
          cut_passes++;
          busy_max += 8 * (last_stop + 1) + 24;
        end else begin
          busy_max += cu.rows;
        end
        busy_min += any_final(hyps, final_cost, p) ? cu.rows : 8;
      end
    endfunction

    function bit any_final(gpm_hyp hyps[$], bit final_cost[$], int pass_index);
      foreach (hyps[k])
        if (hyps[k].pass_index == pass_index && final_cost[k]) return 1;
      return 0;
    endfunction

    function void run(gpm_cu cu);
      logic [63:0] header;
      logic [63:0] beat;
      logic [127:0] word;
      bit finished[6];
      int sent[6];
      int groups;
      int order;
      int count;
      int cand;
      int row;
      int cand_a;
      int cand_b;
      bit group_ok;
      bit complete;
      gpm_hyp hyps[$];
      gpm_hyp hyp;
      int best[3];
      int found;
      int cut_dummy;
      int busy_dummy;

      header = cu.job_beats[0];
      if (header[63:62] != 2'b01) begin
        cu.junk = 1;
        cu.errors = ERROR_BEAT_TYPE;
        err_status |= cu.errors;
        return;
      end

      // Decode the header
      cu.width = 8 << header[1:0];
      cu.height = 8 << header[3:2];
      cu.rows = cu.width * cu.height / 8;
      cu.candidates = int'(header[6:4]);
      cu.loaded = (cu.candidates > 6) ? 6 : cu.candidates;
      cu.et = header[7];
      groups = int'(header[12:8]) + 1;
      cu.lambda = int'(header[31:16]);
      cu.tag = int'(header[47:32]);
      cu.header_ok = cu.candidates >= 2 && cu.candidates <= 6 && size_valid(cu.width, cu.height);
      if (cu.job_beats.size() != groups + 1)
        $fatal(1, "bench: %s has %0d group beats for %0d groups", cu.title, cu.job_beats.size() - 1, groups);
      if (cu.src_words.size() != cu.rows)
        $fatal(1, "bench: %s has %0d source rows for %0d", cu.title, cu.src_words.size(), cu.rows);
      if (!cu.header_ok)
        cu.errors |= ERROR_HEADER;

      // Load the prediction rows as the write path takes them
      for (int c = 0; c < 6; c++) begin
        finished[c] = 0;
        sent[c] = 0;
      end
      complete = (cu.loaded == 0);
      foreach (cu.pred_words[k]) begin
        if (complete)
          $fatal(1, "bench: %s sends rows after its load is complete", cu.title);
        word = cu.pred_words[k];
        cand = int'(word[123:121]);
        row = int'(word[120:112]);

        // Drop a row of an unknown or finished candidate with its last mark. A row beyond R is dropped
        // too, but its last mark still ends the candidate's load.
        if (cand >= cu.loaded || finished[cand]) begin
          cu.errors |= ERROR_ROW;
        end else begin
          if (row >= cu.rows) begin
            cu.errors |= ERROR_ROW;
          end else begin
            bank[cand][row] = word[111:0];
            written[cand][row] = 1;
            sent[cand]++;
          end
          if (word[124]) begin
            finished[cand] = 1;
            if (sent[cand] != cu.rows) cu.errors |= ERROR_ROW_COUNT;
          end
        end
        complete = 1;
        for (int c = 0; c < cu.loaded; c++)
          if (!finished[c]) complete = 0;
      end
      if (!complete)
        $fatal(1, "bench: %s never completes its load", cu.title);

      // Split the groups into passes
      order = 0;
      cu.passes = 0;
      for (int g = 1; g <= groups; g++) begin
        beat = cu.job_beats[g];
        cand_a = int'(beat[50:48]);
        cand_b = int'(beat[53:51]);
        count = int'(beat[56:54]) + 1;
        group_ok = beat[63:62] == 2'b10 && cand_a != cand_b && cand_a < cu.candidates && cand_b < cu.candidates;
        if (!group_ok) begin
          if (cu.header_ok) cu.errors |= ERROR_GROUP;
          else err_dontcare |= ERROR_GROUP;
        end else if (cu.header_ok) begin
          for (int k = 0; k < count; k++) begin
            if (k % lanes == 0) cu.passes++;
            hyp = new();
            hyp.order = order + k;
            hyp.pass_index = cu.passes - 1;
            hyp.mode = int'(beat[6 * k +: 6]);
            hyp.cand_a = cand_a;
            hyp.cand_b = cand_b;
            score(cu, hyp);
            hyps.push_back(hyp);
          end
        end
        order += count;
      end
      cu.evaluated = hyps.size();
      cu.busy_full = cu.passes * cu.rows;
      cu.job_error = cu.errors != 0;
      stops(cu, hyps, 0, cu.stopped_max, cut_dummy, cu.busy_min, busy_dummy);
      stops(cu, hyps, 1, cu.stopped_min, cu.cut_passes, busy_dummy, cu.busy_max);

      // Rank by cost, then job order
      found = 0;
      for (int rank = 0; rank < 3; rank++) begin
        best[rank] = -1;
        foreach (hyps[k]) begin
          if ((rank == 0 || k != best[0]) && (rank < 2 || k != best[1])) begin
            if (best[rank] < 0 || hyps[k].cost < hyps[best[rank]].cost
                || (hyps[k].cost == hyps[best[rank]].cost && hyps[k].order < hyps[best[rank]].order))
              best[rank] = k;
          end
        end
        if (best[rank] >= 0) begin
          hyp = hyps[best[rank]];
          cu.expected[rank] = result_word(cu.tag, cu.job_error, 0, rank, hyp.cand_a, hyp.cand_b, hyp.mode,
                                          32'(hyp.cost));
        end else begin
          cu.expected[rank] = result_word(cu.tag, cu.job_error, 1, rank, 0, 0, 0, 32'hFFFFFFFF);
        end
      end
      err_status |= cu.errors;
    endfunction
  endclass

endpackage

module gpm_array_tb;

  import gpm_tb_pkg::*;

  parameter int LANES = 4;

  localparam int CU64_GOAL = ((64 + LANES - 1) / LANES) * 512 + 108;
  localparam int RES_HIGH = 0;
  localparam int RES_LOW = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_PARITY = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int OFFSET_UNKNOWN = 1000;
  localparam int NO_ERROR = 10000;
  localparam int LATE_READ = 100;
  localparam int SWEEP_MAX = 16;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;
  logic         src_valid;
  logic         src_ready;
  logic [79:0]  src_data;
  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gpm_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real drive_ns;
  longint cycle;
  bit axi_edge;
  bit axi_clock_edge;
  real last_clk_edge_ns;
  real last_axi_edge_ns;
  int error_count;
  int check_count;
  longint watchdog_limit;
  gpm_random rng;
  gpm_random rng_job;
  gpm_random rng_pred;
  gpm_random rng_src;
  gpm_random rng_res;
  gpm_random rng_axi;
  gpm_model model;
  event edge_done;
  int core_leaves;
  int axi_leaves;

  function automatic void finish_bench();
    $display("SUMMARY test=%s seed=%0d cycles=%0d checks=%0d errors=%0d", test_name, seed, cycle, check_count,
             error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Report a failed check, and end the run after ERROR_LIMIT of them
  function automatic void fail(string text);
    error_count++;
    $display("ERROR [cycle %0d, %0.3f ns] %s", cycle, $realtime, text);
    if (error_count >= ERROR_LIMIT) finish_bench();
  endfunction

  function automatic void check(bit condition, string text);
    check_count++;
    if (!condition) fail(text);
  endfunction

  // Clocks: s_axi_aclk rises on every other rising edge of clk. In test mode the AXI domain runs on clk, so
  // every edge of clk is also an edge of the AXI domain.
  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = $floor(period_ns * 200.0) / 1000.0;
    cycle = 0;
    axi_edge = 0;
    axi_clock_edge = 0;
    last_clk_edge_ns = 0.0;
    last_axi_edge_ns = 0.0;
    clk = 0;
    s_axi_aclk = 0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      axi_edge = !axi_edge;
      axi_clock_edge = axi_edge || test_mode === 1'b1;
      last_clk_edge_ns = $realtime;
      if (axi_clock_edge) last_axi_edge_ns = $realtime;
      clk = 1;
      s_axi_aclk = axi_edge;
      #(high_ns);
      clk = 0;
    end
  end

  // Handshake state, sampled once an edge and used by every other process
  bit job_taken;
  bit pred_taken;
  bit src_taken;
  bit res_taken;
  logic smp_awready;
  logic smp_wready;
  logic smp_bvalid;
  logic [1:0] smp_bresp;
  logic smp_arready;
  logic smp_rvalid;
  logic [31:0] smp_rdata;
  logic [1:0] smp_rresp;

  // Driver queues, each entry with its job and beat index
  logic [63:0] job_q[$];
  gpm_cu job_owner_q[$];
  int job_index_q[$];
  logic [127:0] pred_q[$];
  gpm_cu pred_owner_q[$];
  logic [79:0] src_q[$];
  gpm_cu src_owner_q[$];
  logic [63:0] exp_q[$];
  gpm_cu exp_owner_q[$];
  int job_gap;
  int pred_gap;
  int src_gap;
  int res_mode;
  int res_percent;
  int res_low_parity;
  bit job_flush;
  bit pred_flush;
  bit src_flush;

  // Counts since the last counter clear or core reset
  int count_cu;
  int count_hyp;
  int count_stopped_min;
  int count_stopped_max;
  int count_busy_max;
  int count_busy_min;
  int count_beats;
  int count_job_errors;
  int beats_odd;
  int beats_even;

  // Stall cycles on res_. A counter clear acts at the core edges up to the next AXI edge after its write, stalled
  // or not, so clear_active zeroes the count there and clear_counts leaves it alone. stall_register holds the
  // count that a read accepted at the current edge returns.
  int count_stall;
  int stall_register;
  bit clear_active;
  int stalls_odd;
  int stalls_even;
  int stall_repeats;
  bit res_stalled;
  bit res_stalled_last;
  longint stall_start_edge;

  function automatic void clear_counts();
    count_cu = 0;
    count_hyp = 0;
    count_stopped_min = 0;
    count_stopped_max = 0;
    count_busy_max = 0;
    count_busy_min = 0;
    count_beats = 0;
    count_job_errors = 0;
  endfunction

  // Reset tracking: edges seen with the reset low, and after its release
  int core_low_edges;
  int core_high_edges;
  int axi_low_edges;
  int axi_high_edges;
  bit core_closed;
  bit axi_closed;
  bit core_up;
  bit axi_up;
  bit core_started;
  bit monitor_on;
  longint core_edge_l;
  longint core_edge_e;
  longint axi_edge_l;
  int closed_core_edges;
  int closed_axi_edges;
  bit axi_abort;

  function automatic void check_transfer_order(gpm_cu owner, string port);
    if (owner.header_cycle < 0 || owner.header_cycle >= cycle)
      fail($sformatf("%s row of %s accepted before its header (header at %0d)", port, owner.title,
                     owner.header_cycle));
    if (owner.first_row_cycle < 0) begin
      owner.first_row_cycle = cycle;
      owner.first_row_ns = $realtime;
    end
  endfunction

  function automatic void check_load_done(gpm_cu owner);
    if (owner.pred_taken == owner.pred_words.size() && owner.src_taken == owner.src_words.size()) begin
      owner.load_done_cycle = cycle;
      owner.load_done_ns = $realtime;
    end
  endfunction

  function automatic void take_result();
    gpm_cu owner;
    logic [63:0] expected;
    if (cycle % 2 == 1) beats_odd++;
    else beats_even++;
    count_beats++;
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected result beat: %s", result_text(res_data)));
      return;
    end
    expected = exp_q.pop_front();
    owner = exp_owner_q.pop_front();
    check_count++;
    if (res_data !== expected)
      fail($sformatf("%s result beat %0d:\n    expected %s\n    observed %s", owner.title, owner.beats_taken,
                     result_text(expected), result_text(res_data)));
    owner.result_cycle[owner.beats_taken] = cycle;
    owner.observed[owner.beats_taken] = res_data;
    owner.beats_taken++;
  endfunction

  // Discard what the core domain held at its reset
  function automatic void core_discard();
    job_q.delete();
    job_owner_q.delete();
    job_index_q.delete();
    pred_q.delete();
    pred_owner_q.delete();
    src_q.delete();
    src_owner_q.delete();
    exp_q.delete();
    exp_owner_q.delete();
    job_flush = 1;
    pred_flush = 1;
    src_flush = 1;
    model.forget();
    model.err_status = 0;
    model.err_dontcare = 0;
    clear_counts();
    count_stall = 0;
  endfunction

  // Sample every port at the rising edge of clk
  always @(posedge clk) begin
    job_taken = job_valid && job_ready;
    pred_taken = pred_valid && pred_ready;
    src_taken = src_valid && src_ready;
    res_taken = res_valid && res_ready;

    // Track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_high_edges++;
      if (core_high_edges == 2) core_edge_l = cycle;
    end
    core_closed = (!rst_n && core_low_edges >= 3) || (rst_n && core_low_edges >= 2 && core_high_edges <= 2);

    // Judge no transfer before the first reset has acted, since the start state is random
    if (!core_started) begin
      job_taken = 0;
      pred_taken = 0;
      src_taken = 0;
      res_taken = 0;
    end

    // Check that the core ports are closed during the reset
    if (core_closed) begin
      closed_core_edges++;
      check(pred_ready === 1'b0 && src_ready === 1'b0 && job_ready === 1'b0 && res_valid === 1'b0,
            $sformatf("core ready/valid not low in reset: pred_ready %b src_ready %b job_ready %b res_valid %b",
                      pred_ready, src_ready, job_ready, res_valid));
      job_taken = 0;
      pred_taken = 0;
      src_taken = 0;
      res_taken = 0;
    end else if (monitor_on && core_up) begin
      if ($isunknown({pred_ready, src_ready, job_ready, res_valid}))
        fail("core ready/valid unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("result beat unknown");
    end

    // Complete the transfers of this edge
    if (job_taken) begin
      void'(job_q.pop_front());
      if (job_index_q.pop_front() == 0) job_owner_q[0].header_cycle = cycle;
      void'(job_owner_q.pop_front());
    end
    if (pred_taken) begin
      void'(pred_q.pop_front());
      check_transfer_order(pred_owner_q[0], "prediction");
      pred_owner_q[0].pred_taken++;
      check_load_done(pred_owner_q[0]);
      void'(pred_owner_q.pop_front());
    end
    if (src_taken) begin
      void'(src_q.pop_front());
      check_transfer_order(src_owner_q[0], "source");
      src_owner_q[0].src_taken++;
      check_load_done(src_owner_q[0]);
      void'(src_owner_q.pop_front());
    end
    if (res_taken) take_result();

    // Count a stall, then let a clear in progress win over it
    stall_register = count_stall;
    res_stalled = core_started && !core_closed && res_valid === 1'b1 && res_ready === 1'b0;
    if (res_stalled) begin
      count_stall++;
      if (cycle % 2 == 1) stalls_odd++;
      else stalls_even++;
      if (res_stalled_last) stall_repeats++;
      else stall_start_edge = cycle;
    end
    res_stalled_last = res_stalled;
    if (clear_active) begin
      count_stall = 0;
      if (axi_clock_edge) clear_active = 0;
    end

    // Leave or discard on the core reset edges
    if (!rst_n && core_low_edges == 2) begin
      core_up = 0;
      core_edge_e = cycle;
      core_discard();
    end
    if (rst_n && core_low_edges >= 2 && core_high_edges == 2) begin
      core_low_edges = 0;
      core_high_edges = 0;
      core_up = 1;
      core_started = 1;
      core_leaves++;
    end else if (rst_n && core_low_edges == 1) begin
      core_low_edges = 0;
      core_high_edges = 0;
    end

    // AXI domain, on the edges that s_axi_aclk shares, or on every edge in test mode
    if (axi_clock_edge) begin
      smp_awready = s_axi_awready;
      smp_wready = s_axi_wready;
      smp_bvalid = s_axi_bvalid;
      smp_bresp = s_axi_bresp;
      smp_arready = s_axi_arready;
      smp_rvalid = s_axi_rvalid;
      smp_rdata = s_axi_rdata;
      smp_rresp = s_axi_rresp;
      if (!s_axi_aresetn) begin
        axi_low_edges++;
        axi_high_edges = 0;
      end else if (axi_low_edges > 0) begin
        axi_high_edges++;
        if (axi_high_edges == 2) axi_edge_l = cycle;
      end
      axi_closed = (!s_axi_aresetn && axi_low_edges >= 3)
                || (s_axi_aresetn && axi_low_edges >= 2 && axi_high_edges <= 2);
      if (axi_closed) begin
        closed_axi_edges++;
        check({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 5'b0,
              $sformatf("AXI ready/valid not low in reset: aw %b w %b b %b ar %b r %b", s_axi_awready,
                        s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        smp_awready = 0;
        smp_wready = 0;
        smp_bvalid = 0;
        smp_arready = 0;
        smp_rvalid = 0;
      end else if (monitor_on && axi_up) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail("AXI ready/valid unknown");
      end
      if (!s_axi_aresetn && axi_low_edges == 2) begin
        axi_up = 0;
        axi_abort = 1;
      end
      if (s_axi_aresetn && axi_low_edges >= 2 && axi_high_edges == 2) begin
        axi_low_edges = 0;
        axi_high_edges = 0;
        axi_up = 1;
        axi_abort = 0;
        axi_leaves++;
      end else if (s_axi_aresetn && axi_low_edges == 1) begin
        axi_low_edges = 0;
        axi_high_edges = 0;
      end
    end

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_bench();
    end
    -> edge_done;
  end

  // Check that ready and valid change only at their clock edges
  always @(pred_ready or src_ready or job_ready or res_valid) begin
    if (monitor_on && $realtime != last_clk_edge_ns)
      fail($sformatf("core ready/valid changed at %0.3f ns, away from the clk edge at %0.3f ns", $realtime,
                     last_clk_edge_ns));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid) begin
    if (monitor_on && $realtime != last_axi_edge_ns)
      fail($sformatf("AXI ready/valid changed at %0.3f ns, away from the AXI clock edge at %0.3f ns",
                     $realtime, last_axi_edge_ns));
  end

  // Job, row and result drivers, changing their outputs a little after each edge
  always begin
    @(edge_done);
    #(drive_ns);
    if (job_flush || !job_valid || job_taken) begin
      job_flush = 0;
      if (job_q.size() > 0 && !rng_job.chance(job_gap)) begin
        job_valid = 1;
        job_data = job_q[0];
      end else begin
        job_valid = 0;
      end
    end
  end

  always begin
    @(edge_done);
    #(drive_ns);
    if (pred_flush || !pred_valid || pred_taken) begin
      pred_flush = 0;
      if (pred_q.size() > 0 && !rng_pred.chance(pred_gap)) begin
        pred_valid = 1;
        pred_data = pred_q[0];
      end else begin
        pred_valid = 0;
      end
    end
  end

  always begin
    @(edge_done);
    #(drive_ns);
    if (src_flush || !src_valid || src_taken) begin
      src_flush = 0;
      if (src_q.size() > 0 && !rng_src.chance(src_gap)) begin
        src_valid = 1;
        src_data = src_q[0];
      end else begin
        src_valid = 0;
      end
    end
  end

  always begin
    @(edge_done);
    #(drive_ns);
    if (!core_started) res_ready = 0;
    else case (res_mode)
      RES_HIGH:   res_ready = 1;
      RES_LOW:    res_ready = 0;
      RES_PARITY: res_ready = (cycle + 1) % 2 != res_low_parity;
      default:    res_ready = rng_res.chance(res_percent);
    endcase
  end

  // Wait for edges
  task automatic tick(int count = 1);
    repeat (count) @(edge_done);
  endtask

  task automatic axi_tick();
    do @(edge_done); while (!axi_clock_edge);
  endtask

  // AXI4-Lite manager settings and the edges of its last accepted write and read
  int axi_bready_stall;
  int axi_rready_stall;
  int axi_stall_min;
  longint axi_write_edge;
  longint axi_read_edge;
  int axi_read_stall;

  // Requests to the AXI4-Lite manager, which runs as one process
  bit axi_req_write;
  bit axi_req_read;
  bit axi_req_now;
  logic [11:0] axi_req_waddr;
  logic [11:0] axi_req_raddr;
  logic [31:0] axi_req_wdata;
  logic [1:0] axi_res_bresp;
  logic [1:0] axi_res_rresp;
  logic [31:0] axi_res_rdata;
  bit axi_res_completed;
  bit axi_busy;
  event axi_go;

  always begin
    int write_state;
    int read_state;
    int write_wait;
    int read_wait;
    int write_edges;
    int read_edges;
    bit write_seen;
    bit read_seen;
    logic [31:0] read_first;
    int spin;
    bit leave;
    @(axi_go);
    axi_res_bresp = 2'b11;
    axi_res_rresp = 2'b11;
    axi_res_rdata = '0;
    axi_res_completed = 0;
    write_seen = 0;
    read_seen = 0;
    read_first = '0;
    write_edges = 0;
    read_edges = 0;
    if (!axi_req_now) axi_tick();
    #(drive_ns);
    if (!axi_abort) begin
      // Offer the requests
      write_state = axi_req_write ? 1 : 0;
      read_state = axi_req_read ? 1 : 0;
      write_wait = rng_axi.range(axi_stall_min, axi_bready_stall);
      read_wait = rng_axi.range(axi_stall_min, axi_rready_stall);
      if (axi_req_write) begin
        s_axi_awaddr = axi_req_waddr;
        s_axi_wdata = axi_req_wdata;
        s_axi_wstrb = 4'(rng_axi.next());
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end
      if (axi_req_read) begin
        s_axi_araddr = axi_req_raddr;
        s_axi_arvalid = 1;
      end
      spin = 0;
      leave = 0;
      axi_res_completed = 1;
      while ((write_state != 0 || read_state != 0) && !leave) begin
        axi_tick();

        // Write address and data, then response
        if (write_state == 1) begin
          if (smp_awready !== smp_wready)
            fail($sformatf("write to %03h: address and data ready differ (awready %b wready %b)", axi_req_waddr,
                           smp_awready, smp_wready));
          if (smp_awready === 1'b1 && smp_wready === 1'b1) begin
            write_state = 2;
            axi_write_edge = cycle;
            if (axi_req_waddr == REG_CTRL && axi_req_wdata[0]) clear_active = 1;
          end
        end else if (write_state == 2) begin
          write_edges++;
          if (write_edges == 1)
            check(smp_bvalid === 1'b1, $sformatf("write to %03h: no response one AXI cycle after acceptance",
                                                 axi_req_waddr));
          if (write_seen && smp_bvalid !== 1'b1)
            fail($sformatf("write to %03h: bvalid withdrawn before bready", axi_req_waddr));
          if (smp_bvalid === 1'b1) write_seen = 1;
          if (smp_bvalid === 1'b1 && s_axi_bready) begin
            axi_res_bresp = smp_bresp;
            write_state = 0;
          end
        end

        // Read address, then data
        if (read_state == 1) begin
          if (smp_arready === 1'b1) begin
            read_state = 2;
            axi_read_edge = cycle;
            axi_read_stall = stall_register;
          end
        end else if (read_state == 2) begin
          read_edges++;
          if (read_edges == 1)
            check(smp_rvalid === 1'b1, $sformatf("read of %03h: no data one AXI cycle after acceptance",
                                                 axi_req_raddr));
          if (read_seen && (smp_rvalid !== 1'b1 || smp_rdata !== read_first))
            fail($sformatf("read of %03h: rvalid or rdata changed before rready", axi_req_raddr));
          if (smp_rvalid === 1'b1 && !read_seen) begin
            read_seen = 1;
            read_first = smp_rdata;
          end
          if (smp_rvalid === 1'b1 && s_axi_rready) begin
            axi_res_rdata = smp_rdata;
            axi_res_rresp = smp_rresp;
            read_state = 0;
          end
        end

        // Abandon the access at the AXI reset, or drive the next cycle
        if (axi_abort) begin
          axi_res_completed = 0;
          leave = 1;
        end else if (++spin > 200) begin
          fail($sformatf("AXI access timed out (write %0d at %03h, read %0d at %03h)", axi_req_write,
                         axi_req_waddr, axi_req_read, axi_req_raddr));
          axi_res_completed = 0;
          leave = 1;
        end else begin
          #(drive_ns);
          if (write_state != 1) begin
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
          end
          if (read_state != 1) s_axi_arvalid = 0;
          s_axi_bready = (write_state == 2) && (write_wait == 0);
          s_axi_rready = (read_state == 2) && (read_wait == 0);
          if (write_state == 2 && write_wait > 0) write_wait--;
          if (read_state == 2 && read_wait > 0) read_wait--;
        end
      end
      #(drive_ns);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
    end
    axi_busy = 0;
  end

  // Job building
  localparam int ORDER_CANDIDATE = 0;
  localparam int ORDER_INTERLEAVED = 1;
  localparam int ORDER_SHUFFLED = 2;

  int next_tag;
  int cu_serial;

  // Cases written by the reference model's generator
  logic [127:0] case_words [0:16383];

  // Keep the procedures and tests in a class. Verilator inlines every module task into its caller, which made
  // the bench take minutes to compile, and compiles class methods as functions of their own.
  class gpm_bench;
    bit [4:0] pending_alone;
    int visible_last[5];

    // Move to a random time between two edges of clk
    task between_edges();
      @(edge_done);
      #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
    endtask

    // Offer a write, a read, or both at the same edge, and wait for the outcome
    task axi_access(input bit do_write, input logic [11:0] write_addr, input logic [31:0] write_data,
                    input bit do_read, input logic [11:0] read_addr, output logic [1:0] write_resp,
                    output logic [31:0] read_data, output logic [1:0] read_resp, output bit completed,
                    input bit start_now = 0);
      while (axi_busy) tick();
      axi_req_write = do_write;
      axi_req_read = do_read;
      axi_req_now = start_now;
      axi_req_waddr = write_addr;
      axi_req_raddr = read_addr;
      axi_req_wdata = write_data;
      axi_busy = 1;
      -> axi_go;
      wait (!axi_busy);
      write_resp = axi_res_bresp;
      read_data = axi_res_rdata;
      read_resp = axi_res_rresp;
      completed = axi_res_completed;
    endtask

    task axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
      logic [31:0] unused_data;
      logic [1:0] unused_resp;
      bit completed;
      axi_access(1, addr, data, 0, 12'h0, resp, unused_data, unused_resp, completed);
      if (!completed) fail($sformatf("write to %03h did not complete", addr));
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      logic [1:0] unused_resp;
      bit completed;
      axi_access(0, 12'h0, 32'h0, 1, addr, unused_resp, data, resp, completed);
      if (!completed) fail($sformatf("read of %03h did not complete", addr));
    endtask

    task write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
      logic [1:0] resp;
      axi_write(addr, data, resp);
      check(resp === expect_resp, $sformatf("write to %03h: response %b, expected %b", addr, resp, expect_resp));
    endtask

    task read_reg(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      check(resp === RESP_OKAY, $sformatf("read of %03h: response %b", addr, resp));
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                    input string text);
      logic [31:0] data;
      read_reg(addr, data);
      check((data & mask) === (expected & mask),
            $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", text, addr, data, expected, mask));
    endtask

    // Counters against the bench's own counts
    task check_counters(input string where);
      logic [31:0] values[7];
      logic [31:0] cus;
      logic [31:0] done;
      logic [31:0] stopped;
      logic [31:0] beats;
      logic [31:0] busy;
      logic [31:0] job_errors;
      logic [31:0] stalls;
      for (int k = 0; k < 7; k++) read_reg(12'(REG_CNT_CU + 4 * k), values[k]);
      cus = values[0];
      done = values[1];
      stopped = values[2];
      beats = values[3];
      busy = values[4];
      job_errors = values[5];
      stalls = values[6];
      $display("COUNTERS %s: cu %0d hyp_done %0d hyp_stopped %0d res_beats %0d busy %0d job_errors %0d res_stall %0d",
               where, cus, done, stopped, beats, busy, job_errors, stalls);
      check(cus == count_cu, $sformatf("%s: CNT_CU %0d, expected %0d", where, cus, count_cu));
      check(done + stopped == count_hyp,
            $sformatf("%s: CNT_HYP_DONE %0d + CNT_HYP_STOPPED %0d, expected %0d hypotheses", where, done, stopped,
                      count_hyp));
      check(int'(stopped) >= count_stopped_min && int'(stopped) <= count_stopped_max,
            $sformatf("%s: CNT_HYP_STOPPED %0d outside %0d to %0d", where, stopped, count_stopped_min,
                      count_stopped_max));
      check(beats == count_beats, $sformatf("%s: CNT_RES_BEATS %0d, bench took %0d", where, beats, count_beats));
      check(int'(busy) >= count_busy_min && int'(busy) <= count_busy_max,
            $sformatf("%s: CNT_BUSY %0d outside %0d to %0d", where, busy, count_busy_min, count_busy_max));
      check(job_errors == count_job_errors,
            $sformatf("%s: CNT_JOB_ERRORS %0d, expected %0d", where, job_errors, count_job_errors));
      check(int'(stalls) == axi_read_stall,
            $sformatf("%s: CNT_RES_STALL %0d, bench counted %0d at the read's edge %0d", where, stalls, axi_read_stall,
                      axi_read_edge));
    endtask

    // Read CNT_RES_STALL and compare it with the bench's count at the edge that accepted the read
    task check_stall_count(input string where, output logic [31:0] value);
      read_reg(REG_CNT_RES_STALL, value);
      check(int'(value) == axi_read_stall,
            $sformatf("%s: CNT_RES_STALL %0d at edge %0d, bench counted %0d", where, value, axi_read_edge,
                      axi_read_stall));
    endtask

    task check_err_status(input string where);
      logic [31:0] data;
      int care;
      read_reg(REG_ERR_STATUS, data);
      care = 32'h1F & ~model.err_dontcare;
      check((int'(data) & care) == (model.err_status & care),
            $sformatf("%s: ERR_STATUS %02h, expected %02h (don't care %02h)", where, data[4:0], model.err_status,
                      model.err_dontcare));
    endtask

    // STATUS bit 4 against the error bits that the model expects
    task check_errors_pending(input string where);
      logic [31:0] data;
      int care;
      read_reg(REG_STATUS, data);
      care = 32'h1F & ~model.err_dontcare;
      if ((model.err_status & care) != 0)
        check(data[4] === 1'b1, $sformatf("%s: STATUS %05b, bit 4 clear with ERR_STATUS expected %02h", where,
                                          data[4:0], model.err_status));
      else if (model.err_dontcare == 0)
        check(data[4] === 1'b0, $sformatf("%s: STATUS %05b, bit 4 set with no error expected", where, data[4:0]));
    endtask

    task clear_err_status();
      write_reg(REG_ERR_STATUS, 32'h1F);
      model.err_status = 0;
      model.err_dontcare = 0;
      expect_reg(REG_ERR_STATUS, 32'h0, 32'h1F, "ERR_STATUS after clearing");
      expect_reg(REG_STATUS, 32'h0, 32'h10, "STATUS bit 4 after clearing");
    endtask

    // Send a beat of type 11 where a header is expected, which sets ERR_STATUS bit 0, and wait until it is taken
    task junk_beat(input string title);
      gpm_cu junk;
      junk = new(title);
      junk.job_beats.push_back({2'b11, 62'(rng.next())});
      prepare(junk);
      push_job(junk);
      while (job_q.size() > 0 && cycle < watchdog_limit) tick();
      tick(4);
    endtask

    // Write ERR_STATUS by hand at AXI edge write_edge and read next_addr at the next AXI edge
    task clear_by_hand(input logic [31:0] mask, input longint write_edge, input logic [11:0] next_addr,
                       input string where, output logic [31:0] next_value);
      while (cycle < write_edge - 2) tick();
      #(drive_ns);
      s_axi_awaddr = REG_ERR_STATUS;
      s_axi_wdata = mask;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_bready = 1;
      axi_tick();
      check(cycle == write_edge && smp_awready === 1'b1 && smp_wready === 1'b1,
            $sformatf("%s: ERR_STATUS write not taken at edge %0d (edge %0d, awready %b wready %b)", where,
                      write_edge, cycle, smp_awready, smp_wready));
      #(drive_ns);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_araddr = next_addr;
      s_axi_arvalid = 1;
      s_axi_rready = 1;
      axi_tick();
      check(smp_arready === 1'b1 && smp_bvalid === 1'b1 && smp_bresp === RESP_OKAY,
            $sformatf("%s: at the next AXI edge arready %b bvalid %b bresp %b", where, smp_arready, smp_bvalid,
                      smp_bresp));
      #(drive_ns);
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      axi_tick();
      check(smp_rvalid === 1'b1 && smp_rresp === RESP_OKAY,
            $sformatf("%s: read of %03h gives rvalid %b rresp %b", where, next_addr, smp_rvalid, smp_rresp));
      next_value = smp_rdata;
      #(drive_ns);
      s_axi_rready = 0;
    endtask

    // Clear the counters while the core is quiet
    task clear_counters();
      write_reg(REG_CTRL, 32'h1);
      tick(4);
      clear_counts();
      expect_reg(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after a clear");
    endtask

    function void set_header(gpm_cu cu, int width, int height, int candidates, bit et, int lambda);
      logic [63:0] header;
      header = header_word(width, height, candidates, et, cu.job_beats.size(), lambda, next_tag);
      next_tag = (next_tag + 1) % 65536;
      cu.job_beats.push_front(header);
    endfunction

    function void add_group(gpm_cu cu, int cand_a, int cand_b, int modes[$], logic [1:0] beat_type = 2'b10);
      logic [47:0] packed_modes;
      packed_modes = 48'(rng.next()) ^ (48'(rng.next()) << 32);
      foreach (modes[k]) packed_modes[6 * k +: 6] = 6'(modes[k]);
      cu.job_beats.push_back(group_word(cand_a, cand_b, modes.size(), packed_modes, beat_type));
    endfunction

    // Distinct random modes
    function void random_modes(int count, ref int modes[$]);
      int mode;
      bit used[64];
      modes.delete();
      foreach (used[k]) used[k] = 0;
      while (modes.size() < count) begin
        mode = rng.range(0, 63);
        if (!used[mode]) begin
          used[mode] = 1;
          modes.push_back(mode);
        end
      end
    endfunction

    function void random_pair(int candidates, output int cand_a, output int cand_b);
      cand_a = rng.range(0, candidates - 1);
      do cand_b = rng.range(0, candidates - 1); while (cand_b == cand_a);
    endfunction

    function void random_groups(gpm_cu cu, int candidates, int groups, int min_modes, int max_modes);
      int modes[$];
      int cand_a;
      int cand_b;
      repeat (groups) begin
        random_pair(candidates, cand_a, cand_b);
        random_modes(rng.range(min_modes, max_modes), modes);
        add_group(cu, cand_a, cand_b, modes);
      end
    endfunction

    // Rows of candidates 0 to count - 1 and the source, last marked on each candidate's final row
    function void add_rows(gpm_cu cu, gpm_content content, int count, int order);
      int rows;
      int pending[$];
      int pick;
      int entry;
      int remaining[6];
      rows = content.width * content.height / 8;
      for (int c = 0; c < count; c++) remaining[c] = rows;
      case (order)
        ORDER_CANDIDATE:
          for (int c = 0; c < count; c++)
            for (int r = 0; r < rows; r++) pending.push_back(c * 1024 + r);
        ORDER_INTERLEAVED:
          for (int r = 0; r < rows; r++)
            for (int c = 0; c < count; c++) pending.push_back(c * 1024 + r);
        default: begin
          for (int c = 0; c < count; c++)
            for (int r = 0; r < rows; r++) pending.push_back(c * 1024 + r);
          for (int k = pending.size() - 1; k > 0; k--) begin
            pick = rng.range(0, k);
            entry = pending[k];
            pending[k] = pending[pick];
            pending[pick] = entry;
          end
        end
      endcase
      foreach (pending[k]) begin
        remaining[pending[k] / 1024]--;
        cu.pred_words.push_back(pred_word(content.pred_row(pending[k] / 1024, pending[k] % 1024), pending[k] / 1024,
                                          pending[k] % 1024, remaining[pending[k] / 1024] == 0));
      end
      for (int r = 0; r < rows; r++) cu.src_words.push_back(content.src_row(r));
    endfunction

    function gpm_content make_content(int kind, int width, int height);
      gpm_content content;
      content = new(kind, rng.next(), width, height);
      return content;
    endfunction

    // A valid job with random groups
    function gpm_cu random_cu(string title, int width, int height, int candidates, bit et, int groups,
                              int min_modes, int max_modes, int kind, int order);
      gpm_cu cu;
      gpm_content content;
      cu = new(title);
      content = new(kind, rng.next(), width, height);
      random_groups(cu, candidates, groups, min_modes, max_modes);
      set_header(cu, width, height, candidates, et, rng.range(0, 3000));
      add_rows(cu, content, candidates, order);
      return cu;
    endfunction

    // Same job with early termination flipped and the same tag
    function gpm_cu copy_cu(gpm_cu source, string title, bit et);
      gpm_cu cu;
      cu = new(title);
      cu.job_beats = source.job_beats;
      cu.job_beats[0][7] = et;
      cu.pred_words = source.pred_words;
      cu.src_words = source.src_words;
      return cu;
    endfunction

    // Score a job in submission order and expect its results
    function void prepare(gpm_cu cu);
      cu.serial = cu_serial++;
      model.run(cu);
      if (cu.junk) return;
      for (int k = 0; k < 3; k++) begin
        exp_q.push_back(cu.expected[k]);
        exp_owner_q.push_back(cu);
      end
      count_cu++;
      count_hyp += cu.evaluated;
      count_stopped_min += cu.stopped_min;
      count_stopped_max += cu.stopped_max;
      count_busy_min += cu.busy_min;
      count_busy_max += cu.busy_max;
      if (cu.job_error) count_job_errors++;
    endfunction

    function void push_job(gpm_cu cu);
      foreach (cu.job_beats[k]) begin
        job_q.push_back(cu.job_beats[k]);
        job_owner_q.push_back(cu);
        job_index_q.push_back(cu.junk ? -1 : k);
      end
    endfunction

    function void push_rows(gpm_cu cu);
      foreach (cu.pred_words[k]) begin
        pred_q.push_back(cu.pred_words[k]);
        pred_owner_q.push_back(cu);
      end
      foreach (cu.src_words[k]) begin
        src_q.push_back(cu.src_words[k]);
        src_owner_q.push_back(cu);
      end
    endfunction

    function void submit(gpm_cu cu);
      prepare(cu);
      push_job(cu);
      push_rows(cu);
    endfunction

    function bit traffic_done();
      return job_q.size() == 0 && pred_q.size() == 0 && src_q.size() == 0 && exp_q.size() == 0;
    endfunction

    // Wait until every queued beat and row is taken and every expected result has arrived
    task wait_quiet(input int limit, input string where);
      int waited;
      waited = 0;
      while (!traffic_done() && waited < limit) begin
        tick();
        waited++;
      end
      if (!traffic_done())
        fail($sformatf("%s: not done after %0d cycles (%0d job beats, %0d prediction rows, %0d source rows, %0d %s)",
                       where, limit, job_q.size(), pred_q.size(), src_q.size(), exp_q.size(), "results left"));
      tick(4);
    endtask

    function void check_same_results(gpm_cu first, gpm_cu second);
      for (int k = 0; k < 3; k++)
        check(first.observed[k] === second.observed[k],
              $sformatf("%s and %s differ at rank %0d:\n    %s\n    %s", first.title, second.title, k,
                        result_text(first.observed[k]), result_text(second.observed[k])));
    endfunction

    function void report_cu(gpm_cu cu);
      $display("  %s: %0dx%0d N=%0d et=%0d hyp=%0d passes=%0d load %0d..%0d results %0d..%0d best %s", cu.title,
               cu.width, cu.height, cu.candidates, cu.et, cu.evaluated, cu.passes, cu.first_row_cycle,
               cu.load_done_cycle, cu.result_cycle[0], cu.result_cycle[2],
               cu.observed[0][46] ? "empty" : $sformatf("%0d,%0d mode %0d cost %0d", cu.observed[0][40:38],
                                                        cu.observed[0][43:41], cu.observed[0][37:32],
                                                        cu.observed[0][31:0]));
    endfunction

    // Resets, asserted at a random time between edges
    task core_reset_assert();
      between_edges();
      rst_n = 0;
      $display("RESET core asserted at %0.3f ns (cycle %0d)", $realtime, cycle);
    endtask

    task core_reset_release();
      between_edges();
      rst_n = 1;
      $display("RESET core released at %0.3f ns (cycle %0d)", $realtime, cycle);
    endtask

    task axi_reset_assert();
      between_edges();
      s_axi_aresetn = 0;
      $display("RESET AXI asserted at %0.3f ns (cycle %0d)", $realtime, cycle);
    endtask

    task axi_reset_release();
      between_edges();
      s_axi_aresetn = 1;
      $display("RESET AXI released at %0.3f ns (cycle %0d)", $realtime, cycle);
    endtask

    // Start from both resets, held for the given core periods
    task start_bench(input int core_periods, input int axi_periods);
      real core_ns;
      real axi_ns;
      core_ns = period_ns * core_periods;
      axi_ns = 2.0 * period_ns * axi_periods;
      fork
        begin
          #(core_ns);
          rst_n = 1;
        end
        begin
          #(axi_ns);
          s_axi_aresetn = 1;
        end
      join
      while (!(core_up && axi_up)) tick();
      monitor_on = 1;
      $display("START both domains out of reset at cycle %0d (core %0d, AXI %0d)", cycle, core_edge_l, axi_edge_l);
    endtask

    // Rows whose source is one hypothesis of the given group plus noise
    function void near_rows(gpm_cu cu, int width, int height, int candidates, int noise, int order,
                            int group);
      gpm_content content;
      content = new(CONTENT_NEAR, rng.next(), width, height);
      content.near_a = int'(cu.job_beats[group + 1][50:48]);
      content.near_b = int'(cu.job_beats[group + 1][53:51]);
      content.near_mode = int'(cu.job_beats[group + 1][5:0]);
      content.noise = noise;
      add_rows(cu, content, candidates, order);
    endfunction

    // Sustained workload: back-to-back 64x64 CUs, six candidates, 64 hypotheses in groups of LANES modes
    task test_workload();
      gpm_cu cus[2];
      gpm_content content;
      int modes[$];
      int order[64];
      int pick;
      int entry;
      int cand_a;
      int cand_b;
      int cu64[2];
      int worst;
      watchdog_limit = 40000;
      start_bench(10, 5);
      res_mode = RES_HIGH;
      for (int n = 0; n < 2; n++) begin
        cus[n] = new($sformatf("workload CU %0d", n));
        content = new(CONTENT_NATURAL, rng.next(), 64, 64);
        for (int k = 0; k < 64; k++) order[k] = k;
        for (int k = 63; k > 0; k--) begin
          pick = rng.range(0, k);
          entry = order[k];
          order[k] = order[pick];
          order[pick] = entry;
        end
        for (int g = 0; g < (64 + LANES - 1) / LANES; g++) begin
          modes.delete();
          for (int k = g * LANES; k < (g + 1) * LANES && k < 64; k++) modes.push_back(order[k]);
          random_pair(6, cand_a, cand_b);
          add_group(cus[n], cand_a, cand_b, modes);
        end
        set_header(cus[n], 64, 64, 6, 0, rng.range(100, 400));
        add_rows(cus[n], content, 6, ORDER_CANDIDATE);
        submit(cus[n]);
        $display("WORKLOAD submitted %s: %0d hypotheses in %0d passes", cus[n].title, cus[n].evaluated,
                 cus[n].passes);
      end
      wait_quiet(36000, "workload");

      // cu64_cycles at the ports: from the edge at which the last row of the CU's load is accepted to the edge
      // at which its third result beat is accepted. The banks take the next CU's first row only after the last
      // row read, so CU 1's first accepted row marks the end of CU 0's evaluation.
      for (int n = 0; n < 2; n++) begin
        report_cu(cus[n]);
        cu64[n] = int'(cus[n].result_cycle[2] - cus[n].load_done_cycle);
        $display("WORKLOAD %s: first row %0d, load done %0d, result beats %0d %0d %0d, cu64_cycles %0d",
                 cus[n].title, cus[n].first_row_cycle, cus[n].load_done_cycle, cus[n].result_cycle[0],
                 cus[n].result_cycle[1], cus[n].result_cycle[2], cu64[n]);
        check(cus[n].beats_taken == 3 && cu64[n] <= CU64_GOAL,
              $sformatf("%s: cu64_cycles %0d above the goal of %0d", cus[n].title, cu64[n], CU64_GOAL));
      end
      $display("WORKLOAD CU 0 load done to CU 1 first row: %0d cycles (%0d passes of 512 rows)",
               cus[1].first_row_cycle - cus[0].load_done_cycle, cus[0].passes);
      worst = (cu64[0] > cu64[1]) ? cu64[0] : cu64[1];
      $display("FIGURE cu64_cycles %0d", worst);
      $display("FIGURE cu64_interval_cycles %0d", cus[1].first_row_cycle - cus[0].first_row_cycle);
      $display("WORKLOAD power window %0.3f %0.3f ns", cus[0].first_row_ns, cus[1].first_row_ns);
      $display("WORKLOAD goal %0d cycles, run length %0d cycles", CU64_GOAL, cycle);
      check_counters("workload");
    endtask

    // Power virus: every lane busy, samples flipping every row, masks built while the lanes read
    task test_virus();
      gpm_cu busy_cu;
      gpm_cu tail_cu;
      gpm_content content;
      int modes[$];
      watchdog_limit = 24000;
      start_bench(10, 5);
      res_mode = RES_HIGH;
      busy_cu = new("virus CU");
      content = new(CONTENT_FLIP, rng.next(), 64, 64);
      for (int g = 0; g < 32; g++) begin
        modes.delete();
        for (int k = 0; k < LANES; k++) modes.push_back((g * LANES + k * 17) % 64);
        add_group(busy_cu, g % 2, 1 - g % 2, modes);
      end
      set_header(busy_cu, 64, 64, 2, 0, 1000);
      add_rows(busy_cu, content, 2, ORDER_INTERLEAVED);
      submit(busy_cu);
      tail_cu = random_cu("virus tail CU", 8, 8, 2, 0, 1, 1, 1, CONTENT_FLIP, ORDER_INTERLEAVED);
      submit(tail_cu);
      wait_quiet(22000, "virus");
      report_cu(busy_cu);
      report_cu(tail_cu);

      // Busy window at the ports: from the edge that completes the load, just before the first pass, to the
      // edge that takes the tail CU's first row, which the banks allow only after the last row read
      $display("FIGURE virus_start_ns %0.3f", busy_cu.load_done_ns);
      $display("FIGURE virus_end_ns %0.3f", tail_cu.first_row_ns);
      $display("VIRUS window %0d cycles for %0d passes of 512 rows", tail_cu.first_row_cycle - busy_cu.load_done_cycle,
               busy_cu.passes);
      check(tail_cu.first_row_cycle - busy_cu.load_done_cycle >= busy_cu.passes * 512,
            "virus window shorter than its passes");
      check(cycle < 20000, $sformatf("virus run took %0d cycles, over 20000", cycle));
      check_counters("virus");
    endtask

    // Every valid CU size, early termination on and then off
    task test_sizes();
      gpm_cu on_cu;
      gpm_cu off_cu;
      gpm_cu pairs[$];
      int width;
      int height;
      int rows;
      int candidates;
      int groups;
      int max_modes;
      int index;
      watchdog_limit = 60000;
      start_bench(10, 5);
      res_mode = RES_RANDOM;
      res_percent = 80;
      job_gap = 10;
      pred_gap = 10;
      src_gap = 10;
      index = 0;
      for (int log2h = 0; log2h < 4; log2h++) begin
        for (int log2w = 0; log2w < 4; log2w++) begin
          width = 8 << log2w;
          height = 8 << log2h;
          if (size_valid(width, height)) begin
            rows = width * height / 8;
            candidates = 2 + index % 5;
            if (rows >= 256) begin
              candidates = 2;
              groups = 1;
              max_modes = LANES + 1;
            end else if (rows >= 128) begin
              candidates = 2 + index % 3;
              groups = 2;
              max_modes = 5;
            end else begin
              groups = rng.range(1, 3);
              max_modes = 8;
            end
            on_cu = new($sformatf("size %0dx%0d et on", width, height));
            random_groups(on_cu, candidates, groups, 1, max_modes);
            set_header(on_cu, width, height, candidates, 1, rng.range(0, 4000));
            if (index % 2 == 0) near_rows(on_cu, width, height, candidates, 6, index % 3, 0);
            else add_rows(on_cu, make_content(CONTENT_RANDOM, width, height), candidates, index % 3);
            off_cu = copy_cu(on_cu, $sformatf("size %0dx%0d et off", width, height), 0);
            submit(on_cu);
            submit(off_cu);
            pairs.push_back(on_cu);
            pairs.push_back(off_cu);
            index++;
          end
        end
      end
      $display("SIZES submitted %0d jobs", pairs.size());
      wait_quiet(50000, "sizes");
      for (int k = 0; k < pairs.size(); k += 2) begin
        report_cu(pairs[k]);
        check_same_results(pairs[k], pairs[k + 1]);
      end
      check_counters("sizes");
    endtask

    // Later groups far above the first three, so that early termination cuts their passes short
    task test_early_term();
      gpm_cu on_cu;
      gpm_cu off_cu;
      int modes[$];
      int width;
      int height;
      int candidates;
      int groups;
      int cand_a;
      int cand_b;
      logic [31:0] busy;
      watchdog_limit = 40000;
      start_bench(10, 5);
      res_mode = RES_HIGH;
      for (int job = 0; job < 4; job++) begin
        width = (job == 0) ? 64 : (job == 1) ? 16 : 32;
        height = (job == 0) ? 64 : (job == 3) ? 16 : 32;
        candidates = (job == 0) ? 4 : 3 + job;
        groups = (job == 0) ? 4 : 6;
        on_cu = new($sformatf("early %0dx%0d et on", width, height));
        random_modes(LANES, modes);
        add_group(on_cu, 1, 0, modes);
        for (int g = 1; g < groups; g++) begin
          random_modes(rng.range(LANES, 8), modes);
          do random_pair(candidates, cand_a, cand_b);
          while ((job < 3) ? (cand_a < 2 || cand_b < 2) : (cand_a < 2 && cand_b < 2));
          add_group(on_cu, cand_a, cand_b, modes);
        end
        set_header(on_cu, width, height, candidates, 1, 64);

        // Candidates 0 and 1 follow the source and the others sit at the far end of the sample range,
        // except in the last job, whose source is one blend of its first group
        if (job == 3) near_rows(on_cu, width, height, candidates, 2, ORDER_INTERLEAVED, 0);
        else add_rows(on_cu, make_content(CONTENT_SPLIT, width, height), candidates, ORDER_INTERLEAVED);
        off_cu = copy_cu(on_cu, $sformatf("early %0dx%0d et off", width, height), 0);

        clear_counters();
        submit(on_cu);
        wait_quiet(12000, on_cu.title);
        report_cu(on_cu);
        $display("EARLY %s: model stops %0d to %0d of %0d, passes that must end early %0d, rows read %0d to %0d of %0d",
                 on_cu.title, on_cu.stopped_min, on_cu.stopped_max, on_cu.evaluated, on_cu.cut_passes,
                 on_cu.busy_min, on_cu.busy_max, on_cu.busy_full);
        check_counters(on_cu.title);
        read_reg(REG_CNT_BUSY, busy);
        if (on_cu.cut_passes > 0)
          check(int'(busy) < on_cu.busy_full,
                $sformatf("%s: %0d passes must end early but CNT_BUSY is %0d of %0d", on_cu.title,
                          on_cu.cut_passes, busy, on_cu.busy_full));

        clear_counters();
        submit(off_cu);
        wait_quiet(12000, off_cu.title);
        check_counters(off_cu.title);
        check_same_results(on_cu, off_cu);
      end
    endtask

    // Result port held low, random gaps on every port
    task test_stalls();
      gpm_cu cus[3];
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] stall_first;
      longint stall_first_edge;
      int hold;
      watchdog_limit = 30000;
      start_bench(10, 5);
      for (int round = 0; round < 2; round++) begin
        job_gap = 30;
        pred_gap = 30;
        src_gap = 30;
        axi_bready_stall = 4;
        axi_rready_stall = 4;
        res_mode = RES_LOW;
        clear_counters();
        cus[0] = random_cu($sformatf("stall round %0d CU 0", round), 16, 8, 3, round == 0, 2, 1, 8, CONTENT_RANDOM,
                           ORDER_SHUFFLED);
        cus[1] = random_cu($sformatf("stall round %0d CU 1", round), 8, 16, 4, round == 0, 2, 1, 8, CONTENT_RANDOM,
                           ORDER_INTERLEAVED);
        cus[2] = random_cu($sformatf("stall round %0d CU 2", round), 16, 16, 2, round == 0, 1, 2, 8, CONTENT_RANDOM,
                           ORDER_CANDIDATE);
        foreach (cus[n]) submit(cus[n]);

        // Hold res_ready low for thousands of cycles, and read the stall count once CU 0's results wait
        hold = rng.range(2000, 3000);
        stall_first_edge = -1;
        for (int waited = 0; waited < hold; waited += 40) begin
          read_reg(REG_STATUS, status);
          if (status[2] === 1'b1 && stall_first_edge < 0) begin
            check_stall_count($sformatf("round %0d, results waiting", round), stall_first);
            stall_first_edge = axi_read_edge;
          end
          tick(30);
        end
        read_reg(REG_STATUS, status);
        check(status[2] === 1'b1 && status[1] === 1'b0,
              $sformatf("round %0d: STATUS %04b while results wait, expected results waiting and not evaluating",
                        round, status[3:0]));
        check(cus[0].beats_taken == 0 && cus[1].load_done_cycle >= 0,
              $sformatf("round %0d: CU 1 not loaded while CU 0's results wait", round));
        check(cus[2].pred_taken == 0 && cus[2].src_taken == 0,
              $sformatf("round %0d: CU 2 rows taken while CU 1 is not evaluated (%0d, %0d)", round,
                        cus[2].pred_taken, cus[2].src_taken));
        read_reg(REG_CNT_CU, value);
        check(value == 1, $sformatf("round %0d: CNT_CU %0d while results wait, expected 1", round, value));
        read_reg(REG_CNT_BUSY, value);
        check(int'(value) >= cus[0].busy_min && int'(value) <= cus[0].busy_full,
              $sformatf("round %0d: CNT_BUSY %0d while results wait, expected CU 0's %0d to %0d", round, value,
                        cus[0].busy_min, cus[0].busy_full));
        $display("STALLS round %0d: held res_ready low %0d cycles, CU 1 loaded at %0d", round, hold,
                 cus[1].load_done_cycle);

        // Check that the count grew by one every core cycle of the held stall
        check_stall_count($sformatf("round %0d, end of the hold", round), value);
        check(stall_first_edge >= 0 && longint'(value - stall_first) == axi_read_edge - stall_first_edge,
              $sformatf("round %0d: CNT_RES_STALL went from %0d at edge %0d to %0d at edge %0d", round, stall_first,
                        stall_first_edge, value, axi_read_edge));
        $display("STALLS round %0d: CNT_RES_STALL %0d at edge %0d and %0d at edge %0d", round, stall_first,
                 stall_first_edge, value, axi_read_edge);

        // Release with random ready
        res_mode = RES_RANDOM;
        res_percent = 40;
        wait_quiet(8000, $sformatf("stall round %0d", round));
        foreach (cus[n]) report_cu(cus[n]);
        check_counters($sformatf("stall round %0d", round));
      end
      job_gap = 0;
      pred_gap = 0;
      src_gap = 0;
      axi_bready_stall = 0;
      axi_rready_stall = 0;
      stall_single_cycles();
      stall_clear();
      stall_core_reset();
    endtask

    // Stalls of one core cycle, with res_ready low only on odd core edges and then only on even ones
    task stall_single_cycles();
      string where;
      for (int parity = 1; parity >= 0; parity--) begin
        where = (parity == 1) ? "single stalls on odd cycles" : "single stalls on even cycles";
        res_mode = RES_HIGH;
        clear_counters();
        stalls_odd = 0;
        stalls_even = 0;
        stall_repeats = 0;
        res_low_parity = parity;
        res_mode = RES_PARITY;
        for (int n = 0; n < 3; n++)
          submit(random_cu($sformatf("%s CU %0d", where, n), 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_INTERLEAVED));
        wait_quiet(4000, where);
        $display("STALLS %s: %0d odd and %0d even stall cycles, %0d following another", where, stalls_odd,
                 stalls_even, stall_repeats);
        check(((parity == 1) ? stalls_odd : stalls_even) > 0, {where, ": no stall cycle"});
        check(((parity == 1) ? stalls_even : stalls_odd) == 0 && stall_repeats == 0,
              {where, ": res_ready pattern did not give single stalls"});
        check_counters(where);
      end
      res_mode = RES_HIGH;
    endtask

    // Counter clear during a held stall. The read accepted with the clear returns the count from before it, and
    // the count then restarts at the third core edge after the clear's edge.
    task stall_clear();
      gpm_cu cu;
      logic [31:0] value;
      logic [31:0] count_before;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] status;
      bit completed;
      longint clear_edge;
      string where;
      where = "clear during a stall";
      res_mode = RES_HIGH;
      clear_counters();
      res_mode = RES_LOW;
      cu = random_cu({where, " CU"}, 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_CANDIDATE);
      submit(cu);
      do read_reg(REG_STATUS, status); while (status[2] !== 1'b1 && cycle < watchdog_limit);
      tick(rng.range(20, 60));
      check_stall_count({where, ", before the clear"}, count_before);
      check(count_before > 0, {where, ": no stall counted before the clear"});

      // Write the clear and read the count at one edge
      axi_access(1, REG_CTRL, 32'h1, 1, REG_CNT_RES_STALL, write_resp, value, read_resp, completed);
      clear_edge = axi_write_edge;
      clear_counts();
      check(completed && write_resp === RESP_OKAY && read_resp === RESP_OKAY && axi_read_edge == clear_edge,
            $sformatf("%s: clear and read not taken at one edge (write at %0d, read at %0d)", where, clear_edge,
                      axi_read_edge));
      check(int'(value) == axi_read_stall && value > count_before,
            $sformatf("%s: read with the clear gives %0d, bench counted %0d, %0d before", where, value,
                      axi_read_stall, count_before));
      $display("STALLS %s: CNT_RES_STALL %0d before the clear, %0d read with the clear at edge %0d", where,
               count_before, value, clear_edge);

      // Read the count as the stall goes on, then write it, which must change nothing
      for (int k = 0; k < 4; k++) begin
        tick(rng.range(2, 40));
        if (k == 3) begin
          write_reg(REG_CNT_RES_STALL, 32'h0);
          write_reg(REG_CNT_RES_STALL, 32'hFFFFFFFF);
        end
        check_stall_count(where, value);
        $display("STALLS %s: clear at edge %0d, CNT_RES_STALL %0d at edge %0d", where, clear_edge, value,
                 axi_read_edge);
        check(longint'(value) == axi_read_edge - clear_edge - 3,
              $sformatf("%s: CNT_RES_STALL %0d at edge %0d, expected %0d stall cycles after the clear at %0d",
                        where, value, axi_read_edge, axi_read_edge - clear_edge - 3, clear_edge));
      end
      expect_reg(REG_STATUS, 32'h4, 32'h6, {where, ": results still waiting"});
      expect_reg(REG_CTRL, 32'h0, 32'hFFFFFFFF, {where, ": CTRL after writes to CNT_RES_STALL"});
      expect_reg(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, {where, ": SCRATCH after writes to CNT_RES_STALL"});

      res_mode = RES_HIGH;
      wait_quiet(1000, where);
      check_counters(where);
    endtask

    // Core reset during a held stall. A read accepted at the edge at which the reset clears the registers reads 0,
    // as do the reads in reset, and the count starts from 0 at the next stall.
    task stall_core_reset();
      gpm_cu cu;
      logic [31:0] value;
      logic [31:0] status;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      bit completed;
      int leaves;
      string where;
      where = "core reset during a stall";
      res_mode = RES_HIGH;
      clear_counters();
      res_mode = RES_LOW;
      cu = random_cu({where, " victim"}, 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_INTERLEAVED);
      submit(cu);
      do read_reg(REG_STATUS, status); while (status[2] !== 1'b1 && cycle < watchdog_limit);
      tick(rng.range(20, 60));
      check_stall_count({where, ", before the reset"}, value);
      check(value > 0, {where, ": no stall counted before the reset"});

      // Assert rst_n after a core edge that falls between AXI edges. The reset then takes effect two core edges
      // later, between AXI edges again, and clears the registers at the next AXI edge, which takes the read.
      while (axi_busy) tick();
      axi_tick();
      tick();
      leaves = core_leaves;
      #(period_ns * 0.5);
      rst_n = 0;
      $display("RESET core asserted at %0.3f ns (cycle %0d)", $realtime, cycle);
      axi_tick();
      axi_access(0, 12'h0, 32'h0, 1, REG_CNT_RES_STALL, write_resp, value, read_resp, completed, 1);
      check(completed && read_resp === RESP_OKAY && axi_read_edge == core_edge_e + 1,
            $sformatf("%s: read at edge %0d, expected at edge %0d after the reset took effect at %0d", where,
                      axi_read_edge, core_edge_e + 1, core_edge_e));
      check(value === 32'h0, $sformatf("%s: CNT_RES_STALL reads %0d at the reset's clearing edge", where, value));
      $display("STALLS %s: reset took effect at edge %0d, CNT_RES_STALL %0d read at edge %0d", where, core_edge_e,
               value, axi_read_edge);
      while (core_low_edges < 3) tick();
      check_core_in_reset(where);
      tick(rng.range(0, 20));
      core_reset_release();
      while (core_leaves == leaves) tick();

      // Stall again from an empty result port
      cu = random_cu({where, " after"}, 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_INTERLEAVED);
      submit(cu);
      do read_reg(REG_STATUS, status); while (status[2] !== 1'b1 && cycle < watchdog_limit);
      tick(rng.range(10, 40));
      check_stall_count({where, ", after the reset"}, value);
      $display("STALLS %s: reset left at edge %0d, stall from edge %0d, CNT_RES_STALL %0d at edge %0d", where,
               core_edge_l, stall_start_edge, value, axi_read_edge);
      check(stall_start_edge > core_edge_l && longint'(value) == axi_read_edge - stall_start_edge,
            $sformatf("%s: CNT_RES_STALL %0d at edge %0d, expected %0d from the stall at edge %0d", where, value,
                      axi_read_edge, axi_read_edge - stall_start_edge, stall_start_edge));
      res_mode = RES_HIGH;
      wait_quiet(1000, where);
      check_counters(where);
    endtask

    // Rows offered long before their CU's header
    task test_rows_first();
      gpm_cu cus[5];
      watchdog_limit = 20000;
      start_bench(10, 5);
      res_mode = RES_HIGH;
      for (int n = 0; n < 5; n++) begin
        cus[n] = random_cu($sformatf("rows first CU %0d", n), (n % 2 == 1) ? 16 : 8, (n == 4) ? 16 : 8, 2 + n,
                           rng.chance(50), rng.range(1, 2), 1, 8, CONTENT_RANDOM, n % 3);
        prepare(cus[n]);
        push_rows(cus[n]);
      end
      for (int n = 0; n < 5; n++) begin
        if (n > 0)
          while (cus[n - 1].load_done_cycle < 0) tick();
        tick(rng.range(100, 300));
        check(cus[n].pred_taken == 0 && cus[n].src_taken == 0,
              $sformatf("%s: rows taken before its header was sent", cus[n].title));
        push_job(cus[n]);
      end
      wait_quiet(4000, "rows first");
      foreach (cus[n]) begin
        report_cu(cus[n]);
        check(cus[n].first_row_cycle > cus[n].header_cycle,
              $sformatf("%s: first row at %0d, header at %0d", cus[n].title, cus[n].first_row_cycle,
                        cus[n].header_cycle));
      end
      check_counters("rows first");
    endtask

    // Registers of the core domain as seen over AXI while it is in reset
    task check_core_in_reset(input string where);
      logic [11:0] addresses[9];
      logic [31:0] expected[9];
      logic [31:0] masks[9];
      addresses = '{REG_STATUS, REG_ERR_STATUS, REG_CNT_CU, REG_CNT_HYP_DONE, REG_CNT_HYP_STOPPED, REG_CNT_RES_BEATS,
                    REG_CNT_BUSY, REG_CNT_JOB_ERRORS, REG_CNT_RES_STALL};
      expected = '{32'h8, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      masks = '{32'h18, 32'h1F, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                32'hFFFFFFFF};
      for (int k = 0; k < 9; k++)
        expect_reg(addresses[k], expected[k], masks[k], {where, ": core domain register in reset"});
    endtask

    // A job offered in the first cycle after the core reset ends
    task job_after_core_reset(input string where, input int leaves_before, input int width = 16, input int height = 8,
                              input int groups = 2, input int limit = 3000);
      gpm_cu cu;
      logic [31:0] status;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      bit completed;
      bit read_done;
      longint read_edge;
      while (core_leaves == leaves_before) tick();
      read_done = 0;
      fork
        begin
          axi_access(0, 12'h0, 32'h0, 1, REG_STATUS, write_resp, status, read_resp, completed, 1);
          read_edge = axi_read_edge;
          read_done = 1;
        end
      join_none
      job_gap = 0;
      pred_gap = 0;
      src_gap = 0;
      res_mode = RES_HIGH;
      cu = random_cu({where, " first job"}, width, height, 3, rng.chance(50), groups, 1, 8, CONTENT_RANDOM,
                     ORDER_INTERLEAVED);
      submit(cu);
      tick();
      check(job_valid === 1'b1 && pred_valid === 1'b1 && src_valid === 1'b1,
            {where, ": header and rows not offered in the first cycle after the reset"});
      wait_quiet(limit, cu.title);
      report_cu(cu);
      $display("RESET %s: reset left at edge %0d, header offered after it was taken at edge %0d", where, core_edge_l,
               cu.header_cycle);
      check(cu.header_cycle > core_edge_l && cu.header_cycle <= core_edge_l + 16,
            $sformatf("%s: header offered after the reset taken at edge %0d, reset left at %0d", where,
                      cu.header_cycle, core_edge_l));
      expect_reg(REG_STATUS, 32'h0, 32'h8, {where, ": STATUS bit 3 after the core reset"});
      check_counters(where);
      check_err_status(where);
      check_errors_pending({where, ", after the first job"});
      while (!read_done) tick();
      check(completed && read_resp === RESP_OKAY && read_edge > core_edge_l && read_edge <= core_edge_l + 2,
            $sformatf("%s: STATUS read offered as the reset ended taken at edge %0d, reset left at %0d", where,
                      read_edge, core_edge_l));
      check(status[4:3] === 2'b00,
            $sformatf("%s: STATUS %05b in the first AXI cycle after the core reset, expected bits 4 and 3 clear", where,
                      status[4:0]));
    endtask

    // Core reset alone in the middle of a load, an evaluation and a result beat
    task test_reset_core();
      gpm_cu victim;
      gpm_cu queued;
      gpm_cu pending;
      string where;
      int leaves;
      watchdog_limit = 20000;
      start_bench(10, 5);
      for (int scenario = 0; scenario < 3; scenario++) begin
        where = (scenario == 0) ? "core reset in a load" : (scenario == 1) ? "core reset in an evaluation"
              : "core reset in a result beat";
        job_gap = 20;
        pred_gap = 20;
        src_gap = 20;
        res_mode = (scenario == 2) ? RES_RANDOM : RES_HIGH;
        res_percent = 30;
        victim = random_cu({where, " victim"}, 16, 16, 4, rng.chance(50), 3, 1, 8, CONTENT_RANDOM, ORDER_INTERLEAVED);
        queued = random_cu({where, " queued"}, 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_CANDIDATE);
        pending = new({where, " pending error"});
        pending.job_beats.push_back({2'b00, 62'(rng.next())});
        prepare(pending);
        push_job(pending);
        submit(victim);
        submit(queued);
        while (job_q.size() > victim.job_beats.size() + queued.job_beats.size()) tick();
        tick(2);
        check_errors_pending({where, ", before the reset"});
        case (scenario)
          0: while (victim.pred_taken < 20) tick();
          1: begin
            while (victim.load_done_cycle < 0) tick();
            tick(rng.range(5, 40));
          end
          default: begin
            while (victim.beats_taken < 1) tick();
            res_mode = RES_LOW;
            tick(2);
          end
        endcase
        leaves = core_leaves;
        core_reset_assert();
        while (core_low_edges < 3) tick();
        tick(2);
        check_core_in_reset(where);
        tick(rng.range(0, 20));
        core_reset_release();
        job_after_core_reset(where, leaves);

        // Set bit 4 again with a new error
        junk_beat({where, " new error"});
        check_err_status({where, ", new error"});
        check_errors_pending({where, ", new error"});
        clear_err_status();
      end
      status_at_clearing_edge();
      reset_behind_closed_gates();
      $display("RESET checked %0d core edges in reset", closed_core_edges);
    endtask

    // Read STATUS at the edge at which the core reset clears the registers, with an error pending. ERR_STATUS
    // still holds the error up to that edge, but the domain is in reset from the edge before, so bit 4 reads 0.
    task status_at_clearing_edge();
      logic [31:0] value;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      bit completed;
      int leaves;
      string where;
      where = "core reset with an error pending";
      junk_beat({where, " beat"});
      check_errors_pending({where, ", before the reset"});

      // Assert rst_n after a core edge between AXI edges, so that the clearing edge is an AXI edge
      while (axi_busy) tick();
      axi_tick();
      tick();
      leaves = core_leaves;
      #(period_ns * 0.5);
      rst_n = 0;
      $display("RESET core asserted at %0.3f ns (cycle %0d)", $realtime, cycle);
      axi_tick();
      axi_access(0, 12'h0, 32'h0, 1, REG_STATUS, write_resp, value, read_resp, completed, 1);
      check(completed && read_resp === RESP_OKAY && axi_read_edge == core_edge_e + 1,
            $sformatf("%s: read at edge %0d, expected at edge %0d after the reset took effect at %0d", where,
                      axi_read_edge, core_edge_e + 1, core_edge_e));
      check(value[4:3] === 2'b01,
            $sformatf("%s: STATUS %05b at the reset's clearing edge, expected bit 3 alone", where, value[4:0]));
      $display("RESET %s: reset took effect at edge %0d, STATUS %05b read at edge %0d", where, core_edge_e,
               value[4:0], axi_read_edge);
      while (core_low_edges < 3) tick();
      check_core_in_reset(where);
      tick(rng.range(0, 20));
      core_reset_release();
      job_after_core_reset(where, leaves, 8, 8, 1);
    endtask

    // Core reset late in the second pass of a 64x64 CU, when every weight slice has finished the third pass's mask
    // and stopped its clock. A slice starts the next pass's mask with the current pass and needs R / 2 + 4 = 260 of
    // the pass's 512 cycles, so row 384 leaves 124 cycles after the masks are complete and 128 before the pass ends,
    // far more than the two edges that the reset takes to act. CNT_BUSY counts read cycles and full passes follow
    // each other with no idle cycle, so one read of it places the pass at the ports.
    task reset_behind_closed_gates();
      gpm_cu victim;
      int modes[$];
      int target;
      int leaves;
      logic [31:0] busy_first;
      logic [31:0] busy_again;
      longint edge_first;
      longint target_edge;
      string where;
      where = "core reset behind closed gates";
      job_gap = 0;
      pred_gap = 0;
      src_gap = 0;
      res_mode = RES_HIGH;
      clear_counters();
      victim = new({where, " victim"});
      for (int g = 0; g < 3; g++) begin
        random_modes(LANES, modes);
        add_group(victim, 0, 1, modes);
      end
      set_header(victim, 64, 64, 2, 0, rng.range(0, 3000));
      add_rows(victim, make_content(CONTENT_NATURAL, 64, 64), 2, ORDER_INTERLEAVED);
      submit(victim);

      // Find the first pass from the read count
      target = 512 + 384;
      while (victim.load_done_cycle < 0) tick();
      do begin
        read_reg(REG_CNT_BUSY, busy_first);
        edge_first = axi_read_edge;
      end while (busy_first == 0 && cycle < victim.load_done_cycle + 200);
      check(busy_first > 0 && busy_first < target - 64,
            $sformatf("%s: CNT_BUSY %0d at edge %0d, expected the first pass under way", where, busy_first,
                      edge_first));
      target_edge = edge_first + target - busy_first;

      // Confirm that the passes follow each other with no idle cycle
      while (cycle < target_edge - 24) tick();
      read_reg(REG_CNT_BUSY, busy_again);
      check(longint'(busy_again - busy_first) == axi_read_edge - edge_first,
            $sformatf("%s: CNT_BUSY went from %0d to %0d in %0d cycles", where, busy_first, busy_again,
                      axi_read_edge - edge_first));
      $display("RESET %s: CNT_BUSY %0d at edge %0d and %0d at edge %0d, reset aimed at read cycle %0d (edge %0d)",
               where, busy_first, edge_first, busy_again, axi_read_edge, target, target_edge);

      // Assert the reset in the cycle after the target edge
      check(cycle < target_edge - 1,
            $sformatf("%s: at cycle %0d, past the target edge %0d", where, cycle, target_edge));
      while (cycle < target_edge - 1) tick();
      leaves = core_leaves;
      core_reset_assert();
      check(victim.beats_taken == 0, {where, ": victim results before the reset"});
      while (core_low_edges < 3) tick();
      tick(2);
      check_core_in_reset(where);
      tick(rng.range(0, 20));
      core_reset_release();
      job_after_core_reset(where, leaves, 64, 64, 3, 12000);
    endtask

    // AXI reset alone in each cycle of a write and of a read, with core traffic running
    task test_reset_axi();
      gpm_cu cus[$];
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] read_data;
      bit completed;
      bit first_done;
      bit background_done;
      bit do_write;
      int delay;
      int leaves;
      watchdog_limit = 30000;
      start_bench(10, 5);
      res_mode = RES_RANDOM;
      res_percent = 70;
      job_gap = 20;
      pred_gap = 20;
      src_gap = 20;
      for (int n = 0; n < 8; n++) begin
        cus.push_back(random_cu($sformatf("axi reset traffic CU %0d", n), 16, 16, 3, rng.chance(50), 2, 1, 8,
                                CONTENT_RANDOM, n % 3));
        submit(cus[n]);
      end
      for (int scenario = 0; scenario < 6; scenario++) begin
        do_write = scenario < 3;
        axi_bready_stall = 6;
        axi_rready_stall = 6;
        axi_stall_min = (scenario % 3 == 0) ? 0 : 6;
        background_done = 0;
        fork
          begin
            if (do_write)
              axi_access(1, REG_SCRATCH, rng.next(), 0, 12'h0, write_resp, read_data, read_resp, completed);
            else
              axi_access(0, 12'h0, 32'h0, 1, REG_ID, write_resp, read_data, read_resp, completed);
            background_done = 1;
          end
        join_none

        // Request cycle, response cycle, or a cycle of a stalled response
        delay = (scenario % 3 == 0) ? 0 : (scenario % 3 == 1) ? 2 : 5;
        axi_tick();
        tick(delay);
        leaves = axi_leaves;
        axi_reset_assert();
        while (!background_done) tick();
        $display("RESET AXI %s interrupted, completed %0d", do_write ? "write" : "read", completed);
        tick(rng.range(6, 14));
        axi_reset_release();
        while (axi_leaves == leaves) tick();
        axi_access(0, 12'h0, 32'h0, 1, REG_ID, write_resp, read_data, read_resp, first_done, 1);
        check(first_done && read_resp === RESP_OKAY && read_data === ID_VALUE,
              $sformatf("first read after the AXI reset: done %0d resp %b data %08h", first_done, read_resp,
                        read_data));
        write_reg(REG_SCRATCH, 32'h5A00_0000 + scenario);
        expect_reg(REG_SCRATCH, 32'h5A00_0000 + scenario, 32'hFFFFFFFF, "SCRATCH after the AXI reset");
      end
      axi_bready_stall = 0;
      axi_rready_stall = 0;
      axi_stall_min = 0;
      wait_quiet(10000, "axi reset traffic");
      foreach (cus[n]) report_cu(cus[n]);
      check_counters("axi reset");
      for (int pending = 1; pending >= 0; pending--) begin
        if (pending == 1) junk_beat("error pending over an AXI reset");
        leaves = axi_leaves;
        axi_reset_assert();
        while (axi_up) tick();
        tick(rng.range(2, 10));
        axi_reset_release();
        while (axi_leaves == leaves) tick();
        axi_access(0, 12'h0, 32'h0, 1, REG_STATUS, write_resp, read_data, read_resp, first_done, 1);
        check(first_done && read_resp === RESP_OKAY && read_data[4:3] === {pending[0], 1'b0},
              $sformatf("first STATUS read after the AXI reset: done %0d resp %b STATUS %05b, expected bit 4 %0d",
                        first_done, read_resp, read_data[4:0], pending));
        $display("RESET AXI left at edge %0d, first STATUS read taken at edge %0d reads %05b", axi_edge_l,
                 axi_read_edge, read_data[4:0]);
        check_err_status("after the AXI reset");
        if (pending == 1) clear_err_status();
      end
      $display("RESET checked %0d AXI edges in reset", closed_axi_edges);
    endtask

    // Move to a random time in a core cycle that starts at an AXI edge (phase 0) or between two (phase 1)
    task align_phase(input int phase);
      do @(edge_done); while (axi_edge != (phase == 0));
      #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
    endtask

    task small_job(input string title);
      gpm_cu cu;
      cu = random_cu(title, 8, 16, 3, rng.chance(50), 2, 1, 8, CONTENT_RANDOM, ORDER_SHUFFLED);
      submit(cu);
      wait_quiet(3000, title);
      report_cu(cu);
    endtask

    // Resets at their minimum length, alone and together, in both phases of an AXI cycle
    task test_reset_min();
      gpm_cu victim;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] read_data;
      bit completed;
      bit background_done;
      longint write_edge;
      string where;
      int leaves;
      watchdog_limit = 30000;
      start_bench(3, 3);
      res_mode = RES_HIGH;
      small_job("minimum reset at start");
      check_counters("minimum reset at start");
      for (int phase = 0; phase < 2; phase++) begin
        // Core alone during a load
        where = $sformatf("minimum core reset, phase %0d", phase);
        victim = random_cu({where, " victim"}, 16, 16, 4, 0, 2, 1, 8, CONTENT_RANDOM, ORDER_INTERLEAVED);
        submit(victim);
        while (victim.pred_taken < 8) tick();
        leaves = core_leaves;
        align_phase(phase);
        rst_n = 0;
        #(3.0 * period_ns);
        rst_n = 1;
        job_after_core_reset(where, leaves);

        // AXI alone during a read
        where = $sformatf("minimum AXI reset, phase %0d", phase);
        background_done = 0;
        fork
          begin
            axi_access(0, 12'h0, 32'h0, 1, REG_CNT_CU, write_resp, read_data, read_resp, completed);
            background_done = 1;
          end
        join_none
        leaves = axi_leaves;
        align_phase(phase);
        s_axi_aresetn = 0;
        #(6.0 * period_ns);
        s_axi_aresetn = 1;
        while (axi_leaves == leaves) tick();
        axi_access(0, 12'h0, 32'h0, 1, REG_ID, write_resp, read_data, read_resp, completed, 1);
        check(completed && read_resp === RESP_OKAY && read_data === ID_VALUE,
              $sformatf("%s: first read after reset gives %08h", where, read_data));
        while (!background_done) tick();
        small_job({where, " job"});
        check_counters(where);

        // Both together in mid-traffic
        where = $sformatf("minimum resets together, phase %0d", phase);
        victim = random_cu({where, " victim"}, 16, 16, 4, 1, 2, 1, 8, CONTENT_RANDOM, ORDER_SHUFFLED);
        submit(victim);
        while (victim.load_done_cycle < 0) tick();
        tick(rng.range(1, 30));
        align_phase(phase);
        rst_n = 0;
        s_axi_aresetn = 0;
        fork
          begin
            #(3.0 * period_ns);
            rst_n = 1;
          end
          begin
            #(6.0 * period_ns);
            s_axi_aresetn = 1;
          end
        join
        while (!(core_up && axi_up)) tick();
        small_job({where, " job"});
        check_counters(where);
        check_err_status(where);

        // AXI reset during a counter clear: the clear still acts
        where = $sformatf("minimum AXI reset in a counter clear, phase %0d", phase);
        write_edge = axi_write_edge;
        background_done = 0;
        fork
          begin
            axi_access(1, REG_CTRL, 32'h1, 0, 12'h0, write_resp, read_data, read_resp, completed);
            background_done = 1;
          end
        join_none
        while (axi_write_edge == write_edge) tick();
        leaves = axi_leaves;
        align_phase(phase);
        s_axi_aresetn = 0;
        #(6.0 * period_ns);
        s_axi_aresetn = 1;
        while (axi_leaves == leaves) tick();
        while (!background_done) tick();
        clear_counts();
        check_counters(where);
        small_job({where, " job"});
        check_counters({where, " after a job"});

        // Core reset during a counter clear
        where = $sformatf("minimum core reset in a counter clear, phase %0d", phase);
        write_edge = axi_write_edge;
        background_done = 0;
        fork
          begin
            axi_access(1, REG_CTRL, 32'h1, 0, 12'h0, write_resp, read_data, read_resp, completed);
            background_done = 1;
          end
        join_none
        while (axi_write_edge == write_edge) tick();
        leaves = core_leaves;
        align_phase(phase);
        rst_n = 0;
        #(3.0 * period_ns);
        rst_n = 1;
        while (!background_done) tick();
        check(completed && write_resp === RESP_OKAY, {where, ": CTRL write did not complete"});
        job_after_core_reset(where, leaves);
      end
    endtask

    // Drive the AXI port by hand while the manager is held idle
    task direct_begin();
      while (axi_busy) tick();
      axi_busy = 1;
      axi_tick();
      #(drive_ns);
      s_axi_bready = 0;
      s_axi_rready = 0;
    endtask

    task direct_end();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      axi_busy = 0;
    endtask

    // Offer an address beat, a data beat or both, and return just after the edge that takes them
    task direct_write_beats(input bit address, input bit data, input string where);
      bit taken;
      int waited;
      s_axi_awvalid = address;
      s_axi_wvalid = data;
      taken = 0;
      waited = 0;
      while (!taken && waited < 20) begin
        axi_tick();
        waited++;
        check(smp_bvalid !== 1'b1, {where, ": write response offered before the write was complete"});
        taken = (!address || smp_awready === 1'b1) && (!data || smp_wready === 1'b1);
        if (!taken && address && data && (smp_awready === 1'b1 || smp_wready === 1'b1))
          fail($sformatf("%s: address and data offered together but taken apart (awready %b wready %b)", where,
                         smp_awready, smp_wready));
      end
      check(taken, $sformatf("%s: beat not taken in %0d AXI cycles", where, waited));
      #(drive_ns);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
    endtask

    // Take the write response, which must come one AXI cycle after the beat that completed the write
    task direct_response(input string where);
      s_axi_bready = 1;
      axi_tick();
      check(smp_bvalid === 1'b1 && smp_bresp === RESP_OKAY,
            $sformatf("%s: bvalid %b bresp %b one AXI cycle after the write was complete", where, smp_bvalid,
                      smp_bresp));
      #(drive_ns);
      s_axi_bready = 0;
    endtask

    // Read while the write channels hold still, checking that no write response appears meanwhile
    task direct_read(input logic [11:0] addr, input string where, output logic [31:0] data);
      int waited;
      s_axi_araddr = addr;
      s_axi_arvalid = 1;
      s_axi_rready = 1;
      waited = 0;
      do begin
        axi_tick();
        waited++;
        check(smp_bvalid !== 1'b1, {where, ": write response offered before the write was complete"});
      end while (smp_arready !== 1'b1 && waited < 20);
      #(drive_ns);
      s_axi_arvalid = 0;
      axi_tick();
      check(smp_rvalid === 1'b1 && smp_rresp === RESP_OKAY,
            $sformatf("%s: read of %03h gives rvalid %b rresp %b one AXI cycle after acceptance", where, addr,
                      smp_rvalid, smp_rresp));
      data = smp_rdata;
      #(drive_ns);
      s_axi_rready = 0;
    endtask

    // Hold the write channels still for some AXI cycles, with junk on the data bus
    task direct_hold(input int cycles, input string where);
      repeat (cycles) begin
        s_axi_wdata = rng.next();
        axi_tick();
        check(smp_bvalid !== 1'b1, {where, ": write response offered before the write was complete"});
        #(drive_ns);
      end
    endtask

    // Address and data beats that arrive apart, and a second write offered while a response waits
    task split_writes();
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] data;
      string where;

      // Send the address first and check that SCRATCH keeps its old value until the data arrives
      where = "address before data";
      previous = rng.next();
      value = ~previous ^ 32'h0000_FF00;
      write_reg(REG_SCRATCH, previous);
      direct_begin();
      s_axi_awaddr = REG_SCRATCH;
      s_axi_wdata = rng.next();
      direct_write_beats(1, 0, where);
      s_axi_awaddr = REG_ID;
      direct_hold(rng.range(2, 5), where);
      direct_read(REG_SCRATCH, where, data);
      check(data === previous, $sformatf("%s: SCRATCH reads %08h while the data is missing, expected %08h", where,
                                       data, previous));
      direct_hold(rng.range(1, 3), where);
      s_axi_wdata = value;
      direct_write_beats(0, 1, where);
      direct_response(where);
      direct_end();
      expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, {where, ": SCRATCH after the write"});
      $display("AXI %s: SCRATCH %08h, then %08h", where, previous, value);

      // Send the data first, with the address bus already at SCRATCH before its valid rises
      where = "data before address";
      previous = value;
      value = rng.next();
      direct_begin();
      s_axi_awaddr = REG_SCRATCH;
      s_axi_wdata = value;
      direct_write_beats(0, 1, where);
      direct_hold(rng.range(2, 5), where);
      direct_read(REG_SCRATCH, where, data);
      check(data === previous, $sformatf("%s: SCRATCH reads %08h while the address is missing, expected %08h", where,
                                       data, previous));
      direct_hold(rng.range(1, 3), where);
      s_axi_awaddr = REG_SCRATCH;
      direct_write_beats(1, 0, where);
      direct_response(where);
      direct_end();
      expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, {where, ": SCRATCH after the write"});
      $display("AXI %s: SCRATCH %08h, then %08h", where, previous, value);

      // Offer a second write while bready holds the first response back. Neither of its beats may be taken
      // before that response.
      where = "write while a response waits";
      previous = rng.next();
      value = ~previous;
      direct_begin();
      s_axi_awaddr = REG_SCRATCH;
      s_axi_wdata = previous;
      direct_write_beats(1, 1, {where, ", first write"});
      s_axi_wdata = value;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      repeat (rng.range(3, 6)) begin
        axi_tick();
        check(smp_bvalid === 1'b1, {where, ": first response withdrawn before bready"});
        check(smp_awready === 1'b0 && smp_wready === 1'b0,
              $sformatf("%s: awready %b wready %b while the first response waits", where, smp_awready,
                        smp_wready));
      end
      #(drive_ns);
      s_axi_bready = 1;
      axi_tick();
      check(smp_bvalid === 1'b1 && smp_bresp === RESP_OKAY && smp_awready === 1'b0 && smp_wready === 1'b0,
            $sformatf("%s: at the response edge bvalid %b bresp %b awready %b wready %b", where, smp_bvalid,
                      smp_bresp, smp_awready, smp_wready));
      #(drive_ns);
      s_axi_bready = 0;
      direct_write_beats(1, 1, {where, ", second write"});
      direct_response({where, ", second write"});
      direct_end();
      expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, {where, ": SCRATCH after both writes"});
      $display("AXI %s: second write taken at edge %0d", where, cycle);
    endtask

    // Register access in test mode, where the AXI domain runs on clk. The other ports stay quiet.
    task test_mode_access();
      logic [31:0] value;
      bit between_seen;
      bit shared_seen;
      int accesses;
      while (axi_busy) tick();

      // Switch while both clocks are low
      @(edge_done);
      #(period_ns * 0.75);
      test_mode = 1;
      $display("TESTMODE entered at %0.3f ns (cycle %0d)", $realtime, cycle);

      // Write and read back until one write is taken on an edge of s_axi_aclk and one between two.
      // s_axi_aclk rises at the odd edges of clk.
      between_seen = 0;
      shared_seen = 0;
      accesses = 0;
      value = 0;
      while (!(between_seen && shared_seen) && accesses < 8) begin
        value = rng.next();
        tick();
        if (cycle % 2 == accesses % 2) tick();
        write_reg(REG_SCRATCH, value);
        if (axi_write_edge % 2 == 1) shared_seen = 1;
        else between_seen = 1;
        expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, "SCRATCH in test mode");
        accesses++;
      end
      check(between_seen && shared_seen,
            $sformatf("test mode: %0d writes not taken both on and between s_axi_aclk edges", accesses));
      expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID in test mode");
      $display("TESTMODE %0d writes, taken on and between s_axi_aclk edges", accesses);

      // Switch back while both clocks are low
      @(edge_done);
      #(period_ns * 0.75);
      test_mode = 0;
      $display("TESTMODE left at %0.3f ns (cycle %0d)", $realtime, cycle);
      expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, "SCRATCH after test mode");
    endtask

    // Register map, same-edge accesses, W1C, counters against the bench's counts
    task test_axi();
      logic [31:0] patterns[$];
      logic [11:0] unmapped[$];
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] read_data;
      logic [31:0] scratch;
      bit completed;
      gpm_cu cu;
      gpm_cu junk;
      longint write_edge;
      int beats_after;
      watchdog_limit = 30000;
      start_bench(10, 5);
      res_mode = RES_HIGH;

      // Identity and idle state
      expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
      expect_reg(REG_CONFIG, LANES, 32'hF, "CONFIG lanes");
      expect_reg(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
      expect_reg(REG_STATUS, 32'h0, 32'hF, "STATUS idle");
      expect_reg(REG_ERR_STATUS, 32'h0, 32'h1F, "ERR_STATUS after reset");
      check_counters("after reset");

      // SCRATCH, written with random strobes that are ignored
      patterns = '{32'h0, 32'hFFFFFFFF, 32'hA5A55A5A, 32'h5A5AA5A5, 32'h0, 32'h0};
      patterns[4] = rng.next();
      patterns[5] = rng.next();
      foreach (patterns[k]) begin
        write_reg(REG_SCRATCH, patterns[k]);
        expect_reg(REG_SCRATCH, patterns[k], 32'hFFFFFFFF, "SCRATCH read back");
      end
      scratch = patterns[5];

      // Unmapped addresses
      unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
      foreach (unmapped[k]) begin
        axi_read(unmapped[k], read_data, read_resp);
        check(read_resp === RESP_SLVERR && read_data === 32'h0,
              $sformatf("read of unmapped %03h: response %b data %08h", unmapped[k], read_resp, read_data));
        write_reg(unmapped[k], 32'hFFFFFFFF, RESP_SLVERR);
      end
      expect_reg(REG_SCRATCH, scratch, 32'hFFFFFFFF, "SCRATCH after unmapped writes");
      expect_reg(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after unmapped writes");
      check_counters("after unmapped writes");

      // Same-edge read and write of SCRATCH: the read returns the old value
      axi_access(1, REG_SCRATCH, ~scratch, 1, REG_SCRATCH, write_resp, read_data, read_resp, completed);
      check(completed && write_resp === RESP_OKAY && read_resp === RESP_OKAY && axi_write_edge == axi_read_edge,
            $sformatf("same-edge SCRATCH access: done %0d, write at %0d, read at %0d", completed, axi_write_edge,
                      axi_read_edge));
      check(read_data === scratch, $sformatf("same-edge SCRATCH read gives %08h, expected the old %08h", read_data,
                                             scratch));
      expect_reg(REG_SCRATCH, ~scratch, 32'hFFFFFFFF, "SCRATCH after the same-edge write");

      // Errors: a beat where a header is expected, then a job with an invalid group
      junk = new("axi junk beat");
      junk.job_beats.push_back(group_word(0, 1, 1, 48'h0));
      prepare(junk);
      push_job(junk);
      cu = new("axi group error");
      add_group(cu, 0, 1, '{5, 9});
      add_group(cu, 1, 1, '{3});
      set_header(cu, 16, 8, 2, 0, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 16, 8), 2, ORDER_CANDIDATE);
      submit(cu);
      wait_quiet(2000, "axi errors");
      report_cu(cu);
      check_err_status("junk beat and group error");
      check_errors_pending("junk beat and group error");

      // Read-only registers ignore writes
      write_reg(REG_ID, 32'h0);
      write_reg(REG_CONFIG, 32'hFFFFFFFF);
      write_reg(REG_STATUS, 32'hFFFFFFFF);
      for (int k = 0; k < 7; k++) write_reg(12'(REG_CNT_CU + 4 * k), 32'h0);
      expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
      expect_reg(REG_CONFIG, LANES, 32'hF, "CONFIG after a write");
      check_counters("after writes to counters");

      // ERR_STATUS write one to clear, and a read at the same edge
      write_reg(REG_ERR_STATUS, 32'h0);
      check_err_status("after writing zero");
      check_errors_pending("after writing zero");
      write_reg(REG_ERR_STATUS, 32'h1);
      model.err_status &= ~1;
      check_err_status("after clearing bit 0");
      check_errors_pending("after clearing bit 0");
      axi_access(1, REG_ERR_STATUS, 32'h1F, 1, REG_ERR_STATUS, write_resp, read_data, read_resp, completed);
      check(completed && read_data[4:0] === 5'(model.err_status) && axi_write_edge == axi_read_edge,
            $sformatf("same-edge ERR_STATUS clear and read gives %02h, expected %02h", read_data[4:0],
                      model.err_status));
      model.err_status = 0;
      check_err_status("after clearing every bit");
      check_errors_pending("after clearing every bit");

      // Clear the last set bit with a read of STATUS at the same edge, then at the next AXI edge
      junk_beat("axi last bit");
      check_err_status("last bit set");
      check_errors_pending("last bit set");
      axi_access(1, REG_ERR_STATUS, 32'h1, 1, REG_STATUS, write_resp, read_data, read_resp, completed);
      check(completed && write_resp === RESP_OKAY && read_resp === RESP_OKAY && axi_write_edge == axi_read_edge,
            $sformatf("clear of the last bit and STATUS read: done %0d, write at %0d, read at %0d", completed,
                      axi_write_edge, axi_read_edge));
      check(read_data[4] === 1'b1,
            $sformatf("STATUS read with the clear of the last set bit gives %05b, expected bit 4 set", read_data[4:0]));
      model.err_status = 0;
      check_errors_pending("after the clear of the last set bit");
      junk_beat("axi last bit again");
      direct_begin();
      write_edge = cycle + 2;
      clear_by_hand(32'h1, write_edge, REG_STATUS, "clear of the last bit, STATUS at the next AXI edge", read_data);
      direct_end();
      check(read_data[4] === 1'b0,
            $sformatf("STATUS read at the AXI edge after the clear of the last set bit gives %05b, %s", read_data[4:0],
                      "expected bit 4 clear"));
      model.err_status = 0;
      check_err_status("after the clear by hand");

      // Counters against the bench's counts, results taken on odd and even cycles
      clear_counters();
      check_counters("after a clear");
      res_mode = RES_RANDOM;
      res_percent = 50;
      job_gap = 20;
      pred_gap = 20;
      src_gap = 20;
      beats_odd = 0;
      beats_even = 0;
      stalls_odd = 0;
      stalls_even = 0;
      for (int n = 0; n < 8; n++)
        submit(random_cu($sformatf("axi counters CU %0d", n), (n % 2 == 1) ? 16 : 8, (n % 4 < 2) ? 8 : 16, 2 + n % 5,
                         n % 2 == 1, rng.range(1, 3), 1, 8, CONTENT_RANDOM, n % 3));
      cu = new("axi counters bad group");
      add_group(cu, 0, 2, '{1, 2, 3});
      add_group(cu, 0, 1, '{7, 8, 9, 10, 11});
      set_header(cu, 8, 8, 2, 1, 10);
      add_rows(cu, make_content(CONTENT_RANDOM, 8, 8), 2, ORDER_SHUFFLED);
      submit(cu);
      wait_quiet(8000, "axi counters");
      $display("AXI result beats taken on %0d odd and %0d even core cycles", beats_odd, beats_even);
      check(beats_odd > 0 && beats_even > 0, "result beats not taken on both odd and even core cycles");
      $display("AXI result port stalled on %0d odd and %0d even core cycles", stalls_odd, stalls_even);
      check(stalls_odd > 0 && stalls_even > 0, "result port not stalled on both odd and even core cycles");
      check_counters("counters against the bench");
      check_err_status("counters");

      // Counter clear in the cycles of result beats: beats up to two core edges after the write are not counted
      clear_counters();
      res_mode = RES_LOW;
      cu = random_cu("axi clear with beats", 8, 8, 2, 0, 1, 1, 4, CONTENT_RANDOM, ORDER_CANDIDATE);
      submit(cu);
      do read_reg(REG_STATUS, read_data); while (read_data[2] !== 1'b1 && cycle < watchdog_limit);
      write_edge = axi_write_edge;
      fork
        write_reg(REG_CTRL, 32'h1);
        begin
          while (axi_write_edge == write_edge) tick();
          res_mode = RES_HIGH;
        end
      join
      wait_quiet(1000, "axi clear with beats");
      beats_after = 0;
      for (int k = 0; k < 3; k++)
        if (cu.result_cycle[k] >= axi_write_edge + 3) beats_after++;
      $display("AXI clear accepted at edge %0d, result beats at %0d %0d %0d", axi_write_edge, cu.result_cycle[0],
               cu.result_cycle[1], cu.result_cycle[2]);
      clear_counts();
      count_beats = beats_after;
      check_counters("clear with result beats");

      split_writes();
      test_mode_access();
      check_counters("after test mode");
    endtask

    // Malformed jobs, each followed by the error bits, counters and results
    task test_errors();
      gpm_cu cu;
      gpm_cu junk;
      gpm_content content;
      int insert_at;
      logic [1:0] junk_types[3];
      watchdog_limit = 30000;
      start_bench(10, 5);
      res_mode = RES_HIGH;
      job_gap = 10;
      pred_gap = 10;

      // Fill every bank row that a later job reads stale
      cu = random_cu("errors prime", 16, 16, 6, 0, 2, 1, 8, CONTENT_RANDOM, ORDER_CANDIDATE);
      submit(cu);
      wait_quiet(4000, cu.title);
      check_err_status("prime");

      // Beats of the wrong type where a header is expected
      junk_types = '{2'b10, 2'b00, 2'b11};
      foreach (junk_types[k]) begin
        junk = new($sformatf("junk beat type %b", junk_types[k]));
        junk.job_beats.push_back({junk_types[k], 62'(rng.next()) ^ (62'(rng.next()) << 30)});
        prepare(junk);
        push_job(junk);
      end
      submit(random_cu("after junk beats", 8, 8, 2, 0, 1, 1, 8, CONTENT_RANDOM, ORDER_CANDIDATE));
      error_step("junk beats");

      // Candidate counts out of range and CUs more than 4:1
      cu = new("header N=7");
      random_groups(cu, 6, 2, 1, 8);
      set_header(cu, 16, 16, 7, 0, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 16, 16), 6, ORDER_INTERLEAVED);
      submit(cu);
      error_step("header N=7");
      cu = new("header N=1");
      add_group(cu, 0, 1, '{4, 5});
      set_header(cu, 8, 8, 1, 0, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 8, 8), 1, ORDER_CANDIDATE);
      submit(cu);
      error_step("header N=1");
      cu = new("header 8x64");
      random_groups(cu, 2, 1, 1, 4);
      set_header(cu, 8, 64, 2, 0, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 8, 64), 2, ORDER_INTERLEAVED);
      submit(cu);
      cu = new("header 64x8");
      random_groups(cu, 3, 1, 1, 4);
      set_header(cu, 64, 8, 3, 1, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 64, 8), 3, ORDER_SHUFFLED);
      submit(cu);
      error_step("headers 8x64 and 64x8");

      // Invalid groups among valid ones
      cu = new("invalid groups");
      add_group(cu, 0, 1, '{1, 2, 3});
      add_group(cu, 2, 2, '{4, 5});
      add_group(cu, 0, 5, '{6});
      add_group(cu, 1, 0, '{7, 8}, 2'b00);
      add_group(cu, 1, 2, '{9}, 2'b01);
      add_group(cu, 2, 3, '{10, 11}, 2'b11);
      add_group(cu, 3, 1, '{12, 13, 14, 15, 16});
      set_header(cu, 16, 8, 4, 1, 200);
      add_rows(cu, make_content(CONTENT_RANDOM, 16, 8), 4, ORDER_INTERLEAVED);
      submit(cu);
      error_step("invalid groups");

      // Rows with a bad candidate, a bad row, and a row after its candidate's last
      cu = new("bad prediction rows");
      random_groups(cu, 3, 2, 1, 8);
      set_header(cu, 16, 8, 3, 0, 50);
      content = new(CONTENT_RANDOM, rng.next(), 16, 8);
      add_rows(cu, content, 3, ORDER_CANDIDATE);
      insert_at = 20;
      cu.pred_words.insert(insert_at, pred_word(content.pred_row(0, 3), 0, 3, 0));
      cu.pred_words.insert(insert_at, pred_word(content.pred_row(2, 0), 1, 16, 0));
      cu.pred_words.insert(insert_at, pred_word(content.pred_row(1, 2), 7, 2, 0));
      cu.pred_words.insert(insert_at, pred_word(content.pred_row(1, 1), 3, 0, 1));
      submit(cu);
      error_step("bad prediction rows");

      // Wrong row counts: a missing row keeps stale data, a repeated row keeps the later data
      cu = new("wrong row counts");
      add_group(cu, 1, 2, '{0, 12, 33});
      add_group(cu, 2, 0, '{20, 50});
      add_group(cu, 0, 1, '{63});
      set_header(cu, 16, 16, 3, 0, 300);
      content = new(CONTENT_RANDOM, rng.next(), 16, 16);
      add_rows(cu, content, 3, ORDER_CANDIDATE);
      cu.pred_words.delete(32 + 5);
      cu.pred_words.insert(63 + 4, pred_word(~content.pred_row(2, 7), 2, 7, 0));
      submit(cu);
      error_step("wrong row counts");

      // Last marks on rows beyond R. Candidate 1 ends after its R rows, and candidate 2 after R - 1 rows,
      // which leaves its row 9 stale.
      cu = new("last marks beyond R");
      add_group(cu, 0, 1, '{2, 17, 40});
      add_group(cu, 2, 1, '{9, 30});
      add_group(cu, 0, 2, '{55});
      set_header(cu, 16, 8, 3, 0, 120);
      content = new(CONTENT_RANDOM, rng.next(), 16, 8);
      add_rows(cu, content, 3, ORDER_CANDIDATE);
      cu.pred_words[31][124] = 0;
      cu.pred_words.insert(32, pred_word(~content.pred_row(1, 3), 1, rng.range(16, 511), 1));
      cu.pred_words[48][124] = 0;
      cu.pred_words.insert(49, pred_word(~content.pred_row(2, 4), 2, 16, 1));
      cu.pred_words.delete(33 + 9);
      submit(cu);
      error_step("last marks beyond R");

      // Last marks of finished and unknown candidates while only candidate 2 is still open
      cu = new("last marks of closed candidates");
      add_group(cu, 2, 0, '{5, 21});
      add_group(cu, 1, 2, '{36, 60, 12});
      set_header(cu, 16, 8, 3, 0, 90);
      content = new(CONTENT_RANDOM, rng.next(), 16, 8);
      add_rows(cu, content, 3, ORDER_CANDIDATE);
      insert_at = 32 + rng.range(1, 14);
      cu.pred_words.insert(insert_at, pred_word(~content.pred_row(2, 3), 5, 3, 1));
      cu.pred_words.insert(insert_at, pred_word(~content.pred_row(0, 6), 7, 6, 1));
      cu.pred_words.insert(insert_at, pred_word(~content.pred_row(1, 2), 1, 2, 1));
      cu.pred_words.insert(insert_at, pred_word(~content.pred_row(0, 11), 0, 11, 1));
      submit(cu);
      error_step("last marks of closed candidates");

      // No candidates at all
      cu = new("header N=0");
      add_group(cu, 0, 1, '{4});
      set_header(cu, 8, 8, 0, 0, 100);
      add_rows(cu, make_content(CONTENT_RANDOM, 8, 8), 0, ORDER_CANDIDATE);
      submit(cu);
      error_step("header N=0");

      // A valid job after the errors
      submit(random_cu("valid after errors", 16, 16, 5, 1, 3, 1, 8, CONTENT_RANDOM, ORDER_SHUFFLED));
      error_step("valid after errors");
      check(pending_alone == 5'h1F, $sformatf("STATUS bit 4 checked with error bits %05b alone, expected all five",
                                              pending_alone));

      // Clears of ERR_STATUS meeting new errors of each bit. The sweeps whose write leaves the new error's bit alone
      // come first, because they find the offset at which each kind of error sets its bit at W+1. The ports run with
      // no random gap, so that each beat or row is taken at the edge for which it is offered.
      job_gap = 0;
      pred_gap = 0;
      src_gap = 0;
      watchdog_limit = cycle + 250000;
      foreach (visible_last[k]) visible_last[k] = OFFSET_UNKNOWN;
      for (int kind = 0; kind < 5; kind++)
        clear_meets_error($sformatf("clear of bit %0d meets an error of bit %0d", (kind + 1) % 5, kind),
                          (kind + 1) % 5, kind, 32'(1 << ((kind + 1) % 5)), -8, 4);
      for (int kind = 0; kind < 5; kind += 2)
        clear_meets_error($sformatf("clear of the same bit meets an error of bit %0d", kind), kind, kind,
                          32'(1 << kind), visible_last[kind] - 2, visible_last[kind] + 2);
      for (int kind = 1; kind < 5; kind += 2)
        clear_meets_error($sformatf("clear of every bit meets an error of bit %0d", kind), kind, kind, 32'h1F,
                          visible_last[kind] - 2, visible_last[kind] + 2);

      // Resets of each domain alone around a clear
      for (int kind = 0; kind < 5; kind++) begin
        clear_meets_axi_reset(kind, 0, NO_ERROR);
        clear_meets_axi_reset(kind, 0, 0);
        clear_meets_axi_reset(kind, 0, 1);
        clear_meets_axi_reset(kind, -2, NO_ERROR);
        for (int scenario = 0; scenario < 2; scenario++)
          for (int pass = 0; pass < 2; pass++) clear_meets_core_reset(kind, scenario, pass);
      end
      check_counters("clears meeting errors");
    endtask

    task error_step(input string where);
      wait_quiet(5000, where);
      $display("MALFORMED %s: ERR_STATUS expected %02h (don't care %02h)", where, model.err_status, model.err_dontcare);
      check_err_status(where);
      check_errors_pending(where);
      if (model.err_dontcare == 0 && $countones(model.err_status) == 1) pending_alone |= model.err_status;
      check_counters(where);
      clear_err_status();
    endtask

    // Build a job that sets one error bit: a beat of type 11 where a header is expected (kind 0), a header with no
    // candidates (kind 1), a group with cand_a equal to cand_b (kind 2), a row of a candidate not below N (kind 3),
    // or a last mark after a repeated row (kind 4). timed_beat and timed_row give the index of the beat or row that
    // sets the bit, and the length of the other port's list.
    function gpm_cu error_job(input int kind, input string title, output int timed_beat, output int timed_row);
      gpm_cu cu;
      gpm_content content;
      int row;
      cu = new(title);
      case (kind)
        0: cu.job_beats.push_back({2'b11, 62'(rng.next())});
        1: begin
          add_group(cu, 0, 1, '{rng.range(0, 63)});
          set_header(cu, 8, 8, 0, 0, 100);
          add_rows(cu, make_content(CONTENT_RANDOM, 8, 8), 0, ORDER_CANDIDATE);
        end
        2: begin
          add_group(cu, 1, 1, '{rng.range(0, 63)});
          set_header(cu, 8, 8, 2, 0, 100);
          add_rows(cu, make_content(CONTENT_RANDOM, 8, 8), 2, ORDER_CANDIDATE);
        end
        default: begin
          add_group(cu, 0, 1, '{rng.range(0, 63)});
          set_header(cu, 8, 8, 2, 0, 100);
          content = make_content(CONTENT_RANDOM, 8, 8);
          add_rows(cu, content, 2, ORDER_CANDIDATE);
          row = rng.range(0, 6);
          cu.pred_words.insert(15, pred_word(content.pred_row(1, row), (kind == 3) ? rng.range(2, 7) : 1, row, 0));
        end
      endcase
      timed_beat = (kind < 2) ? 0 : (kind == 2) ? 1 : cu.job_beats.size();
      timed_row = (kind < 3) ? cu.pred_words.size() : (kind == 3) ? 15 : 16;
      return cu;
    endfunction

    // Queue a job's beats and rows in the given ranges, and its source rows when sources is set
    function void push_part(gpm_cu cu, int beat_first, int beat_stop, int row_first, int row_stop, bit sources);
      for (int k = beat_first; k < beat_stop; k++) begin
        job_q.push_back(cu.job_beats[k]);
        job_owner_q.push_back(cu);
        job_index_q.push_back(cu.junk ? -1 : k);
      end
      for (int k = row_first; k < row_stop; k++) begin
        pred_q.push_back(cu.pred_words[k]);
        pred_owner_q.push_back(cu);
      end
      if (sources) begin
        foreach (cu.src_words[k]) begin
          src_q.push_back(cu.src_words[k]);
          src_owner_q.push_back(cu);
        end
      end
    endfunction

    // Score an error job, then send its beats and rows ahead of the timed one and wait until they are taken
    task offer_ahead(gpm_cu cu, int timed_beat, int timed_row);
      prepare(cu);
      push_part(cu, 0, timed_beat, 0, timed_row, 1);
      while ((job_q.size() > 0 || pred_q.size() > 0) && cycle < watchdog_limit) tick();
    endtask

    // Offer the timed beat or row after the current edge, with the rest of the job behind it, and return the edge
    // that takes it
    task offer_timed(gpm_cu cu, int timed_beat, int timed_row, output longint taken_edge);
      bit by_job;
      int left;
      by_job = timed_beat < cu.job_beats.size();
      push_part(cu, timed_beat, cu.job_beats.size(), timed_row, cu.pred_words.size(), 0);
      left = by_job ? job_q.size() : pred_q.size();
      while ((by_job ? job_q.size() : pred_q.size()) == left && cycle < watchdog_limit) tick();
      taken_edge = cycle;
    endtask

    // ERR_STATUS as a read accepted at W + read_at returns it, after a write of mask taken at W, with the prime bits
    // set long before and a new error of bit new_kind that sets it at core edge W + error_at. The write clears at
    // W+1 alone, and a new error there wins over it.
    function int expected_errors(int prime, int mask, int new_kind, int error_at, int read_at);
      int value;
      value = prime;
      for (int at = (error_at < 0) ? error_at : 0; at < read_at; at++) begin
        if (at == 1) value &= ~mask;
        if (at == error_at) value |= 1 << new_kind;
      end
      return value & 32'h1F;
    endfunction

    function string edge_text(int at);
      return (at < 0) ? $sformatf("W-%0d", -at) : $sformatf("W+%0d", at);
    endfunction

    // Write ERR_STATUS by hand at AXI edge write_edge, read first_addr at the same edge when first_on, and read
    // second_addr at W+2 or W+4 (second_at). A read taken at W keeps the read channel busy at W+2.
    task clear_with_reads(input logic [31:0] mask, input longint write_edge, input bit first_on,
                          input logic [11:0] first_addr, input logic [11:0] second_addr, input int second_at,
                          input string where, output logic [31:0] first_value, output logic [31:0] second_value);
      first_value = 'x;
      second_value = 'x;
      while (cycle < write_edge - 2) tick();
      #(drive_ns);
      s_axi_awaddr = REG_ERR_STATUS;
      s_axi_wdata = mask;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_bready = 1;
      s_axi_araddr = first_addr;
      s_axi_arvalid = first_on;
      s_axi_rready = 1;
      axi_tick();
      check(cycle == write_edge && smp_awready === 1'b1 && smp_wready === 1'b1 && (!first_on || smp_arready === 1'b1),
            $sformatf("%s: ERR_STATUS write or read not taken at edge %0d (edge %0d, awready %b wready %b arready %b)",
                      where, write_edge, cycle, smp_awready, smp_wready, smp_arready));

      // Take the response and the first read's data at W+2
      #(drive_ns);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_araddr = second_addr;
      s_axi_arvalid = (second_at == 2);
      axi_tick();
      check(smp_bvalid === 1'b1 && smp_bresp === RESP_OKAY,
            $sformatf("%s: at W+2 bvalid %b bresp %b", where, smp_bvalid, smp_bresp));
      if (first_on) begin
        check(smp_rvalid === 1'b1 && smp_rresp === RESP_OKAY,
              $sformatf("%s: read of %03h at W gives rvalid %b rresp %b", where, first_addr, smp_rvalid, smp_rresp));
        first_value = smp_rdata;
      end
      if (second_at == 2)
        check(smp_arready === 1'b1, $sformatf("%s: read of %03h not taken at W+2", where, second_addr));

      // Read at W+4, or take the data of the read at W+2
      #(drive_ns);
      s_axi_bready = 0;
      s_axi_arvalid = (second_at == 4);
      axi_tick();
      if (second_at == 4) begin
        check(smp_arready === 1'b1, $sformatf("%s: read of %03h not taken at W+4", where, second_addr));
        #(drive_ns);
        s_axi_arvalid = 0;
        axi_tick();
      end
      check(smp_rvalid === 1'b1 && smp_rresp === RESP_OKAY,
            $sformatf("%s: read of %03h at W+%0d gives rvalid %b rresp %b", where, second_addr, second_at, smp_rvalid,
                      smp_rresp));
      second_value = smp_rdata;
      #(drive_ns);
      s_axi_arvalid = 0;
      s_axi_rready = 0;
    endtask

    // A write to ERR_STATUS at AXI edge W meets a new error of bit new_kind whose beat or row is taken at W + offset,
    // for offsets offset_first to offset_last, with one error of prime_kind set before the write. The error sets its
    // bit a fixed number of core edges after its beat or row is taken, which the interface leaves open, so a sweep
    // whose write leaves the bit alone finds the offset whose error sets the bit at W+1 as the last one that a read
    // at W+2 sees. Each offset runs four times, because a read taken at W keeps the read channel busy at W+2:
    // STATUS at W and ERR_STATUS at W+4, ERR_STATUS at W and STATUS at W+4, STATUS at W+2, and ERR_STATUS at W+2.
    task clear_meets_error(input string where, input int prime_kind, input int new_kind, input logic [31:0] mask,
                           input int offset_first, input int offset_last);
      gpm_cu cu;
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] late_status;
      logic [31:0] late_errors;
      logic [4:0] errors_read[SWEEP_MAX][3];
      logic [1:0] status_read[SWEEP_MAX][3];
      logic [4:0] late_errors_read[SWEEP_MAX][4];
      logic [1:0] late_status_read[SWEEP_MAX][4];
      longint write_edge;
      longint taken_edge;
      int timed_beat;
      int timed_row;
      int count;
      int offset;
      int visible;
      int error_at;
      int expected;
      string title;
      string lines[4];
      count = offset_last - offset_first + 1;
      if (count < 5 || count > SWEEP_MAX || (mask[new_kind] && visible_last[new_kind] == OFFSET_UNKNOWN)) begin
        fail($sformatf("%s: cannot sweep offsets %0d to %0d (offset of an error at W+1 %0d)", where, offset_first,
                       offset_last, visible_last[new_kind]));
        return;
      end
      for (int index = 0; index < count; index++) begin
        offset = offset_first + index;
        for (int pass = 0; pass < 4; pass++) begin
          title = $sformatf("%s at %s, pass %0d", where, edge_text(offset), pass);
          cu = error_job(prime_kind, {title, " prime"}, timed_beat, timed_row);
          submit(cu);
          wait_quiet(2000, cu.title);
          check_err_status({title, ", primed"});
          cu = error_job(new_kind, title, timed_beat, timed_row);
          offer_ahead(cu, timed_beat, timed_row);

          // Take the AXI port, then offer the new error's beat or row at one edge and the write at another
          direct_begin();
          write_edge = cycle + 12;
          fork
            begin
              while (cycle < write_edge + offset - 1) tick();
              offer_timed(cu, timed_beat, timed_row, taken_edge);
            end
            clear_with_reads(mask, write_edge, pass < 2, (pass == 0) ? REG_STATUS : REG_ERR_STATUS,
                             (pass == 1 || pass == 2) ? REG_STATUS : REG_ERR_STATUS, (pass < 2) ? 4 : 2, title,
                             first_value, second_value);
          join
          direct_end();
          wait_quiet(2000, cu.title);
          check(taken_edge - write_edge == offset,
                $sformatf("%s: error taken at %s, offered for %s", title, edge_text(int'(taken_edge - write_edge)),
                          edge_text(offset)));

          // Read STATUS and ERR_STATUS long after
          read_reg(REG_STATUS, late_status);
          read_reg(REG_ERR_STATUS, late_errors);
          case (pass)
            0: begin
              status_read[index][0] = first_value[4:3];
              errors_read[index][2] = second_value[4:0];
            end
            1: begin
              errors_read[index][0] = first_value[4:0];
              status_read[index][2] = second_value[4:3];
            end
            2: status_read[index][1] = second_value[4:3];
            default: errors_read[index][1] = second_value[4:0];
          endcase
          late_errors_read[index][pass] = late_errors[4:0];
          late_status_read[index][pass] = late_status[4:3];
          $display("CLEAR %s: reads %08h and %08h, STATUS %05b and ERR_STATUS %02h later", title, first_value,
                   second_value, late_status[4:0], late_errors[4:0]);
          write_reg(REG_ERR_STATUS, 32'h1F);
          model.err_status = 0;
          model.err_dontcare = 0;
        end
      end

      // Show the sweep, ERR_STATUS and STATUS bits 4:3 for each offset
      foreach (lines[k]) lines[k] = "";
      for (int index = 0; index < count; index++) begin
        for (int at = 0; at < 3; at++)
          lines[at] = {lines[at], $sformatf(" %02h/%0d", errors_read[index][at], status_read[index][at][1])};
        lines[3] = {lines[3], $sformatf(" %02h/%0d", late_errors_read[index][0], late_status_read[index][0][1])};
      end
      $display("CLEAR %s: offsets %0d to %0d, ERR_STATUS/STATUS bit 4 read at W:%s", where, offset_first, offset_last,
               lines[0]);
      $display("CLEAR %s: at W+2:%s", where, lines[1]);
      $display("CLEAR %s: at W+4:%s", where, lines[2]);
      $display("CLEAR %s: later:%s", where, lines[3]);

      // Find the offset whose error sets the bit at W+1 from a write that leaves the bit alone. The sweep must reach
      // errors at W-1 and at W+3.
      if (!mask[new_kind]) begin
        visible = OFFSET_UNKNOWN;
        for (int index = 0; index < count; index++)
          if (errors_read[index][1][new_kind]) visible = offset_first + index;
        check(visible != OFFSET_UNKNOWN && visible - offset_first >= 2 && offset_last - visible >= 2,
              $sformatf("%s: bit %0d read at W+2 from offset %0d, expected an offset at least two inside %0d to %0d",
                        where, new_kind, visible, offset_first, offset_last));
        if (visible == OFFSET_UNKNOWN) return;
        visible_last[new_kind] = visible;
        $display("CLEAR %s: an error of bit %0d whose beat or row is taken at %s sets its bit at W+1", where,
                 new_kind, edge_text(visible));
      end

      // Judge every read against the bits that the write and the error leave
      for (int index = 0; index < count; index++) begin
        error_at = offset_first + index - visible_last[new_kind] + 1;
        for (int at = 0; at < 3; at++) begin
          expected = expected_errors(1 << prime_kind, int'(mask[4:0]), new_kind, error_at, 2 * at);
          check(int'(errors_read[index][at]) == expected,
                $sformatf("%s: error at %s, ERR_STATUS %02h read at %s, expected %02h", where, edge_text(error_at),
                          errors_read[index][at], edge_text(2 * at), expected));
          check(status_read[index][at] == {expected != 0, 1'b0},
                $sformatf("%s: error at %s, STATUS bits 4:3 %02b read at %s, expected %0d0", where,
                          edge_text(error_at), status_read[index][at], edge_text(2 * at), expected != 0));
        end
        expected = expected_errors(1 << prime_kind, int'(mask[4:0]), new_kind, error_at, LATE_READ);
        for (int pass = 0; pass < 4; pass++)
          check(int'(late_errors_read[index][pass]) == expected
                && late_status_read[index][pass] == {expected != 0, 1'b0},
                $sformatf("%s: error at %s, pass %0d, ERR_STATUS %02h and STATUS bits 4:3 %02b later, expected %02h",
                          where, edge_text(error_at), pass, late_errors_read[index][pass],
                          late_status_read[index][pass], expected));
      end
    endtask

    // An AXI reset that takes effect at W + reset_at around a write that clears bit kind, offered for AXI edge W,
    // with the bit set before it and a new error of the bit at W + error_at. A write taken at or before the reset's
    // edge still clears at W+1. One offered after that edge is not taken and clears nothing.
    task clear_meets_axi_reset(input int kind, input int reset_at, input int error_at);
      gpm_cu cu;
      string where;
      logic [31:0] late_status;
      logic [31:0] late_errors;
      longint write_edge;
      longint taken_edge;
      longint reset_edge;
      int timed_beat;
      int timed_row;
      int offset;
      int leaves;
      int expected;
      bit new_error;
      bit write_taken;
      new_error = error_at != NO_ERROR;
      where = $sformatf("AXI reset at %s, clear of bit %0d%s", edge_text(reset_at), kind,
                        new_error ? {", new error at ", edge_text(error_at)} : "");
      if (visible_last[kind] == OFFSET_UNKNOWN) begin
        fail($sformatf("%s: no sweep found the offset of an error at W+1", where));
        return;
      end
      cu = error_job(kind, {where, " prime"}, timed_beat, timed_row);
      submit(cu);
      wait_quiet(2000, cu.title);
      check_err_status({where, ", primed"});
      if (new_error) begin
        cu = error_job(kind, where, timed_beat, timed_row);
        offer_ahead(cu, timed_beat, timed_row);
      end
      offset = visible_last[kind] - 1 + error_at;

      // Take the AXI port, assert the reset so that its second AXI edge is W + reset_at, and offer the write for W
      direct_begin();
      write_edge = cycle + 12;
      leaves = axi_leaves;
      taken_edge = write_edge + offset;
      reset_edge = -1;
      write_taken = 0;
      fork
        begin
          if (new_error) begin
            while (cycle < write_edge + offset - 1) tick();
            offer_timed(cu, timed_beat, timed_row, taken_edge);
          end
        end
        begin
          while (cycle < write_edge + reset_at - 4) tick();
          #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
          s_axi_aresetn = 0;
          while (!axi_abort) tick();
          reset_edge = cycle;
          tick(rng.range(6, 12));
          #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
          s_axi_aresetn = 1;
        end
        begin
          while (cycle < write_edge - 2) tick();
          #(drive_ns);
          s_axi_awaddr = REG_ERR_STATUS;
          s_axi_wdata = 32'(1 << kind);
          s_axi_awvalid = 1;
          s_axi_wvalid = 1;
          s_axi_bready = 1;
          axi_tick();
          write_taken = smp_awready === 1'b1 && smp_wready === 1'b1;
          #(drive_ns);
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          s_axi_bready = 0;
        end
      join
      while (axi_leaves == leaves) tick();
      direct_end();
      wait_quiet(2000, where);
      check(reset_edge == write_edge + reset_at,
            $sformatf("%s: AXI reset took effect at %s", where, edge_text(int'(reset_edge - write_edge))));
      check(write_taken == (reset_at == 0), $sformatf("%s: write taken %0d at W", where, write_taken));
      check(taken_edge - write_edge == offset,
            $sformatf("%s: error taken at %s, offered for %s", where, edge_text(int'(taken_edge - write_edge)),
                      edge_text(offset)));

      // Expect the bit cleared unless the write came too late or the error came after the clear
      read_reg(REG_STATUS, late_status);
      read_reg(REG_ERR_STATUS, late_errors);
      expected = expected_errors(1 << kind, (reset_at == 0) ? 1 << kind : 0, kind, error_at, LATE_READ);
      $display("CLEAR %s: reset at edge %0d, write at %0d taken %0d, STATUS %05b and ERR_STATUS %02h later", where,
               reset_edge, write_edge, write_taken, late_status[4:0], late_errors[4:0]);
      check(int'(late_errors[4:0]) == expected && late_status[4:3] == {expected != 0, 1'b0},
            $sformatf("%s: ERR_STATUS %02h and STATUS bits 4:3 %02b after the reset, expected %02h", where,
                      late_errors[4:0], late_status[4:3], expected));
      write_reg(REG_ERR_STATUS, 32'h1F);
      model.err_status = 0;
      model.err_dontcare = 0;
    endtask

    // A core reset around a write that clears bit kind at AXI edge W, with the bit set before it. In scenario 0 the
    // reset takes effect at W+1, where a new error of the bit wins over the clear, and the reset then clears every
    // bit. In scenario 1 the domain leaves the reset at W+1, so the clear acts in the reset and is lost. A new error
    // offered in the first cycle after the reset is the earliest that the ports allow, and it stays set. Pass 0
    // reads STATUS at W and ERR_STATUS at W+4, pass 1 STATUS at W+2.
    task clear_meets_core_reset(input int kind, input int scenario, input int pass);
      gpm_cu cu;
      string where;
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] late_status;
      logic [31:0] late_errors;
      longint write_edge;
      longint taken_edge;
      longint reset_edge;
      int timed_beat;
      int timed_row;
      int offset;
      int leaves;
      int error_at;
      int expected;
      int prime;
      if (scenario == 0) where = $sformatf("core reset taking effect at W+1, clear of bit %0d, pass %0d", kind, pass);
      else where = $sformatf("core reset left at W+1, clear of bit %0d, pass %0d", kind, pass);
      if (visible_last[kind] == OFFSET_UNKNOWN) begin
        fail($sformatf("%s: no sweep found the offset of an error at W+1", where));
        return;
      end
      cu = error_job(kind, {where, " prime"}, timed_beat, timed_row);
      submit(cu);
      wait_quiet(2000, cu.title);
      check_err_status({where, ", primed"});
      cu = error_job(kind, where, timed_beat, timed_row);
      if (scenario == 0) offer_ahead(cu, timed_beat, timed_row);
      offset = visible_last[kind];

      // Take the AXI port, then move the reset and the new error around the write at W
      direct_begin();
      write_edge = cycle + 12;
      leaves = core_leaves;
      taken_edge = -1;
      fork
        begin
          if (scenario == 0) begin
            while (cycle < write_edge + offset - 1) tick();
            offer_timed(cu, timed_beat, timed_row, taken_edge);
          end else begin
            while (core_leaves == leaves) tick();
            offer_ahead(cu, timed_beat, timed_row);
            offer_timed(cu, timed_beat, timed_row, taken_edge);
          end
        end
        begin
          if (scenario == 0) begin
            while (cycle < write_edge - 1) tick();
            #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
            rst_n = 0;
            tick(rng.range(6, 12));
          end else begin
            while (cycle < write_edge - 10) tick();
            #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
            rst_n = 0;
            while (cycle < write_edge - 1) tick();
          end
          #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 1000)) / 1000.0));
          rst_n = 1;
        end
        clear_with_reads(32'(1 << kind), write_edge, pass == 0, REG_STATUS, (pass == 0) ? REG_ERR_STATUS : REG_STATUS,
                         (pass == 0) ? 4 : 2, where, first_value, second_value);
      join
      direct_end();
      while (core_leaves == leaves) tick();
      wait_quiet(3000, where);
      reset_edge = (scenario == 0) ? core_edge_e : core_edge_l;
      check(reset_edge == write_edge + 1,
            $sformatf("%s: reset edge at %s", where, edge_text(int'(reset_edge - write_edge))));
      error_at = int'(taken_edge - write_edge) - visible_last[kind] + 1;
      if (scenario == 0)
        check(error_at == 1, $sformatf("%s: error at %s, offered for W+1", where, edge_text(error_at)));

      // Reads up to W see the bit, reads in the reset see bit 3 alone, and the reset clears the bit. A new error
      // after the reset is kept.
      prime = (scenario == 0) ? 1 << kind : 0;
      if (pass == 0) begin
        check(first_value[4:3] === ((scenario == 0) ? 2'b10 : 2'b01),
              $sformatf("%s: STATUS %05b read at W", where, first_value[4:0]));
        expected = (scenario == 0) ? 0 : expected_errors(0, 1 << kind, kind, error_at, 4);
        check(second_value[4:0] === 5'(expected),
              $sformatf("%s: error at %s, ERR_STATUS %02h read at W+4, expected %02h", where, edge_text(error_at),
                        second_value[4:0], expected));
      end else begin
        check(second_value[4:3] === ((scenario == 0) ? 2'b01 : 2'b00),
              $sformatf("%s: STATUS %05b read at W+2", where, second_value[4:0]));
      end
      read_reg(REG_STATUS, late_status);
      read_reg(REG_ERR_STATUS, late_errors);
      expected = (scenario == 0) ? 0 : 1 << kind;
      $display("CLEAR %s: reset edge %0d, write at %0d, error at %s, reads %08h and %08h, %s %05b and %s %02h later",
               where, reset_edge, write_edge, edge_text(error_at), first_value, second_value, "STATUS",
               late_status[4:0], "ERR_STATUS", late_errors[4:0]);
      check(int'(late_errors[4:0]) == expected && late_status[4:3] == {expected != 0, 1'b0},
            $sformatf("%s: error at %s, ERR_STATUS %02h and STATUS bits 4:3 %02b later, expected %02h", where,
                      edge_text(error_at), late_errors[4:0], late_status[4:3], expected));
      write_reg(REG_ERR_STATUS, 32'h1F);
      model.err_status = 0;
      model.err_dontcare = 0;
    endtask

    task test_cases();
      string path;
      gpm_cu cus[$];
      gpm_cu cu;
      logic [63:0] header;
      int position;
      int groups;
      int rows;
      int candidates;
      logic [31:0] value;
      watchdog_limit = 60000;
      path = "tests/cases/cases.memh";
      void'($value$plusargs("cases=%s", path));
      for (int k = 0; k < 16384; k++) case_words[k] = '0;
      $readmemh(path, case_words);
      if (case_words[0][63:62] !== 2'b01) begin
        fail($sformatf("cases file %s is missing or does not start with a header", path));
        return;
      end
      start_bench(10, 5);
      res_mode = RES_HIGH;

      // Split the file into jobs and queue them back to back
      position = 0;
      while (case_words[position] !== {128{1'b1}}) begin
        header = case_words[position][63:0];
        groups = int'(header[12:8]) + 1;
        candidates = int'(header[6:4]);
        rows = (8 << header[1:0]) * (8 << header[3:2]) / 8;
        if (header[63:62] !== 2'b01 || position + groups + 1 + (candidates + 1) * rows + 3 >= 16384) begin
          fail($sformatf("cases file %s: no header at word %0d", path, position));
          return;
        end
        cu = new($sformatf("case %0d", cus.size()));
        cu.width = 8 << header[1:0];
        cu.height = 8 << header[3:2];
        cu.candidates = candidates;
        cu.et = header[7];
        for (int k = 0; k <= groups; k++) cu.job_beats.push_back(case_words[position + k][63:0]);
        position += groups + 1;
        for (int k = 0; k < candidates * rows; k++) cu.pred_words.push_back(case_words[position + k]);
        position += candidates * rows;
        for (int k = 0; k < rows; k++) cu.src_words.push_back(case_words[position + k][79:0]);
        position += rows;
        for (int k = 0; k < 3; k++) begin
          cu.expected[k] = case_words[position + k][63:0];
          exp_q.push_back(cu.expected[k]);
          exp_owner_q.push_back(cu);
        end
        position += 3;
        push_job(cu);
        push_rows(cu);
        cus.push_back(cu);
        if (cu.expected[0][47]) count_job_errors++;
      end
      $display("CASES read %0d cases, %0d words from %s", cus.size(), position + 1, path);
      check(cus.size() > 0, "no cases in the file");
      wait_quiet(55000, "cases");
      foreach (cus[n]) report_cu(cus[n]);
      read_reg(REG_CNT_CU, value);
      check(value == cus.size(), $sformatf("CNT_CU %0d after %0d cases", value, cus.size()));
      read_reg(REG_CNT_RES_BEATS, value);
      check(value == 3 * cus.size(), $sformatf("CNT_RES_BEATS %0d after %0d cases", value, cus.size()));
      read_reg(REG_CNT_JOB_ERRORS, value);
      check(value == count_job_errors, $sformatf("CNT_JOB_ERRORS %0d, expected %0d", value, count_job_errors));
      check_stall_count("cases", value);
    endtask

  endclass

  // Test selection
  gpm_bench bench;

  initial begin
    rst_n = 0;
    s_axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    job_valid = 0;
    job_data = '0;
    pred_valid = 0;
    pred_data = '0;
    src_valid = 0;
    src_data = '0;
    res_ready = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    error_count = 0;
    check_count = 0;
    job_gap = 0;
    pred_gap = 0;
    src_gap = 0;
    res_mode = RES_HIGH;
    res_percent = 100;
    job_flush = 0;
    pred_flush = 0;
    src_flush = 0;
    job_taken = 0;
    pred_taken = 0;
    src_taken = 0;
    res_taken = 0;
    smp_awready = 0;
    smp_wready = 0;
    smp_bvalid = 0;
    smp_bresp = '0;
    smp_arready = 0;
    smp_rvalid = 0;
    smp_rdata = '0;
    smp_rresp = '0;
    core_low_edges = 0;
    core_high_edges = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    core_closed = 0;
    axi_closed = 0;
    core_up = 0;
    axi_up = 0;
    core_started = 0;
    monitor_on = 0;
    core_leaves = 0;
    axi_leaves = 0;
    core_edge_l = 0;
    core_edge_e = 0;
    axi_edge_l = 0;
    closed_core_edges = 0;
    closed_axi_edges = 0;
    axi_abort = 0;
    axi_bready_stall = 0;
    axi_rready_stall = 0;
    axi_stall_min = 0;
    axi_write_edge = 0;
    axi_read_edge = 0;
    beats_odd = 0;
    beats_even = 0;
    count_stall = 0;
    stall_register = 0;
    clear_active = 0;
    stalls_odd = 0;
    stalls_even = 0;
    stall_repeats = 0;
    res_stalled = 0;
    res_stalled_last = 0;
    stall_start_edge = 0;
    res_low_parity = 0;
    axi_read_stall = 0;
    cu_serial = 0;
    watchdog_limit = 100000;
    clear_counts();

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    rng_job = new(seed + 101);
    rng_pred = new(seed + 202);
    rng_src = new(seed + 303);
    rng_res = new(seed + 404);
    rng_axi = new(seed + 505);
    model = new(LANES);
    next_tag = rng.range(0, 65535);
    $display("TEST %s seed %0d period %0.3f ns LANES %0d", test_name, seed, period_ns, LANES);

    bench = new();
    case (test_name)
      "workload":   bench.test_workload();
      "virus":      bench.test_virus();
      "sizes":      bench.test_sizes();
      "early_term": bench.test_early_term();
      "stalls":     bench.test_stalls();
      "rows_first": bench.test_rows_first();
      "reset_core": bench.test_reset_core();
      "reset_axi":  bench.test_reset_axi();
      "reset_min":  bench.test_reset_min();
      "axi":        bench.test_axi();
      "errors":     bench.test_errors();
      "cases":      bench.test_cases();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
