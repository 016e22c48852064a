`timescale 1ns / 1ps

module gate_power_tb;

  import tl_model_pkg::*;
  import tb_bench_pkg::*;

  `include "gate_dut.svh"
  `include "supply.svh"

  localparam real TL_PERIOD_NS = 0.7407;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int TRAFFIC_CYCLES = 1200;
  localparam int RESUME_CYCLES = 1500;
  localparam int DRAIN_CYCLES = 12000;
  localparam int RESUMED_PACKETS = 4;
  localparam int WATCHDOG_US = 150;

  logic judge;
  logic adapter_hold;
  logic link_down;
  logic adapter_down;
  bit rail_off;
  bit held_off;
  bit ports_on;
  int clamp_cycles;
  int off_cycles;
  int unknown_adapter_cycles;
  int running_cycles;
  int off_reads;
  int delivered_before [4][2];
  int delivered_after [4][2];

  assign link_down = !rst_tl_n || !rst_cfg_n || pwr_sw_ack;
  assign adapter_down = adapter_hold || !rst_cfg_n || pwr_sw_ack;

  for (genvar n = 0; n < 4; n++) begin : g_port
    tb_link_partner #(.PORT(n)) u_partner (
      .clk(clk_tl),
      .port_down(link_down),
      .judge(judge),
      .rx_data(ln_rx_data[n]),
      .rx_bvalid(ln_rx_bvalid[n]),
      .rx_mark(ln_rx_mark[n]),
      .cg_valid(ln_cg_valid[n]),
      .cg_sync(ln_cg_sync[n]),
      .cg_hopid(ln_cg_hopid[n]),
      .cg_limit(ln_cg_limit[n]),
      .tx_data(ln_tx_data[n]),
      .tx_bvalid(ln_tx_bvalid[n]),
      .cr_valid(ln_cr_valid[n]),
      .cr_sync(ln_cr_sync[n]),
      .cr_hopid(ln_cr_hopid[n]),
      .cr_limit(ln_cr_limit[n])
    );

    tb_adapter #(.PORT(n)) u_adapter (
      .clk(clk_tl),
      .port_down(adapter_down),
      .stopping(!pwr_sw_req),
      .judge(judge),
      .tx_valid(ad_tx_valid[n]),
      .tx_ready(ad_tx_ready[n]),
      .tx_data(ad_tx_data[n]),
      .tx_last(ad_tx_last[n]),
      .tx_bytes(ad_tx_bytes[n]),
      .tx_path(ad_tx_path[n]),
      .tx_pdf(ad_tx_pdf[n]),
      .rx_valid(ad_rx_valid[n]),
      .rx_ready(ad_rx_ready[n]),
      .rx_data(ad_rx_data[n]),
      .rx_last(ad_rx_last[n]),
      .rx_bytes(ad_rx_bytes[n]),
      .rx_adapter(ad_rx_adapter[n]),
      .rx_hopid(ad_rx_hopid[n]),
      .rx_pdf(ad_rx_pdf[n]),
      .tx_path_ready(ad_tx_path_ready[n]),
      .rx_path_ready(ad_rx_path_ready[n])
    );
  end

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

  tb_power_driver u_power (
    .clk(clk_cfg),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_ack(pwr_sw_ack)
  );

  always @(posedge clk_tl) begin
    cycle <= cycle + 1;
  end

  // the rail goes off: switched cells drive X and switched flops lose their state
  task automatic supply_off();
    gate_supply_pkg::off = 1'b1;
    gate_supply_pkg::lost = !gate_supply_pkg::lost;
  endtask

  task automatic supply_on();
    gate_supply_pkg::off = 1'b0;
  endtask

  // pins in every cycle: clamped and known while the ports are off, known while they run
  always @(negedge clk_tl) begin
    if (judge && (rail_off || pwr_sw_ack !== 1'b0)) begin
      clamp_cycles++;
      if (rail_off) begin
        off_cycles++;
        if ($isunknown(ad_rx_valid[0]) && $isunknown(ad_tx_ready[3])) begin
          unknown_adapter_cycles++;
        end
      end
      if (pwr_sw_ack !== 1'b1) begin
        fail($sformatf("pwr_sw_ack is %b while the ports are off", pwr_sw_ack));
      end
      // the controller opens the clamps 4 clk_cfg cycles before its acknowledge falls, with the ports in reset,
      // and scan_out_tl then shows the chains' last flops
      if (held_off && scan_out_tl !== '0) begin
        fail($sformatf("scan_out_tl is %b while the ports are off, its clamp value is 0", scan_out_tl));
      end
      for (int p = 0; p < 4; p++) begin
        if ({ln_tx_data[p], ln_tx_bvalid[p], ln_cr_valid[p], ln_cr_sync[p], ln_cr_hopid[p], ln_cr_limit[p]} !== '0) begin
          fail($sformatf("port %0d lane outputs not at their clamp value 0 while off: data %h bvalid %b credit %b %b %h %h",
                         p, ln_tx_data[p], ln_tx_bvalid[p], ln_cr_valid[p], ln_cr_sync[p], ln_cr_hopid[p],
                         ln_cr_limit[p]));
        end
      end
    end
    if (judge && ports_on) begin
      running_cycles++;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown({ad_tx_ready[p], ad_rx_valid[p], ln_tx_data[p], ln_tx_bvalid[p], ln_cr_valid[p], ln_cr_sync[p]})) begin
          fail($sformatf("port %0d: unknown control or lane output while on: ready %b valid %b lanes %h/%b credit %b %b",
                         p, ad_tx_ready[p], ad_rx_valid[p], ln_tx_data[p], ln_tx_bvalid[p], ln_cr_valid[p],
                         ln_cr_sync[p]));
        end
        if (ad_rx_valid[p] === 1'b1 && $isunknown({ad_rx_data[p], ad_rx_last[p], ad_rx_bytes[p]})) begin
          fail($sformatf("port %0d: unknown word, last or byte count with ad%0d_rx_valid 1", p, p));
        end
        if (ln_cr_valid[p] === 1'b1 && $isunknown({ln_cr_hopid[p], ln_cr_limit[p]})) begin
          fail($sformatf("port %0d: unknown credit fields with ln%0d_cr_valid 1", p, p));
        end
      end
    end
  end

  task automatic tl_cycles(input int count);
    repeat (count) @(posedge clk_tl);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    u_cfg.read_register(address, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("register 0x%04h (%s) reads 0x%08h, expected 0x%08h", address, what, data, expected));
    end
  endtask

  task automatic write_path(input int port, input int path, input logic [28:0] entry);
    u_cfg.write_register(table_address(port, path), 32'(entry));
    model.write_entry(port, path, 32'(entry));
  endtask

  // the copy is whole; the far receiver then takes count messages on every valid path
  task automatic port_ready(input int port);
    logic [31:0] copy;
    int reads;
    tb_partner_control far;
    reads = 0;
    do begin
      u_cfg.read_register(REG_COPY, copy);
      reads++;
    end while ((copy[port] !== 1'b0 || copy[4 + port] !== 1'b1) && reads < 300);
    if (copy[port] !== 1'b0 || copy[4 + port] !== 1'b1) begin
      fail($sformatf("port %0d not filled (copy register 0x%08h)", port, copy));
    end
    model.settle(port);
    far = partner[port];
    for (int path = 0; path < PATHS; path++) begin
      entry_t entry;
      entry = model.master[port][path];
      if (entry.valid && !far.receiver.valid[entry.out_hopid]) begin
        far.receiver.open(entry.out_hopid, far.receive_share, 1);
      end
    end
    far.receiver.arm_all();

    // framing is locked by now, apart from the first few packets after the hunt
    if (far.lossy) begin
      far.lossy = 0;
      far.lossy_packets = 3;
    end
  endtask

  task automatic all_ports_ready();
    for (int p = 0; p < 4; p++) begin
      port_ready(p);
    end
  endtask

  task automatic count_deliveries(output int counts [4][2]);
    for (int p = 0; p < 4; p++) begin
      counts[p][0] = model.tx_expect.delivered[p];
      counts[p][1] = model.rx_expect.delivered[p];
    end
  endtask

  task automatic start_up();
    judge = 0;
    adapter_hold = 1;
    rst_tl_n = 0;
    rst_cfg_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in_tl = '0;
    scan_in_cfg = '0;
    repeat (4) @(posedge clk_cfg);
    judge = 1;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    @(negedge clk_tl);
    rst_tl_n = 1;
    adapter_hold = 0;
    u_power.wait_on(400);
    ports_on = 1;
    register_expect(REG_ID, 32'h4254_0000 | 32'(PATHS), "identity");
  endtask

  // two paths carry traffic; a few entries that are not valid hold other values to read back
  task automatic set_up_paths();
    for (int p = 0; p < 4; p++) begin
      write_path(p, 0, pack_entry(1, 'h100 + p * 'h40, p * 16, 8, 1, 0));
      write_path(p, 1, pack_entry(1, 'h101 + p * 'h40, p * 16 + 1, 7, 2, 0));
      for (int path = 2; path < PATHS; path += 5) begin
        write_path(p, path, pack_entry(0, 'h555 ^ (p << 8) ^ path, 63 - path, path % 16, (p + path) % 16, path % 8));
      end
    end
    all_ports_ready();
  endtask

  task automatic start_traffic();
    for (int p = 0; p < 4; p++) begin
      for (int path = 0; path < 2; path++) begin
        tb_flow flow;
        flow = new(path, 0, 1, 256, -1, 0);
        adapter[p].flows.push_back(flow);
        flow = new(path, HOPID_BASE + path, 1, 256, -1, 1);
        partner[p].flows.push_back(flow);
      end
      adapter[p].ready_percent = 90;
    end
  endtask

  // the supply is off: the band still answers, with its status at the clamp values and the table intact
  task automatic check_while_off();
    register_expect(REG_POWER, 32'h0000_0006, "power state while off");
    register_expect(REG_COPY, 32'h0000_0000, "copy state while off");
    for (int p = 0; p < 4; p++) begin
      for (int index = 0; index < 16; index++) begin
        register_expect(status_address(p, index), 32'h0, $sformatf("port %0d status word %0d while off", p, index));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int path = 0; path < PATHS; path++) begin
        register_expect(table_address(p, path), 32'(model.master[p][path]), $sformatf("port %0d path %0d", p, path));
      end
    end
    off_reads = 2 + 4 * 16 + 4 * PATHS;
  endtask

  task automatic drain();
    int waited;
    bit busy;
    for (int p = 0; p < 4; p++) begin
      adapter[p].stop_flows();
      partner[p].stop_flows();
    end
    waited = 0;
    do begin
      tl_cycles(16);
      waited += 16;
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (partner[p].waiting > 0 || partner[p].queue.size() > 0 || adapter[p].queue.size() > 0
            || model.tx_expect.pending_required(p) > 0 || model.rx_expect.pending_required(p) > 0) begin
          busy = 1;
        end
      end
    end while (busy && waited < DRAIN_CYCLES);
    for (int p = 0; p < 4; p++) begin
      model.tx_expect.report_missing(p);
      model.rx_expect.report_missing(p);
    end
    if (busy) begin
      fail($sformatf("traffic did not drain within %0d cycles", DRAIN_CYCLES));
    end
  endtask

  initial begin
    int cycles;
    $timeformat(-9, 3, " ns", 12);
    build();
    rail_off = 0;
    held_off = 0;
    ports_on = 0;
    clamp_cycles = 0;
    off_cycles = 0;
    unknown_adapter_cycles = 0;
    running_cycles = 0;
    off_reads = 0;
    void'($urandom(3));
    clk_tl = 0;
    clk_cfg = 0;
    fork
      forever #(TL_PERIOD_NS / 2.0) clk_tl = ~clk_tl;
      forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
      begin
        #(real'(WATCHDOG_US) * 1000.0);
        fail($sformatf("watchdog: still running after %0d us", WATCHDOG_US));
        $display("GATE FAIL");
        $fatal(1, "power-down run timed out");
      end
    join_none

    start_up();
    set_up_paths();
    start_traffic();
    tl_cycles(TRAFFIC_CYCLES);
    count_deliveries(delivered_before);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d before power-down: %0d packets out on the lanes, %0d to the adapter", p, delivered_before[p][0],
               delivered_before[p][1]);
      if (delivered_before[p][0] < RESUMED_PACKETS || delivered_before[p][1] < RESUMED_PACKETS) begin
        fail($sformatf("port %0d carried too little traffic before the power-down", p));
      end
    end

    // power-down through the handshake with traffic running; held packets are lost
    u_power.power_down(cycles);
    ports_on = 0;
    for (int p = 0; p < 4; p++) begin
      model.port_reset(p);
    end
    $display("pwr_sw_ack rose %0d clk_cfg cycles after pwr_sw_req fell", cycles);

    held_off = 1;
    rail_off = 1;
    supply_off();
    check_while_off();
    supply_on();
    rail_off = 0;

    // the word registers of the adapter links have no reset and held delivered words, so they show the lost state
    @(negedge clk_tl);
    for (int p = 0; p < 4; p++) begin
      checks++;
      if (!$isunknown(ad_rx_data[p])) begin
        fail($sformatf("ad%0d_rx_data reads %h with VDD_SW back: its state was not lost", p, ad_rx_data[p]));
      end
    end
    if (unknown_adapter_cycles != off_cycles) begin
      fail($sformatf("adapter outputs known in %0d of %0d cycles with VDD_SW off: the supply was not removed",
                     off_cycles - unknown_adapter_cycles, off_cycles));
    end

    // the controller holds isolation and the switched reset through its power-up sequence
    held_off = 0;
    u_power.power_up(cycles);
    ports_on = 1;
    $display("pwr_sw_ack fell %0d clk_cfg cycles after pwr_sw_good rose", cycles);
    register_expect(REG_POWER, 32'h0000_0021, "power state after power-up");
    all_ports_ready();
    count_deliveries(delivered_after);
    tl_cycles(RESUME_CYCLES);
    for (int p = 0; p < 4; p++) begin
      int lanes;
      int adapters;
      lanes = model.tx_expect.delivered[p] - delivered_after[p][0];
      adapters = model.rx_expect.delivered[p] - delivered_after[p][1];
      $display("port %0d after power-up: %0d packets out on the lanes, %0d to the adapter in %0d cycles", p, lanes,
               adapters, RESUME_CYCLES);
      checks++;
      if (lanes < RESUMED_PACKETS || adapters < RESUMED_PACKETS) begin
        fail($sformatf("port %0d: traffic did not resume after power-up", p));
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] status;
      u_cfg.read_register(status_address(p, ST_PORT), status);
      checks++;
      if (status[0] !== 1'b1 || status[4] !== 1'b0) begin
        fail($sformatf("port %0d status word 0x%08h after the run, expected filled and not stopping", p, status));
      end
    end

    $display("summary: %0d cells on VDD_SW, %0d always-on cells of the top and the band on VDD_AON", SWITCHED_CELLS,
             STRIP_CELLS);
    $display("summary: clamps checked in %0d clk_tl cycles (%0d with VDD_SW off), %0d register reads while off, outputs known in %0d running cycles",
             clamp_cycles, off_cycles, off_reads, running_cycles);
    for (int p = 0; p < 4; p++) begin
      $display("summary: port %0d lanes out %0d delivered %0d lost, adapter out %0d delivered %0d lost", p,
               model.tx_expect.delivered[p], model.tx_expect.lost[p], model.rx_expect.delivered[p],
               model.rx_expect.lost[p]);
    end
    $display("summary: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("GATE PASS");
    end else begin
      $display("GATE FAIL");
      $error("power-down run failed");
    end
    $finish;
  end

endmodule
