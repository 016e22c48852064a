package tl_model_pkg;

  localparam int PORTS = 4;
  localparam int PATHS = tl_pkg::PATHS;
  localparam int HOPID_BASE = 8;
  localparam int HOPS = 2048;
  localparam int RX_SLOTS = 15;
  localparam int TX_SLOTS = 7;
  localparam int MAX_WORDS = 64;
  localparam int MAX_SHARE = 15;
  localparam int RESEND_PERIOD = 32;
  localparam int STARVE_CYCLES = 256;
  localparam int ADMIT_LIMIT = 4;

  // a grant at the pins in cycle g is taken as a sync by an unsynced path only from the copy's change in
  // cycle f plus this many on, and the model leaves the cycles this close to that edge open
  localparam int SETTLE_GRANT = 254;
  localparam int SETTLE_MARGIN = 4;

  // status word indices
  localparam int ST_PORT = 0;
  localparam int ST_TX_DROP_INVALID = 1;
  localparam int ST_TX_DROP_CLEAR = 2;
  localparam int ST_TX_PACKETS = 3;
  localparam int ST_RX_HEC_ERRORS = 4;
  localparam int ST_RX_DROP_HOP = 5;
  localparam int ST_RX_DROP_CREDIT = 6;
  localparam int ST_RX_DROP_SLOT = 7;
  localparam int ST_RX_PACKETS = 8;
  localparam int COUNTERS = 9;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_POWER = 16'h0004;
  localparam logic [15:0] REG_COPY = 16'h0008;
  localparam logic [15:0] REG_TABLE = 16'h1000;
  localparam logic [15:0] REG_STATUS = 16'h2000;

  typedef enum int {
    ACCEPT,
    DROP_HOP,
    DROP_CREDIT,
    DROP_SLOT,
    DROP_INVALID,
    UNKNOWN
  } verdict_e;

  typedef struct packed {
    logic        valid;
    logic [10:0] out_hopid;
    logic [5:0]  adapter;
    logic [3:0]  share;
    logic [3:0]  weight;
    logic [2:0]  prio;
  } entry_t;

  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  bit verbose = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      ST_PORT: return "port_status";
      ST_TX_DROP_INVALID: return "tx_drop_invalid";
      ST_TX_DROP_CLEAR: return "tx_drop_clear";
      ST_TX_PACKETS: return "tx_packets";
      ST_RX_HEC_ERRORS: return "rx_hec_errors";
      ST_RX_DROP_HOP: return "rx_drop_hop";
      ST_RX_DROP_CREDIT: return "rx_drop_credit";
      ST_RX_DROP_SLOT: return "rx_drop_slot";
      ST_RX_PACKETS: return "rx_packets";
      default: return "reserved";
    endcase
  endfunction

  // header check sequence

  function automatic logic [7:0] crc8_step(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[7] ^ data[i]) begin
        value = {value[6:0], 1'b0} ^ 8'h07;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] header_hec(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    logic [7:0] crc;
    crc = crc8_step(8'h00, byte0);
    crc = crc8_step(crc, byte1);
    crc = crc8_step(crc, byte2);
    return crc ^ 8'h55;
  endfunction

  // the plain crc-8 with this polynomial gives 0xF4 over "123456789"
  function automatic bit hec_self_test();
    string text;
    logic [7:0] crc;
    text = "123456789";
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc8_step(crc, text[i]);
    end
    return crc == 8'hF4 && header_hec(8'h00, 8'h00, 8'h00) != 8'h00;
  endfunction

  function automatic logic [28:0] pack_entry(bit valid, int out_hopid, int adapter, int share, int weight, int prio);
    entry_t entry;
    entry.valid = valid;
    entry.out_hopid = 11'(out_hopid);
    entry.adapter = 6'(adapter);
    entry.share = 4'(share);
    entry.weight = 4'(weight);
    entry.prio = 3'(prio);
    return entry;
  endfunction

  function automatic logic [15:0] table_address(int port, int path);
    return REG_TABLE + 16'(port * 'h100) + 16'(path * 4);
  endfunction

  function automatic logic [15:0] status_address(int port, int index);
    return REG_STATUS + 16'(port * 'h100) + 16'(index * 4);
  endfunction

  // packet

  class tl_packet;
    static int next_id = 0;
    int id;
    int port;
    int path;
    logic [3:0] pdf;
    logic [10:0] hopid;
    int length;
    logic [7:0] payload [];
    bit bad_hec;
    bit ignore_credit;
    bit droppable;
    bit corruptible;
    bit measure;
    bit glued;
    bit counted;
    bit pause_last;
    bit keep_images;
    bit echo;
    logic [10:0] echo_value;
    int extra_words;
    int adapter;
    longint start_cycle;
    longint done_cycle;
    longint first_word_cycle;

    function new(int port, int path, logic [10:0] hopid, logic [3:0] pdf, int length);
      this.id = next_id;
      next_id++;
      this.port = port;
      this.path = path;
      this.hopid = hopid;
      this.pdf = pdf;
      this.length = length;
      this.bad_hec = 0;
      this.ignore_credit = 0;
      this.droppable = 0;
      this.corruptible = 0;
      this.measure = 0;
      this.glued = 0;
      this.counted = 0;
      this.pause_last = 0;
      this.keep_images = 0;
      this.echo = 0;
      this.echo_value = 0;
      this.extra_words = 0;
      this.adapter = -1;
      this.start_cycle = -1;
      this.done_cycle = -1;
      this.first_word_cycle = -1;
      payload = new[length];
      for (int j = 0; j < length; j++) begin
        payload[j] = 8'($urandom);
      end
    endfunction

    function logic [7:0] header_byte(int index);
      logic [7:0] byte0;
      logic [7:0] byte1;
      logic [7:0] byte2;
      byte0 = {pdf, 1'b0, hopid[10:8]};
      byte1 = hopid[7:0];
      byte2 = 8'(length);
      case (index)
        0: return byte0;
        1: return byte1;
        2: return byte2;
        default: return header_hec(byte0, byte1, byte2) ^ (bad_hec ? 8'h01 : 8'h00);
      endcase
    endfunction

    function logic [7:0] stream_byte(int index);
      if (index < 4) begin
        return header_byte(index);
      end
      return payload[index - 4];
    endfunction

    // no four bytes inside the packet, other than its header, pass as a header
    function void avoid_false_headers();
      for (int j = 0; j < length; j++) begin
        int position;
        position = j + 4;
        while (header_hec(stream_byte(position - 3), stream_byte(position - 2), stream_byte(position - 1)) == payload[j]) begin
          payload[j] = payload[j] + 8'd1;
        end
      end
    endfunction

    function int words();
      return (length + 3) / 4;
    endfunction

    function logic [31:0] word(int index);
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < 4; k++) begin
        if (index * 4 + k < length) begin
          value[8*k +: 8] = payload[index * 4 + k];
        end
      end
      return value;
    endfunction

    function string describe();
      return $sformatf("packet %0d (port %0d path %0d hop 0x%03h pdf %0d length %0d)", id, port, path, hopid, pdf, length);
    endfunction
  endclass

  // expected deliveries of one direction, in order per path

  class tl_packet_queue;
    tl_packet items [$];
  endclass

  class tl_expect;
    string name;
    tl_packet_queue lists [PORTS * PATHS];
    int delivered [PORTS];
    int lost [PORTS];
    bit strays_allowed [PORTS];
    int strays [PORTS];

    function new(string name);
      this.name = name;
      for (int p = 0; p < PORTS; p++) begin
        delivered[p] = 0;
        lost[p] = 0;
        strays_allowed[p] = 0;
        strays[p] = 0;
      end
      for (int i = 0; i < PORTS * PATHS; i++) begin
        lists[i] = new();
      end
    endfunction

    function tl_packet_queue list(int port, int path);
      return lists[port * PATHS + path];
    endfunction

    function void push(tl_packet packet);
      if (packet.path < 0 || packet.path >= PATHS) begin
        fail($sformatf("%s: %s has no path", name, packet.describe()));
        return;
      end
      begin
        tl_packet_queue entries;
        entries = list(packet.port, packet.path);
        entries.items.push_back(packet);
      end
    endfunction

    function void make_droppable(int port, int path);
      tl_packet_queue entries;
      entries = list(port, path);
      foreach (entries.items[i]) begin
        entries.items[i].droppable = 1;
      end
    endfunction

    function void make_port_droppable(int port);
      for (int path = 0; path < PATHS; path++) begin
        make_droppable(port, path);
      end
    endfunction

    function bit same(tl_packet expected, int length, logic [3:0] pdf, logic [7:0] payload []);
      if (expected.length != length || expected.pdf != pdf) begin
        return 0;
      end
      for (int j = 0; j < length; j++) begin
        if (expected.payload[j] != payload[j]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // the oldest matching entry is taken; droppable entries ahead of it count as lost
    function tl_packet deliver(int port, int path, int length, logic [3:0] pdf, logic [7:0] payload []);
      tl_packet_queue entries;
      int match;
      entries = list(port, path);
      match = -1;
      foreach (entries.items[i]) begin
        tl_packet candidate;
        candidate = entries.items[i];
        if (same(candidate, length, pdf, payload)) begin
          match = i;
          break;
        end
        if (candidate.corruptible && candidate.length == length) begin
          match = i;
          break;
        end
        if (!candidate.droppable) begin
          break;
        end
      end
      if (match < 0 && strays_allowed[port]) begin
        strays[port]++;
        return null;
      end
      if (match < 0) begin
        string head;
        head = entries.items.size() > 0 ? entries.items[0].describe() : "nothing";
        fail($sformatf("%s port %0d path %0d: unexpected packet of length %0d pdf %0d, expected %s",
                       name, port, path, length, pdf, head));
        return null;
      end
      for (int i = 0; i < match; i++) begin
        tl_packet skipped;
        skipped = entries.items.pop_front();
        if (verbose) begin
          note($sformatf("%s: %s lost", name, skipped.describe()));
        end
        lost[port]++;
      end
      delivered[port]++;
      checks++;
      return entries.items.pop_front();
    endfunction

    function int pending_required(int port);
      int count;
      count = 0;
      for (int path = 0; path < PATHS; path++) begin
        tl_packet_queue entries;
        entries = list(port, path);
        foreach (entries.items[i]) begin
          if (!entries.items[i].droppable) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int pending(int port);
      int count;
      count = 0;
      for (int path = 0; path < PATHS; path++) begin
        count += list(port, path).items.size();
      end
      return count;
    endfunction

    function void forget_droppable(int port);
      for (int path = 0; path < PATHS; path++) begin
        tl_packet_queue entries;
        tl_packet kept [$];
        entries = list(port, path);
        foreach (entries.items[i]) begin
          if (!entries.items[i].droppable) begin
            kept.push_back(entries.items[i]);
          end else begin
            lost[port]++;
          end
        end
        entries.items = kept;
      end
    endfunction

    function void report_missing(int port);
      for (int path = 0; path < PATHS; path++) begin
        tl_packet_queue entries;
        entries = list(port, path);
        foreach (entries.items[i]) begin
          if (!entries.items[i].droppable) begin
            fail($sformatf("%s: %s never delivered", name, entries.items[i].describe()));
            return;
          end
        end
      end
    endfunction
  endclass

  // counter expectations as a range: exact events raise both ends, uncertain ones the top

  class tl_counters;
    int low [PORTS][COUNTERS];
    int high [PORTS][COUNTERS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        clear(p);
      end
    endfunction

    function void clear(int port);
      for (int i = 0; i < COUNTERS; i++) begin
        low[port][i] = 0;
        high[port][i] = 0;
      end
    endfunction

    function void exact(int port, int index);
      low[port][index]++;
      high[port][index]++;
    endfunction

    function void maybe(int port, int index);
      high[port][index]++;
    endfunction

    function void check(int port, int index, logic [31:0] value);
      int low_sat;
      int high_sat;
      low_sat = low[port][index] > 'hFFFF ? 'hFFFF : low[port][index];
      high_sat = high[port][index] > 'hFFFF ? 'hFFFF : high[port][index];
      checks++;
      if (value[31:16] != 0 || int'(value[15:0]) < low_sat || int'(value[15:0]) > high_sat) begin
        fail($sformatf("port %0d %s reads %0d, expected %0d..%0d", port, counter_name(index), value, low_sat, high_sat));
      end
    endfunction
  endclass

  // count message: hop 0, PDF 0, length 4, one word with the path's HopID, the request bit and S
  localparam int COUNT_HOP = 0;
  localparam int COUNT_LENGTH = 4;

  function automatic logic [31:0] count_word(int hop, bit request, logic [7:0] sent);
    return {8'h00, sent, request, 4'h0, 11'(hop)};
  endfunction

  // The echo of a hunt request is a count message whose hopid field is the request's hopid, below 8, and
  // whose bits 31:24 are its limit. Together they carry the 11-bit hunt value.
  function automatic logic [31:0] echo_word(logic [10:0] value);
    return {value[7:0], 21'd0, value[10:8]};
  endfunction

  // receiver end of the credit protocol, one entry per input hop
  class tl_credit_receiver;
    string name;
    bit valid [HOPS];
    bit armed [HOPS];
    bit counted [HOPS];
    bit pending [HOPS];
    bit pending_sync [HOPS];
    logic [7:0] limit [HOPS];
    int outstanding [HOPS];
    int share [HOPS];
    int requests [HOPS];
    int hops [$];
    int resend_timer;
    int resend_cursor;
    int send_cursor;

    function new(string name);
      this.name = name;
      resend_timer = 0;
      resend_cursor = 0;
      send_cursor = 0;
      for (int h = 0; h < HOPS; h++) begin
        valid[h] = 0;
        armed[h] = 0;
        counted[h] = 0;
        pending[h] = 0;
        pending_sync[h] = 0;
        limit[h] = 0;
        outstanding[h] = 0;
        share[h] = 0;
        requests[h] = 0;
      end
    endfunction

    // the path becomes valid; it takes the transmitter's base from its next count message
    function void open(int hop, int path_share, bit arm);
      bit known;
      known = 0;
      foreach (hops[i]) begin
        if (hops[i] == hop) begin
          known = 1;
        end
      end
      if (!known) begin
        hops.push_back(hop);
      end
      valid[hop] = 1;
      armed[hop] = arm;
      counted[hop] = 0;
      share[hop] = path_share;
      pending[hop] = 0;
    endfunction

    function void close(int hop);
      valid[hop] = 0;
      counted[hop] = 0;
      pending[hop] = 0;
    endfunction

    function void arm(int hop);
      armed[hop] = 1;
    endfunction

    function void arm_all();
      foreach (hops[i]) begin
        armed[hops[i]] = 1;
      end
    endfunction

    // the far end restarted
    function void restart(bit arm);
      foreach (hops[i]) begin
        counted[hops[i]] = 0;
        armed[hops[i]] = arm;
        pending[hops[i]] = 0;
      end
    endfunction

    // a larger share on a counted path comes back as a plain grant
    function void widen(int hop, int path_share);
      if (counted[hop] && path_share > share[hop]) begin
        limit[hop] = limit[hop] + 8'(path_share - share[hop]);
        pending[hop] = 1;
      end
      share[hop] = path_share;
    endfunction

    function bit can_accept(int hop);
      return valid[hop] && counted[hop] && outstanding[hop] < share[hop];
    endfunction

    function void accept(int hop);
      outstanding[hop]++;
    endfunction

    function void release_slot(int hop);
      outstanding[hop]--;
      if (valid[hop] && counted[hop]) begin
        limit[hop]++;
        pending[hop] = 1;
      end
    endfunction

    function bit count_message(int hop, logic [7:0] sent, bit request);
      if (!valid[hop] || !armed[hop]) begin
        return 0;
      end
      limit[hop] = sent + 8'(share[hop]) - 8'(outstanding[hop]);
      counted[hop] = 1;
      pending[hop] = 1;
      pending_sync[hop] = pending_sync[hop] | request;
      return 1;
    endfunction

    // one message per cycle at most
    function bit message(output bit sync, output logic [10:0] hop, output logic [7:0] value);
      int count;
      count = hops.size();
      sync = 0;
      hop = 0;
      value = 0;
      if (count == 0) begin
        return 0;
      end
      resend_timer++;
      if (resend_timer >= RESEND_PERIOD) begin
        resend_timer = 0;
        for (int k = 0; k < count; k++) begin
          int h;
          resend_cursor = (resend_cursor + 1) % count;
          h = hops[resend_cursor];
          if (valid[h] && counted[h]) begin
            pending[h] = 1;
            break;
          end
        end
      end
      for (int k = 0; k < count; k++) begin
        int h;
        send_cursor = (send_cursor + 1) % count;
        h = hops[send_cursor];
        if (pending[h] && valid[h] && counted[h]) begin
          pending[h] = 0;
          sync = pending_sync[h];
          pending_sync[h] = 0;
          hop = 11'(h);
          value = limit[h];
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // transmitter end of the credit protocol, one entry per hop of the far receiver
  class tl_credit_transmitter;
    string name;
    logic [7:0] partner_limit [HOPS];
    logic [7:0] sent [HOPS];
    bit synced [HOPS];
    int request_timer [HOPS];
    int starve_timer [HOPS];
    int requests [HOPS];
    int syncs;
    int starve_clock;
    int starve_cursor;

    function new(string name);
      this.name = name;
      syncs = 0;
      starve_clock = 0;
      starve_cursor = PATHS - 1;
      for (int h = 0; h < HOPS; h++) begin
        partner_limit[h] = 0;
        sent[h] = 0;
        synced[h] = 0;
        request_timer[h] = 0;
        starve_timer[h] = 0;
        requests[h] = 0;
      end
    endfunction

    // the path is created again at this end: no credit until the partner answers a request
    function void unsync(int hop);
      synced[hop] = 0;
      request_timer[hop] = 0;
    endfunction

    function void unsync_all();
      for (int h = 0; h < HOPS; h++) begin
        unsync(h);
      end
    endfunction

    function void grant(bit sync, int hop, logic [7:0] value);
      if (sync) begin
        partner_limit[hop] = value;
        synced[hop] = 1;
        syncs++;
      end else if (synced[hop]) begin
        partner_limit[hop] = value;
      end
    endfunction

    function int credit(int hop);
      if (!synced[hop]) begin
        return 0;
      end
      return int'(8'(partner_limit[hop] - sent[hop]));
    endfunction

    function bit may_send(int hop);
      int value;
      value = credit(hop);
      return value >= 1 && value <= MAX_SHARE;
    endfunction

    function void count_sent(int hop);
      sent[hop]++;
    endfunction

    // a count message with request 1 is due at once and then every 32 cycles while unsynced
    function bit request_due(int hop);
      if (synced[hop]) begin
        request_timer[hop] = 0;
        return 0;
      end
      if (request_timer[hop] == 0) begin
        request_timer[hop] = RESEND_PERIOD;
        requests[hop]++;
        return 1;
      end
      request_timer[hop]--;
      return 0;
    endfunction

    // a synced path whose credit has been 0 for 256 cycles is starved
    function void starve_tick(int hop);
      if (!synced[hop] || credit(hop) != 0) begin
        starve_timer[hop] = 0;
      end else if (starve_timer[hop] < STARVE_CYCLES) begin
        starve_timer[hop]++;
      end
    endfunction

    function bit starved(int hop);
      return synced[hop] && starve_timer[hop] >= STARVE_CYCLES;
    endfunction
  endclass

  typedef struct {
    longint at;
    logic [7:0] limit;
    bit synced;
  } grant_t;

  // grants of one path, back to the newest one 8 cycles before the latest. Each path has its own object
  // because Verilator 5.046 changes a queue in an array with a dimension that is not a power of two
  // through a temporary that starts empty, which kept only the latest grant.
  class tl_grant_log;
    grant_t items [$];

    function void add(grant_t entry);
      items.push_back(entry);
      while (items.size() > 1 && items[1].at <= entry.at - 8) begin
        void'(items.pop_front());
      end
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // the whole block: master table, copies, expected deliveries, drop rules and counters

  class tl_block_model;
    entry_t master [PORTS][PATHS];
    bit clear_pending [PORTS][PATHS];
    bit unsettled [PORTS][PATHS];
    bit revalidated [PORTS][PATHS];
    int hop_owner [PORTS][HOPS];
    int rx_outstanding [PORTS][PATHS];
    int rx_used [PORTS];
    int tx_ingressed [PORTS];
    int rx_delivered [PORTS];
    tl_expect tx_expect;
    tl_expect rx_expect;
    tl_counters counters;

    // Transmit admission in the port's count base. admitted is S + Q, the packets admitted less
    // those dropped, so credit less Q is P less admitted whatever the pick timing. It is known from
    // the port's reset, and again from the sync that answers a path's count message with request 1.
    int admitted [PORTS][PATHS];
    bit admit_known [PORTS][PATHS];
    bit admit_flux [PORTS][PATHS];
    int takes_since [PORTS][PATHS];
    bit request_seen [PORTS][PATHS];
    logic [7:0] request_sent [PORTS][PATHS];
    int tx_out [PORTS][PATHS];
    bit tx_synced [PORTS][PATHS];
    logic [7:0] tx_limit [PORTS][PATHS];
    tl_grant_log grant_log [PORTS][PATHS];

    // Settle timer. A path turning invalid in the copy, or two valid paths sharing an output HopID there,
    // restarts it; the copy changes between the start of the register write and the next idle copy engine,
    // so each event keeps that window. A possible share alone is never taken as certain.
    longint fall_low [PORTS][$];
    longint fall_high [PORTS][$];
    bit fall_maybe [PORTS][$];
    longint write_started;
    logic [10:0] valid_hop [PORTS][PATHS];

    // Ingress of a path turning valid. While copy_dead is set the copy was invalid up to the pending
    // write, which can make it valid no sooner than invalid_until; a sync for its HopID must reach the
    // pins before a first word can be admitted.
    bit copy_dead [PORTS][PATHS];
    bit rising [PORTS][PATHS];
    longint invalid_until [PORTS][PATHS];
    logic [10:0] rise_hop [PORTS][PATHS];
    longint rise_sync [PORTS][PATHS];

    function new();
      write_started = -1;
      tx_expect = new("lanes out");
      rx_expect = new("adapter out");
      counters = new();
      reset_master();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PATHS; i++) begin
          grant_log[p][i] = new();
        end
        for (int h = 0; h < HOPS; h++) begin
          hop_owner[p][h] = -1;
        end
        port_reset(p);
      end
    endfunction

    function void reset_master();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PATHS; i++) begin
          master[p][i] = '0;
          clear_pending[p][i] = 0;
          unsettled[p][i] = 0;
          revalidated[p][i] = 0;
        end
      end
    endfunction

    function void release_clears(int port);
      for (int i = 0; i < PATHS; i++) begin
        clear_pending[port][i] = 0;
      end
    endfunction

    // a register write of a path entry, as the master table takes it; a clear holds later writes
    // to the entry until the port has taken it, unless the port is isolated
    function void write_entry(int port, int path, logic [31:0] data, bit isolated = 0);
      entry_t old_entry;
      entry_t new_entry;
      if (path >= PATHS) begin
        return;
      end
      old_entry = master[port][path];
      new_entry = entry_t'(data[28:0]);
      if (old_entry.valid && new_entry.valid) begin
        new_entry = old_entry;
        new_entry.weight = data[6:3];
        new_entry.prio = data[2:0];
      end
      settle_events(port, path, old_entry, new_entry, isolated);
      clear_pending[port][path] = old_entry.valid && !new_entry.valid && !isolated;
      if (old_entry.valid && !new_entry.valid) begin
        repeat (tx_expect.list(port, path).items.size()) begin
          counters.maybe(port, ST_TX_DROP_CLEAR);
        end
        tx_expect.make_droppable(port, path);
      end
      if (new_entry.valid && !old_entry.valid) begin
        revalidated[port][path] = 1;
      end
      if (new_entry.valid != old_entry.valid) begin
        admit_known[port][path] = 0;
        admit_flux[port][path] = 1;
        takes_since[port][path] = 0;
        request_seen[port][path] = 0;
        tx_synced[port][path] = 0;
        grant_log[port][path].clear();
      end
      if (new_entry.valid) begin
        hop_owner[port][new_entry.out_hopid] = path;
      end
      master[port][path] = new_entry;
      unsettled[port][path] = 1;
    endfunction

    function entry_t entry(int port, int path);
      if (path < 0 || path >= PATHS) begin
        return '0;
      end
      return master[port][path];
    endfunction

    // an idle copy engine has had every send acknowledged, clears included
    function void settle(int port);
      for (int i = 0; i < PATHS; i++) begin
        unsettled[port][i] = 0;
        admit_flux[port][i] = 0;
      end
      release_clears(port);
      copy_settled(port);
    endfunction

    function bit any_unsettled(int port, int path);
      if (path < 0 || path >= PATHS) begin
        return 0;
      end
      return unsettled[port][path];
    endfunction

    function int share_sum(int port);
      int sum;
      sum = 0;
      for (int i = 0; i < PATHS; i++) begin
        if (master[port][i].valid) begin
          sum += master[port][i].share;
        end
      end
      return sum;
    endfunction

    // everything held by the port is lost when its domain resets
    function void port_reset(int port);
      counters.clear(port);
      tx_expect.make_port_droppable(port);
      rx_expect.make_port_droppable(port);
      for (int i = 0; i < PATHS; i++) begin
        rx_outstanding[port][i] = 0;
        admitted[port][i] = 0;
        admit_known[port][i] = 1;
        takes_since[port][i] = 0;
        request_seen[port][i] = 0;
        tx_out[port][i] = 0;
        tx_synced[port][i] = 0;
        tx_limit[port][i] = 0;
        grant_log[port][i].clear();
      end
      rx_used[port] = 0;
      tx_ingressed[port] = 0;
      rx_delivered[port] = 0;
      fall_low[port].delete();
      fall_high[port].delete();
      fall_maybe[port].delete();
      copy_settled(port);
    endfunction

    function int path_of_input_hop(int hop);
      if (hop < HOPID_BASE || hop >= HOPID_BASE + PATHS) begin
        return -1;
      end
      return hop - HOPID_BASE;
    endfunction

    // R3 of the receive path, for a header that reaches it while the port is filled and locked
    function verdict_e rx_verdict(int port, int hop);
      int path;
      path = path_of_input_hop(hop);
      if (path < 0) begin
        return DROP_HOP;
      end
      if (unsettled[port][path]) begin
        return UNKNOWN;
      end
      if (!master[port][path].valid) begin
        return DROP_HOP;
      end
      if (rx_outstanding[port][path] >= master[port][path].share) begin
        return DROP_CREDIT;
      end
      if (rx_used[port] >= RX_SLOTS) begin
        return DROP_SLOT;
      end
      return ACCEPT;
    endfunction

    function void rx_count(int port, verdict_e verdict);
      case (verdict)
        ACCEPT: counters.exact(port, ST_RX_PACKETS);
        DROP_HOP: counters.exact(port, ST_RX_DROP_HOP);
        DROP_CREDIT: counters.exact(port, ST_RX_DROP_CREDIT);
        DROP_SLOT: counters.exact(port, ST_RX_DROP_SLOT);
        default: begin
          counters.maybe(port, ST_RX_PACKETS);
          counters.maybe(port, ST_RX_DROP_HOP);
        end
      endcase
    endfunction

    function void rx_accepted(int port, int path);
      rx_outstanding[port][path]++;
      rx_used[port]++;
    endfunction

    // an accepted packet whose header may not have reached R3 after all
    function void rx_unsure(int port, int path);
      counters.low[port][ST_RX_PACKETS]--;
      if (rx_outstanding[port][path] > 0) begin
        rx_outstanding[port][path]--;
      end
      if (rx_used[port] > 0) begin
        rx_used[port]--;
      end
    endfunction

    function void rx_released(int port, int path);
      if (rx_outstanding[port][path] > 0) begin
        rx_outstanding[port][path]--;
      end
      if (rx_used[port] > 0) begin
        rx_used[port]--;
      end
      rx_delivered[port]++;
    endfunction

    // ingress: path index in range and valid at the first and last word, at most 64 words
    function verdict_e tx_verdict(int port, int path, int words, bit valid_first, bit valid_last, bit unsure);
      if (path >= PATHS || words > MAX_WORDS) begin
        return DROP_INVALID;
      end
      if (unsure) begin
        return UNKNOWN;
      end
      if (!valid_first || !valid_last) begin
        return DROP_INVALID;
      end
      return ACCEPT;
    endfunction

    function int out_hop_owner(int port, int hop);
      return hop_owner[port][hop];
    endfunction

    // A grant as the port's transmitter takes it, at the pins in cycle time. Paths sharing the HopID are
    // unsynced, and an unsynced path takes a sync only while the port is settled. Where the copy may differ
    // from the master, or the grant falls near the end of the settle time, the grant is taken, since the
    // checks only need every state the port may be in.
    function void tx_grant(int port, int hop, bit sync, logic [7:0] limit, longint at);
      int settled;
      settled = settle_state(port, at);
      for (int path = 0; path < PATHS; path++) begin
        if (rising[port][path] && rise_hop[port][path] == 11'(hop) && sync && rise_sync[port][path] < 0) begin
          rise_sync[port][path] = at;
        end
      end
      for (int path = 0; path < PATHS; path++) begin
        grant_t entry;
        int sharing;
        if (!master[port][path].valid || master[port][path].out_hopid != 11'(hop)) begin
          continue;
        end
        sharing = shared_state(port, path);
        if (sharing == 2) begin
          tx_synced[port][path] = 0;
        end else if (sync && !tx_synced[port][path] && settled == 0) begin
          // lost to the settle time
        end else if (sync) begin
          tx_limit[port][path] = limit;
          tx_synced[port][path] = 1;
          if (!admit_known[port][path] && request_seen[port][path] && takes_since[port][path] == 0) begin
            admitted[port][path] = int'(request_sent[port][path]);
            admit_known[port][path] = 1;
          end
        end else if (tx_synced[port][path]) begin
          tx_limit[port][path] = limit;
        end
        entry.at = at;
        entry.limit = tx_limit[port][path];
        entry.synced = tx_synced[port][path];
        grant_log[port][path].add(entry);
      end
    endfunction

    function void tx_count_message(int port, int path, logic [7:0] sent, bit request);
      if (request) begin
        request_seen[port][path] = 1;
        request_sent[port][path] = sent;
      end
    endfunction

    function void tx_left(int port, int path);
      if (path >= 0 && path < PATHS) begin
        tx_out[port][path]++;
      end
    endfunction

    // A first word is taken only while its path has credit above Q[p] and Q[p] is below 4. Grants
    // reach the bits 5 cycles after the pins, so any state from then to now may have allowed it, and
    // up to two picked packets may not have reached the lanes yet.
    function void tx_first_word(int port, int path);
      bit room;
      int start;
      grant_t states [$];
      if (path < 0 || path >= PATHS) begin
        return;
      end
      if (!admit_known[port][path]) begin
        takes_since[port][path]++;
      end
      if (admit_flux[port][path]) begin
        admit_known[port][path] = 0;
        return;
      end
      if (!master[port][path].valid) begin
        return;
      end
      if (admit_known[port][path]) begin
        checks++;
        if (admitted[port][path] - tx_out[port][path] - 2 >= ADMIT_LIMIT) begin
          fail($sformatf("port %0d path %0d: first word taken with %0d packets admitted and only %0d left on the lanes, at most %0d may wait unpicked",
                         port, path, admitted[port][path], tx_out[port][path], ADMIT_LIMIT));
        end
        states = grant_log[port][path].items;
        start = 0;
        foreach (states[i]) begin
          if (states[i].at <= cycle - 5) begin
            start = i;
          end
        end
        room = 0;
        for (int i = start; i < states.size(); i++) begin
          int margin;
          margin = int'(8'(states[i].limit - 8'(admitted[port][path])));
          if (states[i].synced && margin >= 1 && margin <= MAX_SHARE) begin
            room = 1;
          end
        end
        if (!room) begin
          fail($sformatf("port %0d path %0d: first word taken without credit above Q (%0d admitted, limit %0d, synced %0d)",
                         port, path, admitted[port][path], tx_limit[port][path], tx_synced[port][path]));
        end
      end
      admitted[port][path]++;
    endfunction

    // an admitted packet dropped at its last word or its 65th word leaves Q[p]
    function void tx_admit_dropped(int port, int path);
      if (path >= 0 && path < PATHS && admit_known[port][path]) begin
        admitted[port][path]--;
      end
    endfunction

    // settle timer and ingress window, from the register writes

    function void write_start(int port, int path, logic [31:0] data);
      entry_t value;
      if (path < 0 || path >= PATHS) begin
        return;
      end
      write_started = cycle;
      value = entry_t'(data[28:0]);
      if (!copy_dead[port][path] || !value.valid) begin
        return;
      end
      if (rising[port][path]) begin
        copy_dead[port][path] = 0;
        rising[port][path] = 0;
        return;
      end
      rising[port][path] = 1;
      invalid_until[port][path] = cycle + 3;
      rise_hop[port][path] = value.out_hopid;
      rise_sync[port][path] = -1;
    endfunction

    function void settle_events(int port, int path, entry_t old_entry, entry_t new_entry, bit isolated);
      longint started;
      bit share;
      started = write_started >= 0 ? write_started : cycle - 64;
      write_started = -1;
      if (new_entry.valid && !(copy_dead[port][path] && rising[port][path] && rise_hop[port][path] == new_entry.out_hopid)) begin
        copy_dead[port][path] = 0;
        rising[port][path] = 0;
      end
      if (isolated) begin
        return;
      end
      if (old_entry.valid && !new_entry.valid) begin
        fall_low[port].push_back(started);
        fall_high[port].push_back(-1);
        fall_maybe[port].push_back(0);
      end
      if (new_entry.valid && !old_entry.valid) begin
        share = 0;
        for (int other = 0; other < PATHS; other++) begin
          if (other != path && valid_hop[port][other] == new_entry.out_hopid
              && (master[port][other].valid || unsettled[port][other])) begin
            share = 1;
            admit_known[port][other] = 0;
            admit_flux[port][other] = 1;
          end
        end
        if (share) begin
          fall_low[port].push_back(started);
          fall_high[port].push_back(-1);
          fall_maybe[port].push_back(1);
        end
        valid_hop[port][path] = new_entry.out_hopid;
      end
    endfunction

    // the copy engine is idle: every event has happened, and an invalid master entry is invalid in the copy
    function void copy_settled(int port);
      foreach (fall_high[port][i]) begin
        if (fall_high[port][i] < 0) begin
          fall_high[port][i] = cycle;
        end
      end
      for (int i = 0; i < PATHS; i++) begin
        copy_dead[port][i] = !master[port][i].valid;
        rising[port][i] = 0;
        invalid_until[port][i] = longint'(1) << 62;
        if (master[port][i].valid) begin
          valid_hop[port][i] = master[port][i].out_hopid;
        end
      end
    endfunction

    // 2 for a share of the HopID in a settled copy, 1 for one the copy may hold, else 0
    function int shared_state(int port, int path);
      int state;
      state = 0;
      for (int other = 0; other < PATHS; other++) begin
        if (other == path || valid_hop[port][other] != master[port][path].out_hopid) begin
          continue;
        end
        if (master[port][other].valid && !unsettled[port][other] && !unsettled[port][path]) begin
          return 2;
        end
        if (master[port][other].valid || unsettled[port][other]) begin
          state = 1;
        end
      end
      return state;
    endfunction

    // 2 settled, 0 surely not, 1 open, for a grant at the pins in cycle at
    function int settle_state(int port, longint at);
      int state;
      while (fall_high[port].size() > 0 && fall_high[port][0] >= 0 && at >= fall_high[port][0] + SETTLE_GRANT + SETTLE_MARGIN) begin
        void'(fall_low[port].pop_front());
        void'(fall_high[port].pop_front());
        void'(fall_maybe[port].pop_front());
      end
      state = 2;
      foreach (fall_low[port][i]) begin
        if (fall_high[port][i] >= 0 && at >= fall_high[port][i] + SETTLE_GRANT + SETTLE_MARGIN) begin
          continue;
        end
        if (!fall_maybe[port][i] && fall_high[port][i] >= 0 && at >= fall_high[port][i]
            && at < fall_low[port][i] + SETTLE_GRANT - SETTLE_MARGIN) begin
          return 0;
        end
        state = 1;
      end
      for (int path = 0; path < PATHS; path++) begin
        if (master[port][path].valid && shared_state(port, path) == 2) begin
          state = state < 1 ? state : 1;
        end
      end
      return state;
    endfunction

    // A first word taken in cycle t is admitted only if its path was valid in the copy in cycles t - 2 and
    // t + 1. A path turning valid has no credit before a sync, which reaches the room 6 cycles after the
    // pins, so its first words are dropped until then.
    function bit first_word_dropped(int port, int path);
      if (path < 0 || path >= PATHS || !copy_dead[port][path]) begin
        return 0;
      end
      if (cycle - 2 < invalid_until[port][path]) begin
        return 1;
      end
      return rising[port][path] && (rise_sync[port][path] < 0 || rise_sync[port][path] > cycle - 5);
    endfunction
  endclass

  tl_block_model model;

endpackage
