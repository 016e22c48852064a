module tl_path_table
  import tl_pkg::*;
#(
  parameter int INDEX_W = $clog2(PATHS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               write_enable,
  input  logic [INDEX_W-1:0] write_index,
  input  logic [ENTRY_W-1:0] write_data,
  input  logic [INDEX_W-1:0] read_index,
  output logic [ENTRY_W-1:0] read_data
);

  logic [ENTRY_W-1:0] entry [PATHS];

  // one clock gate per entry
  for (genvar i = 0; i < PATHS; i++) begin : g_entry
    logic gclk;
    logic [ENTRY_W-1:0] value;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_enable && write_index == INDEX_W'(i)),
      .rst_n(rst_n),
      .test_en(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  assign read_data = entry[read_index];

endmodule
