module tl_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pwr_sw_req,
  input  logic       pwr_sw_good,
  output logic       pwr_sw_ack,
  input  logic [3:0] port_idle,
  output logic       iso,
  output logic       sw_rst_n,
  output logic       stop,
  output logic [2:0] state_code
);

  typedef enum logic [1:0] {
    POWER_OFF      = 2'd0,
    POWER_UP       = 2'd1,
    POWER_ON       = 2'd2,
    POWER_STOPPING = 2'd3
  } power_state_t;

  power_state_t state;
  logic req_sync;
  logic good_sync;
  logic [3:0] idle_sync;
  logic [7:0] count;
  logic iso_hold;
  logic reset_hold_n;
  logic stop_hold;

  // synchronizers
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_sw_req),
    .q(req_sync)
  );

  sync_2ff u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_sw_good),
    .q(good_sync)
  );

  for (genvar n = 0; n < 4; n++) begin : g_idle_sync
    sync_2ff #(
      .RESET_VALUE(1'b1)
    ) u_idle_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(port_idle[n]),
      .q(idle_sync[n])
    );
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_OFF;
      count <= '0;
      iso_hold <= 1'b1;
      reset_hold_n <= 1'b0;
      stop_hold <= 1'b0;
      pwr_sw_ack <= 1'b1;
    end else begin
      case (state)
        POWER_OFF: begin
          if (req_sync && good_sync) begin
            count <= '0;
            state <= POWER_UP;
          end
        end
        POWER_UP: begin
          count <= count + 1'b1;
          if (count == 8'd15) begin
            iso_hold <= 1'b0;
          end else if (count == 8'd19) begin
            reset_hold_n <= 1'b1;
            pwr_sw_ack <= 1'b0;
            state <= POWER_ON;
          end
        end
        POWER_ON: begin
          if (!req_sync) begin
            stop_hold <= 1'b1;
            count <= '0;
            state <= POWER_STOPPING;
          end
        end
        default: begin
          count <= count + 1'b1;
          if (!iso_hold) begin
            if (&idle_sync || &count) begin
              iso_hold <= 1'b1;
            end
          end else if (reset_hold_n) begin
            reset_hold_n <= 1'b0;
          end else begin
            pwr_sw_ack <= 1'b1;
            stop_hold <= 1'b0;
            state <= POWER_OFF;
          end
        end
      endcase
    end
  end

  // scan releases isolation and the switched reset
  assign iso = iso_hold & ~test_mode;
  assign sw_rst_n = reset_hold_n | test_mode;
  assign stop = stop_hold & ~test_mode;
  assign state_code = {1'b0, state};

endmodule
