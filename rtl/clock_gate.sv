module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_en,
  output logic gclk
);

  // reset opens the gate so that gated registers take their reset value
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(open),
    .SE(test_en),
    .CLK(clk)
  );

endmodule
