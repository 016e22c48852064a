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
  input  logic        event_count,
  input  logic [7:0]  event_base,
  input  logic        event_sync,
  input  logic [PATH_W-1:0] event_path,
  input  logic        free_valid,
  input  logic [PATH_W-1:0] free_path,

  // hunt request of the framing, sent in place of a path's message
  input  logic        hunt_request,
  input  logic [10:0] hunt_value,

  output logic [PATHS*4-1:0] outstanding,
  output logic [PATHS-1:0] counted,

  output logic        ln_cr_valid,
  output logic        ln_cr_sync,
  output logic [10:0] ln_cr_hopid,
  output logic [7:0]  ln_cr_limit,

  output logic        idle,
  output logic        shares_over
);

  localparam int RESEND_PERIOD = 32;

  logic [7:0] base [PATHS];
  logic [3:0] held [PATHS];
  logic [PATHS-1:0] pending;
  logic [PATHS-1:0] sync_pending;
  logic [PATHS-1:0] path_valid;
  logic [PATHS-1:0] path_clock;
  logic [PATHS-1:0] change;
  logic [PATHS-1:0] accept;
  logic [PATHS-1:0] drop;
  logic [PATHS-1:0] count;
  logic [PATHS-1:0] free;
  logic [PATHS-1:0] clear;
  logic [PATHS-1:0] resend;
  logic [PATHS-1:0] request;
  logic [PATHS-1:0] request_above;
  logic [PATHS-1:0] chosen;
  logic [PATHS-1:0] grant;
  logic [PATHS-1:0] below;
  logic [PATHS-1:0] above;

  logic running;
  logic pick_found;
  logic [PATH_W-1:0] pick_index;
  logic pick_valid;
  logic [PATH_W-1:0] send_index;
  logic send_sync;
  logic send_counted;
  logic [7:0] send_base;
  logic [3:0] send_held;

  logic hunt_send;
  logic [10:0] hunt_send_value;

  logic [4:0] resend_timer;
  logic resend_armed;
  logic resend_counted;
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
      count[i] = event_count && (event_path == PATH_W'(i));
      free[i] = free_valid && (free_path == PATH_W'(i));
      clear[i] = (clear_valid && (clear_index == PATH_W'(i))) || (counted[i] && !path_valid[i]);
      change[i] = accept[i] || drop[i] || count[i] || free[i] || clear[i];
      outstanding[i*4 +: 4] = held[i];
    end
  end

  // base, outstanding and counted flag, gated per path
  // the limit is kept as base less outstanding, where base is the partner's
  // count plus the share and steps with every packet that arrives on a counted
  // path, so a count message never has to read the outstanding count
  for (genvar i = 0; i < PATHS; i++) begin : g_path
    clock_gate u_gate (
      .clk(clk),
      .enable(change[i]),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(path_clock[i])
    );

    logic [7:0] path_base;
    logic [3:0] path_held;
    logic path_counted;

    always_ff @(posedge path_clock[i]) begin
      if (!rst_n) begin
        path_base <= '0;
        path_held <= '0;
        path_counted <= 1'b0;
      end else begin
        path_held <= path_held + 4'(accept[i]) - 4'(free[i]);
        path_base <= count[i] ? event_base : path_base + 8'(accept[i]) + 8'(drop[i]);
        if (clear[i]) begin
          path_counted <= 1'b0;
        end else if (count[i]) begin
          path_counted <= 1'b1;
        end
      end
    end

    assign base[i] = path_base;
    assign held[i] = path_held;
    assign counted[i] = path_counted;
  end

  // periodic resend, the scan steps one path per cycle from the previous one
  always_comb begin
    resend_counted = 1'b0;
    for (int i = 0; i < PATHS; i++) begin
      if (resend_index == PATH_W'(i)) begin
        resend_counted = counted[i];
      end
    end
    for (int i = 0; i < PATHS; i++) begin
      resend[i] = running && resend_armed && resend_counted && (resend_index == PATH_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_timer <= '0;
      resend_armed <= 1'b0;
      resend_index <= '0;
    end else begin
      resend_timer <= resend_timer + 5'd1;
      if (!running || (resend_armed && resend_counted)) begin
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
  assign request = pending & counted;
  assign request_above = request & above;
  assign chosen = (request_above != '0) ? request_above : request;

  // Bit i of below is set when any chosen bit lies under i, built as a prefix OR in five steps of doubling reach;
  // the borrow chain of chosen - 1 was 23 gates deep and missed the clock.
  always_comb begin
    below = chosen << 1;
    for (int reach = 1; reach < PATHS; reach = reach * 2) begin
      below = below | (below << reach);
    end
  end

  assign grant = chosen & ~below;

  // no path is picked in the cycle of a hunt request, which takes the message register in the next
  assign pick_found = running && (request != '0) && !hunt_request;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (grant[i]) begin
        pick_index = pick_index | PATH_W'(i);
      end
    end
  end

  // an event in the cycle of the pick queues the path again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      sync_pending <= '0;
      pick_valid <= 1'b0;
      above <= '0;
    end else begin
      for (int i = 0; i < PATHS; i++) begin
        if (clear[i]) begin
          pending[i] <= 1'b0;
        end else if (count[i] || resend[i] || (counted[i] && (drop[i] || free[i]))) begin
          pending[i] <= 1'b1;
        end else if (pick_found && grant[i]) begin
          pending[i] <= 1'b0;
        end
        if (clear[i]) begin
          sync_pending[i] <= 1'b0;
        end else if (count[i] && event_sync) begin
          sync_pending[i] <= 1'b1;
        end else if (pick_found && grant[i]) begin
          sync_pending[i] <= 1'b0;
        end
      end
      pick_valid <= pick_found;
      if (pick_found) begin
        above <= below;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found) begin
      send_index <= pick_index;
      send_sync <= (grant & sync_pending) != '0;
    end
  end

  always_comb begin
    send_counted = 1'b0;
    send_base = '0;
    send_held = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (send_index == PATH_W'(i)) begin
        send_counted = counted[i];
        send_base = base[i];
        send_held = held[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_send <= 1'b0;
      hunt_send_value <= '0;
    end else begin
      hunt_send <= hunt_request;
      if (hunt_request) begin
        hunt_send_value <= hunt_value;
      end
    end
  end

  // credit message register, zero when idle
  // a hunt request is sync 1 with the value in hopid bits 2:0 and the limit, never a path's input hopid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_cr_valid <= 1'b0;
      ln_cr_sync <= 1'b0;
      ln_cr_hopid <= '0;
      ln_cr_limit <= '0;
    end else if (hunt_send && !stop) begin
      ln_cr_valid <= 1'b1;
      ln_cr_sync <= 1'b1;
      ln_cr_hopid <= {8'd0, hunt_send_value[10:8]};
      ln_cr_limit <= hunt_send_value[7:0];
    end else if (pick_valid && !stop && send_counted) begin
      ln_cr_valid <= 1'b1;
      ln_cr_sync <= send_sync;
      ln_cr_hopid <= 11'(send_index) + 11'(HOPID_BASE);
      ln_cr_limit <= send_base - 8'(send_held);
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
