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
  output logic        clear_done,

  input  logic        ad_tx_valid,
  output logic        ad_tx_ready,
  input  logic [31:0] ad_tx_data,
  input  logic        ad_tx_last,
  input  logic [1:0]  ad_tx_bytes,
  input  logic [5:0]  ad_tx_path,
  input  logic [3:0]  ad_tx_pdf,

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

endmodule
