module tx_ingress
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

  input  logic        ad_tx_valid,
  output logic        ad_tx_ready,
  input  logic [31:0] ad_tx_data,
  input  logic        ad_tx_last,
  input  logic [1:0]  ad_tx_bytes,
  input  logic [5:0]  ad_tx_path,
  input  logic [3:0]  ad_tx_pdf,
  output logic [PATHS-1:0] ad_tx_path_ready,

  input  logic [PATHS-1:0] room_next,
  input  logic [PATHS-1:0] room_more_next,
  input  logic [TX_SLOTS-1:0] free_slots,
  output logic        alloc_valid,
  output logic [2:0]  alloc_slot,
  output logic [PATH_W-1:0] alloc_path,
  output logic        queue_valid,
  output logic [2:0]  queue_slot,
  output logic [PATH_W-1:0] queue_path,
  output logic [7:0]  queue_length,
  output logic        drop_valid,
  output logic [2:0]  drop_slot,
  output logic [PATH_W-1:0] drop_path,

  output logic        wr_en,
  output logic [7:0]  wr_entry,
  output logic [1:0]  wr_half,
  output logic [63:0] wr_data,

  output logic [15:0] drop_invalid
);

  logic open_q;
  logic stall_q;
  logic slot_ok_q;
  logic taking;
  logic [PATHS-1:0] room_q;
  logic offered_q;
  logic [PATHS-1:0] room_more_q;
  logic first_taken_q;
  logic [5:0] first_path_q;
  logic [PATHS-1:0] path_room;
  logic [PATHS-1:0] path_hit;
  logic room_selected;
  logic room_selected_q;
  logic [PATHS-1:0] path_valid_q;
  logic valid_selected_q;
  logic in_first_valid_q;
  logic transfer;

  logic in_valid_q;
  logic in_first_q;
  logic [31:0] in_data_q;
  logic in_last_q;
  logic [1:0] in_bytes_q;
  logic [5:0] in_path_q;
  logic [3:0] in_pdf_q;

  logic [2:0] packet_slot_q;
  logic [PATH_W-1:0] packet_path_q;
  logic [3:0] packet_pdf_q;
  logic [7:0] entry_q;
  logic half_q;
  logic [6:0] words_q;
  logic dropping_q;

  logic header_q;
  logic [7:0] header_length_q;
  logic [10:0] packet_hopid_q;
  logic cleared_q;

  logic new_valid;
  logic [10:0] new_hopid;
  logic packet_valid;
  logic packet_valid_q;
  logic lookup_valid;
  logic [2:0] new_slot;
  logic [6:0] words_before;
  logic [6:0] words_after;
  logic too_long;
  logic bad_first;
  logic bad_last;
  logic take_word;
  logic header_next;
  logic count_drop;
  logic [7:0] length;
  logic [7:0] header_byte0;
  logic [7:0] header_byte1;
  logic [31:0] header_word;

  // adapter handshake, one idle cycle after each last word for the header write
  // a first word is taken only after it has been offered for a cycle, because its path is looked up in a register:
  // the pins arrive too late for a lookup in front of ready
  assign taking = rst_n && enable && !stop;
  assign ad_tx_path_ready = {PATHS{taking && slot_ok_q}} & room_q;
  assign ad_tx_ready = taking && !stall_q && (open_q || (slot_ok_q && offered_q && room_selected_q));
  assign transfer = ad_tx_valid && ad_tx_ready;

  // Room of the offered path, from the registered bits of the cycle in which it is offered. Those lack only a first
  // word taken in the cycle before, which the bits count from one cycle later; for that path the room left after one
  // more packet is used. The next state itself, looked up behind the adapter's path pins, which come from the east
  // edge far from the TX buffers, missed the clock by 33 ps.
  // each path's room is settled from registers alone, so the pins see only a decode and one OR tree; an index of
  // PATHS or more has room
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_room[p] = (first_taken_q && first_path_q == 6'(p)) ? room_more_q[p] : room_q[p];
      path_hit[p] = ad_tx_path == 6'(p);
    end
  end

  assign room_selected = (ad_tx_path >= 6'(PATHS)) || ((path_hit & path_room) != '0);

  // the path's valid bit of the cycle in which its room was judged, so that a first word let in as a packet of
  // an invalid path is dropped even if the path has turned valid by its lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid_q <= '0;
      valid_selected_q <= 1'b0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        path_valid_q[p] <= path_table[p*ENTRY_W + E_VALID];
      end
      valid_selected_q <= (path_hit & path_valid_q) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= '0;
      room_more_q <= '0;
      first_taken_q <= 1'b0;
      first_path_q <= '0;
      offered_q <= 1'b0;
      room_selected_q <= 1'b0;
    end else begin
      room_q <= room_next;
      room_more_q <= room_more_next;
      first_taken_q <= transfer && !open_q;
      first_path_q <= ad_tx_path;
      offered_q <= ad_tx_valid && !ad_tx_ready;
      room_selected_q <= room_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      stall_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      if (transfer) begin
        open_q <= !ad_tx_last;
      end
      stall_q <= transfer && ad_tx_last;
      in_valid_q <= transfer;
    end
  end

  // input register
  // it loads on every cycle, because a clock gate here would take its enable from the adapter's pins against the
  // gate's early clock; everything behind it reads the register only with in_valid_q
  always_ff @(posedge clk) begin
    in_first_q <= !open_q;
    in_first_valid_q <= valid_selected_q;
    in_data_q <= ad_tx_data;
    in_last_q <= ad_tx_last;
    in_bytes_q <= ad_tx_bytes;
    in_path_q <= ad_tx_path;
    in_pdf_q <= ad_tx_pdf;
  end

  // path lookup, by the new tag on a first word and by the packet's path after it
  always_comb begin
    new_valid = 1'b0;
    new_hopid = '0;
    packet_valid = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (in_path_q == PATH_W'(p)) begin
        new_valid = path_table[p*ENTRY_W + E_VALID];
        new_hopid = path_table[p*ENTRY_W + E_HOPID_LSB +: 11];
      end
      if (packet_path_q == PATH_W'(p)) begin
        packet_valid = path_table[p*ENTRY_W + E_VALID];
      end
    end
  end

  // a clear of the path while the packet comes in counts as invalid at its last word, so the
  // hopid taken at the first word is still the path's own and a registered valid is enough
  always_ff @(posedge clk) begin
    packet_valid_q <= alloc_valid ? new_valid : packet_valid;
  end

  assign lookup_valid = in_first_q ? new_valid && in_first_valid_q : packet_valid_q && !cleared_q;

  // lowest free slot
  always_comb begin
    new_slot = '0;
    for (int s = TX_SLOTS - 1; s >= 0; s--) begin
      if (free_slots[s]) begin
        new_slot = 3'(s);
      end
    end
  end

  // word decisions
  assign words_before = in_first_q ? 7'd0 : words_q;
  assign words_after = words_before + 7'd1;
  assign too_long = in_valid_q && !in_first_q && !dropping_q && words_q == 7'd64;
  assign bad_first = in_valid_q && in_first_q && !lookup_valid;
  assign bad_last = in_valid_q && !in_first_q && !dropping_q && !too_long && in_last_q && !lookup_valid;
  assign take_word = in_valid_q && (in_first_q ? lookup_valid : (!dropping_q && !too_long));
  assign header_next = take_word && in_last_q && lookup_valid;
  assign count_drop = bad_first || too_long || bad_last;

  assign alloc_valid = in_valid_q && in_first_q && lookup_valid;
  assign alloc_slot = new_slot;
  assign alloc_path = in_path_q;
  assign drop_valid = too_long || bad_last;
  assign drop_slot = packet_slot_q;
  assign drop_path = packet_path_q;

  // length 0 stands for 256
  assign length = (in_bytes_q == 2'd0) ? {words_after[5:0], 2'b00} : {words_before[5:0], in_bytes_q};

  always_ff @(posedge clk) begin
    if (!rst_n || alloc_valid) begin
      cleared_q <= 1'b0;
    end else if (clear_valid && clear_index == packet_path_q) begin
      cleared_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping_q <= 1'b0;
      header_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        dropping_q <= !in_last_q && (bad_first || too_long || (dropping_q && !in_first_q));
      end
      header_q <= header_next;
    end
  end

  // packet state, payload word k at slot word k + 1
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      packet_slot_q <= new_slot;
      packet_path_q <= in_path_q;
      packet_pdf_q <= in_pdf_q;
      packet_hopid_q <= new_hopid;
      entry_q <= 8'(SLOT_ENTRIES) * {5'd0, new_slot} + 8'd1;
      half_q <= 1'b0;
    end else if (take_word) begin
      entry_q <= entry_q + {7'd0, half_q};
      half_q <= !half_q;
    end
    if (take_word) begin
      words_q <= words_after;
    end
    if (header_next) begin
      header_length_q <= length;
    end
  end

  // header, written in the cycle after the last word
  assign header_byte0 = {packet_pdf_q, 1'b0, packet_hopid_q[10:8]};
  assign header_byte1 = packet_hopid_q[7:0];
  assign header_word = {header_hec(header_byte0, header_byte1, header_length_q), header_length_q, header_byte1, header_byte0};

  assign queue_valid = header_q;
  assign queue_slot = packet_slot_q;
  assign queue_path = packet_path_q;
  assign queue_length = header_length_q;

  // buffer write
  always_comb begin
    wr_en = take_word || header_q;
    if (header_q) begin
      wr_entry = 8'(SLOT_ENTRIES) * {5'd0, packet_slot_q};
      wr_half = 2'b01;
      wr_data = {header_word, header_word};
    end else if (in_first_q) begin
      wr_entry = 8'(SLOT_ENTRIES) * {5'd0, new_slot};
      wr_half = 2'b10;
      wr_data = {in_data_q, in_data_q};
    end else begin
      wr_entry = entry_q;
      wr_half = half_q ? 2'b10 : 2'b01;
      wr_data = {in_data_q, in_data_q};
    end
  end

  // a slot is free for the next packet only if this cycle does not take it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ok_q <= 1'b0;
    end else begin
      slot_ok_q <= |(free_slots & ~({{(TX_SLOTS-1){1'b0}}, alloc_valid} << alloc_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_invalid <= '0;
    end else if (count_drop && drop_invalid != 16'hffff) begin
      drop_invalid <= drop_invalid + 16'd1;
    end
  end

endmodule
