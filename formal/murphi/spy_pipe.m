-- Spy ring writer pipeline, one rule per system clock cycle.

const
  SLOTS: 2;        -- records in the ring
  RECORDS: 3;      -- spied events in one run
  MAXLEN: 2;       -- data words in one record
  RESETS: 1;       -- core resets in one run
  FAULT: 0;        -- planted fault, 0 for the design as specified

type
  record_id: 0..RECORDS;
  word_index: 0..MAXLEN;
  word_count: 1..MAXLEN;
  slot_index: 0..SLOTS-1;
  slot_count: 0..SLOTS;

  word_kind: enum { WORD_START, WORD_DATA, WORD_FINISH };
  fifo_word: record
    valid: boolean;
    kind: word_kind;
    index: word_index;
  end;

  token_kind: enum { TOKEN_OPEN, TOKEN_DATA, TOKEN_CLOSE, TOKEN_CUT };
  token: record
    valid: boolean;
    kind: token_kind;
    slot: slot_index;
    index: word_index;
  end;

  source_state: enum { SOURCE_IDLE, SOURCE_RECORD, SOURCE_RESET };
  writer_state: enum { WRITER_IDLE, WRITER_OPEN, WRITER_DROP, WRITER_HALTED };
  slot_state: enum { SLOT_EMPTY, SLOT_OPEN, SLOT_COMPLETE, SLOT_TRUNCATED };
  host_command: enum { HOST_NONE, HOST_FREEZE, HOST_RELEASE, HOST_READ };

  ring_slot: record
    state: slot_state;
    words: word_index;
    closed_words: word_index;   -- length field of the closing header
  end;

var
  -- CORE SIDE AND SPY FIFO
  source: source_state;
  source_index: word_index;
  source_length: word_count;
  source_records: record_id;
  reference_ok: boolean;
  resets: 0..RESETS;
  fifo: fifo_word;

  -- DECIDE STAGE
  held: fifo_word;             -- entry popped from the FIFO, not yet decided
  reset_seen: boolean;         -- core reset not yet handled by the writer
  writer: writer_state;
  writer_slot: slot_index;
  writer_words: word_index;
  head: slot_index;
  stored: slot_count;

  -- SDRAM CONTROLLER
  queued: token;               -- command queue entry
  bursting: token;             -- write burst on the SDRAM bus

  -- RING IN SDRAM
  ring: array [slot_index] of ring_slot;

  -- FREEZE AND READOUT
  cancels: boolean;            -- host may release a freeze that is still pending
  freeze_request: boolean;
  freeze_point: boolean;
  frozen: boolean;             -- status bit that allows readout
  read_next: slot_index;
  read_left: slot_count;

procedure clear_token(var t: token);
begin
  t.valid := false;
  undefine t.kind;
  undefine t.slot;
  undefine t.index;
end;

procedure issue(kind: token_kind; slot: slot_index; index: word_index);
begin
  queued.valid := true;
  queued.kind := kind;
  queued.slot := slot;
  if kind = TOKEN_DATA | kind = TOKEN_CLOSE then
    queued.index := index;
  end;
end;

procedure clear_word(var w: fifo_word);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.index;
end;

procedure land(t: token);
begin
  assert !frozen "frozen ring written";
  if t.kind = TOKEN_OPEN then
    ring[t.slot].state := SLOT_OPEN;
    ring[t.slot].words := 0;
    undefine ring[t.slot].closed_words;
  elsif t.kind = TOKEN_DATA then
    assert ring[t.slot].state = SLOT_OPEN & ring[t.slot].words = t.index "data word out of place";
    ring[t.slot].words := ring[t.slot].words + 1;
  elsif t.kind = TOKEN_CLOSE then
    assert ring[t.slot].state = SLOT_OPEN "close of a slot that is not open";
    ring[t.slot].state := SLOT_COMPLETE;
    ring[t.slot].closed_words := t.index;
  else
    assert ring[t.slot].state = SLOT_OPEN "cut of a slot that is not open";
    ring[t.slot].state := SLOT_TRUNCATED;
  end;
end;

-- With cancels off, a freeze that can never complete is a liveness failure,
-- so both settings are explored.
ruleset cancel: boolean do
startstate "power up"
begin
  cancels := cancel;
  source := SOURCE_IDLE;
  undefine source_index;
  undefine source_length;
  source_records := 0;
  reference_ok := true;
  resets := 0;
  clear_word(fifo);
  clear_word(held);
  reset_seen := false;
  writer := WRITER_IDLE;
  undefine writer_slot;
  undefine writer_words;
  head := 0;
  stored := 0;
  clear_token(queued);
  clear_token(bursting);
  for s: slot_index do
    ring[s].state := SLOT_EMPTY;
    undefine ring[s].words;
    undefine ring[s].closed_words;
  end;
  freeze_request := false;
  freeze_point := false;
  frozen := false;
  undefine read_next;
  undefine read_left;
end;
end;

-- CORE EVENTS BETWEEN CYCLES

rule "reference lost"
  reference_ok
==>
begin
  reference_ok := false;
end;

-- The supervisor resets the core and both FIFO sides in one system cycle,
-- always after a reference loss and otherwise up to RESETS times.
rule "core reset"
  source != SOURCE_RESET & (resets < RESETS | !reference_ok)
==>
begin
  source := SOURCE_RESET;
  undefine source_index;
  undefine source_length;
  if resets < RESETS then
    resets := resets + 1;
  end;
  clear_word(fifo);
  if FAULT != 3 then
    -- an entry popped before the reset belongs to the dropped contents
    clear_word(held);
  end;
  reset_seen := true;
end;

-- The core does not wait for the writer to close the cut record
rule "core leaves reset"
  source = SOURCE_RESET & reference_ok
==>
begin
  source := SOURCE_IDLE;
end;

-- SYSTEM CLOCK CYCLE

ruleset offer: boolean; sdram_ready: boolean; command: host_command do
  rule "system clock"
    true
  ==>
  var taken: boolean;
  var word: fifo_word;
  begin
    -- SDRAM write burst completes, next command starts
    if bursting.valid then
      land(bursting);
      clear_token(bursting);
    end;
    if queued.valid & sdram_ready then
      bursting := queued;
      clear_token(queued);
    end;

    -- decide, one action per cycle and only into a free command stage
    if !queued.valid then
      if reset_seen & writer != WRITER_HALTED then
        if writer = WRITER_OPEN then
          issue(TOKEN_CUT, writer_slot, 0);
        end;
        writer := WRITER_HALTED;
        undefine writer_slot;
        undefine writer_words;

      elsif writer = WRITER_HALTED & source != SOURCE_RESET then
        writer := WRITER_IDLE;
        reset_seen := false;

      elsif freeze_request & !freeze_point & writer != WRITER_OPEN
            & (FAULT != 2 | fifo.valid | held.valid) then
        freeze_point := true;
        read_left := stored;
        read_next := (head + SLOTS - stored) % SLOTS;

      elsif held.valid & writer != WRITER_HALTED then
        word := held;
        clear_word(held);
        if word.kind = WORD_START then
          if writer != WRITER_IDLE then
            error "record start inside a record";
          end;
          if freeze_request then
            writer := WRITER_DROP;
          else
            if stored = SLOTS then
              stored := stored - 1;
            end;
            writer := WRITER_OPEN;
            writer_slot := head;
            writer_words := 0;
            issue(TOKEN_OPEN, head, 0);
            head := (head + 1) % SLOTS;
            stored := stored + 1;
          end;
        elsif word.kind = WORD_DATA then
          if writer = WRITER_IDLE then
            error "data word outside a record";
          elsif writer = WRITER_OPEN then
            issue(TOKEN_DATA, writer_slot, word.index);
            writer_words := writer_words + 1;
          end;
        else
          if writer = WRITER_IDLE then
            error "record finish outside a record";
          elsif writer = WRITER_OPEN then
            issue(TOKEN_CLOSE, writer_slot, writer_words);
          end;
          writer := WRITER_IDLE;
          undefine writer_slot;
          undefine writer_words;
        end;
      end;
    end;

    -- pop, also while a write waits for the controller
    taken := false;
    if !held.valid & fifo.valid & !reset_seen & writer != WRITER_HALTED then
      held := fifo;
      clear_word(fifo);
      taken := true;
    end;

    -- Readout is allowed only once the writes already decided have landed.
    if FAULT = 1 then
      frozen := freeze_point;
    else
      frozen := freeze_point & !queued.valid & !bursting.valid;
    end;

    -- host register writes and reads
    if command = HOST_FREEZE then
      freeze_request := true;
    elsif command = HOST_RELEASE & (frozen | cancels) then
      freeze_request := false;
      freeze_point := false;
      frozen := false;
      undefine read_next;
      undefine read_left;
    elsif command = HOST_READ & frozen & read_left > 0 then
      assert ring[read_next].state = SLOT_COMPLETE | ring[read_next].state = SLOT_TRUNCATED
        "record read while being written";
      if ring[read_next].state = SLOT_COMPLETE then
        assert ring[read_next].words = ring[read_next].closed_words "header length disagrees";
      end;
      read_next := (read_next + 1) % SLOTS;
      read_left := read_left - 1;
    end;

    -- core side pushes its next word into the spy FIFO
    if offer & reference_ok & source != SOURCE_RESET & (!fifo.valid | taken) then
      if source = SOURCE_IDLE & source_records < RECORDS then
        fifo.valid := true;
        fifo.kind := WORD_START;
        source := SOURCE_RECORD;
        source_index := 0;
        source_length := MAXLEN;
        source_records := source_records + 1;
      elsif source = SOURCE_RECORD & source_index < source_length then
        fifo.valid := true;
        fifo.kind := WORD_DATA;
        fifo.index := source_index;
        source_index := source_index + 1;
      elsif source = SOURCE_RECORD then
        fifo.valid := true;
        fifo.kind := WORD_FINISH;
        undefine fifo.index;
        source := SOURCE_IDLE;
        undefine source_index;
        undefine source_length;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "no write pending in a frozen ring"
  frozen -> !queued.valid & !bursting.valid;

invariant "frozen only on request"
  frozen -> freeze_request & freeze_point;

liveness "freeze completes"
  !freeze_request | frozen;
