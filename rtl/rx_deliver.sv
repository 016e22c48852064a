module rx_deliver
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // accepted packets, in arrival order
  input  logic        arrival_write,
  input  logic        arrival_push,
  input  logic [3:0]  arrival_slot,
  input  logic [PATH_W-1:0] arrival_path,
  input  logic [5:0]  arrival_last_word,
  input  logic [1:0]  arrival_bytes,

  // progress of the packet being written
  input  logic [3:0]  write_index,
  input  logic [6:0]  write_count,

  // buffer read
  output logic [3:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [255:0] rd_data,

  output logic        ad_rx_valid,
  input  logic        ad_rx_ready,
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

  logic [3:0] arrival_slots [16];
  logic [PATH_W-1:0] arrival_paths [16];
  logic [5:0] arrival_last_words [16];
  logic [1:0] arrival_byte_counts [16];
  logic [3:0] tail;
  logic [3:0] issue_ptr;
  logic [3:0] done_ptr;

  logic loaded;
  logic [8:0] read_entry;
  logic read_half;
  logic [5:0] read_word;
  logic [5:0] read_last_word;
  logic [1:0] read_bytes;
  logic written;
  logic issue;
  logic final_word;
  logic [3:0] next_ptr;
  logic [3:0] load_index;
  logic load;
  logic [2:0] outstanding;

  logic [1:0] stage_macro [2];
  logic stage_valid [2];
  logic stage_half [2];
  logic stage_first [2];
  logic stage_last [2];
  logic [1:0] stage_bytes [2];

  logic [63:0] macro_data;
  logic data_valid;
  logic [31:0] data_word;
  logic [SIDE_W-1:0] data_side;
  logic data_first;
  logic data_last;
  logic [1:0] data_bytes;

  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [SIDE_W-1:0] queue_side [QUEUE_DEPTH];
  logic queue_first [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [1:0] queue_bytes [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [31:0] head_word;
  logic [SIDE_W-1:0] head_side;
  logic head_first;
  logic head_last;
  logic [1:0] head_bytes;
  logic next_valid;
  logic [31:0] next_word;
  logic [SIDE_W-1:0] next_side;
  logic next_first;
  logic next_last;
  logic [1:0] next_bytes;

  logic transfer;
  logic out_free;
  logic take_queue;
  logic take_data;
  logic to_queue;

  function automatic logic [8:0] slot_base(input logic [3:0] index);
    return 9'(index) * 9'(SLOT_ENTRIES);
  endfunction

  // arrival order
  always_ff @(posedge clk) begin
    if (arrival_write) begin
      arrival_slots[tail] <= arrival_slot;
      arrival_paths[tail] <= arrival_path;
      arrival_last_words[tail] <= arrival_last_word;
      arrival_byte_counts[tail] <= arrival_bytes;
    end
  end

  // read issue, cut-through behind the writer
  // a word in half 0 waits until the next word is written too, because a read
  // on the edge that writes the other half of the same entry returns unknown data
  assign written = (issue_ptr != write_index)
                || (!read_half && !final_word ? ({1'b0, read_word} + 7'd1 < write_count) : ({1'b0, read_word} < write_count));
  assign issue = loaded && written && (outstanding < 3'(CREDITS));
  assign final_word = (read_word == read_last_word);
  assign next_ptr = issue_ptr + 4'd1;
  assign load_index = loaded ? next_ptr : issue_ptr;
  assign load = (!loaded || (issue && final_word)) && (load_index != tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue_ptr <= '0;
      loaded <= 1'b0;
    end else begin
      if (arrival_push) begin
        tail <= tail + 4'd1;
      end
      if (issue && final_word) begin
        issue_ptr <= next_ptr;
      end
      if (load) begin
        loaded <= 1'b1;
      end else if (issue && final_word) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_entry <= slot_base(arrival_slots[load_index]);
      read_half <= 1'b1;
      read_word <= '0;
      read_last_word <= arrival_last_words[load_index];
      read_bytes <= arrival_byte_counts[load_index];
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

  // the next word is chosen without ready, which then only enables the load, to keep the adapter's ready pin
  // to the output register short
  assign next_valid = (queue_count != '0) || data_valid;
  assign next_word = (queue_count != '0) ? head_word : data_word;
  assign next_side = (queue_count != '0) ? head_side : data_side;
  assign next_first = (queue_count != '0) ? head_first : data_first;
  assign next_last = (queue_count != '0) ? head_last : data_last;
  assign next_bytes = (queue_count != '0) ? head_bytes : data_bytes;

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

  // slot release after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_ptr <= '0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= transfer && ad_rx_last;
      if (transfer && ad_rx_last) begin
        done_ptr <= done_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && ad_rx_last) begin
      free_slot <= arrival_slots[done_ptr];
      free_path <= arrival_paths[done_ptr];
    end
  end

endmodule
