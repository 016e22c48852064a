`timescale 1ns / 1ps

module gate_scan_tb;

  `include "gate_dut.svh"
  `include "gate_inputs.svh"
  `include "chains.svh"

  // shift runs past the longest chain by this many bits, each checked at the output
  localparam int TAIL = 200;
  localparam int CLAMP_SHIFTS = 64;
  localparam int SHOWN = 20;

  int errors;
  int longest;
  bit sent_tl [TL_CHAINS][$];
  bit sent_cfg [CFG_CHAINS][$];
  int checked_tl [TL_CHAINS];
  int checked_cfg [CFG_CHAINS];

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("GATE ERROR %0t: %s", $realtime, text);
    end
  endfunction

  // one shift clock of 10 ns on the chosen domains, inputs changed and outputs read with the clocks low
  task automatic shift_cycle(input bit tl, input bit cfg);
    #5;
    clk_tl = tl;
    clk_cfg = cfg;
    #5;
    clk_tl = 0;
    clk_cfg = 0;
  endtask

  // an output bit after a number of shifts: unknown until the first bit sent has crossed the chain
  function automatic void check_bit(string name, int shifts, int length, logic expected, logic value, ref int checked);
    if (shifts < length) begin
      if (shifts == length - 1 && !$isunknown(value)) begin
        fail($sformatf("%s: known value %b after %0d shifts, before any bit sent can cross its %0d flops", name,
                       value, shifts, length));
      end
      return;
    end
    checked++;
    if (value !== expected) begin
      fail($sformatf("%s: bit %0d came out as %b after %0d shifts, expected %b", name, shifts - length, value,
                     shifts, expected));
    end
  endfunction

  task automatic shift_all_chains();
    int total;
    longest = 0;
    for (int c = 0; c < TL_CHAINS; c++) begin
      longest = TL_LENGTH[c] > longest ? TL_LENGTH[c] : longest;
    end
    for (int c = 0; c < CFG_CHAINS; c++) begin
      longest = CFG_LENGTH[c] > longest ? CFG_LENGTH[c] : longest;
    end
    total = longest + TAIL;
    for (int shifts = 0; shifts < total; shifts++) begin
      for (int c = 0; c < TL_CHAINS; c++) begin
        check_bit($sformatf("scan_out_tl[%0d]", c), shifts, TL_LENGTH[c],
                  shifts >= TL_LENGTH[c] ? sent_tl[c][shifts - TL_LENGTH[c]] ^ TL_INVERTS[c] : 1'bx, scan_out_tl[c],
                  checked_tl[c]);
        sent_tl[c].push_back(1'($urandom));
        scan_in_tl[c] = sent_tl[c][shifts];
      end
      for (int c = 0; c < CFG_CHAINS; c++) begin
        check_bit($sformatf("scan_out_cfg[%0d]", c), shifts, CFG_LENGTH[c],
                  shifts >= CFG_LENGTH[c] ? sent_cfg[c][shifts - CFG_LENGTH[c]] ^ CFG_INVERTS[c] : 1'bx,
                  scan_out_cfg[c], checked_cfg[c]);
        sent_cfg[c].push_back(1'($urandom));
        scan_in_cfg[c] = sent_cfg[c][shifts];
      end
      shift_cycle(1, 1);
    end
    for (int c = 0; c < TL_CHAINS; c++) begin
      if (checked_tl[c] < TAIL) begin
        fail($sformatf("scan_out_tl[%0d]: only %0d bits checked", c, checked_tl[c]));
      end
    end
    for (int c = 0; c < CFG_CHAINS; c++) begin
      if (checked_cfg[c] < TAIL) begin
        fail($sformatf("scan_out_cfg[%0d]: only %0d bits checked", c, checked_cfg[c]));
      end
    end
  endtask

  // The power controller is put in OFF by a reset out of test mode, and clk_cfg then stays low, so that a
  // shift cannot disturb it while the clk_tl chains shift behind the closed clamps.
  task automatic shift_isolated(output int inner_ones);
    inner_ones = 0;
    test_mode = 0;
    scan_en = 0;
    pwr_sw_req = 0;
    pwr_sw_good = 0;
    rst_cfg_n = 0;
    repeat (4) shift_cycle(1, 1);
    rst_cfg_n = 1;
    repeat (4) shift_cycle(1, 1);
    if (pwr_sw_ack !== 1'b1) begin
      fail($sformatf("pwr_sw_ack is %b after the band's reset, expected 1", pwr_sw_ack));
    end
    scan_en = 1;
    for (int shifts = 0; shifts < CLAMP_SHIFTS; shifts++) begin
      scan_in_tl = 20'($urandom);
      shift_cycle(1, 0);
      inner_ones += $countones(tl_chain_ends);
      if (scan_out_tl !== '0) begin
        fail($sformatf("scan_out_tl is %b with isolation on, expected 0", scan_out_tl));
      end
    end
  endtask

  task automatic shift_powered(output int outer_ones);
    int cycles;
    outer_ones = 0;
    scan_en = 0;
    pwr_sw_req = 1;
    pwr_sw_good = 1;
    cycles = 0;
    while (pwr_sw_ack !== 1'b0 && cycles < 100) begin
      shift_cycle(1, 1);
      cycles++;
    end
    if (pwr_sw_ack !== 1'b0) begin
      fail("the power controller did not power up the ports out of test mode");
    end
    scan_en = 1;
    for (int shifts = 0; shifts < CLAMP_SHIFTS; shifts++) begin
      scan_in_tl = 20'($urandom);
      shift_cycle(1, 0);
      outer_ones += $countones(scan_out_tl);
      if (scan_out_tl !== tl_chain_ends) begin
        fail($sformatf("scan_out_tl is %b with isolation off, the chains give %b", scan_out_tl,
                       tl_chain_ends));
      end
    end
  endtask

  initial begin
    int inner_ones;
    int outer_ones;
    $timeformat(-9, 1, " ns", 12);
    errors = 0;
    clk_tl = 0;
    clk_cfg = 0;
    rst_tl_n = 1;
    rst_cfg_n = 1;
    pwr_sw_req = 0;
    pwr_sw_good = 0;
    test_mode = 1;
    scan_en = 1;
    scan_in_tl = '0;
    scan_in_cfg = '0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    quiet_inputs();
    void'($urandom(7));

    shift_all_chains();
    for (int c = 0; c < TL_CHAINS; c++) begin
      $display("chain scan_in_tl[%0d]: %0d flops, %s, %0d bits checked", c, TL_LENGTH[c],
               TL_INVERTS[c] ? "inverting" : "not inverting", checked_tl[c]);
    end
    for (int c = 0; c < CFG_CHAINS; c++) begin
      $display("chain scan_in_cfg[%0d]: %0d flops, %s, %0d bits checked", c, CFG_LENGTH[c],
               CFG_INVERTS[c] ? "inverting" : "not inverting", checked_cfg[c]);
    end

    shift_isolated(inner_ones);
    if (inner_ones == 0) begin
      fail("the chains carried no 1 to the clamps while isolated, so the clamp check saw nothing");
    end
    shift_powered(outer_ones);
    if (outer_ones == 0) begin
      fail("scan_out_tl stayed 0 with isolation off");
    end
    $display("clamps: scan_out_tl 0 over %0d shifts with isolation on (%0d ones behind the clamps), equal to the chains over %0d shifts with isolation off (%0d ones)",
             CLAMP_SHIFTS, inner_ones, CLAMP_SHIFTS, outer_ones);

    $display("summary: %0d clk_tl and %0d clk_cfg chains shifted %0d times, %0d errors", TL_CHAINS, CFG_CHAINS,
             longest + TAIL, errors);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
