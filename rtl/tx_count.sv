module tx_count
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stop,
  input  logic [PATHS*ENTRY_W-1:0] path_table,

  input  logic [PATHS-1:0] synced,
  input  logic [PATHS*8-1:0] sent,
  input  logic [PATHS-1:0] credit_ok,

  input  logic        desc_valid,
  input  logic        desc_take,

  output logic        count_valid,
  output logic        count_ahead,
  output logic [10:0] count_hopid,
  output logic        count_request,
  output logic [7:0]  count_sent,
  input  logic        count_take,

  // the answer to the partner's hunt request, ahead of every other message and packet
  input  logic        request_valid,
  input  logic [2:0]  request_hopid,
  input  logic [7:0]  request_limit,
  output logic        echo_valid,
  output logic [2:0]  echo_hopid,
  output logic [7:0]  echo_limit,
  input  logic        echo_take
);

  logic [PATHS-1:0] path_valid;
  logic [PATHS-1:0] unsynced;
  logic [PATHS-1:0] starved;
  logic [PATHS-1:0] synced_q;
  logic [PATHS-1:0] needed;
  logic [PATHS-1:0] unsynced_q;
  logic [PATHS-1:0] starved_q;
  logic [PATHS-1:0] lapsed;
  logic [PATHS-1:0] starved_long;
  logic [PATHS-1:0] fire;
  logic [PATHS-1:0] pending_q;

  logic [7:0] starve_timer_q;
  logic starve_armed_q;
  logic [PATH_W-1:0] starve_index_q;
  logic starve_hit;

  logic [PATHS-1:0] loaded_q;
  logic [PATHS-1:0] choosable;
  logic [PATHS-1:0] choosable_above;
  logic [PATHS-1:0] after_above;
  logic [PATHS-1:0] after_any;
  logic [PATHS-1:0] selection;
  logic [PATHS-1:0] after_selection;
  logic [PATHS-1:0] selected_q;
  logic holding_q;
  logic [PATHS-1:0] above_q;
  logic selected_live;
  logic load;
  logic first_q;

  logic [10:0] hopid_mux;
  logic [7:0] sent_mux;
  logic request_mux;

  // every bit above the lowest set bit, with a log-depth prefix or
  function automatic logic [PATHS-1:0] below_mask(input logic [PATHS-1:0] bits);
    logic [PATHS-1:0] below;
    below = bits << 1;
    for (int s = 1; s < PATHS; s = s * 2) begin
      below = below | (below << s);
    end
    return below;
  endfunction

  // path states that call for a count message
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_valid[p] = path_table[p*ENTRY_W + E_VALID];
    end
  end

  // credit_ok follows the sync by a cycle, so a path counts as starved only from its second synced cycle
  assign unsynced = {PATHS{enable}} & path_valid & ~synced;
  assign starved = {PATHS{enable}} & path_valid & synced & synced_q & ~credit_ok;
  assign needed = unsynced | starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsynced_q <= '0;
      starved_q <= '0;
      synced_q <= '0;
    end else begin
      unsynced_q <= unsynced;
      starved_q <= starved;
      synced_q <= synced;
    end
  end

  // cycles in the present state, restarted when the state begins
  // an unsynced path fires in its first cycle and every 32 cycles after, a starved one counts up to 256 and stays
  for (genvar p = 0; p < PATHS; p++) begin : g_timer
    logic [7:0] cycles_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cycles_q <= '0;
      end else if (unsynced[p] && unsynced_q[p]) begin
        cycles_q <= cycles_q + 8'd1;
      end else if (starved[p] && starved_q[p]) begin
        if (cycles_q != 8'hff) begin
          cycles_q <= cycles_q + 8'd1;
        end
      end else begin
        cycles_q <= '0;
      end
    end

    assign lapsed[p] = unsynced[p] && unsynced_q[p] && cycles_q[4:0] == 5'd0;
    assign starved_long[p] = starved_q[p] && cycles_q == 8'hff;
  end

  // starvation messages, one per port at most every 256 cycles
  // once armed, the scan steps one path per cycle from the last one served and fires at the first starved path
  always_comb begin
    starve_hit = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (starve_index_q == PATH_W'(p)) begin
        starve_hit = starve_armed_q && starved_long[p];
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      fire[p] = lapsed[p] || (starve_hit && starve_index_q == PATH_W'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_timer_q <= '0;
      starve_armed_q <= 1'b0;
      starve_index_q <= '0;
    end else begin
      if (starve_hit) begin
        starve_timer_q <= '0;
        starve_armed_q <= 1'b0;
      end else if (!starve_armed_q) begin
        starve_timer_q <= starve_timer_q + 8'd1;
        starve_armed_q <= starve_timer_q == 8'hff;
      end
      if (starve_armed_q) begin
        starve_index_q <= (starve_index_q == PATH_W'(PATHS - 1)) ? '0 : starve_index_q + 1'b1;
      end
    end
  end

  // one pending message per path, dropped when the path no longer needs it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= needed & (fire | (pending_q & ~({PATHS{count_take}} & loaded_q)));
    end
  end

  // round robin choice among the pending paths, made ahead of the load and only while none is held
  assign choosable = pending_q & ~loaded_q;
  assign choosable_above = choosable & above_q;
  assign after_above = below_mask(choosable_above);
  assign after_any = below_mask(choosable);
  assign selection = (|choosable_above) ? choosable_above & ~after_above : choosable & ~after_any;
  assign after_selection = (|choosable_above) ? after_above : after_any;

  assign selected_live = |(selected_q & pending_q & needed);
  assign load = selected_live && !count_valid && enable && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_q <= '0;
      holding_q <= 1'b0;
      above_q <= '0;
    end else if (!holding_q) begin
      selected_q <= selection;
      holding_q <= |choosable;
      if (|choosable) begin
        above_q <= after_selection;
      end
    end else if (load || !selected_live) begin
      selected_q <= '0;
      holding_q <= 1'b0;
    end
  end

  // message fields of the selected path
  always_comb begin
    hopid_mux = '0;
    sent_mux = '0;
    request_mux = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      hopid_mux = hopid_mux | (path_table[p*ENTRY_W + E_HOPID_LSB +: 11] & {11{selected_q[p]}});
      sent_mux = sent_mux | (sent[p*8 +: 8] & {8{selected_q[p]}});
      request_mux = request_mux | (selected_q[p] && !synced[p]);
    end
  end

  // the loaded message, cancelled if its path turns invalid before it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      loaded_q <= '0;
    end else if (load) begin
      count_valid <= 1'b1;
      loaded_q <= selected_q;
    end else if (count_take || !(|(loaded_q & path_valid))) begin
      count_valid <= 1'b0;
      loaded_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      count_hopid <= hopid_mux;
      count_sent <= sent_mux;
      count_request <= request_mux;
    end
  end

  // the sent count is sampled at the load, so a descriptor already waiting goes out ahead of the
  // message and every later one behind it, also when the waiting one is taken in the load cycle
  always_ff @(posedge clk) begin
    if (load) begin
      first_q <= !desc_valid || desc_take;
    end else if (desc_take) begin
      first_q <= 1'b1;
    end
  end

  assign count_ahead = count_valid && first_q;

  // one answer pending at most, and a later request replaces the value of one not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_hopid <= '0;
      echo_limit <= '0;
    end else if (request_valid) begin
      echo_valid <= 1'b1;
      echo_hopid <= request_hopid;
      echo_limit <= request_limit;
    end else if (echo_take) begin
      echo_valid <= 1'b0;
    end
  end

endmodule
