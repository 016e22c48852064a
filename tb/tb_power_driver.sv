module tb_power_driver
  import tl_model_pkg::*;
(
  input  logic clk,
  output logic pwr_sw_req,
  output logic pwr_sw_good,
  input  logic pwr_sw_ack
);

  // STOPPING gives up after 256 cycles; POWERUP takes 20 and the synchronizers a few more
  localparam int DOWN_TIMEOUT = 400;
  localparam int UP_TIMEOUT = 200;

  initial begin
    pwr_sw_req = 1;
    pwr_sw_good = 1;
  end

  task automatic power_down(output int cycles);
    @(negedge clk);
    pwr_sw_req = 0;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!pwr_sw_ack && cycles < DOWN_TIMEOUT);
    if (!pwr_sw_ack) begin
      fail("power: no acknowledge after pwr_sw_req fell");
    end
    repeat (4) @(negedge clk);
    pwr_sw_good = 0;
  endtask

  task automatic power_up(output int cycles);
    @(negedge clk);
    pwr_sw_req = 1;
    repeat (6) @(negedge clk);
    pwr_sw_good = 1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (pwr_sw_ack && cycles < UP_TIMEOUT);
    if (pwr_sw_ack) begin
      fail("power: acknowledge still high after the supply came back");
    end
  endtask

  task automatic wait_on(input int limit);
    int cycles;
    cycles = 0;
    while (pwr_sw_ack && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (pwr_sw_ack) begin
      fail("power: ports not on");
    end
  endtask

endmodule
