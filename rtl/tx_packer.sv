module tx_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_bytes,
  output logic [31:0] stream_data,
  output logic [2:0]  stream_count,
  output logic        busy
);

  logic [1:0] offset_q;
  logic [7:0] carry_q [3];
  logic [2:0] word_count;
  logic [2:0] total;
  logic full;
  logic [7:0] word_byte [4];
  logic [7:0] half_rotated [4];
  logic [7:0] rotated [4];

  // byte counts come with the word, so the loop never waits on read data
  assign word_count = {word_bytes == 2'd0, word_bytes};
  assign total = {1'b0, offset_q} + word_count;
  assign full = total[2];

  // rotate the word right by the offset, two mux levels
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_byte[k] = word_data[8*k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      half_rotated[k] = offset_q[1] ? word_byte[(k + 2) % 4] : word_byte[k];
    end
    for (int k = 0; k < 4; k++) begin
      rotated[k] = offset_q[0] ? half_rotated[(k + 3) % 4] : half_rotated[k];
    end
  end

  // carried bytes first, then the rotated word
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      stream_data[8*k +: 8] = (2'(k) < offset_q) ? carry_q[k] : rotated[k];
    end
    stream_data[31:24] = rotated[3];
  end

  // a partial cycle is sent only when no word follows
  always_comb begin
    if (word_valid) begin
      stream_count = full ? 3'd4 : 3'd0;
    end else begin
      stream_count = {1'b0, offset_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else begin
      offset_q <= word_valid ? total[1:0] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (!(word_valid && !full && 2'(k) < offset_q)) begin
        carry_q[k] <= rotated[k];
      end
    end
  end

  assign busy = offset_q != 2'd0;

endmodule
