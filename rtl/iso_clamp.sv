module iso_clamp #(
  parameter int   WIDTH = 1,
  parameter logic VALUE = 1'b0
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One kit gate per bit, so that each clamp stays a single always-on cell. iso is active low for a clamp to 0
  // (AND) and active high for a clamp to 1 (OR).
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (VALUE) begin : g_high
      OR2x2_ASAP7_75t_R u_or (
        .Y(q[i]),
        .A(d[i]),
        .B(iso)
      );
    end else begin : g_low
      AND2x2_ASAP7_75t_R u_and (
        .Y(q[i]),
        .A(d[i]),
        .B(iso)
      );
    end
  end

endmodule
