module tx_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] stream_data,
  input  logic [2:0]  stream_count,
  output logic [31:0] ln_tx_data,
  output logic [3:0]  ln_tx_bvalid
);

  logic [3:0] stream_valid;
  logic [7:0] stream_byte [4];

  // prefix of valid stream bytes, idle bytes forced to 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stream_valid[k] = stream_count > 3'(k);
      stream_byte[k] = stream_data[8*k +: 8] & {8{stream_valid[k]}};
    end
  end

  // s0 and s2 on lane 0, s1 and s3 on lane 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_tx_bvalid <= '0;
      ln_tx_data <= '0;
    end else begin
      ln_tx_bvalid <= {stream_valid[3], stream_valid[1], stream_valid[2], stream_valid[0]};
      ln_tx_data <= {stream_byte[3], stream_byte[1], stream_byte[2], stream_byte[0]};
    end
  end

endmodule
