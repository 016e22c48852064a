module tb_adapter
  import tl_model_pkg::*;
  import tb_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        port_down,
  input  logic        stopping,
  input  logic        judge,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_last,
  output logic [1:0]  tx_bytes,
  output logic [5:0]  tx_path,
  output logic [3:0]  tx_pdf,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [1:0]  rx_bytes,
  input  logic [5:0]  rx_adapter,
  input  logic [10:0] rx_hopid,
  input  logic [3:0]  rx_pdf,

  input  logic [PATHS-1:0] tx_path_ready,
  output logic [PATHS-1:0] rx_path_ready
);

  // transmit state
  tl_packet current;
  int word_index;
  int total_words;
  bit valid_first;
  bit unsure;
  int gap;

  // receive state
  logic [31:0] words [$];
  logic [5:0] first_adapter;
  logic [10:0] first_hopid;
  logic [3:0] first_pdf;
  longint first_seen;
  bit stalled;
  logic [55:0] stalled_fields;
  logic ready_draw;

  // per-path transmit admission and receive holds
  longint first_taken [PATHS];
  bit offered_before;
  bit last_before;
  logic [PATHS-1:0] path_ready_before;
  logic [PATHS-1:0] path_ready_now;
  longint rx_zero [PATHS];
  longint rx_zero_at_start [PATHS];
  longint hold_from [PATHS];
  int held_starts [PATHS];
  int hold_left [PATHS];

  initial begin
    current = null;
    word_index = 0;
    total_words = 0;
    valid_first = 0;
    unsure = 0;
    gap = 0;
    first_adapter = '0;
    first_hopid = '0;
    first_pdf = '0;
    first_seen = -1;
    stalled = 0;
    stalled_fields = '0;
    tx_valid = 0;
    tx_data = '0;
    tx_last = 0;
    tx_bytes = '0;
    tx_path = '0;
    tx_pdf = '0;
    ready_draw = 0;
    rx_path_ready = '1;
    offered_before = 0;
    last_before = 0;
    path_ready_before = '0;
    path_ready_now = '0;
    for (int path = 0; path < PATHS; path++) begin
      first_taken[path] = -10;
      rx_zero[path] = -1;
      rx_zero_at_start[path] = -1;
      hold_from[path] = -1;
      held_starts[path] = 0;
      hold_left[path] = 0;
    end
  end

  // The bits show a first word taken in cycle t from t + 2 on, so a path taken in this cycle or
  // the one before is not offered again until its bit has caught up.
  function automatic bit offer_allowed(int path);
    if (path < 0 || path >= PATHS) begin
      return 1;
    end
    return tx_path_ready[path] && first_taken[path] < cycle - 1;
  endfunction

  assign rx_ready = ready_draw;

  function automatic tl_packet next_packet();
    tb_adapter_control control;
    tl_packet packet;
    int count;
    int best;
    control = adapter[PORT];

    // queued packets keep their order within a path, and a ready path may pass a blocked one
    if (control.queue.size() > 0) begin
      foreach (control.queue[i]) begin
        if (offer_allowed(control.queue[i].path)) begin
          packet = control.queue[i];
          control.queue.delete(i);
          return packet;
        end
      end
      return null;
    end
    count = control.flows.size();
    best = -1;
    for (int k = 0; k < count; k++) begin
      int index;
      index = (control.flow_cursor + 1 + k) % count;
      if (control.flows[index].remaining == 0 || !offer_allowed(control.flows[index].path)) begin
        continue;
      end
      if (!control.balance) begin
        best = index;
        break;
      end
      if (best < 0 || control.in_flight[control.flows[index].path] < control.in_flight[control.flows[best].path]) begin
        best = index;
      end
    end
    if (best < 0) begin
      return null;
    end
    control.flow_cursor = best;
    begin
      tb_flow flow;
      flow = control.flows[best];
      packet = new(PORT, flow.path, 11'h0, flow.pdf, flow.next_length());
      flow.pdf = 4'((int'(flow.pdf) + 1) % 16);
      flow.sent++;
      if (flow.remaining > 0) begin
        flow.remaining--;
      end
    end
    return packet;
  endfunction

  // ingress verdict once the last word has gone in
  function automatic void packet_taken();
    tb_adapter_control control;
    verdict_e verdict;
    entry_t entry;
    control = adapter[PORT];
    entry = model.entry(PORT, current.path);
    unsure = unsure | (valid_first && model.any_unsettled(PORT, current.path));
    verdict = model.tx_verdict(PORT, current.path, total_words, valid_first, entry.valid, unsure);
    model.tx_ingressed[PORT]++;
    control.taken_cycle = cycle;
    if (verdict == DROP_INVALID && valid_first && !unsure) begin
      model.tx_admit_dropped(PORT, current.path);
    end
    case (verdict)
      DROP_INVALID: model.counters.exact(PORT, ST_TX_DROP_INVALID);
      ACCEPT: begin
        current.hopid = entry.out_hopid;
        model.tx_expect.push(current);
        control.in_flight[current.path]++;
        control.accepted++;
      end
      default: begin
        current.hopid = entry.out_hopid;
        current.droppable = 1;
        model.tx_expect.push(current);
        model.counters.maybe(PORT, ST_TX_DROP_INVALID);
      end
    endcase
  endfunction

  function automatic void packet_delivered();
    tb_adapter_control control;
    logic [7:0] bytes [];
    int length;
    int path;
    tl_packet match;
    control = adapter[PORT];
    length = (words.size() - 1) * 4 + (rx_bytes == 0 ? 4 : int'(rx_bytes));
    path = model.path_of_input_hop(first_hopid);
    checks++;
    if (words.size() > MAX_WORDS) begin
      fail($sformatf("port %0d adapter: delivered a packet of %0d words", PORT, words.size()));
    end
    if (path < 0) begin
      fail($sformatf("port %0d adapter: delivered a packet with hop 0x%03h", PORT, first_hopid));
      return;
    end
    bytes = new[length];
    for (int j = 0; j < length; j++) begin
      bytes[j] = words[j / 4][8 * (j % 4) +: 8];
    end
    match = model.rx_expect.deliver(PORT, path, length, first_pdf, bytes);
    if (match == null) begin
      return;
    end
    if (match.adapter >= 0 && int'(first_adapter) != match.adapter && first_adapter != model.master[PORT][path].adapter) begin
      fail($sformatf("port %0d adapter: %s delivered with adapter %0d, entry has %0d", PORT, match.describe(), first_adapter, match.adapter));
    end
    if (match.counted) begin
      model.rx_released(PORT, path);
    end else begin
      model.counters.low[PORT][ST_RX_PACKETS]++;
      model.rx_delivered[PORT]++;
    end
    if (match.measure) begin
      int latency;
      latency = int'(first_seen - 1 - match.start_cycle);
      control.latency_samples++;
      if (latency > control.worst_latency) begin
        control.worst_latency = latency;
      end
      if (verbose) begin
        note($sformatf("port %0d latency %0d cycles, length %0d", PORT, latency, match.length));
      end
    end
    check_overtaking(match, path);
    match.done_cycle = cycle;
    control.deliveries.push_back(first_seen);
    control.delivered_path.push_back(path);
  endfunction

  // The port chooses the oldest waiting packet whose bit was 1 three cycles before the choice, and
  // the choice falls between the header's arrival and the first word. An older certain packet of
  // another path whose bit stayed 1 over that whole window must not be overtaken.
  function automatic void check_overtaking(tl_packet match, int path);
    if (!match.counted || match.droppable || match.start_cycle < 0) begin
      return;
    end
    for (int other = 0; other < PATHS; other++) begin
      tl_packet_queue entries;
      if (other == path) begin
        continue;
      end
      entries = model.rx_expect.list(PORT, other);
      foreach (entries.items[i]) begin
        tl_packet older;
        older = entries.items[i];
        if (!older.counted || older.droppable || older.start_cycle < 0) begin
          continue;
        end
        checks++;
        if (older.start_cycle < match.start_cycle && rx_zero_at_start[other] < match.start_cycle) begin
          fail($sformatf("port %0d adapter: %s delivered ahead of the older %s, whose path bit was 1 since cycle %0d",
                         PORT, match.describe(), older.describe(), rx_zero_at_start[other] + 1));
        end
        break;
      end
    end
  endfunction

  // the bits are read mid-cycle, clear of the edge at which the port's registers change them
  always @(negedge clk) begin
    path_ready_now = tx_path_ready;
  end

  always @(posedge clk) begin
    tb_adapter_control control;
    control = adapter[PORT];

    // ready at a first word needs the word offered in the cycle before, no last word taken then,
    // and the bit of its path at 1 in this cycle or the one before
    if (judge && !port_down && tx_valid && tx_ready && current != null && word_index == 0) begin
      checks++;
      if (!offered_before || last_before) begin
        fail($sformatf("port %0d adapter: first word of path %0d taken without an offer in the cycle before, or right after a last word",
                       PORT, current.path));
      end
      if (current.path >= 0 && current.path < PATHS && !path_ready_before[current.path] && !path_ready_now[current.path]) begin
        fail($sformatf("port %0d adapter: first word of path %0d taken though its tx_path_ready bit was 0 in this cycle and the one before",
                       PORT, current.path));
      end
    end
    offered_before = tx_valid && !port_down;
    path_ready_before = path_ready_now;
    last_before = tx_valid && tx_ready && tx_last && !port_down;

    // transmit
    if (port_down) begin
      current = null;
      tx_valid <= 0;
      gap = 0;
    end else begin
      if (tx_valid && tx_ready && current != null) begin
        if (word_index == 0) begin
          current.first_word_cycle = cycle;
          if (current.path >= 0 && current.path < PATHS) begin
            first_taken[current.path] = cycle;
            control.first_word_cycle[current.path] = cycle;
          end
          model.tx_first_word(PORT, current.path);
          valid_first = model.entry(PORT, current.path).valid;
          unsure = model.any_unsettled(PORT, current.path);
          if (unsure && model.first_word_dropped(PORT, current.path)) begin
            valid_first = 0;
            unsure = 0;
          end
        end
        if (word_index == total_words - 1) begin
          packet_taken();
          current = null;
          if (control.gap_percent > 0 && int'($urandom % 100) < control.gap_percent) begin
            gap = 1 + int'($urandom % 4);
          end
        end else begin
          word_index++;
        end
      end
      if (current == null) begin
        if (gap > 0) begin
          gap--;
        end else begin
          current = next_packet();
          word_index = 0;
          if (current != null) begin
            total_words = current.words() + current.extra_words;
          end
        end
      end
      // a paused packet holds its last word back until the run lets it go
      if (current != null && !(current.pause_last && control != null && control.paused && word_index == total_words - 1)) begin
        logic [31:0] value;
        value = current.word(word_index);
        if (word_index == total_words - 1) begin
          for (int k = 0; k < 4; k++) begin
            if (current.length % 4 != 0 && k >= current.length % 4 && word_index < current.words()) begin
              value[8 * k +: 8] = 8'($urandom);
            end
          end
        end
        tx_valid <= 1;
        tx_data <= value;
        tx_last <= word_index == total_words - 1;
        tx_bytes <= 2'(current.length % 4);
        tx_path <= 6'(current.path);
        tx_pdf <= current.pdf;
      end else begin
        tx_valid <= 0;
        tx_data <= $urandom;
        tx_last <= 1'($urandom);
        tx_bytes <= 2'($urandom);
        tx_path <= 6'($urandom);
        tx_pdf <= 4'($urandom);
      end
    end

    // receive path bits as they were at the pins in this cycle
    for (int path = 0; path < PATHS; path++) begin
      if (!rx_path_ready[path]) begin
        rx_zero[path] = cycle;
        if (hold_from[path] < 0) begin
          hold_from[path] = cycle;
          held_starts[path] = 0;
        end
      end else begin
        hold_from[path] = -1;
      end
    end

    // receive, with the stream rules checked on every stall
    if (port_down) begin
      words.delete();
      first_seen = -1;
      stalled = 0;
    end else if (judge) begin
      // the switched reset can cut a delivery once a power-down has started; the acknowledge then clears it
      if (stalled && !stopping) begin
        if (!rx_valid) begin
          fail($sformatf("port %0d adapter: rx valid dropped before its transfer", PORT));
        end else if ({rx_data, rx_last, rx_bytes, rx_adapter, rx_hopid, rx_pdf} != stalled_fields) begin
          fail($sformatf("port %0d adapter: rx word changed while stalled", PORT));
        end
      end
      if (rx_valid && first_seen < 0) begin
        int path;
        first_seen = cycle;
        rx_zero_at_start = rx_zero;

        // after a bit falls, only the packets chosen within two cycles still start, six at most
        path = model.path_of_input_hop(rx_hopid);
        if (path >= 0 && hold_from[path] >= 0 && hold_from[path] < cycle) begin
          held_starts[path]++;
          checks++;
          if (held_starts[path] > 6) begin
            fail($sformatf("port %0d adapter: packet %0d of path %0d started while its rx_path_ready bit has been 0 since cycle %0d",
                           PORT, held_starts[path], path, hold_from[path]));
          end
        end
      end
      if (rx_valid && rx_ready) begin
        if (words.size() == 0) begin
          first_adapter = rx_adapter;
          first_hopid = rx_hopid;
          first_pdf = rx_pdf;
        end else if (rx_adapter != first_adapter || rx_hopid != first_hopid || rx_pdf != first_pdf) begin
          fail($sformatf("port %0d adapter: sideband changed inside a packet", PORT));
        end
        words.push_back(rx_data);
        if (rx_last) begin
          packet_delivered();
          words.delete();
          first_seen = -1;
        end else if (words.size() > MAX_WORDS) begin
          fail($sformatf("port %0d adapter: packet longer than %0d words", PORT, MAX_WORDS));
          words.delete();
        end
      end
      stalled = rx_valid && !rx_ready;
      stalled_fields = {rx_data, rx_last, rx_bytes, rx_adapter, rx_hopid, rx_pdf};
    end
    ready_draw <= control.ready_percent >= 100 || int'($urandom % 100) < control.ready_percent;

    // random holds of 1 to 400 cycles, started on a free path once in hold_rate cycles on average
    for (int path = 0; path < PATHS; path++) begin
      if (hold_left[path] > 0) begin
        hold_left[path]--;
      end else if (control.hold_rate > 0 && int'($urandom % control.hold_rate) == 0) begin
        hold_left[path] = 1 + int'($urandom % 400);
      end
      rx_path_ready[path] <= !control.rx_held[path] && hold_left[path] == 0;
    end
  end

  function automatic bit idle();
    return current == null && adapter[PORT].queue.size() == 0;
  endfunction

endmodule
