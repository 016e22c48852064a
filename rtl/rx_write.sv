module rx_write
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [31:0] word_data,
  output logic        word_pop,

  input  logic        decision_valid,
  input  logic        decision_accept,
  input  logic        decision_count,
  input  logic [8:0]  decision_base,
  input  logic [3:0]  decision_slot,
  input  logic [31:0] decision_record,
  output logic        decision_pop,

  // count message payload, never written
  output logic        count_valid,
  output logic [10:0] count_hopid,
  output logic        count_request,
  output logic [7:0]  count_sent,

  // buffer write, one wrapper per quarter of the entries
  output logic [3:0]  wr_en,
  output logic [6:0]  wr_addr,
  output logic [1:0]  wr_half,
  output logic [63:0] wr_data,

  // progress of the packet being written, and the slot whose last word is written in this cycle
  output logic [3:0]  write_slot,
  output logic [6:0]  write_count,
  output logic        finish_valid,
  output logic [3:0]  finish_slot
);

  logic go;
  logic accept;
  logic write;
  logic [8:0] entry;
  logic packet_accept;
  logic [8:0] next_entry;
  logic next_half;

  assign go = word_valid && (!word_first || decision_valid);
  assign word_pop = go;
  assign decision_pop = go && word_first;
  assign count_valid = go && word_first && decision_count;
  assign count_hopid = word_data[10:0];
  assign count_request = word_data[15];
  assign count_sent = word_data[23:16];

  assign accept = word_first ? decision_accept : packet_accept;
  assign write = go && accept;
  assign entry = word_first ? decision_base : next_entry;

  // header beside payload word 0 in entry 0, later words as half-entries
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wr_en[m] = write && (entry[8:7] == 2'(m));
    end
  end

  assign wr_addr = entry[6:0];
  assign wr_half = word_first ? 2'b11 : (next_half ? 2'b10 : 2'b01);
  assign wr_data = {word_data, word_first ? decision_record : word_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_accept <= 1'b0;
    end else if (go) begin
      packet_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      if (word_first || next_half) begin
        next_entry <= entry + 9'd1;
        next_half <= 1'b0;
      end else begin
        next_half <= 1'b1;
      end
    end
  end

  // the count is 0 again once the last word is written, so a slot taken again does not inherit it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_count <= '0;
    end else if (write) begin
      if (word_first) begin
        write_slot <= decision_slot;
      end
      if (word_last) begin
        write_count <= '0;
      end else begin
        write_count <= write_count + 7'd1;
      end
    end
  end

  assign finish_valid = write && word_last;
  assign finish_slot = word_first ? decision_slot : write_slot;

endmodule
