-- Deskew read loop, cycle by cycle

-- sizes scaled from the specification
const
  DEPTH: 6;
  SPACING: 2 * DEPTH;
  WAIT: DEPTH;
  SKEW: DEPTH - 3;
  MODULUS: 2 * SPACING;
  LANES: 2;
  -- The ECO revision's groups follow the mode; the base revision's group
  -- holds every lane in every mode.
  SPLIT_BY_MODE: false;

type
  lane_t: 0..LANES-1;
  row_t: 0..DEPTH-1;
  level_t: 0..DEPTH;
  -- A word holds its epoch word index modulo twice the spacing, so that
  -- rows of different epochs differ.
  index_t: 0..MODULUS-1;
  delay_t: 0..SKEW;
  offset_t: 0..1;
  count_t: 0..WAIT-1;

  fifo_state_t: enum { ARMED, PAIRING, WRITING };
  sequencer_t: enum { WAIT_LOCK, WAIT_MARKER, COUNT, RUNNING };

  -- With two SerDes lanes, 1x800G makes one group of both and 8x100G a
  -- group of each.
  mode_t: enum { ONE_GROUP, GROUP_PER_LANE };

  entry_t: record
    a: index_t;
    b: index_t;
  end;

  lane_record_t: record
    -- arrival: delay in words behind the transmitter, and marker offsets
    delay: delay_t;
    offset_a: offset_t;
    offset_b: offset_t;

    -- pair delay registers, the previous valid word of each lane
    previous_a: index_t;
    previous_b: index_t;

    -- deskew FIFO registers
    state: fifo_state_t;
    delay_a: boolean;
    delay_b: boolean;
    write_pointer: row_t;
    read_pointer: row_t;
    level: level_t;
    ready: boolean;
    rows: array [row_t] of entry_t;

    -- slice outputs to read_control
    marker_seen: boolean;
    fifo_overflow: boolean;
    pair_error: boolean;

    -- start sequencer of the lane in read_control
    sequencer: sequencer_t;
    count: count_t;
    running: boolean;
    deskew_restart: boolean;

    -- Ghost state for the checks only: the index that the lane's next read
    -- returns.
    expected: index_t;
  end;

var
  -- transmitter word index of the current cycle
  now: index_t;

  lanes: array [lane_t] of lane_record_t;

  -- the core's copy of the mode, its restart, and read_control's copy
  mode: mode_t;
  config_restart: boolean;
  group_mode: mode_t;

function wrap(value: 0..3 * MODULUS): index_t;
begin
  return value % MODULUS;
end;

function is_marker(index: index_t; offset: offset_t): boolean;
begin
  return wrap(index + MODULUS - offset) % SPACING = 0;
end;

-- Group membership as the specification states it, under read_control's
-- copy of the mode.
function same_group(l: lane_t; m: lane_t): boolean;
begin
  return !SPLIT_BY_MODE | group_mode = ONE_GROUP | l = m;
end;

-- the mask of each sequencer, as read_control forms it
function group_mask(l: lane_t; m: lane_t): boolean;
begin
  if SPLIT_BY_MODE & group_mode = GROUP_PER_LANE then
    return l = m;
  end;
  return true;
end;

-- the stall flag that a lane's group sets
function group_number(l: lane_t): lane_t;
begin
  if SPLIT_BY_MODE & group_mode = GROUP_PER_LANE then
    return l;
  end;
  return 0;
end;

ruleset start: index_t; delay_0: delay_t; delay_1: delay_t;
        offsets_0: 0..3; offsets_1: 0..3; start_mode: mode_t do
  startstate "lanes locked, groups restarting"
  begin
    now := start;
    for l: lane_t do
      if l = 0 then
        lanes[l].delay := delay_0;
        lanes[l].offset_a := offsets_0 % 2;
        lanes[l].offset_b := offsets_0 / 2;
      else
        lanes[l].delay := delay_1;
        lanes[l].offset_a := offsets_1 % 2;
        lanes[l].offset_b := offsets_1 / 2;
      end;
      lanes[l].previous_a := wrap(now + 2 * MODULUS - lanes[l].delay - 1 - lanes[l].offset_a);
      lanes[l].previous_b := wrap(now + 2 * MODULUS - lanes[l].delay - 1 - lanes[l].offset_b);
      lanes[l].state := ARMED;
      lanes[l].delay_a := false;
      lanes[l].delay_b := false;
      lanes[l].write_pointer := 0;
      lanes[l].read_pointer := 0;
      lanes[l].level := 0;
      lanes[l].ready := false;
      undefine lanes[l].rows;
      lanes[l].marker_seen := false;
      lanes[l].fifo_overflow := false;
      lanes[l].pair_error := false;
      lanes[l].sequencer := WAIT_LOCK;
      lanes[l].count := 0;
      lanes[l].running := false;
      lanes[l].deskew_restart := true;
      undefine lanes[l].expected;
    end;
    if SPLIT_BY_MODE then
      mode := start_mode;
    else
      mode := ONE_GROUP;
    end;
    group_mode := mode;
    config_restart := false;
  end;
end;

-- One cycle, with every combinational value computed from the registers
-- before any register is loaded. An underrun on a lane delays it by one more
-- word for good, as the gearbox keeps the bits that it could not pass. A
-- loss of lock on a lane reaches the sequencers of its group as an outside
-- restart. A mode write changes the core's mode, which restarts every group
-- in the next cycle. A change of spacing restarts every group like a loss
-- of lock on both lanes.
ruleset underrun_0: boolean; underrun_1: boolean;
        lock_lost_0: boolean; lock_lost_1: boolean; mode_write: boolean do
  rule "clock"
    !(underrun_0 & lanes[0].delay = SKEW) & !(underrun_1 & lanes[1].delay = SKEW)
    & (SPLIT_BY_MODE | !mode_write)
  ==>
  var
    valid: array [lane_t] of boolean;
    word_a: array [lane_t] of index_t;
    word_b: array [lane_t] of index_t;
    flag_a: array [lane_t] of boolean;
    flag_b: array [lane_t] of boolean;
    held: array [lane_t] of boolean;
    second_flag: boolean;
    starting: array [lane_t] of boolean;
    first_flag: array [lane_t] of boolean;
    pair_error: array [lane_t] of boolean;
    overflow: array [lane_t] of boolean;
    write: array [lane_t] of boolean;
    row: array [lane_t] of entry_t;
    level_if_idle: array [lane_t] of level_t;
    level_if_read: array [lane_t] of level_t;
    ready_if_idle: array [lane_t] of boolean;
    ready_if_read: array [lane_t] of boolean;
    lock_lost: array [lane_t] of boolean;
    group_ready: array [lane_t] of boolean;
    read_enable: array [lane_t] of boolean;
    stall_set: array [lane_t] of boolean;
    entry: entry_t;
    restart: boolean;
    group_marker: boolean;
    state_next: sequencer_t;
  begin
    -- lock unit outputs
    for l: lane_t do
      if l = 0 then
        valid[l] := !underrun_0;
        lock_lost[l] := lock_lost_0;
      else
        valid[l] := !underrun_1;
        lock_lost[l] := lock_lost_1;
      end;
      word_a[l] := wrap(now + 2 * MODULUS - lanes[l].delay - lanes[l].offset_a);
      word_b[l] := wrap(now + 2 * MODULUS - lanes[l].delay - lanes[l].offset_b);
      flag_a[l] := valid[l] & word_a[l] % SPACING = 0;
      flag_b[l] := valid[l] & word_b[l] % SPACING = 0;
    end;

    -- FIFO write side, each FIFO held by the sequencer of its lane
    for l: lane_t do
      held[l] := lanes[l].deskew_restart;
    end;
    for l: lane_t do
      alias fifo: lanes[l] do
        if fifo.delay_a then
          second_flag := flag_b[l];
        else
          second_flag := flag_a[l];
        end;
        starting[l] := !held[l] & valid[l]
          & ((fifo.state = ARMED & flag_a[l] & flag_b[l])
             | (fifo.state = PAIRING & second_flag));
        first_flag[l] := !held[l] & valid[l] & fifo.state = ARMED & flag_a[l] != flag_b[l];
        pair_error[l] := !held[l] & valid[l] & fifo.state = PAIRING & !second_flag;

        -- Drop a word that finds the FIFO full, even with a read.
        overflow[l] := !held[l] & valid[l] & fifo.state = WRITING & fifo.level = DEPTH;
        write[l] := starting[l] | (!held[l] & valid[l] & fifo.state = WRITING & fifo.level < DEPTH);

        -- pair delay multiplexer
        if fifo.delay_a then
          row[l].a := fifo.previous_a;
        else
          row[l].a := word_a[l];
        end;
        if fifo.delay_b then
          row[l].b := fifo.previous_b;
        else
          row[l].b := word_b[l];
        end;

        -- next level and ready flag, both ways
        -- An empty FIFO is never read, so its level if read stays undefined.
        undefine level_if_read[l];
        if held[l] then
          level_if_idle[l] := 0;
          level_if_read[l] := 0;
        else
          level_if_idle[l] := fifo.level + (write[l] ? 1 : 0);
          if level_if_idle[l] > 0 then
            level_if_read[l] := level_if_idle[l] - 1;
          end;
        end;
        ready_if_idle[l] := level_if_idle[l] != 0;
        ready_if_read[l] := !isundefined(level_if_read[l]) & level_if_read[l] != 0;
      end;
    end;

    -- read enables, the loop's AND over each sequencer's mask
    for l: lane_t do
      group_ready[l] := forall m: lane_t do lanes[m].ready | !group_mask(l, m) end;
      read_enable[l] := lanes[l].running & group_ready[l];
    end;

    -- Watch each group through the sequencer of its first lane.
    for g: lane_t do
      stall_set[g] := false;
    end;
    if SPLIT_BY_MODE & group_mode = GROUP_PER_LANE then
      for l: lane_t do
        stall_set[l] := lanes[l].running & !read_enable[l];
      end;
    else
      stall_set[0] := lanes[0].running & !read_enable[0];
    end;

    -- group checks
    for l: lane_t do
      assert !(lanes[l].running & !read_enable[l]
               & forall m: lane_t do !same_group(l, m) | lanes[m].ready end)
        "a FIFO of another group stops a group";
      for m: lane_t do
        assert !same_group(l, m) | read_enable[l] = read_enable[m]
          "lanes of one group read in different cycles";
      end;
      assert !(lanes[l].running & !read_enable[l]) | stall_set[group_number(l)]
        "a stall sets no flag of its group";
      assert !stall_set[l]
        | exists m: lane_t do group_number(m) = l & lanes[m].running & !read_enable[m] end
        "a stall flag sets without a stall of its group";
    end;

    -- read checks
    for l: lane_t do
      if read_enable[l] then
        assert lanes[l].state = WRITING "read before every FIFO has started";
        assert lanes[l].level > 0 "read of an empty FIFO";
        assert !(write[l] & lanes[l].write_pointer = lanes[l].read_pointer)
          "write and read of one row in one cycle";
        entry := lanes[l].rows[lanes[l].read_pointer];
        assert entry.a = entry.b "lanes of a pair read from different words";
        for m: lane_t do
          if same_group(l, m) then
            assert entry.a = lanes[m].rows[lanes[m].read_pointer].a
              "FIFOs of one group read from different words";
          end;
        end;
        if isundefined(lanes[l].expected) then
          assert entry.a % SPACING = 0 "first row read is not a marker word";
        else
          assert entry.a = lanes[l].expected "rows read out of order";
        end;
        lanes[l].expected := wrap(entry.a + 1);
      end;
    end;

    -- budget checks
    for l: lane_t do
      assert !overflow[l] "FIFO overflows within the skew budget";
      assert !pair_error[l] "pair error within the skew budget";
    end;

    -- FIFO registers
    for l: lane_t do
      alias fifo: lanes[l] do
        if held[l] then
          fifo.state := ARMED;
          fifo.delay_a := false;
          fifo.delay_b := false;
        elsif starting[l] then
          fifo.state := WRITING;
        elsif first_flag[l] then
          fifo.state := PAIRING;
          fifo.delay_a := flag_a[l];
          fifo.delay_b := flag_b[l];
        elsif pair_error[l] then
          fifo.state := ARMED;
          fifo.delay_a := false;
          fifo.delay_b := false;
        end;

        -- memory, with rows that hold no data left undefined
        if write[l] then
          fifo.rows[fifo.write_pointer] := row[l];
        end;
        if read_enable[l] then
          undefine fifo.rows[fifo.read_pointer];
        end;
        if held[l] then
          undefine fifo.rows;
        end;

        if held[l] then
          fifo.write_pointer := 0;
        elsif write[l] then
          fifo.write_pointer := (fifo.write_pointer + 1) % DEPTH;
        end;

        -- Only this final multiplexer waits for read_enable.
        if read_enable[l] then
          fifo.level := level_if_read[l];
          fifo.ready := ready_if_read[l];
          if held[l] then
            fifo.read_pointer := 0;
          else
            fifo.read_pointer := (fifo.read_pointer + 1) % DEPTH;
          end;
        else
          fifo.level := level_if_idle[l];
          fifo.ready := ready_if_idle[l];
          if held[l] then
            fifo.read_pointer := 0;
          end;
        end;

        if valid[l] then
          fifo.previous_a := word_a[l];
          fifo.previous_b := word_b[l];
        end;
        fifo.marker_seen := flag_a[l] | flag_b[l];
        fifo.fifo_overflow := overflow[l];
        fifo.pair_error := pair_error[l];
      end;
    end;

    -- start sequencers, each over its group, with a restart ahead of every
    -- other transition
    for l: lane_t do
      alias lane: lanes[l] do
        restart := config_restart
          | exists m: lane_t do
              group_mask(l, m) & (lanes[m].fifo_overflow | lanes[m].pair_error | lock_lost[m])
            end;
        group_marker := exists m: lane_t do group_mask(l, m) & lanes[m].marker_seen end;
        state_next := lane.sequencer;
        if restart then
          state_next := WAIT_LOCK;
        else
          switch lane.sequencer
          case WAIT_LOCK:
            state_next := WAIT_MARKER;
          case WAIT_MARKER:
            if group_marker then
              state_next := COUNT;
            end;
          case COUNT:
            if lane.count = WAIT - 1 then
              state_next := RUNNING;
            end;
          case RUNNING:
          end;
        end;
        if lane.sequencer = COUNT & state_next = COUNT then
          lane.count := lane.count + 1;
        else
          lane.count := 0;
        end;
        lane.sequencer := state_next;
        lane.running := state_next = RUNNING;
        lane.deskew_restart := state_next != RUNNING;
        if !lane.running then
          undefine lane.expected;
        end;
      end;
    end;

    -- Take a new mode in read_control at the edge at which its change
    -- restarts every group.
    group_mode := mode;
    if mode_write then
      if mode = ONE_GROUP then
        mode := GROUP_PER_LANE;
      else
        mode := ONE_GROUP;
      end;
    end;
    config_restart := mode_write;

    -- arrival
    now := wrap(now + 1);
    if underrun_0 then
      lanes[0].delay := lanes[0].delay + 1;
    end;
    if underrun_1 then
      lanes[1].delay := lanes[1].delay + 1;
    end;
  end;
end;

invariant "sequencers of one group in step"
  forall l: lane_t do
    forall m: lane_t do
      !same_group(l, m)
      | (lanes[l].sequencer = lanes[m].sequencer & lanes[l].count = lanes[m].count)
    end
  end;

invariant "ready flag equals a level above zero"
  forall l: lane_t do lanes[l].ready = (lanes[l].level > 0) end;

invariant "level matches the pointers"
  forall l: lane_t do
    lanes[l].level = DEPTH
    | lanes[l].level = (lanes[l].write_pointer + DEPTH - lanes[l].read_pointer) % DEPTH
  end;

liveness "the group of lane 0 reads again after every restart"
  lanes[0].running & forall m: lane_t do lanes[m].ready | !group_mask(0, m) end;

liveness "the group of lane 1 reads again after every restart"
  lanes[1].running & forall m: lane_t do lanes[m].ready | !group_mask(1, m) end;
