package tb_bench_pkg;

  import tl_model_pkg::*;

  // a stream of generated packets: adapter flows name a path tag, partner flows a hop
  class tb_flow;
    int path;
    logic [10:0] hop;
    int min_length;
    int max_length;
    int remaining;
    bit credited;
    logic [3:0] pdf;
    int sent;

    function new(int path, int hop, int min_length, int max_length, int remaining, bit credited);
      this.path = path;
      this.hop = 11'(hop);
      this.min_length = min_length;
      this.max_length = max_length;
      this.remaining = remaining;
      this.credited = credited;
      this.pdf = 4'($urandom % 16);
      this.sent = 0;
    endfunction

    function int next_length();
      if (max_length <= min_length) begin
        return min_length;
      end
      return min_length + int'($urandom % (max_length - min_length + 1));
    endfunction
  endclass

  class tb_partner_control;
    int port;

    // transmit side, onto ln<n>_rx
    tb_flow flows [$];
    tl_packet queue [$];
    tb_flow filler;
    bit filler_on;
    int idle_percent;
    int partial_percent;
    int skew [2];
    bit lossy;
    int lossy_packets;
    int lossy_bytes;
    longint lossy_mark_after;
    int flow_cursor;
    tl_credit_transmitter transmitter;
    int committed;
    int waiting;

    // receive side, from ln<n>_tx
    tl_credit_receiver receiver;
    int receive_share;
    int drain_delay;
    bit hold;
    int answer_delay;
    longint headers [$];
    int header_paths [$];
    int received_path [$];
    int received;
    bit framing;
    bit cut_allowed;
    bit lane_open;
    int lane_left;
    int count_hops [$];
    longint count_cycles [$];
    bit count_requests [$];

    // the port's receiver as this end sees it: packets are uncertain while it may hunt, until this end
    // has sent the echo of a request made in that hunt
    bit port_hunting;
    longint port_hunt_since;
    logic [10:0] port_value;
    longint port_value_since;
    longint port_request_cycle;
    bit port_request_seen;
    longint port_echo_cycle;
    int port_requests;
    bit echo_pending;
    logic [10:0] echo_value;
    int echoes;

    // this end's receiver, which hunts after the link comes back or when a run asks, and the port's answers
    bit hunting;
    bit hunt_wanted;
    logic [10:0] hunt_value;
    logic [10:0] hunt_previous;
    int hunts;
    longint asked [$];
    int answers;
    int answer_worst;
    int echo_gap;

    function new(int port);
      this.port = port;
      filler = new(-1, 2, 1, 64, -1, 0);
      filler_on = 0;
      idle_percent = 0;
      partial_percent = 0;
      skew[0] = 0;
      skew[1] = 0;
      lossy = 1;
      lossy_packets = 0;
      lossy_bytes = 0;
      lossy_mark_after = -1;
      flow_cursor = 0;
      transmitter = new($sformatf("partner %0d transmitter", port));
      committed = 0;
      waiting = 0;
      receiver = new($sformatf("partner %0d receiver", port));
      receive_share = 12;
      drain_delay = 2;
      hold = 0;
      answer_delay = 0;
      received = 0;
      framing = 0;
      cut_allowed = 0;
      lane_open = 0;
      lane_left = 0;
      port_hunting = 1;
      port_hunt_since = 0;
      port_value = 0;
      port_value_since = 0;
      port_request_cycle = 0;
      port_request_seen = 0;
      port_echo_cycle = -1;
      port_requests = 0;
      echo_pending = 0;
      echo_value = 0;
      echoes = 0;
      hunting = 0;
      hunt_wanted = 0;
      echo_gap = 0;
      hunt_value = 0;
      hunt_previous = 0;
      hunts = 0;
      answers = 0;
      answer_worst = 0;
    endfunction

    function bit is_lossy();
      return lossy || lossy_packets > 0 || lossy_bytes > 0 || lossy_mark_after >= 0;
    endfunction

    // the port's receiver may lose framing from now on
    function void expect_port_hunt();
      port_hunting = 1;
      port_hunt_since = cycle;
    endfunction

    function void stop_flows();
      foreach (flows[i]) begin
        flows[i].remaining = 0;
      end
    endfunction
  endclass

  class tb_adapter_control;
    int port;

    // transmit side, onto ad<n>_tx
    tb_flow flows [$];
    tl_packet queue [$];
    int gap_percent;
    int flow_cursor;
    bit balance;
    int in_flight [PATHS];
    int accepted;
    longint taken_cycle;
    longint first_word_cycle [PATHS];
    bit paused;

    // receive side, from ad<n>_rx
    int ready_percent;
    bit rx_held [PATHS];
    int hold_rate;
    longint deliveries [$];
    int delivered_path [$];
    int worst_latency;
    int latency_samples;

    function new(int port);
      this.port = port;
      gap_percent = 0;
      flow_cursor = 0;
      balance = 0;
      accepted = 0;
      taken_cycle = -1;
      paused = 0;
      for (int i = 0; i < PATHS; i++) begin
        in_flight[i] = 0;
        first_word_cycle[i] = -1;
        rx_held[i] = 0;
      end
      ready_percent = 100;
      hold_rate = 0;
      worst_latency = 0;
      latency_samples = 0;
    endfunction

    function void stop_flows();
      foreach (flows[i]) begin
        flows[i].remaining = 0;
      end
    endfunction
  endclass

  tb_partner_control partner [PORTS];
  tb_adapter_control adapter [PORTS];

  function automatic void build();
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      partner[p] = new(p);
      adapter[p] = new(p);
    end
  endfunction

endpackage
