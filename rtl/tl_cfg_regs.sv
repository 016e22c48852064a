module tl_cfg_regs
  import tl_pkg::*;
#(
  parameter int INDEX_W = $clog2(PATHS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // register port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [15:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,

  // power and copy state
  input  logic                          iso,
  input  logic                          sw_rst_n,
  input  logic [2:0]                    power_state,
  input  logic [3:0]                    copy_busy,
  input  logic [3:0]                    copy_filled,

  // master tables
  output logic [3:0]                    table_select,
  output logic [INDEX_W-1:0]            table_index,
  output logic [3:0]                    write_enable,
  output logic [ENTRY_W-1:0]            write_data,
  output logic                          write_clear,
  input  logic [3:0][ENTRY_W-1:0]       read_data,
  input  logic [3:0][PATHS-1:0]         clear_pending,

  // status reads
  output logic [3:0]                    status_start,
  output logic [3:0]                    status_index,
  input  logic [3:0]                    status_done,
  input  logic [3:0][15:0]              status_word
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_TABLE,
    CFG_STATUS,
    CFG_DONE
  } cfg_state_t;

  localparam logic [31:0] ID_WORD = {16'h4254, 8'h00, 8'(PATHS)};

  cfg_state_t state;
  logic [1:0] port;
  logic [5:0] path;
  logic [3:0] port_select;
  logic is_table;
  logic is_status;
  logic [31:0] fixed_word;
  logic [ENTRY_W-1:0] entry;
  logic hold;
  logic unused_bits;

  // the host holds address and data until the acknowledge, so they are decoded unregistered
  assign port = cfg_addr[9:8];
  assign path = cfg_addr[7:2];
  assign port_select = 4'b0001 << port;
  assign is_table = cfg_addr[15:10] == 6'b000100 && path < 6'(PATHS);
  assign is_status = cfg_addr[15:10] == 6'b001000 && cfg_addr[7:6] == 2'b00;
  assign table_index = INDEX_W'(path);
  assign status_index = cfg_addr[5:2];
  assign unused_bits = ^{cfg_addr[1:0], cfg_wdata[31:ENTRY_W]};

  // identification, power and copy words
  always_comb begin
    case (cfg_addr[15:2])
      14'd0: fixed_word = ID_WORD;
      14'd1: fixed_word = {25'd0, power_state, 1'b0, ~sw_rst_n, iso, ~iso & sw_rst_n};
      14'd2: fixed_word = {24'd0, copy_filled, copy_busy};
      default: fixed_word = '0;
    endcase
  end

  // table write, weight and priority alone change on a valid entry
  assign entry = read_data[port];
  assign hold = clear_pending[port][table_index];
  assign write_clear = entry[E_VALID] && !cfg_wdata[E_VALID];

  always_comb begin
    write_data = cfg_wdata[ENTRY_W-1:0];
    if (entry[E_VALID] && cfg_wdata[E_VALID]) begin
      write_data[ENTRY_W-1:E_SHARE_LSB] = entry[ENTRY_W-1:E_SHARE_LSB];
    end
  end

  // a write waiting on a clear leaves the read mux to the copy engine
  assign table_select = state == CFG_TABLE && !(cfg_write && hold) ? port_select : 4'b0000;
  assign write_enable = state == CFG_TABLE && cfg_write && !hold ? port_select : 4'b0000;
  assign status_start = state == CFG_STATUS && !iso ? port_select : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CFG_IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        CFG_IDLE: begin
          if (cfg_req) begin
            if (is_table) begin
              state <= CFG_TABLE;
            end else if (is_status && !cfg_write) begin
              state <= CFG_STATUS;
            end else begin
              cfg_rdata <= cfg_write ? '0 : fixed_word;
              cfg_ack <= 1'b1;
              state <= CFG_DONE;
            end
          end
        end
        CFG_TABLE: begin
          if (!cfg_write) begin
            cfg_rdata <= 32'(entry);
            cfg_ack <= 1'b1;
            state <= CFG_DONE;
          end else if (!hold) begin
            cfg_rdata <= '0;
            cfg_ack <= 1'b1;
            state <= CFG_DONE;
          end
        end
        CFG_STATUS: begin
          if (iso) begin
            cfg_rdata <= '0;
            cfg_ack <= 1'b1;
            state <= CFG_DONE;
          end else if (|(status_done & port_select)) begin
            cfg_rdata <= 32'(status_word[port]);
            cfg_ack <= 1'b1;
            state <= CFG_DONE;
          end
        end
        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

endmodule
