module tx_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic [PATHS*ENTRY_W-1:0] path_table,

  input  logic        ln_cg_valid,
  input  logic        ln_cg_sync,
  input  logic [10:0] ln_cg_hopid,
  input  logic [7:0]  ln_cg_limit,

  input  logic        pick_valid,
  input  logic [PATHS-1:0] pick_path,
  input  logic [PATHS-1:0] clear_path,

  output logic [PATHS-1:0] credit_ok,
  output logic [PATHS-1:0] credit_changed,
  output logic [PATHS-1:0] synced,
  output logic [PATHS*8-1:0] sent
);

  logic grant_valid_q;
  logic grant_sync_q;
  logic [10:0] grant_hopid_q;
  logic [7:0] grant_limit_q;
  logic [PATHS-1:0] match;
  logic [PATHS-1:0] match_q;
  logic [PATHS-1:0] match_delayed_q;
  logic [PATHS-1:0] changed_q;
  logic match_sync_q;
  logic [7:0] match_limit_q;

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

  // every valid path with this output hopid takes the grant
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      match[p] = grant_valid_q && path_table[p*ENTRY_W + E_VALID] && path_table[p*ENTRY_W + E_HOPID_LSB +: 11] == grant_hopid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
      match_delayed_q <= '0;
      changed_q <= '0;
    end else begin
      match_q <= match;
      match_delayed_q <= match_q;
      changed_q <= match_q | match_delayed_q;
    end
  end

  // the scheduler checks a pick one cycle ahead against credit_ok, which lags the state by a
  // cycle, so a grant taken in any of those three cycles holds the pick back
  assign credit_changed = match_q | changed_q;

  always_ff @(posedge clk) begin
    match_sync_q <= grant_sync_q;
    match_limit_q <= grant_limit_q;
  end

  // per-path limit, sent count and sync, with a pick counted before a grant of the same cycle
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic path_clk;
    logic [7:0] partner_limit_q;
    logic [7:0] sent_q;
    logic synced_q;
    logic valid;
    logic pick;
    logic clear;
    logic [7:0] credit;

    assign valid = path_table[p*ENTRY_W + E_VALID];
    assign pick = pick_valid && pick_path[p];
    assign clear = clear_path[p];

    clock_gate u_gate (
      .clk(clk),
      .enable(match_q[p] || pick || clear || (synced_q && !valid)),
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

    // an invalid path drops its sync, so a path that becomes valid starts unsynced
    always_ff @(posedge path_clk) begin
      if (!rst_n) begin
        partner_limit_q <= '0;
        synced_q <= 1'b0;
      end else if (clear || !valid) begin
        synced_q <= 1'b0;
      end else if (match_q[p] && (match_sync_q || synced_q)) begin
        partner_limit_q <= match_limit_q;
        synced_q <= 1'b1;
      end
    end

    assign credit = partner_limit_q - sent_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_ok[p] <= 1'b0;
      end else begin
        credit_ok[p] <= synced_q && credit[7:4] == 4'd0 && credit[3:0] != 4'd0;
      end
    end

    assign synced[p] = synced_q;
    assign sent[p*8 +: 8] = sent_q;
  end

endmodule
