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

  // switched domain reset and isolation
  output logic        sw_rst_n,
  output logic        iso_west_n,
  output logic        iso_east_n,
  output logic        iso_east,

  // port 0, clamped handshakes from the switched domain
  input  logic        cp0_ack,
  input  logic        fill0_req,
  input  logic        st0_ack,
  input  logic [15:0] st0_data,
  input  logic        pw0_idle,

  // port 0, to the switched domain
  output logic        cp0_req,
  output logic [5:0]  cp0_index,
  output logic [28:0] cp0_data,
  output logic        fill0_ack,
  output logic        st0_req,
  output logic [3:0]  st0_index,
  output logic        pw0_stop,

  // port 1, clamped handshakes from the switched domain
  input  logic        cp1_ack,
  input  logic        fill1_req,
  input  logic        st1_ack,
  input  logic [15:0] st1_data,
  input  logic        pw1_idle,

  // port 1, to the switched domain
  output logic        cp1_req,
  output logic [5:0]  cp1_index,
  output logic [28:0] cp1_data,
  output logic        fill1_ack,
  output logic        st1_req,
  output logic [3:0]  st1_index,
  output logic        pw1_stop,

  // port 2, clamped handshakes from the switched domain
  input  logic        cp2_ack,
  input  logic        fill2_req,
  input  logic        st2_ack,
  input  logic [15:0] st2_data,
  input  logic        pw2_idle,

  // port 2, to the switched domain
  output logic        cp2_req,
  output logic [5:0]  cp2_index,
  output logic [28:0] cp2_data,
  output logic        fill2_ack,
  output logic        st2_req,
  output logic [3:0]  st2_index,
  output logic        pw2_stop,

  // port 3, clamped handshakes from the switched domain
  input  logic        cp3_ack,
  input  logic        fill3_req,
  input  logic        st3_ack,
  input  logic [15:0] st3_data,
  input  logic        pw3_idle,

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

  // handshakes and idle flags, clamped at the top
  assign port_cp_ack = {cp3_ack, cp2_ack, cp1_ack, cp0_ack};
  assign port_fill_req = {fill3_req, fill2_req, fill1_req, fill0_req};
  assign port_st_ack = {st3_ack, st2_ack, st1_ack, st0_ack};
  assign port_st_data = {st3_data, st2_data, st1_data, st0_data};
  assign port_idle = {pw3_idle, pw2_idle, pw1_idle, pw0_idle};

  // isolation enables for the clamps, all from the one isolation register
  assign iso_west_n = ~iso;
  assign iso_east_n = ~iso;
  assign iso_east = iso;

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
