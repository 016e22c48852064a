  logic clk_tl;
  logic clk_cfg;
  logic rst_tl_n;
  logic rst_cfg_n;
  logic pwr_sw_req;
  logic pwr_sw_ack;
  logic pwr_sw_good;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in_tl;
  logic [19:0] scan_out_tl;
  logic [4:0] scan_in_cfg;
  logic [4:0] scan_out_cfg;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic [31:0] ln_rx_data [4];
  logic [3:0] ln_rx_bvalid [4];
  logic [1:0] ln_rx_mark [4];
  logic ln_cg_valid [4];
  logic ln_cg_sync [4];
  logic [10:0] ln_cg_hopid [4];
  logic [7:0] ln_cg_limit [4];
  logic [31:0] ln_tx_data [4];
  logic [3:0] ln_tx_bvalid [4];
  logic ln_cr_valid [4];
  logic ln_cr_sync [4];
  logic [10:0] ln_cr_hopid [4];
  logic [7:0] ln_cr_limit [4];
  logic ad_tx_valid [4];
  logic ad_tx_ready [4];
  logic [31:0] ad_tx_data [4];
  logic ad_tx_last [4];
  logic [1:0] ad_tx_bytes [4];
  logic [5:0] ad_tx_path [4];
  logic [3:0] ad_tx_pdf [4];
  logic ad_rx_valid [4];
  logic ad_rx_ready [4];
  logic [31:0] ad_rx_data [4];
  logic ad_rx_last [4];
  logic [1:0] ad_rx_bytes [4];
  logic [5:0] ad_rx_adapter [4];
  logic [10:0] ad_rx_hopid [4];
  logic [3:0] ad_rx_pdf [4];
  logic [22:0] ad_tx_path_ready [4];
  logic [22:0] ad_rx_path_ready [4];

`define GATE_PORT(n) \
    .ln``n``_rx_data(ln_rx_data[n]), \
    .ln``n``_rx_bvalid(ln_rx_bvalid[n]), \
    .ln``n``_rx_mark(ln_rx_mark[n]), \
    .ln``n``_cg_valid(ln_cg_valid[n]), \
    .ln``n``_cg_sync(ln_cg_sync[n]), \
    .ln``n``_cg_hopid(ln_cg_hopid[n]), \
    .ln``n``_cg_limit(ln_cg_limit[n]), \
    .ln``n``_tx_data(ln_tx_data[n]), \
    .ln``n``_tx_bvalid(ln_tx_bvalid[n]), \
    .ln``n``_cr_valid(ln_cr_valid[n]), \
    .ln``n``_cr_sync(ln_cr_sync[n]), \
    .ln``n``_cr_hopid(ln_cr_hopid[n]), \
    .ln``n``_cr_limit(ln_cr_limit[n]), \
    .ad``n``_tx_valid(ad_tx_valid[n]), \
    .ad``n``_tx_ready(ad_tx_ready[n]), \
    .ad``n``_tx_data(ad_tx_data[n]), \
    .ad``n``_tx_last(ad_tx_last[n]), \
    .ad``n``_tx_bytes(ad_tx_bytes[n]), \
    .ad``n``_tx_path(ad_tx_path[n]), \
    .ad``n``_tx_pdf(ad_tx_pdf[n]), \
    .ad``n``_rx_valid(ad_rx_valid[n]), \
    .ad``n``_rx_ready(ad_rx_ready[n]), \
    .ad``n``_rx_data(ad_rx_data[n]), \
    .ad``n``_rx_last(ad_rx_last[n]), \
    .ad``n``_rx_bytes(ad_rx_bytes[n]), \
    .ad``n``_rx_adapter(ad_rx_adapter[n]), \
    .ad``n``_rx_hopid(ad_rx_hopid[n]), \
    .ad``n``_rx_pdf(ad_rx_pdf[n]), \
    .ad``n``_tx_path_ready(ad_tx_path_ready[n]), \
    .ad``n``_rx_path_ready(ad_rx_path_ready[n])

  barberry_tl dut (
    .clk_tl(clk_tl),
    .clk_cfg(clk_cfg),
    .rst_tl_n(rst_tl_n),
    .rst_cfg_n(rst_cfg_n),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_ack(pwr_sw_ack),
    .pwr_sw_good(pwr_sw_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in_tl(scan_in_tl),
    .scan_out_tl(scan_out_tl),
    .scan_in_cfg(scan_in_cfg),
    .scan_out_cfg(scan_out_cfg),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    `GATE_PORT(0),
    `GATE_PORT(1),
    `GATE_PORT(2),
    `GATE_PORT(3)
  );

`undef GATE_PORT
