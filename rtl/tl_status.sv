module tl_status
  import tl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_req,
  input  logic [3:0]  st_index,
  output logic        st_ack,
  output logic [15:0] st_data,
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

  logic req_sync;
  logic armed;
  logic loaded;
  logic [15:0] word;
  logic [15:0] word_hold;

  // st_req resets to 1 so that a request still high from before the reset
  // is never answered, as on the copy handshake
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(st_req),
    .q(req_sync)
  );

  // arm on the first low request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // status words, counters fill the low half
  always_comb begin
    case (st_index)
      4'(ST_PORT): word = {11'd0, stopping, tx_idle, rx_locked, shares_over, filled};
      4'(ST_TX_DROP_INVALID): word = tx_drop_invalid;
      4'(ST_TX_DROP_CLEAR): word = tx_drop_clear;
      4'(ST_TX_PACKETS): word = tx_packets;
      4'(ST_RX_HEC_ERRORS): word = rx_hec_errors;
      4'(ST_RX_DROP_HOP): word = rx_drop_hop;
      4'(ST_RX_DROP_CREDIT): word = rx_drop_credit;
      4'(ST_RX_DROP_SLOT): word = rx_drop_slot;
      4'(ST_RX_PACKETS): word = rx_packets;
      default: word = '0;
    endcase
  end

  // Data is taken a cycle ahead of the acknowledge and held through it. The word has no reset, because a reset
  // during the answer would change it under the band's capture: it changes only at a load, after the band has
  // dropped and raised its request again.
  always_ff @(posedge clk) begin
    if (rst_n && armed && req_sync && !st_ack && !loaded) begin
      word_hold <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      st_ack <= 1'b0;
    end else begin
      loaded <= 1'b0;
      if (armed && req_sync && !st_ack && !loaded) begin
        loaded <= 1'b1;
      end
      if (loaded) begin
        st_ack <= 1'b1;
      end else if (!req_sync) begin
        st_ack <= 1'b0;
      end
    end
  end

  assign st_data = word_hold;

endmodule
