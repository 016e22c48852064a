const
  ENTRIES: 2;

  -- changes to the specified rules, a sum of: 1 after its reset the port
  -- serves cp_req only once it has seen it low, and the engine abandons a
  -- send that a reset port leaves without an ack; 2 the port's fill_ack
  -- synchronizer resets to 1; 4 the port holds fill_req low until the band
  -- has seen it low
  RULES: 5;

  -- 0: a cp_ack at an idle engine is not flagged, to see what it leads to
  ACK_CHECK: 1;

  -- faults allowed, a sum of: 1 port reset, 2 power-down and power-up,
  -- 4 band reset
  FAULTS: 7;

  -- 0: none, 1: a clear merges with a later write, 2: fill_ack with a send
  -- in flight, 3: clear_pending kept while isolated, 4: a write to the entry
  -- in flight leaves its dirty bit clear
  BREAK: 0;

type
  entry_index_t: scalarset(ENTRIES);
  field_t: 0..1;

  entry_t: record
    valid: boolean;
    route: field_t;
  end;

  power_t: enum { ON, ISOLATED, OFF, UP };
  engine_phase_t: enum { IDLE, REQUEST, RELEASE };
  port_phase_t: enum { WAIT_ACK_LOW, FILL, RUN };

  write_t: record
    pending: boolean;
    index: entry_index_t;
    value: entry_t;
  end;

var
  master: array [entry_index_t] of entry_t;
  dirty: array [entry_index_t] of boolean;
  clear_pending: array [entry_index_t] of boolean;
  host: write_t;

  engine: engine_phase_t;
  cp_req: boolean;
  cp_index: entry_index_t;
  cp_data: entry_t;
  carries_clear: boolean;
  fill_ack: boolean;
  filling: boolean;
  band_cp_ack: boolean;
  band_fill_req: boolean;

  power: power_t;
  port: port_phase_t;
  copy: array [entry_index_t] of entry_t;
  received: array [entry_index_t] of boolean;
  cp_ack: boolean;
  fill_req: boolean;
  port_cp_req: boolean;
  port_fill_ack: boolean;
  armed: boolean;

  calm: boolean;

function isolated(): boolean;
begin
  return power != ON;
end;

function port_alive(): boolean;
begin
  return power = ON | power = ISOLATED;
end;

procedure zero_entry(var e: entry_t);
begin
  e.valid := false;
  e.route := 0;
end;

-- port

procedure reset_port();
begin
  port := WAIT_ACK_LOW;
  cp_ack := false;
  fill_req := false;
  port_cp_req := false;
  port_fill_ack := (RULES / 2) % 2 = 1;
  armed := RULES % 2 = 0;
  for i: entry_index_t do
    zero_entry(copy[i]);
    received[i] := false;
  end;
end;

-- band

procedure isolate();
begin
  power := ISOLATED;
  if engine = REQUEST then
    cp_req := false;
    dirty[cp_index] := true;
    engine := RELEASE;
  end;
  if BREAK != 3 then
    for i: entry_index_t do
      clear_pending[i] := false;
    end;
  end;
end;

procedure reset_band();
begin
  for i: entry_index_t do
    zero_entry(master[i]);
    dirty[i] := false;
    clear_pending[i] := false;
  end;
  engine := IDLE;
  cp_req := false;
  undefine cp_index;
  undefine cp_data;
  carries_clear := false;
  fill_ack := false;
  filling := false;
  band_cp_ack := false;
  band_fill_req := false;
  power := OFF;
  reset_port();
end;

startstate
begin
  reset_band();
  undefine host;
  host.pending := false;
  calm := false;
end;

-- register port

ruleset i: entry_index_t; v: boolean; r: field_t do
  rule "host writes"
    !host.pending & !calm
  ==>
  begin
    host.pending := true;
    host.index := i;
    host.value.valid := v;
    host.value.route := r;
  end;
end;

rule "register port takes the write"
  host.pending
  & (!clear_pending[host.index] | isolated() | BREAK = 1)
==>
var i: entry_index_t;
begin
  i := host.index;
  if master[i].valid & host.value.valid then
    -- weight and priority only, which the model does not track
  else
    if master[i].valid & !isolated() then
      clear_pending[i] := true;
    end;
    master[i] := host.value;
  end;
  if BREAK != 4 | engine = IDLE | cp_index != i then
    dirty[i] := true;
  end;
  undefine host;
  host.pending := false;
end;

-- copy engine

ruleset i: entry_index_t do
  rule "engine sends"
    engine = IDLE & !isolated() & !band_cp_ack & dirty[i]
  ==>
  begin
    dirty[i] := false;
    cp_index := i;
    cp_data := master[i];
    carries_clear := clear_pending[i] & !master[i].valid;
    cp_req := true;
    engine := REQUEST;
  end;
end;

rule "engine sees cp_ack"
  engine = REQUEST & band_cp_ack
==>
begin
  cp_req := false;
  if carries_clear then
    clear_pending[cp_index] := false;
  end;
  engine := RELEASE;
end;

-- a time-out in the engine; its count must exceed the round trip to a live
-- port, so the model allows it only while the port cannot answer
rule "engine abandons the send"
  RULES % 2 = 1 & engine = REQUEST & !(port_alive() & armed)
==>
begin
  cp_req := false;
  dirty[cp_index] := true;
  engine := RELEASE;
end;

rule "engine sees cp_ack low"
  engine = RELEASE & !band_cp_ack
==>
begin
  engine := IDLE;
  carries_clear := false;
end;

rule "band synchronizes cp_ack"
  band_cp_ack != (cp_ack & !isolated())
==>
begin
  band_cp_ack := cp_ack & !isolated();
  assert engine != IDLE | !band_cp_ack | ACK_CHECK = 0 "cp_ack without a request";
end;

rule "band synchronizes fill_req"
  band_fill_req != (fill_req & !isolated())
==>
begin
  band_fill_req := fill_req & !isolated();
  if band_fill_req then
    filling := true;
    for i: entry_index_t do
      dirty[i] := true;
    end;
  else
    filling := false;
    fill_ack := false;
  end;
end;

rule "engine answers the fill"
  filling & !fill_ack
  & forall i: entry_index_t do !dirty[i] end
  & (engine = IDLE & !band_cp_ack | BREAK = 2)
==>
begin
  fill_ack := true;
end;

-- port side of the handshakes

rule "port synchronizes cp_req"
  port_alive() & port_cp_req != cp_req
==>
begin
  port_cp_req := cp_req;
  if !cp_req then
    armed := true;
  end;
end;

rule "port sees cp_req low"
  port_alive() & !armed & !cp_req & !port_cp_req
==>
begin
  armed := true;
end;

rule "port synchronizes fill_ack"
  port_alive() & port_fill_ack != fill_ack
==>
begin
  port_fill_ack := fill_ack;
end;

rule "port updates its copy"
  port_alive() & armed & port_cp_req & !cp_ack
==>
begin
  assert !(copy[cp_index].valid & cp_data.valid & copy[cp_index].route != cp_data.route)
    "clear merged with a later write";
  copy[cp_index] := cp_data;
  received[cp_index] := true;
  cp_ack := true;
end;

rule "port drops cp_ack"
  port_alive() & !port_cp_req & cp_ack
==>
begin
  cp_ack := false;
end;

-- the fixed rule holds fill_req low for three clk_cfg cycles after the
-- port reset, which the model states as the band having seen it low
rule "port requests the fill"
  port_alive() & port = WAIT_ACK_LOW & !port_fill_ack
  & ((RULES / 4) % 2 = 0 | !band_fill_req)
==>
begin
  fill_req := true;
  port := FILL;
end;

rule "port sees fill_ack"
  port_alive() & port = FILL & port_fill_ack
==>
begin
  assert forall i: entry_index_t do received[i] end "stale fill_ack accepted";
  fill_req := false;
  port := RUN;
end;

-- resets and power

rule "port reset"
  (FAULTS / 1) % 2 = 1 & !calm & port_alive()
==>
begin
  reset_port();
end;

rule "power-down"
  (FAULTS / 2) % 2 = 1 & !calm & power = ON
==>
begin
  isolate();
end;

rule "reset while isolated"
  power = ISOLATED
==>
begin
  power := OFF;
  reset_port();
end;

rule "power-up"
  (FAULTS / 2) % 2 = 1 & !calm & power = OFF
==>
begin
  power := UP;
end;

rule "reset released"
  power = UP
==>
begin
  power := ON;
  reset_port();
end;

rule "band reset"
  (FAULTS / 4) % 2 = 1 & !calm
==>
begin
  reset_band();
end;

rule "stop faults"
  !calm
==>
begin
  calm := true;
end;

-- properties

invariant "copy equals the master when quiet"
  (power = ON & port = RUN & engine = IDLE & !cp_req & !cp_ack
   & !band_cp_ack & !port_cp_req
   & forall i: entry_index_t do !dirty[i] end)
  -> forall i: entry_index_t do copy[i] = master[i] end;

-- calm is irreversible, so only states after it need to reach the goal
liveness "writes complete and the copy settles"
  !calm
  | (!host.pending
     & (power = OFF
        | (port = RUN & engine = IDLE
           & forall i: entry_index_t do !dirty[i] end)));
