-- ===========================================================================
-- txp_pipeline.m : update slots, hint buffer and fetch arbiter by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  INDEX_SPAN   : 8;
  LINES        : 2;
  MAX_CODE     : 1;
  HINT_DEPTH   : 2;

  -- Commands reach the core at least this many clk_quarter edges apart,
  -- far fewer than one ring access takes.
  RING_GAP      : 2;

  BEAT_LIMIT    : 6;
  CONFIG_LIMIT  : 4;
  REVISIT_LIMIT : 5;

  -- Counterexample switches, all false in the checked model
  ACK_AT_WRITE   : false;
  NO_RESERVATION : false;
  NO_READY_HOLD  : false;

  -- Two rings of two entries never hold more takes than the port and three
  -- records, so the reservation is shown to matter with two records.
  RECORDS : NO_RESERVATION ? 2 : 3;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  index_t  : 0..INDEX_SPAN-1;
  line_t   : 0..LINES-1;
  choice_t : 0..LINES;
  code_t   : 0..MAX_CODE;
  phase_t  : 0..3;
  record_t : 0..RECORDS-1;
  fill_t   : 0..RECORDS;
  hint_t   : 0..HINT_DEPTH-1;
  hints_t  : 0..HINT_DEPTH;
  age_t    : 0..7;
  wait_t   : 0..7;
  gap_t    : 0..RING_GAP;

  table_entry : record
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

  slot_kind : enum { NO_SLOT, HINT, COMPLETION, CONFIG, REVISIT };

  slot_entry : record
    kind  : slot_kind;
    line  : line_t;
    value : index_t;
    age   : age_t;
  end;

  hint_entry : record
    line  : line_t;
    value : index_t;
  end;

  take_entry : record
    valid : boolean;
    line  : line_t;
    first : index_t;
    count : index_t;
  end;

  command_kind  : enum { NO_COMMAND, ACTIVATE, DEACTIVATE, RING_SIZE };
  command_stage : enum { WAIT_SLOT, IN_SLOT, WAIT_PORT };

  command_entry : record
    kind  : command_kind;
    stage : command_stage;
    line  : line_t;
    code  : code_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  phase        : phase_t;

  tables       : array [line_t] of table_entry;
  summary      : array [line_t] of boolean;
  pointer      : line_t;
  drivers      : array [line_t] of driver_entry;

  slot         : slot_entry;

  cpl_ready    : boolean;
  beat_valid   : boolean;
  beat_line    : line_t;
  beat_value   : index_t;
  beat_age     : age_t;

  north_valid  : boolean;
  north        : hint_entry;
  hint_count   : hints_t;
  hints        : array [hint_t] of hint_entry;

  record_count : fill_t;
  takes        : array [record_t] of take_entry;

  port_valid   : boolean;
  port_line    : line_t;
  port_first   : index_t;
  port_count   : index_t;

  command      : command_entry;
  ring_gap     : gap_t;
  config_wait  : wait_t;
  revisit_wait : wait_t;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function distance(origin : index_t; target : index_t) : index_t;
begin
  return (target + INDEX_SPAN - origin) % INDEX_SPAN;
end;

function ring_size(code : code_t) : index_t;
begin
  if code = 0 then
    return 1;
  else
    return 2;
  end;
end;

procedure rotate(var value : index_t; offset : index_t);
begin
  if !isundefined(value) then
    value := (value + INDEX_SPAN - offset) % INDEX_SPAN;
  end;
end;

-- Each line's indices are compared only with each other, so every line is
-- rotated to put its driver's next expected index (or its producer index
-- while idle) at 0.
procedure normalize();
var offset : index_t;
begin
  for line : line_t do
    if isundefined(drivers[line].expected) then
      offset := drivers[line].produced;
    else
      offset := drivers[line].expected;
    end;
    if offset != 0 then
      rotate(drivers[line].produced, offset);
      rotate(drivers[line].expected, offset);
      rotate(tables[line].last, offset);
      rotate(tables[line].fetched, offset);
      if north_valid then
        if north.line = line then
          rotate(north.value, offset);
        end;
      end;
      for entry : hint_t do
        if entry < hint_count then
          if hints[entry].line = line then
            rotate(hints[entry].value, offset);
          end;
        end;
      end;
      if beat_valid then
        if beat_line = line then
          rotate(beat_value, offset);
        end;
      end;
      if slot.kind = HINT | slot.kind = COMPLETION then
        if slot.line = line then
          rotate(slot.value, offset);
        end;
      end;
      for entry : record_t do
        if entry < record_count then
          if takes[entry].valid & takes[entry].line = line then
            rotate(takes[entry].first, offset);
          end;
        end;
      end;
      if port_valid then
        if port_line = line then
          rotate(port_first, offset);
        end;
      end;
    end;
  end;
end;

function may_post(line : line_t) : boolean;
var size : index_t;
begin
  alias driver : drivers[line] do
    size := ring_size(driver.code);
    if command.kind = RING_SIZE & command.line = line
       & ring_size(command.code) < size then
      size := ring_size(command.code);
    end;
    return distance(driver.expected, (driver.produced + 1) % INDEX_SPAN) <= size;
  end;
end;

-- ---------------------------------------------------------------------------
-- Slot choice, from the state before the slot edge
-- ---------------------------------------------------------------------------

function revisit_line_allowed(line : line_t) : boolean;
begin
  return summary[line] & !(slot.kind = REVISIT & slot.line = line & !NO_RESERVATION);
end;

function revisit_due() : boolean;
var free : fill_t;
begin
  free := RECORDS - record_count;
  if slot.kind = REVISIT & !NO_RESERVATION & free > 0 then
    free := free - 1;
  end;
  return free > 0 & exists line : line_t do revisit_line_allowed(line) end;
end;

function revisit_choice() : line_t;
begin
  if revisit_line_allowed(pointer) then
    return pointer;
  else
    return (pointer + 1) % LINES;
  end;
end;

function config_due() : boolean;
begin
  return command.kind != NO_COMMAND & command.stage = WAIT_SLOT;
end;

-- ---------------------------------------------------------------------------
-- Slot write at S+2
-- ---------------------------------------------------------------------------

procedure apply_index(line : line_t; value : index_t);
var ahead : index_t;
var held  : index_t;
begin
  alias entry : tables[line]; driver : drivers[line] do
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

procedure write_slot();
begin
  if slot.kind = NO_SLOT then
    return;
  end;
  alias entry : tables[slot.line] do
    switch slot.kind
    case HINT, COMPLETION:
      apply_index(slot.line, slot.value);
      if slot.kind = COMPLETION then
        assert slot.age + 1 <= BEAT_LIMIT "completion written late";
      end;

    case CONFIG:
      switch command.kind
      case ACTIVATE:
        entry.active  := true;
        entry.pending := false;
        entry.last    := drivers[slot.line].expected;
        entry.fetched := drivers[slot.line].expected;
        entry.code    := command.code;
        drivers[slot.line].state := ACTIVE;
        command.kind := NO_COMMAND;

      case DEACTIVATE:
        entry.active  := false;
        entry.pending := false;
        undefine entry.last;
        undefine entry.fetched;
        undefine entry.code;
        for entry : record_t do
          if entry < record_count then
            if takes[entry].valid & takes[entry].line = slot.line then
              takes[entry].valid := false;
              undefine takes[entry].first;
              undefine takes[entry].count;
            end;
          end;
        end;
        command.stage := WAIT_PORT;

      case RING_SIZE:
        entry.code := command.code;
        drivers[slot.line].code := command.code;
        command.kind := NO_COMMAND;
      end;

    case REVISIT:
      if entry.pending then
        assert record_count < RECORDS "hand-off record overflow";
        takes[record_count].valid := true;
        takes[record_count].line  := slot.line;
        takes[record_count].first := entry.fetched;
        takes[record_count].count := distance(entry.fetched, entry.last);
        record_count  := record_count + 1;
        entry.fetched := entry.last;
        entry.pending := false;
      end;

    case NO_SLOT:
    end;

    summary[slot.line] := entry.pending;
  end;
end;

-- ---------------------------------------------------------------------------
-- Fetch port at a clk_half edge
-- ---------------------------------------------------------------------------

procedure pop_record();
begin
  for entry : record_t do
    if entry < RECORDS-1 then
      takes[entry] := takes[entry+1];
    end;
  end;
  undefine takes[RECORDS-1];
  record_count := record_count - 1;
end;

procedure serve_port(ready : boolean);
begin
  if port_valid & ready then
    alias driver : drivers[port_line] do
      assert driver.state = ACTIVE | driver.state = DEACTIVATING
        "descriptor of a queue that is not active";
      assert port_first = driver.expected "descriptor out of order or repeated";
      assert port_count > 0 "empty descriptor";
      assert port_count <= distance(driver.expected, driver.produced)
        "descriptor beyond the posted index";
      driver.expected := (driver.expected + port_count) % INDEX_SPAN;
    end;
    port_valid := false;
    undefine port_line;
    undefine port_first;
    undefine port_count;
  end;

  -- A record emptied by a deactivation is retired without a descriptor.
  if record_count > 0 then
    if !takes[0].valid then
      pop_record();
    elsif !port_valid then
      port_valid := true;
      port_line  := takes[0].line;
      port_first := takes[0].first;
      port_count := takes[0].count;
      pop_record();
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start, after the initialization sweep
-- ---------------------------------------------------------------------------

startstate "sweep done"
begin
  phase := 0;
  for line : line_t do
    tables[line].active  := false;
    tables[line].pending := false;
    undefine tables[line].last;
    undefine tables[line].fetched;
    undefine tables[line].code;
    summary[line] := false;
    drivers[line].state    := IDLE;
    drivers[line].produced := 0;
    undefine drivers[line].expected;
    undefine drivers[line].code;
  end;
  pointer := 0;

  slot.kind := NO_SLOT;
  undefine slot.line;
  undefine slot.value;
  undefine slot.age;

  cpl_ready  := true;
  beat_valid := false;
  undefine beat_line;
  undefine beat_value;
  undefine beat_age;

  north_valid := false;
  undefine north;
  hint_count := 0;
  undefine hints;

  record_count := 0;
  undefine takes;

  port_valid := false;
  undefine port_line;
  undefine port_first;
  undefine port_count;

  command.kind := NO_COMMAND;
  undefine command.stage;
  undefine command.line;
  undefine command.code;
  ring_gap     := 0;
  config_wait  := 0;
  revisit_wait := 0;
end;

-- ---------------------------------------------------------------------------
-- Driver, between clock edges
-- ---------------------------------------------------------------------------

ruleset line : line_t do

  rule "driver posts an index"
    drivers[line].state = ACTIVE & may_post(line)
  ==>
  begin
    drivers[line].produced := (drivers[line].produced + 1) % INDEX_SPAN;
  end;

  rule "driver deactivates"
    command.kind = NO_COMMAND & ring_gap = 0 & drivers[line].state = ACTIVE
  ==>
  begin
    drivers[line].state := DEACTIVATING;
    command.kind  := DEACTIVATE;
    command.stage := WAIT_SLOT;
    command.line  := line;
  end;

  ruleset code : code_t do

    rule "driver activates"
      command.kind = NO_COMMAND & ring_gap = 0 & drivers[line].state = IDLE
    ==>
    begin
      drivers[line].state    := ACTIVATING;
      drivers[line].expected := drivers[line].produced;
      drivers[line].code     := code;
      command.kind  := ACTIVATE;
      command.stage := WAIT_SLOT;
      command.line  := line;
      command.code  := code;
      normalize();
    end;

    rule "driver changes the ring size"
      command.kind = NO_COMMAND & ring_gap = 0 & drivers[line].state = ACTIVE
      & distance(drivers[line].expected, drivers[line].produced) <= ring_size(code)
    ==>
    begin
      command.kind  := RING_SIZE;
      command.stage := WAIT_SLOT;
      command.line  := line;
      command.code  := code;
    end;

  end;

end;

-- ---------------------------------------------------------------------------
-- One clk_core edge
-- ---------------------------------------------------------------------------

-- hint_in and cpl_in name the line of a doorbell or a completion beat
-- offered at this edge, LINES meaning none. fch_ready is sampled only at
-- clk_half edges.
ruleset hint_in : choice_t; cpl_in : choice_t; fch_ready : boolean do

  rule "clk_core edge"
    (hint_in = LINES | phase = 3)
    & (!fch_ready | phase % 2 = 1)
  ==>
  var next_phase   : phase_t;
  var slot_edge    : boolean;
  var next_kind    : slot_kind;
  var next_line    : line_t;
  var next_value   : index_t;
  var next_age     : age_t;
  var old_port     : boolean;
  var old_port_line : line_t;
  var port_waiting : boolean;
  begin
    next_phase := (phase + 1) % 4;
    slot_edge  := next_phase % 2 = 0;
    old_port   := port_valid;
    port_waiting := command.kind = DEACTIVATE & command.stage = WAIT_PORT;
    if port_valid then
      old_port_line := port_line;
    end;

    -- Slot choice from the state before the edge
    next_kind := NO_SLOT;
    if slot_edge then
      if hint_count > 0 then
        next_kind  := HINT;
        next_line  := hints[0].line;
        next_value := hints[0].value;
      elsif beat_valid then
        next_kind  := COMPLETION;
        next_line  := beat_line;
        next_value := beat_value;
        next_age   := beat_age;
      elsif config_due() then
        next_kind := CONFIG;
        next_line := command.line;
      elsif revisit_due() then
        next_kind := REVISIT;
        next_line := revisit_choice();
      end;
    end;

    -- Waiting time of a due configuration
    if slot_edge & config_due() then
      if next_kind = CONFIG then
        config_wait := 0;
      else
        assert config_wait < CONFIG_LIMIT "configuration slot starved";
        config_wait := config_wait + 1;
      end;
    end;

    -- Waiting time of a due revisit
    if slot_edge then
      if revisit_due() & next_kind != REVISIT then
        assert revisit_wait < REVISIT_LIMIT "revisit slot starved";
        revisit_wait := revisit_wait + 1;
      else
        revisit_wait := 0;
      end;
    end;

    -- Fetch port and records
    if slot_edge then
      serve_port(fch_ready);
    end;

    -- S+2 write of the slot in flight
    if slot_edge then
      write_slot();
    end;

    -- Deactivation acknowledge
    if command.kind = DEACTIVATE & command.stage = WAIT_PORT then
      if ACK_AT_WRITE then
        if !(old_port & old_port_line = command.line) then
          drivers[command.line].state := IDLE;
          undefine drivers[command.line].expected;
          undefine drivers[command.line].code;
          command.kind := NO_COMMAND;
        end;
      end;
    end;

    -- New slot at S
    if slot_edge then
      if next_kind = HINT then
        for entry : hint_t do
          if entry < HINT_DEPTH-1 then
            hints[entry] := hints[entry+1];
          end;
        end;
        undefine hints[HINT_DEPTH-1];
        hint_count := hint_count - 1;
      elsif next_kind = COMPLETION then
        beat_valid := false;
        undefine beat_line;
        undefine beat_value;
        undefine beat_age;
      elsif next_kind = REVISIT then
        pointer := (next_line + 1) % LINES;
      elsif next_kind = CONFIG then
        command.stage := IN_SLOT;
      end;
      slot.kind := next_kind;
      if next_kind = NO_SLOT then
        undefine slot.line;
      else
        slot.line := next_line;
      end;
      if next_kind = HINT | next_kind = COMPLETION then
        slot.value := next_value;
      else
        undefine slot.value;
      end;
      if next_kind = COMPLETION then
        slot.age := next_age;
      else
        undefine slot.age;
      end;
    end;

    -- Beat and slot ages
    if beat_valid then
      beat_age := beat_age + 1;
    end;
    if slot.kind = COMPLETION then
      slot.age := slot.age + 1;
    end;

    -- Completion acceptance
    if cpl_in != LINES & cpl_ready then
      assert !beat_valid "completion beat overwritten";
      beat_valid := true;
      beat_line  := cpl_in;
      beat_value := drivers[cpl_in].produced;
      beat_age   := 0;
    end;

    -- Hint buffer push one edge after the clk_quarter capture
    -- The buffer is checked to be empty at every push, which is stronger
    -- than no overflow of its four entries.
    if north_valid then
      assert hint_count = 0 "hint pushed behind a buffered hint";
      hints[hint_count] := north;
      hint_count := hint_count + 1;
      north_valid := false;
      undefine north;
    end;
    if hint_in != LINES then
      north_valid := true;
      north.line  := hint_in;
      north.value := drivers[hint_in].produced;
    end;

    phase := next_phase;

    -- Deactivation acknowledge, from the port after the write
    if !ACK_AT_WRITE & port_waiting & !(old_port & old_port_line = command.line) then
      drivers[command.line].state := IDLE;
      undefine drivers[command.line].expected;
      undefine drivers[command.line].code;
      command.kind := NO_COMMAND;
    end;

    if ring_gap > 0 & next_phase = 0 then
      ring_gap := ring_gap - 1;
    end;
    if command.kind = NO_COMMAND & !isundefined(command.stage) then
      ring_gap := RING_GAP;
    end;
    if command.kind = NO_COMMAND then
      undefine command.stage;
      undefine command.line;
      undefine command.code;
      config_wait := 0;
    end;

    -- host_cpl_ready for the next edge
    cpl_ready := (NO_READY_HOLD | !(config_due() | revisit_due()))
                 & (!beat_valid | (phase % 2 = 1 & hint_count = 0));

    normalize();
  end;

end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "pending equals active and last differs from fetched"
  forall line : line_t do
    tables[line].pending = (tables[line].active & tables[line].last != tables[line].fetched)
  end;

invariant "summary bit equals the line's pending bit"
  forall line : line_t do
    summary[line] = tables[line].pending
  end;

invariant "tables stay between the port and the driver"
  forall line : line_t do
    (drivers[line].state = ACTIVE & tables[line].active) ->
      (distance(drivers[line].expected, tables[line].fetched)
         <= distance(drivers[line].expected, tables[line].last)
       & distance(drivers[line].expected, tables[line].last)
         <= distance(drivers[line].expected, drivers[line].produced))
  end;

invariant "engine and driver agree on activity"
  forall line : line_t do
    (drivers[line].state = ACTIVE -> tables[line].active)
    & ((drivers[line].state = IDLE | drivers[line].state = ACTIVATING) -> !tables[line].active)
  end;

invariant "no taken work of an idle queue"
  forall line : line_t do
    drivers[line].state = IDLE ->
      (!(port_valid & port_line = line)
       & forall entry : record_t do
           entry < record_count -> !(takes[entry].valid & takes[entry].line = line)
         end)
  end;
