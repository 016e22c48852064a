module rx_credit
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic        stop,
  input  logic [PATHS*ENTRY_W-1:0] path_table,
  input  logic        clear_valid,
  input  logic [PATH_W-1:0] clear_index,

  // packet events, registered by their sources
  input  logic        event_accept,
  input  logic        event_drop,
  input  logic [PATH_W-1:0] event_path,
  input  logic        free_valid,
  input  logic [PATH_W-1:0] free_path,

  output logic [PATHS*4-1:0] outstanding,

  output logic        ln_cr_valid,
  output logic        ln_cr_sync,
  output logic [10:0] ln_cr_hopid,
  output logic [7:0]  ln_cr_limit,

  output logic        idle,
  output logic        shares_over
);

  localparam int RESEND_PERIOD = 32;

  logic [7:0] limit [PATHS];
  logic [3:0] held [PATHS];
  logic [PATHS-1:0] seen;
  logic [PATHS-1:0] live;
  logic [PATHS-1:0] pending;
  logic [PATHS-1:0] path_valid;
  logic [PATHS-1:0] path_clock;
  logic [PATHS-1:0] change;
  logic [PATHS-1:0] accept;
  logic [PATHS-1:0] drop;
  logic [PATHS-1:0] free;
  logic [PATHS-1:0] clear;
  logic [PATHS-1:0] start;
  logic [PATHS-1:0] resend;
  logic [PATHS-1:0] request;
  logic [PATHS-1:0] request_above;
  logic [PATHS-1:0] chosen;
  logic [PATHS-1:0] grant;
  logic [PATHS-1:0] above;

  logic running;
  logic pick_found;
  logic [PATH_W-1:0] pick_index;
  logic pick_valid;
  logic [PATH_W-1:0] send_index;
  logic send_live;
  logic send_seen;
  logic [7:0] send_limit;

  logic [4:0] resend_timer;
  logic resend_armed;
  logic resend_live;
  logic [PATH_W-1:0] resend_index;

  logic [PATH_W-1:0] share_index;
  logic [4:0] share_sum;
  logic [4:0] share_add;
  logic share_valid;
  logic [3:0] share_value;

  assign running = enable && !stop;

  // per-path events
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      path_valid[i] = path_table[i*ENTRY_W + E_VALID];
      accept[i] = event_accept && (event_path == PATH_W'(i));
      drop[i] = event_drop && (event_path == PATH_W'(i));
      free[i] = free_valid && (free_path == PATH_W'(i));
      clear[i] = (clear_valid && (clear_index == PATH_W'(i))) || (live[i] && !path_valid[i]);
      start[i] = enable && path_valid[i] && !live[i] && (held[i] == '0) && !clear[i];
      change[i] = accept[i] || drop[i] || free[i] || clear[i] || start[i];
      outstanding[i*4 +: 4] = held[i];
    end
  end

  // limit, outstanding, seen and live, gated per path
  for (genvar i = 0; i < PATHS; i++) begin : g_path
    clock_gate u_gate (
      .clk(clk),
      .enable(change[i]),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(path_clock[i])
    );

    logic [7:0] path_limit;
    logic [3:0] path_held;
    logic path_seen;
    logic path_live;

    always_ff @(posedge path_clock[i]) begin
      if (!rst_n) begin
        path_limit <= '0;
        path_held <= '0;
        path_seen <= 1'b0;
        path_live <= 1'b0;
      end else begin
        path_held <= path_held + 4'(accept[i]) - 4'(free[i]);
        if (clear[i]) begin
          path_limit <= '0;
          path_seen <= 1'b0;
          path_live <= 1'b0;
        end else if (start[i]) begin
          path_limit <= 8'(path_table[i*ENTRY_W + E_SHARE_LSB +: 4]);
          path_seen <= accept[i] || drop[i];
          path_live <= 1'b1;
        end else begin
          path_limit <= path_limit + 8'(drop[i]) + 8'(free[i]);
          path_seen <= path_seen || accept[i] || drop[i];
        end
      end
    end

    assign limit[i] = path_limit;
    assign held[i] = path_held;
    assign seen[i] = path_seen;
    assign live[i] = path_live;
  end

  // periodic resend, the scan steps one path per cycle from the previous one
  always_comb begin
    resend_live = 1'b0;
    for (int i = 0; i < PATHS; i++) begin
      if (resend_index == PATH_W'(i)) begin
        resend_live = live[i];
      end
    end
    for (int i = 0; i < PATHS; i++) begin
      resend[i] = running && resend_armed && resend_live && (resend_index == PATH_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_timer <= '0;
      resend_armed <= 1'b0;
      resend_index <= '0;
    end else begin
      resend_timer <= resend_timer + 5'd1;
      if (!running || (resend_armed && resend_live)) begin
        resend_armed <= 1'b0;
      end else if (resend_timer == 5'(RESEND_PERIOD - 1)) begin
        resend_armed <= 1'b1;
      end
      if (running && resend_armed) begin
        resend_index <= (resend_index == PATH_W'(PATHS - 1)) ? '0 : resend_index + 1'b1;
      end
    end
  end

  // message pick, round robin from above the previous winner
  assign request = pending & live;
  assign request_above = request & above;
  assign chosen = (request_above != '0) ? request_above : request;
  assign grant = chosen & ~(chosen - 1'b1);
  assign pick_found = running && (request != '0);

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (grant[i]) begin
        pick_index = pick_index | PATH_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pick_valid <= 1'b0;
      above <= '0;
    end else begin
      for (int i = 0; i < PATHS; i++) begin
        if (clear[i]) begin
          pending[i] <= 1'b0;
        end else if (start[i] || resend[i] || (live[i] && (drop[i] || free[i]))) begin
          pending[i] <= 1'b1;
        end else if (pick_found && grant[i]) begin
          pending[i] <= 1'b0;
        end
      end
      pick_valid <= pick_found;
      if (pick_found) begin
        above <= ~(grant | (grant - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found) begin
      send_index <= pick_index;
    end
  end

  always_comb begin
    send_live = 1'b0;
    send_seen = 1'b0;
    send_limit = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (send_index == PATH_W'(i)) begin
        send_live = live[i];
        send_seen = seen[i];
        send_limit = limit[i];
      end
    end
  end

  // credit message register, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_cr_valid <= 1'b0;
      ln_cr_sync <= 1'b0;
      ln_cr_hopid <= '0;
      ln_cr_limit <= '0;
    end else if (pick_valid && !stop && send_live) begin
      ln_cr_valid <= 1'b1;
      ln_cr_sync <= !send_seen;
      ln_cr_hopid <= 11'(send_index) + 11'(HOPID_BASE);
      ln_cr_limit <= send_limit;
    end else begin
      ln_cr_valid <= 1'b0;
      ln_cr_sync <= 1'b0;
      ln_cr_hopid <= '0;
      ln_cr_limit <= '0;
    end
  end

  assign idle = !ln_cr_valid;

  // shares of valid paths, summed one path per cycle
  always_comb begin
    share_valid = 1'b0;
    share_value = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (share_index == PATH_W'(i)) begin
        share_valid = path_table[i*ENTRY_W + E_VALID];
        share_value = path_table[i*ENTRY_W + E_SHARE_LSB +: 4];
      end
    end
  end

  assign share_add = share_valid ? {1'b0, share_value} : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_index <= '0;
      share_sum <= '0;
      shares_over <= 1'b0;
    end else if (share_index == PATH_W'(PATHS - 1)) begin
      share_index <= '0;
      share_sum <= '0;
      shares_over <= (share_sum + share_add) > 5'd15;
    end else begin
      share_index <= share_index + 1'b1;
      share_sum <= ((share_sum + share_add) > 5'd15) ? 5'd16 : share_sum + share_add;
    end
  end

endmodule
