module rx_align
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stop,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_bvalid,

  // realigned payload words, head of the word queue
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [31:0] word_data,
  input  logic        word_pop,

  // accepted header, bytes 0 to 2
  output logic        header_valid,
  output logic [23:0] header,

  // hunt request, and the value that the partner's echo must carry
  output logic        hunt_request,
  output logic [10:0] hunt_value,

  output logic        locked,
  output logic [15:0] hec_errors
);

  // a double push, a full word and a short last word, is never followed by a
  // push in the next cycle, since the next header takes four bytes, so two
  // entries are enough while the writer pops every cycle
  localparam int QUEUE_DEPTH = 2;

  localparam int REQUEST_PERIOD = 32;

  // count message header, pdf 0, hopid 0, length 4
  localparam logic [7:0] COUNT_LENGTH = 8'd4;
  localparam logic [7:0] COUNT_HEC = header_hec(8'h00, 8'h00, COUNT_LENGTH);

  typedef enum logic [1:0] {
    HUNT,
    ECHO,
    PRESYNC,
    LOCK
  } frame_state_t;

  logic [7:0] stream [4];
  logic [3:0] stream_valid;
  logic [1:0] rank [4];
  logic [7:0] compact [4];
  logic [2:0] compact_count;
  logic [7:0] compact_partial [4];

  logic [7:0] cur [4];
  logic [2:0] count;
  logic [7:0] cur_partial [4];
  logic [7:0] held [3];
  logic [1:0] held_count;
  logic [7:0] held_partial [3];

  logic [7:0] window [7];
  logic [7:0] next_held [3];
  logic [2:0] held_sum;
  logic [3:0] pass;
  logic [8:0] span [4];

  frame_state_t state;
  frame_state_t state_next;
  logic [8:0] distance;
  logic [8:0] distance_next;
  logic due;
  logic expected;
  logic [1:0] expected_pos;
  logic header_ok;
  logic [3:0] image;
  logic [3:0] echo_match;
  logic echo_ok;
  logic image_found;
  logic [1:0] image_pos;
  logic [8:0] image_distance;
  logic hec_fault;
  logic hec_fault_q;

  logic running;
  logic hunting;
  logic [10:0] lfsr;
  logic [10:0] lfsr_next;
  logic [$clog2(REQUEST_PERIOD)-1:0] request_timer;
  logic request_due;
  logic hunt_armed;

  logic [7:0] tail [3];
  logic [7:0] tail_bytes [3];
  logic [1:0] tail_count;

  logic active;
  logic first_pending;
  logic [7:0] acc [3];
  logic [1:0] acc_count;
  logic in_packet;
  logic fresh;
  logic [7:0] source [3];
  logic [1:0] source_count;
  logic packet_end;
  logic [2:0] run;
  logic [2:0] total;
  logic [7:0] combined [7];
  logic push0;
  logic push1;
  logic [31:0] word0_data;
  logic [31:0] word1_data;
  logic word0_last;

  logic [31:0] queue_data [QUEUE_DEPTH];
  logic queue_first [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_base;

  function automatic logic [7:0] crc(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    return header_hec(byte0, byte1, byte2) ^ HEC_COSET;
  endfunction

  // stream order s0..s3 and compaction of the valid bytes
  assign stream[0] = lane_data[7:0];
  assign stream[1] = lane_data[23:16];
  assign stream[2] = lane_data[15:8];
  assign stream[3] = lane_data[31:24];
  assign stream_valid = {lane_bvalid[3], lane_bvalid[1], lane_bvalid[2], lane_bvalid[0]};

  assign rank[0] = 2'd0;
  assign rank[1] = 2'(stream_valid[0]);
  assign rank[2] = 2'(stream_valid[0]) + 2'(stream_valid[1]);
  assign rank[3] = 2'(stream_valid[0]) + 2'(stream_valid[1]) + 2'(stream_valid[2]);
  assign compact_count = 3'(stream_valid[0]) + 3'(stream_valid[1]) + 3'(stream_valid[2]) + 3'(stream_valid[3]);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      compact[p] = '0;
      for (int i = p; i < 4; i++) begin
        if (stream_valid[i] && rank[i] == 2'(p)) begin
          compact[p] = compact[p] | stream[i];
        end
      end
    end
  end

  // hec contributions of this cycle's bytes, one per header end position
  assign compact_partial[0] = compact[0] ^ HEC_COSET;
  assign compact_partial[1] = crc(8'h00, 8'h00, compact[0]) ^ compact[1] ^ HEC_COSET;
  assign compact_partial[2] = crc(8'h00, compact[0], compact[1]) ^ compact[2] ^ HEC_COSET;
  assign compact_partial[3] = crc(compact[0], compact[1], compact[2]) ^ compact[3] ^ HEC_COSET;

  always_ff @(posedge clk) begin
    cur <= compact;
    cur_partial <= compact_partial;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= compact_count;
    end
  end

  // byte window, three held bytes then this cycle's bytes
  assign window[0] = held[2];
  assign window[1] = held[1];
  assign window[2] = held[0];
  assign window[3] = cur[0];
  assign window[4] = cur[1];
  assign window[5] = cur[2];
  assign window[6] = cur[3];

  // last three bytes of the stream and their hec contributions
  always_comb begin
    next_held[2] = window[count];
    next_held[1] = window[count + 3'd1];
    next_held[0] = window[count + 3'd2];
  end

  assign held_sum = 3'(held_count) + count;

  always_ff @(posedge clk) begin
    held <= next_held;
    held_partial[0] <= crc(next_held[2], next_held[1], next_held[0]);
    held_partial[1] <= crc(next_held[1], next_held[0], 8'h00);
    held_partial[2] <= crc(next_held[0], 8'h00, 8'h00);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= (held_sum > 3'd3) ? 2'd3 : held_sum[1:0];
    end
  end

  // hec check with the header ending at each byte of this cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] syndrome;
      syndrome = (j < 3) ? (held_partial[j] ^ cur_partial[j]) : cur_partial[j];
      pass[j] = (syndrome == 8'h00) && (3'(j) < count) && (3'(held_count) + 3'(j) >= 3'd3);
    end
  end

  // distance to the next header end for a header ending at each position
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [8:0] length;
      length = (window[j+2] == 8'h00) ? 9'd256 : {1'b0, window[j+2]};
      span[j] = length + 9'(j) + 9'd4 - 9'(count);
    end
  end

  // count message headers that end at each byte of this cycle, the hunt's candidates
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      image[j] = (window[j] == 8'h00) && (window[j+1] == 8'h00) && (window[j+2] == COUNT_LENGTH) && (window[j+3] == COUNT_HEC)
                 && (3'(j) < count) && (3'(held_count) + 3'(j) >= 3'd3);
    end
  end

  // the echo word of this hunt's request ending at each byte: hopid field value[10:8], value[7:0] in bits 31:24
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      echo_match[k] = (window[k] == {5'd0, hunt_value[10:8]}) && (window[k+1] == 8'h00) && (window[k+2] == 8'h00)
                      && (window[k+3] == hunt_value[7:0]);
    end
  end

  always_comb begin
    image_found = 1'b0;
    image_pos = '0;
    for (int j = 3; j >= 0; j--) begin
      if (image[j]) begin
        image_found = 1'b1;
        image_pos = 2'(j);
      end
    end
  end

  // the echo word of a candidate ends four bytes after its header
  assign image_distance = 9'(image_pos) + 9'd4 - 9'(count);

  // framing
  assign due = (distance[8:3] == '0) && (distance[2:0] < count);
  assign expected = (state == PRESYNC || state == LOCK) && due;
  assign expected_pos = distance[1:0];
  assign header_ok = pass[expected_pos];
  assign echo_ok = hunt_armed && echo_match[expected_pos];

  // A candidate whose echo fails can be followed at once by the true count message, whose header then ends
  // where the false echo word did, so a failed check looks for a new candidate in the same cycle.
  always_comb begin
    state_next = state;
    distance_next = distance - 9'(count);
    hec_fault = 1'b0;
    case (state)
      HUNT: begin
        if (image_found) begin
          state_next = ECHO;
          distance_next = image_distance;
        end
      end
      ECHO: begin
        if (due && echo_ok) begin
          state_next = PRESYNC;
          distance_next = distance + 9'd4 - 9'(count);
        end else if (due && image_found) begin
          distance_next = image_distance;
        end else if (due) begin
          state_next = HUNT;
        end
      end
      default: begin
        if (expected && header_ok) begin
          state_next = LOCK;
          distance_next = span[expected_pos];
        end else if (expected && state == PRESYNC && image_found) begin
          state_next = ECHO;
          distance_next = image_distance;
        end else if (expected) begin
          state_next = HUNT;
          hec_fault = (state == LOCK);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      distance <= '0;
      header_valid <= 1'b0;
      hec_fault_q <= 1'b0;
    end else begin
      state <= state_next;
      distance <= distance_next;
      header_valid <= expected && header_ok;
      hec_fault_q <= hec_fault && enable;
    end
  end

  // Hunt requests, the first as soon as the port runs and then every 32 cycles until locked. The value is
  // drawn from a free-running lfsr at the first request of each hunt and differs from the value before, so an
  // echo image in a payload matches only by chance. The lfsr never holds 0, the value's reset state, and no
  // echo is taken before the first request arms the hunt.
  assign running = enable && !stop;
  assign hunting = (state != LOCK);
  assign request_due = hunting && running && (request_timer == '0);
  assign lfsr_next = {lfsr[9:0], lfsr[10] ^ lfsr[8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 11'd1;
      request_timer <= '0;
      hunt_request <= 1'b0;
    end else begin
      lfsr <= lfsr_next;
      request_timer <= (hunting && running) ? request_timer + 1'b1 : '0;
      hunt_request <= request_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_armed <= 1'b0;
      hunt_value <= '0;
    end else if (hec_fault) begin
      hunt_armed <= 1'b0;
    end else if (request_due && !hunt_armed) begin
      hunt_armed <= 1'b1;
      hunt_value <= (lfsr == hunt_value) ? lfsr_next : lfsr;
    end
  end

  assign locked = (state == LOCK);

  // header fields and the payload bytes after it in the same cycle
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [3:0] index;
      index = {2'b00, expected_pos} + 4'd4 + 4'(i);
      tail_bytes[i] = (index <= 4'd6) ? window[index[2:0]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (expected) begin
      header <= {window[{1'b0, expected_pos}], window[{1'b0, expected_pos} + 3'd1], window[{1'b0, expected_pos} + 3'd2]};
      for (int i = 0; i < 3; i++) begin
        tail[i] <= tail_bytes[i];
      end
      tail_count <= 2'(count - 3'd1 - {1'b0, expected_pos});
    end
  end

  // payload gathering, starting with the tail once the header has passed
  assign in_packet = header_valid || active;
  assign fresh = header_valid || first_pending;
  assign source = header_valid ? tail : acc;
  assign source_count = header_valid ? tail_count : acc_count;

  // the packet's payload ends distance - 3 bytes into this cycle
  always_comb begin
    packet_end = (distance[8:3] == '0) && ({1'b0, distance[2:0]} <= {1'b0, count} + 4'd3);
    if (!packet_end) begin
      run = count;
    end else if (distance[2:0] <= 3'd3) begin
      run = '0;
    end else begin
      run = distance[2:0] - 3'd3;
    end
    if (!in_packet) begin
      run = '0;
    end
  end

  assign total = 3'(source_count) + run;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic [3:0] index;
      index = 4'(i) + 4'd3 - 4'(source_count);
      if (i < 3 && 2'(i) < source_count) begin
        combined[i] = source[i];
      end else if (index <= 4'd6) begin
        combined[i] = window[index[2:0]];
      end else begin
        combined[i] = '0;
      end
    end
  end

  assign push0 = in_packet && (total >= 3'd4 || (packet_end && total != '0));
  assign push1 = in_packet && packet_end && total > 3'd4;
  assign word0_last = packet_end && total <= 3'd4;
  assign word0_data = {combined[3], combined[2], combined[1], combined[0]};
  assign word1_data = {8'h00, combined[6], combined[5], combined[4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_pending <= 1'b0;
      acc_count <= '0;
    end else begin
      active <= in_packet && !packet_end;
      first_pending <= in_packet && !packet_end && fresh && !push0;
      if (packet_end || !in_packet) begin
        acc_count <= '0;
      end else if (total >= 3'd4) begin
        acc_count <= 2'(total - 3'd4);
      end else begin
        acc_count <= total[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      acc[i] <= (total >= 3'd4) ? combined[i+4] : combined[i];
    end
  end

  // word queue, entry 0 is the head
  assign queue_base = queue_count - 2'(word_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push0 && queue_base == 2'(i)) begin
        queue_data[i] <= word0_data;
        queue_first[i] <= fresh;
        queue_last[i] <= word0_last;
      end else if (push1 && queue_base + 2'd1 == 2'(i)) begin
        queue_data[i] <= word1_data;
        queue_first[i] <= 1'b0;
        queue_last[i] <= 1'b1;
      end else if (word_pop && i < QUEUE_DEPTH - 1) begin
        queue_data[i] <= queue_data[i+1];
        queue_first[i] <= queue_first[i+1];
        queue_last[i] <= queue_last[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_base + 2'(push0) + 2'(push1);
    end
  end

  assign word_valid = (queue_count != '0);
  assign word_first = queue_first[0];
  assign word_last = queue_last[0];
  assign word_data = queue_data[0];

  // hec error count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hec_errors <= '0;
    end else if (hec_fault_q && hec_errors != 16'hffff) begin
      hec_errors <= hec_errors + 16'd1;
    end
  end

endmodule
