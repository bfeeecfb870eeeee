-- Deskew start and read enable, messages

const
  LANES: 2;

  -- Set to true for the revision whose groups follow the mode.
  SPLIT_BY_MODE: false;

  -- Set to true, with one lane, to check the configuration crossing. The
  -- crossing meets the lanes only through a new configuration, the core reset
  -- and the sticky flag, so the run with two lanes lets the core take a new
  -- configuration at any time instead.
  CROSSING: false;

type
  lane_t: scalarset(LANES);

  lock_t: enum { HUNT, LOCKED };
  sequencer_t: enum { WAIT_LOCK, WAIT_MARKER, COUNT, RUNNING };
  fifo_state_t: enum { HELD, ARMED, STARTED };
  phase_t: enum { WINDOW, GAP };
  mode_t: enum { MODE_WIDE, MODE_NARROW };
  handshake_t: enum { IDLE, REQUEST, RELEASE };
  access_t: enum { NONE, WRITE_WAIT, WRITE_FLIGHT, READ_WAIT, READ_FLIGHT };

  config_t: record
    mode: mode_t;
    short_spacing: boolean;
  end;

  lane_record_t: record
    -- lock unit and marker
    lock: lock_t;
    passed: boolean;

    -- deskew FIFO, whose state is also its view of deskew_restart
    fifo: fifo_state_t;
    filled: boolean;
    fresh: boolean;

    -- pulses in flight
    marker_seen: boolean;
    fifo_error: boolean;

    -- start sequencer and its view of the slice
    sequencer: sequencer_t;
    lock_view: boolean;
  end;

var
  lanes: array [lane_t] of lane_record_t;
  phase: phase_t;

  -- core side of the crossing
  core_reset: boolean;
  core_config: config_t;
  request_view: boolean;
  acknowledge: boolean;
  sticky: boolean;
  snapshot: boolean;

  -- register side of the crossing
  register_reset: boolean;
  register_config: config_t;
  handshake: handshake_t;
  carried_config: config_t;
  carried_clear: boolean;
  access: access_t;
  acknowledge_view: boolean;
  core_reset_view: boolean;
  reload_needed: boolean;
  handshake_clean: boolean;

  -- Ghost state for the checks only.
  quiet: boolean;
  read_owed: boolean;
  handshake_reset: boolean;

-- configuration values

function default_config(): config_t;
var result: config_t;
begin
  result.mode := MODE_WIDE;
  result.short_spacing := false;
  return result;
end;

function same_group(a: lane_t; b: lane_t): boolean;
begin
  return !SPLIT_BY_MODE | core_config.mode = MODE_WIDE | a = b;
end;

-- A wire is the sender's value and the receiver's view of it. One delivery
-- step passes every wire of one lane in one direction, as their register
-- stages are equal, so their order is kept.

function up_delivered(l: lane_t): boolean;
begin
  return lanes[l].lock_view = (lanes[l].lock = LOCKED)
    & !lanes[l].marker_seen & !lanes[l].fifo_error;
end;

function down_delivered(l: lane_t): boolean;
begin
  return (lanes[l].fifo = HELD) = (lanes[l].sequencer != RUNNING);
end;

function group_delivered(l: lane_t): boolean;
begin
  return forall m: lane_t do
    same_group(l, m) -> (up_delivered(m) & down_delivered(m))
  end;
end;

function all_delivered(): boolean;
begin
  return forall m: lane_t do up_delivered(m) & down_delivered(m) end;
end;

-- start sequencers

procedure restart_group(l: lane_t);
begin
  for m: lane_t do
    if same_group(l, m) then
      lanes[m].sequencer := WAIT_LOCK;
    end;
  end;
end;

procedure reset_core();
begin
  core_reset := true;
  core_config := default_config();
  request_view := false;
  acknowledge := false;
  sticky := false;
  snapshot := false;
  read_owed := false;
  handshake_reset := true;
  for l: lane_t do
    lanes[l].lock := HUNT;
    lanes[l].fifo := HELD;
    lanes[l].filled := false;
    lanes[l].fresh := false;
    lanes[l].marker_seen := false;
    lanes[l].fifo_error := false;
    lanes[l].sequencer := WAIT_LOCK;
    lanes[l].lock_view := false;
  end;
end;

procedure reset_register();
begin
  register_reset := true;
  register_config := default_config();
  handshake := IDLE;
  carried_config := default_config();
  carried_clear := false;
  access := NONE;
  acknowledge_view := false;
  core_reset_view := false;
  reload_needed := false;
  handshake_clean := false;
  handshake_reset := false;

  -- A read whose snapshot has cleared the flags is lost with the reset.
  read_owed := false;
end;

-- Restart every group on a change, and relock on a spacing change.
procedure take_config(taken: config_t);
begin
  if taken != core_config then
    for l: lane_t do
      restart_group(l);
    end;
    if taken.short_spacing != core_config.short_spacing then
      for l: lane_t do
        lanes[l].lock := HUNT;
      end;
    end;
    core_config := taken;
    assert forall l: lane_t do lanes[l].sequencer != RUNNING end
      "a group runs on after a change of configuration";
  end;
end;

startstate "power-up"
begin
  reset_core();
  reset_register();
  phase := WINDOW;
  for l: lane_t do
    lanes[l].passed := false;
  end;
  quiet := false;
end;

-- lanes and lock units

-- Markers pass in windows of one epoch, because the skew is far below the
-- spacing. The lock unit confirms lock on a marker without a flag, and loses
-- it after the flag of its last bad marker.
ruleset l: lane_t; gain: boolean; lose: boolean do
  rule "lane passes its marker"
    phase = WINDOW & !lanes[l].passed
    & !(gain & (lanes[l].lock = LOCKED | core_reset))
    & !(lose & (lanes[l].lock = HUNT | quiet))
  ==>
  begin
    lanes[l].passed := true;

    -- Raise the marker flag of an expected marker while locked.
    if lanes[l].lock = LOCKED then
      if lanes[l].fifo = ARMED then
        lanes[l].fifo := STARTED;
        lanes[l].fresh := true;

        -- A start under a restart still on its way is held again unread.
        for m: lane_t do
          if m != l & same_group(l, m) & lanes[m].fifo = STARTED
             & lanes[l].sequencer = RUNNING then
            assert lanes[m].fresh "FIFOs of one group start on different marker epochs";
          end;
        end;
      end;
      lanes[l].marker_seen := true;
    end;

    -- lock state
    if gain then
      lanes[l].lock := LOCKED;
    end;
    if lose then
      lanes[l].lock := HUNT;
    end;
  end;
end;

rule "every lane has passed the marker"
  phase = WINDOW & forall l: lane_t do lanes[l].passed end
==>
begin
  phase := GAP;
end;

-- The next window opens only after the wait has ended, since the spacing is
-- more than the wait plus the skew.
rule "next marker window opens"
  phase = GAP & all_delivered()
  & forall l: lane_t do lanes[l].sequencer != COUNT end
==>
begin
  phase := WINDOW;
  for l: lane_t do
    lanes[l].passed := false;
    lanes[l].fresh := false;
  end;
end;

-- deskew FIFOs

ruleset l: lane_t do
  rule "FIFO writes a row"
    lanes[l].fifo = STARTED & !lanes[l].filled
  ==>
  begin
    lanes[l].filled := true;
  end;

  rule "FIFO reports an overflow or pair error"
    (lanes[l].fifo = STARTED | lanes[l].fifo = ARMED)
    & !lanes[l].fifo_error & !quiet
  ==>
  begin
    lanes[l].fifo_error := true;
  end;
end;

ruleset l: lane_t do
  rule "slice takes deskew_restart"
    !down_delivered(l)
  ==>
  begin
    if lanes[l].sequencer != RUNNING & lanes[l].fifo != HELD then
      lanes[l].fifo := HELD;
      lanes[l].filled := false;
      lanes[l].fresh := false;
    elsif lanes[l].sequencer = RUNNING & lanes[l].fifo = HELD then
      lanes[l].fifo := ARMED;
    end;
  end;
end;

-- read_control

ruleset l: lane_t do
  rule "read_control takes the wires from a slice"
    !up_delivered(l)
  ==>
  begin
    -- marker_seen, sent before any fall of lock
    if lanes[l].marker_seen then
      if !lanes[l].lock_view then
        error "marker_seen from a lane that is not locked";
      end;
      for m: lane_t do
        if same_group(l, m) & lanes[m].sequencer = WAIT_MARKER then
          lanes[m].sequencer := COUNT;
        end;
      end;
      lanes[l].marker_seen := false;
    end;

    -- Restart on an error or on the loss of lock.
    if lanes[l].fifo_error then
      restart_group(l);
      lanes[l].fifo_error := false;
    end;
    if lanes[l].lock_view & lanes[l].lock = HUNT then
      if lanes[l].sequencer = RUNNING & CROSSING then
        sticky := true;
      end;
      restart_group(l);
    end;
    lanes[l].lock_view := lanes[l].lock = LOCKED;
  end;

  rule "group is locked"
    !core_reset & lanes[l].sequencer = WAIT_LOCK
    & forall m: lane_t do same_group(l, m) -> lanes[m].lock_view end
  ==>
  begin
    for m: lane_t do
      if same_group(l, m) then
        lanes[m].sequencer := WAIT_MARKER;
      end;
    end;
  end;

  -- The 128 cycles cover the skew, so every lane has passed the marker.
  rule "wait after the first marker ends"
    lanes[l].sequencer = COUNT & phase = GAP & group_delivered(l)
  ==>
  begin
    for m: lane_t do
      if same_group(l, m) then
        lanes[m].sequencer := RUNNING;
      end;
    end;
  end;

  -- Take a read as emptying every FIFO, which a write may refill at once.
  rule "group reads one row"
    lanes[l].sequencer = RUNNING
    & forall m: lane_t do same_group(l, m) -> lanes[m].filled end
  ==>
  begin
    for m: lane_t do
      if same_group(l, m) then
        if lanes[m].fifo != STARTED then
          error "read_enable at a FIFO that has not started";
        end;
        assert lanes[m].lock = LOCKED | lanes[m].lock_view "read with a lane out of lock";
        lanes[m].filled := false;
      end;
    end;
  end;
end;

-- configuration crossing, register side

ruleset write: boolean; mode: mode_t; short_spacing: boolean do
  rule "register access is accepted"
    CROSSING & !register_reset & access = NONE & !core_reset_view & !reload_needed
    & (!write | handshake != REQUEST)
    & (write | (mode = MODE_WIDE & !short_spacing))
    & !(write & quiet)
  ==>
  begin
    if write then
      register_config.mode := mode;
      register_config.short_spacing := short_spacing;
      access := WRITE_WAIT;
    else
      access := READ_WAIT;
    end;
  end;
end;

rule "register side raises the request"
  CROSSING & !register_reset & handshake = IDLE & !acknowledge_view
==>
begin
  handshake := REQUEST;
  carried_config := register_config;
  carried_clear := access = READ_WAIT;
  handshake_clean := !core_reset_view;
  handshake_reset := false;
  if access = WRITE_WAIT then
    access := WRITE_FLIGHT;
  elsif access = READ_WAIT then
    access := READ_FLIGHT;
  end;
end;

rule "register side sees the acknowledge"
  !register_reset & handshake = REQUEST & acknowledge_view
==>
begin
  handshake := RELEASE;
  if handshake_clean then
    reload_needed := false;
  end;
  if access = WRITE_FLIGHT then
    assert core_config = register_config | handshake_reset
      "write acknowledged before the core holds it";
    access := NONE;
  elsif access = READ_FLIGHT then
    assert snapshot = read_owed "read returns flags that it did not clear";
    read_owed := false;
    access := NONE;
  end;
  undefine carried_config;
  undefine carried_clear;
end;

rule "register side sees the acknowledge fall"
  !register_reset & handshake = RELEASE & !acknowledge_view
==>
begin
  handshake := IDLE;
end;

rule "register side synchronizes the acknowledge"
  !register_reset & acknowledge_view != acknowledge
==>
begin
  acknowledge_view := acknowledge;
end;

rule "register side synchronizes the core reset"
  !register_reset & core_reset_view != core_reset
==>
begin
  core_reset_view := core_reset;
  if core_reset then
    reload_needed := true;
    handshake_clean := false;
  end;
end;

-- configuration crossing, core side

rule "core synchronizes the request"
  !core_reset & request_view != (handshake = REQUEST)
==>
begin
  request_view := handshake = REQUEST;
end;

rule "core serves the request"
  !core_reset & request_view & !acknowledge
==>
begin
  assert handshake = REQUEST | register_reset "core serves a request that has ended";
  assert register_config = carried_config "configuration word changes under the request";
  take_config(carried_config);

  -- Snapshot and clear in the same cycle.
  snapshot := sticky;
  if carried_clear then
    read_owed := sticky;
    sticky := false;
  end;
  acknowledge := true;
end;

rule "core drops the acknowledge"
  !core_reset & !request_view & acknowledge
==>
begin
  acknowledge := false;
end;

-- Without the crossing, the core may take any configuration at any time.
ruleset mode: mode_t; short_spacing: boolean do
  rule "core takes a new configuration"
    !CROSSING & !core_reset & !quiet
  ==>
  var
    taken: config_t;
  begin
    taken.mode := mode;
    taken.short_spacing := short_spacing;
    take_config(taken);
  end;
end;

-- resets

rule "core reset is asserted"
  !core_reset & !quiet
==>
begin
  reset_core();
end;

-- The minimum length lets the register side see the reset and the fallen
-- acknowledge.
rule "core reset ends"
  core_reset
  & (!CROSSING | register_reset | (core_reset_view & !acknowledge_view))
==>
begin
  core_reset := false;
end;

rule "register reset is asserted"
  CROSSING & !register_reset & !quiet
==>
begin
  reset_register();
end;

-- The minimum length lets the core see the request fall and drop its
-- acknowledge.
rule "register reset ends"
  register_reset & !request_view & !acknowledge
==>
begin
  register_reset := false;
end;

-- Stop resets, writes, lock loss and errors from here on.
rule "inputs settle"
  !quiet
==>
begin
  quiet := true;
end;

-- properties

invariant "sequencers of one group stay in step"
  forall l: lane_t do forall m: lane_t do
    same_group(l, m) -> lanes[l].sequencer = lanes[m].sequencer
  end end;

-- Every state can settle, and a settled state stays settled, so each
-- property needs checking only from settled states.
liveness "a restart ends in a start once the inputs settle"
  !quiet
  | (!core_reset & !register_reset
     & forall l: lane_t do
         lanes[l].sequencer = RUNNING & lanes[l].fifo = STARTED
       end);

liveness "the core takes the register configuration once the inputs settle"
  !quiet | !CROSSING
  | (!core_reset & !register_reset & !reload_needed
     & core_config = register_config);
