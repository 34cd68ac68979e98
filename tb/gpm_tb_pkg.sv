// GPM testbench model

`ifndef GPM_TB_PKG_SV
`define GPM_TB_PKG_SV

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

  localparam logic [31:0] ID_VALUE    = 32'h47504D01;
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
  localparam int CONTENT_FLAT    = 4;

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
    weight_l = part_flip ? 32 + weight_idx : 32 - weight_idx;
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
        CONTENT_NATURAL, CONTENT_NEAR: begin
          if (kind == CONTENT_NEAR && noise < 0)
            return int'(hash4(seed, cand, row, i) % 16384);
          return clip3(0, 16383, (natural_base(x + cand, y + cand / 2) << 4)
                                 + int'(hash4(seed, cand + 16, x, y) % 96) - 48);
        end
        CONTENT_FLIP: begin
          value = hash4(seed, cand, row & ~1, i) % 16384;
          return (row % 2 == 1) ? int'(16383 - value) : int'(value);
        end
        CONTENT_FLAT:
          return (cand % 2 == 0) ? 16383 : 0;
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
        CONTENT_NATURAL:
          return clip3(0, 1023, natural_base(x, y) + int'(hash4(seed, 99, x, y) % 9) - 4);
        CONTENT_NEAR: begin
          w = gpm_weight(near_mode, width, height, x, y);
          return clip3(0, 1023, gpm_blend(pred_sample(near_a, row, i), pred_sample(near_b, row, i), w)
                                + ((noise > 0) ? int'(hash4(seed, 77, row, i) % (2 * noise + 1)) - noise : 0));
        end
        CONTENT_FLIP: begin
          value = hash4(seed, 15, row & ~1, i) % 1024;
          return (row % 2 == 1) ? int'(1023 - value) : int'(value);
        end
        CONTENT_FLAT:
          return (i % 2 == 1) ? 1023 : 0;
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

    // Stops with a third-best cost that sees the passes up to lag passes back
    function void stops(gpm_cu cu, gpm_hyp hyps[$], int lag, output int stopped, output int cut_passes,
                        output int busy_min);
      bit final_cost[$];
      int visible[$];
      int threshold;
      int partial;
      int pass_stops;
      int pass_size;
      bit stop_here;
      stopped = 0;
      cut_passes = 0;
      busy_min = 0;
      foreach (hyps[k]) final_cost.push_back(0);
      for (int p = 0; p < cu.passes; p++) begin
        visible.delete();
        foreach (hyps[k])
          if (final_cost[k] && hyps[k].pass_index < p - lag)
            visible.push_back(hyps[k].cost);
        threshold = cu.et ? third_cost(visible) : -1;
        pass_stops = 0;
        pass_size = 0;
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
                  if (block == 0) pass_stops++;
                end
              end
            end
            if (stop_here) stopped++;
            else final_cost[k] = 1;
          end
        end
        if (pass_size > 0 && pass_stops == pass_size) cut_passes++;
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
        if (cand >= cu.loaded || row >= cu.rows || finished[cand]) begin
          cu.errors |= ERROR_ROW;
        end else begin
          bank[cand][row] = word[111:0];
          written[cand][row] = 1;
          sent[cand]++;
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
      stops(cu, hyps, 0, cu.stopped_max, cut_dummy, cu.busy_min);
      stops(cu, hyps, 1, cu.stopped_min, cu.cut_passes, busy_dummy);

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

`endif
