module SW_fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        supply_off,
  input  logic        supply_lost
);

  // bits written since VDD_SW last came up; the others read X
  logic [63:0] written [0:127];
  logic [63:0] read_written;
  logic [63:0] inner_data;

  fakeregfile_128x64 u_macro (
    .rclk(rclk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(inner_data),
    .wclk(wclk),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in)
  );

  initial begin
    foreach (written[entry]) begin
      written[entry] = '0;
    end
    read_written = '0;
  end

  always @(supply_lost) begin
    foreach (written[entry]) begin
      written[entry] = '0;
    end
    read_written = '0;
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !supply_off) begin
      written[waddr_in] <= written[waddr_in] | wmask_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !supply_off) begin
      read_written <= written[raddr_in];
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      rdata_out[bit_index] = supply_off || !read_written[bit_index] ? 1'bx : inner_data[bit_index];
    end
  end

endmodule
