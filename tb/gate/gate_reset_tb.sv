`timescale 1ns / 1ps

module gate_reset_tb;

  import tl_model_pkg::*;

  `include "gate_dut.svh"
  `include "gate_inputs.svh"

  localparam real TL_PERIOD_NS = 0.7407;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int SETTLED_CYCLES = 4;
  localparam int CONTROLS = 34;

  logic judge;
  bit checking;
  int unknown_cycles [CONTROLS];
  string first_unknown [CONTROLS];
  int checked_cycles;
  int idle_last_unknown [4];
  int read_answers;

  tb_cfg_driver u_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .judge(judge),
    .req(cfg_req),
    .write(cfg_write),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // outputs that must be known in every cycle, a bit each
  function automatic logic [CONTROLS-1:0] controls();
    logic [CONTROLS-1:0] value;
    for (int p = 0; p < 4; p++) begin
      value[8 * p +: 8] = {ad_tx_ready[p], ad_rx_valid[p], ln_tx_bvalid[p], ln_cr_valid[p], ln_cr_sync[p]};
    end
    value[32] = pwr_sw_ack;
    value[33] = cfg_ack;
    return value;
  endfunction

  function automatic string control_name(int index);
    string names [8];
    if (index == 32) begin
      return "pwr_sw_ack";
    end
    if (index == 33) begin
      return "cfg_ack";
    end
    names = '{"ln%0d_cr_sync", "ln%0d_cr_valid", "ln%0d_tx_bvalid[0]", "ln%0d_tx_bvalid[1]", "ln%0d_tx_bvalid[2]",
              "ln%0d_tx_bvalid[3]", "ad%0d_rx_valid", "ad%0d_tx_ready"};
    return $sformatf(names[index % 8], index / 8);
  endfunction

  always @(posedge clk_tl) begin
    cycle <= cycle + 1;
  end

  // last is part of the word that valid qualifies, so it must be known only with valid
  always @(negedge clk_tl) begin
    logic [CONTROLS-1:0] value;
    if (checking) begin
      value = controls();
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(value[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $sformatf("%0t", $realtime);
          end
          unknown_cycles[i]++;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (ad_rx_valid[p] === 1'b1 && $isunknown(ad_rx_last[p])) begin
          fail($sformatf("ad%0d_rx_last unknown with ad%0d_rx_valid 1", p, p));
        end
        if (ad_rx_valid[p] === 1'b0 && $isunknown(ad_rx_last[p])) begin
          idle_last_unknown[p]++;
        end
      end
    end
  end

  // read data is known whenever the acknowledge answers a read
  always @(negedge clk_cfg) begin
    if (checking && cfg_ack === 1'b1 && cfg_write === 1'b0) begin
      read_answers++;
      if ($isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata is %h while cfg_ack answers a read", cfg_rdata));
      end
    end
  end

  initial begin
    logic [31:0] data;
    int cycles;
    int unknown_outputs;
    $timeformat(-9, 3, " ns", 12);
    judge = 0;
    checking = 0;
    checked_cycles = 0;
    read_answers = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      idle_last_unknown[p] = 0;
    end
    clk_tl = 0;
    clk_cfg = 0;
    rst_tl_n = 0;
    rst_cfg_n = 0;
    pwr_sw_req = 1;
    pwr_sw_good = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in_tl = '0;
    scan_in_cfg = '0;
    quiet_inputs();
    fork
      forever #(TL_PERIOD_NS / 2.0) clk_tl = ~clk_tl;
      forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
    join_none

    // every flop starts unknown; the checks start once both resets have had a few edges of their clocks
    repeat (SETTLED_CYCLES) @(posedge clk_cfg);
    checking = 1;
    judge = 1;
    repeat (RESET_CFG_CYCLES - SETTLED_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    @(negedge clk_tl);
    rst_tl_n = 1;

    cycles = 0;
    while (pwr_sw_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_cfg);
      cycles++;
    end
    if (pwr_sw_ack !== 1'b0) begin
      fail("pwr_sw_ack did not fall after the resets");
    end

    // the refill runs to its end, then every port takes first words on every path, all of them invalid
    cycles = 0;
    do begin
      u_cfg.read_register(REG_COPY, data);
      cycles++;
    end while (data[7:4] !== 4'hF && cycles < 100);
    if (data[7:4] !== 4'hF) begin
      fail($sformatf("copy register 0x%08h: the ports were not filled after the resets", data));
    end
    repeat (20) @(negedge clk_tl);
    for (int p = 0; p < 4; p++) begin
      if (ad_tx_path_ready[p] !== '1) begin
        fail($sformatf("ad%0d_tx_path_ready is %h once the port is filled", p, ad_tx_path_ready[p]));
      end
    end
    u_cfg.read_register(REG_ID, data);
    if (data !== (32'h4254_0000 | 32'(PATHS))) begin
      fail($sformatf("identity register reads 0x%08h", data));
    end
    u_cfg.read_register(REG_POWER, data);
    if (data !== 32'h0000_0021) begin
      fail($sformatf("power register reads 0x%08h with the ports on, expected 0x00000021", data));
    end
    repeat (200) @(negedge clk_tl);
    checking = 0;

    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        unknown_outputs++;
        fail($sformatf("%s unknown in %0d of %0d cycles, first at %s", control_name(i), unknown_cycles[i],
                       checked_cycles, first_unknown[i]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      $display("ad%0d_rx_last unknown with ad%0d_rx_valid 0 in %0d of %0d cycles", p, p, idle_last_unknown[p],
               checked_cycles);
    end
    $display("summary: %0d control outputs checked over %0d clk_tl cycles from reset, %0d ever unknown, %0d read answers checked, %0d errors",
             CONTROLS, checked_cycles, unknown_outputs, read_answers, errors);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
