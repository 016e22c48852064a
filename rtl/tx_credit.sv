module tx_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic [PATHS*ENTRY_W-1:0] path_table,
  input  logic [PATHS-1:0] hopid_taken,

  input  logic        ln_cg_valid,
  input  logic        ln_cg_sync,
  input  logic [10:0] ln_cg_hopid,
  input  logic [7:0]  ln_cg_limit,

  input  logic        pick_valid,
  input  logic [PATHS-1:0] pick_path,
  input  logic [PATHS-1:0] clear_path,
  input  logic [2:0]  clear_dropped,

  // packets taken from the adapter and not yet picked
  input  logic        admit_valid,
  input  logic [PATH_W-1:0] admit_path,
  input  logic        drop_valid,
  input  logic [PATH_W-1:0] drop_path,

  output logic [PATHS-1:0] credit_ok,
  output logic        pick_credit_ok,
  output logic [PATHS-1:0] synced,
  output logic [PATHS*8-1:0] sent,
  output logic [PATHS-1:0] room_next,
  output logic [PATHS-1:0] room_more_next,

  // hunt request of the partner's receiver, to be echoed
  output logic        request_valid,
  output logic [2:0]  request_hopid,
  output logic [7:0]  request_limit
);

  logic grant_valid_q;
  logic grant_sync_q;
  logic [10:0] grant_hopid_q;
  logic [7:0] grant_limit_q;
  logic reserved;
  logic [PATHS-1:0] match;
  logic [PATHS-1:0] match_q;
  logic match_sync_q;
  logic [7:0] match_limit_q;
  logic [PATHS-1:0] picked_q;
  logic [PATHS-1:0] picked_late_q;
  logic [PATHS-1:0] cleared_q;
  logic [7:0] limits [PATHS];
  logic [7:0] pick_limit;
  logic [7:0] pick_sent;
  logic pick_synced;
  logic pick_match;
  logic pick_taken_away;
  logic pick_taken;
  logic [7:0] pick_credit;
  logic [PATHS-1:0] path_valid;
  logic [PATHS-1:0] path_valid_q;
  logic [PATHS-1:0] match_before;
  logic multiple_q;
  logic [7:0] settle_q;
  logic settled;

  // grants are ignored until the refill is done, because an answer to a count message sent before
  // the port's reset would otherwise be taken in the new count base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= ln_cg_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    grant_sync_q <= ln_cg_sync;
    grant_hopid_q <= ln_cg_hopid;
    grant_limit_q <= ln_cg_limit;
  end

  // the valid path with this output hopid takes the grant, and hopids below 8 name no path
  assign reserved = grant_hopid_q[10:3] == '0;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      match[p] = grant_valid_q && !reserved && path_table[p*ENTRY_W + E_VALID] && path_table[p*ENTRY_W + E_HOPID_LSB +: 11] == grant_hopid_q;
    end
  end

  // a sync on a reserved hopid is a hunt request, and one with sync 0 is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_hopid <= '0;
      request_limit <= '0;
    end else begin
      request_valid <= grant_valid_q && grant_sync_q && reserved;
      if (grant_valid_q && grant_sync_q && reserved) begin
        request_hopid <= grant_hopid_q[2:0];
        request_limit <= grant_limit_q;
      end
    end
  end

  // a grant that matches two valid paths is in the base of at most one of them, so it updates neither
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      match_before[p] = seen;
      seen = seen | match[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
      multiple_q <= 1'b0;
    end else begin
      match_q <= match;
      multiple_q <= |(match & match_before);
    end
  end

  always_ff @(posedge clk) begin
    match_sync_q <= grant_sync_q;
    match_limit_q <= grant_limit_q;
  end

  // Grants carry no sent count, so a grant that answers a count message of one path index is in that index's
  // count base. An unsynced path therefore takes no sync until 255 cycles after any path of the port turned
  // invalid, which outlasts the link's round trip: a path given another index's output hopid never sees an
  // answer to the other index's count messages.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_valid[p] = path_table[p*ENTRY_W + E_VALID];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid_q <= '0;
      settle_q <= 8'hff;
    end else begin
      path_valid_q <= path_valid;
      if (|(path_valid_q & ~path_valid)) begin
        settle_q <= '0;
      end else if (!settled) begin
        settle_q <= settle_q + 8'd1;
      end
    end
  end

  assign settled = &settle_q;

  // a pick reaches the registered credit two cycles later, and the admitted count follows it then, so that
  // credit less admitted stays unchanged across the pick
  // the packets dropped at a clear are counted in the cycle after the drop, from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q <= '0;
      picked_late_q <= '0;
      cleared_q <= '0;
    end else begin
      picked_q <= pick_valid ? pick_path : '0;
      picked_late_q <= picked_q;
      cleared_q <= clear_path;
    end
  end

  // per-path limit, sent count and sync, with a pick counted before a grant of the same cycle
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic path_clk;
    logic [7:0] partner_limit_q;
    logic [7:0] sent_q;
    logic synced_q;
    logic [3:0] credit_q;
    logic [2:0] admitted_q;
    logic [2:0] admitted_next;
    logic valid;
    logic pick;
    logic clear;
    logic admit;
    logic drop;
    logic [2:0] cleared;
    logic [7:0] credit;

    assign valid = path_table[p*ENTRY_W + E_VALID];
    assign pick = pick_valid && pick_path[p];
    assign clear = clear_path[p];
    assign admit = admit_valid && admit_path == PATH_W'(p);
    assign drop = drop_valid && drop_path == PATH_W'(p);
    assign cleared = cleared_q[p] ? clear_dropped : 3'd0;

    clock_gate u_gate (
      .clk(clk),
      .enable(match_q[p] || pick || clear || (synced_q && (!valid || hopid_taken[p])) || admit || drop || picked_late_q[p] || cleared_q[p]),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(path_clk)
    );

    // the sent count survives clears and syncs, so the partner keeps one count base per path
    always_ff @(posedge path_clk) begin
      if (!rst_n) begin
        sent_q <= '0;
      end else begin
        sent_q <= sent_q + {7'd0, pick};
      end
    end

    // an invalid path drops its sync, so a path that becomes valid starts unsynced, and so do a path whose output
    // hopid another path is given and the paths that a grant finds sharing one output hopid
    always_ff @(posedge path_clk) begin
      if (!rst_n) begin
        partner_limit_q <= '0;
        synced_q <= 1'b0;
      end else if (clear || !valid || hopid_taken[p] || (match_q[p] && multiple_q)) begin
        synced_q <= 1'b0;
      end else if (match_q[p] && (synced_q || (match_sync_q && settled))) begin
        partner_limit_q <= match_limit_q;
        synced_q <= 1'b1;
      end
    end

    assign credit = partner_limit_q - sent_q;

    // credit 0 outside 1 to 15
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else if (synced_q && credit[7:4] == 4'd0) begin
        credit_q <= credit[3:0];
      end else begin
        credit_q <= '0;
      end
    end

    assign credit_ok[p] = credit_q != 4'd0;

    // admitted and not yet picked, capped so that one path cannot fill the buffer
    // a clear removes the queued packets, and a packet still arriving is dropped at its last word
    assign admitted_next = admitted_q + {2'd0, admit} - {2'd0, drop} - {2'd0, picked_late_q[p]} - cleared;

    always_ff @(posedge path_clk) begin
      if (!rst_n) begin
        admitted_q <= '0;
      end else begin
        admitted_q <= admitted_next;
      end
    end

    // an invalid path takes packets at full rate and drops them
    assign room_next[p] = !valid || ({1'b0, admitted_next} < credit_q && admitted_next < 3'(TX_PATH_LIMIT));

    // room once one more packet is admitted
    assign room_more_next[p] = !valid || ({1'b0, admitted_next} + 4'd1 < credit_q && {1'b0, admitted_next} + 4'd1 < 4'(TX_PATH_LIMIT));

    assign synced[p] = synced_q;
    assign sent[p*8 +: 8] = sent_q;
    assign limits[p] = partner_limit_q;
  end

  // credit of the path being picked, from the state itself and with a grant of this cycle applied first, so that
  // the scheduler commits a pick one cycle ahead without waiting for credit_ok to catch up with the grants
  always_comb begin
    pick_limit = '0;
    pick_sent = '0;
    pick_synced = 1'b0;
    pick_match = 1'b0;
    pick_taken_away = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (pick_path[p]) begin
        pick_limit = pick_limit | limits[p];
        pick_sent = pick_sent | sent[p*8 +: 8];
        pick_synced = pick_synced | synced[p];
        pick_match = pick_match | match_q[p];
        pick_taken_away = pick_taken_away | hopid_taken[p];
      end
    end
  end

  assign pick_taken = pick_match && !multiple_q && (pick_synced || (match_sync_q && settled));
  assign pick_credit = (pick_taken ? match_limit_q : pick_limit) - pick_sent;
  assign pick_credit_ok = (pick_synced || pick_taken) && !(pick_match && multiple_q) && !pick_taken_away && pick_credit[7:4] == 4'd0 && pick_credit[3:0] != 4'd0;

endmodule
