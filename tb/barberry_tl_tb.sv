`timescale 1ns / 1ps

`define BENCH_PORT(n) \
    .ln``n``_rx_data(ln_rx_data[n]), \
    .ln``n``_rx_bvalid(ln_rx_bvalid[n]), \
    .ln``n``_rx_mark(ln_rx_mark[n]), \
    .ln``n``_cg_valid(ln_cg_valid[n]), \
    .ln``n``_cg_sync(ln_cg_sync[n]), \
    .ln``n``_cg_hopid(ln_cg_hopid[n]), \
    .ln``n``_cg_limit(ln_cg_limit[n]), \
    .ln``n``_tx_data(ln_tx_data[n]), \
    .ln``n``_tx_bvalid(ln_tx_bvalid[n]), \
    .ln``n``_cr_valid(ln_cr_valid[n]), \
    .ln``n``_cr_sync(ln_cr_sync[n]), \
    .ln``n``_cr_hopid(ln_cr_hopid[n]), \
    .ln``n``_cr_limit(ln_cr_limit[n]), \
    .ad``n``_tx_valid(ad_tx_valid[n]), \
    .ad``n``_tx_ready(ad_tx_ready[n]), \
    .ad``n``_tx_data(ad_tx_data[n]), \
    .ad``n``_tx_last(ad_tx_last[n]), \
    .ad``n``_tx_bytes(ad_tx_bytes[n]), \
    .ad``n``_tx_path(ad_tx_path[n]), \
    .ad``n``_tx_pdf(ad_tx_pdf[n]), \
    .ad``n``_tx_path_ready(ad_tx_path_ready[n]), \
    .ad``n``_rx_valid(ad_rx_valid[n]), \
    .ad``n``_rx_ready(ad_rx_ready[n]), \
    .ad``n``_rx_path_ready(ad_rx_path_ready[n]), \
    .ad``n``_rx_data(ad_rx_data[n]), \
    .ad``n``_rx_last(ad_rx_last[n]), \
    .ad``n``_rx_bytes(ad_rx_bytes[n]), \
    .ad``n``_rx_adapter(ad_rx_adapter[n]), \
    .ad``n``_rx_hopid(ad_rx_hopid[n]), \
    .ad``n``_rx_pdf(ad_rx_pdf[n])

module barberry_tl_tb;

  import tl_model_pkg::*;
  import tb_bench_pkg::*;

  real period_ns;
  real cfg_period_ns;
  string period_clock;
  string test_name;
  int seed;
  int watchdog_us;

  logic clk_tl;
  logic clk_cfg;
  logic rst_tl_n;
  logic rst_cfg_n;
  logic pwr_sw_req;
  logic pwr_sw_ack;
  logic pwr_sw_good;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in_tl;
  logic [19:0] scan_out_tl;
  logic [4:0] scan_in_cfg;
  logic [4:0] scan_out_cfg;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic [31:0] ln_rx_data [PORTS];
  logic [3:0] ln_rx_bvalid [PORTS];
  logic [1:0] ln_rx_mark [PORTS];
  logic ln_cg_valid [PORTS];
  logic ln_cg_sync [PORTS];
  logic [10:0] ln_cg_hopid [PORTS];
  logic [7:0] ln_cg_limit [PORTS];
  logic [31:0] ln_tx_data [PORTS];
  logic [3:0] ln_tx_bvalid [PORTS];
  logic ln_cr_valid [PORTS];
  logic ln_cr_sync [PORTS];
  logic [10:0] ln_cr_hopid [PORTS];
  logic [7:0] ln_cr_limit [PORTS];
  logic ad_tx_valid [PORTS];
  logic ad_tx_ready [PORTS];
  logic [31:0] ad_tx_data [PORTS];
  logic ad_tx_last [PORTS];
  logic [1:0] ad_tx_bytes [PORTS];
  logic [5:0] ad_tx_path [PORTS];
  logic [3:0] ad_tx_pdf [PORTS];
  logic ad_rx_valid [PORTS];
  logic ad_rx_ready [PORTS];
  logic [31:0] ad_rx_data [PORTS];
  logic ad_rx_last [PORTS];
  logic [1:0] ad_rx_bytes [PORTS];
  logic [5:0] ad_rx_adapter [PORTS];
  logic [10:0] ad_rx_hopid [PORTS];
  logic [3:0] ad_rx_pdf [PORTS];

  logic [PATHS-1:0] ad_tx_path_ready [PORTS];
  logic [PATHS-1:0] ad_rx_path_ready [PORTS];

  logic judge;
  logic adapter_hold;
  logic link_hold;
  logic link_down;
  logic adapter_down;
  bit no_credit_hop [PORTS][HOPS];
  bit grants_held;
  bit tl_clock_run = 1;
  int tl_reset_cycles;
  longint tl_release_cycle;

  assign link_down = link_hold || !rst_tl_n || !rst_cfg_n || pwr_sw_ack;
  assign adapter_down = adapter_hold || !rst_cfg_n || pwr_sw_ack;

  barberry_tl dut (
    .clk_tl(clk_tl),
    .clk_cfg(clk_cfg),
    .rst_tl_n(rst_tl_n),
    .rst_cfg_n(rst_cfg_n),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_ack(pwr_sw_ack),
    .pwr_sw_good(pwr_sw_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in_tl(scan_in_tl),
    .scan_out_tl(scan_out_tl),
    .scan_in_cfg(scan_in_cfg),
    .scan_out_cfg(scan_out_cfg),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    `BENCH_PORT(0),
    `BENCH_PORT(1),
    `BENCH_PORT(2),
    `BENCH_PORT(3)
  );

  for (genvar n = 0; n < PORTS; n++) begin : gen_port
    tb_link_partner #(.PORT(n)) u_partner (
      .clk(clk_tl),
      .port_down(link_down),
      .stopping(!pwr_sw_req),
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

  // cycle count and the checks that hold at the pins in every cycle
  always @(posedge clk_tl) begin
    tl_model_pkg::cycle <= tl_model_pkg::cycle + 1;
    tl_reset_cycles <= rst_tl_n ? 0 : tl_reset_cycles + 1;
    if (judge) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((!rst_tl_n || pwr_sw_ack) && ad_tx_ready[p]) begin
          fail($sformatf("port %0d takes adapter words while in reset", p));
        end
        // lane outputs, credit returns and the adapter's valid go idle at the first edge in reset
        if (tl_reset_cycles >= 1 && (ad_rx_valid[p] || ln_tx_bvalid[p] != 0 || ln_cr_valid[p])) begin
          fail($sformatf("port %0d drives valid outputs after the first edge with rst_tl_n low", p));
        end
        if (pwr_sw_ack && (ln_tx_data[p] != 0 || ln_tx_bvalid[p] != 0 || ln_cr_valid[p] || ln_cr_sync[p]
                           || ln_cr_hopid[p] != 0 || ln_cr_limit[p] != 0)) begin
          fail($sformatf("port %0d lane outputs not clamped to 0 while the supply is off", p));
        end
      end
    end
  end

  // Idle lane bytes are 0 in every judged cycle, the first after a reset and the clamped ones
  // included. The pins have been held in reset and clamped for four clk_cfg cycles before judge
  // rises, so an unknown valid bit counts as 0 and an unknown bit in an idle byte fails.
  always @(posedge clk_tl) begin
    if (judge) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] idle_data;
        for (int k = 0; k < 4; k++) begin
          idle_data[8*k +: 8] = ln_tx_bvalid[p][k] === 1'b1 ? 8'h00 : ln_tx_data[p][8*k +: 8];
        end
        if (idle_data !== 32'h0) begin
          fail($sformatf("port %0d lanes: data 0x%08h with bvalid %04b, idle bytes must be 0", p, ln_tx_data[p],
                         ln_tx_bvalid[p]));
        end
      end
    end
  end

`ifdef BENCH_RTL
  // Each band captures a status word two clk_cfg edges after st_ack rises, so the word at its input
  // must hold from that rise until neither st_ack nor a stage of the acknowledge synchronizer is 1.
  // Isolation ends the hold, since no capture is made then. The names inside the band exist only in
  // the RTL, so the block is built only where tb/tb.mk defines BENCH_RTL.
  for (genvar n = 0; n < PORTS; n++) begin : gen_status_hold
    bit holding = 0;
    logic [15:0] held;

    always @(posedge dut.u_aon.g_port[n].u_status.st_ack) begin
      holding = 1;
      held = dut.u_aon.g_port[n].u_status.st_data;
    end

    always @(dut.u_aon.g_port[n].u_status.st_data) begin
      if (judge && holding && !dut.u_aon.g_port[n].u_status.iso) begin
        fail($sformatf("port %0d status: st_data changes from 0x%04h to 0x%04h while the band holds st_ack", n, held,
                       dut.u_aon.g_port[n].u_status.st_data));
        held = dut.u_aon.g_port[n].u_status.st_data;
      end
    end

    always @(negedge clk_cfg) begin
      if (dut.u_aon.g_port[n].u_status.iso || !dut.u_aon.g_port[n].u_status.st_ack
          && !dut.u_aon.g_port[n].u_status.u_ack_sync.stage1 && !dut.u_aon.g_port[n].u_status.ack_sync) begin
        holding = 0;
      end
    end
  end
`endif

  always @(posedge rst_tl_n) begin
    tl_release_cycle = cycle;
  end

  always @(posedge pwr_sw_ack) begin
    for (int p = 0; p < PORTS; p++) begin
      model.release_clears(p);
    end
  end

  // clk_cfg edges from a power-up request to the fall of pwr_sw_ack: index 0 from the release of
  // rst_cfg_n with pwr_sw_req and pwr_sw_good already high, index 1 from pwr_sw_good rising while
  // the band runs. Both pass the same synchronizers and sequence, so the first is longer by the two
  // edges of the band's reset synchronizer alone.
  int cfg_edge = 0;
  int up_from = -1;
  int up_kind = 0;
  int up_latency [2] = '{-1, -1};
  logic last_rst_cfg_n = 1'b0;
  logic last_asked = 1'b0;
  logic last_ack = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_edge++;
    if (rst_cfg_n !== 1'b1 || pwr_sw_req !== 1'b1 || pwr_sw_good !== 1'b1) begin
      up_from = -1;
    end else if (!last_rst_cfg_n) begin
      up_from = cfg_edge;
      up_kind = 0;
    end else if (!last_asked) begin
      up_from = cfg_edge;
      up_kind = 1;
    end
    if (last_ack === 1'b1 && pwr_sw_ack === 1'b0 && up_from >= 0) begin
      up_latency[up_kind] = cfg_edge - up_from;
      up_from = -1;
    end
    last_rst_cfg_n = rst_cfg_n === 1'b1;
    last_asked = pwr_sw_req === 1'b1 && pwr_sw_good === 1'b1;
    last_ack = pwr_sw_ack;
  end

  // steps shared by the runs

  task automatic tl_cycles(input int count);
    repeat (count) @(posedge clk_tl);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  function automatic bit table_register(logic [15:0] address, output int port, output int path);
    port = int'(address[9:8]);
    path = int'(address[7:2]);
    return address[15:10] == 6'b000100;
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int port;
    int path;
    bit is_entry;
    is_entry = table_register(address, port, path);
    // a write that keeps a valid entry valid changes only weight and priority, so traffic stays certain
    if (is_entry && path < PATHS && !(model.master[port][path].valid && data[28])) begin
      model.unsettled[port][path] = 1;
    end
    u_cfg.hold_allowed = is_entry && path < PATHS && model.clear_pending[port][path];
    if (is_entry) begin
      model.write_start(port, path, data);
    end
    u_cfg.write_register(address, data);
    u_cfg.hold_allowed = 1;
    if (is_entry) begin
      model.write_entry(port, path, data, pwr_sw_ack);
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    u_cfg.read_register(address, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("register 0x%04h (%s) reads 0x%08h, expected 0x%08h", address, what, data, expected));
    end
  endtask

  // Output HopIDs are 11 bits, so the generations repeat every four. A larger value would index the
  // testbench's HopID arrays past their end, which Verilator wraps and the four-state simulator ignores.
  function automatic int out_hop(int port, int path, int generation);
    return 'h100 + port * 'h40 + path + (generation % 4) * 'h200;
  endfunction

  task automatic open_path(input int port, input int path, input int hop, input int share, input int weight, input int prio);
    reg_write(table_address(port, path), 32'(pack_entry(1, hop, (port * 16 + path) % 64, share, weight, prio)));
  endtask

  task automatic close_path(input int port, input int path);
    reg_write(table_address(port, path), 32'h0);
  endtask

  // wait until the port has its whole copy, then let the far end grant on every valid path
  task automatic settle(input int port);
    logic [31:0] copy;
    int tries;
    tb_partner_control control;

    // the copy register shows a port's earlier refill until the port asks again, 24 lane cycles
    // and a synchronizer after its reset ends
    while (cycle < tl_release_cycle + 150) begin
      tl_cycles(8);
    end
    tries = 0;
    do begin
      reg_read(REG_COPY, copy);
      tries++;
    end while ((copy[port] || !copy[4 + port]) && tries < 300);
    if (copy[port] || !copy[4 + port]) begin
      fail($sformatf("port %0d: copy engine never finished (copy register 0x%08h)", port, copy));
    end
    model.settle(port);
    control = partner[port];
    for (int path = 0; path < PATHS; path++) begin
      entry_t entry;
      entry = model.master[port][path];
      if (entry.valid && !no_credit_hop[port][entry.out_hopid]) begin
        if (!control.receiver.valid[entry.out_hopid] || model.revalidated[port][path]) begin
          control.receiver.open(entry.out_hopid, control.receive_share, !grants_held);
        end
      end

      // a path created again is created again at the far end too
      if (model.revalidated[port][path]) begin
        control.transmitter.unsync(HOPID_BASE + path);
      end
      model.revalidated[port][path] = 0;
    end
    foreach (control.receiver.hops[i]) begin
      int hop;
      hop = control.receiver.hops[i];
      if (control.receiver.valid[hop] && model.hop_owner[port][hop] >= 0 && !model.master[port][model.hop_owner[port][hop]].valid) begin
        control.receiver.close(hop);
      end
    end
    if (!grants_held) begin
      control.receiver.arm_all();
    end
    control.lossy = 0;
  endtask

  task automatic settle_all();
    for (int p = 0; p < PORTS; p++) begin
      settle(p);
    end
  endtask

  task automatic add_adapter_flow(input int port, input int path, input int min_length, input int max_length, input int count);
    tb_flow flow;
    flow = new(path, 0, min_length, max_length, count, 0);
    adapter[port].flows.push_back(flow);
  endtask

  task automatic add_partner_flow(input int port, input int path, input int min_length, input int max_length, input int count);
    tb_flow flow;
    flow = new(path, HOPID_BASE + path, min_length, max_length, count, 1);
    partner[port].flows.push_back(flow);
  endtask

  function automatic tl_packet partner_packet(int port, int hop, int length);
    tl_packet packet;
    logic [3:0] pdf;
    pdf = 4'($urandom);
    packet = new(port, model.path_of_input_hop(hop), 11'(hop), pdf, length);
    packet.avoid_false_headers();
    return packet;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].stop_flows();
      partner[p].stop_flows();
      partner[p].filler_on = 0;
    end
  endtask

  task automatic clear_flows();
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].flows.delete();
      partner[p].flows.delete();
    end
  endtask

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (partner[p].waiting > 0 || partner[p].queue.size() > 0 || adapter[p].queue.size() > 0) begin
        return 0;
      end
      if (model.tx_expect.pending_required(p) > 0 || model.rx_expect.pending_required(p) > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(input int limit);
    int waited;
    stop_traffic();
    waited = 0;
    while (!quiet() && waited < limit) begin
      tl_cycles(16);
      waited += 16;
    end
    if (!quiet()) begin
      for (int p = 0; p < PORTS; p++) begin
        if (model.tx_expect.pending_required(p) > 0) begin
          model.tx_expect.report_missing(p);
        end
        if (model.rx_expect.pending_required(p) > 0) begin
          model.rx_expect.report_missing(p);
        end
      end
      fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
    clear_flows();
    tl_cycles(200);
  endtask

  task automatic check_counters(input int port);
    logic [31:0] value [COUNTERS];
    int lost;
    for (int i = 1; i < COUNTERS; i++) begin
      reg_read(status_address(port, i), value[i]);
      model.counters.check(port, i, value[i]);
    end
    if (model.tx_expect.pending(port) == 0) begin
      checks++;
      if (value[ST_TX_PACKETS] + value[ST_TX_DROP_INVALID] + value[ST_TX_DROP_CLEAR] != 32'(model.tx_ingressed[port])) begin
        fail($sformatf("port %0d: %0d packets went in, but %0d sent + %0d dropped invalid + %0d dropped on clear", port,
                       model.tx_ingressed[port], value[ST_TX_PACKETS], value[ST_TX_DROP_INVALID], value[ST_TX_DROP_CLEAR]));
      end
    end
    reg_read(status_address(port, ST_PORT), value[0]);
    checks++;
    if (!value[0][0] || value[0][1] != (model.share_sum(port) > MAX_SHARE) || value[0][4] || value[0][31:5] != 0) begin
      fail($sformatf("port %0d status word 0x%08h: expected filled, shares over 15 = %0d, not stopping", port, value[0],
                     model.share_sum(port) > MAX_SHARE));
    end
  endtask

  task automatic check_all_counters();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  task automatic check_table();
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS; path++) begin
        if (model.master[p][path] != 0 || path == PATHS - 1) begin
          reg_expect(table_address(p, path), 32'(model.master[p][path]), "path entry");
        end
      end
    end
  endtask

  task automatic two_paths_per_port(input int share0, input int share1, input int generation);
    for (int p = 0; p < PORTS; p++) begin
      open_path(p, 0, out_hop(p, 0, generation), share0, 1, 0);
      open_path(p, 1, out_hop(p, 1, generation), share1, 2, 0);
    end
    settle_all();
  endtask

  task automatic random_traffic(input int min_length, input int max_length);
    for (int p = 0; p < PORTS; p++) begin
      add_adapter_flow(p, 0, min_length, max_length, -1);
      add_adapter_flow(p, 1, min_length, max_length, -1);
      add_partner_flow(p, 0, min_length, max_length, -1);
      add_partner_flow(p, 1, min_length, max_length, -1);
    end
  endtask

  task automatic tl_reset_pulse(input int low_cycles);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 1;
    end
    // asserted and released between edges, so that no edge samples it in the step that drives it
    @(negedge clk_tl);
    rst_tl_n <= 0;
    adapter_hold <= 1;
    @(posedge clk_tl);
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    tl_cycles(low_cycles - 2);
    @(negedge clk_tl);
    adapter_hold <= 0;
    @(negedge clk_tl);
    rst_tl_n <= 1;
    tl_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
  endtask

  // a pulse that falls between two edges still resets every port for the next two edges through
  // the synchronizers' clear pins, and in test mode, where the pin drives the synchronous resets,
  // it resets nothing
  task automatic reset_glitch(input bit scan_mode);
    @(negedge clk_tl);
    if (!scan_mode) begin
      for (int p = 0; p < PORTS; p++) begin
        partner[p].cut_allowed = 1;
      end
      link_hold <= 1;
      adapter_hold <= 1;
    end
    #(period_ns / 8.0);
    rst_tl_n = 0;
    #(period_ns / 4.0);
    rst_tl_n = 1;
    @(posedge clk_tl);
    if (!scan_mode) begin
      for (int p = 0; p < PORTS; p++) begin
        model.port_reset(p);
      end
    end
    @(posedge clk_tl);
    @(negedge clk_tl);
    link_hold <= 0;
    adapter_hold <= 0;
    tl_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
  endtask

  task automatic power_cycle(input int off_cycles, input bit reads);
    int cycles;
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    u_power.power_down(cycles);
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    if (reads) begin
      reg_read(REG_POWER, data);
      checks++;
      if (data != 32'h0000_0006) begin
        fail($sformatf("power register 0x%08h while off, expected 0x00000006", data));
      end
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(status_address(p, ST_PORT), 0, "port status while off");
        reg_expect(status_address(p, ST_TX_PACKETS), 0, "tx_packets while off");
        reg_expect(status_address(p, ST_RX_PACKETS), 0, "rx_packets while off");
      end
      check_table();

      // a path set up, cleared and set up again while the ports are off: no write may wait on them
      open_path(0, PATHS - 2, out_hop(0, PATHS - 2, 0), 1, 1, 7);
      close_path(0, PATHS - 2);
      open_path(0, PATHS - 2, out_hop(0, PATHS - 2, 1), 1, 1, 7);
      check_table();
    end
    cfg_cycles(off_cycles);
    u_power.power_up(cycles);
    check_up_latency();
    settle_all();
  endtask

  // rst_cfg_n is released through reset_sync two edges after the pin rises, so the power-up that
  // follows the release takes exactly two edges more than one asked for while the band runs. That
  // one falls at edge 23, counting the first that samples the pins: two for the synchronizer, one
  // to enter POWERUP, then 16 to the release of isolation and 4 more.
  localparam int UP_EDGES = 2 + 1 + 16 + 4;

  task automatic check_up_latency();
    cfg_cycles(2);
    checks++;
    if (up_latency[0] < 0 || up_latency[1] < 0) begin
      fail($sformatf("power-up latency not measured: %0d edges after rst_cfg_n, %0d after pwr_sw_good",
                     up_latency[0], up_latency[1]));
    end else if (up_latency[0] != up_latency[1] + 2) begin
      fail($sformatf("pwr_sw_ack fell %0d clk_cfg edges after rst_cfg_n rose and %0d after pwr_sw_good rose; the band's reset must add exactly two",
                     up_latency[0], up_latency[1]));
    end else if (up_latency[1] != UP_EDGES) begin
      fail($sformatf("pwr_sw_ack fell at clk_cfg edge %0d after pwr_sw_good rose, expected %0d", up_latency[1], UP_EDGES));
    end
  endtask

  task automatic check_power_on();
    logic [31:0] data;
    reg_read(REG_POWER, data);
    checks++;
    if (data != 32'h0000_0021) begin
      fail($sformatf("power register 0x%08h with the ports on, expected 0x00000021", data));
    end
  endtask

  task automatic bring_up();
    logic [31:0] data;
    judge = 0;
    adapter_hold = 1;
    link_hold = 0;
    rst_tl_n = 0;
    rst_cfg_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in_tl = '0;
    scan_in_cfg = '0;
    cfg_cycles(4);
    judge = 1;
    cfg_cycles(4);
    @(negedge clk_cfg);
    rst_cfg_n <= 1;
    @(negedge clk_tl);
    rst_tl_n <= 1;
    adapter_hold <= 0;
    u_power.wait_on(400);
    reg_expect(REG_ID, 32'h4254_0000 | 32'(PATHS), "identity");
    settle_all();
    check_power_on();
  endtask

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      model.tx_expect.report_missing(p);
      model.rx_expect.report_missing(p);
    end
    $display("summary: test %s, %0d checks, %0d errors, cycle %0d", test_name, checks, errors, cycle);
    for (int p = 0; p < PORTS; p++) begin
      $display("summary: port %0d lanes out %0d delivered %0d lost, adapter out %0d delivered %0d lost", p,
               model.tx_expect.delivered[p], model.tx_expect.lost[p], model.rx_expect.delivered[p], model.rx_expect.lost[p]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // cycles per packet over a steady stretch of a list of packet times
  function automatic real steady_rate(longint times [$], int skip);
    int last;
    last = times.size() - 1;
    if (last - skip < 8) begin
      return 1.0e6;
    end
    return real'(times[last] - times[skip]) / real'(last - skip);
  endfunction

  `include "tb_runs.svh"

  initial begin
    // +period_ns sets clk_tl, or clk_cfg when +period_clock=clk_cfg names the band's clock
    period_ns = 0.7407;
    cfg_period_ns = 4.0;
    if (!$value$plusargs("period_clock=%s", period_clock)) begin
      period_clock = "clk_tl";
    end
    if (period_clock == "clk_cfg") begin
      void'($value$plusargs("period_ns=%f", cfg_period_ns));
    end else begin
      void'($value$plusargs("period_ns=%f", period_ns));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 400;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    build();
    if (!hec_self_test()) begin
      fail("the model's HEC does not match CRC-8 over the check string");
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < HOPS; h++) begin
        no_credit_hop[p][h] = 0;
      end
    end
    tl_reset_cycles = 0;
    tl_release_cycle = -1000;
    grants_held = 0;
    judge = 0;
    adapter_hold = 1;
    link_hold = 0;
    rst_tl_n = 0;
    rst_cfg_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in_tl = '0;
    scan_in_cfg = '0;
    clk_tl = 0;
    clk_cfg = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        if (tl_clock_run || clk_tl) begin
          clk_tl = ~clk_tl;
        end
      end
      forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    $display("run %s, seed %0d, clk_tl period %0.4f ns, clk_cfg period %0.4f ns, %0d paths per port", test_name, seed,
             period_ns, cfg_period_ns, PATHS);
    bring_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "linerate": run_linerate();
      "reset_tl": run_reset_tl();
      "reset_cfg": run_reset_cfg();
      "power": run_power();
      "config_race": run_config_race();
      "errors": run_errors();
      "teardown": run_teardown();
      "skew": run_skew();
      "registers": run_registers();
      "paths": run_paths();
      "hol": run_hol();
      "framing": run_framing();
      "hopid_move": run_hopid_move();
      "unsynced_fill": run_unsynced_fill();
      "count_ahead": run_count_ahead();
      "count_sync": run_count_sync();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
