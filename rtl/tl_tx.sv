module tl_tx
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
  input  logic [PATHS-1:0] hopid_taken,
  output logic        clear_done,

  input  logic        ad_tx_valid,
  output logic        ad_tx_ready,
  input  logic [31:0] ad_tx_data,
  input  logic        ad_tx_last,
  input  logic [1:0]  ad_tx_bytes,
  input  logic [5:0]  ad_tx_path,
  input  logic [3:0]  ad_tx_pdf,
  output logic [PATHS-1:0] ad_tx_path_ready,

  output logic [31:0] ln_tx_data,
  output logic [3:0]  ln_tx_bvalid,

  input  logic        ln_cg_valid,
  input  logic        ln_cg_sync,
  input  logic [10:0] ln_cg_hopid,
  input  logic [7:0]  ln_cg_limit,

  output logic        idle,
  output logic [15:0] drop_invalid,
  output logic [15:0] drop_clear,
  output logic [15:0] packets
);

  logic [TX_SLOTS-1:0] free_slots;
  logic alloc_valid;
  logic [2:0] alloc_slot;
  logic [PATH_W-1:0] alloc_path;
  logic queue_valid;
  logic [2:0] queue_slot;
  logic [PATH_W-1:0] queue_path;
  logic [7:0] queue_length;
  logic drop_valid;
  logic [2:0] drop_slot;
  logic [PATH_W-1:0] drop_path;
  logic release_valid;
  logic [2:0] release_slot;

  logic wr_en;
  logic [7:0] wr_entry;
  logic [1:0] wr_half;
  logic [63:0] wr_data;
  logic rd_en0;
  logic rd_en1;
  logic [6:0] rd_addr;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;

  logic [PATHS-1:0] credit_ok;
  logic pick_credit_ok;
  logic pick_valid;
  logic [PATHS-1:0] pick_path;
  logic [PATHS-1:0] clear_path;
  logic [2:0] clear_dropped;
  logic [PATHS-1:0] synced;
  logic [PATHS*8-1:0] sent;
  logic [PATHS-1:0] room_next;
  logic [PATHS-1:0] room_more_next;

  logic count_valid;
  logic count_ahead;
  logic [10:0] count_hopid;
  logic count_request;
  logic [7:0] count_sent;
  logic count_take;
  logic request_valid;
  logic [2:0] request_hopid;
  logic [7:0] request_limit;
  logic echo_valid;
  logic [2:0] echo_hopid;
  logic [7:0] echo_limit;
  logic echo_take;

  logic desc_valid;
  logic [2:0] desc_slot;
  logic [7:0] desc_length;
  logic desc_take;

  logic word_valid;
  logic [31:0] word_data;
  logic [1:0] word_bytes;
  logic read_busy;
  logic [31:0] stream_data;
  logic [2:0] stream_count;
  logic packer_busy;

  // T1, T2
  tx_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .enable(enable),
    .stop(stop),
    .path_table(path_table),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .ad_tx_valid(ad_tx_valid),
    .ad_tx_ready(ad_tx_ready),
    .ad_tx_data(ad_tx_data),
    .ad_tx_last(ad_tx_last),
    .ad_tx_bytes(ad_tx_bytes),
    .ad_tx_path(ad_tx_path),
    .ad_tx_pdf(ad_tx_pdf),
    .ad_tx_path_ready(ad_tx_path_ready),
    .room_next(room_next),
    .room_more_next(room_more_next),
    .free_slots(free_slots),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_path(alloc_path),
    .queue_valid(queue_valid),
    .queue_slot(queue_slot),
    .queue_path(queue_path),
    .queue_length(queue_length),
    .drop_valid(drop_valid),
    .drop_slot(drop_slot),
    .drop_path(drop_path),
    .wr_en(wr_en),
    .wr_entry(wr_entry),
    .wr_half(wr_half),
    .wr_data(wr_data),
    .drop_invalid(drop_invalid)
  );

  // buffer, entries 0 to 127 in the first macro
  ram_1r1w_128x64 u_buffer0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .wr_en(wr_en && !wr_entry[7]),
    .wr_addr(wr_entry[6:0]),
    .wr_half(wr_half),
    .wr_data(wr_data),
    .rd_en(rd_en0),
    .rd_addr(rd_addr),
    .rd_data(rd_data0)
  );

  ram_1r1w_128x64 u_buffer1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .wr_en(wr_en && wr_entry[7]),
    .wr_addr(wr_entry[6:0]),
    .wr_half(wr_half),
    .wr_data(wr_data),
    .rd_en(rd_en1),
    .rd_addr(rd_addr),
    .rd_data(rd_data1)
  );

  // credits
  tx_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .enable(enable),
    .path_table(path_table),
    .hopid_taken(hopid_taken),
    .ln_cg_valid(ln_cg_valid),
    .ln_cg_sync(ln_cg_sync),
    .ln_cg_hopid(ln_cg_hopid),
    .ln_cg_limit(ln_cg_limit),
    .pick_valid(pick_valid),
    .pick_path(pick_path),
    .clear_path(clear_path),
    .clear_dropped(clear_dropped),
    .admit_valid(alloc_valid),
    .admit_path(alloc_path),
    .drop_valid(drop_valid),
    .drop_path(drop_path),
    .credit_ok(credit_ok),
    .pick_credit_ok(pick_credit_ok),
    .synced(synced),
    .sent(sent),
    .room_next(room_next),
    .room_more_next(room_more_next),
    .request_valid(request_valid),
    .request_hopid(request_hopid),
    .request_limit(request_limit)
  );

  // T3, T4
  tx_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .stop(stop),
    .path_table(path_table),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .queue_valid(queue_valid),
    .queue_slot(queue_slot),
    .queue_path(queue_path),
    .queue_length(queue_length),
    .drop_valid(drop_valid),
    .drop_slot(drop_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .free_slots(free_slots),
    .credit_ok(credit_ok),
    .pick_credit_ok(pick_credit_ok),
    .pick_valid(pick_valid),
    .pick_path(pick_path),
    .clear_path(clear_path),
    .clear_dropped(clear_dropped),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .clear_done(clear_done),
    .desc_valid(desc_valid),
    .desc_slot(desc_slot),
    .desc_length(desc_length),
    .desc_take(desc_take),
    .drop_clear(drop_clear),
    .packets(packets)
  );

  // count messages
  tx_count u_count (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .stop(stop),
    .path_table(path_table),
    .synced(synced),
    .sent(sent),
    .credit_ok(credit_ok),
    .desc_valid(desc_valid),
    .desc_take(desc_take),
    .count_valid(count_valid),
    .count_ahead(count_ahead),
    .count_hopid(count_hopid),
    .count_request(count_request),
    .count_sent(count_sent),
    .count_take(count_take),
    .request_valid(request_valid),
    .request_hopid(request_hopid),
    .request_limit(request_limit),
    .echo_valid(echo_valid),
    .echo_hopid(echo_hopid),
    .echo_limit(echo_limit),
    .echo_take(echo_take)
  );

  // T5 to T7
  tx_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .stop(stop),
    .desc_valid(desc_valid),
    .desc_slot(desc_slot),
    .desc_length(desc_length),
    .desc_take(desc_take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .count_valid(count_valid),
    .count_ahead(count_ahead),
    .count_hopid(count_hopid),
    .count_request(count_request),
    .count_sent(count_sent),
    .count_take(count_take),
    .echo_valid(echo_valid),
    .echo_hopid(echo_hopid),
    .echo_limit(echo_limit),
    .echo_take(echo_take),
    .rd_en0(rd_en0),
    .rd_en1(rd_en1),
    .rd_addr(rd_addr),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bytes(word_bytes),
    .busy(read_busy)
  );

  // T8
  tx_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bytes(word_bytes),
    .stream_data(stream_data),
    .stream_count(stream_count),
    .busy(packer_busy)
  );

  // T9
  tx_lanes u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .stream_data(stream_data),
    .stream_count(stream_count),
    .ln_tx_data(ln_tx_data),
    .ln_tx_bvalid(ln_tx_bvalid)
  );

  // idle once nothing is read, packed or on the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !read_busy && !packer_busy && !word_valid;
    end
  end

endmodule
