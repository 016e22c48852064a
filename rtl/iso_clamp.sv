module iso_clamp #(
  parameter int   WIDTH = 1,
  parameter logic VALUE = 1'b0
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (VALUE) begin : g_high
    assign q = d | {WIDTH{iso}};
  end else begin : g_low
    assign q = d & {WIDTH{~iso}};
  end

endmodule
