module tx_read
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stop,

  input  logic        desc_valid,
  input  logic [2:0]  desc_slot,
  input  logic [7:0]  desc_length,
  output logic        desc_take,
  output logic        release_valid,
  output logic [2:0]  release_slot,

  input  logic        count_valid,
  input  logic        count_ahead,
  input  logic [10:0] count_hopid,
  input  logic        count_request,
  input  logic [7:0]  count_sent,
  output logic        count_take,

  input  logic        echo_valid,
  input  logic [2:0]  echo_hopid,
  input  logic [7:0]  echo_limit,
  output logic        echo_take,

  output logic        rd_en0,
  output logic        rd_en1,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [1:0]  word_bytes,
  output logic        busy
);

  localparam int DEPTH = 3;

  // count message header: hopid 0, pdf 0, length 4
  localparam logic [7:0] COUNT_LENGTH = 8'd4;
  localparam logic [31:0] COUNT_HEADER = {header_hec(8'd0, 8'd0, COUNT_LENGTH), COUNT_LENGTH, 16'd0};

  logic cur_valid_q;
  logic cur_count_q;
  logic [19:0] cur_fields_q;
  logic take_ready;
  logic echo_next;
  logic count_next;
  logic desc_next;
  logic message_next;
  logic start;
  logic [2:0] cur_slot_q;
  logic [7:0] entry_q;
  logic [5:0] index_q;
  logic [5:0] last_index_q;
  logic odd_q;
  logic [1:0] tail_bytes_q;
  logic [6:0] desc_words;
  logic at_last;
  logic issue;
  logic last_issue;
  logic [2:0] used_q;

  logic issue_upper;
  logic issue_second;
  logic [1:0] issue_bytes0;
  logic [1:0] issue_bytes1;
  logic [1:0] pipe_valid_q;
  logic [1:0] pipe_upper_q;
  logic [1:0] pipe_second_q;
  logic [1:0] pipe_bytes0_q [2];
  logic [1:0] pipe_bytes1_q [2];
  logic [1:0] pipe_count_q;
  logic [19:0] pipe_fields_q [2];
  logic [7:0] cur_echo_q;
  logic [7:0] pipe_echo_q [2];
  logic [31:0] count_payload;

  logic [63:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_second;
  logic [1:0] fifo_bytes0 [DEPTH];
  logic [1:0] fifo_bytes1 [DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic half_q;
  logic pop;

  // next packet between packets only, an echo first, a count message ahead of every descriptor younger than it
  // the choice is made from registers, so take_ready, the late term, meets it in one gate
  assign at_last = index_q == last_index_q;
  assign issue = cur_valid_q && (used_q != 3'(DEPTH));
  assign last_issue = issue && at_last;
  assign take_ready = !stop && (!cur_valid_q || last_issue);
  assign echo_next = echo_valid;
  assign count_next = !echo_valid && count_valid && (count_ahead || !desc_valid);
  assign desc_next = !echo_valid && desc_valid && !count_ahead;
  assign message_next = echo_next || count_next;
  assign start = (message_next || desc_next) && take_ready;
  assign echo_take = echo_next && take_ready;
  assign count_take = count_next && take_ready;
  assign desc_take = desc_next && take_ready;
  assign release_valid = last_issue && !cur_count_q;
  assign release_slot = cur_slot_q;

  // descriptor: payload words, last entry and whether it holds two words
  assign desc_words = (desc_length == 8'd0) ? 7'd64 : {1'b0, desc_length[7:2]} + {6'd0, |desc_length[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
    end else if (start) begin
      cur_valid_q <= 1'b1;
    end else if (last_issue) begin
      cur_valid_q <= 1'b0;
    end
  end

  // a count message or an echo is a single entry with its header and payload word
  always_ff @(posedge clk) begin
    if (start) begin
      cur_count_q <= message_next;
      cur_slot_q <= desc_slot;
      entry_q <= 8'(SLOT_ENTRIES) * {5'd0, desc_slot};
      index_q <= '0;
      last_index_q <= message_next ? 6'd0 : desc_words[6:1];
      odd_q <= message_next || desc_words[0];
      tail_bytes_q <= message_next ? 2'd0 : desc_length[1:0];
    end else if (issue) begin
      entry_q <= entry_q + 8'd1;
      index_q <= index_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (echo_take) begin
      cur_fields_q <= {8'd0, 1'b0, 8'd0, echo_hopid};
    end else if (count_take) begin
      cur_fields_q <= {count_sent, count_request, count_hopid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_echo_q <= '0;
    end else if (start) begin
      cur_echo_q <= echo_next ? echo_limit : 8'd0;
    end
  end

  // entry read, none for a count message
  assign rd_en0 = issue && !cur_count_q && !entry_q[7];
  assign rd_en1 = issue && !cur_count_q && entry_q[7];
  assign rd_addr = entry_q[6:0];

  // byte counts of the two words, 0 meaning 4
  assign issue_upper = entry_q[7];
  assign issue_second = !at_last || odd_q;
  assign issue_bytes0 = (at_last && !odd_q && index_q != 6'd0) ? tail_bytes_q : 2'd0;
  assign issue_bytes1 = at_last ? tail_bytes_q : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_upper_q <= {pipe_upper_q[0], issue_upper};
    pipe_second_q <= {pipe_second_q[0], issue_second};
    pipe_bytes0_q[0] <= issue_bytes0;
    pipe_bytes0_q[1] <= pipe_bytes0_q[0];
    pipe_bytes1_q[0] <= issue_bytes1;
    pipe_bytes1_q[1] <= pipe_bytes1_q[0];
    pipe_count_q <= {pipe_count_q[0], cur_count_q};
    pipe_fields_q[0] <= cur_fields_q;
    pipe_fields_q[1] <= pipe_fields_q[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_echo_q[0] <= '0;
      pipe_echo_q[1] <= '0;
    end else begin
      pipe_echo_q[0] <= cur_echo_q;
      pipe_echo_q[1] <= pipe_echo_q[0];
    end
  end

  // count payload: hopid in bits 10:0, request in bit 15, sent count in bits 23:16, an echoed limit in bits 31:24
  assign count_payload = {pipe_echo_q[1], pipe_fields_q[1][19:11], 4'd0, pipe_fields_q[1][10:0]};

  // prefetch queue, written with the macro's read data
  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic entry_clk;
    logic [63:0] data_q;
    logic second_q;
    logic [1:0] bytes0_q;
    logic [1:0] bytes1_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(pipe_valid_q[1] && write_ptr_q == 2'(i)),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (pipe_count_q[1]) begin
        data_q <= {count_payload, COUNT_HEADER};
      end else begin
        data_q <= pipe_upper_q[1] ? rd_data1 : rd_data0;
      end
      second_q <= pipe_second_q[1];
      bytes0_q <= pipe_bytes0_q[1];
      bytes1_q <= pipe_bytes1_q[1];
    end

    assign fifo_data[i] = data_q;
    assign fifo_second[i] = second_q;
    assign fifo_bytes0[i] = bytes0_q;
    assign fifo_bytes1[i] = bytes1_q;
  end

  // one word per cycle to the packer
  assign word_valid = count_q != 3'd0;
  assign word_data = half_q ? fifo_data[read_ptr_q][63:32] : fifo_data[read_ptr_q][31:0];
  assign word_bytes = half_q ? fifo_bytes1[read_ptr_q] : fifo_bytes0[read_ptr_q];
  assign pop = word_valid && (half_q || !fifo_second[read_ptr_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      used_q <= '0;
      half_q <= 1'b0;
    end else begin
      if (pipe_valid_q[1]) begin
        write_ptr_q <= (write_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, pipe_valid_q[1]} - {2'd0, pop};
      used_q <= used_q + {2'd0, issue} - {2'd0, pop};
      if (word_valid) begin
        half_q <= !pop;
      end
    end
  end

  assign busy = cur_valid_q || (used_q != 3'd0);

endmodule
