module rx_header
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [PATHS*ENTRY_W-1:0] path_table,
  input  logic [PATHS*4-1:0] outstanding,
  input  logic [PATHS-1:0] counted,

  input  logic        header_valid,
  input  logic [23:0] header,

  // decision per header, in arrival order
  output logic        decision_valid,
  output logic        decision_accept,
  output logic        decision_count,
  output logic [8:0]  decision_base,
  output logic [3:0]  decision_slot,
  output logic [31:0] decision_record,
  input  logic        decision_pop,

  // accepted packets, in arrival order
  output logic        arrival_push,
  output logic [3:0]  arrival_slot,
  output logic [PATH_W-1:0] arrival_path,
  output logic [5:0]  arrival_last_word,
  output logic [1:0]  arrival_bytes,

  input  logic        free_valid,
  input  logic [3:0]  free_slot,

  // count message payload, as the writer takes it
  input  logic        count_valid,
  input  logic [10:0] count_hopid,
  input  logic        count_request,
  input  logic [7:0]  count_sent,

  // credit events, registered
  output logic        event_accept,
  output logic        event_drop,
  output logic        event_count,
  output logic [7:0]  event_base,
  output logic        event_sync,
  output logic [PATH_W-1:0] event_path,

  output logic [15:0] drop_hop,
  output logic [15:0] drop_credit,
  output logic [15:0] drop_slot,
  output logic [15:0] packets
);

  logic [10:0] hopid;
  logic [3:0] pdf;
  logic [7:0] length;
  logic count_header;
  logic [PATHS-1:0] select;
  logic known;
  logic [PATH_W-1:0] path;
  path_entry_t entry;
  logic full;
  logic full_after_event;
  logic same_path;
  logic credit_full;
  logic path_counted;
  logic counted_now;
  logic [RX_SLOTS-1:0] busy;
  logic slot_found;
  logic [3:0] slot;
  logic [8:0] base;
  logic path_valid;
  logic accept;
  logic reject_hop;
  logic reject_credit;
  logic reject_slot;
  logic count_hop;
  logic count_credit;
  logic count_slot;
  logic count_accept;
  logic count_hop_q;
  logic count_credit_q;
  logic count_slot_q;

  logic [PATHS-1:0] count_select;
  path_entry_t count_entry;
  logic [PATH_W-1:0] count_path;
  logic count_take;

  function automatic logic [8:0] slot_base(input logic [3:0] index);
    return 9'(index) * 9'(SLOT_ENTRIES);
  endfunction

  assign hopid = {header[18:16], header[15:8]};
  assign pdf = header[23:20];
  assign length = header[7:0];
  assign count_header = (hopid == '0) && (pdf == '0) && (length == 8'd4);

  // path lookup, one-hot on the input hopid
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      select[i] = (hopid == 11'(i + HOPID_BASE));
    end
  end

  always_comb begin
    entry = '0;
    path = '0;
    full = 1'b0;
    full_after_event = 1'b0;
    path_counted = 1'b0;
    for (int i = 0; i < PATHS; i++) begin
      path_entry_t table_entry;
      logic [3:0] held;
      table_entry = path_table[i*ENTRY_W +: ENTRY_W];
      held = outstanding[i*4 +: 4];
      if (select[i]) begin
        entry = entry | table_entry;
        path = path | PATH_W'(i);
        full = full | (held >= table_entry.share);
        full_after_event = full_after_event | ({1'b0, held} + 5'd1 >= {1'b0, table_entry.share});
        path_counted = path_counted | counted[i];
      end
    end
  end

  assign known = |select;

  // the accept of the previous cycle is not yet in outstanding
  assign same_path = event_accept && (event_path == path);
  assign credit_full = same_path ? full_after_event : full;

  // likewise a count message of the previous cycle is not yet in counted
  assign counted_now = path_counted || (event_count && (event_path == path));

  // first free slot
  always_comb begin
    slot_found = 1'b0;
    slot = '0;
    for (int s = RX_SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        slot_found = 1'b1;
        slot = 4'(s);
      end
    end
  end

  assign base = slot_base(slot);

  // drop rules in order of precedence
  // a path without a count message drops its packets without counting them
  assign path_valid = known && entry.valid;
  assign reject_hop = !path_valid && !count_header;
  assign reject_credit = path_valid && counted_now && credit_full;
  assign reject_slot = path_valid && counted_now && !credit_full && !slot_found;
  assign accept = header_valid && enable && path_valid && counted_now && !credit_full && slot_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (accept && slot == 4'(s)) begin
          busy[s] <= 1'b1;
        end else if (free_valid && free_slot == 4'(s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // decision register
  // a packet's decision comes at the earliest on the edge that takes word 0 of
  // the packet before, so one entry is enough
  always_ff @(posedge clk) begin
    if (header_valid) begin
      decision_accept <= accept;
      decision_count <= count_header;
      decision_base <= base;
      decision_record <= {header, 2'b00, entry.adapter};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_slot <= '0;
    end else if (header_valid) begin
      decision_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else if (header_valid) begin
      decision_valid <= 1'b1;
    end else if (decision_pop) begin
      decision_valid <= 1'b0;
    end
  end

  // arrivals for delivery
  assign arrival_push = accept;
  assign arrival_slot = slot;
  assign arrival_path = path;
  assign arrival_last_word = 6'((length - 8'd1) >> 2);
  assign arrival_bytes = length[1:0];

  // count message lookup
  // the payload is taken at least one cycle before the next header arrives, so
  // a count event never meets an accept or drop event
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      count_select[i] = (count_hopid == 11'(i + HOPID_BASE));
    end
  end

  always_comb begin
    count_entry = '0;
    count_path = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (count_select[i]) begin
        count_entry = count_entry | path_table[i*ENTRY_W +: ENTRY_W];
        count_path = count_path | PATH_W'(i);
      end
    end
  end

  assign count_take = count_valid && enable && (count_select != '0) && count_entry.valid;

  always_ff @(posedge clk) begin
    if (count_take) begin
      event_base <= count_sent + 8'(count_entry.share);
      event_sync <= count_request;
    end
  end

  // events for credits and counters
  assign count_hop = header_valid && enable && reject_hop;
  assign count_credit = header_valid && enable && reject_credit;
  assign count_slot = header_valid && enable && reject_slot;
  assign count_accept = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accept <= 1'b0;
      event_drop <= 1'b0;
      event_count <= 1'b0;
      count_hop_q <= 1'b0;
      count_credit_q <= 1'b0;
      count_slot_q <= 1'b0;
    end else begin
      event_accept <= count_accept;
      event_drop <= count_credit || count_slot;
      event_count <= count_take;
      count_hop_q <= count_hop;
      count_credit_q <= count_credit;
      count_slot_q <= count_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      event_path <= path;
    end else if (count_take) begin
      event_path <= count_path;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_hop <= '0;
      drop_credit <= '0;
      drop_slot <= '0;
      packets <= '0;
    end else begin
      if (count_hop_q && drop_hop != 16'hffff) begin
        drop_hop <= drop_hop + 16'd1;
      end
      if (count_credit_q && drop_credit != 16'hffff) begin
        drop_credit <= drop_credit + 16'd1;
      end
      if (count_slot_q && drop_slot != 16'hffff) begin
        drop_slot <= drop_slot + 16'd1;
      end
      if (event_accept && packets != 16'hffff) begin
        packets <= packets + 16'd1;
      end
    end
  end

endmodule
