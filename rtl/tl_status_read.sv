module tl_status_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       iso,
  input  logic        start,
  input  logic [3:0]  index,
  output logic        done,
  output logic [15:0] word,
  output logic        st_req,
  output logic [3:0]  st_index,
  input  logic        st_ack,
  input  logic [15:0] st_data
);

  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_SETUP,
    STATUS_REQUEST,
    STATUS_RELEASE
  } status_state_t;

  status_state_t state;
  logic ack_sync;
  logic capture;
  logic [3:0] wait_count;
  logic expired;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(st_ack),
    .q(ack_sync)
  );

  // read data is taken beside the clamps while the request is still high,
  // which keeps the crossing path short, and passed on in the next cycle
  assign capture = state == STATUS_REQUEST && ack_sync && !iso;
  assign expired = state == STATUS_REQUEST && !ack_sync && &wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      word <= '0;
    end else begin
      done <= capture;
      if (capture) begin
        word <= st_data;
      end
    end
  end

  // a request that a port reset leaves unanswered is dropped after 16
  // cycles and raised again while the register port still waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state == STATUS_REQUEST) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATUS_IDLE;
      st_req <= 1'b0;
      st_index <= '0;
    end else begin
      case (state)
        STATUS_IDLE: begin
          if (start && !iso && !ack_sync) begin
            st_index <= index;
            state <= STATUS_SETUP;
          end
        end
        STATUS_SETUP: begin
          if (iso) begin
            state <= STATUS_RELEASE;
          end else begin
            st_req <= 1'b1;
            state <= STATUS_REQUEST;
          end
        end
        STATUS_REQUEST: begin
          if (iso || ack_sync || expired) begin
            st_req <= 1'b0;
            state <= STATUS_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= STATUS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
