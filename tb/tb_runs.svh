  // runs, selected by +test=NAME

  function automatic bit flows_done();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < adapter[p].flows.size(); i++) begin
        if (adapter[p].flows[i].remaining != 0) begin
          return 0;
        end
      end
      for (int i = 0; i < partner[p].flows.size(); i++) begin
        if (partner[p].flows[i].remaining != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic wait_flows(input int limit);
    int waited;
    waited = 0;
    while (!flows_done() && waited < limit) begin
      tl_cycles(32);
      waited += 32;
    end
    if (!flows_done()) begin
      fail($sformatf("traffic of a phase did not finish within %0d cycles", limit));
    end
  endtask

  task automatic wait_streams_empty(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        busy |= partner[p].waiting > 0 || partner[p].queue.size() > 0;
      end
      if (busy) begin
        tl_cycles(4);
        waited += 4;
      end
    end while (busy && waited < limit);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      tl_cycles(16);
      waited += 16;
    end
    if (!quiet()) begin
      fail($sformatf("traffic did not settle within %0d cycles", limit));
    end
  endtask

  // a lead packet on an unknown hop puts the next header at byte offset (4 + length) % 4
  function automatic int lead_length(int offset);
    return offset == 0 ? 4 : offset;
  endfunction

  // A grant that lowers a path's limit to its sent count leaves its admitted packets queued, and a
  // share of 0 keeps the answers to its count messages there too.
  task automatic freeze_credit(input int port, input int path);
    int hop;
    hop = int'(model.master[port][path].out_hopid);
    partner[port].receiver.share[hop] = 0;
    partner[port].receiver.limit[hop] = 8'(model.tx_out[port][path]);
    partner[port].receiver.pending[hop] = 1;
  endtask

  task automatic restore_credit(input int port, input int path, input int share);
    partner[port].receiver.widen(int'(model.master[port][path].out_hopid), share);
  endtask

  // One maximum-size packet per port is admitted on the path's credit, and the credit is taken
  // away while its words still arrive, so the packet waits complete in its slot.
  task automatic hold_in_buffer(input int paths [PORTS], input int ports);
    longint start;
    int waited;
    bit done;
    start = cycle;
    for (int p = 0; p < ports; p++) begin
      tl_packet packet;
      logic [3:0] pdf;
      pdf = 4'($urandom);
      packet = new(p, paths[p], 0, pdf, 256);
      adapter[p].queue.push_back(packet);
    end
    waited = 0;
    do begin
      tl_cycles(1);
      waited++;
      done = 1;
      for (int p = 0; p < ports; p++) begin
        done &= adapter[p].first_word_cycle[paths[p]] >= start;
      end
    end while (!done && waited < 400);
    for (int p = 0; p < ports; p++) begin
      checks++;
      if (adapter[p].first_word_cycle[paths[p]] < start) begin
        fail($sformatf("port %0d path %0d: a packet with credit was not taken within 400 cycles", p, paths[p]));
      end
      freeze_credit(p, paths[p]);
    end
    waited = 0;
    do begin
      tl_cycles(8);
      waited += 8;
      done = 1;
      for (int p = 0; p < ports; p++) begin
        done &= adapter[p].taken_cycle >= start && adapter[p].queue.size() == 0;
      end
    end while (!done && waited < 400);
  endtask

  task automatic run_workload();
    real worst;
    int enough;
    int waited;
    int packets;
    int answered [PORTS];
    bit hunting;
    if (!$value$plusargs("packets=%d", packets)) begin
      packets = 60;
    end
    // the first grants wait until the transmit buffers hold a few packets, so that the lanes
    // run from the buffer and not in step with ingress
    grants_held = 1;
    two_paths_per_port(8, 7, 0);
    for (int p = 0; p < PORTS; p++) begin
      add_adapter_flow(p, 0, 256, 256, -1);
      add_adapter_flow(p, 1, 256, 256, -1);
      add_partner_flow(p, 0, 256, 256, -1);
      add_partner_flow(p, 1, 256, 256, -1);
    end
    tl_cycles(300);
    grants_held = 0;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].receiver.arm_all();
    end
    waited = 0;
    do begin
      tl_cycles(65);
      waited += 65;
      enough = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (partner[p].headers.size() < packets || adapter[p].deliveries.size() < packets) begin
          enough = 0;
        end
      end
    end while (!enough && waited < packets * 200);
    worst = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      real lanes;
      real adapters;
      lanes = steady_rate(partner[p].headers, 12);
      adapters = steady_rate(adapter[p].deliveries, 12);
      $display("port %0d: %0.2f cycles per packet on the lanes, %0.2f at the adapter", p, lanes, adapters);
      for (int i = 1; i < partner[p].headers.size(); i++) begin
        if (verbose && partner[p].headers[i] - partner[p].headers[i - 1] != 65) begin
          note($sformatf("port %0d lanes: packet %0d came %0d cycles after the one before", p, i, partner[p].headers[i] - partner[p].headers[i - 1]));
        end
      end
      if (lanes > worst) begin
        worst = lanes;
      end
      if (adapters > worst) begin
        worst = adapters;
      end
    end
    $display("FIGURE packet_cycles %0.2f", worst);
    if (worst > 65.01) begin
      fail($sformatf("sustained rate %0.2f cycles per maximum-size packet, the specification asks 65", worst));
    end

    // The far end's receiver hunts while the lanes still carry maximum-size packets back to back. Each port
    // answers behind the packet on its lanes, with its read queue full, and the packet after the echo
    // follows at once, so the headers around the echo are 65 + 2 cycles apart.
    for (int p = 0; p < PORTS; p++) begin
      answered[p] = partner[p].answers;
      partner[p].echo_gap = 0;
      partner[p].hunt_wanted = 1;
    end
    waited = 0;
    do begin
      tl_cycles(16);
      waited += 16;
      hunting = 0;
      for (int p = 0; p < PORTS; p++) begin
        hunting |= partner[p].hunt_wanted || partner[p].hunting;
      end
    end while (hunting && waited < 400);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d requests of the far end's hunt answered, %0d cycles between the headers around an echo", p,
               partner[p].answers - answered[p], partner[p].echo_gap);
      checks++;
      if (partner[p].hunting) begin
        fail($sformatf("port %0d: the far end still hunts %0d cycles after it began during traffic, %0d requests answered", p, waited,
                       partner[p].answers - answered[p]));
      end else if (partner[p].answers == answered[p] || partner[p].echo_gap != 65 + 2) begin
        fail($sformatf("port %0d: %0d requests of the far end's hunt answered, %0d cycles between the headers around an echo, expected 67", p,
                       partner[p].answers - answered[p], partner[p].echo_gap));
      end
    end
    drain(8000);
    check_all_counters();
  endtask

  localparam int TX_LATENCY = 15;

  task automatic run_latency();
    int lengths [9] = '{1, 2, 3, 4, 5, 8, 64, 255, 256};
    int expected;
    int worst;
    int tx_least;
    int tx_most;
    int waited;
    bit arrived;
    for (int p = 0; p < PORTS; p++) begin
      open_path(p, 0, out_hop(p, 0, 0), 15, 1, 0);
    end
    settle_all();
    for (int p = 0; p < PORTS; p++) begin
      add_partner_flow(p, 0, 16, 16, 8);
    end
    wait_flows(4000);
    wait_quiet(4000);
    clear_flows();
    tl_cycles(100);
    expected = 0;
    for (int offset = 0; offset < 4; offset++) begin
      foreach (lengths[i]) begin
        for (int p = 0; p < PORTS; p++) begin
          tl_packet lead;
          tl_packet measured;
          lead = partner_packet(p, 5, lead_length(offset));
          lead.glued = 1;
          lead.ignore_credit = 1;
          measured = partner_packet(p, HOPID_BASE, lengths[i]);
          measured.measure = 1;
          partner[p].queue.push_back(lead);
          partner[p].queue.push_back(measured);
        end
        expected++;
        wait_quiet(2000);
        tl_cycles(24);
      end
    end
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (adapter[p].latency_samples != expected) begin
        fail($sformatf("port %0d: %0d latency samples, expected %0d", p, adapter[p].latency_samples, expected));
      end
      if (adapter[p].worst_latency > worst) begin
        worst = adapter[p].worst_latency;
      end
    end
    $display("FIGURE rx_latency_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("receive latency %0d cycles, the specification allows 12", worst));
    end

    // transmit latency, one packet at a time to every idle port
    tx_least = 0;
    tx_most = 0;
    for (int round = 0; round < 16; round++) begin
      int headers_before [PORTS];

      // each packet of a length starts in another cycle modulo 8, so the last words meet every phase of a pick
      tl_cycles(24);
      while (cycle % 8 != round % 8) begin
        tl_cycles(1);
      end
      for (int p = 0; p < PORTS; p++) begin
        tl_packet packet;
        logic [3:0] pdf;
        pdf = 4'($urandom);
        packet = new(p, 0, 11'h0, pdf, round < 8 ? 1 : 64);
        headers_before[p] = partner[p].headers.size();
        adapter[p].queue.push_back(packet);
      end
      waited = 0;
      do begin
        tl_cycles(1);
        waited++;
        arrived = 1;
        for (int p = 0; p < PORTS; p++) begin
          arrived &= partner[p].headers.size() > headers_before[p];
        end
      end while (!arrived && waited < 400);
      wait_quiet(2000);
      for (int p = 0; p < PORTS; p++) begin
        int latency;
        checks++;
        if (partner[p].headers.size() != headers_before[p] + 1) begin
          fail($sformatf("port %0d: %0d headers on the lanes for one packet sent to the idle port", p,
                         partner[p].headers.size() - headers_before[p]));
          continue;
        end
        latency = int'(partner[p].headers[headers_before[p]] - adapter[p].taken_cycle);
        if (tx_least == 0 || latency < tx_least) begin
          tx_least = latency;
        end
        if (latency > tx_most) begin
          tx_most = latency;
        end
        if (latency != TX_LATENCY) begin
          fail($sformatf("port %0d: transmit latency %0d cycles from the last word to the header, the specification gives %0d",
                         p, latency, TX_LATENCY));
        end
      end
    end
    $display("transmit latency %0d to %0d cycles over 16 packets per port", tx_least, tx_most);
    drain(4000);
    check_all_counters();
  endtask

  task automatic run_linerate();
    two_paths_per_port(8, 7, 0);

    // the adapters hold one path or the other now and then
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].hold_rate = 1200;
    end
    for (int phase = 0; phase < 3; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        int low;
        int high;
        int count;
        low = phase == 0 ? 255 : phase == 1 ? 1 : 1;
        high = phase == 0 ? 255 : phase == 1 ? 1 : 256;
        count = phase == 0 ? 14 : phase == 1 ? 150 : 24;
        partner[p].filler.min_length = low;
        partner[p].filler.max_length = high;
        partner[p].filler_on = 1;
        partner[p].partial_percent = phase == 2 ? 20 : 0;
        adapter[p].gap_percent = phase == 2 ? 10 : 0;
        add_partner_flow(p, 0, low, high, count);
        add_partner_flow(p, 1, low, high, count);
        add_adapter_flow(p, 0, low, high, count);
        add_adapter_flow(p, 1, low, high, count);
      end
      wait_flows(20000);
      for (int p = 0; p < PORTS; p++) begin
        partner[p].filler_on = 0;
      end
      wait_quiet(6000);
      clear_flows();
    end
    drain(4000);
    check_all_counters();
  endtask

  task automatic run_reset_tl();
    logic [31:0] data;
    bit ok;
    int delivered [PORTS];
    two_paths_per_port(8, 7, 0);
    random_traffic(1, 256);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].filler_on = 1;
    end
    tl_cycles(1500 + int'($urandom % 500));

    // the adapters start a packet in the first cycle after the reset, and the register port reads
    tl_reset_pulse(6);
    @(posedge clk_cfg);
    u_cfg.start(0, status_address(0, ST_TX_PACKETS), 0);
    u_cfg.complete(data, ok);
    checks++;
    if (data != 0) begin
      fail($sformatf("tx_packets reads %0d just after rst_tl_n", data));
    end

    // a second reset 30 ns later, during the refill
    tl_cycles(40);
    tl_reset_pulse(4);
    settle_all();
    check_table();
    for (int p = 0; p < PORTS; p++) begin
      delivered[p] = model.rx_expect.delivered[p] + model.tx_expect.delivered[p];
    end
    tl_cycles(2500);
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (model.rx_expect.delivered[p] + model.tx_expect.delivered[p] < delivered[p] + 8) begin
        fail($sformatf("port %0d: traffic did not resume after rst_tl_n", p));
      end
    end
    reset_in_long_packet();

    // a status read of each port in turn starts while rst_tl_n is low and waits for its end
    for (int p = 0; p < PORTS; p++) begin
      status_across_reset(p);
      settle_all();
      tl_cycles(200);
    end
    drain(10000);
    check_all_counters();
    status_reset_sweep(1);
    check_all_counters();
  endtask

  // rst_tl_n falls halfway through a packet of 256 bytes on port 0's lanes, so that the lane
  // registers hold a payload word at the edge at which the reset acts
  task automatic reset_in_long_packet();
    int waited;
    foreach (adapter[0].flows[i]) begin
      adapter[0].flows[i].min_length = 256;
      adapter[0].flows[i].max_length = 256;
    end
    waited = 0;
    while (!(gen_port[0].u_partner.frame_length == 256 && gen_port[0].u_partner.header_count == 0
             && gen_port[0].u_partner.payload_left inside {[120:136]} && !gen_port[0].u_partner.frame_count)
           && waited < 4000) begin
      @(negedge clk_tl);
      waited++;
    end
    checks++;
    if (waited >= 4000) begin
      fail("port 0: no packet of 256 bytes on the lanes within 4000 cycles");
    end else begin
      note($sformatf("rst_tl_n falls with %0d of 256 payload bytes on port 0's lanes still to come",
                     gen_port[0].u_partner.payload_left));
    end
    tl_reset_pulse(6);
    foreach (adapter[0].flows[i]) begin
      adapter[0].flows[i].min_length = 1;
    end
    settle_all();
  endtask

  // A rst_tl_n pulse swept across a status read of tx_drop_invalid, two clk_tl periods a step from
  // before the request reaches the port to after the band's acknowledge has fallen. The band
  // drops a request that gets no answer within 16 cycles, so a read answered within the plain
  // bound was captured from the first request and must return the count loaded before the reset,
  // and a later one must return the cleared 0. Packets of a path that this run never sets valid
  // are dropped without credit, so each step waits only for the refill that the reset starts.
  localparam int SWEEP_FIRST = 12;
  localparam int SWEEP_POINTS = 17;
  localparam int SWEEP_PATH = 5;
  localparam int STATUS_BOUND = 18;

  task automatic status_reset_sweep(input int port);
    logic [31:0] counted;
    logic [31:0] data;
    bit ok;
    int offset;
    int asked;
    int answered;
    int errors_before;
    int failed;
    failed = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = SWEEP_FIRST + 2 * point;
      add_adapter_flow(port, SWEEP_PATH, 1, 4, 24 + point % 8);
      wait_flows(2000);
      wait_quiet(2000);
      clear_flows();
      reg_read(status_address(port, ST_TX_DROP_INVALID), counted);
      model.counters.check(port, ST_TX_DROP_INVALID, counted);

      errors_before = errors;
      u_cfg.strict_timing = 0;
      fork
        begin
          u_cfg.start(0, status_address(port, ST_TX_DROP_INVALID), 0);
          u_cfg.complete(data, ok);
        end
        begin
          @(posedge cfg_req);
          asked = cfg_edge;
          while (!cfg_ack && u_cfg.busy) begin
            @(negedge clk_cfg);
          end
          answered = cfg_edge - asked;
        end
        begin
          @(posedge cfg_req);
          repeat (offset - 1) @(negedge clk_tl);
          tl_reset_pulse(6);
        end
      join
      u_cfg.strict_timing = 1;
      checks++;
      if (ok && answered <= STATUS_BOUND && data !== counted) begin
        fail($sformatf("port %0d: tx_drop_invalid reads 0x%08h at clk_cfg edge %0d of a read cut by rst_tl_n %0d clk_tl cycles after the request, the counter held 0x%08h",
                       port, data, answered, offset, counted));
      end else if (ok && answered > STATUS_BOUND && data !== 0) begin
        fail($sformatf("port %0d: tx_drop_invalid reads 0x%08h at clk_cfg edge %0d of a read asked again after rst_tl_n, expected the cleared 0",
                       port, data, answered));
      end
      if (errors != errors_before) begin
        failed++;
      end
    end
    $display("status sweep: port %0d, %0d points, %0d failed", port, SWEEP_POINTS, failed);
    settle_all();
  endtask

  // The band drops a request that gets no answer within 16 cycles and raises it again, so the
  // port, which serves a request only after it has seen it low, answers once its reset ends, with
  // the reset values.
  task automatic status_across_reset(input int port);
    logic [31:0] data;
    bit ok;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 1;
    end
    @(negedge clk_tl);
    rst_tl_n <= 0;
    adapter_hold <= 1;
    @(posedge clk_tl);
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    u_cfg.strict_timing = 0;
    u_cfg.start(0, status_address(port, ST_TX_PACKETS), 0);
    cfg_cycles(40);
    @(negedge clk_tl);
    adapter_hold <= 0;
    @(negedge clk_tl);
    rst_tl_n <= 1;
    u_cfg.complete(data, ok);
    u_cfg.strict_timing = 1;
    checks++;
    if (ok && data != 0) begin
      fail($sformatf("port %0d: tx_packets reads %0d for a read that waited for rst_tl_n", port, data));
    end
    tl_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
  endtask

  task automatic cfg_reset_pulse(input int low_cycles, input bit read_after);
    logic [31:0] data;
    bit ok;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 1;
    end
    @(negedge clk_cfg);
    rst_cfg_n <= 0;
    @(posedge clk_cfg);

    // within one clk_cfg cycle the ports are isolated and in reset
    #(cfg_period_ns / 4.0);
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (ad_tx_ready[p] || ln_tx_data[p] != 0 || ln_tx_bvalid[p] != 0 || ln_cr_valid[p] || ln_cr_hopid[p] != 0
          || ln_cr_limit[p] != 0) begin
        fail($sformatf("port %0d not isolated and in reset one clk_cfg edge after rst_cfg_n fell", p));
      end
    end
    model.reset_master();
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    cfg_cycles(low_cycles - 2);
    @(negedge clk_cfg);
    rst_cfg_n <= 1;
    if (read_after) begin
      u_cfg.start(0, REG_ID, 0);
      u_cfg.complete(data, ok);
      checks++;
      if (data != (32'h4254_0000 | 32'(PATHS))) begin
        fail($sformatf("identity reads 0x%08h in the first access after rst_cfg_n", data));
      end
    end
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    two_paths_per_port(8, 7, 0);
    random_traffic(1, 256);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].filler_on = 1;
    end
    tl_cycles(1500 + int'($urandom % 500));

    // the band restarts with an empty table and powers the ports up again
    cfg_reset_pulse(6, 1);
    u_power.wait_on(400);
    settle_all();
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    check_table();
    tl_cycles(1200);
    drain(6000);
    check_all_counters();

    // traffic comes back once the table is written again
    two_paths_per_port(8, 7, 1);
    random_traffic(1, 256);
    tl_cycles(1500);

    // a band reset while the ports are stopping leaves them off until the platform asks again
    @(negedge clk_cfg);
    u_power.pwr_sw_req = 0;
    cfg_cycles(3);
    cfg_reset_pulse(6, 0);
    cfg_cycles(60);
    checks++;
    if (!pwr_sw_ack) begin
      fail("ports came back on after rst_cfg_n while pwr_sw_req was low");
    end
    reg_read(REG_POWER, data);
    checks++;
    if (data[0] || !data[1]) begin
      fail($sformatf("power register 0x%08h after rst_cfg_n during power-down", data));
    end
    begin
      int cycles;
      u_power.power_up(cycles);
    end
    check_up_latency();
    settle_all();
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    two_paths_per_port(8, 7, 2);
    tl_cycles(1500);
    drain(10000);
    check_all_counters();
    check_table();
  endtask

  // STOPPING gives up after 256 cycles, counted from edge 3 like POWERUP; the lanes finish the
  // packets picked before stop, 71 cycles at most
  localparam int STOP_EDGES = 2 + 1 + 256;
  localparam int STOP_DRAIN = 71;

  task automatic run_power();
    int delivered [PORTS];
    two_paths_per_port(8, 7, 0);
    for (int p = 0; p < PORTS; p++) begin
      add_adapter_flow(p, 0, 256, 256, -1);
      add_adapter_flow(p, 1, 1, 256, -1);
      add_partner_flow(p, 0, 1, 256, -1);
      add_partner_flow(p, 1, 1, 256, -1);
      partner[p].filler_on = 1;
      adapter[p].ready_percent = 80;
    end
    for (int round = 0; round < 3; round++) begin
      tl_cycles(400 + int'($urandom % 1300));
      if (round == 1) begin
        // full receive slots and no transmit credit when the supply goes
        for (int p = 0; p < PORTS; p++) begin
          adapter[p].ready_percent = 0;
          partner[p].hold = 1;
        end
        tl_cycles(1500);
      end
      power_cycle(60, round != 1);
      for (int p = 0; p < PORTS; p++) begin
        adapter[p].ready_percent = 80;
        partner[p].hold = 0;
      end
      check_power_on();
      for (int p = 0; p < PORTS; p++) begin
        delivered[p] = model.rx_expect.delivered[p] + model.tx_expect.delivered[p];
      end
      tl_cycles(1500);
      for (int p = 0; p < PORTS; p++) begin
        checks++;
        if (model.rx_expect.delivered[p] + model.tx_expect.delivered[p] < delivered[p] + 8) begin
          fail($sformatf("port %0d: traffic did not resume after power-up %0d", p, round));
        end
      end
    end

    // port 3's adapter rests, so its ready stays up until something takes it down
    adapter[3].stop_flows();
    tl_cycles(800);
    timed_stop();
    power_cycle(60, 0);
    tl_cycles(800);
    stopped_clock_power_cycle();
    for (int p = 0; p < PORTS; p++) begin
      stop_mid_packet(p);
    end
    tl_cycles(800);
    drain(12000);
    check_all_counters();
    check_table();
  endtask

  function automatic bit lanes_idle(int port);
    return ln_tx_data[port] == 0 && ln_tx_bvalid[port] == 0 && !ln_cr_valid[port] && ln_cr_hopid[port] == 0 && ln_cr_limit[port] == 0;
  endfunction

  // STOPPING starts at the third clk_cfg edge that samples pwr_sw_req low (two in the synchronizer,
  // one for the controller), and pw<n>_stop reaches the ports through their own two flops. Ready
  // must fall at the second clk_tl edge after that, credit returns end with it, and the lanes go
  // idle once the packet on them is finished. The power-down then completes as usual.
  task automatic timed_stop();
    int busy_cycles [PORTS];
    bit ready_first;
    @(negedge clk_cfg);
    u_power.pwr_sw_req = 0;
    repeat (3) @(posedge clk_cfg);
    @(posedge clk_tl);
    @(negedge clk_tl);
    ready_first = ad_tx_path_ready[3][PATHS - 1];
    @(posedge clk_tl);
    @(negedge clk_tl);
    checks++;
    if (!ready_first) begin
      fail("power-down: port 3's tx_path_ready fell before its stop synchronizer could pass the stop");
    end
    for (int p = 0; p < PORTS; p++) begin
      busy_cycles[p] = 0;
      if (ad_tx_ready[p] || ad_tx_path_ready[p] != 0) begin
        fail($sformatf("power-down: port %0d's ready or tx_path_ready still up at the second clk_tl edge after STOPPING began", p));
      end
    end
    @(posedge clk_tl);
    for (int cycles = 1; cycles <= 100; cycles++) begin
      @(negedge clk_tl);
      for (int p = 0; p < PORTS; p++) begin
        if (ln_cr_valid[p]) begin
          fail($sformatf("power-down: port %0d starts a credit message %0d cycles after it saw stop", p, cycles));
        end
        if (ln_tx_bvalid[p] != 0) begin
          busy_cycles[p] = cycles;
        end
        if (ad_tx_ready[p] || ad_tx_path_ready[p] != 0) begin
          fail($sformatf("power-down: port %0d's ready or tx_path_ready rose while stopping", p));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: lanes busy for %0d cycles after stop was seen", p, busy_cycles[p]);
      checks++;
      if (busy_cycles[p] > STOP_DRAIN) begin
        fail($sformatf("power-down: port %0d's lanes still busy %0d cycles after it saw stop, allowed %0d", p, busy_cycles[p], STOP_DRAIN));
      end
    end
  endtask

  // One port sends maximum-size packets and the others short ones, and pwr_sw_req falls just after
  // one of its headers, so that the port finishes its packet long after the others have gone idle.
  // Isolation must wait for that packet. If the band took the port for idle too early, the clamps
  // would close on it within the packet.
  localparam int LONG_LEFT = 248;
  localparam int LONG_LEAD = 20;
  localparam int IDLE_TO_ACK = 8;

  task automatic stop_mid_packet(input int port);
    int cycles;
    int waited;
    bit down_done;
    int left_at_request;
    longint last_word [PORTS];
    int last_edge [PORTS];
    bit open [PORTS];
    int left [PORTS];
    longint others_word;
    int latest_edge;
    int ack_edge;

    // long packets on this port, short ones on the others
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].stop_flows();
      add_adapter_flow(p, 0, p == port ? 256 : 1, p == port ? 256 : 16, -1);
      add_adapter_flow(p, 1, p == port ? 256 : 1, p == port ? 256 : 16, -1);
      partner[p].cut_allowed = 0;
    end
    tl_cycles(400);

    // wait for the header of a maximum-size packet
    waited = 0;
    while (partner[port].lane_left < LONG_LEFT && waited < 4000) begin
      @(negedge clk_tl);
      waited++;
    end
    checks++;
    if (partner[port].lane_left < LONG_LEFT) begin
      fail($sformatf("power-down mid-packet: no maximum-size packet on port %0d's lanes in 4000 cycles, the check did not run", port));
      return;
    end

    // power down, watching each port's lanes until pwr_sw_ack rises
    for (int p = 0; p < PORTS; p++) begin
      last_word[p] = cycle;
      last_edge[p] = cfg_edge;
      open[p] = 0;
      left[p] = 0;
    end
    down_done = 0;
    left_at_request = -1;
    ack_edge = -1;
    fork
      begin
        u_power.power_down(cycles);
        down_done = 1;
      end
      begin
        while (!pwr_sw_ack && !down_done) begin
          @(negedge clk_tl or posedge pwr_sw_ack);
          if (pwr_sw_ack) begin
            break;
          end
          if (left_at_request < 0 && !pwr_sw_req) begin
            left_at_request = partner[port].lane_left;
          end
          for (int p = 0; p < PORTS; p++) begin
            if (ln_tx_bvalid[p] != 0) begin
              last_word[p] = cycle;
              last_edge[p] = cfg_edge;
            end
            open[p] = partner[p].lane_open;
            left[p] = partner[p].lane_left;
          end
        end
        ack_edge = cfg_edge;

        // no packet may still be on its way when the supply may go
        for (int p = 0; p < PORTS; p++) begin
          checks++;
          if (open[p]) begin
            fail($sformatf("power-down mid-packet: pwr_sw_ack rose while port %0d still had a packet on its lanes, %0d bytes short; isolation did not wait for its idle",
                           p, left[p]));
          end
        end
      end
    join

    // the port under test finished last, late enough that an early isolation would have cut it
    others_word = -1;
    latest_edge = last_edge[port];
    for (int p = 0; p < PORTS; p++) begin
      if (p != port && last_word[p] > others_word) begin
        others_word = last_word[p];
      end
      if (last_edge[p] > latest_edge) begin
        latest_edge = last_edge[p];
      end
    end
    $display("power-down mid-packet, port %0d: %0d bytes left as pwr_sw_req fell, lanes quiet %0d cycles after the other ports', pwr_sw_ack %0d clk_cfg edges after the last word",
             port, left_at_request, last_word[port] - others_word, ack_edge - latest_edge);
    checks++;
    if (!open[port] && last_word[port] - others_word < LONG_LEAD) begin
      fail($sformatf("power-down mid-packet: port %0d's lanes went quiet %0d cycles after the other ports', at least %0d needed, the check did not run",
                     port, last_word[port] - others_word, LONG_LEAD));
    end

    // two synchronizer edges, then isolation, sw_rst_n and pwr_sw_ack: 5 or 6 edges, where the timeout takes 256
    checks++;
    if (ack_edge - latest_edge > IDLE_TO_ACK) begin
      fail($sformatf("power-down mid-packet: pwr_sw_ack rose %0d clk_cfg edges after the last lane word, allowed %0d", ack_edge - latest_edge,
                     IDLE_TO_ACK));
    end

    // power up again
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    cfg_cycles(20);
    u_power.power_up(cycles);
    check_up_latency();
    settle_all();
  endtask

  // With clk_tl stopped the lane registers keep a packet's bytes, so the lane pins show isolation
  // directly, and the port's reset synchronizer, which asserts without a clock, takes ready down at
  // the release of sw_rst_n. STOPPING times out 256 cycles after it begins (edge 3), isolation
  // follows at once, sw_rst_n one edge later and pwr_sw_ack one more. At power-up, isolation opens 16
  // edges after POWERUP begins (edge 3) and pwr_sw_ack falls 4 later.
  task automatic stopped_clock_power_cycle();
    int busy_port;
    int ready_port;
    logic [31:0] held_data;
    logic [3:0] held_bvalid;
    int edges;
    int isolated_at;
    int reset_at;
    int ack_at;
    int opened_at;
    int waited;
    busy_port = -1;
    ready_port = 3;
    waited = 0;
    while (busy_port < 0 && waited < 4000) begin
      @(negedge clk_tl);
      waited++;
      for (int p = 0; p < 3; p++) begin
        if (ln_tx_bvalid[p] != 0 && ln_tx_data[p] != 0 && ad_tx_path_ready[ready_port][PATHS - 1]) begin
          busy_port = p;
        end
      end
    end
    checks++;
    if (busy_port < 0) begin
      fail("power: no lane output busy with port 3 ready in 4000 cycles, the stopped-clock check did not run");
      return;
    end
    held_data = ln_tx_data[busy_port];
    held_bvalid = ln_tx_bvalid[busy_port];
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 1;
    end
    link_hold = 1;
    adapter_hold = 1;
    tl_clock_run = 0;

    @(negedge clk_cfg);
    u_power.pwr_sw_req = 0;
    edges = 0;
    isolated_at = -1;
    reset_at = -1;
    ack_at = -1;
    while (ack_at < 0 && edges < 400) begin
      @(posedge clk_cfg);
      edges++;
      @(negedge clk_cfg);
      if (isolated_at < 0 && lanes_idle(busy_port)) begin
        isolated_at = edges;
      end
      if (reset_at < 0 && !ad_tx_path_ready[ready_port][PATHS - 1]) begin
        reset_at = edges;
      end
      if (ack_at < 0 && pwr_sw_ack) begin
        ack_at = edges;
      end
    end
    $display("power, clk_tl stopped: lanes clamped at clk_cfg edge %0d, ready down at %0d, pwr_sw_ack up at %0d", isolated_at, reset_at,
             ack_at);
    checks++;
    if (isolated_at != STOP_EDGES || reset_at != STOP_EDGES + 1 || ack_at != STOP_EDGES + 2) begin
      fail($sformatf("power, clk_tl stopped: isolation, sw_rst_n and pwr_sw_ack at clk_cfg edges %0d, %0d and %0d after pwr_sw_req fell, expected %0d, %0d and %0d",
                     isolated_at, reset_at, ack_at, STOP_EDGES, STOP_EDGES + 1, STOP_EDGES + 2));
    end
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    cfg_cycles(4);
    u_power.pwr_sw_good = 0;
    cfg_cycles(40);

    @(negedge clk_cfg);
    u_power.pwr_sw_req = 1;
    cfg_cycles(6);
    @(negedge clk_cfg);
    u_power.pwr_sw_good = 1;
    edges = 0;
    opened_at = -1;
    ack_at = -1;
    while (ack_at < 0 && edges < 100) begin
      @(posedge clk_cfg);
      edges++;
      @(negedge clk_cfg);
      if (opened_at < 0 && ln_tx_data[busy_port] == held_data && ln_tx_bvalid[busy_port] == held_bvalid) begin
        opened_at = edges;
      end
      if (ack_at < 0 && !pwr_sw_ack) begin
        ack_at = edges;
      end
    end
    $display("power, clk_tl stopped: lanes open at clk_cfg edge %0d, pwr_sw_ack down at %0d", opened_at, ack_at);
    checks++;
    if (opened_at != UP_EDGES - 4 || ack_at != UP_EDGES) begin
      fail($sformatf("power, clk_tl stopped: isolation released at clk_cfg edge %0d and pwr_sw_ack down at %0d after pwr_sw_good rose, expected %0d and %0d",
                     opened_at, ack_at, UP_EDGES - 4, UP_EDGES));
    end

    tl_clock_run = 1;
    tl_cycles(4);
    @(negedge clk_tl);
    link_hold <= 0;
    adapter_hold <= 0;
    tl_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    check_up_latency();
    settle_all();
  endtask

  task automatic run_config_race();
    two_paths_per_port(7, 7, 0);
    random_traffic(1, 128);
    tl_cycles(800);

    // a clear and a rewrite of one entry, back to back
    for (int p = 0; p < 2; p++) begin
      close_path(p, 1);
      open_path(p, 1, out_hop(p, 1, 1), 7, 2, 0);
    end
    settle(0);
    settle(1);
    check_table();
    tl_cycles(800);

    // weight and priority change on live paths; nothing may be lost
    reg_write(table_address(2, 0), 32'(pack_entry(1, 'h7FF, 63, 15, 9, 5)));
    reg_expect(table_address(2, 0), 32'(model.master[2][0]), "weight change");
    for (int i = 0; i < 8; i++) begin
      reg_write(table_address(3, i % 2), 32'(pack_entry(1, 0, 0, 0, i, i % 3)));
    end
    settle(2);
    settle(3);
    check_table();
    tl_cycles(800);

    // a clear and a rewrite while the engine refills after a reset
    tl_reset_pulse(4);
    close_path(2, 1);
    open_path(2, 1, out_hop(2, 1, 2), 7, 1, 0);
    settle_all();
    check_table();

    // an entry past the table is ignored
    if (PATHS < 64) begin
      reg_write(table_address(0, PATHS), 32'h1FFF_FFFF);
      reg_expect(table_address(0, PATHS), 0, "entry past the table");
    end
    tl_cycles(1500);
    drain(10000);
    check_all_counters();

    // a reset that cuts the acknowledge of a clear short; the port acknowledges a clear one cycle
    // after the freed slots raise its ready
    clear_then_reset(5, 1);
    check_all_counters();

    held_write(6);
    check_all_counters();
  endtask

  // A clear of port 0's entry written while rst_tl_n holds the ports in reset stays pending, since
  // no port answers its send. A rewrite of the entry must get no acknowledge for as long as the reset
  // lasts, then one once the port has taken the clear after its reset. A later write that no clear
  // holds takes the plain bound.
  task automatic held_write(input int path);
    localparam int HELD_CYCLES = 120;
    logic [31:0] entry;
    logic [31:0] unused;
    int waited;
    bit ok;
    open_path(0, path, out_hop(0, path, 6), 1, 1, 0);
    settle(0);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 1;
    end
    @(negedge clk_tl);
    rst_tl_n <= 0;
    adapter_hold <= 1;
    @(posedge clk_tl);
    for (int p = 0; p < PORTS; p++) begin
      model.port_reset(p);
    end
    cfg_cycles(2);
    close_path(0, path);
    checks++;
    if (!model.clear_pending[0][path]) begin
      fail($sformatf("port 0 path %0d: the model holds no clear after clearing a valid entry", path));
    end

    entry = 32'(pack_entry(1, out_hop(0, path, 7), path, 1, 2, 0));
    model.unsettled[0][path] = 1;
    u_cfg.start(1, table_address(0, path), entry);
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < HELD_CYCLES);
    checks++;
    if (cfg_ack) begin
      fail($sformatf("port 0 path %0d: a write held by a pending clear was acknowledged %0d cycles into rst_tl_n", path, waited));
    end

    @(negedge clk_tl);
    adapter_hold <= 0;
    @(negedge clk_tl);
    rst_tl_n <= 1;
    waited = 0;
    while (!cfg_ack && waited < 2000) begin
      @(negedge clk_cfg);
      waited++;
    end
    checks++;
    if (!cfg_ack) begin
      fail($sformatf("port 0 path %0d: the held write got no acknowledge within 2000 cycles of the reset's end", path));
    end else if (verbose) begin
      note($sformatf("port 0 path %0d: the held write was acknowledged %0d clk_cfg cycles after rst_tl_n rose", path, waited));
    end
    u_cfg.complete(unused, ok);
    model.write_entry(0, path, entry, 0);
    model.clear_pending[0][path] = 0;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    settle_all();
    check_table();

    // weight and priority alone, then a clear and a fresh entry once the clear is taken
    reg_write(table_address(0, path), 32'(pack_entry(1, 0, 0, 0, 3, 1)));
    close_path(0, path);
    settle(0);
    open_path(0, path, out_hop(0, path, 8), 1, 1, 0);
    settle(0);
    check_table();
  endtask

  // Port 0 performs a clear and rst_tl_n falls just after the acknowledge, so that the band's
  // synchronizer takes the acknowledge at one edge only. Packets of a path without credit wait at the
  // adapter, so ad0_tx_ready rises once the clear makes the path invalid and its bit 1, a fixed few
  // cycles before the port acknowledges. While the reset is still held, an idle copy engine has taken the
  // acknowledge of its send and not abandoned it, since an abandoned send keeps its entry dirty. The
  // clear is then complete and holds no later write to the entry, which must be acknowledged within
  // the bound of a plain write.
  task automatic clear_then_reset(input int path, input int ack_delay);
    int hop;
    int waited;
    logic [31:0] copy;
    logic [31:0] unused;
    logic [31:0] entry;
    bit ok;
    hop = out_hop(0, path, 4);
    no_credit_hop[0][hop] = 1;
    open_path(0, path, hop, 0, 1, 0);
    settle(0);
    for (int k = 0; k < TX_SLOTS; k++) begin
      tl_packet packet;
      packet = new(0, path, 0, 4'(k), 4);
      adapter[0].queue.push_back(packet);
    end
    waited = 0;
    do begin
      tl_cycles(8);
      waited += 8;
    end while ((adapter[0].queue.size() > 0 || ad_tx_ready[0]) && waited < 2000);
    checks++;
    if (ad_tx_ready[0]) begin
      fail($sformatf("port 0: ingress open with %0d packets of a path without credit offered", TX_SLOTS));
    end
    fork
      close_path(0, path);
      begin
        int cycles;
        cycles = 0;
        do begin
          @(negedge clk_tl);
          cycles++;
        end while (!ad_tx_ready[0] && cycles < 2000);
        checks++;
        if (!ad_tx_ready[0]) begin
          fail($sformatf("port 0: ingress stays closed after the clear of path %0d, with %0d of its packets offered", path, TX_SLOTS));
        end
        if (verbose) begin
          note($sformatf("port 0: ready rises with the clear at %0t", $realtime));
        end
        repeat (ack_delay) @(posedge clk_tl);
        @(posedge clk_cfg);
        #(period_ns / 8.0);
        for (int p = 0; p < PORTS; p++) begin
          partner[p].cut_allowed = 1;
        end
        rst_tl_n = 0;
        adapter_hold = 1;
        @(posedge clk_tl);
        for (int p = 0; p < PORTS; p++) begin
          model.port_reset(p);
        end
      end
    join
    cfg_cycles(4);
    reg_read(REG_COPY, copy);
    entry = 32'(pack_entry(1, out_hop(0, path, 5), path, 0, 1, 0));
    model.unsettled[0][path] = 1;
    if (!copy[0]) begin
      u_cfg.start(1, table_address(0, path), entry);
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
      end while (!cfg_ack && waited < 6);
      checks++;
      if (!cfg_ack) begin
        fail($sformatf("port 0 path %0d: a write waits on a clear whose send the port acknowledged before rst_tl_n", path));
      end
    end else begin
      checks++;
      fail($sformatf("port 0 path %0d: the band took no acknowledge of the clear before rst_tl_n, so the check did not run (copy register 0x%08h)", path, copy));
    end
    @(negedge clk_tl);
    adapter_hold <= 0;
    @(negedge clk_tl);
    rst_tl_n <= 1;
    tl_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].cut_allowed = 0;
    end
    if (!copy[0]) begin
      u_cfg.complete(unused, ok);
    end else begin
      u_cfg.write_register(table_address(0, path), entry);
    end
    model.write_entry(0, path, entry);
    settle_all();
    check_table();
  endtask

  task automatic run_errors();
    int path_hops [5];
    two_paths_per_port(6, 6, 0);
    random_traffic(1, 64);
    tl_cycles(800);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].stop_flows();
      adapter[p].stop_flows();
    end
    wait_streams_empty(2000);
    tl_cycles(50);

    // a bad header at each byte offset, on an unknown hop so that no credit is lost
    for (int offset = 0; offset < 4; offset++) begin
      for (int p = 0; p < PORTS; p++) begin
        tl_packet lead;
        tl_packet bad;
        lead = partner_packet(p, 5, lead_length(offset));
        lead.glued = 1;
        lead.ignore_credit = 1;
        bad = partner_packet(p, 6, 8);
        bad.bad_hec = 1;
        bad.ignore_credit = 1;
        partner[p].queue.push_back(lead);
        partner[p].queue.push_back(bad);
        for (int k = 0; k < 2; k++) begin
          tl_packet filler;
          filler = partner_packet(p, 5, 12);
          filler.ignore_credit = 1;
          partner[p].queue.push_back(filler);
        end
        add_partner_flow(p, 0, 1, 64, 6);
        add_partner_flow(p, 1, 1, 64, 6);
      end
      wait_flows(6000);
      wait_streams_empty(2000);
      tl_cycles(50);
    end

    // a bad header among maximum-size packets of all-zero payload: four zero bytes must never pass
    // as a header, so framing comes back on the true boundaries and the flows behind are delivered
    for (int p = 0; p < PORTS; p++) begin
      tl_packet bad;
      bad = partner_packet(p, 6, 256);
      foreach (bad.payload[j]) begin
        bad.payload[j] = 8'h00;
      end
      bad.bad_hec = 1;
      bad.ignore_credit = 1;
      partner[p].queue.push_back(bad);
      for (int k = 0; k < 3; k++) begin
        tl_packet filler;
        filler = partner_packet(p, 5, 256);
        foreach (filler.payload[j]) begin
          filler.payload[j] = 8'h00;
        end
        filler.ignore_credit = 1;
        partner[p].queue.push_back(filler);
      end
      add_partner_flow(p, 0, 1, 64, 6);
      add_partner_flow(p, 1, 1, 64, 6);
    end
    wait_flows(8000);
    wait_streams_empty(2000);
    tl_cycles(50);

    // unknown hops and a path that is not valid
    path_hops = '{1, 7, HOPID_BASE + PATHS, 2047, HOPID_BASE + PATHS - 1};
    for (int p = 0; p < PORTS; p++) begin
      foreach (path_hops[i]) begin
        tl_packet packet;
        packet = partner_packet(p, path_hops[i], 1 + int'($urandom % 40));
        packet.ignore_credit = 1;
        partner[p].queue.push_back(packet);
      end
    end
    wait_streams_empty(2000);
    wait_quiet(4000);
    clear_flows();

    // a partner that sends one packet past its credit
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 0;
      add_partner_flow(p, 0, 32, 32, 6);
    end
    wait_flows(4000);
    wait_streams_empty(2000);
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      tl_packet extra;
      extra = partner_packet(p, HOPID_BASE, 32);
      extra.ignore_credit = 1;
      partner[p].queue.push_back(extra);
    end
    wait_streams_empty(2000);
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 100;
    end
    wait_quiet(4000);
    clear_flows();

    // shares over 15: the port flags them and drops for want of a slot
    for (int p = 0; p < PORTS; p++) begin
      close_path(p, 0);
      close_path(p, 1);
      open_path(p, 0, out_hop(p, 0, 1), 10, 1, 0);
      open_path(p, 1, out_hop(p, 1, 1), 10, 1, 0);
    end
    settle_all();
    check_all_counters();
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 0;
      add_partner_flow(p, 0, 16, 16, 10);
      add_partner_flow(p, 1, 16, 16, 10);
    end
    wait_flows(6000);
    wait_streams_empty(2000);
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 100;
    end
    wait_quiet(4000);
    clear_flows();

    // ingress drops: a path past the table, a path that is not valid, a packet of 70 words
    for (int p = 0; p < PORTS; p++) begin
      tl_packet packet;
      if (PATHS < 64) begin
        packet = new(p, PATHS, 0, 4'h1, 20);
        adapter[p].queue.push_back(packet);
      end
      packet = new(p, PATHS - 1, 0, 4'h2, 40);
      adapter[p].queue.push_back(packet);
      packet = new(p, 0, 0, 4'h3, 256);
      packet.extra_words = 6;
      adapter[p].queue.push_back(packet);
      packet = new(p, 0, 0, 4'h4, 13);
      adapter[p].queue.push_back(packet);
    end
    wait_quiet(4000);

    // shares back within 15, then a bad header on a credited path
    for (int p = 0; p < PORTS; p++) begin
      close_path(p, 0);
      close_path(p, 1);
      open_path(p, 0, out_hop(p, 0, 2), 8, 1, 0);
      open_path(p, 1, out_hop(p, 1, 2), 7, 1, 0);
    end
    settle_all();
    random_traffic(1, 64);
    tl_cycles(600);
    for (int p = 0; p < PORTS; p++) begin
      tl_packet bad;
      bad = partner_packet(p, HOPID_BASE, 20);
      bad.bad_hec = 1;
      partner[p].queue.push_back(bad);
    end
    tl_cycles(1000);
    drain(8000);
    check_all_counters();
  endtask

  // Path 8 set on the HopID of synced path taken takes its sync in the copy's update, so both ask at once.
  // The far end answers 100 cycles late, so a path left synced would ask only after the answer to path 8.
  // Path kept, synced on a HopID of its own, keeps its sync. Path taken is then cleared, and path 8 syncs
  // in its own base once the port has settled.
  task automatic hopid_take(int port, int taken, int kept_path, int hop);
    int first;
    int waited;
    int requests;
    int kept;
    longint asked_at;
    partner[port].answer_delay = 100;
    first = partner[port].count_hops.size();
    open_path(port, 8, hop, 1, 1, 0);
    copy_idle(port);
    asked_at = -1;
    waited = 0;
    while ((asked_at < 0 || cycle < asked_at + 40) && waited < 400) begin
      tl_cycles(1);
      waited++;
      for (int i = first; i < partner[port].count_hops.size() && asked_at < 0; i++) begin
        if (partner[port].count_hops[i] == hop && partner[port].count_requests[i]) begin
          asked_at = partner[port].count_cycles[i];
        end
      end
    end
    requests = 0;
    kept = 0;
    for (int i = first; i < partner[port].count_hops.size(); i++) begin
      if (partner[port].count_requests[i] && partner[port].count_hops[i] == hop && partner[port].count_cycles[i] < asked_at + 16) begin
        requests++;
      end
      if (partner[port].count_requests[i] && partner[port].count_hops[i] == out_hop(port, kept_path, 0)) begin
        kept++;
      end
    end
    checks += 2;
    if (kept != 0) begin
      fail($sformatf("port %0d path %0d: %0d count messages with request 1 after path 8 was set on the HopID of path %0d",
                     port, kept_path, kept, taken));
    end
    if (asked_at < 0) begin
      fail($sformatf("port %0d: no count message with request 1 within 400 cycles of setting path 8 on the HopID of path %0d", port, taken));
    end else if (requests != 2) begin
      fail($sformatf("port %0d: %0d count messages with request 1 on HopID 0x%03h within 16 cycles of the first after path 8 took it, expected 2 (paths %0d and 8)",
                     port, requests, hop, taken));
    end

    partner[port].answer_delay = 0;
    close_path(port, taken);
    copy_idle(port);
    for (int i = 0; i < 6; i++) begin
      tl_packet packet;
      packet = new(port, 8, 0, 4'(i), 16);
      adapter[port].queue.push_back(packet);
    end
    wait_quiet(3000);
    drain(8000);
  endtask

  // The copy takes a path's sync through logic of its own for each path index. On every port at once, each
  // index in turn is taken: the free index is set on its HopID, both must ask for a sync within 16 cycles,
  // and no other valid path may ask. The taken path is then cleared and its index is the next one set. The
  // setter of a round syncs during the next, and only its HopID may ask then.
  task automatic hopid_sweep();
    int hop_of [PATHS];
    int first [PORTS];
    longint asked_at [PORTS];
    int waited;
    bit done;
    int syncing;
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS; path++) begin
        if (model.master[p][path].valid) begin
          close_path(p, path);
        end
      end
      copy_idle(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS - 1; path++) begin
        open_path(p, path, out_hop(p, path, 0), 1, 1, 0);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      settle(p);
    end
    tl_cycles(200);
    for (int path = 0; path < PATHS - 1; path++) begin
      hop_of[path] = path;
    end
    syncing = -1;

    for (int taken = 0; taken < PATHS; taken++) begin
      int setter;
      setter = taken == 0 ? PATHS - 1 : taken - 1;
      for (int p = 0; p < PORTS; p++) begin
        partner[p].answer_delay = 100;
        first[p] = partner[p].count_hops.size();
        asked_at[p] = -1;
        open_path(p, setter, out_hop(p, hop_of[taken], 0), 1, 1, 0);
      end
      for (int p = 0; p < PORTS; p++) begin
        copy_idle(p);
      end

      // both paths on the HopID ask at once, and a path left synced would ask only after the late answer
      waited = 0;
      do begin
        tl_cycles(1);
        waited++;
        done = 1;
        for (int p = 0; p < PORTS; p++) begin
          for (int i = first[p]; i < partner[p].count_hops.size() && asked_at[p] < 0; i++) begin
            if (partner[p].count_hops[i] == out_hop(p, hop_of[taken], 0) && partner[p].count_requests[i]) begin
              asked_at[p] = partner[p].count_cycles[i];
            end
          end
          done &= asked_at[p] >= 0 && cycle >= asked_at[p] + 40;
        end
      end while (!done && waited < 400);

      for (int p = 0; p < PORTS; p++) begin
        int hop;
        int requests;
        hop = out_hop(p, hop_of[taken], 0);
        requests = 0;
        checks += 2;
        for (int i = first[p]; i < partner[p].count_hops.size(); i++) begin
          if (partner[p].count_requests[i] && partner[p].count_hops[i] == hop && partner[p].count_cycles[i] < asked_at[p] + 16) begin
            requests++;
          end
          if (partner[p].count_requests[i] && partner[p].count_hops[i] != hop && partner[p].count_hops[i] != out_hop(p, syncing, 0)) begin
            fail($sformatf("port %0d: count message with request 1 on HopID 0x%03h after path %0d was set on the HopID of path %0d",
                           p, partner[p].count_hops[i], setter, taken));
          end
        end
        if (asked_at[p] < 0) begin
          fail($sformatf("port %0d: no count message with request 1 within 400 cycles of setting path %0d on the HopID of path %0d",
                         p, setter, taken));
        end else if (requests != 2) begin
          fail($sformatf("port %0d: %0d count messages with request 1 on HopID 0x%03h within 16 cycles of the first after path %0d took it from path %0d, expected 2",
                         p, requests, hop, setter, taken));
        end
      end

      // the setter syncs in its own base once the taken path is cleared
      for (int p = 0; p < PORTS; p++) begin
        partner[p].answer_delay = 0;
        close_path(p, taken);
      end
      for (int p = 0; p < PORTS; p++) begin
        copy_idle(p);
      end
      hop_of[setter] = hop_of[taken];
      syncing = hop_of[taken];
    end
  endtask

  task automatic run_teardown();
    int first_header;
    real rate;
    logic [31:0] data;
    int paths [PORTS];
    for (int k = 0; k < TX_SLOTS; k++) begin
      open_path(0, k, out_hop(0, k, 0), 1, 1, 0);
    end
    open_path(0, TX_SLOTS, out_hop(0, TX_SLOTS, 0), 8, 1, 0);
    for (int p = 1; p < PORTS; p++) begin
      open_path(p, 0, out_hop(p, 0, 0), 8, 1, 0);
      open_path(p, 1, out_hop(p, 1, 0), 7, 2, 0);
      add_adapter_flow(p, 0, 1, 256, -1);
      add_adapter_flow(p, 1, 1, 256, -1);
      add_partner_flow(p, 0, 1, 256, -1);
      add_partner_flow(p, 1, 1, 256, -1);
    end
    settle_all();
    tl_cycles(200);

    // seven paths whose credit is taken away hold all seven transmit slots
    for (int k = 0; k < TX_SLOTS; k++) begin
      paths[0] = k;
      hold_in_buffer(paths, 1);
    end
    add_adapter_flow(0, TX_SLOTS, 256, 256, -1);
    add_partner_flow(0, TX_SLOTS, 1, 256, -1);
    tl_cycles(1200);
    checks++;
    if (ad_tx_path_ready[0] != 0 || partner[0].received != 0) begin
      fail($sformatf("port 0: ingress still open (tx_path_ready 0x%06h, %0d packets out) with seven packets held without credit",
                     ad_tx_path_ready[0], partner[0].received));
    end

    // tearing them down frees the slots; their packets are dropped and counted
    for (int k = 0; k < TX_SLOTS; k++) begin
      close_path(0, k);
    end
    settle(0);
    model.tx_expect.forget_droppable(0);
    reg_read(status_address(0, ST_TX_DROP_CLEAR), data);
    checks++;
    if (data != TX_SLOTS) begin
      fail($sformatf("port 0: tx_drop_clear reads %0d after tearing down %0d queued packets", data, TX_SLOTS));
    end
    model.counters.low[0][ST_TX_DROP_CLEAR] = TX_SLOTS;
    model.counters.high[0][ST_TX_DROP_CLEAR] = TX_SLOTS;
    first_header = partner[0].headers.size();
    tl_cycles(30 * 65);
    begin
      longint times [$];
      for (int i = first_header; i < partner[0].headers.size(); i++) begin
        times.push_back(partner[0].headers[i]);
      end
      rate = steady_rate(times, 4);
    end
    $display("port 0: %0.2f cycles per packet on the remaining path", rate);
    if (rate > 66.0) begin
      fail($sformatf("port 0: remaining path runs at %0.2f cycles per packet after the teardown", rate));
    end

    // the torn-down index comes back with a new HopID
    open_path(0, 0, out_hop(0, 0, 1), 4, 1, 0);
    settle(0);
    add_adapter_flow(0, 0, 1, 256, -1);
    tl_cycles(1500);
    drain(8000);

    // on every port, path 8 set on the HopID of a synced path takes that path's sync in the copy's update
    hopid_take(0, 0, TX_SLOTS, out_hop(0, 0, 1));
    for (int p = 1; p < PORTS; p++) begin
      hopid_take(p, 0, 1, out_hop(p, 0, 0));
    end
    hopid_sweep();
    check_all_counters();
  endtask

  // packets whose headers left in the last 80 cycles may still be on the lanes when the skew changes
  task automatic mark_window(input int port);
    for (int path = 0; path < PATHS; path++) begin
      tl_packet_queue entries;
      entries = model.rx_expect.list(port, path);
      foreach (entries.items[i]) begin
        tl_packet packet;
        packet = entries.items[i];
        if (packet.start_cycle < 0 || packet.start_cycle > cycle - 80) begin
          packet.droppable = 1;
          packet.corruptible = 1;

          // its header can be cut before R3 sees it, so rx_packets counts it only once it is delivered
          if (packet.counted) begin
            packet.counted = 0;
            model.rx_unsure(port, path);
          end
        end
      end
    end
  endtask

  task automatic run_skew();
    longint flip;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].skew[1] = p % 4;
      partner[p].skew[0] = 0;
    end
    tl_cycles(160);
    two_paths_per_port(8, 7, 0);
    random_traffic(1, 256);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].partial_percent = 10;
    end
    tl_cycles(2000);

    // flip the skew with the lanes idle, and resume after the next mark: nothing may be lost
    for (int p = 0; p < PORTS; p++) begin
      partner[p].stop_flows();
    end
    wait_streams_empty(2000);
    tl_cycles(8);
    flip = cycle;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].skew[0] = 3 - p % 4;
      partner[p].skew[1] = 0;
    end
    tl_cycles(80);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].flows.delete();
      add_partner_flow(p, 0, 1, 256, -1);
      add_partner_flow(p, 1, 1, 256, -1);
    end
    tl_cycles(2000);

    // flip it in mid-traffic: packets around the flip may be lost or damaged until the next mark,
    // and the first headers after that mark go to the framing's hunt
    for (int p = 0; p < PORTS; p++) begin
      mark_window(p);
      partner[p].lossy_mark_after = cycle;
      partner[p].expect_port_hunt();
      partner[p].skew[0] = partner[p].skew[1];
      partner[p].skew[1] = (p + 2) % 4;
      model.counters.high[p][ST_RX_HEC_ERRORS] += 8;
      model.counters.high[p][ST_RX_DROP_HOP] += 8;
    end
    tl_cycles(2500);
    drain(10000);
    check_all_counters();
  endtask

  // The first picks with every path of a round holding its packets: weighted round robin within
  // the best priority, a path of the lowest priority only after the others are empty. A path may not
  // queue packets without credit, so the round's short packets are taken while the lanes carry a
  // packet of maximum size of path 20, and the next pick comes only as that packet ends.
  localparam int LANE_BLOCKER = 20;

  task automatic schedule_round(input int generation, input int paths [3], input int weights [3], input int priorities [3],
                                input int queued [3], input int expected [3], input int picks, input string what);
    int earlier;
    int first;
    int total;
    int counts [3];
    int waited;
    tl_packet packet;
    total = queued[0] + queued[1] + queued[2];
    for (int k = 0; k < 3; k++) begin
      close_path(0, paths[k]);
    end
    for (int k = 0; k < 3; k++) begin
      open_path(0, paths[k], out_hop(0, paths[k], generation), 5, weights[k], priorities[k]);
    end
    settle(0);
    tl_cycles(200);

    earlier = partner[0].received_path.size();
    packet = new(0, LANE_BLOCKER, 0, 4'h0, 256);
    adapter[0].queue.push_back(packet);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (i < queued[k]) begin
          packet = new(0, paths[k], 0, 4'(i), 4);
          adapter[0].queue.push_back(packet);
        end
      end
    end
    first = earlier + 1;
    waited = 0;
    while (partner[0].received_path.size() < first + total && waited < 3000) begin
      tl_cycles(16);
      waited += 16;
    end
    checks++;
    if (partner[0].received_path.size() < first || partner[0].received_path[earlier] != LANE_BLOCKER) begin
      fail($sformatf("%s: the packet of path %0d did not leave ahead of the round", what, LANE_BLOCKER));
    end
    counts = '{0, 0, 0};
    for (int i = first; i < first + picks && i < partner[0].received_path.size(); i++) begin
      for (int k = 0; k < 3; k++) begin
        if (partner[0].received_path[i] == paths[k]) begin
          counts[k]++;
        end
      end
    end
    if (verbose) begin
      for (int i = earlier; i < partner[0].received_path.size(); i++) begin
        note($sformatf("%s: pick %0d path %0d", what, i - first, partner[0].received_path[i]));
      end
    end
    $display("port 0 %s: first %0d picks path %0d %0d, path %0d %0d, path %0d %0d", what, picks, paths[0], counts[0],
             paths[1], counts[1], paths[2], counts[2]);
    checks++;
    if (counts != expected) begin
      fail($sformatf("%s: the first %0d picks were %0d, %0d, %0d per path, expected %0d, %0d, %0d", what, picks,
                     counts[0], counts[1], counts[2], expected[0], expected[1], expected[2]));
    end
    if (priorities[2] > priorities[0] && priorities[2] > priorities[1] && partner[0].received_path.size() >= first + total
        && partner[0].received_path[first + total - 1] != paths[2]) begin
      fail($sformatf("%s: the path of lower priority left before the others were empty", what));
    end
    if (partner[0].received_path.size() < first + total) begin
      fail($sformatf("%s: only %0d of %0d queued packets left", what, partner[0].received_path.size() - first, total));
    end
  endtask

  task automatic run_registers();
    logic [15:0] others [8] = '{16'h000C, 16'h0010, 16'h0FFC, 16'h1400, 16'h17FC, 16'h2400, 16'h3000, 16'hFFFC};
    real ratios [3] = '{3.1, 2.5, 2.1};
    real lane_period = period_ns;
    check_power_on();
    reg_expect(REG_COPY, 32'h0000_00F0, "copy status with the ports filled");

    // every bit of every entry both ways, while no path is valid
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS; path++) begin
        logic [31:0] pattern;
        pattern = (32'h0A5C_3E96 ^ 32'(p * 'h0111_0000) ^ 32'(path * 'h0001_0203)) & 32'h0FFF_FFFF;
        reg_write(table_address(p, path), pattern);
        reg_expect(table_address(p, path), pattern, "invalid entry written");
        reg_write(table_address(p, path), ~pattern & 32'h0FFF_FFFF);
        reg_expect(table_address(p, path), ~pattern & 32'h0FFF_FFFF, "invalid entry written");
        close_path(p, path);
      end
    end
    settle_all();

    // entry fields, the bits above them, and writes to a valid entry
    for (int p = 0; p < PORTS; p++) begin
      reg_write(table_address(p, 3), 32'hFFFF_FFFF);
      reg_expect(table_address(p, 3), 32'h1FFF_FFFF, "entry with every bit written");
      reg_write(table_address(p, 3), 32'(pack_entry(1, 'h123, 5, 2, 6, 3)));
      reg_expect(table_address(p, 3), 32'(model.master[p][3]), "valid entry rewritten");
      reg_expect(table_address(p, 3) | 16'h0003, 32'(model.master[p][3]), "entry at an unaligned address");
      close_path(p, 3);
      reg_expect(table_address(p, 3), 0, "entry cleared");
    end
    foreach (others[i]) begin
      reg_write(others[i], 32'hFFFF_FFFF);
      reg_expect(others[i], 0, "unused address");
    end
    if (PATHS < 64) begin
      reg_write(table_address(1, 63), 32'h1FFF_FFFF);
      reg_expect(table_address(1, 63), 0, "entry past the table");
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = COUNTERS; i < 16; i++) begin
        reg_expect(status_address(p, i), 0, "unused status word");
      end
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h4254_0000 | 32'(PATHS), "identity after a write");
    settle_all();

    // scheduling: the packets of each round wait in the transmit buffer behind a long packet, then leave in pick order
    partner[0].receive_share = 15;
    partner[0].drain_delay = 0;
    open_path(0, LANE_BLOCKER, out_hop(0, LANE_BLOCKER, 0), 1, 1, 7);
    for (int p = 1; p < PORTS; p++) begin
      open_path(p, 0, out_hop(p, 0, 0), 8, 1, 0);
      open_path(p, 1, out_hop(p, 1, 0), 7, 1, 0);
      add_adapter_flow(p, 0, 1, 128, -1);
      add_partner_flow(p, 1, 1, 128, -1);
    end
    settle_all();
    schedule_round(1, '{0, 1, 2}, '{1, 3, 1}, '{0, 0, 1}, '{3, 3, 1}, '{1, 3, 0}, 4, "weights 1 and 3");
    schedule_round(2, '{0, 1, 2}, '{3, 1, 1}, '{0, 0, 1}, '{3, 3, 1}, '{3, 1, 0}, 4, "weights 3 and 1");
    schedule_round(3, '{0, 1, 2}, '{1, 1, 1}, '{2, 2, 0}, '{2, 2, 3}, '{0, 0, 3}, 3, "priority");

    // reloads of priority 0 leave the counters of priority 1 alone, so after three picks of path 3
    // that level reloads and starts from the path after 3, also in the second round, whose clears
    // have zeroed the counters
    schedule_round(0, '{3, 5, PATHS - 4}, '{1, 1, 1}, '{0, 1, 1}, '{3, 2, 2}, '{3, 1, 0}, 4, "reload per priority");
    schedule_round(1, '{3, 5, PATHS - 4}, '{1, 1, 1}, '{0, 1, 1}, '{3, 2, 2}, '{3, 1, 0}, 4, "reload per priority again");
    drain(10000);
    check_all_counters();
    check_table();

    // the same status words with 3.1, 2.5 and 2.1 lane periods per register period; clk_cfg is
    // asynchronous to clk_tl and may be up to 8 lane periods long, so at any ratio and phase a
    // status read returns the word of its own index
    foreach (ratios[i]) begin
      period_ns = cfg_period_ns / ratios[i];
      tl_cycles(64);
      check_all_counters();
    end
    period_ns = lane_period;
    tl_cycles(64);
  endtask


  // receive shares: the last path holds 4 in both layouts, and the odd paths, then the even ones, 1,
  // so that the shares add up to exactly 15 spread over the whole table
  function automatic int layout_share(int layout, int path);
    if (path == PATHS - 1) begin
      return 4;
    end
    return (path % 2 != layout && path / 2 < 11) ? 1 : 0;
  endfunction

  task automatic open_layout(input int layout, input int generation, input int last_path);
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path <= last_path; path++) begin
        open_path(p, path, out_hop(p, path, generation), layout_share(layout, path), path % 16, 0);
      end
    end
  endtask

  task automatic layout_traffic(input int layout, input int count);
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS; path++) begin
        add_adapter_flow(p, path, 1, 64, count);
        if (layout_share(layout, path) > 0) begin
          add_partner_flow(p, path, 1, 64, count);
        end
      end
    end
  endtask

  // arrival cycles of the count messages of one hop, from a place in the port's log on
  function automatic void count_times(int port, int hop, int from, bit request, output longint times [$]);
    times.delete();
    for (int i = from; i < partner[port].count_hops.size(); i++) begin
      if (partner[port].count_hops[i] == hop && partner[port].count_requests[i] == request) begin
        times.push_back(partner[port].count_cycles[i]);
      end
    end
  endfunction

  // Count messages of two paths on every port: every 32 cycles while unsynced, then, once their credit
  // has been spent and stays 0, starvation messages. The first leaves 256 cycles after a credit was spent at
  // the earliest, and the next ones every 256 cycles plus at most one step per path. The search steps from the
  // last path served in index order, so two paths that stay starved take turns.
  task automatic count_timers(input int paths [2]);
    int first [PORTS];
    int received_before [PORTS];
    longint taken [PORTS];
    longint spent [PORTS][2];
    longint times [$];
    int served [$];
    int waited;
    bit done;
    grants_held = 1;
    for (int p = 0; p < PORTS; p++) begin
      first[p] = partner[p].count_hops.size();
      foreach (paths[k]) begin
        close_path(p, paths[k]);
        open_path(p, paths[k], out_hop(p, paths[k], 1), layout_share(0, paths[k]), 1, 0);
      end
    end
    settle_all();
    tl_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      foreach (paths[k]) begin
        count_times(p, out_hop(p, paths[k], 1), first[p], 1, times);
        checks++;
        if (times.size() < 4) begin
          fail($sformatf("port %0d path %0d: %0d count messages while unsynced, expected one every 32 cycles", p, paths[k], times.size()));
        end
        for (int i = 1; i < times.size(); i++) begin
          if (times[i] - times[i - 1] != 32) begin
            fail($sformatf("port %0d path %0d: unsynced count messages %0d cycles apart, expected 32", p, paths[k], times[i] - times[i - 1]));
          end
        end
      end
    end

    // synced with the far end's whole share, which the port then spends, and no slot comes back
    grants_held = 0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (paths[k]) begin
        partner[p].receiver.arm(out_hop(p, paths[k], 1));
      end
    end
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].hold = 1;
      received_before[p] = partner[p].received_path.size();
      for (int i = 0; i < partner[p].receive_share; i++) begin
        foreach (paths[k]) begin
          tl_packet packet;
          packet = new(p, paths[k], 0, 4'(i), 4);
          adapter[p].queue.push_back(packet);
        end
      end
    end
    waited = 0;
    do begin
      tl_cycles(16);
      waited += 16;
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        done &= partner[p].received_path.size() >= received_before[p] + 2 * partner[p].receive_share;
      end
    end while (!done && waited < 2000);

    // one more packet of each path must wait at the adapter, since neither has credit
    for (int p = 0; p < PORTS; p++) begin
      foreach (paths[k]) begin
        tl_packet packet;
        spent[p][k] = -1;
        for (int i = 0; i < partner[p].headers.size(); i++) begin
          if (partner[p].header_paths[i] == paths[k]) begin
            spent[p][k] = partner[p].headers[i];
          end
        end
        packet = new(p, paths[k], 0, 4'hF, 4);
        adapter[p].queue.push_back(packet);
      end
      taken[p] = adapter[p].taken_cycle;
      first[p] = partner[p].count_hops.size();
    end
    tl_cycles(1300);
    for (int p = 0; p < PORTS; p++) begin
      longint latest;
      checks++;
      foreach (paths[k]) begin
        if (adapter[p].taken_cycle != taken[p] || ad_tx_path_ready[p][paths[k]]) begin
          fail($sformatf("port %0d path %0d: a packet without credit was taken, or the path's bit is 1", p, paths[k]));
        end
      end

      // starvation messages of both paths in the order they arrived
      times.delete();
      served.delete();
      for (int i = first[p]; i < partner[p].count_hops.size(); i++) begin
        foreach (paths[k]) begin
          if (partner[p].count_hops[i] == out_hop(p, paths[k], 1) && !partner[p].count_requests[i]) begin
            times.push_back(partner[p].count_cycles[i]);
            served.push_back(k);
          end
        end
      end
      if (times.size() < 3) begin
        fail($sformatf("port %0d paths %0d and %0d: %0d count messages in 1300 cycles at credit 0, expected three or more",
                       p, paths[0], paths[1], times.size()));
        continue;
      end
      if (verbose) begin
        foreach (times[i]) begin
          note($sformatf("port %0d: starvation message of path %0d %0d cycles after its last packet", p, paths[served[i]],
                         times[i] - spent[p][served[i]]));
        end
      end
      latest = spent[p][0] > spent[p][1] ? spent[p][0] : spent[p][1];
      if (times[0] - spent[p][served[0]] < STARVE_CYCLES - 16 || times[0] - latest > 2 * STARVE_CYCLES + PATHS + 16) begin
        fail($sformatf("port %0d path %0d: first count message %0d cycles after the credit was spent, expected 256 to %0d",
                       p, paths[served[0]], times[0] - spent[p][served[0]], 2 * STARVE_CYCLES + PATHS));
      end
      for (int i = 1; i < times.size(); i++) begin
        if (times[i] - times[i - 1] < STARVE_CYCLES || times[i] - times[i - 1] > STARVE_CYCLES + PATHS + 2) begin
          fail($sformatf("port %0d: count messages at credit 0 %0d cycles apart, expected 256 to %0d", p,
                         times[i] - times[i - 1], STARVE_CYCLES + PATHS + 2));
        end
        if (served[i] == served[i - 1]) begin
          fail($sformatf("port %0d: starvation messages to path %0d twice in a row, while path %0d was starved too and the search from path %0d meets it first",
                         p, paths[served[i]], paths[1 - served[i]], paths[served[i]]));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      partner[p].hold = 0;
    end
    wait_quiet(2000);
  endtask

  task automatic run_paths();
    // every path of every port sends, and the credited ones of the first layout receive
    open_layout(0, 0, PATHS - 1);
    settle_all();
    layout_traffic(0, 3);
    wait_flows(12000);
    drain(8000);
    check_all_counters();

    count_timers('{0, 6});

    // a packet of every credited path waits in its slot and paths 3 and 7 are cleared, which keeps
    // their outstanding and sent counts until a reset pulse that no edge samples clears both
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 0;
      for (int path = 0; path < PATHS; path++) begin
        if (layout_share(0, path) > 0) begin
          add_partner_flow(p, path, 4, 4, 1);
        end
      end
    end
    wait_flows(2000);
    wait_streams_empty(2000);
    tl_cycles(100);
    clear_flows();
    for (int p = 0; p < PORTS; p++) begin
      close_path(p, 3);
      close_path(p, 7);
    end
    settle_all();
    reset_glitch(0);
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].ready_percent = 100;
      open_path(p, 3, out_hop(p, 3, 1), layout_share(0, 3), 3, 0);
      open_path(p, 7, out_hop(p, 7, 1), layout_share(0, 7), 7, 0);
    end
    settle_all();

    // in test mode the pin drives the synchronous resets, so the same pulse resets nothing
    layout_traffic(0, 3);
    tl_cycles(500);
    @(negedge clk_tl);
    test_mode = 1;
    tl_cycles(4);
    reset_glitch(1);
    tl_cycles(4);
    @(negedge clk_tl);
    test_mode = 0;
    wait_flows(12000);
    drain(8000);
    check_all_counters();

    // a packet still coming in when its path is cleared is dropped at its last word
    for (int p = 0; p < PORTS; p++) begin
      tl_packet packet;
      packet = new(p, 4, 0, 4'h9, 40);
      packet.pause_last = 1;
      adapter[p].paused = 1;
      adapter[p].queue.push_back(packet);
    end
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      for (int path = 0; path < PATHS - 1; path++) begin
        close_path(p, path);
      end
    end
    settle_all();
    for (int p = 0; p < PORTS; p++) begin
      adapter[p].paused = 0;
    end
    tl_cycles(100);

    // the second layout, with one packet of each of seven paths waiting in the seven transmit
    // slots until the far end gives their credit back
    open_layout(1, 2, PATHS - 2);
    settle_all();
    tl_cycles(200);
    for (int k = 0; k < TX_SLOTS; k++) begin
      int paths [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        paths[p] = (k + PATHS - 1 - p) % (PATHS - 1);
      end
      hold_in_buffer(paths, PORTS);
    end
    tl_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      checks++;
      if (ad_tx_path_ready[p] != 0) begin
        fail($sformatf("port %0d: tx_path_ready 0x%06h with all seven transmit slots held", p, ad_tx_path_ready[p]));
      end
      for (int k = 0; k < TX_SLOTS; k++) begin
        restore_credit(p, (k + PATHS - 1 - p) % (PATHS - 1), partner[p].receive_share);
      end
    end
    wait_quiet(2000);
    layout_traffic(1, 3);
    wait_flows(12000);
    drain(8000);
    check_all_counters();
    u_cfg.linger = 1;
    check_table();
    u_cfg.linger = 0;
  endtask

  // cycles per packet of one path over a window, from a log of times and paths
  function automatic real path_rate(longint times [$], int paths [$], int path, longint window_start, longint window_end, output int count);
    longint first;
    longint last;
    count = 0;
    first = -1;
    last = -1;
    foreach (times[i]) begin
      if (paths[i] == path && times[i] >= window_start && times[i] < window_end) begin
        if (first < 0) begin
          first = times[i];
        end
        last = times[i];
        count++;
      end
    end
    return count < 2 ? real'(window_end - window_start) : real'(last - first) / real'(count - 1);
  endfunction

  // Head-of-line blocking. On port 0 the far end gives path 1 a share of 0, so its packets wait at
  // the adapter, and path 0 must keep the lanes at line rate. On port 1 the adapter takes no packet
  // of path 1, and packets of path 0 must still be delivered at line rate. Both halves run together.
  // The starved path's count messages take 2 cycles in every 256, so the bar is 66 cycles per packet
  // against the 65 of the specification.
  task automatic run_hol();
    int held;
    int free;
    int count;
    longint window_start;
    longint window_end;
    real rate;
    real bar;
    held = 1;
    free = 0;
    bar = 66.0;
    for (int p = 0; p < 2; p++) begin
      no_credit_hop[p][out_hop(p, held, 0)] = p == 0;
      open_path(p, free, out_hop(p, free, 0), 11, 1, 0);
      open_path(p, held, out_hop(p, held, 0), 4, 1, 3);
    end
    settle(0);
    settle(1);
    partner[0].receiver.open(out_hop(0, held, 0), 0, 1);

    add_adapter_flow(0, held, 256, 256, -1);
    add_adapter_flow(0, free, 256, 256, -1);
    adapter[1].rx_held[held] = 1;
    add_partner_flow(1, held, 256, 256, -1);
    add_partner_flow(1, free, 256, 256, -1);

    tl_cycles(1500);
    window_start = cycle;
    tl_cycles(1950);
    window_end = cycle;

    rate = path_rate(partner[0].headers, partner[0].header_paths, free, window_start, window_end, count);
    $display("FIGURE hol_tx_cycles_per_packet %0.2f (%0d packets of path %0d on port 0's lanes in %0d cycles)", rate, count,
             free, window_end - window_start);
    checks++;
    if (count < 2 || rate > bar) begin
      fail($sformatf("hol transmit: path %0d leaves port 0 at %0.2f cycles per packet (%0d packets in %0d cycles) while path %0d has no credit, allowed %0.1f",
                     free, rate, count, window_end - window_start, held, bar));
    end

    rate = path_rate(adapter[1].deliveries, adapter[1].delivered_path, free, window_start, window_end, count);
    $display("FIGURE hol_rx_cycles_per_packet %0.2f (%0d packets of path %0d to port 1's adapter in %0d cycles)", rate, count,
             free, window_end - window_start);
    checks++;
    if (count < 2 || rate > bar) begin
      fail($sformatf("hol receive: path %0d reaches port 1's adapter at %0.2f cycles per packet (%0d packets in %0d cycles) while path %0d is held, allowed %0.1f",
                     free, rate, count, window_end - window_start, held, bar));
    end

    // credit and delivery come back, and everything drains
    partner[0].receiver.widen(out_hop(0, held, 0), 4);
    adapter[1].rx_held[held] = 0;
    drain(12000);
    check_all_counters();
  endtask

  function automatic bit header_passes(logic [7:0] bytes [], int last);
    return header_hec(bytes[last - 3], bytes[last - 2], bytes[last - 1]) == bytes[last];
  endfunction

  typedef logic [7:0] byte_list_t [];

  // A maximum-size packet whose payload holds an image at one offset and nothing outside it that passes as
  // a header, its own true header and the joint with the next header included.
  function automatic tl_packet image_packet(int port, int path, int offset, logic [3:0] pdf, byte_list_t image, bit bad);
    tl_packet packet;
    logic [7:0] bytes [];
    bit clean;
    bytes = new[263];
    for (int tries = 0; tries < 64; tries++) begin
      packet = new(port, path, 11'(HOPID_BASE + path), pdf, 256);
      packet.bad_hec = bad;
      packet.keep_images = 1;
      foreach (image[k]) begin
        packet.payload[offset + k] = image[k];
      end
      for (int i = 0; i < 260; i++) begin
        bytes[i] = packet.stream_byte(i);
      end
      for (int i = 0; i < 3; i++) begin
        bytes[260 + i] = packet.header_byte(i);
      end
      clean = 1;
      for (int last = 4; last < 263; last++) begin
        bit in_image;
        in_image = last - 3 >= offset + 4 && last < offset + 4 + image.size();
        if (!in_image && header_passes(bytes, last)) begin
          clean = 0;
        end
      end
      if (clean) begin
        return packet;
      end
    end
    fail($sformatf("port %0d: no payload around an image at byte %0d came out clean", port, offset));
    return packet;
  endfunction

  // a valid header of length 256 on path 0's hop
  function automatic byte_list_t header_image(logic [3:0] pdf);
    byte_list_t image;
    image = new[4];
    image[0] = {pdf, 1'b0, 3'(11'(HOPID_BASE) >> 8)};
    image[1] = 8'(HOPID_BASE);
    image[2] = 8'h00;
    image[3] = header_hec(image[0], image[1], image[2]);
    return image;
  endfunction

  // a whole start of framing: an echo of a value, then a header that its length predicts
  function automatic byte_list_t echo_image(logic [10:0] value, logic [3:0] pdf);
    byte_list_t image;
    byte_list_t next;
    logic [31:0] word;
    image = new[12];
    word = echo_word(value);
    image[0] = 8'h00;
    image[1] = 8'h00;
    image[2] = 8'(COUNT_LENGTH);
    image[3] = header_hec(8'h00, 8'h00, 8'(COUNT_LENGTH));
    for (int k = 0; k < 4; k++) begin
      image[4 + k] = word[8 * k +: 8];
    end
    next = header_image(pdf);
    for (int k = 0; k < 4; k++) begin
      image[8 + k] = next[k];
    end
    return image;
  endfunction

  // False framing. The payload of every maximum-size packet carries an image at one offset, so images
  // repeat every 260 bytes like the true headers. One true header then carries a bad HEC. Only the bad
  // packet may be lost, since the far end answers the port's hunt request right after it, and every
  // later packet must be delivered exactly, with the error counted once. Each port tries its own offset
  // in each round, and a reset between rounds restarts the hunt. In the first two rounds the image is a
  // valid header of length 256. In the last two it is a whole start of framing, an echo followed by such
  // a header, whose value is that of the port's hunt before, which the next hunt never draws again.
  task automatic run_framing();
    int offsets [16] = '{0, 5, 100, 200, 252, 2, 131, 250, 0, 7, 121, 244, 3, 60, 199, 240};
    localparam int BEFORE = 3;
    localparam int AFTER = 8;
    localparam int LOSS = 0;
    localparam int ROUNDS = 4;
    logic [3:0] pdf;
    logic [3:0] image_pdf;
    tl_packet early [PORTS][BEFORE];
    tl_packet late [PORTS][AFTER];
    byte_list_t images [PORTS];
    logic [31:0] hec_start [PORTS];
    logic [31:0] hec_end [PORTS];
    int strays_start [PORTS];
    int framing_errors;
    pdf = 4'h3;
    image_pdf = 4'h9;
    framing_errors = 0;
    for (int p = 0; p < PORTS; p++) begin
      open_path(p, 0, out_hop(p, 0, 0), 15, 1, 0);
      model.rx_expect.strays_allowed[p] = 1;
    end
    settle_all();

    for (int round = 0; round < ROUNDS; round++) begin
      string kind;
      kind = round < 2 ? "header" : "echo";
      if (round % 2 == 1) begin
        tl_reset_pulse(6);
        settle_all();
      end

      // short packets without images first, so that the hunt locks
      for (int p = 0; p < PORTS; p++) begin
        add_partner_flow(p, 0, 16, 16, 6);
      end
      wait_flows(3000);
      wait_quiet(3000);
      clear_flows();

      for (int p = 0; p < PORTS; p++) begin
        int offset;
        offset = offsets[round * PORTS + p];
        images[p] = round < 2 ? header_image(image_pdf) : echo_image(partner[p].port_value, image_pdf);
        for (int k = 0; k < BEFORE; k++) begin
          early[p][k] = image_packet(p, 0, offset, pdf, images[p], 0);
          partner[p].queue.push_back(early[p][k]);
        end
        for (int k = 0; k < AFTER; k++) begin
          late[p][k] = image_packet(p, 0, offset, pdf, images[p], 0);
        end
      end
      wait_streams_empty(2000);
      tl_cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(status_address(p, ST_RX_HEC_ERRORS), hec_start[p]);
        strays_start[p] = model.rx_expect.strays[p];
      end

      // the bad header, then the packets behind it, back to back
      for (int p = 0; p < PORTS; p++) begin
        int offset;
        offset = offsets[round * PORTS + p];
        partner[p].queue.push_back(image_packet(p, 0, offset, pdf, images[p], 1));
        for (int k = 0; k < AFTER; k++) begin
          partner[p].queue.push_back(late[p][k]);
        end
      end
      wait_streams_empty(3000);
      tl_cycles(400);

      for (int p = 0; p < PORTS; p++) begin
        int offset;
        int missing_before;
        int missing_after;
        int strays;
        offset = offsets[round * PORTS + p];
        reg_read(status_address(p, ST_RX_HEC_ERRORS), hec_end[p]);
        missing_before = 0;
        missing_after = 0;
        for (int k = 0; k < BEFORE; k++) begin
          missing_before += early[p][k].done_cycle < 0;
        end
        for (int k = LOSS; k < AFTER; k++) begin
          missing_after += late[p][k].done_cycle < 0;
        end
        strays = model.rx_expect.strays[p] - strays_start[p];
        $display("FIGURE framing_%s_offset_%0d port %0d: %0d of %0d packets after the error delivered, %0d of %0d before, %0d stray packets, rx_hec_errors +%0d",
                 kind, offset, p, AFTER - LOSS - missing_after, AFTER - LOSS, BEFORE - missing_before, BEFORE, strays, hec_end[p] - hec_start[p]);
        checks++;
        if (missing_before > 0 || missing_after > 0 || strays > 0 || hec_end[p] - hec_start[p] != 1) begin
          framing_errors++;
          fail($sformatf("framing: %s image at payload byte %0d on port %0d: %0d of the %0d packets due after the error lost, %0d of %0d before it, %0d packets delivered that were never sent, rx_hec_errors +%0d against +1",
                         kind, offset, p, missing_after, AFTER - LOSS, missing_before, BEFORE, strays, hec_end[p] - hec_start[p]));
        end

        // what a false lock left behind is not checked again
        model.rx_expect.make_port_droppable(p);
        model.rx_expect.forget_droppable(p);
      end
    end

    // The far end's receiver hunts while each port sends maximum-size packets. The port answers after the
    // packet on its lanes, and each answer takes two lane cycles.
    for (int p = 0; p < PORTS; p++) begin
      add_adapter_flow(p, 0, 256, 256, 16);
    end
    tl_cycles(400);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].hunt_wanted = 1;
    end
    tl_cycles(400);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].hunt_wanted = 1;
    end
    wait_flows(6000);
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE framing_answers port %0d: %0d hunts of the far end, %0d requests answered, the slowest in %0d cycles, %0d cycles between the headers around an echo",
               p, partner[p].hunts, partner[p].answers, partner[p].answer_worst, partner[p].echo_gap);
      checks++;
      if (partner[p].hunting || partner[p].answers < 3) begin
        fail($sformatf("port %0d: the far end still hunts, or only %0d of its requests were answered", p, partner[p].answers));
      end
    end

    // counters are predictable only where framing held
    if (framing_errors == 0) begin
      drain(4000);
      check_all_counters();
    end
  endtask

  // The far end's receiver path that the port's paths take over from one another, with a share of 3.
  localparam int MOVE_HOP = 'h300;
  localparam int MOVE_SHARE = 3;

  // Waits for an idle copy engine like settle, but leaves the far end's receiver as it is, because only
  // the port's path index changes and the far end cannot see that.
  task automatic copy_idle(input int port);
    logic [31:0] copy;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_COPY, copy);
      tries++;
    end while ((copy[port] || !copy[4 + port]) && tries < 300);
    if (copy[port] || !copy[4 + port]) begin
      fail($sformatf("port %0d: copy engine never finished (copy register 0x%08h)", port, copy));
    end
    model.settle(port);
    for (int path = 0; path < PATHS; path++) begin
      if (model.revalidated[port][path]) begin
        partner[port].transmitter.unsync(HOPID_BASE + path);
        model.revalidated[port][path] = 0;
      end
    end
  endtask

  // Port 0 moves MOVE_HOP from one path index to another. The old path is created again, so that it
  // asks for a sync in its own count base, and the new one is set once the first of those requests is
  // on the lanes: after the clear of the old one has been acknowledged, or with overlap before the clear
  // is written, which then waits for the new path's own count message, so that the copy holds both. The
  // far end answers after delay cycles and keeps its slots, so a path that took an answer meant for the
  // other index sends more than the share.
  task automatic move_hop(input int from, input int to, input int count, input int delay, input bit overlap);
    int first;
    int first_header;
    int waited;
    int sent;
    bit asked;
    longint moved;
    partner[0].answer_delay = delay;
    first = partner[0].count_hops.size();
    close_path(0, from);
    open_path(0, from, MOVE_HOP, 1, 1, 0);
    waited = 0;
    do begin
      tl_cycles(1);
      waited++;
      asked = 0;
      for (int i = first; i < partner[0].count_hops.size(); i++) begin
        asked |= partner[0].count_hops[i] == MOVE_HOP && partner[0].count_requests[i];
      end
    end while (!asked && waited < 400);
    checks++;
    if (!asked) begin
      fail($sformatf("port 0 path %0d: no count message with request 1 within 400 cycles of being set again", from));
    end

    partner[0].hold = 1;
    first_header = partner[0].headers.size();
    if (overlap) begin
      open_path(0, to, MOVE_HOP, 1, 1, 0);
      waited = 0;
      while (!model.request_seen[0][to] && waited < 400) begin
        tl_cycles(1);
        waited++;
      end
      checks++;
      if (!model.request_seen[0][to]) begin
        fail($sformatf("port 0 path %0d: no count message with its own S within 400 cycles of being set beside path %0d", to, from));
      end
      close_path(0, from);
      copy_idle(0);
    end else begin
      close_path(0, from);
      copy_idle(0);
      open_path(0, to, MOVE_HOP, 1, 1, 0);
      copy_idle(0);
    end
    moved = cycle;
    for (int i = 0; i < count; i++) begin
      tl_packet packet;
      packet = new(0, to, 0, 4'(i % 16), 4);
      adapter[0].queue.push_back(packet);
    end

    // the new path syncs in its own base once the port has settled, and sends the share at most
    waited = 0;
    do begin
      tl_cycles(16);
      waited += 16;
      sent = 0;
      for (int i = first_header; i < partner[0].headers.size(); i++) begin
        sent += partner[0].header_paths[i] == to;
      end
    end while (sent < MOVE_SHARE && waited < 2 * STARVE_CYCLES + 3 * delay);
    tl_cycles(400);
    sent = 0;
    for (int i = first_header; i < partner[0].headers.size(); i++) begin
      sent += partner[0].header_paths[i] == to;
    end
    $display("port 0: path %0d took HopID 0x%03h over from path %0d, %0d packets out in %0d cycles with the far end's slots held",
             to, MOVE_HOP, from, sent, cycle - moved);
    checks++;
    if (sent == 0) begin
      fail($sformatf("port 0 path %0d: no packet out within %0d cycles of taking HopID 0x%03h over from path %0d",
                     to, cycle - moved, MOVE_HOP, from));
    end else if (sent > MOVE_SHARE) begin
      fail($sformatf("port 0 path %0d: %0d packets out on HopID 0x%03h after taking it over from path %0d, with %0d slots at the far end",
                     to, sent, MOVE_HOP, from, MOVE_SHARE));
    end
    partner[0].hold = 0;
    wait_quiet(6 * count * delay / MOVE_SHARE + 2000);
  endtask

  task automatic run_hopid_move();
    int delay;
    if (!$value$plusargs("move_delay=%d", delay)) begin
      delay = 200;
    end
    partner[0].receive_share = MOVE_SHARE;
    open_path(0, 1, MOVE_HOP, 1, 1, 0);
    settle(0);
    for (int i = 0; i < 9; i++) begin
      tl_packet packet;
      packet = new(0, 1, 0, 4'(i), 4);
      adapter[0].queue.push_back(packet);
    end
    wait_quiet(2000);

    // path 2 (S 0) from path 1 (S 9), back to path 1 from path 2 (S 18), then path 2 set while path 1
    // (S 27) is still valid
    move_hop(1, 2, 18, delay, 0);
    move_hop(2, 1, 18, delay, 0);
    move_hop(1, 2, 12, delay, 1);
    partner[0].answer_delay = 0;
    drain(4000);
    check_counters(0);
  endtask

  // Port 0 with path 0 synced at credit 15. Paths 1 to 7 are each set valid while the adapter offers
  // one-word packets of theirs, on output HopIDs that the far end has no receiver for, so they never sync.
  // Every packet taken around the change must be dropped into tx_drop_invalid, and path 0 must keep
  // the transmit slots it needs.
  task automatic run_unsynced_fill();
    int ingressed;
    int taken;
    int received;
    int waited;
    logic [31:0] data;
    partner[0].receive_share = MAX_SHARE;
    open_path(0, 0, out_hop(0, 0, 0), 1, 1, 0);
    settle(0);
    begin
      tl_packet packet;
      packet = new(0, 0, 0, 4'h0, 4);
      adapter[0].queue.push_back(packet);
    end
    wait_quiet(2000);

    ingressed = model.tx_ingressed[0];
    for (int path = 1; path <= TX_SLOTS; path++) begin
      int tries;
      bit stuck;
      no_credit_hop[0][out_hop(0, path, 0)] = 1;
      tries = 0;
      do begin
        add_adapter_flow(0, path, 1, 4, -1);
        tl_cycles(40);
        open_path(0, path, out_hop(0, path, 0), 0, 1, 0);
        settle(0);
        tl_cycles(16);
        adapter[0].stop_flows();
        tl_cycles(16);

        // A word offered in the cycle in which the copy turned valid waits with its bit now 0 and holds
        // the adapter, so the path is cleared to let it go and set again.
        stuck = ad_tx_valid[0] && ad_tx_path[0] == 6'(path) && !ad_tx_path_ready[0][path];
        if (stuck) begin
          $display("port 0 path %0d: a packet offered as the path turned valid waits on its bit, so the path is set again", path);
          close_path(0, path);
          settle(0);
          tl_cycles(16);
        end
        adapter[0].flows.delete();
        tries++;
      end while (stuck && tries < 8);
      if (stuck) begin
        fail($sformatf("port 0 path %0d: the adapter's offer waited on the path's bit at each of %0d tries", path, tries));
      end
    end
    taken = model.tx_ingressed[0] - ingressed;

    // path 0 keeps sending
    received = partner[0].received;
    for (int i = 0; i < 6; i++) begin
      tl_packet packet;
      packet = new(0, 0, 0, 4'(i), 64);
      adapter[0].queue.push_back(packet);
    end
    waited = 0;
    while (partner[0].received < received + 6 && waited < 3000) begin
      tl_cycles(16);
      waited += 16;
    end
    $display("port 0: %0d packets of paths 1 to %0d taken, path 0 sent %0d of 6 packets in %0d cycles",
             taken, TX_SLOTS, partner[0].received - received, waited);
    checks++;
    if (partner[0].received < received + 6) begin
      fail($sformatf("port 0 path 0: %0d of 6 packets out in 3000 cycles with paths 1 to %0d valid and unsynced (tx_path_ready 0x%06h)",
                     partner[0].received - received, TX_SLOTS, ad_tx_path_ready[0]));
    end
    reg_read(status_address(0, ST_TX_DROP_INVALID), data);
    checks++;
    if (data != 32'(taken)) begin
      fail($sformatf("port 0: tx_drop_invalid reads %0d, but all %0d packets of paths 1 to %0d were taken before their paths could have credit",
                     data, taken, TX_SLOTS));
    end

    for (int path = 1; path <= TX_SLOTS; path++) begin
      close_path(0, path);
    end
    settle(0);
    drain(4000);
    check_counters(0);
  endtask

  // the first starvation message of a hop from a place in port 0's log on, waiting up to limit cycles
  task automatic next_starvation(input int hop, input int from, input int limit, output longint at, output int index);
    int waited;
    at = -1;
    index = -1;
    waited = 0;
    forever begin
      for (int i = from; i < partner[0].count_hops.size() && at < 0; i++) begin
        if (partner[0].count_hops[i] == hop && !partner[0].count_requests[i]) begin
          at = partner[0].count_cycles[i];
          index = i;
        end
      end
      if (at >= 0 || waited >= limit) begin
        break;
      end
      tl_cycles(1);
      waited++;
    end
  endtask

  function automatic longint first_header(int path, int from);
    for (int i = from; i < partner[0].headers.size(); i++) begin
      if (partner[0].header_paths[i] == path) begin
        return partner[0].headers[i];
      end
    end
    return -1;
  endfunction

  // Port 0 with path 1 synced and held at credit 0 by the far end, so that it gets a starvation message once a
  // period, which is measured from two of them at the lanes. For each point a one-word packet of path 1 waits at
  // the adapter, a long packet of path 0 is offered lead cycles before the next message is due at the lanes, and
  // the far end gives path 1 its credit back 8 or 4 cycles before that, so that the grant lands after the load.
  // For one lead the message is loaded in the cycle in which the long packet's read starts, and the packet of
  // path 1, picked while the long packet is read, must leave behind the message, which the far end's check of S
  // would otherwise flag.
  task automatic run_count_ahead();
    int lead_low;
    int lead_high;
    int length;
    int grants [2];
    int hop;
    int index;
    int points;
    int between;
    longint first_at;
    longint at;
    longint period;
    if (!$value$plusargs("ahead_low=%d", lead_low)) begin
      lead_low = 37;
    end
    if (!$value$plusargs("ahead_high=%d", lead_high)) begin
      lead_high = 45;
    end
    if (!$value$plusargs("ahead_length=%d", length)) begin
      length = 90;
    end
    if (!$value$plusargs("ahead_grant=%d", grants[0])) begin
      grants[0] = -8;
    end
    grants[1] = grants[0] + 4;
    hop = out_hop(0, 1, 0);
    open_path(0, 0, out_hop(0, 0, 0), 8, 1, 0);
    open_path(0, 1, hop, 8, 1, 0);
    settle(0);
    for (int path = 0; path < 2; path++) begin
      tl_packet packet;
      packet = new(0, path, 0, 4'h0, 4);
      adapter[0].queue.push_back(packet);
    end
    wait_quiet(2000);
    tl_cycles(16);

    // period of the starvation messages
    freeze_credit(0, 1);
    next_starvation(hop, partner[0].count_hops.size(), 1000, first_at, index);
    next_starvation(hop, index + 1, 400, at, index);
    checks++;
    if (first_at < 0 || at < 0) begin
      fail("port 0 path 1: fewer than two count messages with request 0 within 1400 cycles at credit 0");
      restore_credit(0, 1, partner[0].receive_share);
      drain(4000);
      return;
    end
    period = at - first_at;
    $display("port 0 path 1: count messages at credit 0 every %0d cycles", period);
    if (period < STARVE_CYCLES || period > STARVE_CYCLES + PATHS + 2) begin
      fail($sformatf("port 0 path 1: count messages at credit 0 %0d cycles apart, expected 256 to %0d", period,
                     STARVE_CYCLES + PATHS + 2));
    end

    points = 0;
    between = 0;
    for (int lead = lead_low; lead <= lead_high && at >= 0; lead++) begin
      for (int k = 0; k < 2 && at >= 0; k++) begin
        tl_packet packet;
        longint due;
        longint long_at;
        longint short_at;
        longint message_at;
        int headers_from;
        int counts_from;
        packet = new(0, 1, 0, 4'(lead % 16), 4);
        adapter[0].queue.push_back(packet);
        due = at + period;
        while (cycle < due - lead) begin
          tl_cycles(1);
        end
        headers_from = partner[0].headers.size();
        counts_from = partner[0].count_hops.size();
        packet = new(0, 0, 0, 4'(lead % 16), length);
        adapter[0].queue.push_back(packet);
        while (cycle < due + grants[k]) begin
          tl_cycles(1);
        end
        restore_credit(0, 1, 4);
        wait_quiet(2000);
        tl_cycles(16);

        // lane order of the point
        long_at = first_header(0, headers_from);
        short_at = first_header(1, headers_from);
        next_starvation(hop, counts_from, 0, message_at, index);
        if (message_at < 0) begin
          $display("port 0: lead %0d, grant %0d: %0d-byte packet at %0d, no message, packet of path 1 at %0d, due %0d",
                   lead, grants[k], length, long_at - due, short_at - due, due);
        end else begin
          $display("port 0: lead %0d, grant %0d: %0d-byte packet at %0d, message at %0d, packet of path 1 at %0d, due %0d",
                   lead, grants[k], length, long_at - due, message_at - due, short_at - due, due);
        end
        points++;
        between += message_at >= 0 && long_at < message_at && message_at < short_at;

        // starved again, up to the first message
        freeze_credit(0, 1);
        next_starvation(hop, partner[0].count_hops.size(), 1000, at, index);
        checks++;
        if (at < 0) begin
          fail("port 0 path 1: no count message with request 0 within 1000 cycles at credit 0");
        end
      end
    end
    $display("port 0: %0d points, %0d with the message between the long packet and the packet of path 1", points, between);
    checks++;
    if (between == 0) begin
      fail("port 0: no point put the count message of path 1 between the long packet and the packet of path 1");
    end
    restore_credit(0, 1, partner[0].receive_share);
    drain(4000);
    check_counters(0);
  endtask

  // Port 0 with paths 1 to 5 valid. After each rst_tl_n pulse the paths ask for a sync every 32 cycles, and the
  // far end answers each count message after delay cycles, from 0 to 23, so that for some delays a sync lands in
  // the cycle in which a path's request timer lapses. No count message with request 0 may follow, which the link
  // partner's starvation check would flag, and every path must end up synced with credit.
  task automatic run_count_sync();
    for (int path = 1; path <= 5; path++) begin
      open_path(0, path, out_hop(0, path, 0), 1, 1, 0);
    end
    settle(0);
    for (int delay = 0; delay < 24; delay++) begin
      int first;
      int requests;
      int starved;
      partner[0].answer_delay = delay;
      first = partner[0].count_hops.size();
      tl_reset_pulse(6);
      settle_all();
      tl_cycles(400);
      requests = 0;
      starved = 0;
      for (int i = first; i < partner[0].count_hops.size(); i++) begin
        requests += partner[0].count_requests[i];
        starved += !partner[0].count_requests[i];
      end
      $display("port 0: answer delay %0d, %0d count messages with request 1 and %0d with request 0", delay, requests, starved);
      for (int path = 1; path <= 5; path++) begin
        checks++;
        if (!ad_tx_path_ready[0][path]) begin
          fail($sformatf("port 0 path %0d: no credit 400 cycles after the refill with an answer delay of %0d", path, delay));
        end
      end
    end
    partner[0].answer_delay = 0;
    drain(4000);
    check_counters(0);
  endtask
