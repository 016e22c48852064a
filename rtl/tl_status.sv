module tl_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_req,
  input  logic [3:0]  st_index,
  output logic        st_ack,
  output logic [31:0] st_data,
  input  logic        filled,
  input  logic        shares_over,
  input  logic        rx_locked,
  input  logic        tx_idle,
  input  logic        stopping,
  input  logic [15:0] tx_drop_invalid,
  input  logic [15:0] tx_drop_clear,
  input  logic [15:0] tx_packets,
  input  logic [15:0] rx_hec_errors,
  input  logic [15:0] rx_drop_hop,
  input  logic [15:0] rx_drop_credit,
  input  logic [15:0] rx_drop_slot,
  input  logic [15:0] rx_packets
);

endmodule
