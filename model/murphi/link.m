const
  PORTS: 1;
  SEQ_MOD: 4;              -- 10-bit seq scaled down, same behind and ahead halves
  WINDOW: 2;               -- sequenced flits held per direction
  CHANNEL: 1;              -- flits in flight per direction
  BUFFER: 2;               -- receive-buffer flits, sum of the limits at most this
  LIMIT_MAX: 2;
  CREDIT_MOD: 4;           -- 8-bit credit counts scaled down
  ID_MOD: 8;               -- payload identity, twice SEQ_MOD to expose aliasing
  RESETS: 1;               -- link resets per run
  WRITES: 0;               -- CREDIT_LIMIT writes per run
  BRIDGE_DATA: true;       -- bridge sends STATUS and read DATA

  -- Timers run out only on a quiet link. Both are far longer than a round
  -- trip, and letting them fire with flits in flight costs a factor of three
  -- in states.
  QUIET_TIMERS: true;

  -- The two fixes below are on in the checked configurations. The Makefile
  -- turns each off in a run that must fail.
  SESSION_ECHO: true;      -- host INIT must echo the session of the bridge INIT
  CREDIT_GATE: true;       -- a raise waits until the buffer can hold it

type
  Port: 0..PORTS-1;
  Seq: 0..SEQ_MOD-1;
  Held: 0..WINDOW;
  Slot: 0..WINDOW-1;
  Credit: 0..CREDIT_MOD-1;
  Limit: 0..LIMIT_MAX;
  Backlog: 0..2*LIMIT_MAX;
  Fill: 0..BUFFER+2*LIMIT_MAX;
  Id: 0..ID_MOD-1;
  Epoch: 0..RESETS;
  Kind: enum {CONTROL, INIT, PAYLOAD};
  HostState: enum {HOST_DOWN, HOST_WAIT, HOST_UP};

  Flit: record
    kind: Kind;
    seq: Seq;                      -- PAYLOAD
    port: Port;                    -- host PAYLOAD
    ack: Seq;
    nak: boolean;
    credit: array [Port] of Credit;  -- bridge flits
    id: Id;                        -- PAYLOAD, ghost
    epoch: Epoch;                  -- PAYLOAD sender's epoch (ghost), INIT session
  end;

  Channel: record
    count: 0..CHANNEL;
    flit: array [0..CHANNEL-1] of Flit;
  end;

  Held_Flit: record
    valid: boolean;
    port: Port;
    id: Id;
  end;

  Transmitter: record
    next: Seq;
    base: Seq;
    slot: array [Slot] of Held_Flit;
    replay: boolean;
    replay_seq: Seq;
    sent: Id;
  end;

  Receiver: record
    expected: Seq;
    nak_due: boolean;
    nak_sent: boolean;
    control_due: boolean;
    accepted: Id;                  -- ghost
    source: Epoch;                 -- ghost, epoch of the first flit accepted
  end;

var
  to_bridge: Channel;
  to_host: Channel;

  host_state: HostState;
  host_init_due: boolean;
  host_session: Epoch;                   -- bridge epoch at the last host reset, ghost
  host_echo: Epoch;                      -- session of the last INIT received
  host_tx: Transmitter;
  host_rx: Receiver;
  host_sent: array [Port] of Credit;     -- S[p]
  host_credit: array [Port] of Credit;   -- C[p] as last received

  bridge_up: boolean;
  bridge_epoch: Epoch;
  bridge_tx: Transmitter;
  bridge_rx: Receiver;
  credit: array [Port] of Credit;        -- C[p]
  pending: array [Port] of Backlog;      -- increments still to apply
  held_back: array [Port] of Backlog;    -- increments to swallow
  limit: array [Port] of Limit;
  fill: array [Port] of Fill;

  resets_left: 0..RESETS;
  writes_left: 0..WRITES;
  bridge_toggle: boolean;                -- flips on every accept
  host_toggle: boolean;

-- ARITHMETIC

function inc(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function dec(s: Seq): Seq;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

function distance(origin: Seq; target: Seq): Seq;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function held(t: Transmitter): Seq;
begin
  return distance(t.base, t.next);
end;

function available(sent: Credit; granted: Credit): Credit;
begin
  return (granted + CREDIT_MOD - sent) % CREDIT_MOD;
end;

function limit_sum(): 0..PORTS*LIMIT_MAX;
var total: 0..PORTS*LIMIT_MAX;
begin
  total := 0;
  for p: Port do
    total := total + limit[p];
  end;
  return total;
end;

function fill_sum(): 0..PORTS*(BUFFER+2*LIMIT_MAX);
var total: 0..PORTS*(BUFFER+2*LIMIT_MAX);
begin
  total := 0;
  for p: Port do
    total := total + fill[p];
  end;
  return total;
end;

function committed(): 0..PORTS*3*LIMIT_MAX;
var total: 0..PORTS*3*LIMIT_MAX;
begin
  total := 0;
  for p: Port do
    total := total + limit[p] + held_back[p] - pending[p];
  end;
  return total;
end;

function quiet(): boolean;
begin
  return to_bridge.count = 0 & to_host.count = 0;
end;

-- CHANNELS

procedure push(var c: Channel; f: Flit);
begin
  assert c.count < CHANNEL "push into a full channel";
  c.flit[c.count] := f;
  c.count := c.count + 1;
end;

procedure pop(var c: Channel);
var i: 0..CHANNEL;
begin
  i := 1;
  while i < CHANNEL do
    c.flit[i-1] := c.flit[i];
    i := i + 1;
  end;
  undefine c.flit[CHANNEL-1];
  c.count := c.count - 1;
end;

-- LINK STATE

procedure clear_tx(var t: Transmitter);
begin
  t.next := 0;
  t.base := 0;
  for s: Slot do
    undefine t.slot[s];
    t.slot[s].valid := false;
  end;
  t.replay := false;
  undefine t.replay_seq;
  t.sent := 0;
end;

procedure clear_rx(var r: Receiver);
begin
  r.expected := 0;
  r.nak_due := false;
  r.nak_sent := false;
  r.control_due := false;
  r.accepted := 0;
  undefine r.source;
end;

procedure host_reset(f: Flit);
begin
  host_state := HOST_WAIT;
  host_init_due := true;
  host_session := bridge_epoch;
  host_echo := f.epoch;
  clear_tx(host_tx);
  clear_rx(host_rx);
  for p: Port do
    host_sent[p] := 0;
    host_credit[p] := f.credit[p];
  end;
end;

procedure bridge_reset();
begin
  bridge_up := false;
  clear_tx(bridge_tx);
  clear_rx(bridge_rx);
  for p: Port do
    credit[p] := 0;
    pending[p] := limit[p];
    held_back[p] := 0;
    fill[p] := 0;
  end;
end;

-- ACK, NAK AND ACCEPT

procedure take_ack(var t: Transmitter; ack: Seq);
var slot: Slot;
begin
  if distance(t.base, inc(ack)) > held(t) then
    error "ack outside the held range";
  end;

  while t.base != inc(ack) do
    slot := t.base % WINDOW;
    assert t.slot[slot].valid "slot freed twice";
    undefine t.slot[slot];
    t.slot[slot].valid := false;
    t.base := inc(t.base);
  end;

  if t.replay then
    if distance(t.base, t.replay_seq) > held(t) then
      t.replay_seq := t.base;
    end;
    if t.replay_seq = t.next then
      t.replay := false;
      undefine t.replay_seq;
    end;
  end;
end;

procedure take_nak(var t: Transmitter);
begin
  if held(t) > 0 then
    t.replay := true;
    t.replay_seq := t.base;
  end;
end;

procedure send_held(var t: Transmitter; var f: Flit);
var slot: Slot;
begin
  slot := t.replay_seq % WINDOW;
  assert t.slot[slot].valid "replay of a free slot";
  f.kind := PAYLOAD;
  f.seq := t.replay_seq;
  f.id := t.slot[slot].id;
  t.replay_seq := inc(t.replay_seq);
  if t.replay_seq = t.next then
    t.replay := false;
    undefine t.replay_seq;
  end;
end;

procedure send_new(var t: Transmitter; var f: Flit);
var slot: Slot;
begin
  slot := t.next % WINDOW;
  assert !t.slot[slot].valid "slot taken twice";
  t.slot[slot].valid := true;
  t.slot[slot].id := t.sent;
  f.kind := PAYLOAD;
  f.seq := t.next;
  f.id := t.sent;
  t.next := inc(t.next);
  t.sent := (t.sent + 1) % ID_MOD;
end;

-- Returns true when the flit was accepted in sequence. Every flit accepted
-- since the receiver's reset must come from one epoch of its sender, in
-- order from the first.
function receive(var r: Receiver; f: Flit): boolean;
var d: Seq;
begin
  d := distance(r.expected, f.seq);
  if d = 0 then
    if isundefined(r.source) then
      r.source := f.epoch;
    else
      assert f.epoch = r.source "payloads of two link epochs accepted";
    end;
    assert f.id = r.accepted "payload accepted out of order";
    r.expected := inc(r.expected);
    r.accepted := (r.accepted + 1) % ID_MOD;
    r.nak_sent := false;
    r.control_due := true;
    return true;
  elsif d >= SEQ_MOD / 2 then
    r.control_due := true;
  elsif !r.nak_sent then
    r.nak_due := true;
  end;
  return false;
end;

procedure flag_error(var r: Receiver);
begin
  if !r.nak_sent then
    r.nak_due := true;
  end;
end;

-- HEADERS

function host_header(kind: Kind): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := kind;
  f.ack := dec(host_rx.expected);
  f.nak := false;
  host_rx.control_due := false;
  return f;
end;

function bridge_header(kind: Kind): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := kind;
  f.ack := dec(bridge_rx.expected);
  f.nak := false;
  for p: Port do
    f.credit[p] := credit[p];
  end;
  bridge_rx.control_due := false;
  return f;
end;

startstate
begin
  undefine to_bridge;
  to_bridge.count := 0;
  undefine to_host;
  to_host.count := 0;

  host_state := HOST_DOWN;
  host_init_due := false;
  undefine host_session;
  undefine host_echo;
  clear_tx(host_tx);
  clear_rx(host_rx);
  for p: Port do
    host_sent[p] := 0;
    host_credit[p] := 0;
  end;

  for p: Port do
    limit[p] := 1;
  end;
  bridge_epoch := 0;
  bridge_reset();

  resets_left := RESETS;
  writes_left := WRITES;
  bridge_toggle := false;
  host_toggle := false;
end;

-- BRIDGE TRANSMIT

rule "bridge sends INIT"
  !bridge_up & to_host.count < CHANNEL
==>
var f: Flit;
begin
  f := bridge_header(INIT);
  f.epoch := bridge_epoch;
  push(to_host, f);
end;

rule "bridge replays"
  bridge_up & bridge_tx.replay & to_host.count < CHANNEL
==>
var f: Flit;
begin
  f := bridge_header(PAYLOAD);
  f.epoch := bridge_epoch;
  send_held(bridge_tx, f);
  push(to_host, f);
end;

rule "bridge sends NAK"
  bridge_up & !bridge_tx.replay & bridge_rx.nak_due & to_host.count < CHANNEL
==>
var f: Flit;
begin
  f := bridge_header(CONTROL);
  f.nak := true;
  bridge_rx.nak_due := false;
  bridge_rx.nak_sent := true;
  push(to_host, f);
end;

rule "bridge sends new flit"
  BRIDGE_DATA & bridge_up & !bridge_tx.replay & !bridge_rx.nak_due
  & held(bridge_tx) < WINDOW & to_host.count < CHANNEL
==>
var f: Flit;
begin
  f := bridge_header(PAYLOAD);
  f.epoch := bridge_epoch;
  send_new(bridge_tx, f);
  push(to_host, f);
end;

-- Without a change to report, CONTROL goes out only on a quiet link, which
-- stands for the 512-cycle idle timer.
rule "bridge sends CONTROL"
  bridge_up & !bridge_tx.replay & !bridge_rx.nak_due & to_host.count < CHANNEL
  & (bridge_rx.control_due | (to_host.count = 0 & to_bridge.count = 0))
==>
begin
  push(to_host, bridge_header(CONTROL));
end;

rule "bridge replay timer"
  bridge_up & !bridge_tx.replay & held(bridge_tx) > 0 & (!QUIET_TIMERS | quiet())
==>
begin
  take_nak(bridge_tx);
end;

rule "bridge NAK timer"
  bridge_up & bridge_rx.nak_sent & !bridge_rx.nak_due & (!QUIET_TIMERS | quiet())
==>
begin
  bridge_rx.nak_due := true;
end;

-- BRIDGE RECEIVE

rule "bridge loses a flit"
  to_bridge.count > 0
==>
begin
  pop(to_bridge);
end;

rule "bridge sees a bad CRC"
  to_bridge.count > 0
==>
begin
  pop(to_bridge);
  if bridge_up then
    flag_error(bridge_rx);
  end;
end;

rule "bridge receives"
  to_bridge.count > 0
==>
var f: Flit;
begin
  f := to_bridge.flit[0];
  pop(to_bridge);

  if bridge_up then
    take_ack(bridge_tx, f.ack);
    if f.nak then
      take_nak(bridge_tx);
    end;
  end;

  switch f.kind
  case INIT:
    if !bridge_up & (!SESSION_ECHO | f.epoch = bridge_epoch) then
      bridge_up := true;
      bridge_rx.control_due := true;
    end;
  case PAYLOAD:
    if bridge_up then
      if receive(bridge_rx, f) then
        fill[f.port] := fill[f.port] + 1;
        bridge_toggle := !bridge_toggle;
      end;
    end;
  case CONTROL:
  end;
end;

-- CREDITS

ruleset p: Port do

  rule "credit step"
    pending[p] > 0 & (!CREDIT_GATE | committed() < BUFFER)
  ==>
  begin
    credit[p] := (credit[p] + 1) % CREDIT_MOD;
    pending[p] := pending[p] - 1;
    if bridge_up then
      bridge_rx.control_due := true;
    end;
  end;

  rule "flit leaves the buffer"
    fill[p] > 0
  ==>
  begin
    fill[p] := fill[p] - 1;
    if held_back[p] > 0 then
      held_back[p] := held_back[p] - 1;
    else
      credit[p] := (credit[p] + 1) % CREDIT_MOD;
      if bridge_up then
        bridge_rx.control_due := true;
      end;
    end;
  end;

  -- Limits stay at 1 or more in sum so that traffic can always resume.
  ruleset value: Limit do
    rule "CREDIT_LIMIT write"
      writes_left > 0 & value != limit[p]
      & limit_sum() - limit[p] + value <= BUFFER
      & limit_sum() - limit[p] + value >= 1
    ==>
    var step: Backlog;
    begin
      writes_left := writes_left - 1;
      if value > limit[p] then
        step := value - limit[p];
        if CREDIT_GATE then
          while step > 0 & held_back[p] > 0 do
            step := step - 1;
            held_back[p] := held_back[p] - 1;
          end;
        end;
        pending[p] := pending[p] + step;
      else
        step := limit[p] - value;
        if CREDIT_GATE then
          while step > 0 & pending[p] > 0 do
            step := step - 1;
            pending[p] := pending[p] - 1;
          end;
        end;
        held_back[p] := held_back[p] + step;
      end;
      limit[p] := value;
    end;
  end;

end;

-- LINK RESET

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  bridge_epoch := bridge_epoch + 1;
  bridge_reset();
end;

-- HOST TRANSMIT

rule "host sends INIT"
  host_init_due & to_bridge.count < CHANNEL
==>
var f: Flit;
begin
  f := host_header(INIT);
  f.epoch := host_echo;
  host_init_due := false;
  push(to_bridge, f);
end;

rule "host replays"
  host_state = HOST_UP & !host_init_due & host_tx.replay & to_bridge.count < CHANNEL
==>
var f: Flit;
var slot: Slot;
begin
  f := host_header(PAYLOAD);
  f.epoch := host_session;
  slot := host_tx.replay_seq % WINDOW;
  f.port := host_tx.slot[slot].port;
  send_held(host_tx, f);
  push(to_bridge, f);
end;

rule "host sends NAK"
  host_state = HOST_UP & !host_init_due & !host_tx.replay & host_rx.nak_due
  & to_bridge.count < CHANNEL
==>
var f: Flit;
begin
  f := host_header(CONTROL);
  f.nak := true;
  host_rx.nak_due := false;
  host_rx.nak_sent := true;
  push(to_bridge, f);
end;

ruleset p: Port do
  rule "host sends new flit"
    host_state = HOST_UP & !host_init_due & !host_tx.replay & !host_rx.nak_due
    & held(host_tx) < WINDOW & to_bridge.count < CHANNEL
    & available(host_sent[p], host_credit[p]) > 0
  ==>
  var f: Flit;
  begin
    f := host_header(PAYLOAD);
    f.epoch := host_session;
    f.port := p;
    host_tx.slot[host_tx.next % WINDOW].port := p;
    send_new(host_tx, f);
    host_sent[p] := (host_sent[p] + 1) % CREDIT_MOD;
    push(to_bridge, f);
  end;
end;

rule "host sends CONTROL"
  host_state = HOST_UP & !host_init_due & !host_tx.replay & !host_rx.nak_due
  & to_bridge.count < CHANNEL
  & (host_rx.control_due | (to_host.count = 0 & to_bridge.count = 0))
==>
begin
  push(to_bridge, host_header(CONTROL));
end;

rule "host replay timer"
  host_state = HOST_UP & !host_tx.replay & held(host_tx) > 0 & (!QUIET_TIMERS | quiet())
==>
begin
  take_nak(host_tx);
end;

rule "host NAK timer"
  host_state = HOST_UP & host_rx.nak_sent & !host_rx.nak_due & (!QUIET_TIMERS | quiet())
==>
begin
  host_rx.nak_due := true;
end;

-- HOST RECEIVE

rule "host loses a flit"
  to_host.count > 0
==>
begin
  pop(to_host);
end;

rule "host sees a bad CRC"
  to_host.count > 0
==>
begin
  pop(to_host);
  if host_state = HOST_UP then
    flag_error(host_rx);
  end;
end;

rule "host receives"
  to_host.count > 0
==>
var f: Flit;
begin
  f := to_host.flit[0];
  pop(to_host);

  if f.kind = INIT then
    host_reset(f);
  else
    if host_state = HOST_DOWN then
      error "host received a flit before any INIT";
    end;
    if host_state = HOST_WAIT & !host_init_due then
      host_state := HOST_UP;
    end;

    for p: Port do
      host_credit[p] := f.credit[p];
    end;
    take_ack(host_tx, f.ack);
    if f.nak then
      take_nak(host_tx);
    end;

    if f.kind = PAYLOAD then
      if receive(host_rx, f) then
        host_toggle := !host_toggle;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "receive buffer within its size"
  fill_sum() <= BUFFER;

invariant "port within its credit"
  forall p: Port do fill[p] <= limit[p] + held_back[p] end;

invariant "host credit not negative"
  forall p: Port do available(host_sent[p], host_credit[p]) <= LIMIT_MAX end;

liveness "both ends accept again (even)"
  bridge_toggle & (host_toggle | !BRIDGE_DATA);
liveness "both ends accept again (odd)"
  !bridge_toggle & !host_toggle;
