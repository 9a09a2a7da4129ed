-- Spy ring messages: core spy writer, spy FIFO, ring writer and host freeze and readout.

const
  SLOTS: 2;        -- records in the ring
  DEPTH: 2;        -- spy FIFO entries
  RECORDS: 3;      -- spied events in one run
  MAXLEN: 2;       -- data words in one record
  RESETS: 2;       -- core resets in one run
  FAULT: 0;        -- planted fault, 0 for the design as specified

type
  record_id: 0..RECORDS;
  word_index: 0..MAXLEN;
  word_count: 1..MAXLEN;
  slot_index: 0..SLOTS-1;
  slot_count: 0..SLOTS;

  message_kind: enum { MSG_START, MSG_DATA, MSG_FINISH };
  message: record
    kind: message_kind;
    id: record_id;
    index: word_index;
    length: word_count;   -- checking only, the spied length of the record
    lost: boolean;        -- finish only, the record lost words
    kept: word_index;     -- finish only, the words kept
  end;

  core_state: enum { CORE_IDLE, CORE_RECORD, CORE_RESET };
  writer_state: enum { WRITER_IDLE, WRITER_OPEN, WRITER_DROP, WRITER_HALTED };
  slot_state: enum { SLOT_EMPTY, SLOT_OPEN, SLOT_COMPLETE, SLOT_LOST, SLOT_TRUNCATED };
  host_state: enum { HOST_LIVE, HOST_FREEZING, HOST_FROZEN };

  ring_slot: record
    state: slot_state;
    id: record_id;
    words: word_index;
    length: word_count;
    count: word_index;    -- header count of a record that lost words
  end;

var
  -- CORE DOMAIN
  core: core_state;
  core_id: record_id;
  core_index: word_index;
  core_length: word_count;
  core_lost: boolean;
  reference_ok: boolean;
  losses: 0..1;
  resets: 0..RESETS;

  -- SPY FIFO
  fifo: array [0..DEPTH-1] of message;
  fifo_count: 0..DEPTH;

  -- RING WRITER
  reset_seen: boolean;     -- core reset not yet handled by the writer
  held: message;           -- entry popped from the FIFO, not yet handled
  held_valid: boolean;
  busy: boolean;           -- writer waits for the SDRAM controller
  writer: writer_state;
  writer_slot: slot_index;
  ring: array [slot_index] of ring_slot;
  head: slot_index;
  stored: slot_count;
  freeze_request: boolean;
  frozen: boolean;

  -- HOST READOUT
  cancels: boolean;        -- host may release a freeze that is still pending
  host: host_state;
  read_next: slot_index;
  read_left: slot_count;
  last_read: record_id;

-- FIFO

procedure push(kind: message_kind; id: record_id; index: word_index; length: word_count;
               lost: boolean);
begin
  assert fifo_count < DEPTH "push into a full spy FIFO";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].id := id;
  fifo[fifo_count].length := length;
  if kind = MSG_DATA then
    fifo[fifo_count].index := index;
  end;
  if kind = MSG_FINISH then
    fifo[fifo_count].lost := lost;
    fifo[fifo_count].kept := index;
  end;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure clear_fifo();
begin
  fifo_count := 0;
  undefine fifo;
end;

-- RING

function oldest(): slot_index;
begin
  return (head + SLOTS - stored) % SLOTS;
end;

procedure take_freeze();
begin
  frozen := true;
  read_left := stored;
  read_next := oldest();
  undefine last_read;
end;

procedure open_slot(id: record_id; length: word_count);
begin
  assert !frozen "frozen ring written";
  if stored = SLOTS then
    stored := stored - 1;
  end;
  ring[head].state := SLOT_OPEN;
  ring[head].id := id;
  ring[head].words := 0;
  ring[head].length := length;
  undefine ring[head].count;
  writer_slot := head;
  head := (head + 1) % SLOTS;
  stored := stored + 1;
  writer := WRITER_OPEN;
end;

-- With cancels off, a freeze that can never complete is a liveness failure,
-- so both settings are explored.
ruleset cancel: boolean do
startstate "power up"
begin
  cancels := cancel;
  core := CORE_IDLE;
  core_id := 0;
  undefine core_index;
  undefine core_length;
  undefine core_lost;
  reference_ok := true;
  losses := 0;
  resets := 0;
  clear_fifo();
  reset_seen := false;
  undefine held;
  held_valid := false;
  busy := false;
  writer := WRITER_IDLE;
  undefine writer_slot;
  for s: slot_index do
    ring[s].state := SLOT_EMPTY;
    undefine ring[s].id;
    undefine ring[s].words;
    undefine ring[s].length;
    undefine ring[s].count;
  end;
  head := 0;
  stored := 0;
  freeze_request := false;
  frozen := false;
  host := HOST_LIVE;
  undefine read_next;
  undefine read_left;
  undefine last_read;
end;
end;

-- CORE SPY WRITER

ruleset length: word_count do
  rule "spied event opens a record"
    reference_ok & core = CORE_IDLE & core_id < RECORDS & fifo_count < DEPTH
  ==>
  begin
    push(MSG_START, core_id, 0, length, false);
    core := CORE_RECORD;
    core_index := 0;
    core_length := length;
    core_lost := false;
  end;
end;

rule "record word"
  reference_ok & core = CORE_RECORD & !core_lost & core_index < core_length
  & fifo_count < DEPTH
==>
begin
  push(MSG_DATA, core_id, core_index, core_length, false);
  core_index := core_index + 1;
end;

-- Open and close entries wait for room in the FIFO, a data word that finds it
-- full is lost. The source then keeps no later word of the record.
rule "record word lost"
  reference_ok & core = CORE_RECORD & !core_lost & core_index < core_length
  & fifo_count = DEPTH
==>
begin
  core_lost := true;
end;

rule "record finish"
  reference_ok & core = CORE_RECORD & (core_index = core_length | core_lost)
  & fifo_count < DEPTH
==>
begin
  push(MSG_FINISH, core_id, core_index, core_length, core_lost);
  core_id := core_id + 1;
  core := CORE_IDLE;
  undefine core_index;
  undefine core_length;
  undefine core_lost;
end;

-- REFERENCE AND CORE RESET

rule "reference lost"
  reference_ok & losses < 1
==>
begin
  reference_ok := false;
  losses := losses + 1;
end;

-- Supervision resets the core from the system domain, always after a
-- reference loss and otherwise up to RESETS times. The reference does not
-- come back, so a freeze that needs the core clock shows up as a deadlock.
rule "core reset"
  core != CORE_RESET & (resets < RESETS | !reference_ok)
==>
var stale: message;
begin
  if core = CORE_RECORD then
    core_id := core_id + 1;
  end;
  core := CORE_RESET;
  undefine core_index;
  undefine core_length;
  undefine core_lost;
  if resets < RESETS then
    resets := resets + 1;
  end;
  if FAULT = 1 & fifo_count > 0 then
    -- read side kept: one word of the old record stays behind
    stale := fifo[fifo_count - 1];
    clear_fifo();
    fifo[0] := stale;
    fifo_count := 1;
  else
    clear_fifo();
  end;
  held_valid := false;
  undefine held;
  reset_seen := true;
end;

-- The core does not wait for the ring writer, so a new record can enter the
-- FIFO while the cut one is still being closed.
rule "core leaves reset"
  core = CORE_RESET & reference_ok
==>
begin
  core := CORE_IDLE;
  if FAULT = 5 then
    -- the writer sees only the reset level and misses a reset that ended while it was busy
    reset_seen := false;
  end;
end;

-- RING WRITER

rule "ring writer pops a FIFO word"
  fifo_count > 0 & !held_valid & !reset_seen & writer != WRITER_HALTED
==>
begin
  held := fifo[0];
  held_valid := true;
  pop();
end;

-- Burst writes, claims, directory chunks and headers all wait here. The writer
-- can hold one popped entry meanwhile.
rule "SDRAM controller takes the writer's bursts"
  busy
==>
begin
  busy := false;
end;

rule "ring writer handles the core reset"
  reset_seen & !busy & writer != WRITER_HALTED
==>
begin
  if writer = WRITER_OPEN & FAULT = 2 then
    reset_seen := false;
  else
    if writer = WRITER_OPEN then
      assert !frozen "frozen ring written";
      ring[writer_slot].state := SLOT_TRUNCATED;
      undefine writer_slot;
      busy := true;
    end;
    writer := WRITER_HALTED;
  end;
end;

rule "ring writer leaves the halt"
  writer = WRITER_HALTED & !busy & core != CORE_RESET
==>
begin
  writer := WRITER_IDLE;
  reset_seen := false;
end;

rule "ring writer takes the popped word"
  held_valid & !busy & !reset_seen & writer != WRITER_HALTED
==>
var word: message;
begin
  word := held;
  held_valid := false;
  undefine held;

  if word.kind = MSG_START then
    if writer != WRITER_IDLE then
      error "record start inside a record";
    end;
    if freeze_request then
      if !frozen then
        take_freeze();
      end;
      writer := WRITER_DROP;
    else
      open_slot(word.id, word.length);
      busy := true;
    end;

  elsif word.kind = MSG_DATA then
    if writer = WRITER_IDLE then
      error "data word outside a record";
    elsif writer = WRITER_OPEN then
      assert !frozen "frozen ring written";
      assert ring[writer_slot].id = word.id & ring[writer_slot].words = word.index
        "data word out of place";
      ring[writer_slot].words := ring[writer_slot].words + 1;
      busy := true;
    end;

  else
    if writer = WRITER_IDLE then
      error "record finish outside a record";
    elsif writer = WRITER_OPEN then
      assert !frozen "frozen ring written";
      assert ring[writer_slot].id = word.id "finish of another record";
      assert ring[writer_slot].words = word.kept "count differs from the words kept";
      if word.lost then
        ring[writer_slot].state := SLOT_LOST;
        ring[writer_slot].count := word.kept;
      else
        ring[writer_slot].state := SLOT_COMPLETE;
      end;
      undefine writer_slot;
      busy := true;
    end;
    writer := WRITER_IDLE;
  end;
end;

-- The freeze never waits for a START. Between records it takes effect once
-- the writes already issued have been taken.
rule "freeze takes effect between records"
  freeze_request & !frozen & ((writer != WRITER_OPEN & !busy) | FAULT = 3)
==>
begin
  take_freeze();
end;

-- HOST

rule "host freezes the ring"
  host = HOST_LIVE
==>
begin
  freeze_request := true;
  host := HOST_FREEZING;
end;

rule "host sees the ring frozen"
  host = HOST_FREEZING & frozen
==>
begin
  host := HOST_FROZEN;
end;

rule "host reads the oldest unread record"
  host = HOST_FROZEN & read_left > 0
==>
begin
  assert ring[read_next].state = SLOT_COMPLETE | ring[read_next].state = SLOT_LOST
    | ring[read_next].state = SLOT_TRUNCATED
    "record read while being written";
  if ring[read_next].state = SLOT_COMPLETE then
    assert ring[read_next].words = ring[read_next].length "complete record is short";
  elsif ring[read_next].state = SLOT_LOST then
    assert ring[read_next].words = ring[read_next].count
      & ring[read_next].count < ring[read_next].length
      "words lost record disagrees with its count";
  end;
  if !isundefined(last_read) then
    assert ring[read_next].id > last_read "records read out of order";
  end;
  last_read := ring[read_next].id;
  read_next := (read_next + 1) % SLOTS;
  read_left := read_left - 1;
end;

rule "host releases the ring"
  host = HOST_FROZEN | (host = HOST_FREEZING & cancels)
==>
begin
  freeze_request := false;
  frozen := false;
  host := HOST_LIVE;
  undefine read_next;
  undefine read_left;
  undefine last_read;
  if FAULT = 4 & writer = WRITER_DROP then
    -- resumes in the middle of a dropped record
    writer := WRITER_IDLE;
  end;
end;

-- PROPERTIES

invariant "frozen only on request"
  frozen -> freeze_request;

invariant "no open record while frozen"
  frozen -> writer != WRITER_OPEN;

invariant "no ring write pending while frozen"
  frozen -> !busy;

invariant "at most one open slot"
  forall s: slot_index do
    ring[s].state = SLOT_OPEN -> (writer = WRITER_OPEN & writer_slot = s)
  end;

liveness "freeze completes"
  !freeze_request | frozen;
