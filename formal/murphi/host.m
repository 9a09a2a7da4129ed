-- Host port requests: sessions, sequence numbers, retries, lost packets and system-domain resets.

const
  WRITES: 2;       -- host writes in one run
  SEQUENCES: 8;    -- sequence numbers 0 to 7, enough for two resets
  BOOTS: 4;        -- the board starts at boot 1, so at most two resets
  NET: 2;          -- packets in flight each way
  FAULT: 0;        -- planted fault, 0 for the design as specified

type
  sequence: 0..SEQUENCES-1;
  write_index: 0..WRITES;
  boot_number: 0..BOOTS-1;
  register_value: 0..WRITES;
  slot: 0..NET-1;

  op_kind: enum { OP_HELLO, OP_WRITE };
  status: enum { ST_OK, ST_STALE_BOOT, ST_OLD_SEQUENCE, ST_NO_SESSION };

  request: record
    valid: boolean;
    op: op_kind;
    sequence: sequence;
    boot: boot_number;
    target: write_index;       -- which host write, for checking only
  end;
  response: record
    valid: boolean;
    op: op_kind;               -- echoed from the request
    status: status;
    sequence: sequence;
    boot: boot_number;
    last: sequence;            -- last executed sequence number, in rejections
    data: register_value;      -- value after the write, in write responses
  end;

  client_state: enum { CLIENT_HELLO, CLIENT_WRITE, CLIENT_DONE };
  outcome: enum { OUT_PENDING, OUT_DONE, OUT_UNKNOWN };

var
  -- HOST
  client: client_state;
  client_write: write_index;
  client_sequence: sequence;
  client_boot: boot_number;
  outcomes: array [0..WRITES-1] of outcome;

  -- NETWORK
  requests: array [slot] of request;
  responses: array [slot] of response;

  -- BOARD, SYSTEM DOMAIN
  boot: boot_number;
  session: boolean;
  last_sequence: sequence;
  stored: response;            -- response of the last executed request
  transmit: response;          -- response waiting in the MAC transmit FIFO
  block: register_value;       -- register block that every write advances

  -- CHECKING ONLY
  executions: array [0..WRITES-1] of 0..2;
  executed_value: array [0..WRITES-1] of register_value;

procedure clear_request(var r: request);
begin
  r.valid := false;
  undefine r.op;
  undefine r.sequence;
  undefine r.boot;
  undefine r.target;
end;

procedure clear_response(var r: response);
begin
  r.valid := false;
  undefine r.op;
  undefine r.status;
  undefine r.sequence;
  undefine r.boot;
  undefine r.last;
  undefine r.data;
end;

procedure reject(kind: status; op: op_kind; s: sequence);
begin
  transmit.valid := true;
  transmit.op := op;
  transmit.status := kind;
  transmit.sequence := s;
  transmit.boot := boot;
  if session then
    transmit.last := last_sequence;
  end;
end;

procedure execute(taken: request);
begin
  if taken.op = OP_WRITE then
    executions[taken.target] := executions[taken.target] + 1;
    assert executions[taken.target] = 1 "request executed twice";
    block := block + 1;
    executed_value[taken.target] := block;
  end;
  last_sequence := taken.sequence;
  clear_response(stored);
  stored.valid := true;
  stored.op := taken.op;
  stored.status := ST_OK;
  stored.sequence := taken.sequence;
  stored.boot := boot;
  if taken.op = OP_WRITE then
    stored.data := block;
  end;
  transmit := stored;
end;

function next_sequence(s: sequence): sequence;
begin
  if s = SEQUENCES - 1 then
    error "sequence numbers of the model used up";
  end;
  return s + 1;
end;

-- Host goes back to HELLO after any rejection, at the board's last executed
-- sequence number plus one when the rejection carries it.
procedure restart_session(r: response);
begin
  client_boot := r.boot;
  if !isundefined(r.last) then
    client_sequence := next_sequence(r.last);
  else
    client_sequence := next_sequence(client_sequence);
  end;
  client := CLIENT_HELLO;
end;

startstate "configuration"
begin
  client := CLIENT_HELLO;
  client_write := 0;
  client_sequence := 0;
  client_boot := 0;
  for w: 0..WRITES-1 do
    outcomes[w] := OUT_PENDING;
    executions[w] := 0;
    undefine executed_value[w];
  end;
  for s: slot do
    clear_request(requests[s]);
    clear_response(responses[s]);
  end;
  boot := 1;
  session := false;
  undefine last_sequence;
  clear_response(stored);
  clear_response(transmit);
  block := 0;
end;

-- HOST

-- The first send and every retry are the same packet.
ruleset s: slot do
  rule "host sends its outstanding request"
    client != CLIENT_DONE & !requests[s].valid
  ==>
  begin
    requests[s].valid := true;
    requests[s].sequence := client_sequence;
    requests[s].boot := client_boot;
    if client = CLIENT_HELLO then
      requests[s].op := OP_HELLO;
    else
      requests[s].op := OP_WRITE;
      requests[s].target := client_write;
    end;
  end;
end;

ruleset s: slot do
  rule "host takes a response"
    responses[s].valid
  ==>
  var reply: response;
  begin
    reply := responses[s];
    clear_response(responses[s]);

    -- A response matches on sequence number and echoed op, and a write's
    -- response on boot number too, because sequence numbers restart with
    -- every session and a late response from the previous boot can carry
    -- the same number.
    if client != CLIENT_DONE & reply.sequence = client_sequence
       & (reply.op = OP_HELLO) = (client = CLIENT_HELLO)
       & (client = CLIENT_HELLO | reply.status != ST_OK | reply.boot = client_boot) then
      if reply.status = ST_OK then
        if client = CLIENT_WRITE then
          assert reply.boot = client_boot "write done under a boot the host never used";
          assert executions[client_write] = 1 "write done without exactly one execution";
          assert reply.data = executed_value[client_write] "retry answered differently";
          outcomes[client_write] := OUT_DONE;
          client_write := client_write + 1;
        else
          client_boot := reply.boot;
        end;
        if client_write = WRITES then
          client := CLIENT_DONE;
        else
          client := CLIENT_WRITE;
          client_sequence := next_sequence(client_sequence);
        end;
      else
        if client = CLIENT_WRITE then
          -- The write may have run before a reset, so software reads back.
          outcomes[client_write] := OUT_UNKNOWN;
          client_write := client_write + 1;
        end;
        if client_write = WRITES then
          client := CLIENT_DONE;
        else
          restart_session(reply);
        end;
      end;
    end;
  end;
end;

rule "host idles after its last write"
  client = CLIENT_DONE
==>
begin
end;

-- NETWORK

ruleset s: slot do
  rule "request lost"
    requests[s].valid
  ==>
  begin
    clear_request(requests[s]);
  end;

  rule "response lost"
    responses[s].valid
  ==>
  begin
    clear_response(responses[s]);
  end;

  rule "MAC sends the response"
    transmit.valid & !responses[s].valid
  ==>
  begin
    responses[s] := transmit;
    clear_response(transmit);
  end;
end;

-- BOARD

ruleset s: slot do
  rule "board takes a request"
    requests[s].valid & !transmit.valid
  ==>
  var taken: request;
  begin
    taken := requests[s];
    clear_request(requests[s]);

    if !session then
      if taken.op = OP_HELLO then
        session := true;
        execute(taken);
      else
        reject(ST_NO_SESSION, taken.op, taken.sequence);
      end;

    elsif taken.boot != boot & FAULT != 1 then
      reject(ST_STALE_BOOT, taken.op, taken.sequence);

    -- A retry must repeat the stored request's op. A request that only shares
    -- the number is answered as old, or a host that reused the number after
    -- a session restart would be answered with the wrong response forever.
    elsif taken.sequence = last_sequence & taken.op = stored.op & FAULT != 3 then
      transmit := stored;

    elsif taken.sequence = (last_sequence + 1) % SEQUENCES
          | (taken.sequence = last_sequence & FAULT = 3)
          | FAULT = 2 then
      execute(taken);

    else
      reject(ST_OLD_SEQUENCE, taken.op, taken.sequence);
    end;
  end;
end;

-- The boot number sits in a register that only configuration clears, and the
-- reset sequencer steps it as it resets the rest of the system domain.
rule "system-domain reset"
  boot < BOOTS - 1
==>
begin
  if FAULT = 4 then
    boot := 1;
  else
    boot := boot + 1;
  end;
  session := false;
  undefine last_sequence;
  clear_response(stored);
  clear_response(transmit);
end;

-- PROPERTIES

invariant "no write runs twice"
  forall w: 0..WRITES-1 do executions[w] <= 1 end;

liveness "the host gets through its writes"
  client = CLIENT_DONE;
