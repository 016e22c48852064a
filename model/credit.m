const
  PATHS: 1;
  SHARE: 2;
  MODULUS: 8;
  DEPTH: 2;
  SLOTS: PATHS * SHARE;
  CREDIT_MAX: SHARE + 1;
  PROGRESS: 1;

  -- faults allowed, a sum of: 1 transmitter reset, 2 receiver reset,
  -- 4 transmitter path change, 8 receiver path change, 16 lost packet (with
  -- HUNT 1 a damaged item, which makes a locked receiver hunt), 32 lost or
  -- repeated grant, 64 payload images (HUNT 1)
  FAULTS: 63;

  -- 0: overruns are dropped as R3 does, to look for progress faults alone
  SAFETY: 1;

  -- 1: a transmitter takes only a sync sent after its own packets landed,
  -- to look for faults other than that race (RULES 0)
  QUIET_SYNC: 0;

  -- 0: rules as specified, 1: transmitter count messages
  RULES: 1;

  -- count messages of a synced path: 0 at any time, 1 only while its credit
  -- is 0 (the starvation trigger)
  STARVED_ONLY: 1;

  -- framing: 0 items lost while the receiver hunts, 1 the hunt itself, with
  -- hunt requests on the credit wires, echoes on the lanes and payload images
  HUNT: 0;

  -- hunt values
  VALUES: 3;

  -- 1: every receiver path has two transmitter path indices, between which
  -- software moves the path, and the transmitter keeps the settle timer
  -- (RULES 1, HUNT 0)
  MOVE: 0;
  INDICES: MOVE + 1;

  -- 0: none, 1: sync without O == 0 (RULES 0) or limit without O (RULES 1),
  -- 2: unsynced transmitter takes any grant, 3: no periodic count message,
  -- 4: one slot fewer than the shares, 5: lanes swap two items,
  -- 6: transmitter sends one packet beyond its credit, 7: a hunting receiver
  -- locks on a count message without its echo, 8: a hunt keeps the value of
  -- the hunt before, 9: a hunting receiver locks on any header that passes
  -- its HEC (the first framing rule), 10: a hunt sends one request only,
  -- 11: an unsynced transmitter index takes a sync while unsettled (MOVE 1),
  -- 12: indices that share a receiver path stay synced (MOVE 1)
  BREAK: 0;

type
  path_t: scalarset(PATHS);
  index_t: scalarset(INDICES);
  count_t: 0..MODULUS-1;
  outstanding_t: 0..SHARE;
  side_t: enum { RUN, FILL };
  rx_path_t: enum { OFF, WAIT, ON };
  item_kind_t: enum { PACKET, COUNT, ECHO };
  image_t: enum { NO_IMAGE, HEADER_IMAGE, COUNT_IMAGE, ECHO_IMAGE };
  grant_kind_t: enum { GRANT, REQUEST };
  frame_t: enum { LOCKED, HUNTING, CONFIRMING };
  value_t: scalarset(VALUES);

  -- a packet's payload may carry the image of a header, of a count message
  -- or of an echo with its value
  data_item_t: record
    kind: item_kind_t;
    path: path_t;
    count: count_t;
    request: boolean;
    image: image_t;
    value: value_t;
  end;

  grant_t: record
    kind: grant_kind_t;
    path: path_t;
    sync: boolean;
    limit: count_t;
    fresh: boolean;
    value: value_t;
  end;

  tx_path_t: record
    valid: boolean;
    synced: boolean;
    partner: count_t;
    sent: count_t;
  end;

  rx_state_t: record
    state: rx_path_t;
    limit: count_t;
    outstanding: outstanding_t;
    seen: boolean;
    based: boolean;
    arrived: count_t;
    answer: boolean;
    answer_old: boolean;
    lost: boolean;
  end;

var
  tx_side: side_t;
  rx_side: side_t;
  tx: array [path_t] of array [index_t] of tx_path_t;
  rx: array [path_t] of rx_state_t;
  tx_config: array [path_t] of array [index_t] of boolean;
  rx_config: array [path_t] of boolean;
  offered: array [path_t] of array [index_t] of boolean;
  calm: boolean;

  -- settle state, with the items at the head of each channel that were in
  -- flight when the transmitter last became unsettled
  settled: boolean;
  data_old: 0..DEPTH;
  grant_old: 0..DEPTH;

  data: array [0..DEPTH-1] of data_item_t;
  data_count: 0..DEPTH;
  grants: array [0..DEPTH-1] of grant_t;
  grant_count: 0..DEPTH;

  -- receiver framing, and the answer the transmitter owes
  frame: frame_t;
  armed: boolean;
  hunt_value: value_t;
  answer: boolean;
  answer_value: value_t;

function plus(a: count_t; b: count_t): count_t;
begin
  return (a + b) % MODULUS;
end;

function minus(a: count_t; b: count_t): count_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function on_lanes(p: path_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < data_count then
      if data[i].kind = PACKET & data[i].path = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for p: path_t do
    n := n + rx[p].outstanding;
  end;
  return n;
end;

-- channels

procedure push_data(kind: item_kind_t; p: path_t; c: count_t; r: boolean);
begin
  assert data_count < DEPTH "data channel overrun";
  data[data_count].kind := kind;
  data[data_count].path := p;
  if kind = COUNT | RULES = 1 then
    data[data_count].count := c;
  end;
  if kind = COUNT then
    data[data_count].request := r;
  end;
  data_count := data_count + 1;
end;

procedure push_image(i: image_t; v: value_t);
begin
  data[data_count - 1].image := i;
  if i = ECHO_IMAGE then
    data[data_count - 1].value := v;
  end;
end;

procedure push_echo(v: value_t);
begin
  assert data_count < DEPTH "data channel overrun";
  data[data_count].kind := ECHO;
  data[data_count].value := v;
  data_count := data_count + 1;
end;

-- an echo image that a payload in flight carries
function in_images(v: value_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < data_count then
      if data[i].kind = PACKET then
        if data[i].image = ECHO_IMAGE then
          if data[i].value = v then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure pop_data();
begin
  for i: 0..DEPTH-2 do
    data[i] := data[i+1];
  end;
  undefine data[DEPTH-1];
  data_count := data_count - 1;
  if data_old > 0 then
    data_old := data_old - 1;
  end;
end;

procedure push_grant(p: path_t; s: boolean; l: count_t);
begin
  assert grant_count < DEPTH "grant channel overrun";
  if HUNT = 1 then
    grants[grant_count].kind := GRANT;
  end;
  grants[grant_count].path := p;
  grants[grant_count].sync := s;
  grants[grant_count].limit := l;
  if QUIET_SYNC = 1 then
    grants[grant_count].fresh := s & !on_lanes(p);
  end;
  grant_count := grant_count + 1;
end;

procedure push_request(v: value_t);
begin
  assert grant_count < DEPTH "grant channel overrun";
  grants[grant_count].kind := REQUEST;
  grants[grant_count].value := v;
  grant_count := grant_count + 1;
end;

procedure pop_grant();
begin
  for i: 0..DEPTH-2 do
    grants[i] := grants[i+1];
  end;
  undefine grants[DEPTH-1];
  grant_count := grant_count - 1;
  if grant_old > 0 then
    grant_old := grant_old - 1;
  end;
end;

-- counts of one path move together, so with the count messages every count
-- of a path is shifted to put the transmitter's sent count at 0
procedure shift(p: path_t; d: count_t);
begin
  for i: index_t do
    if !isundefined(tx[p][i].partner) then
      tx[p][i].partner := minus(tx[p][i].partner, d);
    end;
    if !isundefined(tx[p][i].sent) then
      tx[p][i].sent := minus(tx[p][i].sent, d);
    end;
  end;
  if !isundefined(rx[p].limit) then
    rx[p].limit := minus(rx[p].limit, d);
  end;
  if !isundefined(rx[p].arrived) then
    rx[p].arrived := minus(rx[p].arrived, d);
  end;
  for i: 0..DEPTH-1 do
    if i < data_count then
      if data[i].kind != ECHO then
        if (data[i].kind = COUNT | RULES = 1) & data[i].path = p then
          data[i].count := minus(data[i].count, d);
        end;
      end;
    end;
    if i < grant_count then
      if HUNT = 0 | grants[i].kind = GRANT then
        if grants[i].path = p then
          grants[i].limit := minus(grants[i].limit, d);
        end;
      end;
    end;
  end;
end;

-- transmitter settle state

function sharing(p: path_t): boolean;
var n: 0..INDICES;
begin
  n := 0;
  for i: index_t do
    if tx[p][i].valid then
      n := n + 1;
    end;
  end;
  return n > 1;
end;

-- The timer restarts, and the round trip is shorter than the 255 cycles it
-- runs, so every item in flight now, and every answer that R owes now, is
-- gone before the transmitter settles.
procedure unsettle();
begin
  settled := false;
  data_old := data_count;
  grant_old := grant_count;
  for p: path_t do
    rx[p].answer_old := rx[p].answer;
  end;
end;

-- indices that share a receiver path are unsynced: the one valid first at the
-- other's set, and both at every grant that matches them both
procedure share_check();
begin
  for p: path_t do
    if sharing(p) then
      if BREAK != 12 then
        for i: index_t do
          if tx[p][i].valid then
            tx[p][i].synced := false;
            undefine tx[p][i].partner;
          end;
        end;
      end;
    end;
  end;
end;

procedure normalize();
var done: boolean;
begin
  if MOVE = 1 then
    share_check();
  end;
  if RULES = 1 then
    for p: path_t do
      done := false;
      for i: index_t do
        if !done & !isundefined(tx[p][i].sent) then
          shift(p, tx[p][i].sent);
          done := true;
        end;
      end;
      if !done & !isundefined(rx[p].arrived) then
        shift(p, rx[p].arrived);
      end;
    end;
  end;
end;

-- transmitter path state

procedure tx_open(p: path_t; i: index_t; c: count_t);
begin
  tx[p][i].valid := true;
  tx[p][i].synced := false;
  undefine tx[p][i].partner;
  if RULES = 0 | isundefined(tx[p][i].sent) then
    tx[p][i].sent := c;
  end;
end;

procedure tx_close(p: path_t; i: index_t);
begin
  tx[p][i].valid := false;
  tx[p][i].synced := false;
  undefine tx[p][i].partner;
  if RULES = 0 then
    undefine tx[p][i].sent;
  end;
  if MOVE = 1 then
    unsettle();
  end;
end;

-- receiver path state

procedure rx_open(p: path_t);
begin
  rx[p].state := WAIT;
  rx[p].based := false;
  rx[p].answer := false;
  rx[p].answer_old := false;
  undefine rx[p].limit;
  undefine rx[p].arrived;
  rx[p].seen := false;
  rx[p].lost := false;
end;

procedure rx_close(p: path_t);
begin
  rx[p].state := OFF;
  rx[p].based := false;
  rx[p].answer := false;
  rx[p].answer_old := false;
  undefine rx[p].limit;
  undefine rx[p].arrived;
  rx[p].seen := false;
  rx[p].lost := false;
end;

startstate
var first: boolean;
begin
  tx_side := RUN;
  rx_side := RUN;
  calm := false;
  settled := true;
  data_count := 0;
  grant_count := 0;
  data_old := 0;
  grant_old := 0;
  undefine data;
  undefine grants;
  frame := (HUNT = 1 ? HUNTING : LOCKED);
  armed := false;
  undefine hunt_value;
  answer := false;
  undefine answer_value;
  for p: path_t do
    rx_config[p] := true;
    rx[p].outstanding := 0;
    rx_open(p);

    -- one index of each receiver path starts valid, the others cleared
    first := true;
    for i: index_t do
      offered[p][i] := PROGRESS = 0;
      undefine tx[p][i];
      tx_config[p][i] := first;
      if first then
        tx_open(p, i, 0);
      else
        tx[p][i].valid := false;
        tx[p][i].synced := false;
        tx[p][i].sent := 0;
      end;
      first := false;
    end;
  end;
end;

-- credit in the eligibility window

function has_credit(p: path_t; i: index_t): boolean;
begin
  return minus(tx[p][i].partner, tx[p][i].sent) >= 1
       & minus(tx[p][i].partner, tx[p][i].sent) <= CREDIT_MAX;
end;

-- adapter

ruleset p: path_t; i: index_t do
  rule "offer packet"
    !offered[p][i] & !calm
  ==>
  begin
    offered[p][i] := true;
    normalize();
  end;
end;

-- transmitter

function may_send(p: path_t; i: index_t): boolean;
begin
  return tx_side = RUN & tx[p][i].valid & tx[p][i].synced & offered[p][i] & data_count < DEPTH
    & (minus(tx[p][i].partner, tx[p][i].sent) >= 1 | BREAK = 6)
    & minus(tx[p][i].partner, tx[p][i].sent) <= CREDIT_MAX;
end;

procedure send_packet(p: path_t; i: index_t);
begin
  push_data(PACKET, p, tx[p][i].sent, false);
  tx[p][i].sent := plus(tx[p][i].sent, 1);
  if QUIET_SYNC = 1 then
    for i: 0..DEPTH-1 do
      if i < grant_count then
        if grants[i].path = p then
          grants[i].fresh := false;
        end;
      end;
    end;
  end;
  if PROGRESS = 1 then
    offered[p][i] := false;
  end;
end;

ruleset p: path_t; i: index_t do
  rule "send packet"
    may_send(p, i)
  ==>
  begin
    send_packet(p, i);
    if HUNT = 1 then
      data[data_count - 1].image := NO_IMAGE;
    end;
    normalize();
  end;
end;

-- While the receiver hunts with a value, no payload carries an image of its
-- echo, since the value is drawn afresh after the payloads in flight were
-- made and the payload source never sees it. Once the receiver is locked,
-- a payload may replay the last echo.
ruleset p: path_t; i: index_t; image: image_t; v: value_t do
  rule "send packet with an image"
    HUNT = 1 & (FAULTS / 64) % 2 = 1 & !calm & may_send(p, i) & image != NO_IMAGE
    & (image = ECHO_IMAGE -> (frame = LOCKED | !armed | v != hunt_value))
  ==>
  begin
    send_packet(p, i);
    push_image(image, v);
    normalize();
  end;
end;

ruleset p: path_t; i: index_t do
  rule "send count"
    RULES = 1 & tx_side = RUN & tx[p][i].valid & data_count < DEPTH
    & (BREAK != 3 | !tx[p][i].synced)
    & (STARVED_ONLY = 0 | !tx[p][i].synced | !has_credit(p, i))
  ==>
  begin
    push_data(COUNT, p, tx[p][i].sent, !tx[p][i].synced);
    normalize();
  end;
end;

-- the answer to a hunt request leaves between items, a later request
-- replacing the value of one not yet answered
rule "send echo"
  HUNT = 1 & tx_side = RUN & answer & data_count < DEPTH
==>
begin
  push_echo(answer_value);
  answer := false;
  undefine answer_value;
  normalize();
end;

procedure take_grant(g: grant_t);
var p: path_t;
begin
  if HUNT = 1 then
    if g.kind = REQUEST then
      if tx_side = RUN then
        answer := true;
        answer_value := g.value;
      end;
      return;
    end;
  end;
  p := g.path;
  if tx_side = FILL then
    return;
  end;

  -- every valid index of the receiver path takes the grant
  for i: index_t do
    if tx[p][i].valid then
      if RULES = 0 then
        if g.sync then
          if QUIET_SYNC = 0 | g.fresh then
            if !tx[p][i].synced | tx[p][i].sent = 0 then
              tx[p][i].partner := g.limit;
              tx[p][i].sent := 0;
              tx[p][i].synced := true;
            else
              tx[p][i].synced := false;
              undefine tx[p][i].partner;
            end;
          end;
        elsif tx[p][i].synced | BREAK = 2 then
          tx[p][i].partner := g.limit;
          tx[p][i].synced := true;
        end;
      elsif (g.sync & (settled | BREAK = 11)) | tx[p][i].synced | BREAK = 2 then
        tx[p][i].partner := g.limit;
        tx[p][i].synced := true;
      end;
    end;
  end;
end;

rule "take grant"
  grant_count > 0
==>
begin
  take_grant(grants[0]);
  pop_grant();
  normalize();
end;

rule "take repeated grant"
  (FAULTS / 32) % 2 = 1 & grant_count > 0 & !calm
==>
begin
  take_grant(grants[0]);
  normalize();
end;

rule "lose grant"
  (FAULTS / 32) % 2 = 1 & grant_count > 0 & !calm
==>
begin
  pop_grant();
  normalize();
end;

-- receiver

procedure take_packet(p: path_t; c: count_t);
begin
  if rx_side = FILL | rx[p].state = OFF then
    return;
  end;
  if RULES = 1 & !rx[p].based then
    return;
  end;

  if RULES = 1 then
    if rx[p].lost then
      assert minus(c, rx[p].arrived) < MODULUS / 2 "packet overtakes a later one of its path";
    else
      assert c = rx[p].arrived "packet out of order on its path";
    end;
  end;

  if SAFETY = 1 then
    assert rx[p].outstanding < SHARE "packet sent within credit finds its share full";
    assert held() < SLOTS - (BREAK = 4 ? 1 : 0) "packet sent within credit finds no free slot";
  elsif rx[p].outstanding = SHARE | held() = SLOTS then
    if rx[p].state = ON then
      rx[p].limit := plus(rx[p].limit, 1);
    end;
    rx[p].seen := RULES = 0;
    if RULES = 1 then
      rx[p].arrived := plus(c, 1);
    end;
    return;
  end;
  rx[p].outstanding := rx[p].outstanding + 1;
  if RULES = 0 then
    rx[p].seen := true;
  end;
  if RULES = 1 then
    rx[p].arrived := plus(c, 1);
  end;
end;

procedure take_count(p: path_t; c: count_t; r: boolean; old: boolean);
begin
  if rx_side = FILL | rx[p].state = OFF then
    return;
  end;

  rx[p].arrived := c;
  rx[p].lost := false;
  if BREAK = 1 then
    rx[p].limit := plus(c, SHARE);
  else
    rx[p].limit := plus(c, SHARE - rx[p].outstanding);
  end;
  rx[p].based := true;
  rx[p].state := ON;
  if r then
    rx[p].answer := true;
  end;
  if old & rx[p].answer then
    rx[p].answer_old := true;
  end;
end;

-- an echo of a hunt request names no path and is ignored once locked
procedure take_item(item: data_item_t);
begin
  if item.kind = PACKET then
    take_packet(item.path, item.count);
  elsif item.kind = COUNT then
    take_count(item.path, item.count, item.request, data_old > 0);
  end;
end;

-- a hunting receiver looks for a candidate in the whole item, its header
-- and then its payload
function candidate(item: data_item_t): boolean;
begin
  if item.kind = ECHO then
    return BREAK = 7 | BREAK = 9 | (armed & item.value = hunt_value);
  end;
  if item.kind = COUNT then
    return BREAK = 7 | BREAK = 9;
  end;
  return BREAK = 9;
end;

function image_candidate(item: data_item_t): boolean;
begin
  if item.kind != PACKET then
    return false;
  end;
  if item.image = ECHO_IMAGE then
    return BREAK = 7 | BREAK = 9 | (armed & item.value = hunt_value);
  end;
  if item.image = COUNT_IMAGE then
    return BREAK = 7 | BREAK = 9;
  end;
  if item.image = HEADER_IMAGE then
    return BREAK = 9;
  end;
  return false;
end;

-- a packet seen while hunting is discarded, and only its payload can fool
-- the hunt, since a header in the payload is no boundary
procedure hunt_payload(item: data_item_t);
begin
  if item.kind = PACKET then
    assert !image_candidate(item) "hunting receiver locks inside a payload";
    if RULES = 1 then
      rx[item.path].lost := true;
    end;
  end;
end;

rule "take data"
  data_count > 0
==>
begin
  if frame = LOCKED then
    take_item(data[0]);
  elsif frame = CONFIRMING then
    -- the header that the candidate's length predicts is this item's own
    frame := LOCKED;
    take_item(data[0]);
  elsif candidate(data[0]) then
    frame := CONFIRMING;
  else
    hunt_payload(data[0]);
  end;
  pop_data();
  normalize();
end;

-- with HUNT 1 a damaged header: a locked receiver hunts from the payload on
rule "lose data"
  (FAULTS / 16) % 2 = 1 & data_count > 0 & !calm
==>
begin
  if HUNT = 1 then
    if frame = LOCKED & BREAK != 8 then
      armed := false;
    end;
    frame := HUNTING;
    hunt_payload(data[0]);
  elsif RULES = 1 & data[0].kind = PACKET then
    rx[data[0].path].lost := true;
  end;
  pop_data();
  normalize();
end;

-- A hunting receiver that runs asks for an echo with a value drawn at its
-- first request, which no echo image in flight carries, and asks again with
-- the same value until it locks.
ruleset v: value_t do
  rule "send hunt request"
    HUNT = 1 & rx_side = RUN & frame != LOCKED & grant_count < DEPTH
    & (armed -> (v = hunt_value & BREAK != 10))
    & (!armed -> !in_images(v))
  ==>
  begin
    hunt_value := v;
    armed := true;
    push_request(v);
    normalize();
  end;
end;

ruleset p: path_t do
  rule "free slot"
    rx_side = RUN & rx[p].outstanding > 0
  ==>
  begin
    rx[p].outstanding := rx[p].outstanding - 1;
    if rx[p].state = ON then
      rx[p].limit := plus(rx[p].limit, 1);
    end;
    normalize();
  end;

  rule "sync path"
    RULES = 0 & rx_side = RUN & rx[p].state = WAIT
    & (rx[p].outstanding = 0 | BREAK = 1)
  ==>
  begin
    rx[p].limit := SHARE;
    rx[p].seen := false;
    rx[p].state := ON;
    normalize();
  end;

  rule "send grant"
    rx_side = RUN & rx[p].state = ON & grant_count < DEPTH
  ==>
  begin
    if RULES = 0 then
      push_grant(p, !rx[p].seen, rx[p].limit);
    else
      push_grant(p, rx[p].answer, rx[p].limit);
      if rx[p].answer_old then
        grant_old := grant_count;
      end;
      rx[p].answer := false;
      rx[p].answer_old := false;
    end;
    normalize();
  end;
end;

-- resets, power-down and configuration

rule "reset transmitter side"
  (FAULTS / 1) % 2 = 1 & !calm
==>
begin
  tx_side := FILL;
  for p: path_t do
    for i: index_t do
      undefine tx[p][i];
      tx[p][i].valid := false;
      tx[p][i].synced := false;
    end;
  end;
  answer := false;
  undefine answer_value;
  if MOVE = 1 then
    settled := true;
    data_old := 0;
    grant_old := 0;
    for p: path_t do
      rx[p].answer_old := false;
    end;
  end;
  normalize();
end;

-- the refill takes longer than a round trip on the lanes, so the old side's
-- packets have landed and every answer to them has been discarded; the new
-- sent count starts at any offset from the receiver's old count
ruleset c: count_t do
  rule "refill transmitter side"
    tx_side = FILL & data_count = 0 & grant_count = 0
    & forall p: path_t do !rx[p].answer end
    & (RULES = 1 | c = 0)
  ==>
  begin
    tx_side := RUN;
    for p: path_t do
      for i: index_t do
        if tx_config[p][i] then
          tx_open(p, i, c);
        elsif MOVE = 1 then
          tx[p][i].sent := c;
        end;
      end;
    end;
    normalize();
  end;
end;

rule "reset receiver side"
  (FAULTS / 2) % 2 = 1 & !calm
==>
begin
  rx_side := FILL;
  for p: path_t do
    rx[p].outstanding := 0;
    rx_close(p);
  end;
  if HUNT = 1 then
    frame := HUNTING;
    armed := false;
  end;
  normalize();
end;

rule "refill receiver side"
  rx_side = FILL
==>
begin
  rx_side := RUN;
  for p: path_t do
    if rx_config[p] then
      rx_open(p);
    end;
  end;
  normalize();
end;

-- With MOVE 1 software writes the master table, and the copy engine sends the
-- entries in any order. A set waits until the clear of its own entry has
-- reached the port, and software sets an index only while no other index of
-- the receiver path is valid in the master table.
ruleset p: path_t; i: index_t do
  rule "clear transmitter path"
    (FAULTS / 4) % 2 = 1 & !calm & tx_config[p][i]
  ==>
  begin
    tx_config[p][i] := false;
    if MOVE = 0 & tx_side = RUN then
      tx_close(p, i);
    end;
    normalize();
  end;

  rule "set transmitter path"
    (FAULTS / 4) % 2 = 1 & !calm & !tx_config[p][i]
    & (MOVE = 0 | (!tx[p][i].valid & forall j: index_t do !tx_config[p][j] end))
  ==>
  begin
    tx_config[p][i] := true;
    if MOVE = 0 & tx_side = RUN then
      tx_open(p, i, 0);
    end;
    normalize();
  end;

  rule "copy transmitter entry"
    MOVE = 1 & tx_side = RUN & tx[p][i].valid != tx_config[p][i]
  ==>
  begin
    if tx_config[p][i] then
      tx_open(p, i, 0);
    else
      tx_close(p, i);
    end;
    normalize();
  end;
end;

rule "settle transmitter side"
  MOVE = 1 & !settled & data_old = 0 & grant_old = 0
  & forall p: path_t do !rx[p].answer_old end
==>
begin
  settled := true;
  normalize();
end;

ruleset p: path_t do

  rule "clear receiver path"
    (FAULTS / 8) % 2 = 1 & !calm & rx_config[p]
  ==>
  begin
    rx_config[p] := false;
    if rx_side = RUN then
      rx_close(p);
    end;
    normalize();
  end;

  rule "set receiver path"
    (FAULTS / 8) % 2 = 1 & !calm & !rx_config[p]
  ==>
  begin
    rx_config[p] := true;
    if rx_side = RUN then
      rx_open(p);
    end;
    normalize();
  end;
end;

rule "swap items on the lanes"
  BREAK = 5 & data_count = DEPTH & !calm
==>
var item: data_item_t;
begin
  item := data[0];
  data[0] := data[1];
  data[1] := item;
  normalize();
end;

rule "stop faults"
  PROGRESS = 1 & !calm
==>
begin
  calm := true;
  normalize();
end;

-- properties

invariant "credit never exceeds the share"
  SAFETY = 0 | forall p: path_t do forall i: index_t do
    (tx[p][i].valid & tx[p][i].synced)
    -> (minus(tx[p][i].partner, tx[p][i].sent) <= SHARE
        | minus(tx[p][i].partner, tx[p][i].sent) >= MODULUS - SHARE)
  end end;

-- only states after the faults stop need to reach the goal, because that is
-- irreversible and any state before it can stop the faults
liveness "offered packet goes"
  !calm | forall p: path_t do forall i: index_t do
    !offered[p][i] | !tx_config[p][i] | !rx_config[p]
  end end;
