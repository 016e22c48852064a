package tl_pkg;

  // paths per port, set once from the first synthesis
  localparam int PATHS = 23;

  localparam int PATH_W = 6;
  localparam int ENTRY_W = 29;
  localparam int HOPID_BASE = 8;

  // path entry fields
  localparam int E_VALID = 28;
  localparam int E_HOPID_LSB = 17;
  localparam int E_ADAPTER_LSB = 11;
  localparam int E_SHARE_LSB = 7;
  localparam int E_WEIGHT_LSB = 3;
  localparam int E_PRIORITY_LSB = 0;

  // buffer geometry
  localparam int SLOT_ENTRIES = 33;
  localparam int TX_SLOTS = 7;
  localparam int RX_SLOTS = 15;

  // packets of one path taken into the TX buffer and not yet picked
  localparam int TX_PATH_LIMIT = 4;

  // status word indices
  localparam int ST_PORT = 0;
  localparam int ST_TX_DROP_INVALID = 1;
  localparam int ST_TX_DROP_CLEAR = 2;
  localparam int ST_TX_PACKETS = 3;
  localparam int ST_RX_HEC_ERRORS = 4;
  localparam int ST_RX_DROP_HOP = 5;
  localparam int ST_RX_DROP_CREDIT = 6;
  localparam int ST_RX_DROP_SLOT = 7;
  localparam int ST_RX_PACKETS = 8;

  localparam logic [7:0] HEC_COSET = 8'h55;

  // crc-8 (x^8 + x^2 + x + 1) over header bytes 0..2, msb first, then the coset
  function automatic logic [7:0] header_hec(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    logic [23:0] bits;
    logic [7:0] crc;
    bits = {byte0, byte1, byte2};
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ bits[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc ^ HEC_COSET;
  endfunction

  typedef struct packed {
    logic valid;
    logic [10:0] out_hopid;
    logic [5:0] adapter;
    logic [3:0] share;
    logic [3:0] weight;
    logic [2:0] prio;
  } path_entry_t;

endpackage
