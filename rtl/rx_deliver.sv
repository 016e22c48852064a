module rx_deliver
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // packets accepted at r3
  input  logic        arrival_push,
  input  logic [3:0]  arrival_slot,
  input  logic [PATH_W-1:0] arrival_path,
  input  logic [5:0]  arrival_last_word,
  input  logic [1:0]  arrival_bytes,

  // progress of the packet being written
  input  logic [3:0]  write_slot,
  input  logic [6:0]  write_count,
  input  logic        finish_valid,
  input  logic [3:0]  finish_slot,

  // buffer read
  output logic [3:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [255:0] rd_data,

  output logic        ad_rx_valid,
  input  logic        ad_rx_ready,
  input  logic [PATHS-1:0] ad_rx_path_ready,
  output logic [31:0] ad_rx_data,
  output logic        ad_rx_last,
  output logic [1:0]  ad_rx_bytes,
  output logic [5:0]  ad_rx_adapter,
  output logic [10:0] ad_rx_hopid,
  output logic [3:0]  ad_rx_pdf,

  // slot freed after its last word left
  output logic        free_valid,
  output logic [3:0]  free_slot,
  output logic [PATH_W-1:0] free_path
);

  // reads in flight plus words held must fit the output queue and register
  localparam int CREDITS = 5;
  localparam int QUEUE_DEPTH = CREDITS - 1;
  localparam int SIDE_W = 21;
  localparam int PAIRS = RX_SLOTS * (RX_SLOTS - 1) / 2;

  logic [PATHS-1:0] path_ready_q;
  logic [RX_SLOTS-1:0] waiting_q;
  logic [RX_SLOTS-1:0] finished_q;
  logic [PATH_W-1:0] slot_path_q [RX_SLOTS];
  logic [5:0] slot_last_word_q [RX_SLOTS];
  logic [1:0] slot_bytes_q [RX_SLOTS];
  logic [PAIRS-1:0] order_q;
  logic [RX_SLOTS-1:0] ahead [RX_SLOTS];
  logic arrival_ready;
  logic [RX_SLOTS-1:0] slot_ready;
  logic [RX_SLOTS-1:0] candidate_q;
  logic [RX_SLOTS-1:0] candidate;
  logic [RX_SLOTS-1:0] oldest;
  logic [3:0] oldest_slot;
  logic choice_valid_q;
  logic [RX_SLOTS-1:0] choice_q;
  logic [3:0] choice_slot_q;

  logic loaded;
  logic [3:0] read_slot;
  logic [8:0] read_entry;
  logic read_half;
  logic [5:0] read_word;
  logic [5:0] read_last_word;
  logic [1:0] read_bytes;
  logic read_finished;
  logic written;
  logic issue;
  logic final_word;
  logic load;
  logic [2:0] outstanding;

  logic [1:0] stage_macro [2];
  logic stage_valid [2];
  logic stage_half [2];
  logic stage_first [2];
  logic stage_last [2];
  logic [1:0] stage_bytes [2];
  logic [3:0] stage_slot [2];

  logic [63:0] macro_data;
  logic data_valid;
  logic [31:0] data_word;
  logic [SIDE_W-1:0] data_side;
  logic data_first;
  logic data_last;
  logic [1:0] data_bytes;
  logic [3:0] data_slot;

  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [SIDE_W-1:0] queue_side [QUEUE_DEPTH];
  logic queue_first [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [1:0] queue_bytes [QUEUE_DEPTH];
  logic [3:0] queue_slot [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [31:0] head_word;
  logic [SIDE_W-1:0] head_side;
  logic head_first;
  logic head_last;
  logic [1:0] head_bytes;
  logic [3:0] head_slot;
  logic next_valid;
  logic [31:0] next_word;
  logic [SIDE_W-1:0] next_side;
  logic next_first;
  logic next_last;
  logic [1:0] next_bytes;
  logic [3:0] next_slot;
  logic [3:0] out_slot;

  logic transfer;
  logic out_free;
  logic take_queue;
  logic take_data;
  logic to_queue;

  function automatic logic [8:0] slot_base(input logic [3:0] index);
    return 9'(index) * 9'(SLOT_ENTRIES);
  endfunction

  // pair index of slots s and j, j below s
  function automatic int pair(input int s, input int j);
    return s * (s - 1) / 2 + j;
  endfunction

  // path bits from the adapter, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_ready_q <= '0;
    end else begin
      path_ready_q <= ad_rx_path_ready;
    end
  end

  // slot table, written at the accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        slot_path_q[s] <= '0;
        slot_last_word_q[s] <= '0;
        slot_bytes_q[s] <= '0;
      end
    end else if (arrival_push) begin
      slot_path_q[arrival_slot] <= arrival_path;
      slot_last_word_q[arrival_slot] <= arrival_last_word;
      slot_bytes_q[arrival_slot] <= arrival_bytes;
    end
  end

  // waiting from the accept until the packet is chosen, finished once its last word is written until the slot is freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      finished_q <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (arrival_push && arrival_slot == 4'(s)) begin
          waiting_q[s] <= 1'b1;
        end else if (load && choice_q[s]) begin
          waiting_q[s] <= 1'b0;
        end
        if (finish_valid && finish_slot == 4'(s)) begin
          finished_q[s] <= 1'b1;
        end else if (free_valid && free_slot == 4'(s)) begin
          finished_q[s] <= 1'b0;
        end
      end
    end
  end

  // arrival order, one bit per pair of slots: 1 when the lower slot's packet came first
  // an accepted packet is younger than every other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q <= '0;
    end else if (arrival_push) begin
      for (int s = 1; s < RX_SLOTS; s++) begin
        for (int j = 0; j < s; j++) begin
          if (arrival_slot == 4'(s)) begin
            order_q[pair(s, j)] <= 1'b1;
          end else if (arrival_slot == 4'(j)) begin
            order_q[pair(s, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < RX_SLOTS; s++) begin
      ahead[s][s] = 1'b0;
      for (int j = 0; j < s; j++) begin
        ahead[j][s] = order_q[pair(s, j)];
        ahead[s][j] = !order_q[pair(s, j)];
      end
    end
  end

  // choice, first stage: waiting packets whose path bit is 1, the accept of this cycle included
  always_comb begin
    arrival_ready = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (arrival_path == PATH_W'(p)) begin
        arrival_ready = path_ready_q[p];
      end
    end
    for (int s = 0; s < RX_SLOTS; s++) begin
      slot_ready[s] = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        if (slot_path_q[s] == PATH_W'(p)) begin
          slot_ready[s] = path_ready_q[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      for (int s = 0; s < RX_SLOTS; s++) begin
        if (arrival_push && arrival_slot == 4'(s)) begin
          candidate_q[s] <= arrival_ready;
        end else begin
          candidate_q[s] <= waiting_q[s] && !(load && choice_q[s]) && slot_ready[s];
        end
      end
    end
  end

  // second stage: the oldest candidate, leaving out the one loaded in this cycle
  assign candidate = candidate_q & ~({RX_SLOTS{load}} & choice_q);

  always_comb begin
    for (int s = 0; s < RX_SLOTS; s++) begin
      oldest[s] = candidate[s];
      for (int j = 0; j < RX_SLOTS; j++) begin
        if (candidate[j] && ahead[j][s]) begin
          oldest[s] = 1'b0;
        end
      end
    end
    oldest_slot = '0;
    for (int s = 0; s < RX_SLOTS; s++) begin
      if (oldest[s]) begin
        oldest_slot = oldest_slot | 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid_q <= 1'b0;
      choice_q <= '0;
      choice_slot_q <= '0;
    end else begin
      choice_valid_q <= |candidate;
      choice_q <= oldest;
      choice_slot_q <= oldest_slot;
    end
  end

  // read issue, cut-through behind the writer
  // a word in half 0 waits until the next word is written too, because a read
  // on the edge that writes the other half of the same entry returns unknown data
  assign read_finished = finished_q[read_slot];
  assign written = read_finished
                || (read_slot == write_slot && (!read_half && !final_word ? ({1'b0, read_word} + 7'd1 < write_count) : ({1'b0, read_word} < write_count)));
  assign issue = loaded && written && (outstanding < 3'(CREDITS));
  assign final_word = (read_word == read_last_word);
  assign load = (!loaded || (issue && final_word)) && choice_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      if (load) begin
        loaded <= 1'b1;
      end else if (issue && final_word) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (load) begin
      read_slot <= choice_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_entry <= slot_base(choice_slot_q);
      read_half <= 1'b1;
      read_word <= '0;
      read_last_word <= slot_last_word_q[choice_slot_q];
      read_bytes <= slot_bytes_q[choice_slot_q];
    end else if (issue) begin
      read_word <= read_word + 6'd1;
      if (read_half) begin
        read_entry <= read_entry + 9'd1;
        read_half <= 1'b0;
      end else begin
        read_half <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rd_en[m] = issue && (read_entry[8:7] == 2'(m));
    end
  end

  assign rd_addr = read_entry[6:0];

  // read pipeline, data leaves the macro two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      stage_valid[1] <= stage_valid[0];
      data_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_macro[0] <= read_entry[8:7];
    stage_half[0] <= read_half;
    stage_first[0] <= (read_word == '0);
    stage_last[0] <= final_word;
    stage_bytes[0] <= read_bytes;
    stage_macro[1] <= stage_macro[0];
    stage_half[1] <= stage_half[0];
    stage_first[1] <= stage_first[0];
    stage_last[1] <= stage_last[0];
    stage_bytes[1] <= stage_bytes[0];
  end

  // slot of each word, for its release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_slot[0] <= '0;
      stage_slot[1] <= '0;
      data_slot <= '0;
    end else begin
      stage_slot[0] <= read_slot;
      stage_slot[1] <= stage_slot[0];
      if (stage_valid[1]) begin
        data_slot <= stage_slot[1];
      end
    end
  end

  // read data register
  assign macro_data = rd_data[stage_macro[1]*64 +: 64];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      data_word <= stage_half[1] ? macro_data[63:32] : macro_data[31:0];
      data_side <= {macro_data[31:28], macro_data[26:16], macro_data[5:0]};
      data_first <= stage_first[1];
      data_last <= stage_last[1];
      data_bytes <= stage_bytes[1];
    end
  end

  // output queue and register
  // the queue is written at its tail on every read word and the tail moves
  // only when the word stays, so ready steers just the pointers and the
  // output register
  assign transfer = ad_rx_valid && ad_rx_ready;
  assign out_free = !ad_rx_valid || ad_rx_ready;
  assign take_queue = out_free && (queue_count != '0);
  assign take_data = out_free && (queue_count == '0) && data_valid;
  assign to_queue = data_valid && !take_data;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue_word[queue_tail] <= data_word;
      queue_side[queue_tail] <= data_side;
      queue_first[queue_tail] <= data_first;
      queue_last[queue_tail] <= data_last;
      queue_bytes[queue_tail] <= data_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_slot[i] <= '0;
      end
    end else if (data_valid) begin
      queue_slot[queue_tail] <= data_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      ad_rx_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      queue_count <= queue_count + 3'(to_queue) - 3'(take_queue);
      if (take_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      if (to_queue) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (out_free) begin
        ad_rx_valid <= take_queue || take_data;
      end
      outstanding <= outstanding + 3'(issue) - 3'(transfer);
    end
  end

  assign head_word = queue_word[queue_head];
  assign head_side = queue_side[queue_head];
  assign head_first = queue_first[queue_head];
  assign head_last = queue_last[queue_head];
  assign head_bytes = queue_bytes[queue_head];
  assign head_slot = queue_slot[queue_head];

  // the next word is chosen without ready, which then only enables the load, to keep the adapter's ready pin
  // to the output register short
  assign next_valid = (queue_count != '0) || data_valid;
  assign next_word = (queue_count != '0) ? head_word : data_word;
  assign next_side = (queue_count != '0) ? head_side : data_side;
  assign next_first = (queue_count != '0) ? head_first : data_first;
  assign next_last = (queue_count != '0) ? head_last : data_last;
  assign next_bytes = (queue_count != '0) ? head_bytes : data_bytes;
  assign next_slot = (queue_count != '0) ? head_slot : data_slot;

  always_ff @(posedge clk) begin
    if (out_free && next_valid) begin
      ad_rx_data <= next_word;
      ad_rx_last <= next_last;
      ad_rx_bytes <= next_bytes;
      if (next_first) begin
        {ad_rx_pdf, ad_rx_hopid, ad_rx_adapter} <= next_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_slot <= '0;
    end else if (out_free && next_valid) begin
      out_slot <= next_slot;
    end
  end

  // slot release after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= transfer && ad_rx_last;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && ad_rx_last) begin
      free_slot <= out_slot;
      free_path <= slot_path_q[out_slot];
    end
  end

endmodule
