module tx_sched
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stop,
  input  logic [PATHS*ENTRY_W-1:0] path_table,

  input  logic        alloc_valid,
  input  logic [2:0]  alloc_slot,
  input  logic        queue_valid,
  input  logic [2:0]  queue_slot,
  input  logic [PATH_W-1:0] queue_path,
  input  logic [7:0]  queue_length,
  input  logic        drop_valid,
  input  logic [2:0]  drop_slot,
  input  logic        release_valid,
  input  logic [2:0]  release_slot,
  output logic [TX_SLOTS-1:0] free_slots,

  input  logic [PATHS-1:0] credit_ok,
  input  logic        pick_credit_ok,
  output logic        pick_valid,
  output logic [PATHS-1:0] pick_path,
  output logic [PATHS-1:0] clear_path,
  output logic [2:0]  clear_dropped,

  input  logic        clear_valid,
  input  logic [PATH_W-1:0] clear_index,
  output logic        clear_done,

  output logic        desc_valid,
  output logic [2:0]  desc_slot,
  output logic [7:0]  desc_length,
  input  logic        desc_take,

  output logic [15:0] drop_clear,
  output logic [15:0] packets
);

  logic [PATHS-1:0] path_valid;
  logic [2:0] path_priority [PATHS];
  logic [3:0] weight [PATHS];

  logic [TX_SLOTS-1:0] used_q;
  logic [TX_SLOTS-1:0] queued_q;
  logic [PATH_W-1:0] slot_path_q [TX_SLOTS];
  logic [7:0] slot_length_q [TX_SLOTS];
  logic [TX_SLOTS-1:0] older_q [TX_SLOTS];

  logic [PATHS-1:0] has_packet;
  logic [PATHS-1:0] eligible_q;

  logic [6:0] stage_q;
  logic start;
  logic [7:0] level_any;
  logic [2:0] best_q;
  logic [2:0] best;
  logic [PATHS-1:0] candidate;
  logic [PATHS-1:0] counted;
  logic [PATHS-1:0] request_q;
  logic [PATHS-1:0] request_above;
  logic [PATHS-1:0] first_above_q;
  logic [PATHS-1:0] first_any_q;
  logic above_any_q;
  logic [PATHS-1:0] winner;
  logic [PATHS-1:0] pick_q;
  logic [PATH_W-1:0] pick_index;
  logic [PATH_W-1:0] pick_index_q;
  logic reload_q;
  logic [PATHS-1:0] above_q;
  logic [3:0] count_q [PATHS];

  logic [TX_SLOTS-1:0] slot_match;
  logic [TX_SLOTS-1:0] oldest;
  logic [TX_SLOTS-1:0] oldest_q;
  logic commit_q;
  logic commit;
  logic [2:0] oldest_slot;
  logic [7:0] oldest_length;

  logic [2:0] clear_stage_q;
  logic clear_apply;
  logic clear_busy;
  logic [PATH_W-1:0] clear_index_q;
  logic [TX_SLOTS-1:0] clear_match;
  logic [2:0] clear_count;
  logic [2:0] clear_count_q;
  logic [16:0] drop_clear_sum;

  // lowest set bit, with a log-depth prefix or
  function automatic logic [PATHS-1:0] below_mask(input logic [PATHS-1:0] bits);
    logic [PATHS-1:0] below;
    below = bits << 1;
    for (int s = 1; s < PATHS; s = s * 2) begin
      below = below | (below << s);
    end
    return below;
  endfunction

  function automatic logic [PATHS-1:0] first_one(input logic [PATHS-1:0] bits);
    return bits & ~below_mask(bits);
  endfunction

  // path table fields
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_valid[p] = path_table[p*ENTRY_W + E_VALID];
      path_priority[p] = path_table[p*ENTRY_W + E_PRIORITY_LSB +: 3];
      weight[p] = path_table[p*ENTRY_W + E_WEIGHT_LSB +: 4];
    end
  end

  // slot table
  assign free_slots = ~used_q;

  always_comb begin
    for (int i = 0; i < TX_SLOTS; i++) begin
      clear_match[i] = queued_q[i] && slot_path_q[i] == clear_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      queued_q <= '0;
    end else begin
      for (int i = 0; i < TX_SLOTS; i++) begin
        if (alloc_valid && alloc_slot == 3'(i)) begin
          used_q[i] <= 1'b1;
        end
        if ((drop_valid && drop_slot == 3'(i)) || (release_valid && release_slot == 3'(i)) || (clear_apply && clear_match[i])) begin
          used_q[i] <= 1'b0;
        end
        if (queue_valid && queue_slot == 3'(i)) begin
          queued_q[i] <= 1'b1;
        end
        if ((commit && oldest_q[i]) || (clear_apply && clear_match[i])) begin
          queued_q[i] <= 1'b0;
        end
      end
    end
  end

  // a newly queued slot is younger than every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < TX_SLOTS; i++) begin
      if (queue_valid && queue_slot == 3'(i)) begin
        slot_path_q[i] <= queue_path;
        slot_length_q[i] <= queue_length;
        older_q[i] <= '0;
      end else if (queue_valid) begin
        older_q[i][queue_slot] <= 1'b1;
      end
    end
  end

  // eligible paths
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      has_packet[p] = 1'b0;
      for (int i = 0; i < TX_SLOTS; i++) begin
        has_packet[p] = has_packet[p] || (queued_q[i] && slot_path_q[i] == PATH_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= path_valid & has_packet & credit_ok;
    end
  end

  // one pick at a time: T3, T4a, T4b, T4c, slot lookup, commit, then two cycles for the
  // eligibility to catch up
  assign start = stage_q == 7'd0 && !desc_valid && enable && !stop && !clear_busy && (|eligible_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[5:0], start};
    end
  end

  // T3: best priority among the eligible paths
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      level_any[l] = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        level_any[l] = level_any[l] || (eligible_q[p] && path_priority[p] == 3'(l));
      end
    end
    best = '0;
    for (int l = 7; l >= 0; l--) begin
      if (level_any[l]) begin
        best = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best_q <= best;
    end
  end

  // T4a: paths of the best priority, those with weight left if any
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      candidate[p] = eligible_q[p] && path_priority[p] == best_q;
      counted[p] = candidate[p] && count_q[p] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[0]) begin
      request_q <= (|counted) ? counted : candidate;
      reload_q <= !(|counted);
    end
  end

  // T4b: round robin from the path after the last pick
  assign request_above = request_q & above_q;

  always_ff @(posedge clk) begin
    if (stage_q[1]) begin
      first_above_q <= first_one(request_above);
      first_any_q <= first_one(request_q);
      above_any_q <= |request_above;
    end
  end

  // T4c: the pick
  assign winner = above_any_q ? first_above_q : first_any_q;

  always_comb begin
    pick_index = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (winner[p]) begin
        pick_index = pick_index | PATH_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      pick_q <= winner;
      pick_index_q <= pick_index;
    end
  end

  // oldest queued slot of the picked path
  always_comb begin
    for (int i = 0; i < TX_SLOTS; i++) begin
      slot_match[i] = queued_q[i] && slot_path_q[i] == pick_index_q;
    end
    for (int i = 0; i < TX_SLOTS; i++) begin
      oldest[i] = slot_match[i];
      for (int j = 0; j < TX_SLOTS; j++) begin
        if (j != i && slot_match[j] && older_q[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    oldest_slot = '0;
    oldest_length = '0;
    for (int i = 0; i < TX_SLOTS; i++) begin
      if (oldest[i]) begin
        oldest_slot = oldest_slot | 3'(i);
        oldest_length = oldest_length | slot_length_q[i];
      end
    end
  end

  // the descriptor is free while a pick is under way, so it is loaded before the commit
  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      oldest_q <= oldest;
      desc_slot <= oldest_slot;
      desc_length <= oldest_length;
    end
  end

  // commit if the path is still valid and has credit after any grant taken since the pick began, decided a
  // cycle early so that the commit's wide fanout starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= stage_q[3] && (|slot_match) && (|(pick_q & path_valid)) && pick_credit_ok && enable && !stop && !clear_busy;
    end
  end

  assign commit = commit_q;
  assign pick_valid = commit;
  assign pick_path = pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (commit) begin
      desc_valid <= 1'b1;
    end else if (desc_take) begin
      desc_valid <= 1'b0;
    end
  end

  // weighted round robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (commit) begin
      above_q <= below_mask(pick_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_n || clear_path[p]) begin
        count_q[p] <= '0;
      end else if (commit && reload_q && path_priority[p] == best_q) begin
        count_q[p] <= ((weight[p] == 4'd0) ? 4'd1 : weight[p]) - {3'd0, pick_q[p]};
      end else if (commit && pick_q[p] && count_q[p] != 4'd0) begin
        count_q[p] <= count_q[p] - 4'd1;
      end
    end
  end

  // the clear waits two cycles, so that a packet passed at its last word is queued before the drop
  assign clear_busy = clear_valid || (|clear_stage_q);
  assign clear_apply = clear_stage_q[1];

  // per-path clear strobe from a flop, to keep the clear's fanout local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_path <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        clear_path[p] <= clear_stage_q[0] && clear_index_q == PATH_W'(p);
      end
    end
  end

  always_comb begin
    clear_count = '0;
    for (int i = 0; i < TX_SLOTS; i++) begin
      clear_count = clear_count + {2'd0, clear_match[i]};
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_stage_q <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_stage_q <= {clear_stage_q[1:0], clear_valid};
      clear_done <= clear_stage_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_index_q <= clear_index;
    end
    if (clear_apply) begin
      clear_count_q <= clear_count;
    end
  end

  assign clear_dropped = clear_count_q;

  // counters
  assign drop_clear_sum = {1'b0, drop_clear} + {14'd0, clear_count_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_clear <= '0;
      packets <= '0;
    end else begin
      if (clear_stage_q[2]) begin
        drop_clear <= drop_clear_sum[16] ? 16'hffff : drop_clear_sum[15:0];
      end
      if (desc_take && packets != 16'hffff) begin
        packets <= packets + 16'd1;
      end
    end
  end

endmodule
