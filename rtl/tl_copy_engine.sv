module tl_copy_engine
  import tl_pkg::*;
#(
  parameter int INDEX_W = $clog2(PATHS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               iso,

  // register writes to this port's entries
  input  logic               write_enable,
  input  logic [INDEX_W-1:0] write_index,
  input  logic               write_clear,
  output logic [PATHS-1:0]   clear_pending,

  // master table read
  input  logic               read_blocked,
  output logic [INDEX_W-1:0] read_index,
  input  logic [ENTRY_W-1:0] read_data,

  // copy and refill handshakes
  output logic               cp_req,
  output logic [PATH_W-1:0]  cp_index,
  output logic [ENTRY_W-1:0] cp_data,
  input  logic               cp_ack,
  input  logic               fill_req,
  output logic               fill_ack,

  output logic               busy,
  output logic               filled
);

  typedef enum logic [1:0] {
    COPY_SCAN,
    COPY_SETUP,
    COPY_SEND,
    COPY_RELEASE
  } copy_state_t;

  copy_state_t state;
  logic [PATHS-1:0] dirty;
  logic [PATHS-1:0] dirty_next;
  logic [PATHS-1:0] clear_next;
  logic [INDEX_W-1:0] scan;
  logic [INDEX_W-1:0] send_index;
  logic send_clear;
  logic ack_sync;
  logic fill_sync;
  logic fill_seen;
  logic filling;
  logic start;
  logic acked;
  logic [3:0] wait_count;
  logic expired;
  logic abandon;
  logic fill_start;

  // synchronizers
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cp_ack),
    .q(ack_sync)
  );

  sync_2ff u_fill_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fill_req),
    .q(fill_sync)
  );

  // send control
  assign read_index = scan;
  assign start = state == COPY_SCAN && !iso && !ack_sync && !read_blocked && dirty[scan];
  assign acked = state == COPY_SEND && ack_sync && !iso;
  assign expired = state == COPY_SEND && !ack_sync && &wait_count;
  assign abandon = ((state == COPY_SETUP || state == COPY_SEND) && iso) || expired;
  assign fill_start = fill_sync && !fill_seen && !iso;
  assign cp_index = PATH_W'(send_index);
  assign busy = |dirty || state != COPY_SCAN;

  // dirty bits, a write during a send sets its bit again
  always_comb begin
    dirty_next = dirty;
    if (start) begin
      dirty_next[scan] = 1'b0;
    end
    if (abandon) begin
      dirty_next[send_index] = 1'b1;
    end
    if (write_enable) begin
      dirty_next[write_index] = 1'b1;
    end
    if (fill_start) begin
      dirty_next = '1;
    end
  end

  // a clear is released by the acknowledge of its own send
  always_comb begin
    clear_next = clear_pending;
    if (acked && send_clear) begin
      clear_next[send_index] = 1'b0;
    end
    if (write_enable && write_clear) begin
      clear_next[write_index] = 1'b1;
    end
    if (iso) begin
      clear_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
      clear_pending <= '0;
    end else begin
      dirty <= dirty_next;
      clear_pending <= clear_next;
    end
  end

  // scan pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else if (state == COPY_SCAN) begin
      if (scan == INDEX_W'(PATHS - 1)) begin
        scan <= '0;
      end else begin
        scan <= scan + 1'b1;
      end
    end
  end

  // a port reset while cp_req is high leaves the send unanswered, because
  // the port serves a request only after it has seen it low, so the send is
  // dropped after 16 cycles and its entry stays dirty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state == COPY_SEND) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end
  end

  // four-phase send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COPY_SCAN;
      cp_req <= 1'b0;
      cp_data <= '0;
      send_index <= '0;
      send_clear <= 1'b0;
    end else begin
      case (state)
        COPY_SCAN: begin
          if (start) begin
            cp_data <= read_data;
            send_index <= scan;
            send_clear <= clear_pending[scan];
            state <= COPY_SETUP;
          end
        end
        COPY_SETUP: begin
          if (iso) begin
            state <= COPY_RELEASE;
          end else begin
            cp_req <= 1'b1;
            state <= COPY_SEND;
          end
        end
        COPY_SEND: begin
          if (iso || ack_sync || expired) begin
            cp_req <= 1'b0;
            state <= COPY_RELEASE;
          end
        end
        // a late acknowledge of a dropped send is waited out here and
        // releases nothing
        default: begin
          if (!ack_sync) begin
            state <= COPY_SCAN;
          end
        end
      endcase
    end
  end

  // refill, answered only with no dirty bit left and no send in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seen <= 1'b0;
      filling <= 1'b0;
      fill_ack <= 1'b0;
      filled <= 1'b0;
    end else begin
      fill_seen <= fill_sync;
      if (iso) begin
        filling <= 1'b0;
        fill_ack <= 1'b0;
        filled <= 1'b0;
      end else if (fill_start) begin
        filling <= 1'b1;
        fill_ack <= 1'b0;
        filled <= 1'b0;
      end else if (filling && fill_sync && !busy) begin
        filling <= 1'b0;
        fill_ack <= 1'b1;
        filled <= 1'b1;
      end else if (!fill_sync) begin
        fill_ack <= 1'b0;
      end
    end
  end

endmodule
