module tb_link_partner
  import tl_model_pkg::*;
  import tb_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        port_down,
  input  logic        stopping,
  input  logic        judge,

  output logic [31:0] rx_data,
  output logic [3:0]  rx_bvalid,
  output logic [1:0]  rx_mark,
  output logic        cg_valid,
  output logic        cg_sync,
  output logic [10:0] cg_hopid,
  output logic [7:0]  cg_limit,

  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_bvalid,
  input  logic        cr_valid,
  input  logic        cr_sync,
  input  logic [10:0] cr_hopid,
  input  logic [7:0]  cr_limit
);

  // The port answers a hunt request after the packet on its lanes at most, and the answer then needs 16
  // cycles for the grant's registers, the read pipeline and the lanes. No answer comes sooner than 8 cycles.
  localparam int ANSWER_CYCLES = 65 + 16;
  localparam int ANSWER_LEAST = 8;

  // a hunt lasts about one round trip and one packet, and after its echo the port asks at most twice more
  localparam int HUNT_LIMIT = 600;
  localparam int ASK_AFTER_ECHO = 200;

  // cycles after the last damage within which the port may still start a hunt of its own
  localparam int LATE_HUNT = 600;

  // transmit state
  logic [7:0] stream_data [$];
  logic [7:0] recent [3];
  tl_packet stream_start [$];
  int mark_timer;
  int filler_cursor;
  logic [18:0] lane_history [2][4];
  longint last_mark_cycle;
  bit down_seen;

  // receive state
  logic [7:0] header [4];
  int header_count;
  int payload_left;
  logic [7:0] payload [$];
  int frame_hop;
  int frame_path;
  int frame_length;
  logic [3:0] frame_pdf;
  bit frame_broken;
  bit frame_count;
  logic [7:0] path_sent [PATHS];
  longint path_first_word [PATHS];
  tl_packet count_queue [$];
  longint calm_since;
  bit hunt_overdue;

  // receive hunt: the stream's last twelve bytes and the request timer
  logic [7:0] hunt_window [12];
  int hunt_timer;
  bit frame_lost;
  longint last_header;
  bit echo_between;
  longint release_cycle [$];
  int release_hop [$];
  int held_hop [$];

  // Request-0 count messages as this end can judge them. A message loaded in cycle t is taken in t + 1 when
  // the read side is free, and its first byte is at the lane pins in t + 6. It is taken later only behind what
  // the read side holds at the load, and those bytes then keep the lanes busy up to its own. The read side takes
  // each of them in the cycle of the last entry before it, so their words reach the packer back to back, and
  // the lanes idle for one cycle at most between two items, while the packer holds a short last word until the
  // next item's first word fills its cycle. Its load therefore lies between the header's cycle less 6
  // and that less the busy stretch just before it. The starvation timer fires at least 2 cycles ahead of the
  // load, and up to 4 more cycles can pass while the choice among pending paths restarts without a byte on the
  // lanes. A grant at the pins in cycle g is in the path's credit from g + 4. A packet is picked with credit
  // some cycles after the adapter port takes its first word, and PICK_SLACK covers the credit's register stages.
  localparam int LOAD_LANES = 6;
  localparam int LANE_GAP = 1;
  localparam int FIRE_LOAD = 2;
  localparam int FIRE_SLACK = 4;
  localparam int GRANT_CREDIT = 4;
  localparam int PICK_SLACK = 8;

  typedef struct {
    longint at;
    logic [10:0] hop;
    logic [7:0] limit;
  } grant_seen_t;
  grant_seen_t grants_seen [$];
  int lane_busy;
  int lane_idle;
  longint frame_start;
  int frame_start_busy;
  longint request_load [PATHS];
  longint starve_fire;
  bit starve_seen;

  // grants on their way back over a long link
  typedef struct {
    longint due;
    bit sync;
    logic [10:0] hop;
    logic [7:0] limit;
  } returning_t;
  returning_t returning [$];

  initial begin
    mark_timer = 5;
    filler_cursor = 0;
    calm_since = 0;
    hunt_overdue = 0;
    hunt_timer = 0;
    frame_lost = 0;
    last_header = -1;
    echo_between = 0;
    for (int i = 0; i < 12; i++) begin
      hunt_window[i] = 8'hff;
    end
    last_mark_cycle = 0;
    down_seen = 0;
    forget_counts();
    recent = '{default: 8'h00};
    header_count = 0;
    payload_left = 0;
    frame_broken = 0;
    frame_count = 0;
    for (int path = 0; path < PATHS; path++) begin
      path_sent[path] = 0;
      path_first_word[path] = -1;
    end
    frame_hop = 0;
    frame_path = -1;
    frame_length = 0;
    frame_pdf = 0;
    for (int l = 0; l < 2; l++) begin
      for (int d = 0; d < 4; d++) begin
        lane_history[l][d] = '0;
      end
    end
    rx_data = '0;
    rx_bvalid = '0;
    rx_mark = '0;
    cg_valid = 0;
    cg_sync = 0;
    cg_hopid = '0;
    cg_limit = '0;
  end

  function automatic void forget_counts();
    grants_seen.delete();
    lane_busy = 0;
    lane_idle = LANE_GAP + 1;
    frame_start = 0;
    frame_start_busy = 0;
    for (int path = 0; path < PATHS; path++) begin
      request_load[path] = -(longint'(1) << 40);
    end
    starve_fire = 0;
    starve_seen = 0;
  endfunction

  function automatic bit credited_hop(int hop);
    int path;
    path = model.path_of_input_hop(hop);
    return path >= 0 && model.master[PORT][path].valid;
  endfunction

  function automatic bit sendable(tl_packet packet);
    tb_partner_control control;
    control = partner[PORT];
    if (packet.ignore_credit || !credited_hop(packet.hopid)) begin
      return 1;
    end
    return control.transmitter.may_send(packet.hopid);
  endfunction

  function automatic int filler_hop();
    filler_cursor = (filler_cursor + 1) % 4;
    case (filler_cursor)
      0: return 5;
      1: return HOPID_BASE + PATHS;
      2: return 2047;
      default: return HOPID_BASE + PATHS - 1;
    endcase
  endfunction

  // four stream bytes that pass as a header and end in one of the packet's first three header bytes
  function automatic bit false_joint(tl_packet packet);
    logic [7:0] bytes [7];
    for (int i = 0; i < 3; i++) begin
      bytes[i] = recent[i];
    end
    for (int i = 0; i < 4; i++) begin
      bytes[3 + i] = packet.header_byte(i);
    end
    for (int i = 0; i < 3; i++) begin
      if (header_hec(bytes[i], bytes[i + 1], bytes[i + 2]) == bytes[i + 3]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void append(tl_packet packet);
    tb_partner_control control;
    control = partner[PORT];

    // A hunt takes the first four bytes that pass as a header and skips up to 260 bytes to confirm
    // them, so a false image anywhere in the stream, a bad header's own bytes and the joints between
    // packets included, would lose more packets than the runs allow. The PDF moves it off a joint.
    // A packet that carries header images on purpose keeps its bytes, so short spacers on an
    // unknown hop go ahead of it instead.
    if (packet.keep_images) begin
      for (int tries = 0; tries < 16 && false_joint(packet); tries++) begin
        tl_packet spacer;
        spacer = new(PORT, -1, 11'(5), 4'($urandom), 1);
        spacer.ignore_credit = 1;
        append(spacer);
      end
    end else if (packet.hopid != COUNT_HOP) begin
      for (int tries = 0; tries < 16 && false_joint(packet); tries++) begin
        packet.pdf = packet.pdf + 4'd1;
      end
      packet.avoid_false_headers();
    end
    if (packet.hopid != COUNT_HOP && model.path_of_input_hop(packet.hopid) >= 0) begin
      control.transmitter.count_sent(packet.hopid);
    end
    for (int i = 0; i < packet.length + 4; i++) begin
      stream_data.push_back(packet.stream_byte(i));
      stream_start.push_back(i == 0 ? packet : null);
    end
    for (int i = 0; i < 3; i++) begin
      recent[i] = packet.stream_byte(packet.length + 1 + i);
    end
    control.committed++;
  endfunction

  // a count message has a fixed header, so a short packet on an unknown hop goes ahead of it instead
  function automatic void append_count(tl_packet message);
    for (int tries = 0; tries < 16 && false_joint(message); tries++) begin
      tl_packet spacer;
      spacer = new(PORT, -1, 11'(5), 4'($urandom), 1);
      spacer.ignore_credit = 1;
      append(spacer);
    end
    append(message);
  endfunction

  function automatic tl_packet flow_packet(tb_flow flow, int hop);
    tl_packet packet;
    packet = new(PORT, model.path_of_input_hop(hop), 11'(hop), flow.pdf, flow.next_length());
    packet.avoid_false_headers();
    flow.pdf = 4'((int'(flow.pdf) + 1) % 16);
    flow.sent++;
    if (flow.remaining > 0) begin
      flow.remaining--;
    end
    return packet;
  endfunction

  // new packets join the stream while less than two cycles of bytes are waiting
  function automatic void commit_packets();
    tb_partner_control control;
    control = partner[PORT];
    while (stream_data.size() < 8) begin
      tl_packet packet;
      packet = null;
      if (control.echo_pending) begin
        control.echo_pending = 0;
        control.echoes++;
        append_count(echo_packet(control.echo_value));
        continue;
      end
      if (count_queue.size() > 0) begin
        append_count(count_queue.pop_front());
        continue;
      end
      if (control.queue.size() > 0) begin
        tl_packet head;
        head = control.queue[0];
        if (head.glued) begin
          if (control.queue.size() >= 2 && sendable(head) && sendable(control.queue[1])) begin
            append(control.queue.pop_front());
            packet = control.queue.pop_front();
          end
        end else if (sendable(head)) begin
          packet = control.queue.pop_front();
        end
        if (packet == null) begin
          break;
        end
      end else begin
        int count;
        count = control.flows.size();
        for (int k = 0; k < count; k++) begin
          tb_flow flow;
          int index;
          index = (control.flow_cursor + 1 + k) % count;
          flow = control.flows[index];
          if (flow.remaining == 0) begin
            continue;
          end
          if (flow.credited && !control.transmitter.may_send(flow.hop)) begin
            continue;
          end
          control.flow_cursor = index;
          packet = flow_packet(flow, flow.hop);
          break;
        end
        if (packet == null && control.filler_on) begin
          packet = flow_packet(control.filler, filler_hop());
        end
        if (packet == null) begin
          break;
        end
      end
      append(packet);
    end
  endfunction

  function automatic tl_packet echo_packet(logic [10:0] value);
    tl_packet message;
    logic [31:0] word;
    message = new(PORT, -1, 11'(COUNT_HOP), 4'h0, COUNT_LENGTH);
    word = echo_word(value);
    for (int k = 0; k < 4; k++) begin
      message.payload[k] = word[8 * k +: 8];
    end
    message.echo = 1;
    message.echo_value = value;
    return message;
  endfunction

  function automatic tl_packet count_packet(int hop, bit request);
    tl_packet message;
    logic [31:0] word;
    message = new(PORT, -1, 11'(COUNT_HOP), 4'h0, COUNT_LENGTH);
    word = count_word(hop, request, partner[PORT].transmitter.sent[hop]);
    for (int k = 0; k < 4; k++) begin
      message.payload[k] = word[8 * k +: 8];
    end
    return message;
  endfunction

  // Count messages of this end's transmitter, for every path valid at the port. Requests go out
  // per path; starvation messages one per 256 cycles for the port, to the starved paths in turn.
  function automatic void count_messages();
    tl_credit_transmitter transmitter;
    transmitter = partner[PORT].transmitter;
    for (int path = 0; path < PATHS; path++) begin
      int hop;
      hop = HOPID_BASE + path;
      if (!model.master[PORT][path].valid) begin
        transmitter.starve_timer[hop] = 0;
        continue;
      end
      transmitter.starve_tick(hop);
      if (transmitter.request_due(hop)) begin
        count_queue.push_back(count_packet(hop, 1));
      end
    end
    if (transmitter.starve_clock < STARVE_CYCLES) begin
      transmitter.starve_clock++;
    end else begin
      int hop;
      transmitter.starve_cursor = (transmitter.starve_cursor + 1) % PATHS;
      hop = HOPID_BASE + transmitter.starve_cursor;
      if (model.master[PORT][transmitter.starve_cursor].valid && transmitter.starved(hop)) begin
        count_queue.push_back(count_packet(hop, 0));
        transmitter.starve_clock = 0;
      end
    end
  endfunction

  // The port locks on an echo of its latest value sent after the hunt began, with the lanes aligned, and the
  // packet behind it is the first it takes.
  function automatic void echo_left(logic [10:0] value);
    tb_partner_control control;
    control = partner[PORT];
    if (!control.port_request_seen || value != control.port_value || control.lossy_mark_after >= 0) begin
      return;
    end
    if (control.port_echo_cycle < 0) begin
      control.port_echo_cycle = cycle;
    end
    if (control.port_hunting && control.port_value_since > control.port_hunt_since) begin
      control.port_hunting = 0;
    end
  endfunction

  // packets sent since a cycle may have been lost to a hunt that started unseen
  function automatic void forgive(longint since);
    for (int path = 0; path < PATHS; path++) begin
      tl_packet_queue entries;
      entries = model.rx_expect.list(PORT, path);
      foreach (entries.items[i]) begin
        tl_packet packet;
        packet = entries.items[i];
        if (packet.start_cycle < 0 || packet.start_cycle > since) begin
          packet.droppable = 1;
          packet.corruptible = 1;
          if (packet.counted) begin
            packet.counted = 0;
            model.rx_unsure(PORT, path);
          end
        end
      end
    end
  endfunction

  // the receive path's verdict on a header that has just reached the pins
  function automatic void header_sent(tl_packet packet);
    tb_partner_control control;
    verdict_e verdict;
    bit uncertain;
    control = partner[PORT];
    packet.start_cycle = cycle;
    if (packet.hopid == COUNT_HOP) begin
      if (packet.echo) begin
        echo_left(packet.echo_value);
      end
      return;
    end
    uncertain = control.is_lossy() || control.port_hunting;
    if (control.lossy_packets > 0 && control.lossy_bytes == 0) begin
      control.lossy_packets--;
    end
    if (packet.bad_hec) begin
      if (uncertain) begin
        model.counters.maybe(PORT, ST_RX_HEC_ERRORS);
      end else begin
        model.counters.exact(PORT, ST_RX_HEC_ERRORS);
      end
      control.expect_port_hunt();
      return;
    end
    verdict = model.rx_verdict(PORT, packet.hopid);

    // a packet queued before its path was created again can leave ahead of the new path's sync,
    // and the port then drops it uncounted, since no count message has reached the path yet
    if (verdict == ACCEPT && !packet.ignore_credit && !control.transmitter.synced[packet.hopid]) begin
      verdict = UNKNOWN;
    end
    if (packet.path >= 0 && verdict == ACCEPT) begin
      packet.adapter = model.master[PORT][packet.path].adapter;
    end
    if (uncertain || verdict == UNKNOWN) begin
      packet.droppable = 1;
      packet.corruptible = control.lossy_mark_after >= 0;
      if (packet.path >= 0) begin
        model.rx_expect.push(packet);
      end
      case (verdict)
        DROP_CREDIT: model.counters.maybe(PORT, ST_RX_DROP_CREDIT);
        DROP_SLOT: model.counters.maybe(PORT, ST_RX_DROP_SLOT);
        ACCEPT: model.counters.maybe(PORT, ST_RX_PACKETS);
        default: begin
          model.counters.maybe(PORT, ST_RX_DROP_HOP);
          model.counters.maybe(PORT, ST_RX_PACKETS);
        end
      endcase
      return;
    end
    model.rx_count(PORT, verdict);
    if (verdict == ACCEPT) begin
      packet.counted = 1;
      model.rx_accepted(PORT, packet.path);
      model.rx_expect.push(packet);
    end
  endfunction

  // grant and return bookkeeping of the far receiver
  function automatic void release_due();
    tb_partner_control control;
    control = partner[PORT];
    while (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
      void'(release_cycle.pop_front());
      control.receiver.release_slot(release_hop.pop_front());
    end
    if (!control.hold) begin
      while (held_hop.size() > 0) begin
        control.receiver.release_slot(held_hop.pop_front());
      end
    end
  endfunction

  function automatic void schedule_release(int hop);
    tb_partner_control control;
    control = partner[PORT];
    if (control.hold) begin
      held_hop.push_back(hop);
    end else begin
      release_cycle.push_back(cycle + longint'(control.drain_delay));
      release_hop.push_back(hop);
    end
  endfunction

  function automatic void frame_reset();
    if (header_count > 0 || payload_left > 0) begin
      if (!partner[PORT].cut_allowed && judge) begin
        fail($sformatf("port %0d: a packet on the lanes was cut off (hop 0x%03h, %0d bytes missing)", PORT, frame_hop, payload_left));
      end
      if (payload_left > 0 && !frame_broken && !frame_count && !frame_lost) begin
        schedule_release(frame_hop);
      end
    end
    header_count = 0;
    payload_left = 0;
    payload.delete();
    frame_broken = 0;
  endfunction

  function automatic void header_received();
    tb_partner_control control;
    logic [7:0] expected_hec;
    control = partner[PORT];
    frame_lost = control.hunting;
    expected_hec = header_hec(header[0], header[1], header[2]);
    frame_hop = {header[0][2:0], header[1]};
    frame_pdf = header[0][7:4];
    frame_length = header[2] == 0 ? 256 : int'(header[2]);
    frame_path = model.out_hop_owner(PORT, frame_hop);
    frame_broken = 0;
    checks++;
    if (header[3] != expected_hec) begin
      fail($sformatf("port %0d lanes: header %02h %02h %02h carries HEC %02h, expected %02h", PORT, header[0], header[1], header[2], header[3], expected_hec));
      frame_broken = 1;
    end
    if (header[0][3] != 1'b0) begin
      fail($sformatf("port %0d lanes: reserved header bit set", PORT));
    end
    frame_count = frame_hop == COUNT_HOP;
    if (frame_count) begin
      if (frame_length != COUNT_LENGTH || frame_pdf != 0) begin
        fail($sformatf("port %0d lanes: count message with length %0d and PDF %0d", PORT, frame_length, frame_pdf));
        frame_broken = 1;
      end
    end else if (frame_path < 0) begin
      fail($sformatf("port %0d lanes: packet on hop 0x%03h that no path sends", PORT, frame_hop));
      frame_broken = 1;
    end else if (!control.receiver.can_accept(frame_hop)) begin
      fail($sformatf("port %0d lanes: packet on hop 0x%03h beyond the credit granted (outstanding %0d of %0d, counted %0d)",
                     PORT, frame_hop, control.receiver.outstanding[frame_hop], control.receiver.share[frame_hop],
                     control.receiver.counted[frame_hop]));
      frame_broken = 1;
    end else if (!frame_lost) begin
      control.receiver.accept(frame_hop);
    end
    if (!frame_count) begin
      control.headers.push_back(cycle);
      control.header_paths.push_back(frame_path);

      // the packets around an answer, back to back, are 65 cycles and the answer's two apart
      if (echo_between && last_header >= 0 && (control.echo_gap == 0 || cycle - last_header < control.echo_gap)) begin
        control.echo_gap = int'(cycle - last_header);
      end
      last_header = cycle;
      echo_between = 0;
    end
    payload_left = frame_length;
    payload.delete();
  endfunction

  function automatic void packet_received();
    tb_partner_control control;
    logic [7:0] bytes [];
    tl_packet match;
    control = partner[PORT];
    if (frame_count && !frame_broken) begin
      count_received();
    end else if (!frame_broken) begin
      bytes = new[payload.size()];
      foreach (payload[j]) begin
        bytes[j] = payload[j];
      end
      match = model.tx_expect.deliver(PORT, frame_path, frame_length, frame_pdf, bytes);
      if (match != null) begin
        if (!match.droppable && match.hopid != 11'(frame_hop)) begin
          fail($sformatf("port %0d lanes: %s went out on hop 0x%03h", PORT, match.describe(), frame_hop));
        end
        model.counters.exact(PORT, ST_TX_PACKETS);
        path_sent[frame_path]++;
        path_first_word[frame_path] = match.first_word_cycle;
        model.tx_left(PORT, frame_path);
        if (match.path >= 0 && adapter[PORT].in_flight[match.path] > 0) begin
          adapter[PORT].in_flight[match.path]--;
        end
      end

      // a packet that reached this end while it hunted left the port, which counted it, and is lost here
      if (frame_lost) begin
        if (match != null) begin
          model.tx_expect.delivered[PORT]--;
          model.tx_expect.lost[PORT]++;
        end
      end else begin
        schedule_release(frame_hop);
        control.received_path.push_back(frame_path);
        control.received++;
      end
    end
    payload.delete();
  endfunction

  // While a path takes over the output HopID of another, a count message may come from either, and
  // only its S tells which.
  function automatic int count_sender(int hop, logic [7:0] sent, int owner);
    if (path_sent[owner] == sent) begin
      return owner;
    end
    for (int path = 0; path < PATHS; path++) begin
      if (path != owner && model.valid_hop[PORT][path] == 11'(hop) && path_sent[path] == sent
          && (model.master[PORT][path].valid || model.unsettled[PORT][path])) begin
        return path;
      end
    end
    return owner;
  endfunction

  // a count message carries exactly the packets of its path that left ahead of it
  function automatic void count_received();
    logic [31:0] word;
    int hop;
    int path;
    word = {payload[3], payload[2], payload[1], payload[0]};

    // An echo has request 0. A count message with request 1 and a hopid field below 8 comes from a path
    // cleared as its message was loaded, and names no path.
    if (word[10:3] == 0 && !word[15]) begin
      echo_received(word);
      return;
    end
    if (frame_lost) begin
      return;
    end
    hop = int'(word[10:0]);
    path = model.out_hop_owner(PORT, hop);
    checks++;
    if (word[31:24] != 0 || word[14:11] != 0) begin
      fail($sformatf("port %0d lanes: count message word 0x%08h has bits set outside its fields", PORT, word));
    end
    if (path < 0) begin
      return;
    end
    path = count_sender(hop, word[23:16], path);
    partner[PORT].count_hops.push_back(hop);
    partner[PORT].count_cycles.push_back(cycle);
    partner[PORT].count_requests.push_back(word[15]);
    if (word[23:16] != path_sent[path]) begin
      fail($sformatf("port %0d lanes: count message for path %0d says %0d sent, %0d came out", PORT, path, word[23:16], path_sent[path]));
    end
    if (word[15]) begin
      request_load[path] = frame_start - LOAD_LANES - frame_start_busy;
    end else begin
      starvation_message(path, hop, word[23:16]);
    end
    model.tx_count_message(PORT, path, word[23:16], word[15]);
    void'(partner[PORT].receiver.count_message(hop, word[23:16], word[15]));
  endfunction

  // A request-0 message may only come for a path that was synced and had no credit for 256 cycles up to its
  // load, and the port starts at most one such message every 256 cycles. While a path is starved it picks
  // nothing, so its S over those cycles is the one the message carries, and the last packet that it counts
  // was picked before them.
  function automatic void starvation_message(int path, int hop, logic [7:0] sent);
    longint load_late;
    longint load_early;
    longint fire_late;
    bit found;
    load_late = frame_start - LOAD_LANES;
    load_early = load_late - frame_start_busy;
    fire_late = load_late - FIRE_LOAD;
    found = 0;
    checks++;

    // unsynced when its latest request-1 message was loaded
    if (request_load[path] > load_late - STARVE_CYCLES) begin
      fail($sformatf("port %0d lanes: count message with request 0 for path %0d, loaded %0d to %0d cycles after one with request 1",
                     PORT, path, load_early - request_load[path], load_late - request_load[path]));
      found = 1;
    end

    // a grant that gave the path credit within the 256 cycles
    foreach (grants_seen[i]) begin
      longint shown;
      logic [7:0] credit;
      shown = grants_seen[i].at + GRANT_CREDIT;
      credit = grants_seen[i].limit - sent;
      if (!found && grants_seen[i].hop == 11'(hop) && shown > load_late - STARVE_CYCLES && shown <= load_early
          && credit >= 1 && credit <= 8'(MAX_SHARE)) begin
        fail($sformatf("port %0d lanes: count message with request 0 for path %0d (S %0d), loaded %0d to %0d cycles after a grant that left %0d credits",
                       PORT, path, sent, load_early - grants_seen[i].at, load_late - grants_seen[i].at, credit));
        found = 1;
      end
    end

    // the last packet counted in S, picked after the adapter port took its first word
    if (!found && path_first_word[path] >= 0 && path_first_word[path] > fire_late - STARVE_CYCLES + PICK_SLACK) begin
      fail($sformatf("port %0d lanes: count message with request 0 for path %0d (S %0d), loaded %0d to %0d cycles after the first word of a packet it counts",
                     PORT, path, sent, load_early - path_first_word[path], load_late - path_first_word[path]));
    end

    if (starve_seen && fire_late - starve_fire < STARVE_CYCLES) begin
      fail($sformatf("port %0d lanes: count message with request 0 for path %0d, started at most %0d cycles after the port's previous one",
                     PORT, path, fire_late - starve_fire));
    end
    starve_fire = load_early - FIRE_LOAD - FIRE_SLACK;
    starve_seen = 1;
  endfunction

  // The port's answer to this end's hunt request: its fields, and its delay from each request it answers.
  // A request made while the port refills, before its credit settles, is not timed.
  function automatic void echo_received(logic [31:0] word);
    tb_partner_control control;
    logic [10:0] value;
    control = partner[PORT];
    value = {word[2:0], word[31:24]};
    echo_between = 1;
    checks++;
    if (word[23:3] != 0) begin
      fail($sformatf("port %0d lanes: echo word 0x%08h has bits set outside its fields", PORT, word));
    end
    if (value != control.hunt_value && value != control.hunt_previous) begin
      fail($sformatf("port %0d lanes: echo of 0x%03h, which this end never asked for", PORT, value));
    end
    while (control.asked.size() > 0 && control.asked[0] <= cycle - ANSWER_LEAST) begin
      int delay;
      delay = int'(cycle - control.asked.pop_front());
      control.answers++;
      if (delay > control.answer_worst) begin
        control.answer_worst = delay;
      end
    end
  endfunction

  // this end's receiver starts a hunt with a new value
  function automatic void start_hunt();
    tb_partner_control control;
    logic [10:0] value;
    control = partner[PORT];
    do begin
      value = 11'($urandom);
    end while (value == control.hunt_value);
    control.hunt_previous = control.hunt_value;
    control.hunt_value = value;
    control.hunting = 1;
    control.hunts++;
    hunt_timer = 0;
    for (int i = 0; i < 12; i++) begin
      hunt_window[i] = 8'hff;
    end
  endfunction

  // locked once the last twelve bytes are a count message echoing the value and a header that passes
  function automatic void hunt_byte(logic [7:0] value);
    tb_partner_control control;
    logic [7:0] image [12];
    logic [31:0] word;
    bit found;
    control = partner[PORT];
    for (int i = 0; i < 11; i++) begin
      hunt_window[i] = hunt_window[i + 1];
    end
    hunt_window[11] = value;
    word = echo_word(control.hunt_value);
    image[0] = 8'h00;
    image[1] = 8'h00;
    image[2] = 8'(COUNT_LENGTH);
    image[3] = header_hec(8'h00, 8'h00, 8'(COUNT_LENGTH));
    for (int k = 0; k < 4; k++) begin
      image[4 + k] = word[8 * k +: 8];
    end
    found = header_hec(hunt_window[8], hunt_window[9], hunt_window[10]) == hunt_window[11];
    for (int i = 0; i < 8; i++) begin
      found &= hunt_window[i] == image[i];
    end
    if (found) begin
      control.hunting = 0;
    end
  endfunction

  // The hunt looks at every byte, and the framing behind it follows the true boundaries all along, so that a
  // packet lost to the hunt is still known.
  function automatic void take_byte(logic [7:0] value);
    if (partner[PORT].hunting) begin
      hunt_byte(value);
    end
    if (payload_left == 0) begin
      if (header_count == 0) begin
        frame_start = cycle;
        frame_start_busy = lane_idle <= LANE_GAP ? lane_busy + lane_idle : 0;
      end
      header[header_count] = value;
      header_count++;
      if (header_count == 4) begin
        header_count = 0;
        header_received();
      end
    end else begin
      payload.push_back(value);
      payload_left--;
      if (payload_left == 0) begin
        packet_received();
      end
    end
  endfunction

  // A hunt request of the port's receiver. Within a hunt the requests are exactly 32 cycles apart, so another
  // gap starts a new hunt, whose value must differ from the one before. This end's transmitter answers the
  // latest request after the packet it is sending.
  function automatic void hunt_request();
    tb_partner_control control;
    logic [10:0] value;
    bit fresh;
    control = partner[PORT];
    value = {cr_hopid[2:0], cr_limit};
    control.port_requests++;
    if (!cr_sync) begin
      fail($sformatf("port %0d credit return on hop 0x%03h with sync 0", PORT, cr_hopid));
      return;
    end
    if (value == 0) begin
      fail($sformatf("port %0d asks for an echo of 0, a value its hunt never draws", PORT));
    end
    fresh = !control.port_request_seen || value != control.port_value;
    if (!fresh && cycle - control.port_request_cycle != RESEND_PERIOD) begin
      fail($sformatf("port %0d starts a hunt %0d cycles after its last request with the value of the hunt before, 0x%03h",
                     PORT, cycle - control.port_request_cycle, value));
    end
    if (fresh) begin
      if (!control.port_hunting) begin
        if (judge && !control.is_lossy() && cycle - calm_since > LATE_HUNT) begin
          fail($sformatf("port %0d hunts with no damaged header sent to it", PORT));
        end
        forgive(cycle - LATE_HUNT);
        control.expect_port_hunt();
      end
      control.port_value = value;
      control.port_value_since = cycle;
      control.port_echo_cycle = -1;
      hunt_overdue = 0;
    end else if (judge && control.port_echo_cycle >= 0 && cycle - control.port_echo_cycle > ASK_AFTER_ECHO) begin
      fail($sformatf("port %0d still asks for 0x%03h %0d cycles after its echo left", PORT, value, cycle - control.port_echo_cycle));
      control.port_echo_cycle = -1;
    end
    control.port_request_seen = 1;
    control.port_request_cycle = cycle;
    control.echo_pending = 1;
    control.echo_value = value;
  endfunction

  // credit messages from the port's receive side
  function automatic void credit_return();
    tb_partner_control control;
    int path;
    int value;
    control = partner[PORT];
    checks++;
    if (cr_hopid < 11'(HOPID_BASE)) begin
      hunt_request();
      return;
    end
    path = model.path_of_input_hop(cr_hopid);
    if (path < 0) begin
      fail($sformatf("port %0d credit return names hop 0x%03h, which is no path's", PORT, cr_hopid));
      return;
    end
    if (!model.master[PORT][path].valid && !model.unsettled[PORT][path]) begin
      fail($sformatf("port %0d credit return for path %0d, which is not valid", PORT, path));
      return;
    end
    control.transmitter.grant(cr_sync, cr_hopid, cr_limit);
    value = control.transmitter.credit(cr_hopid);
    if (!model.unsettled[PORT][path] && value > int'(model.master[PORT][path].share) && value < 256 - MAX_SHARE) begin
      fail($sformatf("port %0d path %0d advertises %0d credits with a share of %0d", PORT, path, value, model.master[PORT][path].share));
    end
  endfunction

  // The far end's grants reach the pins answer_delay cycles after they leave its receiver, in order and
  // one per cycle, so a hunt request on the wires holds back the grant due in its cycle.
  function automatic bit next_grant(output bit sync, output logic [10:0] hop, output logic [7:0] limit);
    tb_partner_control control;
    returning_t entry;
    control = partner[PORT];
    if (control.answer_delay == 0 && returning.size() == 0) begin
      return control.receiver.message(sync, hop, limit);
    end
    if (control.receiver.message(entry.sync, entry.hop, entry.limit)) begin
      entry.due = cycle + longint'(control.answer_delay);
      returning.push_back(entry);
    end
    sync = 0;
    hop = 0;
    limit = 0;
    if (returning.size() == 0 || returning[0].due > cycle) begin
      return 0;
    end
    entry = returning.pop_front();
    sync = entry.sync;
    hop = entry.hop;
    limit = entry.limit;
    return 1;
  endfunction

  always @(posedge clk) begin
    tb_partner_control control;
    logic [3:0] order_valid;
    logic [7:0] order_data [4];
    logic [31:0] data;
    logic [3:0] bvalid;
    logic mark;
    int count;
    bit grant;
    bit request;
    bit sync;
    logic [10:0] hop;
    logic [7:0] limit;

    control = partner[PORT];

    // link down: the far end drops its framing and restarts its credit state
    if (port_down && !down_seen) begin
      frame_reset();
      control.receiver.restart(1);
      control.transmitter.unsync_all();
      control.transmitter.starve_clock = 0;
      control.lossy = 1;
      control.expect_port_hunt();
      control.port_request_seen = 0;
      control.echo_pending = 0;
      for (int path = 0; path < PATHS; path++) begin
        path_sent[path] = 0;
        path_first_word[path] = -1;
      end
      count_queue.delete();
      returning.delete();
      forget_counts();
      start_hunt();
    end
    down_seen = port_down;
    if (control.hunt_wanted && !port_down) begin
      control.hunt_wanted = 0;
      start_hunt();
    end

    // the port's hunt: certain again once no request has come in a while, and never endless
    if (control.is_lossy()) begin
      calm_since = cycle;
    end
    if (control.port_hunting && !control.is_lossy() && cycle - calm_since > 96 && cycle - control.port_hunt_since > 96
        && !(control.port_request_seen && control.port_value_since > control.port_hunt_since)) begin
      control.port_hunting = 0;
    end
    if (judge && control.port_hunting && !hunt_overdue && control.port_request_seen
        && control.port_value_since > control.port_hunt_since && cycle - control.port_value_since > HUNT_LIMIT) begin
      fail($sformatf("port %0d has hunted with value 0x%03h for %0d cycles", PORT, control.port_value, HUNT_LIMIT));
      hunt_overdue = 1;
    end

    // every hunt request of this end is answered in time, unless the port stops or goes down
    if (stopping || port_down) begin
      control.asked.delete();
    end
    while (control.asked.size() > 0 && cycle - control.asked[0] > ANSWER_CYCLES) begin
      if (judge) begin
        fail($sformatf("port %0d left a hunt request unanswered for %0d cycles", PORT, ANSWER_CYCLES));
      end
      void'(control.asked.pop_front());
    end

    // receive: bytes in stream order, then framing
    order_valid = {tx_bvalid[3], tx_bvalid[1], tx_bvalid[2], tx_bvalid[0]};
    order_data[0] = tx_data[7:0];
    order_data[1] = tx_data[23:16];
    order_data[2] = tx_data[15:8];
    order_data[3] = tx_data[31:24];
    if (judge && !port_down) begin
      if (!(order_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("port %0d lanes: byte valids %b are not a prefix in stream order", PORT, tx_bvalid));
      end
      for (int k = 0; k < 4; k++) begin
        if (order_valid[k]) begin
          take_byte(order_data[k]);
        end
      end
      if (order_valid != 0) begin
        lane_busy = (lane_idle <= LANE_GAP ? lane_busy + lane_idle : 0) + 1;
        lane_idle = 0;
      end else if (lane_idle <= LANE_GAP) begin
        lane_idle++;
      end
      if (cr_valid) begin
        credit_return();
      end
    end else begin
      lane_busy = 0;
      lane_idle = LANE_GAP + 1;
    end
    control.lane_open = header_count > 0 || payload_left > 0;
    control.lane_left = payload_left;
    release_due();

    // grants, or this end's hunt request every 32 cycles while its receiver hunts
    request = 0;
    if (control.hunting && !port_down) begin
      request = hunt_timer == 0;
      hunt_timer = (hunt_timer + 1) % RESEND_PERIOD;
    end else begin
      hunt_timer = 0;
    end
    if (request) begin
      if (!control.lossy && !stopping) begin
        control.asked.push_back(cycle + 1);
      end
      cg_valid <= 1;
      cg_sync <= 1;
      cg_hopid <= {8'd0, control.hunt_value[10:8]};
      cg_limit <= control.hunt_value[7:0];
    end else begin
      grant = next_grant(sync, hop, limit);
      if (grant && !port_down) begin
        model.tx_grant(PORT, int'(hop), sync, limit, cycle + 1);
        grants_seen.push_back('{cycle + 1, hop, limit});
      end
      while (grants_seen.size() > 0 && grants_seen[0].at < cycle - 2 * STARVE_CYCLES) begin
        void'(grants_seen.pop_front());
      end
      cg_valid <= grant;
      cg_sync <= grant ? sync : 1'($urandom);
      cg_hopid <= grant ? hop : 11'($urandom);
      cg_limit <= grant ? limit : 8'($urandom);
    end

    // transmit: prefix-valid bytes, byte k of the stream cycle to its lane position
    if (!port_down) begin
      count_messages();
    end
    commit_packets();
    count = stream_data.size() < 4 ? stream_data.size() : 4;
    if (control.idle_percent > 0 && int'($urandom % 100) < control.idle_percent) begin
      count = 0;
    end else if (control.partial_percent > 0 && int'($urandom % 100) < control.partial_percent) begin
      count = int'($urandom % (count + 1));
    end
    data = $urandom;
    bvalid = '0;
    for (int k = 0; k < count; k++) begin
      logic [7:0] value;
      tl_packet start;
      value = stream_data.pop_front();
      start = stream_start.pop_front();
      if (start != null) begin
        header_sent(start);
      end
      if (control.lossy_bytes > 0) begin
        control.lossy_bytes--;
      end
      case (k)
        0: begin data[7:0] = value; bvalid[0] = 1; end
        1: begin data[23:16] = value; bvalid[2] = 1; end
        2: begin data[15:8] = value; bvalid[1] = 1; end
        default: begin data[31:24] = value; bvalid[3] = 1; end
      endcase
    end
    control.waiting = stream_data.size();

    // lane marks about every 64 cycles, on both lanes in one stream cycle
    mark = 0;
    mark_timer--;
    if (mark_timer <= 0) begin
      mark = 1;
      mark_timer = 64 + int'($urandom % 8);
      last_mark_cycle = cycle;

      // The deskew realigns on this mark. A header check that passes by chance in the damaged bytes can
      // keep the framing on false boundaries up to 260 bytes past it, and the hunt after it ends only
      // with an echo sent after the mark. A run that changes the skew in the cycle of a mark may do so
      // before or after this block, and the mark carries the new skew only if the run came first, which
      // is when the run's cycle is already set here.
      if (control.lossy_mark_after >= 0 && cycle >= control.lossy_mark_after) begin
        control.lossy_mark_after = -1;
        control.lossy_bytes = 264;
        control.lossy_packets = 3;
      end
    end

    // skew: each lane through its own delay of 0 to 3 cycles
    for (int d = 3; d > 0; d--) begin
      lane_history[0][d] = lane_history[0][d - 1];
      lane_history[1][d] = lane_history[1][d - 1];
    end
    lane_history[0][0] = {mark, bvalid[1:0], data[15:0]};
    lane_history[1][0] = {mark, bvalid[3:2], data[31:16]};
    begin
      logic [18:0] lane0;
      logic [18:0] lane1;
      lane0 = lane_history[0][control.skew[0]];
      lane1 = lane_history[1][control.skew[1]];
      rx_data <= {lane1[15:0], lane0[15:0]};
      rx_bvalid <= {lane1[17:16], lane0[17:16]};
      rx_mark <= {lane1[18], lane0[18]};
    end
  end

  function automatic int stream_waiting();
    return stream_data.size();
  endfunction

  function automatic longint mark_cycle();
    return last_mark_cycle;
  endfunction

endmodule
