module tl_path_copy
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        cp_req,
  input  logic [5:0]  cp_index,
  input  logic [28:0] cp_data,
  output logic        cp_ack,
  output logic        fill_req,
  input  logic        fill_ack,
  output logic        filled,
  output logic [PATHS*ENTRY_W-1:0] path_table,
  output logic        clear_valid,
  output logic [PATH_W-1:0] clear_index,
  input  logic        tx_clear_done
);

endmodule
