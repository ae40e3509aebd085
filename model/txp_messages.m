-- ===========================================================================
-- txp_messages.m : poll, hint, command and fetch messages of one line
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  INDEX_SPAN  : 8;
  LANES       : 2;
  MAX_CODE    : 1;
  RECORDS     : 2;
  HINT_DEPTH  : 1;

  -- A poll value that the queue has passed by INDEX_SPAN - 2^MAX_CODE or
  -- more looks like a valid advance, so the driver is held within HORIZON of
  -- any value the line can still accept (49,151 at 16 bits). The read
  -- time-out must give the same bound in the design.
  HORIZON     : 5;

  -- Lane 0 rings doorbells and lane 1 relies on polls alone, so that the
  -- liveness check cannot be met by hints while polling is broken.
  HINTED_LANE : 0;

  -- Counterexample switches, all false in the checked model
  RELEASE_ANY_LOST  : false;
  STALE_BEFORE_LOST : false;
  NO_HORIZON        : false;
  ACTIVATE_ACTIVE   : false;

  -- A second read is needed only where a release can orphan the first.
  READS : RELEASE_ANY_LOST ? 2 : 1;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  index_t   : 0..INDEX_SPAN-1;
  lane_t    : 0..LANES-1;
  code_t    : 0..MAX_CODE+1;
  record_t  : 0..RECORDS-1;
  fill_t    : 0..RECORDS;
  hint_t    : 0..HINT_DEPTH-1;
  hints_t   : 0..HINT_DEPTH;
  read_t    : 0..READS-1;

  lane_entry : record
    active  : boolean;
    pending : boolean;
    last    : index_t;
    fetched : index_t;
    code    : code_t;
  end;

  driver_state : enum { IDLE, ACTIVATING, ACTIVE, DEACTIVATING };

  driver_entry : record
    state    : driver_state;
    produced : index_t;
    expected : index_t;
    code     : code_t;
  end;

  read_state : enum { FREE, ISSUED, RETURNED };

  read_entry : record
    state   : read_state;
    current : boolean;
    swapped : boolean;
    value   : array [lane_t] of index_t;
  end;

  hint_entry : record
    lane  : lane_t;
    value : index_t;
  end;

  take_entry : record
    mask  : array [lane_t] of boolean;
    first : array [lane_t] of index_t;
    count : array [lane_t] of index_t;
  end;

  command_kind : enum { NO_COMMAND, ACTIVATE, DEACTIVATE, RING_SIZE };

  command_stage : enum { WAIT_SLOT, WAIT_PORT };

  command_entry : record
    kind  : command_kind;
    stage : command_stage;
    lane  : lane_t;
    index : index_t;
    code  : code_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  lanes        : array [lane_t] of lane_entry;
  drivers      : array [lane_t] of driver_entry;

  in_flight    : boolean;
  stale        : boolean;
  lost         : boolean;
  failed       : boolean;
  reads        : array [read_t] of read_entry;

  beat_valid   : boolean;
  beat_value   : array [lane_t] of index_t;

  hint_count   : hints_t;
  hints        : array [hint_t] of hint_entry;

  record_count : fill_t;
  takes        : array [record_t] of take_entry;

  port_valid   : boolean;
  port_lane    : lane_t;
  port_first   : index_t;
  port_count   : index_t;

  command      : command_entry;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function distance(origin : index_t; target : index_t) : index_t;
begin
  return (target + INDEX_SPAN - origin) % INDEX_SPAN;
end;

function ring_size(code : code_t) : index_t;
var size : index_t;
begin
  size := 1;
  for step : 1..MAX_CODE do
    if step <= code then
      size := size * 2;
    end;
  end;
  return size;
end;

-- A value is still deliverable when it sits in a completion that the line
-- would accept, or in the waiting beat.
function deliverable_lag(lane : lane_t; produced : index_t) : boolean;
begin
  if beat_valid & distance(beat_value[lane], produced) > HORIZON then
    return true;
  end;
  for read : read_t do
    if reads[read].state = RETURNED & reads[read].current
       & in_flight & !stale & !lost
       & distance(reads[read].value[lane], produced) > HORIZON then
      return true;
    end;
  end;
  return false;
end;

-- The driver never posts past its ring, nor past the horizon of a poll value
-- that the line could still accept. The time-out enforces the second limit.
function may_post(lane : lane_t) : boolean;
var next : index_t;
var size : index_t;
begin
  alias driver : drivers[lane] do
    next := (driver.produced + 1) % INDEX_SPAN;
    size := ring_size(driver.code);
    if command.kind = RING_SIZE & command.lane = lane & command.code <= MAX_CODE
       & ring_size(command.code) < size then
      size := ring_size(command.code);
    end;
    return distance(driver.expected, next) <= size
           & (NO_HORIZON | !deliverable_lag(lane, next));
  end;
end;

-- ---------------------------------------------------------------------------
-- Lane rule
-- ---------------------------------------------------------------------------

procedure apply_index(lane : lane_t; value : index_t);
var ahead : index_t;
var held  : index_t;
begin
  alias entry : lanes[lane]; driver : drivers[lane] do
    if entry.active then
      ahead := distance(entry.fetched, value);
      held  := distance(entry.fetched, entry.last);
      if ahead > 0 & ahead <= ring_size(entry.code) & ahead > held then
        assert (driver.state != ACTIVE & driver.state != DEACTIVATING)
               | distance(driver.expected, value) > distance(driver.expected, entry.last)
          "last-seen index moved backwards";
        entry.last    := value;
        entry.pending := true;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Record and port functions
-- ---------------------------------------------------------------------------

procedure pop_record();
begin
  for slot : record_t do
    if slot < RECORDS-1 then
      takes[slot] := takes[slot+1];
    end;
  end;
  undefine takes[RECORDS-1];
  record_count := record_count - 1;
end;

procedure drop_lane_from_records(lane : lane_t);
begin
  for slot : record_t do
    if slot < record_count then
      if takes[slot].mask[lane] then
        takes[slot].mask[lane] := false;
        undefine takes[slot].first[lane];
        undefine takes[slot].count[lane];
      end;
    end;
  end;
end;

procedure finish_command();
begin
  command.kind := NO_COMMAND;
  undefine command.stage;
  undefine command.lane;
  undefine command.index;
  undefine command.code;
end;

function record_empty(slot : record_t) : boolean;
begin
  return forall lane : lane_t do !takes[slot].mask[lane] end;
end;

-- ---------------------------------------------------------------------------
-- Rotation of each lane's index values
-- ---------------------------------------------------------------------------

-- Every rule compares indices of one lane only by their distances, so each
-- lane is rotated to put its driver's next expected index (or, while idle,
-- its producer index) at 0. This keeps one state per rotation class.
procedure rotate(var value : index_t; offset : index_t);
begin
  if !isundefined(value) then
    value := (value + INDEX_SPAN - offset) % INDEX_SPAN;
  end;
end;

procedure normalize();
var offset : index_t;
begin
  for lane : lane_t do
    if isundefined(drivers[lane].expected) then
      offset := drivers[lane].produced;
    else
      offset := drivers[lane].expected;
    end;
    if offset != 0 then
      rotate(drivers[lane].produced, offset);
      rotate(drivers[lane].expected, offset);
      rotate(lanes[lane].last, offset);
      rotate(lanes[lane].fetched, offset);
      for read : read_t do
        rotate(reads[read].value[lane], offset);
      end;
      rotate(beat_value[lane], offset);
      for slot : hint_t do
        if slot < hint_count then
          if hints[slot].lane = lane then
            rotate(hints[slot].value, offset);
          end;
        end;
      end;
      for slot : record_t do
        rotate(takes[slot].first[lane], offset);
      end;
      if port_valid then
        if port_lane = lane then
          rotate(port_first, offset);
        end;
      end;
      if command.kind = ACTIVATE then
        if command.lane = lane then
          rotate(command.index, offset);
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for lane : lane_t do
    lanes[lane].active  := false;
    lanes[lane].pending := false;
    undefine lanes[lane].last;
    undefine lanes[lane].fetched;
    undefine lanes[lane].code;

    drivers[lane].state    := IDLE;
    drivers[lane].produced := 0;
    undefine drivers[lane].expected;
    undefine drivers[lane].code;
  end;

  in_flight    := false;
  stale        := false;
  lost         := false;
  failed       := false;
  for read : read_t do
    reads[read].state := FREE;
    undefine reads[read].current;
    undefine reads[read].swapped;
    undefine reads[read].value;
  end;

  beat_valid := false;
  undefine beat_value;

  hint_count := 0;
  undefine hints;

  record_count := 0;
  undefine takes;

  port_valid := false;
  undefine port_lane;
  undefine port_first;
  undefine port_count;

  command.kind := NO_COMMAND;
  undefine command.stage;
  undefine command.lane;
  undefine command.index;
  undefine command.code;
end;

-- ---------------------------------------------------------------------------
-- Driver
-- ---------------------------------------------------------------------------

ruleset lane : lane_t do

  rule "driver posts an index"
    drivers[lane].state = ACTIVE & may_post(lane)
  ==>
  begin
    drivers[lane].produced := (drivers[lane].produced + 1) % INDEX_SPAN;
  end;

  rule "driver rings the doorbell"
    lane = HINTED_LANE & hint_count < HINT_DEPTH
  ==>
  begin
    hints[hint_count].lane  := lane;
    hints[hint_count].value := drivers[lane].produced;
    hint_count := hint_count + 1;
  end;

  -- The poll-only lane deactivates only once every posted index has left
  -- the port, so that a stuck queue cannot meet the liveness check by
  -- being deactivated.
  rule "driver deactivates"
    command.kind = NO_COMMAND & drivers[lane].state = ACTIVE
    & (lane = HINTED_LANE | drivers[lane].expected = drivers[lane].produced)
  ==>
  begin
    drivers[lane].state := DEACTIVATING;
    command.kind  := DEACTIVATE;
    command.stage := WAIT_SLOT;
    command.lane  := lane;
  end;

  ruleset index : index_t; code : code_t do

    -- Software writes the producer index into host memory before it sends
    -- the activation, so that a later poll cannot read an old index.
    rule "driver activates"
      command.kind = NO_COMMAND
      & (drivers[lane].state = IDLE
         | (ACTIVATE_ACTIVE & drivers[lane].state = ACTIVE & code <= MAX_CODE))
    ==>
    begin
      alias driver : drivers[lane] do
        driver.state    := ACTIVATING;
        driver.produced := index;
        driver.expected := index;
        driver.code     := code;
      end;
      command.kind  := ACTIVATE;
      command.stage := WAIT_SLOT;
      command.lane  := lane;
      command.index := index;
      command.code  := code;
      normalize();
    end;

  end;

  ruleset code : code_t do

    -- A ring may shrink only to a size that still holds every posted entry
    -- that the driver has not seen fetched.
    rule "driver changes the ring size"
      command.kind = NO_COMMAND & drivers[lane].state = ACTIVE
      & (code > MAX_CODE
         | distance(drivers[lane].expected, drivers[lane].produced) <= ring_size(code))
    ==>
    begin
      command.kind  := RING_SIZE;
      command.stage := WAIT_SLOT;
      command.lane  := lane;
      command.code  := code;
    end;

  end;

end;

-- Software releases a lost line only once the host has reported its read
-- as failed, because the tag of a reissued read cannot tell the two apart.
rule "driver releases the line"
  command.kind = NO_COMMAND & lost & (failed | RELEASE_ANY_LOST)
==>
begin
  in_flight := false;
  lost      := false;
  stale     := false;
  failed    := false;
end;

-- ---------------------------------------------------------------------------
-- Poll scheduler and host
-- ---------------------------------------------------------------------------

-- The swap command is folded into the wrap that applies it. A read issued
-- between the two is in flight at the wrap, as one issued before it is.
rule "schedules swap at the walk wrap"
  command.kind = NO_COMMAND & in_flight
==>
begin
  if in_flight then
    stale := true;
  end;
  for read : read_t do
    if reads[read].state != FREE then
      reads[read].swapped := true;
    end;
  end;
end;

ruleset read : read_t do

  rule "poll issued"
    !in_flight & reads[read].state = FREE
  ==>
  begin
    for other : read_t do
      if reads[other].state != FREE then
        reads[other].current := false;
      end;
    end;
    reads[read].state   := ISSUED;
    reads[read].current := true;
    reads[read].swapped := false;
    in_flight := true;
    failed    := false;
  end;

  rule "host reads the line"
    reads[read].state = ISSUED
  ==>
  begin
    reads[read].state := RETURNED;
    for lane : lane_t do
      reads[read].value[lane] := drivers[lane].produced;
    end;
  end;

  rule "host fails the read"
    reads[read].state != FREE
  ==>
  begin
    if reads[read].current then
      failed := true;
    end;
    reads[read].state := FREE;
    undefine reads[read].current;
    undefine reads[read].swapped;
    undefine reads[read].value;
  end;

  rule "completion arrives"
    reads[read].state = RETURNED & (!in_flight | lost | stale | !beat_valid)
  ==>
  begin
    if !in_flight then
      error "completion for a line with no read in flight";
    elsif lost & !(STALE_BEFORE_LOST & stale) then
      in_flight := false;
      lost      := false;
      stale     := false;
    elsif stale then
      in_flight := false;
      stale     := false;
    else
      assert reads[read].current "completion of an older read accepted";
      assert !reads[read].swapped "completion from the other schedule accepted";
      in_flight  := false;
      beat_valid := true;
      beat_value := reads[read].value;
    end;
    reads[read].state := FREE;
    undefine reads[read].current;
    undefine reads[read].swapped;
    undefine reads[read].value;
  end;

end;

rule "read times out"
  in_flight & !lost
==>
begin
  lost := true;
end;

-- ---------------------------------------------------------------------------
-- Update slots, in priority order
-- ---------------------------------------------------------------------------

rule "hint slot"
  hint_count > 0
==>
begin
  apply_index(hints[0].lane, hints[0].value);
  for slot : hint_t do
    if slot < HINT_DEPTH-1 then
      hints[slot] := hints[slot+1];
    end;
  end;
  undefine hints[HINT_DEPTH-1];
  hint_count := hint_count - 1;
end;

rule "completion slot"
  hint_count = 0 & beat_valid
==>
begin
  for lane : lane_t do
    apply_index(lane, beat_value[lane]);
  end;
  beat_valid := false;
  undefine beat_value;
end;

rule "configuration slot"
  hint_count = 0 & !beat_valid
  & command.kind != NO_COMMAND & command.stage = WAIT_SLOT
==>
begin
  alias entry : lanes[command.lane]; driver : drivers[command.lane] do
    switch command.kind
    case ACTIVATE:
      if command.code <= MAX_CODE then
        entry.active  := true;
        entry.pending := false;
        entry.last    := command.index;
        entry.fetched := command.index;
        entry.code    := command.code;
        if in_flight then
          stale := true;
        end;
        driver.state := ACTIVE;
      else
        driver.state := IDLE;
        undefine driver.expected;
        undefine driver.code;
      end;
      finish_command();
      normalize();

    case DEACTIVATE:
      entry.active  := false;
      entry.pending := false;
      undefine entry.last;
      undefine entry.fetched;
      undefine entry.code;
      drop_lane_from_records(command.lane);
      if in_flight then
        stale := true;
      end;
      command.stage := WAIT_PORT;

    case RING_SIZE:
      if command.code <= MAX_CODE then
        entry.code  := command.code;
        driver.code := command.code;
      end;
      finish_command();
    end;
  end;
end;

rule "revisit slot"
  hint_count = 0 & !beat_valid
  & !(command.kind != NO_COMMAND & command.stage = WAIT_SLOT)
  & record_count < RECORDS
  & exists lane : lane_t do lanes[lane].pending end
==>
begin
  alias fill : takes[record_count] do
    for lane : lane_t do
      alias entry : lanes[lane] do
        fill.mask[lane] := entry.pending;
        if entry.pending then
          fill.first[lane] := entry.fetched;
          fill.count[lane] := distance(entry.fetched, entry.last);
          entry.fetched    := entry.last;
          entry.pending    := false;
        end;
      end;
    end;
  end;
  record_count := record_count + 1;
end;

-- ---------------------------------------------------------------------------
-- Fetch arbiter and port
-- ---------------------------------------------------------------------------

rule "empty record retired"
  record_count > 0 & record_empty(0)
==>
begin
  pop_record();
end;

rule "port loads a descriptor"
  !port_valid & record_count > 0 & !record_empty(0)
==>
var chosen : lane_t;
var found  : boolean;
begin
  found := false;
  for lane : lane_t do
    if !found & takes[0].mask[lane] then
      chosen := lane;
      found  := true;
    end;
  end;
  port_valid := true;
  port_lane  := chosen;
  port_first := takes[0].first[chosen];
  port_count := takes[0].count[chosen];
  takes[0].mask[chosen] := false;
  undefine takes[0].first[chosen];
  undefine takes[0].count[chosen];
  if record_empty(0) then
    pop_record();
  end;
end;

rule "port accepts the descriptor"
  port_valid
==>
begin
  alias driver : drivers[port_lane] do
    assert driver.state = ACTIVE | driver.state = DEACTIVATING
      "descriptor of a queue that is not active";
    assert port_first = driver.expected "descriptor out of order or repeated";
    assert port_count > 0 "empty descriptor";
    assert port_count <= distance(driver.expected, driver.produced)
      "descriptor beyond the posted index";
    driver.expected := (driver.expected + port_count) % INDEX_SPAN;
  end;
  port_valid := false;
  undefine port_lane;
  undefine port_first;
  undefine port_count;
  normalize();
end;

rule "deactivation acknowledged"
  command.kind = DEACTIVATE & command.stage = WAIT_PORT
  & !(port_valid & port_lane = command.lane)
==>
begin
  alias driver : drivers[command.lane] do
    driver.state := IDLE;
    undefine driver.expected;
    undefine driver.code;
  end;
  finish_command();
  normalize();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "pending equals active and last differs from fetched"
  forall lane : lane_t do
    lanes[lane].pending = (lanes[lane].active & lanes[lane].last != lanes[lane].fetched)
  end;

invariant "tables stay between the port and the driver"
  forall lane : lane_t do
    (drivers[lane].state = ACTIVE & lanes[lane].active) ->
      (distance(drivers[lane].expected, lanes[lane].fetched)
         <= distance(drivers[lane].expected, lanes[lane].last)
       & distance(drivers[lane].expected, lanes[lane].last)
         <= distance(drivers[lane].expected, drivers[lane].produced))
  end;

invariant "engine and driver agree on activity"
  forall lane : lane_t do
    (drivers[lane].state = ACTIVE -> lanes[lane].active)
    & (drivers[lane].state = IDLE -> !lanes[lane].active)
    & (drivers[lane].state = ACTIVATING -> (!lanes[lane].active | ACTIVATE_ACTIVE))
  end;

invariant "lost line is in flight"
  lost -> in_flight;

liveness "every posted index is fetched"
  command.kind = NO_COMMAND
  & forall lane : lane_t do
      drivers[lane].state = ACTIVE -> drivers[lane].expected = drivers[lane].produced
    end;
