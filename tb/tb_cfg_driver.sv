module tb_cfg_driver
  import tl_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int TIMEOUT = 4000;

  bit busy;
  bit pending_write;
  logic [15:0] pending_address;
  bit strict_timing;
  bit hold_allowed;
  bit linger;
  int reset_cycles;

  initial begin
    req = 0;
    write = 0;
    addr = '0;
    wdata = '0;
    busy = 0;
    pending_write = 0;
    pending_address = '0;
    strict_timing = 1;
    hold_allowed = 1;
    linger = 0;
    reset_cycles = 0;
  end

  // the host drives and samples on the falling edge, so that no simulator can order its request
  // against the rising edge that takes it
  task automatic start(input bit is_write, input logic [15:0] address, input logic [31:0] data);
    busy = 1;
    pending_write = is_write;
    pending_address = address;
    @(negedge clk);
    req = 1;
    write = is_write;
    addr = address;
    wdata = data;
  endtask

  // a plain access is answered within 4 cycles of the request being seen, a status read of a running
  // port within 16; the bench allows two more for the input registers. A table write waits longer
  // only where the caller says a clear may hold it.
  task automatic complete(output logic [31:0] read_data, output bit ok);
    int count;
    int bound;
    ok = 1;
    bound = pending_address[15:12] == 4'h2 ? 18 : pending_address[15:12] == 4'h1 && pending_write && hold_allowed ? TIMEOUT : 6;
    count = 0;
    read_data = '0;
    do begin
      @(negedge clk);
      count++;
    end while (!ack && count < TIMEOUT);
    if (!ack) begin
      fail($sformatf("register port: no acknowledge for address 0x%04h", pending_address));
      ok = 0;
    end else if (count > bound && strict_timing) begin
      fail($sformatf("register port: address 0x%04h answered after %0d cycles, allowed %0d", pending_address, count, bound));
    end
    read_data = rdata;

    // a lingering host keeps its request up for a cycle after the acknowledge
    if (linger) begin
      @(negedge clk);
    end
    req = 0;
    write = 1'($urandom);
    wdata = $urandom;
    count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (ack && count < TIMEOUT);
    if (ack) begin
      fail("register port: acknowledge stays high after the request fell");
      ok = 0;
    end
    busy = 0;
  endtask

  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    bit ok;
    start(is_write, address, data);
    complete(read_data, ok);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(0, address, '0, data);
  endtask

  // the acknowledge only ever answers a request, and rests while the band is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (judge && ack && !req && !busy) begin
      fail("register port: acknowledge without a request");
    end
    if (judge && reset_cycles >= 2 && ack) begin
      fail("register port: acknowledge while rst_cfg_n is low");
    end
  end

endmodule
