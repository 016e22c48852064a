module tl_aon
  import tl_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in_cfg,
  output logic [4:0]  scan_out_cfg,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // platform power handshake
  input  logic        pwr_sw_req,
  output logic        pwr_sw_ack,
  input  logic        pwr_sw_good,

  // switched domain reset and scan outputs
  output logic        sw_rst_n,
  input  logic [19:0] sw_scan_out_tl,
  output logic [19:0] scan_out_tl,

  // port 0, from the switched domain
  input  logic [31:0] sw0_ln_tx_data,
  input  logic [3:0]  sw0_ln_tx_bvalid,
  input  logic        sw0_ln_cr_valid,
  input  logic        sw0_ln_cr_sync,
  input  logic [10:0] sw0_ln_cr_hopid,
  input  logic [7:0]  sw0_ln_cr_limit,
  input  logic        sw0_cp_ack,
  input  logic        sw0_fill_req,
  input  logic        sw0_st_ack,
  input  logic [15:0] sw0_st_data,
  input  logic        sw0_pw_idle,

  // port 0, clamped lane outputs
  output logic [31:0] ln0_tx_data,
  output logic [3:0]  ln0_tx_bvalid,
  output logic        ln0_cr_valid,
  output logic        ln0_cr_sync,
  output logic [10:0] ln0_cr_hopid,
  output logic [7:0]  ln0_cr_limit,

  // port 0, to the switched domain
  output logic        cp0_req,
  output logic [5:0]  cp0_index,
  output logic [28:0] cp0_data,
  output logic        fill0_ack,
  output logic        st0_req,
  output logic [3:0]  st0_index,
  output logic        pw0_stop,

  // port 1, from the switched domain
  input  logic [31:0] sw1_ln_tx_data,
  input  logic [3:0]  sw1_ln_tx_bvalid,
  input  logic        sw1_ln_cr_valid,
  input  logic        sw1_ln_cr_sync,
  input  logic [10:0] sw1_ln_cr_hopid,
  input  logic [7:0]  sw1_ln_cr_limit,
  input  logic        sw1_cp_ack,
  input  logic        sw1_fill_req,
  input  logic        sw1_st_ack,
  input  logic [15:0] sw1_st_data,
  input  logic        sw1_pw_idle,

  // port 1, clamped lane outputs
  output logic [31:0] ln1_tx_data,
  output logic [3:0]  ln1_tx_bvalid,
  output logic        ln1_cr_valid,
  output logic        ln1_cr_sync,
  output logic [10:0] ln1_cr_hopid,
  output logic [7:0]  ln1_cr_limit,

  // port 1, to the switched domain
  output logic        cp1_req,
  output logic [5:0]  cp1_index,
  output logic [28:0] cp1_data,
  output logic        fill1_ack,
  output logic        st1_req,
  output logic [3:0]  st1_index,
  output logic        pw1_stop,

  // port 2, from the switched domain
  input  logic [31:0] sw2_ln_tx_data,
  input  logic [3:0]  sw2_ln_tx_bvalid,
  input  logic        sw2_ln_cr_valid,
  input  logic        sw2_ln_cr_sync,
  input  logic [10:0] sw2_ln_cr_hopid,
  input  logic [7:0]  sw2_ln_cr_limit,
  input  logic        sw2_cp_ack,
  input  logic        sw2_fill_req,
  input  logic        sw2_st_ack,
  input  logic [15:0] sw2_st_data,
  input  logic        sw2_pw_idle,

  // port 2, clamped lane outputs
  output logic [31:0] ln2_tx_data,
  output logic [3:0]  ln2_tx_bvalid,
  output logic        ln2_cr_valid,
  output logic        ln2_cr_sync,
  output logic [10:0] ln2_cr_hopid,
  output logic [7:0]  ln2_cr_limit,

  // port 2, to the switched domain
  output logic        cp2_req,
  output logic [5:0]  cp2_index,
  output logic [28:0] cp2_data,
  output logic        fill2_ack,
  output logic        st2_req,
  output logic [3:0]  st2_index,
  output logic        pw2_stop,

  // port 3, from the switched domain
  input  logic [31:0] sw3_ln_tx_data,
  input  logic [3:0]  sw3_ln_tx_bvalid,
  input  logic        sw3_ln_cr_valid,
  input  logic        sw3_ln_cr_sync,
  input  logic [10:0] sw3_ln_cr_hopid,
  input  logic [7:0]  sw3_ln_cr_limit,
  input  logic        sw3_cp_ack,
  input  logic        sw3_fill_req,
  input  logic        sw3_st_ack,
  input  logic [15:0] sw3_st_data,
  input  logic        sw3_pw_idle,

  // port 3, clamped lane outputs
  output logic [31:0] ln3_tx_data,
  output logic [3:0]  ln3_tx_bvalid,
  output logic        ln3_cr_valid,
  output logic        ln3_cr_sync,
  output logic [10:0] ln3_cr_hopid,
  output logic [7:0]  ln3_cr_limit,

  // port 3, to the switched domain
  output logic        cp3_req,
  output logic [5:0]  cp3_index,
  output logic [28:0] cp3_data,
  output logic        fill3_ack,
  output logic        st3_req,
  output logic [3:0]  st3_index,
  output logic        pw3_stop
);

  localparam int INDEX_W = $clog2(PATHS);

  logic rst_n;
  logic iso;
  logic stop;
  logic [2:0] power_state;
  logic [3:0] port_idle;
  logic [3:0] port_cp_ack;
  logic [3:0] port_fill_req;
  logic [3:0] port_st_ack;
  logic [3:0][15:0] port_st_data;
  logic [3:0] table_select;
  logic [INDEX_W-1:0] table_index;
  logic [3:0] write_enable;
  logic [ENTRY_W-1:0] write_data;
  logic write_clear;
  logic [3:0][ENTRY_W-1:0] read_data;
  logic [3:0][PATHS-1:0] clear_pending;
  logic [3:0] copy_busy;
  logic [3:0] copy_filled;
  logic [3:0] status_start;
  logic [3:0] status_index;
  logic [3:0] status_done;
  logic [3:0][15:0] status_word;
  logic [3:0] cp_req;
  logic [3:0][PATH_W-1:0] cp_index;
  logic [3:0][ENTRY_W-1:0] cp_data;
  logic [3:0] fill_ack;
  logic [3:0] st_req;
  logic [3:0][3:0] st_index;
  logic unused_inputs;

  // reset
  reset_sync u_reset_sync (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out_cfg = '0;

  assign unused_inputs = ^scan_in_cfg;

  // port 0 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane0 (
    .iso(iso),
    .d({sw0_ln_tx_data, sw0_ln_tx_bvalid, sw0_ln_cr_valid, sw0_ln_cr_sync, sw0_ln_cr_hopid, sw0_ln_cr_limit}),
    .q({ln0_tx_data, ln0_tx_bvalid, ln0_cr_valid, ln0_cr_sync, ln0_cr_hopid, ln0_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake0 (
    .iso(iso),
    .d({sw0_cp_ack, sw0_fill_req, sw0_st_ack, sw0_st_data}),
    .q({port_cp_ack[0], port_fill_req[0], port_st_ack[0], port_st_data[0]})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle0 (
    .iso(iso),
    .d(sw0_pw_idle),
    .q(port_idle[0])
  );

  // port 1 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane1 (
    .iso(iso),
    .d({sw1_ln_tx_data, sw1_ln_tx_bvalid, sw1_ln_cr_valid, sw1_ln_cr_sync, sw1_ln_cr_hopid, sw1_ln_cr_limit}),
    .q({ln1_tx_data, ln1_tx_bvalid, ln1_cr_valid, ln1_cr_sync, ln1_cr_hopid, ln1_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake1 (
    .iso(iso),
    .d({sw1_cp_ack, sw1_fill_req, sw1_st_ack, sw1_st_data}),
    .q({port_cp_ack[1], port_fill_req[1], port_st_ack[1], port_st_data[1]})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle1 (
    .iso(iso),
    .d(sw1_pw_idle),
    .q(port_idle[1])
  );

  // port 2 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane2 (
    .iso(iso),
    .d({sw2_ln_tx_data, sw2_ln_tx_bvalid, sw2_ln_cr_valid, sw2_ln_cr_sync, sw2_ln_cr_hopid, sw2_ln_cr_limit}),
    .q({ln2_tx_data, ln2_tx_bvalid, ln2_cr_valid, ln2_cr_sync, ln2_cr_hopid, ln2_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake2 (
    .iso(iso),
    .d({sw2_cp_ack, sw2_fill_req, sw2_st_ack, sw2_st_data}),
    .q({port_cp_ack[2], port_fill_req[2], port_st_ack[2], port_st_data[2]})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle2 (
    .iso(iso),
    .d(sw2_pw_idle),
    .q(port_idle[2])
  );

  // port 3 clamps
  iso_clamp #(
    .WIDTH(57),
    .VALUE(1'b0)
  ) u_clamp_lane3 (
    .iso(iso),
    .d({sw3_ln_tx_data, sw3_ln_tx_bvalid, sw3_ln_cr_valid, sw3_ln_cr_sync, sw3_ln_cr_hopid, sw3_ln_cr_limit}),
    .q({ln3_tx_data, ln3_tx_bvalid, ln3_cr_valid, ln3_cr_sync, ln3_cr_hopid, ln3_cr_limit})
  );

  iso_clamp #(
    .WIDTH(19),
    .VALUE(1'b0)
  ) u_clamp_handshake3 (
    .iso(iso),
    .d({sw3_cp_ack, sw3_fill_req, sw3_st_ack, sw3_st_data}),
    .q({port_cp_ack[3], port_fill_req[3], port_st_ack[3], port_st_data[3]})
  );

  iso_clamp #(
    .WIDTH(1),
    .VALUE(1'b1)
  ) u_clamp_idle3 (
    .iso(iso),
    .d(sw3_pw_idle),
    .q(port_idle[3])
  );

  // switched scan outputs
  iso_clamp #(
    .WIDTH(20),
    .VALUE(1'b0)
  ) u_clamp_scan (
    .iso(iso),
    .d(sw_scan_out_tl),
    .q(scan_out_tl)
  );

  // power controller
  tl_power_ctrl u_power (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_ack(pwr_sw_ack),
    .port_idle(port_idle),
    .iso(iso),
    .sw_rst_n(sw_rst_n),
    .stop(stop),
    .state_code(power_state)
  );

  // register port
  tl_cfg_regs u_regs (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .iso(iso),
    .sw_rst_n(sw_rst_n),
    .power_state(power_state),
    .copy_busy(copy_busy),
    .copy_filled(copy_filled),
    .table_select(table_select),
    .table_index(table_index),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_clear(write_clear),
    .read_data(read_data),
    .clear_pending(clear_pending),
    .status_start(status_start),
    .status_index(status_index),
    .status_done(status_done),
    .status_word(status_word)
  );

  // master table, copy engine and status read per port
  for (genvar n = 0; n < 4; n++) begin : g_port
    logic [INDEX_W-1:0] engine_index;
    logic [INDEX_W-1:0] read_index;

    assign read_index = table_select[n] ? table_index : engine_index;

    tl_path_table u_table (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .test_en(scan_en),
      .write_enable(write_enable[n]),
      .write_index(table_index),
      .write_data(write_data),
      .read_index(read_index),
      .read_data(read_data[n])
    );

    tl_copy_engine u_copy (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .iso(iso),
      .write_enable(write_enable[n]),
      .write_index(table_index),
      .write_clear(write_clear),
      .clear_pending(clear_pending[n]),
      .read_blocked(table_select[n]),
      .read_index(engine_index),
      .read_data(read_data[n]),
      .cp_req(cp_req[n]),
      .cp_index(cp_index[n]),
      .cp_data(cp_data[n]),
      .cp_ack(port_cp_ack[n]),
      .fill_req(port_fill_req[n]),
      .fill_ack(fill_ack[n]),
      .busy(copy_busy[n]),
      .filled(copy_filled[n])
    );

    tl_status_read u_status (
      .clk(clk_cfg),
      .rst_n(rst_n),
      .iso(iso),
      .start(status_start[n]),
      .index(status_index),
      .done(status_done[n]),
      .word(status_word[n]),
      .st_req(st_req[n]),
      .st_index(st_index[n]),
      .st_ack(port_st_ack[n]),
      .st_data(port_st_data[n])
    );
  end

  // port 0 requests
  assign cp0_req = cp_req[0];
  assign cp0_index = cp_index[0];
  assign cp0_data = cp_data[0];
  assign fill0_ack = fill_ack[0];
  assign st0_req = st_req[0];
  assign st0_index = st_index[0];
  assign pw0_stop = stop;

  // port 1 requests
  assign cp1_req = cp_req[1];
  assign cp1_index = cp_index[1];
  assign cp1_data = cp_data[1];
  assign fill1_ack = fill_ack[1];
  assign st1_req = st_req[1];
  assign st1_index = st_index[1];
  assign pw1_stop = stop;

  // port 2 requests
  assign cp2_req = cp_req[2];
  assign cp2_index = cp_index[2];
  assign cp2_data = cp_data[2];
  assign fill2_ack = fill_ack[2];
  assign st2_req = st_req[2];
  assign st2_index = st_index[2];
  assign pw2_stop = stop;

  // port 3 requests
  assign cp3_req = cp_req[3];
  assign cp3_index = cp_index[3];
  assign cp3_data = cp_data[3];
  assign fill3_ack = fill_ack[3];
  assign st3_req = st_req[3];
  assign st3_index = st_index[3];
  assign pw3_stop = stop;

endmodule
