-- Register request protocol

const
  NUMBERS: 4;
  HALF: 2;
  LIFE: 2;
  CAPACITY: 4;
  REQUESTS: 3;
  RESTARTS: 1;
  LOSSES: 1;
  DUPLICATES: 1;
  UNIT_RESETS: 1;

  -- The run script sets FLAW to 1 to select the first rule set, in which
  -- any session between the current and the last issued one is accepted by
  -- serial arithmetic and an OPEN can issue the current session again.
  FLAW: 0;

type
  number_t: 0..NUMBERS-1;
  id_t: 0..REQUESTS;
  incarnation_t: 0..RESTARTS;
  age_t: 0..LIFE;
  slot_t: 0..CAPACITY-1;

  kind_t: enum { OPEN, REQUEST, OPEN_REPLY, RESPONSE, REJECT_OLD, REJECT_STALE };
  status_t: enum { OK, UNIT_IN_RESET };

  datagram_t: record
    kind: kind_t;
    session: number_t;
    seq: number_t;
    id: id_t;
    incarnation: incarnation_t;
    status: status_t;
    seq_age: age_t;
    open_age: age_t;
  end;

  channel_t: record
    count: 0..CAPACITY;
    entry: array [slot_t] of datagram_t;
  end;

  host_phase_t: enum { NEED_OPEN, OPENING, READY, WAITING, DONE };

var
  to_board: channel_t;
  to_host: channel_t;

  host_phase: host_phase_t;
  host_incarnation: incarnation_t;
  host_session: number_t;
  host_seq: number_t;
  host_started: boolean;
  host_nonce: number_t;
  host_op: id_t;
  host_next: 0..REQUESTS+1;
  host_retries: 0..LOSSES;

  issued: number_t;
  current_valid: boolean;
  current: number_t;
  last_seq: number_t;
  cache: datagram_t;
  unit_reset: boolean;

  register: id_t;
  executed: array [id_t] of boolean;
  newest_incarnation: incarnation_t;

  losses: 0..LOSSES;
  duplicates: 0..DUPLICATES;
  restarts: 0..RESTARTS;
  unit_resets: 0..UNIT_RESETS;

-- Serial-number comparison over NUMBERS values
function newer(a: number_t; b: number_t): boolean;
var d: number_t;
begin
  d := (a + NUMBERS - b) % NUMBERS;
  return d >= 1 & d <= HALF - 1;
end;

function key(d: datagram_t): 0..100000;
var k: 0..100000;
begin
  k := d.seq_age * (LIFE+1) + d.open_age;
  k := k * NUMBERS;
  if !isundefined(d.session) then k := k + d.session; end;
  k := k * NUMBERS;
  if !isundefined(d.seq) then k := k + d.seq; end;
  k := k * (REQUESTS+1);
  if !isundefined(d.id) then k := k + d.id; end;
  k := k * (RESTARTS+1);
  if !isundefined(d.incarnation) then k := k + d.incarnation; end;
  k := k * 2;
  if !isundefined(d.status) then
    if d.status = UNIT_IN_RESET then k := k + 1; end;
  end;
  k := k * 6;
  switch d.kind
  case OPEN: k := k + 0;
  case REQUEST: k := k + 1;
  case OPEN_REPLY: k := k + 2;
  case RESPONSE: k := k + 3;
  case REJECT_OLD: k := k + 4;
  case REJECT_STALE: k := k + 5;
  end;
  return k;
end;

-- Sort a channel so that equal multisets give one state
procedure normalize(var c: channel_t);
var t: datagram_t;
begin
  for i: slot_t do
    for j: slot_t do
      if j + 1 < c.count then
        if key(c.entry[j]) > key(c.entry[j+1]) then
          t := c.entry[j];
          c.entry[j] := c.entry[j+1];
          c.entry[j+1] := t;
        end;
      end;
    end;
  end;
end;

procedure remove(var c: channel_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < c.count then
      c.entry[j] := c.entry[j+1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.entry[c.count];
  normalize(c);
end;

procedure send(var c: channel_t; d: datagram_t);
begin
  assert c.count < CAPACITY "channel capacity exceeded";
  c.entry[c.count] := d;
  c.count := c.count + 1;
  normalize(c);
end;

-- Start a reply with the age of its request, because the lifetime covers both
procedure reply_age(var r: datagram_t; d: datagram_t);
begin
  r.seq_age := d.seq_age;
  r.open_age := d.open_age;
  r.incarnation := d.incarnation;
end;

function blank(k: kind_t): datagram_t;
var d: datagram_t;
begin
  undefine d;
  d.kind := k;
  d.seq_age := 0;
  d.open_age := 0;
  return d;
end;

-- Age every datagram in flight and drop those past the lifetime
procedure age_channel(var c: channel_t; new_seq: boolean);
var i: 0..CAPACITY;
begin
  i := 0;
  while i < c.count do
    if (new_seq & c.entry[i].seq_age = LIFE) | (!new_seq & c.entry[i].open_age = LIFE) then
      remove(c, i);
    else
      if new_seq then
        c.entry[i].seq_age := c.entry[i].seq_age + 1;
      else
        c.entry[i].open_age := c.entry[i].open_age + 1;
      end;
      i := i + 1;
    end;
  end;
  normalize(c);
end;

procedure age_all(new_seq: boolean);
begin
  age_channel(to_board, new_seq);
  age_channel(to_host, new_seq);
end;

-- Execute one request and build its response
procedure execute(d: datagram_t);
var r: datagram_t;
begin
  r := blank(RESPONSE);
  r.session := d.session;
  r.seq := d.seq;
  r.id := d.id;
  reply_age(r, d);
  if unit_reset then
    r.status := UNIT_IN_RESET;
  else
    assert !executed[d.id] "request executed twice";
    assert d.incarnation >= newest_incarnation "request of an earlier host executed after a later one";
    assert d.id > register "older request overwrote a newer write";
    executed[d.id] := true;
    register := d.id;
    newest_incarnation := d.incarnation;
    r.status := OK;
  end;
  current_valid := true;
  current := d.session;
  last_seq := d.seq;
  cache := r;
  send(to_host, r);
end;

procedure reject(d: datagram_t; k: kind_t);
var r: datagram_t;
begin
  r := blank(k);
  r.session := d.session;
  r.seq := d.seq;
  reply_age(r, d);
  send(to_host, r);
end;

-- Board action table
procedure board_receive(d: datagram_t);
var r: datagram_t;
begin
  switch d.kind
  case OPEN:
    issued := (issued + 1) % NUMBERS;
    if FLAW != 1 & current_valid & issued = current then
      issued := (issued + 1) % NUMBERS;
    end;
    age_all(false);
    r := blank(OPEN_REPLY);
    r.session := issued;
    r.seq := d.seq;
    reply_age(r, d);
    send(to_host, r);

  case REQUEST:
    if current_valid & d.session = current then
      if d.seq = last_seq then
        r := cache;
        reply_age(r, d);
        send(to_host, r);
      elsif newer(d.seq, last_seq) then
        execute(d);
      else
        reject(d, REJECT_OLD);
      end;
    elsif FLAW != 1 & d.session = issued then
      execute(d);
    elsif FLAW = 1 & d.session = issued & !current_valid then
      execute(d);
    elsif FLAW = 1 & current_valid & newer(d.session, current) & !newer(d.session, issued) then
      execute(d);
    else
      reject(d, REJECT_STALE);
    end;

  else
    error "board received a reply";
  end;
end;

procedure host_send_request();
var d: datagram_t;
begin
  d := blank(REQUEST);
  d.session := host_session;
  d.seq := host_seq;
  d.id := host_op;
  d.incarnation := host_incarnation;
  send(to_board, d);
end;

procedure host_new_request();
begin
  if host_started then
    host_seq := (host_seq + 1) % NUMBERS;
  else
    host_seq := 0;
    host_started := true;
  end;
  age_all(true);
  host_send_request();
  host_retries := 0;
  host_phase := WAITING;
end;

procedure host_open();
var d: datagram_t;
begin
  host_nonce := (host_nonce + 1) % NUMBERS;
  d := blank(OPEN);
  d.seq := host_nonce;
  d.incarnation := host_incarnation;
  send(to_board, d);
  host_phase := OPENING;
end;

function matches(d: datagram_t): boolean;
begin
  return d.session = host_session & d.seq = host_seq;
end;

-- Host reaction to one reply
procedure host_receive(d: datagram_t);
begin
  switch d.kind
  case OPEN_REPLY:
    -- Accept only this start's OPEN, as a nonce taken from a clock would
    if host_phase = OPENING & d.seq = host_nonce & d.incarnation = host_incarnation then
      host_session := d.session;
      host_retries := 0;
      host_phase := READY;
    end;
  case RESPONSE:
    if host_phase = WAITING then
      if matches(d) then
        assert d.id = host_op "host received the response of another request";
        if d.status = OK then
          undefine host_op;
          if host_next > REQUESTS then
            host_phase := DONE;
          else
            host_op := host_next;
            host_next := host_next + 1;
            host_phase := READY;
          end;
        else
          host_phase := READY;
        end;
      end;
    end;
  case REJECT_STALE:
    if host_phase = WAITING then
      if matches(d) then
        undefine host_session;
        host_open();
      end;
    end;
  case REJECT_OLD:
    if host_phase = WAITING then
      assert !matches(d) "host request rejected as old";
    end;
  else
    error "host received a request";
  end;
end;

-- A reply or request for the outstanding exchange is still in flight
function in_flight(): boolean;
begin
  for i: slot_t do
    if i < to_board.count then
      if host_phase = OPENING & to_board.entry[i].kind = OPEN then
        if to_board.entry[i].seq = host_nonce & to_board.entry[i].incarnation = host_incarnation then
          return true;
        end;
      end;
      if host_phase = WAITING & to_board.entry[i].kind = REQUEST then
        if matches(to_board.entry[i]) then return true; end;
      end;
    end;
    if i < to_host.count then
      if host_phase = OPENING & to_host.entry[i].kind = OPEN_REPLY then
        if to_host.entry[i].seq = host_nonce & to_host.entry[i].incarnation = host_incarnation then
          return true;
        end;
      end;
      if host_phase = WAITING & to_host.entry[i].kind != OPEN_REPLY then
        if matches(to_host.entry[i]) then return true; end;
      end;
    end;
  end;
  return false;
end;

startstate "power-up"
begin
  to_board.count := 0;
  to_host.count := 0;
  for i: slot_t do
    undefine to_board.entry[i];
    undefine to_host.entry[i];
  end;
  host_phase := NEED_OPEN;
  host_incarnation := 0;
  undefine host_session;
  undefine host_seq;
  host_started := false;
  host_nonce := 0;
  host_op := 1;
  host_next := 2;
  host_retries := 0;
  issued := 0;
  current_valid := false;
  undefine current;
  undefine last_seq;
  undefine cache;
  unit_reset := false;
  register := 0;
  for i: id_t do
    executed[i] := false;
  end;
  newest_incarnation := 0;
  losses := LOSSES;
  duplicates := DUPLICATES;
  restarts := RESTARTS;
  unit_resets := UNIT_RESETS;
end;

rule "host opens a session"
  host_phase = NEED_OPEN
==>
begin
  host_open();
end;

rule "host sends a request"
  host_phase = READY
==>
begin
  host_new_request();
end;

rule "host times out and retries"
  (host_phase = OPENING | host_phase = WAITING) & !in_flight()
==>
begin
  assert host_retries < LOSSES "host retried more often than datagrams were lost";
  host_retries := host_retries + 1;
  if host_phase = OPENING then
    host_open();
  else
    host_send_request();
  end;
end;

rule "host restarts"
  restarts > 0 & host_phase != DONE
==>
begin
  restarts := restarts - 1;
  host_incarnation := host_incarnation + 1;
  undefine host_session;
  undefine host_seq;
  host_started := false;
  host_nonce := 0;
  host_retries := 0;
  if host_next > REQUESTS then
    undefine host_op;
    host_phase := DONE;
  else
    host_op := host_next;
    host_next := host_next + 1;
    host_phase := NEED_OPEN;
  end;
end;

rule "unit enters reset"
  unit_resets > 0 & !unit_reset
==>
begin
  unit_resets := unit_resets - 1;
  unit_reset := true;
end;

rule "unit leaves reset"
  unit_reset
==>
begin
  unit_reset := false;
end;

ruleset i: slot_t do
  rule "board receives a datagram"
    i < to_board.count
  ==>
  var d: datagram_t;
  begin
    d := to_board.entry[i];
    remove(to_board, i);
    board_receive(d);
  end;

  rule "host receives a datagram"
    i < to_host.count
  ==>
  var d: datagram_t;
  begin
    d := to_host.entry[i];
    remove(to_host, i);
    host_receive(d);
  end;

  rule "network loses a request"
    losses > 0 & i < to_board.count
  ==>
  begin
    losses := losses - 1;
    remove(to_board, i);
  end;

  rule "network loses a reply"
    losses > 0 & i < to_host.count
  ==>
  begin
    losses := losses - 1;
    remove(to_host, i);
  end;

  rule "network duplicates a request"
    duplicates > 0 & i < to_board.count & to_board.count < CAPACITY
  ==>
  begin
    duplicates := duplicates - 1;
    to_board.entry[to_board.count] := to_board.entry[i];
    to_board.count := to_board.count + 1;
    normalize(to_board);
  end;

  rule "network duplicates a reply"
    duplicates > 0 & i < to_host.count & to_host.count < CAPACITY
  ==>
  begin
    duplicates := duplicates - 1;
    to_host.entry[to_host.count] := to_host.entry[i];
    to_host.count := to_host.count + 1;
    normalize(to_host);
  end;
end;

rule "host finished"
  host_phase = DONE & to_board.count = 0 & to_host.count = 0
==>
begin
end;

liveness "host finishes" host_phase = DONE;
