module tl_port
  import tl_pkg::*;
(
  input  logic        clk_tl,
  input  logic        rst_tl_n,
  input  logic        sw_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // lanes, receive
  input  logic [31:0] ln_rx_data,
  input  logic [3:0]  ln_rx_bvalid,
  input  logic [1:0]  ln_rx_mark,

  // credit grants from the partner
  input  logic        ln_cg_valid,
  input  logic        ln_cg_sync,
  input  logic [10:0] ln_cg_hopid,
  input  logic [7:0]  ln_cg_limit,

  // lanes, transmit
  output logic [31:0] ln_tx_data,
  output logic [3:0]  ln_tx_bvalid,

  // credit returns to the partner
  output logic        ln_cr_valid,
  output logic        ln_cr_sync,
  output logic [10:0] ln_cr_hopid,
  output logic [7:0]  ln_cr_limit,

  // adapters, transmit
  input  logic        ad_tx_valid,
  output logic        ad_tx_ready,
  input  logic [31:0] ad_tx_data,
  input  logic        ad_tx_last,
  input  logic [1:0]  ad_tx_bytes,
  input  logic [5:0]  ad_tx_path,
  input  logic [3:0]  ad_tx_pdf,
  output logic [PATHS-1:0] ad_tx_path_ready,

  // adapters, receive
  output logic        ad_rx_valid,
  input  logic        ad_rx_ready,
  input  logic [PATHS-1:0] ad_rx_path_ready,
  output logic [31:0] ad_rx_data,
  output logic        ad_rx_last,
  output logic [1:0]  ad_rx_bytes,
  output logic [5:0]  ad_rx_adapter,
  output logic [10:0] ad_rx_hopid,
  output logic [3:0]  ad_rx_pdf,

  // path copy handshake
  input  logic        cp_req,
  input  logic [5:0]  cp_index,
  input  logic [28:0] cp_data,
  output logic        cp_ack,
  output logic        fill_req,
  input  logic        fill_ack,

  // status read handshake
  input  logic        st_req,
  input  logic [3:0]  st_index,
  output logic        st_ack,
  output logic [15:0] st_data,

  // power controller
  input  logic        pw_stop,
  output logic        pw_idle
);

  logic rst_n;
  logic stop;
  logic filled;
  logic [PATHS*ENTRY_W-1:0] path_table;
  logic clear_valid;
  logic [PATH_W-1:0] clear_index;
  logic tx_clear_done;
  logic [PATHS-1:0] hopid_taken;
  logic tx_idle;
  logic rx_idle;
  logic rx_locked;
  logic shares_over;
  logic [15:0] tx_drop_invalid;
  logic [15:0] tx_drop_clear;
  logic [15:0] tx_packets;
  logic [15:0] rx_hec_errors;
  logic [15:0] rx_drop_hop;
  logic [15:0] rx_drop_credit;
  logic [15:0] rx_drop_slot;
  logic [15:0] rx_packets;

  // reset and stop
  reset_sync u_reset_sync (
    .clk(clk_tl),
    .rst_in_n(rst_tl_n & sw_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  sync_2ff u_stop_sync (
    .clk(clk_tl),
    .rst_n(rst_n),
    .d(pw_stop),
    .q(stop)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // configuration copy
  tl_path_copy u_path_copy (
    .clk(clk_tl),
    .rst_n(rst_n),
    .test_en(scan_en),
    .cp_req(cp_req),
    .cp_index(cp_index),
    .cp_data(cp_data),
    .cp_ack(cp_ack),
    .fill_req(fill_req),
    .fill_ack(fill_ack),
    .filled(filled),
    .path_table(path_table),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .hopid_taken(hopid_taken),
    .tx_clear_done(tx_clear_done)
  );

  // transmit path
  tl_tx u_tx (
    .clk(clk_tl),
    .rst_n(rst_n),
    .test_en(scan_en),
    .enable(filled),
    .stop(stop),
    .path_table(path_table),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .hopid_taken(hopid_taken),
    .clear_done(tx_clear_done),
    .ad_tx_valid(ad_tx_valid),
    .ad_tx_ready(ad_tx_ready),
    .ad_tx_data(ad_tx_data),
    .ad_tx_last(ad_tx_last),
    .ad_tx_bytes(ad_tx_bytes),
    .ad_tx_path(ad_tx_path),
    .ad_tx_pdf(ad_tx_pdf),
    .ad_tx_path_ready(ad_tx_path_ready),
    .ln_tx_data(ln_tx_data),
    .ln_tx_bvalid(ln_tx_bvalid),
    .ln_cg_valid(ln_cg_valid),
    .ln_cg_sync(ln_cg_sync),
    .ln_cg_hopid(ln_cg_hopid),
    .ln_cg_limit(ln_cg_limit),
    .idle(tx_idle),
    .drop_invalid(tx_drop_invalid),
    .drop_clear(tx_drop_clear),
    .packets(tx_packets)
  );

  // receive path
  tl_rx u_rx (
    .clk(clk_tl),
    .rst_n(rst_n),
    .test_en(scan_en),
    .enable(filled),
    .stop(stop),
    .path_table(path_table),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .ln_rx_data(ln_rx_data),
    .ln_rx_bvalid(ln_rx_bvalid),
    .ln_rx_mark(ln_rx_mark),
    .ad_rx_valid(ad_rx_valid),
    .ad_rx_ready(ad_rx_ready),
    .ad_rx_path_ready(ad_rx_path_ready),
    .ad_rx_data(ad_rx_data),
    .ad_rx_last(ad_rx_last),
    .ad_rx_bytes(ad_rx_bytes),
    .ad_rx_adapter(ad_rx_adapter),
    .ad_rx_hopid(ad_rx_hopid),
    .ad_rx_pdf(ad_rx_pdf),
    .ln_cr_valid(ln_cr_valid),
    .ln_cr_sync(ln_cr_sync),
    .ln_cr_hopid(ln_cr_hopid),
    .ln_cr_limit(ln_cr_limit),
    .idle(rx_idle),
    .locked(rx_locked),
    .shares_over(shares_over),
    .hec_errors(rx_hec_errors),
    .drop_hop(rx_drop_hop),
    .drop_credit(rx_drop_credit),
    .drop_slot(rx_drop_slot),
    .packets(rx_packets)
  );

  // status read
  tl_status u_status (
    .clk(clk_tl),
    .rst_n(rst_n),
    .st_req(st_req),
    .st_index(st_index),
    .st_ack(st_ack),
    .st_data(st_data),
    .filled(filled),
    .shares_over(shares_over),
    .rx_locked(rx_locked),
    .tx_idle(tx_idle),
    .stopping(stop),
    .tx_drop_invalid(tx_drop_invalid),
    .tx_drop_clear(tx_drop_clear),
    .tx_packets(tx_packets),
    .rx_hec_errors(rx_hec_errors),
    .rx_drop_hop(rx_drop_hop),
    .rx_drop_credit(rx_drop_credit),
    .rx_drop_slot(rx_drop_slot),
    .rx_packets(rx_packets)
  );

  // idle once stopped and both directions are quiet
  always_ff @(posedge clk_tl) begin
    if (!rst_n) begin
      pw_idle <= 1'b0;
    end else begin
      pw_idle <= stop & tx_idle & rx_idle;
    end
  end

endmodule
