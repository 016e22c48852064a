module case_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic [3:0] limit,
  output logic [3:0] count,
  output logic       at_limit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (enable) begin
      count <= count + 4'd1;
    end
  end

  assign at_limit = count == limit;

endmodule
