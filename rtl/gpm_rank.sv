// Cost ranking and result port

module gpm_rank #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    cost_valid,
  input  logic [LANES*32-1:0] cost,
  input  logic [LANES*20-1:0] hyp_info,
  output logic [31:0]         third_best,
  output logic                third_valid,
  output logic                idle,
  input  logic                cu_flush,
  input  logic [15:0]         cu_tag,
  input  logic                cu_error,
  output logic                result_free,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [63:0]         res_data,
  output logic                ev_cu,
  output logic                ev_res_beat,
  output logic                result_waiting
);

  // Capture final costs
  logic [LANES-1:0] pending_q;
  logic [31:0]      pending_cost_q [LANES];
  logic [11:0]      pending_info_q [LANES];
  logic [LANES-1:0] pick;

  // Take the lowest pending lane first, which is the earliest hypothesis in job order
  always_comb begin
    pick = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (pending_q[k]) begin
        pick    = '0;
        pick[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        pending_q[k]      <= 1'b0;
        pending_cost_q[k] <= '0;
        pending_info_q[k] <= '0;
      end else begin
        pending_q[k] <= cost_valid[k] | (pending_q[k] & ~pick[k]);
        if (cost_valid[k]) begin
          pending_cost_q[k] <= cost[32*k +: 32];
          pending_info_q[k] <= hyp_info[20*k +: 12];
        end
      end
    end
  end

  // Register the picked cost
  logic        picked_q;
  logic [31:0] picked_cost_q;
  logic [11:0] picked_info_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_q      <= 1'b0;
      picked_cost_q <= '0;
      picked_info_q <= '0;
    end else begin
      picked_q <= |pending_q;
      for (int k = 0; k < LANES; k++) begin
        if (pick[k]) begin
          picked_cost_q <= pending_cost_q[k];
          picked_info_q <= pending_info_q[k];
        end
      end
    end
  end

  assign idle = ~|cost_valid & ~|pending_q & ~picked_q;

  // Keep the best three, empty entries at all ones
  logic [2:0]  best_valid_q;
  logic [31:0] best_cost_q [3];
  logic [11:0] best_info_q [3];
  logic [2:0]  below;

  assign third_best  = best_cost_q[2];
  assign third_valid = best_valid_q[2];

  // Compare with strict less-than, so that the earlier of two equal costs stays ahead
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      below[i] = ~best_valid_q[i] | (picked_cost_q < best_cost_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cu_flush) begin
      best_valid_q <= '0;
      for (int i = 0; i < 3; i++) begin
        best_cost_q[i] <= '1;
        best_info_q[i] <= '0;
      end
    end else if (picked_q) begin
      if (below[0]) begin
        best_valid_q   <= {best_valid_q[1:0], 1'b1};
        best_cost_q[0] <= picked_cost_q;
        best_info_q[0] <= picked_info_q;
        best_cost_q[1] <= best_cost_q[0];
        best_info_q[1] <= best_info_q[0];
        best_cost_q[2] <= best_cost_q[1];
        best_info_q[2] <= best_info_q[1];
      end else if (below[1]) begin
        best_valid_q   <= {best_valid_q[1], 2'b11};
        best_cost_q[1] <= picked_cost_q;
        best_info_q[1] <= picked_info_q;
        best_cost_q[2] <= best_cost_q[1];
        best_info_q[2] <= best_info_q[1];
      end else if (below[2]) begin
        best_valid_q   <= 3'b111;
        best_cost_q[2] <= picked_cost_q;
        best_info_q[2] <= picked_info_q;
      end
    end
  end

  // Hold the result beats. The output register loads each next beat from two that stay put, so that res_ready
  // steers only the output register, and the tag and error bit are held once for all three beats.
  logic [2:0]  beats_q;
  logic [46:0] beat_q;
  logic [16:0] beat_job_q;
  logic [46:0] held_q [2];
  logic        held_next_q;
  logic [46:0] flush_beat [3];
  logic        res_take;

  assign res_valid      = beats_q[0] & ~rst;
  assign res_data       = {beat_job_q, beat_q};
  assign res_take       = res_valid & res_ready;
  assign result_free    = ~beats_q[0];
  assign result_waiting = beats_q[0];
  assign ev_cu          = cu_flush;
  assign ev_res_beat    = res_take;

  // Format the beats at a flush
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      flush_beat[i][31:0]  = best_cost_q[i];
      flush_beat[i][43:32] = best_info_q[i];
      flush_beat[i][45:44] = 2'(i);
      flush_beat[i][46]    = ~best_valid_q[i];
    end
  end

  // Load the output register
  logic [46:0] beat_stay;
  logic [46:0] beat_move;

  assign beat_stay = cu_flush ? flush_beat[0] : beat_q;
  assign beat_move = held_q[held_next_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
    end else begin
      beat_q <= res_take ? beat_move : beat_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_q     <= '0;
      beat_job_q  <= '0;
      held_q[0]   <= '0;
      held_q[1]   <= '0;
      held_next_q <= 1'b0;
    end else if (cu_flush) begin
      beats_q     <= 3'b111;
      beat_job_q  <= {cu_tag, cu_error};
      held_q[0]   <= flush_beat[1];
      held_q[1]   <= flush_beat[2];
      held_next_q <= 1'b0;
    end else if (res_take) begin
      beats_q     <= {1'b0, beats_q[2:1]};
      held_next_q <= 1'b1;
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

  // Check the rank's timing rules
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert ((cost_valid & pending_q & ~pick) == '0)
        else $error("gpm_rank: cost arrived for a lane whose last cost is not ranked");
      assert (!(cu_flush && (beats_q[0] || !idle)))
        else $error("gpm_rank: flush while results wait or costs are unranked");
    end
  end
`endif

endmodule
