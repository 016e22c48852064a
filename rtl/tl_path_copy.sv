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
  output logic [PATHS-1:0] hopid_taken,
  input  logic        tx_clear_done
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_UPDATE,
    COPY_CLEAR,
    COPY_ACK
  } copy_state_t;

  copy_state_t state;
  logic req_sync;
  logic armed;
  logic serve;
  logic fill_ack_sync;
  logic [PATH_W-1:0] index;
  logic [ENTRY_W-1:0] data;
  logic [PATHS-1:0] hit;
  logic [PATHS-1:0] valid;
  logic update;
  logic clearing;
  logic [4:0] quiet_count;
  logic quiet;

  // synchronizers
  // cp_req resets to 1 so that only a sampled low arms the port, and a
  // request still high from before the reset is never served
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cp_req),
    .q(req_sync)
  );

  sync_2ff u_fill_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fill_ack),
    .q(fill_ack_sync)
  );

  // arm on the first low request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign serve = armed && req_sync;

  // index and data are held by the sender while the request is high, and
  // are taken into local registers first to keep the crossing path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      data <= '0;
    end else if (state == COPY_IDLE && serve) begin
      index <= cp_index;
      data <= cp_data;
    end
  end

  assign update = state == COPY_UPDATE;
  assign clearing = |(valid & hit) && !data[E_VALID];

  // a path set with the output hopid of another valid path takes that path's sync away in the update cycle,
  // before the new path's first count message can re-base the partner
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      hopid_taken[i] = update && data[E_VALID] && !(|(valid & hit)) && valid[i] && !hit[i]
        && path_table[ENTRY_W*i + E_HOPID_LSB +: 11] == data[E_HOPID_LSB +: 11];
    end
  end

  // copy table, one clock gate per entry
  for (genvar i = 0; i < PATHS; i++) begin : g_entry
    logic gclk;
    logic [ENTRY_W-1:0] value;

    assign hit[i] = index == PATH_W'(i);

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(update && hit[i]),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= data;
      end
    end

    assign valid[i] = value[E_VALID];
    assign path_table[ENTRY_W*i +: ENTRY_W] = value;
  end

  // update, then a clear waits for the transmitter before the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COPY_IDLE;
      cp_ack <= 1'b0;
      clear_valid <= 1'b0;
      clear_index <= '0;
    end else begin
      clear_valid <= 1'b0;
      case (state)
        COPY_IDLE: begin
          if (serve) begin
            state <= COPY_UPDATE;
          end
        end
        COPY_UPDATE: begin
          clear_index <= index;
          if (clearing) begin
            clear_valid <= 1'b1;
            state <= COPY_CLEAR;
          end else begin
            cp_ack <= 1'b1;
            state <= COPY_ACK;
          end
        end
        COPY_CLEAR: begin
          if (tx_clear_done) begin
            cp_ack <= 1'b1;
            state <= COPY_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            cp_ack <= 1'b0;
            state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  // refill after reset
  // fill_req stays low for 25 cycles after reset (over four clk_cfg periods),
  // so that the engine sees every port reset even within a refill
  assign quiet = quiet_count == 5'd24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      fill_req <= 1'b0;
      filled <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= quiet_count + 1'b1;
      end
      if (fill_req && fill_ack_sync) begin
        fill_req <= 1'b0;
        filled <= 1'b1;
      end else if (!filled && quiet && !fill_ack_sync) begin
        fill_req <= 1'b1;
      end
    end
  end

endmodule
