module barberry_tl (
  input  logic        clk_tl,
  input  logic        clk_cfg,
  input  logic        rst_tl_n,
  input  logic        rst_cfg_n,

  // power controller
  input  logic        pwr_sw_req,
  output logic        pwr_sw_ack,
  input  logic        pwr_sw_good,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in_tl,
  output logic [19:0] scan_out_tl,
  input  logic [4:0]  scan_in_cfg,
  output logic [4:0]  scan_out_cfg,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // port 0, lanes
  input  logic [31:0] ln0_rx_data,
  input  logic [3:0]  ln0_rx_bvalid,
  input  logic [1:0]  ln0_rx_mark,
  input  logic        ln0_cg_valid,
  input  logic        ln0_cg_sync,
  input  logic [10:0] ln0_cg_hopid,
  input  logic [7:0]  ln0_cg_limit,
  output logic [31:0] ln0_tx_data,
  output logic [3:0]  ln0_tx_bvalid,
  output logic        ln0_cr_valid,
  output logic        ln0_cr_sync,
  output logic [10:0] ln0_cr_hopid,
  output logic [7:0]  ln0_cr_limit,

  // port 0, adapters
  input  logic        ad0_tx_valid,
  output logic        ad0_tx_ready,
  input  logic [31:0] ad0_tx_data,
  input  logic        ad0_tx_last,
  input  logic [1:0]  ad0_tx_bytes,
  input  logic [5:0]  ad0_tx_path,
  input  logic [3:0]  ad0_tx_pdf,
  output logic [tl_pkg::PATHS-1:0] ad0_tx_path_ready,
  output logic        ad0_rx_valid,
  input  logic        ad0_rx_ready,
  input  logic [tl_pkg::PATHS-1:0] ad0_rx_path_ready,
  output logic [31:0] ad0_rx_data,
  output logic        ad0_rx_last,
  output logic [1:0]  ad0_rx_bytes,
  output logic [5:0]  ad0_rx_adapter,
  output logic [10:0] ad0_rx_hopid,
  output logic [3:0]  ad0_rx_pdf,

  // port 1, lanes
  input  logic [31:0] ln1_rx_data,
  input  logic [3:0]  ln1_rx_bvalid,
  input  logic [1:0]  ln1_rx_mark,
  input  logic        ln1_cg_valid,
  input  logic        ln1_cg_sync,
  input  logic [10:0] ln1_cg_hopid,
  input  logic [7:0]  ln1_cg_limit,
  output logic [31:0] ln1_tx_data,
  output logic [3:0]  ln1_tx_bvalid,
  output logic        ln1_cr_valid,
  output logic        ln1_cr_sync,
  output logic [10:0] ln1_cr_hopid,
  output logic [7:0]  ln1_cr_limit,

  // port 1, adapters
  input  logic        ad1_tx_valid,
  output logic        ad1_tx_ready,
  input  logic [31:0] ad1_tx_data,
  input  logic        ad1_tx_last,
  input  logic [1:0]  ad1_tx_bytes,
  input  logic [5:0]  ad1_tx_path,
  input  logic [3:0]  ad1_tx_pdf,
  output logic [tl_pkg::PATHS-1:0] ad1_tx_path_ready,
  output logic        ad1_rx_valid,
  input  logic        ad1_rx_ready,
  input  logic [tl_pkg::PATHS-1:0] ad1_rx_path_ready,
  output logic [31:0] ad1_rx_data,
  output logic        ad1_rx_last,
  output logic [1:0]  ad1_rx_bytes,
  output logic [5:0]  ad1_rx_adapter,
  output logic [10:0] ad1_rx_hopid,
  output logic [3:0]  ad1_rx_pdf,

  // port 2, lanes
  input  logic [31:0] ln2_rx_data,
  input  logic [3:0]  ln2_rx_bvalid,
  input  logic [1:0]  ln2_rx_mark,
  input  logic        ln2_cg_valid,
  input  logic        ln2_cg_sync,
  input  logic [10:0] ln2_cg_hopid,
  input  logic [7:0]  ln2_cg_limit,
  output logic [31:0] ln2_tx_data,
  output logic [3:0]  ln2_tx_bvalid,
  output logic        ln2_cr_valid,
  output logic        ln2_cr_sync,
  output logic [10:0] ln2_cr_hopid,
  output logic [7:0]  ln2_cr_limit,

  // port 2, adapters
  input  logic        ad2_tx_valid,
  output logic        ad2_tx_ready,
  input  logic [31:0] ad2_tx_data,
  input  logic        ad2_tx_last,
  input  logic [1:0]  ad2_tx_bytes,
  input  logic [5:0]  ad2_tx_path,
  input  logic [3:0]  ad2_tx_pdf,
  output logic [tl_pkg::PATHS-1:0] ad2_tx_path_ready,
  output logic        ad2_rx_valid,
  input  logic        ad2_rx_ready,
  input  logic [tl_pkg::PATHS-1:0] ad2_rx_path_ready,
  output logic [31:0] ad2_rx_data,
  output logic        ad2_rx_last,
  output logic [1:0]  ad2_rx_bytes,
  output logic [5:0]  ad2_rx_adapter,
  output logic [10:0] ad2_rx_hopid,
  output logic [3:0]  ad2_rx_pdf,

  // port 3, lanes
  input  logic [31:0] ln3_rx_data,
  input  logic [3:0]  ln3_rx_bvalid,
  input  logic [1:0]  ln3_rx_mark,
  input  logic        ln3_cg_valid,
  input  logic        ln3_cg_sync,
  input  logic [10:0] ln3_cg_hopid,
  input  logic [7:0]  ln3_cg_limit,
  output logic [31:0] ln3_tx_data,
  output logic [3:0]  ln3_tx_bvalid,
  output logic        ln3_cr_valid,
  output logic        ln3_cr_sync,
  output logic [10:0] ln3_cr_hopid,
  output logic [7:0]  ln3_cr_limit,

  // port 3, adapters
  input  logic        ad3_tx_valid,
  output logic        ad3_tx_ready,
  input  logic [31:0] ad3_tx_data,
  input  logic        ad3_tx_last,
  input  logic [1:0]  ad3_tx_bytes,
  input  logic [5:0]  ad3_tx_path,
  input  logic [3:0]  ad3_tx_pdf,
  output logic [tl_pkg::PATHS-1:0] ad3_tx_path_ready,
  output logic        ad3_rx_valid,
  input  logic        ad3_rx_ready,
  input  logic [tl_pkg::PATHS-1:0] ad3_rx_path_ready,
  output logic [31:0] ad3_rx_data,
  output logic        ad3_rx_last,
  output logic [1:0]  ad3_rx_bytes,
  output logic [5:0]  ad3_rx_adapter,
  output logic [10:0] ad3_rx_hopid,
  output logic [3:0]  ad3_rx_pdf
);

  // port 0 to the clamps and the always-on band
  logic [31:0] sw0_ln_tx_data;
  logic [3:0]  sw0_ln_tx_bvalid;
  logic        sw0_ln_cr_valid;
  logic        sw0_ln_cr_sync;
  logic [10:0] sw0_ln_cr_hopid;
  logic [7:0]  sw0_ln_cr_limit;
  logic        sw0_cp_ack;
  logic        sw0_fill_req;
  logic        sw0_st_ack;
  logic [15:0] sw0_st_data;
  logic        sw0_pw_idle;
  logic        cp0_ack;
  logic        fill0_req;
  logic        st0_ack;
  logic [15:0] st0_data;
  logic        pw0_idle;
  logic        cp0_req;
  logic [5:0]  cp0_index;
  logic [28:0] cp0_data;
  logic        fill0_ack;
  logic        st0_req;
  logic [3:0]  st0_index;
  logic        pw0_stop;

  // port 1 to the clamps and the always-on band
  logic [31:0] sw1_ln_tx_data;
  logic [3:0]  sw1_ln_tx_bvalid;
  logic        sw1_ln_cr_valid;
  logic        sw1_ln_cr_sync;
  logic [10:0] sw1_ln_cr_hopid;
  logic [7:0]  sw1_ln_cr_limit;
  logic        sw1_cp_ack;
  logic        sw1_fill_req;
  logic        sw1_st_ack;
  logic [15:0] sw1_st_data;
  logic        sw1_pw_idle;
  logic        cp1_ack;
  logic        fill1_req;
  logic        st1_ack;
  logic [15:0] st1_data;
  logic        pw1_idle;
  logic        cp1_req;
  logic [5:0]  cp1_index;
  logic [28:0] cp1_data;
  logic        fill1_ack;
  logic        st1_req;
  logic [3:0]  st1_index;
  logic        pw1_stop;

  // port 2 to the clamps and the always-on band
  logic [31:0] sw2_ln_tx_data;
  logic [3:0]  sw2_ln_tx_bvalid;
  logic        sw2_ln_cr_valid;
  logic        sw2_ln_cr_sync;
  logic [10:0] sw2_ln_cr_hopid;
  logic [7:0]  sw2_ln_cr_limit;
  logic        sw2_cp_ack;
  logic        sw2_fill_req;
  logic        sw2_st_ack;
  logic [15:0] sw2_st_data;
  logic        sw2_pw_idle;
  logic        cp2_ack;
  logic        fill2_req;
  logic        st2_ack;
  logic [15:0] st2_data;
  logic        pw2_idle;
  logic        cp2_req;
  logic [5:0]  cp2_index;
  logic [28:0] cp2_data;
  logic        fill2_ack;
  logic        st2_req;
  logic [3:0]  st2_index;
  logic        pw2_stop;

  // port 3 to the clamps and the always-on band
  logic [31:0] sw3_ln_tx_data;
  logic [3:0]  sw3_ln_tx_bvalid;
  logic        sw3_ln_cr_valid;
  logic        sw3_ln_cr_sync;
  logic [10:0] sw3_ln_cr_hopid;
  logic [7:0]  sw3_ln_cr_limit;
  logic        sw3_cp_ack;
  logic        sw3_fill_req;
  logic        sw3_st_ack;
  logic [15:0] sw3_st_data;
  logic        sw3_pw_idle;
  logic        cp3_ack;
  logic        fill3_req;
  logic        st3_ack;
  logic [15:0] st3_data;
  logic        pw3_idle;
  logic        cp3_req;
  logic [5:0]  cp3_index;
  logic [28:0] cp3_data;
  logic        fill3_ack;
  logic        st3_req;
  logic [3:0]  st3_index;
  logic        pw3_stop;

  logic sw_rst_n;
  logic [19:0] sw_scan_out_tl;

  // isolation enables from the band
  logic iso_west_n;
  logic iso_east_n;
  logic iso_east;

  // ports, north to south
  tl_port u_port0 (
    .clk_tl(clk_tl),
    .rst_tl_n(rst_tl_n),
    .sw_rst_n(sw_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_tl[4:0]),
    .scan_out(sw_scan_out_tl[4:0]),
    .ln_rx_data(ln0_rx_data),
    .ln_rx_bvalid(ln0_rx_bvalid),
    .ln_rx_mark(ln0_rx_mark),
    .ln_cg_valid(ln0_cg_valid),
    .ln_cg_sync(ln0_cg_sync),
    .ln_cg_hopid(ln0_cg_hopid),
    .ln_cg_limit(ln0_cg_limit),
    .ln_tx_data(sw0_ln_tx_data),
    .ln_tx_bvalid(sw0_ln_tx_bvalid),
    .ln_cr_valid(sw0_ln_cr_valid),
    .ln_cr_sync(sw0_ln_cr_sync),
    .ln_cr_hopid(sw0_ln_cr_hopid),
    .ln_cr_limit(sw0_ln_cr_limit),
    .ad_tx_valid(ad0_tx_valid),
    .ad_tx_ready(ad0_tx_ready),
    .ad_tx_data(ad0_tx_data),
    .ad_tx_last(ad0_tx_last),
    .ad_tx_bytes(ad0_tx_bytes),
    .ad_tx_path(ad0_tx_path),
    .ad_tx_pdf(ad0_tx_pdf),
    .ad_tx_path_ready(ad0_tx_path_ready),
    .ad_rx_valid(ad0_rx_valid),
    .ad_rx_ready(ad0_rx_ready),
    .ad_rx_path_ready(ad0_rx_path_ready),
    .ad_rx_data(ad0_rx_data),
    .ad_rx_last(ad0_rx_last),
    .ad_rx_bytes(ad0_rx_bytes),
    .ad_rx_adapter(ad0_rx_adapter),
    .ad_rx_hopid(ad0_rx_hopid),
    .ad_rx_pdf(ad0_rx_pdf),
    .cp_req(cp0_req),
    .cp_index(cp0_index),
    .cp_data(cp0_data),
    .cp_ack(sw0_cp_ack),
    .fill_req(sw0_fill_req),
    .fill_ack(fill0_ack),
    .st_req(st0_req),
    .st_index(st0_index),
    .st_ack(sw0_st_ack),
    .st_data(sw0_st_data),
    .pw_stop(pw0_stop),
    .pw_idle(sw0_pw_idle)
  );

  tl_port u_port1 (
    .clk_tl(clk_tl),
    .rst_tl_n(rst_tl_n),
    .sw_rst_n(sw_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_tl[9:5]),
    .scan_out(sw_scan_out_tl[9:5]),
    .ln_rx_data(ln1_rx_data),
    .ln_rx_bvalid(ln1_rx_bvalid),
    .ln_rx_mark(ln1_rx_mark),
    .ln_cg_valid(ln1_cg_valid),
    .ln_cg_sync(ln1_cg_sync),
    .ln_cg_hopid(ln1_cg_hopid),
    .ln_cg_limit(ln1_cg_limit),
    .ln_tx_data(sw1_ln_tx_data),
    .ln_tx_bvalid(sw1_ln_tx_bvalid),
    .ln_cr_valid(sw1_ln_cr_valid),
    .ln_cr_sync(sw1_ln_cr_sync),
    .ln_cr_hopid(sw1_ln_cr_hopid),
    .ln_cr_limit(sw1_ln_cr_limit),
    .ad_tx_valid(ad1_tx_valid),
    .ad_tx_ready(ad1_tx_ready),
    .ad_tx_data(ad1_tx_data),
    .ad_tx_last(ad1_tx_last),
    .ad_tx_bytes(ad1_tx_bytes),
    .ad_tx_path(ad1_tx_path),
    .ad_tx_pdf(ad1_tx_pdf),
    .ad_tx_path_ready(ad1_tx_path_ready),
    .ad_rx_valid(ad1_rx_valid),
    .ad_rx_ready(ad1_rx_ready),
    .ad_rx_path_ready(ad1_rx_path_ready),
    .ad_rx_data(ad1_rx_data),
    .ad_rx_last(ad1_rx_last),
    .ad_rx_bytes(ad1_rx_bytes),
    .ad_rx_adapter(ad1_rx_adapter),
    .ad_rx_hopid(ad1_rx_hopid),
    .ad_rx_pdf(ad1_rx_pdf),
    .cp_req(cp1_req),
    .cp_index(cp1_index),
    .cp_data(cp1_data),
    .cp_ack(sw1_cp_ack),
    .fill_req(sw1_fill_req),
    .fill_ack(fill1_ack),
    .st_req(st1_req),
    .st_index(st1_index),
    .st_ack(sw1_st_ack),
    .st_data(sw1_st_data),
    .pw_stop(pw1_stop),
    .pw_idle(sw1_pw_idle)
  );

  tl_port u_port2 (
    .clk_tl(clk_tl),
    .rst_tl_n(rst_tl_n),
    .sw_rst_n(sw_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_tl[14:10]),
    .scan_out(sw_scan_out_tl[14:10]),
    .ln_rx_data(ln2_rx_data),
    .ln_rx_bvalid(ln2_rx_bvalid),
    .ln_rx_mark(ln2_rx_mark),
    .ln_cg_valid(ln2_cg_valid),
    .ln_cg_sync(ln2_cg_sync),
    .ln_cg_hopid(ln2_cg_hopid),
    .ln_cg_limit(ln2_cg_limit),
    .ln_tx_data(sw2_ln_tx_data),
    .ln_tx_bvalid(sw2_ln_tx_bvalid),
    .ln_cr_valid(sw2_ln_cr_valid),
    .ln_cr_sync(sw2_ln_cr_sync),
    .ln_cr_hopid(sw2_ln_cr_hopid),
    .ln_cr_limit(sw2_ln_cr_limit),
    .ad_tx_valid(ad2_tx_valid),
    .ad_tx_ready(ad2_tx_ready),
    .ad_tx_data(ad2_tx_data),
    .ad_tx_last(ad2_tx_last),
    .ad_tx_bytes(ad2_tx_bytes),
    .ad_tx_path(ad2_tx_path),
    .ad_tx_pdf(ad2_tx_pdf),
    .ad_tx_path_ready(ad2_tx_path_ready),
    .ad_rx_valid(ad2_rx_valid),
    .ad_rx_ready(ad2_rx_ready),
    .ad_rx_path_ready(ad2_rx_path_ready),
    .ad_rx_data(ad2_rx_data),
    .ad_rx_last(ad2_rx_last),
    .ad_rx_bytes(ad2_rx_bytes),
    .ad_rx_adapter(ad2_rx_adapter),
    .ad_rx_hopid(ad2_rx_hopid),
    .ad_rx_pdf(ad2_rx_pdf),
    .cp_req(cp2_req),
    .cp_index(cp2_index),
    .cp_data(cp2_data),
    .cp_ack(sw2_cp_ack),
    .fill_req(sw2_fill_req),
    .fill_ack(fill2_ack),
    .st_req(st2_req),
    .st_index(st2_index),
    .st_ack(sw2_st_ack),
    .st_data(sw2_st_data),
    .pw_stop(pw2_stop),
    .pw_idle(sw2_pw_idle)
  );

  tl_port u_port3 (
    .clk_tl(clk_tl),
    .rst_tl_n(rst_tl_n),
    .sw_rst_n(sw_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_tl[19:15]),
    .scan_out(sw_scan_out_tl[19:15]),
    .ln_rx_data(ln3_rx_data),
    .ln_rx_bvalid(ln3_rx_bvalid),
    .ln_rx_mark(ln3_rx_mark),
    .ln_cg_valid(ln3_cg_valid),
    .ln_cg_sync(ln3_cg_sync),
    .ln_cg_hopid(ln3_cg_hopid),
    .ln_cg_limit(ln3_cg_limit),
    .ln_tx_data(sw3_ln_tx_data),
    .ln_tx_bvalid(sw3_ln_tx_bvalid),
    .ln_cr_valid(sw3_ln_cr_valid),
    .ln_cr_sync(sw3_ln_cr_sync),
    .ln_cr_hopid(sw3_ln_cr_hopid),
    .ln_cr_limit(sw3_ln_cr_limit),
    .ad_tx_valid(ad3_tx_valid),
    .ad_tx_ready(ad3_tx_ready),
    .ad_tx_data(ad3_tx_data),
    .ad_tx_last(ad3_tx_last),
    .ad_tx_bytes(ad3_tx_bytes),
    .ad_tx_path(ad3_tx_path),
    .ad_tx_pdf(ad3_tx_pdf),
    .ad_tx_path_ready(ad3_tx_path_ready),
    .ad_rx_valid(ad3_rx_valid),
    .ad_rx_ready(ad3_rx_ready),
    .ad_rx_path_ready(ad3_rx_path_ready),
    .ad_rx_data(ad3_rx_data),
    .ad_rx_last(ad3_rx_last),
    .ad_rx_bytes(ad3_rx_bytes),
    .ad_rx_adapter(ad3_rx_adapter),
    .ad_rx_hopid(ad3_rx_hopid),
    .ad_rx_pdf(ad3_rx_pdf),
    .cp_req(cp3_req),
    .cp_index(cp3_index),
    .cp_data(cp3_data),
    .cp_ack(sw3_cp_ack),
    .fill_req(sw3_fill_req),
    .fill_ack(fill3_ack),
    .st_req(st3_req),
    .st_index(st3_index),
    .st_ack(sw3_st_ack),
    .st_data(sw3_st_data),
    .pw_stop(pw3_stop),
    .pw_idle(sw3_pw_idle)
  );

  // port 0 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane0 (
    .iso(iso_west_n),
    .d({sw0_ln_tx_data, sw0_ln_tx_bvalid, sw0_ln_cr_valid, sw0_ln_cr_sync, sw0_ln_cr_hopid, sw0_ln_cr_limit}),
    .q({ln0_tx_data, ln0_tx_bvalid, ln0_cr_valid, ln0_cr_sync, ln0_cr_hopid, ln0_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake0 (
    .iso(iso_east_n),
    .d({sw0_cp_ack, sw0_fill_req, sw0_st_ack, sw0_st_data}),
    .q({cp0_ack, fill0_req, st0_ack, st0_data})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle0 (
    .iso(iso_east),
    .d(sw0_pw_idle),
    .q(pw0_idle)
  );

  // port 1 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane1 (
    .iso(iso_west_n),
    .d({sw1_ln_tx_data, sw1_ln_tx_bvalid, sw1_ln_cr_valid, sw1_ln_cr_sync, sw1_ln_cr_hopid, sw1_ln_cr_limit}),
    .q({ln1_tx_data, ln1_tx_bvalid, ln1_cr_valid, ln1_cr_sync, ln1_cr_hopid, ln1_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake1 (
    .iso(iso_east_n),
    .d({sw1_cp_ack, sw1_fill_req, sw1_st_ack, sw1_st_data}),
    .q({cp1_ack, fill1_req, st1_ack, st1_data})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle1 (
    .iso(iso_east),
    .d(sw1_pw_idle),
    .q(pw1_idle)
  );

  // port 2 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane2 (
    .iso(iso_west_n),
    .d({sw2_ln_tx_data, sw2_ln_tx_bvalid, sw2_ln_cr_valid, sw2_ln_cr_sync, sw2_ln_cr_hopid, sw2_ln_cr_limit}),
    .q({ln2_tx_data, ln2_tx_bvalid, ln2_cr_valid, ln2_cr_sync, ln2_cr_hopid, ln2_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake2 (
    .iso(iso_east_n),
    .d({sw2_cp_ack, sw2_fill_req, sw2_st_ack, sw2_st_data}),
    .q({cp2_ack, fill2_req, st2_ack, st2_data})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle2 (
    .iso(iso_east),
    .d(sw2_pw_idle),
    .q(pw2_idle)
  );

  // port 3 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane3 (
    .iso(iso_west_n),
    .d({sw3_ln_tx_data, sw3_ln_tx_bvalid, sw3_ln_cr_valid, sw3_ln_cr_sync, sw3_ln_cr_hopid, sw3_ln_cr_limit}),
    .q({ln3_tx_data, ln3_tx_bvalid, ln3_cr_valid, ln3_cr_sync, ln3_cr_hopid, ln3_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake3 (
    .iso(iso_east_n),
    .d({sw3_cp_ack, sw3_fill_req, sw3_st_ack, sw3_st_data}),
    .q({cp3_ack, fill3_req, st3_ack, st3_data})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle3 (
    .iso(iso_east),
    .d(sw3_pw_idle),
    .q(pw3_idle)
  );

  // scan outputs of the lane clock chains
  iso_clamp #(
    .WIDTH(20),
    .VALUE(1'b0)
  ) u_clamp_scan (
    .iso(iso_west_n),
    .d(sw_scan_out_tl),
    .q(scan_out_tl)
  );

  // always-on band
  tl_aon u_aon (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in_cfg(scan_in_cfg),
    .scan_out_cfg(scan_out_cfg),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_ack(pwr_sw_ack),
    .pwr_sw_good(pwr_sw_good),
    .sw_rst_n(sw_rst_n),
    .iso_west_n(iso_west_n),
    .iso_east_n(iso_east_n),
    .iso_east(iso_east),
    .cp0_ack(cp0_ack),
    .fill0_req(fill0_req),
    .st0_ack(st0_ack),
    .st0_data(st0_data),
    .pw0_idle(pw0_idle),
    .cp0_req(cp0_req),
    .cp0_index(cp0_index),
    .cp0_data(cp0_data),
    .fill0_ack(fill0_ack),
    .st0_req(st0_req),
    .st0_index(st0_index),
    .pw0_stop(pw0_stop),
    .cp1_ack(cp1_ack),
    .fill1_req(fill1_req),
    .st1_ack(st1_ack),
    .st1_data(st1_data),
    .pw1_idle(pw1_idle),
    .cp1_req(cp1_req),
    .cp1_index(cp1_index),
    .cp1_data(cp1_data),
    .fill1_ack(fill1_ack),
    .st1_req(st1_req),
    .st1_index(st1_index),
    .pw1_stop(pw1_stop),
    .cp2_ack(cp2_ack),
    .fill2_req(fill2_req),
    .st2_ack(st2_ack),
    .st2_data(st2_data),
    .pw2_idle(pw2_idle),
    .cp2_req(cp2_req),
    .cp2_index(cp2_index),
    .cp2_data(cp2_data),
    .fill2_ack(fill2_ack),
    .st2_req(st2_req),
    .st2_index(st2_index),
    .pw2_stop(pw2_stop),
    .cp3_ack(cp3_ack),
    .fill3_req(fill3_req),
    .st3_ack(st3_ack),
    .st3_data(st3_data),
    .pw3_idle(pw3_idle),
    .cp3_req(cp3_req),
    .cp3_index(cp3_index),
    .cp3_data(cp3_data),
    .fill3_ack(fill3_ack),
    .st3_req(st3_req),
    .st3_index(st3_index),
    .pw3_stop(pw3_stop)
  );

endmodule
