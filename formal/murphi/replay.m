-- Replay messages: host area writes, the replay buffer handshake and the flywheel slot switch.

const
  VERSIONS: 3;     -- contents of the replay area, so two host loads
  RESETS: 1;       -- core resets in one run
  FAULT: 0;        -- planted fault, 0 for the design as specified

type
  version: 0..VERSIONS-1;
  engine_state: enum { ENGINE_IDLE, ENGINE_FILLING, ENGINE_FULL, ENGINE_INJECTING };
  slot_kind: enum { SLOT_LIVE, SLOT_EMPTY, SLOT_INJECT, SLOT_REPLAY_IDLE };
  core_mode: enum { MODE_LIVE, MODE_REPLAY };

var
  -- HOST AND REGISTERS, SYSTEM DOMAIN
  enable: boolean;             -- REPLAY_CONTROL bit 0
  area: version;
  area_writing: boolean;       -- REPLAY_WRITE requests of one event under way

  -- REPLAY ENGINE, SYSTEM DOMAIN
  engine: engine_state;
  fill_version: version;
  buffer_version: version;

  -- FLYWHEEL, CORE DOMAIN
  core_enable: boolean;        -- enable after its synchronizer
  mode: core_mode;
  core_reset: boolean;
  resets: 0..RESETS;
  last_slot: slot_kind;
  core_injecting: boolean;
  inject_version: version;

function busy(): boolean;
begin
  if FAULT = 1 then
    return enable;
  end;
  return enable | engine != ENGINE_IDLE;
end;

startstate "power up"
begin
  enable := false;
  area := 0;
  area_writing := false;
  engine := ENGINE_IDLE;
  undefine fill_version;
  undefine buffer_version;
  core_enable := false;
  mode := MODE_LIVE;
  core_reset := false;
  resets := 0;
  undefine last_slot;
  core_injecting := false;
  undefine inject_version;
end;

-- HOST

rule "host starts loading the replay area"
  !area_writing & area < VERSIONS - 1 & !busy()
==>
begin
  area_writing := true;
end;

-- Every REPLAY_WRITE request of the load checks BUSY again.
rule "host finishes loading the replay area"
  area_writing & !busy()
==>
begin
  area := area + 1;
  area_writing := false;
end;

rule "host switches replay on"
  !enable & !area_writing
==>
begin
  enable := true;
end;

rule "host switches replay off"
  enable
==>
begin
  enable := false;
end;

-- REPLAY ENGINE

rule "engine starts a fill"
  enable & !core_reset & (engine = ENGINE_IDLE | (FAULT = 2 & engine = ENGINE_INJECTING))
==>
begin
  assert !area_writing "fill of an area being written";
  engine := ENGINE_FILLING;
  fill_version := area;
end;

rule "engine finishes a fill"
  engine = ENGINE_FILLING
==>
begin
  assert !area_writing & area = fill_version "torn replay event";
  engine := ENGINE_FULL;
  buffer_version := fill_version;
  undefine fill_version;
end;

-- An injection under way is never abandoned, because it ends inside its slot.
rule "engine stops when replay is off"
  !enable & (engine = ENGINE_FILLING | engine = ENGINE_FULL)
==>
begin
  engine := ENGINE_IDLE;
  undefine fill_version;
  undefine buffer_version;
end;

-- FLYWHEEL

rule "enable reaches the core"
  core_enable != enable
==>
begin
  core_enable := enable;
end;

-- An injection always ends inside its slot.
rule "slot boundary"
  !core_reset & !core_injecting
==>
var kind: slot_kind;
begin
  if (mode = MODE_REPLAY) != core_enable then
    kind := SLOT_EMPTY;
    if core_enable then
      mode := MODE_REPLAY;
      if FAULT = 4 then
        kind := SLOT_REPLAY_IDLE;
      end;
    else
      mode := MODE_LIVE;
      if FAULT = 4 then
        kind := SLOT_LIVE;
      end;
    end;
  elsif mode = MODE_LIVE then
    kind := SLOT_LIVE;
  elsif engine = ENGINE_FULL then
    kind := SLOT_INJECT;
    engine := ENGINE_INJECTING;
    core_injecting := true;
    inject_version := buffer_version;
  else
    kind := SLOT_REPLAY_IDLE;
  end;

  if !isundefined(last_slot) then
    assert !(last_slot = SLOT_LIVE & (kind = SLOT_INJECT | kind = SLOT_REPLAY_IDLE))
      & !(kind = SLOT_LIVE & (last_slot = SLOT_INJECT | last_slot = SLOT_REPLAY_IDLE))
      "live and replay slots without an empty slot between";
  end;
  last_slot := kind;
end;

rule "injection ends"
  core_injecting
==>
begin
  assert buffer_version = inject_version "replay event overwritten while injected";
  core_injecting := false;
  engine := ENGINE_IDLE;
  undefine buffer_version;
  undefine inject_version;
end;

-- CORE RESET

-- The supervisor resets both sides of the buffer handshake with the core, so
-- the buffered event is dropped.
rule "core reset"
  !core_reset & resets < RESETS
==>
begin
  core_reset := true;
  resets := resets + 1;
  mode := MODE_LIVE;
  undefine last_slot;
  core_injecting := false;
  undefine inject_version;
  if FAULT != 3 then
    engine := ENGINE_IDLE;
    undefine fill_version;
    undefine buffer_version;
  end;
end;

rule "core locks again"
  core_reset
==>
begin
  core_reset := false;
end;

-- PROPERTIES

invariant "injection only in replay mode"
  core_injecting -> mode = MODE_REPLAY & engine = ENGINE_INJECTING;

liveness "replay can always inject again"
  !isundefined(last_slot) & last_slot = SLOT_INJECT;
