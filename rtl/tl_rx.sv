module tl_rx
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

  input  logic [31:0] ln_rx_data,
  input  logic [3:0]  ln_rx_bvalid,
  input  logic [1:0]  ln_rx_mark,

  output logic        ad_rx_valid,
  input  logic        ad_rx_ready,
  input  logic [PATHS-1:0] ad_rx_path_ready,
  output logic [31:0] ad_rx_data,
  output logic        ad_rx_last,
  output logic [1:0]  ad_rx_bytes,
  output logic [5:0]  ad_rx_adapter,
  output logic [10:0] ad_rx_hopid,
  output logic [3:0]  ad_rx_pdf,

  output logic        ln_cr_valid,
  output logic        ln_cr_sync,
  output logic [10:0] ln_cr_hopid,
  output logic [7:0]  ln_cr_limit,

  output logic        idle,
  output logic        locked,
  output logic        shares_over,
  output logic [15:0] hec_errors,
  output logic [15:0] drop_hop,
  output logic [15:0] drop_credit,
  output logic [15:0] drop_slot,
  output logic [15:0] packets
);

  logic [31:0] lane_data;
  logic [3:0]  lane_bvalid;

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic        word_pop;
  logic        header_valid;
  logic [23:0] header;
  logic        hunt_request;
  logic [10:0] hunt_value;

  logic        decision_valid;
  logic        decision_accept;
  logic        decision_count;
  logic [8:0]  decision_base;
  logic [3:0]  decision_slot;
  logic [31:0] decision_record;
  logic        decision_pop;
  logic        arrival_push;
  logic [3:0]  arrival_slot;
  logic [PATH_W-1:0] arrival_path;
  logic [5:0]  arrival_last_word;
  logic [1:0]  arrival_bytes;
  logic        event_accept;
  logic        event_drop;
  logic        event_count;
  logic [7:0]  event_base;
  logic        event_sync;
  logic [PATH_W-1:0] event_path;
  logic [PATHS*4-1:0] outstanding;
  logic [PATHS-1:0] counted;
  logic        count_valid;
  logic [10:0] count_hopid;
  logic        count_request;
  logic [7:0]  count_sent;

  logic [3:0]  wr_en;
  logic [6:0]  wr_addr;
  logic [1:0]  wr_half;
  logic [63:0] wr_data;
  logic [3:0]  write_slot;
  logic [6:0]  write_count;
  logic        finish_valid;
  logic [3:0]  finish_slot;

  logic [3:0]  rd_en;
  logic [6:0]  rd_addr;
  logic [255:0] rd_data;
  logic        free_valid;
  logic [3:0]  free_slot;
  logic [PATH_W-1:0] free_path;

  // r1, lane deskew
  rx_deskew u_deskew (
    .clk(clk),
    .rst_n(rst_n),
    .ln_rx_data(ln_rx_data),
    .ln_rx_bvalid(ln_rx_bvalid),
    .ln_rx_mark(ln_rx_mark),
    .data(lane_data),
    .bvalid(lane_bvalid)
  );

  // r2, framing and realignment
  rx_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .stop(stop),
    .lane_data(lane_data),
    .lane_bvalid(lane_bvalid),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_data(word_data),
    .word_pop(word_pop),
    .header_valid(header_valid),
    .header(header),
    .hunt_request(hunt_request),
    .hunt_value(hunt_value),
    .locked(locked),
    .hec_errors(hec_errors)
  );

  // r3, path lookup and drops
  rx_header u_header (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .path_table(path_table),
    .outstanding(outstanding),
    .counted(counted),
    .header_valid(header_valid),
    .header(header),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .decision_count(decision_count),
    .decision_base(decision_base),
    .decision_slot(decision_slot),
    .decision_record(decision_record),
    .decision_pop(decision_pop),
    .arrival_push(arrival_push),
    .arrival_slot(arrival_slot),
    .arrival_path(arrival_path),
    .arrival_last_word(arrival_last_word),
    .arrival_bytes(arrival_bytes),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .count_valid(count_valid),
    .count_hopid(count_hopid),
    .count_request(count_request),
    .count_sent(count_sent),
    .event_accept(event_accept),
    .event_drop(event_drop),
    .event_count(event_count),
    .event_base(event_base),
    .event_sync(event_sync),
    .event_path(event_path),
    .drop_hop(drop_hop),
    .drop_credit(drop_credit),
    .drop_slot(drop_slot),
    .packets(packets)
  );

  // r4, buffer write
  rx_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_data(word_data),
    .word_pop(word_pop),
    .decision_valid(decision_valid),
    .decision_accept(decision_accept),
    .decision_count(decision_count),
    .decision_base(decision_base),
    .decision_slot(decision_slot),
    .decision_record(decision_record),
    .decision_pop(decision_pop),
    .count_valid(count_valid),
    .count_hopid(count_hopid),
    .count_request(count_request),
    .count_sent(count_sent),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_half(wr_half),
    .wr_data(wr_data),
    .write_slot(write_slot),
    .write_count(write_count),
    .finish_valid(finish_valid),
    .finish_slot(finish_slot)
  );

  // receive buffer, 15 slots of 33 entries over four macros
  for (genvar m = 0; m < 4; m++) begin : g_buffer
    ram_1r1w_128x64 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .wr_en(wr_en[m]),
      .wr_addr(wr_addr),
      .wr_half(wr_half),
      .wr_data(wr_data),
      .rd_en(rd_en[m]),
      .rd_addr(rd_addr),
      .rd_data(rd_data[m*64 +: 64])
    );
  end

  // r5, delivery to the adapters
  rx_deliver u_deliver (
    .clk(clk),
    .rst_n(rst_n),
    .arrival_push(arrival_push),
    .arrival_slot(arrival_slot),
    .arrival_path(arrival_path),
    .arrival_last_word(arrival_last_word),
    .arrival_bytes(arrival_bytes),
    .write_slot(write_slot),
    .write_count(write_count),
    .finish_valid(finish_valid),
    .finish_slot(finish_slot),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .ad_rx_valid(ad_rx_valid),
    .ad_rx_ready(ad_rx_ready),
    .ad_rx_path_ready(ad_rx_path_ready),
    .ad_rx_data(ad_rx_data),
    .ad_rx_last(ad_rx_last),
    .ad_rx_bytes(ad_rx_bytes),
    .ad_rx_adapter(ad_rx_adapter),
    .ad_rx_hopid(ad_rx_hopid),
    .ad_rx_pdf(ad_rx_pdf),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .free_path(free_path)
  );

  // r6, credit returns
  rx_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .enable(enable),
    .stop(stop),
    .path_table(path_table),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .event_accept(event_accept),
    .event_drop(event_drop),
    .event_count(event_count),
    .event_base(event_base),
    .event_sync(event_sync),
    .event_path(event_path),
    .free_valid(free_valid),
    .free_path(free_path),
    .hunt_request(hunt_request),
    .hunt_value(hunt_value),
    .outstanding(outstanding),
    .counted(counted),
    .ln_cr_valid(ln_cr_valid),
    .ln_cr_sync(ln_cr_sync),
    .ln_cr_hopid(ln_cr_hopid),
    .ln_cr_limit(ln_cr_limit),
    .idle(idle),
    .shares_over(shares_over)
  );

endmodule
