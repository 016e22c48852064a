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
  input  logic [15:0] sw_scan_out_tl,
  output logic [15:0] scan_out_tl,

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
  input  logic [31:0] sw0_st_data,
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
  input  logic [31:0] sw1_st_data,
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
  input  logic [31:0] sw2_st_data,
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
  input  logic [31:0] sw3_st_data,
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

  // TODO

endmodule
