-- Alignment slot protocol

const
  NODES: 2;
  ORBIT: 3;
  WORDS: 2;
  LOCK_GOOD: 2;
  UNLOCK_BAD: 2;
  FAULTS: 3;
  QUIET: 16;

  -- The run script sets FLAW to select a broken rule: 1 learns before the
  -- first bunch-counter reset and keeps entries across it, 2 drops the core
  -- recheck of the words read, 3 never unlocks, 4 skips the writes in CONFIRM.
  FLAW: 0;

type
  node_t: 0..NODES-1;
  bcn_t: 0..ORBIT-1;
  orbit_t: 0..3;
  word_t: 0..WORDS-1;
  slot_t: 0..1;
  count_t: 0..4;
  quiet_t: 0..QUIET;
  budget_t: 0..FAULTS;
  crossing_t: 0..4*ORBIT-1;

  kind_t: enum { DATA, GARBAGE, STALE };

  -- Ghost label of a word: the true crossing and orbit it came from
  label_t: record
    kind: kind_t;
    bcn: bcn_t;
    orbit: orbit_t;
  end;

  tag_t: record
    bcn: bcn_t;
    orbit: orbit_t;
    good: boolean;
  end;

  slot_data_t: record
    words: array [word_t] of label_t;
    tag: tag_t;
  end;

  pending_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    label: label_t;
    tag_valid: boolean;
    tag: tag_t;
  end;

  rx_state_t: enum { HUNT, CONFIRM, LOCKED };

  receiver_t: record
    state: rx_state_t;
    offset: word_t;
    count: count_t;
    predicted: bcn_t;
    orbit: orbit_t;
    writing: boolean;
    slot: slot_t;
    first_ok: boolean;
    late: boolean;
    pending: pending_t;
    last_tag: tag_t;
    fresh: boolean;
    buffer: array [slot_t] of slot_data_t;
  end;

  node_state_t: record
    running: boolean;
    offset: word_t;
    corrupt: boolean;
    late_next: boolean;
    corrupt_next: boolean;
  end;

  entry_t: record
    valid: boolean;
    phase: node_t;
    offset: orbit_t;
  end;

  stage_t: record
    valid: boolean;
    bcn: bcn_t;
    orbit: orbit_t;
    has_carrier: boolean;
    carrier: node_t;
    slot: slot_t;
    rx_orbit: orbit_t;
    first: label_t;
  end;

var
  crossing: crossing_t;
  node: array [node_t] of node_state_t;
  rx: array [node_t] of receiver_t;

  core_bcn: bcn_t;
  core_orbit: orbit_t;
  core_count: node_t;
  core_bcn_valid: boolean;
  lock_sync: array [node_t] of boolean;
  entry: array [node_t] of entry_t;
  stage: stage_t;

  record_valid: boolean;
  record_good: boolean;
  budget: budget_t;
  quiet: quiet_t;

function true_bcn(c: crossing_t): bcn_t;
begin
  return c % ORBIT;
end;

function true_orbit(c: crossing_t): orbit_t;
begin
  return c / ORBIT;
end;

function earlier(c: crossing_t; d: 0..4*ORBIT-1): crossing_t;
begin
  return (c + 4*ORBIT - d) % (4*ORBIT);
end;

-- Slot of a frame: bit of the continuous crossing count above the node phase
function slot_of(bcn: bcn_t; orbit: orbit_t): slot_t;
begin
  return ((bcn + ORBIT*orbit) % (2*NODES)) / NODES;
end;

function data_label(c: crossing_t): label_t;
var l: label_t;
begin
  l.kind := DATA;
  l.bcn := true_bcn(c);
  l.orbit := true_orbit(c);
  return l;
end;

function garbage(): label_t;
var l: label_t;
begin
  l.kind := GARBAGE;
  undefine l.bcn;
  undefine l.orbit;
  return l;
end;

-- Keep the BCN of a word that ages out, because its CRC still passes
procedure age_label(var l: label_t; o: orbit_t);
begin
  if l.kind = DATA & l.orbit = o then
    l.kind := STALE;
    undefine l.orbit;
  end;
end;

procedure clear_entry(r: node_t);
begin
  entry[r].valid := false;
  undefine entry[r].phase;
  undefine entry[r].offset;
end;

procedure clear_pending(r: node_t);
begin
  rx[r].pending.valid := false;
  undefine rx[r].pending.slot;
  undefine rx[r].pending.word;
  undefine rx[r].pending.label;
  rx[r].pending.tag_valid := false;
  undefine rx[r].pending.tag;
end;

procedure reset_receiver(r: node_t);
begin
  rx[r].state := HUNT;
  rx[r].count := 0;
  undefine rx[r].predicted;
  rx[r].orbit := 0;
  rx[r].writing := false;
  undefine rx[r].slot;
  undefine rx[r].first_ok;
  rx[r].late := false;
  clear_pending(r);
  undefine rx[r].last_tag;
  rx[r].fresh := false;
end;

procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.bcn;
  undefine stage.orbit;
  stage.has_carrier := false;
  undefine stage.carrier;
  undefine stage.slot;
  undefine stage.rx_orbit;
  undefine stage.first;
end;

procedure fault();
begin
  budget := budget - 1;
  quiet := 0;
end;

-- Read one word, resolving a collision with a late write of the same word
function read_word(r: node_t; s: slot_t; w: word_t; choice: 0..2): label_t;
begin
  if rx[r].pending.valid & rx[r].pending.slot = s & rx[r].pending.word = w then
    if choice = 0 then
      return rx[r].buffer[s].words[w];
    elsif choice = 1 then
      return rx[r].pending.label;
    else
      return garbage();
    end;
  end;
  return rx[r].buffer[s].words[w];
end;

-- Receive one word in the node clock
procedure receive(r: node_t; var next_pending: pending_t);
var c: crossing_t;
    w: word_t;
    ok: boolean;
    label: label_t;
    tag: tag_t;
    checked: boolean;
    was: rx_state_t;
begin
  if (crossing + 4*ORBIT - 1 - r) % NODES = 0 then
    w := 0;
    c := earlier(crossing, 1);
  else
    w := 1;
    c := earlier(crossing, 2);
  end;

  -- Pick up the node's frame flags at the start of a frame
  if w = 0 then
    node[r].corrupt := node[r].corrupt_next;
    node[r].corrupt_next := false;
    rx[r].late := node[r].late_next;
    node[r].late_next := false;
  end;

  ok := node[r].offset = rx[r].offset & !node[r].corrupt;
  if ok then
    label := data_label(c);
  else
    label := garbage();
  end;

  if w = 0 then
    rx[r].first_ok := ok;
    rx[r].writing := rx[r].state != HUNT & !(FLAW = 4 & rx[r].state = CONFIRM);
    if rx[r].writing then
      rx[r].slot := slot_of(rx[r].predicted, rx[r].orbit);
    else
      undefine rx[r].slot;
    end;
  end;

  -- Write the word now, or one crossing later for a late frame
  if rx[r].writing then
    if rx[r].late then
      next_pending.valid := true;
      next_pending.slot := rx[r].slot;
      next_pending.word := w;
      next_pending.label := label;
    else
      rx[r].buffer[rx[r].slot].words[w] := label;
    end;
  end;

  if w = 1 then
    if isundefined(rx[r].first_ok) then
      ok := false;
    else
      ok := ok & rx[r].first_ok;
    end;
    was := rx[r].state;
    checked := ok;
    if ok & was != HUNT then
      checked := true_bcn(c) = rx[r].predicted;
    end;

    -- Write the tag after the last word
    if rx[r].writing then
      tag.bcn := rx[r].predicted;
      tag.orbit := rx[r].orbit;
      tag.good := checked & was = LOCKED;
      if rx[r].late then
        next_pending.tag_valid := true;
        next_pending.tag := tag;
      else
        rx[r].buffer[rx[r].slot].tag := tag;
      end;
      rx[r].last_tag := tag;
      rx[r].fresh := true;
    end;

    -- Step the lock state
    switch was
    case HUNT:
      if ok then
        rx[r].state := CONFIRM;
        rx[r].count := 1;
        rx[r].predicted := true_bcn(c);
      else
        rx[r].offset := (rx[r].offset + 1) % WORDS;
      end;
    case CONFIRM:
      if checked then
        rx[r].count := rx[r].count + 1;
        if rx[r].count = LOCK_GOOD then
          rx[r].state := LOCKED;
          rx[r].count := 0;
        end;
      else
        rx[r].state := HUNT;
        rx[r].count := 0;
        rx[r].offset := (rx[r].offset + 1) % WORDS;
      end;
    case LOCKED:
      if checked then
        rx[r].count := 0;
      elsif FLAW != 3 then
        rx[r].count := rx[r].count + 1;
        if rx[r].count = UNLOCK_BAD then
          rx[r].state := HUNT;
          rx[r].count := 0;
        end;
      end;
    end;

    -- Advance the prediction and the orbit count
    if rx[r].state = HUNT then
      undefine rx[r].predicted;
    else
      if rx[r].predicted + NODES >= ORBIT then
        rx[r].orbit := (rx[r].orbit + 1) % 4;
      end;
      rx[r].predicted := (rx[r].predicted + NODES) % ORBIT;
    end;

    rx[r].writing := false;
    undefine rx[r].slot;
    undefine rx[r].first_ok;
    rx[r].late := false;
    node[r].corrupt := false;
  end;
end;

-- Find the single learned receiver that carries a phase
function carrier_count(phase: node_t): 0..NODES;
var n: 0..NODES;
begin
  n := 0;
  for r: node_t do
    if entry[r].valid then
      if entry[r].phase = phase then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function carrier_of(phase: node_t): node_t;
begin
  for r: node_t do
    if entry[r].valid then
      if entry[r].phase = phase then
        return r;
      end;
    end;
  end;
  error "no carrier";
end;

-- Compare a word read with the frame the core expects
function is_frame(l: label_t; c: crossing_t): boolean;
begin
  if l.kind != DATA then
    return false;
  end;
  return l.bcn = true_bcn(c) & l.orbit = true_orbit(c);
end;

-- Recompute the CRC and check the BCN on the words as read
function recheck(first: label_t; second: label_t; bcn: bcn_t): boolean;
begin
  if first.kind = GARBAGE | second.kind = GARBAGE then
    return false;
  end;
  if first.bcn != second.bcn | first.bcn != bcn then
    return false;
  end;
  if first.kind = DATA & second.kind = DATA then
    return first.orbit = second.orbit;
  end;
  return true;
end;

function tag_matches(t: tag_t; bcn: bcn_t; rx_orbit: orbit_t): boolean;
begin
  return t.bcn = bcn & t.orbit = rx_orbit & t.good;
end;

-- One bunch crossing of the whole system
procedure step(choice_first: 0..2; choice_second: 0..2);
var next_pending: array [node_t] of pending_t;
    changed: boolean;
    first: label_t;
    second: label_t;
    a_bcn: bcn_t;
    a_orbit: orbit_t;
    phase: node_t;
    found: boolean;
    a_r: node_t;
    a_slot: slot_t;
    a_rx_orbit: orbit_t;
    r: node_t;
    good: boolean;
    truth: crossing_t;
begin
  -- Advance the machine and age words from four orbits ago
  crossing := (crossing + 1) % (4*ORBIT);
  if true_bcn(crossing) = 0 then
    for n: node_t do
      for sl: slot_t do
        for w: word_t do
          age_label(rx[n].buffer[sl].words[w], true_orbit(crossing));
        end;
      end;
      if rx[n].pending.valid then
        age_label(rx[n].pending.label, true_orbit(crossing));
      end;
    end;
    if stage.valid & stage.has_carrier then
      age_label(stage.first, true_orbit(crossing));
    end;
  end;

  -- Advance the core counters and apply the bunch-counter reset
  core_count := (core_count + 1) % NODES;
  if core_bcn = ORBIT - 1 then
    core_orbit := (core_orbit + 1) % 4;
  end;
  core_bcn := (core_bcn + 1) % ORBIT;
  if true_bcn(crossing) = 0 then
    changed := !core_bcn_valid | core_bcn != 0;
    if changed & FLAW != 1 then
      for n: node_t do
        clear_entry(n);
      end;
    end;
    core_bcn := 0;
    core_bcn_valid := true;
  end;

  -- Receive one word in every running node clock
  for n: node_t do
    rx[n].fresh := false;
    next_pending[n].valid := false;
    next_pending[n].tag_valid := false;
    undefine next_pending[n].slot;
    undefine next_pending[n].word;
    undefine next_pending[n].label;
    undefine next_pending[n].tag;
    if node[n].running then
      receive(n, next_pending[n]);
    end;
  end;

  -- Read the first word of crossing t-2
  a_bcn := (core_bcn + ORBIT - 2) % ORBIT;
  if core_bcn < 2 then
    a_orbit := (core_orbit + 3) % 4;
  else
    a_orbit := core_orbit;
  end;
  phase := (core_count + 2*NODES - 2) % NODES;
  found := carrier_count(phase) = 1 & (core_bcn_valid | FLAW = 1);
  if found then
    a_r := carrier_of(phase);
    a_rx_orbit := (a_orbit + 4 - entry[a_r].offset) % 4;
    a_slot := slot_of(a_bcn, a_rx_orbit);
    first := read_word(a_r, a_slot, 0, choice_first);
  end;

  -- Read the second word of crossing t-3
  if stage.valid & stage.has_carrier then
    second := read_word(stage.carrier, stage.slot, 1, choice_second);
  end;

  -- Complete the writes of late frames
  for n: node_t do
    if rx[n].pending.valid then
      rx[n].buffer[rx[n].pending.slot].words[rx[n].pending.word] := rx[n].pending.label;
    end;
    if rx[n].pending.tag_valid then
      rx[n].buffer[rx[n].pending.slot].tag := rx[n].pending.tag;
    end;
    rx[n].pending := next_pending[n];
  end;

  -- Read the tag of crossing t-3 and emit its record
  record_valid := stage.valid;
  good := false;
  if stage.valid & stage.has_carrier then
    r := stage.carrier;
    if core_bcn_valid & entry[r].valid & lock_sync[r] then
      good := tag_matches(rx[r].buffer[stage.slot].tag, stage.bcn, stage.rx_orbit);
      if FLAW != 2 then
        good := good & recheck(stage.first, second, stage.bcn);
      end;
    end;
  end;
  record_good := good;

  if good then
    truth := earlier(crossing, 3);
    assert is_frame(stage.first, truth) & is_frame(second, truth)
      "good record carries data of another crossing or orbit";
  end;

  -- Move crossing t-2 into the second stage
  stage.valid := true;
  stage.bcn := a_bcn;
  stage.orbit := a_orbit;
  stage.has_carrier := found;
  if found then
    stage.carrier := a_r;
    stage.slot := a_slot;
    stage.rx_orbit := a_rx_orbit;
    stage.first := first;
  else
    undefine stage.carrier;
    undefine stage.slot;
    undefine stage.rx_orbit;
    undefine stage.first;
  end;
end;
-- Learn or clear the carrier entries from the synchronized lock flags
procedure learn();
var x: bcn_t;
    d: bcn_t;
    x_orbit: orbit_t;
begin
  for r: node_t do
    if !lock_sync[r] then
      clear_entry(r);
    elsif !entry[r].valid & rx[r].fresh & (core_bcn_valid | FLAW = 1) then
      x := rx[r].last_tag.bcn;
      d := (core_bcn + ORBIT - x) % ORBIT;
      if x > core_bcn then
        x_orbit := (core_orbit + 3) % 4;
      else
        x_orbit := core_orbit;
      end;
      entry[r].valid := true;
      entry[r].phase := (core_count + NODES*ORBIT - d) % NODES;
      entry[r].offset := (x_orbit + 4 - rx[r].last_tag.orbit) % 4;
    end;
    lock_sync[r] := rx[r].state = LOCKED;
  end;
end;

function late_pending(w: word_t): boolean;
begin
  for n: node_t do
    if rx[n].pending.valid then
      if rx[n].pending.word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_running(): boolean;
begin
  for n: node_t do
    if !node[n].running then
      return false;
    end;
  end;
  return true;
end;

startstate "power-up"
begin
  crossing := 0;
  for n: node_t do
    node[n].running := true;
    node[n].offset := 0;
    node[n].corrupt := false;
    node[n].late_next := false;
    node[n].corrupt_next := false;
    reset_receiver(n);
    rx[n].offset := 0;
    for s: slot_t do
      for w: word_t do
        rx[n].buffer[s].words[w].kind := GARBAGE;
        undefine rx[n].buffer[s].words[w].bcn;
        undefine rx[n].buffer[s].words[w].orbit;
      end;
      rx[n].buffer[s].tag.bcn := 0;
      rx[n].buffer[s].tag.orbit := 0;
      rx[n].buffer[s].tag.good := false;
    end;
    lock_sync[n] := false;
    clear_entry(n);
  end;
  core_bcn := 1;
  core_orbit := 0;
  core_count := 0;
  core_bcn_valid := false;
  clear_stage();
  record_valid := false;
  record_good := false;
  budget := FAULTS;
  quiet := 0;
end;

ruleset choice_first: 0..2; choice_second: 0..2 do
  rule "crossing"
    (choice_first = 0 | late_pending(0)) & (choice_second = 0 | late_pending(1))
  ==>
  begin
    step(choice_first, choice_second);
    learn();

    -- Count quiet crossings and demand recovery after them
    if all_running() & quiet < QUIET then
      quiet := quiet + 1;
    end;
    if quiet = QUIET then
      for n: node_t do
        assert rx[n].state = LOCKED "receiver did not lock again after the last fault";
      end;
      assert record_valid & record_good "records did not recover after the last fault";
    end;
  end;
end;

ruleset b: bcn_t do
  rule "core reset"
    budget > 0
  ==>
  begin
    fault();
    core_bcn := b;
    core_orbit := 0;
    core_count := 0;
    core_bcn_valid := false;
    for n: node_t do
      lock_sync[n] := false;
      clear_entry(n);
    end;
    clear_stage();
    record_valid := false;
    record_good := false;
  end;
end;

ruleset n: node_t do
  rule "node clock stops"
    budget > 0 & node[n].running
  ==>
  begin
    fault();
    node[n].running := false;
    node[n].corrupt := false;
    node[n].late_next := false;
    node[n].corrupt_next := false;
    reset_receiver(n);
  end;

  rule "node clock returns"
    !node[n].running
  ==>
  begin
    quiet := 0;
    node[n].running := true;
  end;

  rule "node restarts at another word boundary"
    budget > 0 & node[n].running
  ==>
  begin
    fault();
    node[n].offset := (node[n].offset + 1) % WORDS;
  end;

  rule "node sends a corrupted frame"
    budget > 0 & node[n].running & !node[n].corrupt_next
  ==>
  begin
    fault();
    node[n].corrupt_next := true;
  end;

  rule "node frame arrives late"
    budget > 0 & node[n].running & !node[n].late_next
  ==>
  begin
    fault();
    node[n].late_next := true;
  end;
end;
