module ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [1:0]  wr_half,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_en_q;
  logic [6:0] wr_addr_q;
  logic [1:0] wr_half_q;
  logic [63:0] wr_data_q;
  logic rd_en_q;
  logic [6:0] rd_addr_q;
  logic wr_regs_clk;
  logic rd_regs_clk;
  logic macro_wclk;
  logic macro_rclk;

  // enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  // write address, data and mask
  clock_gate u_wr_regs_gate (
    .clk(clk),
    .enable(wr_en),
    .rst_n(rst_n),
    .test_en(test_en),
    .gclk(wr_regs_clk)
  );

  always_ff @(posedge wr_regs_clk) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      wr_half_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_addr_q <= wr_addr;
      wr_half_q <= wr_half;
      wr_data_q <= wr_data;
    end
  end

  // read address
  clock_gate u_rd_regs_gate (
    .clk(clk),
    .enable(rd_en),
    .rst_n(rst_n),
    .test_en(test_en),
    .gclk(rd_regs_clk)
  );

  always_ff @(posedge rd_regs_clk) begin
    if (!rst_n) begin
      rd_addr_q <= '0;
    end else begin
      rd_addr_q <= rd_addr;
    end
  end

  // macro clocks run only on an access
  clock_gate u_wclk_gate (
    .clk(clk),
    .enable(wr_en_q),
    .rst_n(1'b1),
    .test_en(test_en),
    .gclk(macro_wclk)
  );

  clock_gate u_rclk_gate (
    .clk(clk),
    .enable(rd_en_q),
    .rst_n(1'b1),
    .test_en(test_en),
    .gclk(macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(macro_rclk),
    .ren_in(rd_en_q),
    .raddr_in(rd_addr_q),
    .rdata_out(rd_data),
    .wclk(macro_wclk),
    .wen_in(wr_en_q),
    .waddr_in(wr_addr_q),
    .wdata_in(wr_data_q),
    .wmask_in({{32{wr_half_q[1]}}, {32{wr_half_q[0]}}})
  );

endmodule
