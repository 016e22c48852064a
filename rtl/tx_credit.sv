module tx_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [PATHS*ENTRY_W-1:0] path_table,

  input  logic        ln_cg_valid,
  input  logic        ln_cg_sync,
  input  logic [10:0] ln_cg_hopid,
  input  logic [7:0]  ln_cg_limit,

  input  logic        pick_valid,
  input  logic [PATHS-1:0] pick_path,
  input  logic [PATHS-1:0] clear_path,

  output logic [PATHS-1:0] credit_ok,
  output logic [PATHS-1:0] credit_changed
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

  // grant input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= ln_cg_valid;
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
    logic pick;
    logic clear;
    logic [7:0] limit_next [2];
    logic [7:0] sent_next [2];
    logic synced_next [2];
    logic [7:0] credit;

    assign pick = pick_valid && pick_path[p];
    assign clear = clear_path[p];

    // next state without and with a pick, which arrives late and only selects
    for (genvar k = 0; k < 2; k++) begin : g_case
      logic [7:0] sent_counted;

      assign sent_counted = sent_q + 8'(k);

      always_comb begin
        limit_next[k] = partner_limit_q;
        sent_next[k] = sent_counted;
        synced_next[k] = synced_q;
        if (match_q[p] && match_sync_q) begin
          if (!synced_q || sent_counted == 8'd0) begin
            limit_next[k] = match_limit_q;
            sent_next[k] = '0;
            synced_next[k] = 1'b1;
          end else begin
            synced_next[k] = 1'b0;
          end
        end else if (match_q[p] && synced_q) begin
          limit_next[k] = match_limit_q;
        end
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(match_q[p] || pick || clear),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(path_clk)
    );

    always_ff @(posedge path_clk) begin
      if (!rst_n || clear) begin
        partner_limit_q <= '0;
        sent_q <= '0;
        synced_q <= 1'b0;
      end else begin
        partner_limit_q <= limit_next[pick];
        sent_q <= sent_next[pick];
        synced_q <= synced_next[pick];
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
  end

endmodule
