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

endmodule
