module rx_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ln_rx_data,
  input  logic [3:0]  ln_rx_bvalid,
  input  logic [1:0]  ln_rx_mark,
  output logic [31:0] data,
  output logic [3:0]  bvalid
);

  localparam int DEPTH = 4;

  logic [15:0] lane0_data [DEPTH];
  logic [15:0] lane1_data [DEPTH];
  logic [1:0]  lane0_valid [DEPTH];
  logic [1:0]  lane1_valid [DEPTH];
  logic [DEPTH-1:0] lane0_mark;
  logic [DEPTH-1:0] lane1_mark;
  logic [DEPTH-1:0] lane0_delay;
  logic [DEPTH-1:0] lane1_delay;
  logic lane0_pair;
  logic lane1_pair;
  logic [1:0] lane0_skew;
  logic [1:0] lane1_skew;

  // input register and history, entry 0 is the input register
  always_ff @(posedge clk) begin
    lane0_data[0] <= ln_rx_data[15:0];
    lane1_data[0] <= ln_rx_data[31:16];
    for (int i = 1; i < DEPTH; i++) begin
      lane0_data[i] <= lane0_data[i-1];
      lane1_data[i] <= lane1_data[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        lane0_valid[i] <= '0;
        lane1_valid[i] <= '0;
      end
      lane0_mark <= '0;
      lane1_mark <= '0;
    end else begin
      lane0_valid[0] <= ln_rx_bvalid[1:0];
      lane1_valid[0] <= ln_rx_bvalid[3:2];
      for (int i = 1; i < DEPTH; i++) begin
        lane0_valid[i] <= lane0_valid[i-1];
        lane1_valid[i] <= lane1_valid[i-1];
      end
      lane0_mark <= {lane0_mark[DEPTH-2:0], ln_rx_mark[0]};
      lane1_mark <= {lane1_mark[DEPTH-2:0], ln_rx_mark[1]};
    end
  end

  // mark pairing
  // a new mark on one lane pairs with a mark of the other lane up to three
  // cycles older, and the lane whose mark came first is delayed by the gap
  always_comb begin
    lane0_pair = 1'b0;
    lane0_skew = '0;
    lane1_pair = 1'b0;
    lane1_skew = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (lane1_mark[s]) begin
        lane0_pair = lane0_mark[0];
        lane1_skew = 2'(s);
      end
      if (lane0_mark[s] && s != 0) begin
        lane1_pair = lane1_mark[0];
        lane0_skew = 2'(s);
      end
    end
  end

  // delays are one-hot, and all zero until the first mark pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_delay <= '0;
      lane1_delay <= '0;
    end else if (lane0_pair) begin
      lane0_delay <= DEPTH'(1);
      lane1_delay <= DEPTH'(1) << lane1_skew;
    end else if (lane1_pair) begin
      lane0_delay <= DEPTH'(1) << lane0_skew;
      lane1_delay <= DEPTH'(1);
    end
  end

  // aligned output
  always_comb begin
    data = '0;
    bvalid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (lane0_delay[i]) begin
        data[15:0] = data[15:0] | lane0_data[i];
        bvalid[1:0] = bvalid[1:0] | lane0_valid[i];
      end
      if (lane1_delay[i]) begin
        data[31:16] = data[31:16] | lane1_data[i];
        bvalid[3:2] = bvalid[3:2] | lane1_valid[i];
      end
    end
  end

endmodule
