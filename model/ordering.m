-- Tile-memory ordering of blt: commands, slot table, hazard tracker and write queue as messages

-- Sizes
-- Slot 0 holds the attachment, slot 1 the ring entry and slot 2 is the spare. A location is
-- {slot, half} numbered 2 * slot + half.
const
  COMMANDS: 3;
  PB_WRITES: 2;
  LOCATIONS: 6;
  RING_SLOT: 1;
  QUEUE_DEPTH: 2;
  PORT_DEPTH: 2;
  RELEASE_DEPTH: 3;

type
  command_id: 0..COMMANDS - 1;
  command_count: 0..COMMANDS;
  pb_id: 0..PB_WRITES - 1;
  pb_count: 0..PB_WRITES;
  location: 0..LOCATIONS - 1;
  slot_t: 0..2;
  half_t: 0..1;

  -- Data is the position of its writer in the specified order, 0 before any write
  value: 0..COMMANDS + PB_WRITES;
  mask: array[location] of boolean;
  values: array[location] of value;

  kind_t: enum {LOAD_ATTACHMENT, LOAD_RING, STORE, BLIT_IN_PLACE, BLIT_RING, CONFIG};
  format_t: enum {WIDE, RGB565};
  unit_t: enum {LOAD_UNIT, STORE_UNIT, BLIT_UNIT, NO_UNIT};
  command_state: enum {IDLE, SENT, REGISTERED, RUNNING, DONE, RETIRED};
  pb_state: enum {PB_IDLE, PB_SENT, PB_TRANSLATED, PB_LANDED};

  -- Attachment entry of the slot table; the spare is the other one of slots 0 and 2
  table_t: record
    slot: slot_t;
    half: half_t;
    format: format_t;
  end;

  command_t: record
    state: command_state;
    kind: kind_t;
    partial: boolean;
    format: format_t;
    order: value;
    reads: mask;
    writes: mask;
    read_live: boolean;
    write_live: boolean;
    reads_todo: mask;
    writes_todo: mask;
    writes_pending: mask;
    expected: values;
    prior: values;
  end;

  pb_t: record
    state: pb_state;
    order: value;
    tag: command_count;
    half_select: half_t;
    target: location;
    prior: value;
  end;

  message_type: enum {LD_REQUEST, LD_BEAT, ST_BEAT, READS_RELEASED, WRITES_RELEASED, COMPLETE, TOKEN};

  message_t: record
    kind: message_type;
    command: command_id;
    location: location;
    first: boolean;
    last: boolean;
  end;

  port_t: record
    count: 0..PORT_DEPTH;
    entry: array[0..PORT_DEPTH - 1] of message_t;
  end;

  release_t: record
    count: 0..RELEASE_DEPTH;
    entry: array[0..RELEASE_DEPTH - 1] of message_t;
  end;

  queue_entry_t: record
    command: command_id;
    location: location;
    last: boolean;
  end;

var
  -- Issuer and the specified order
  commands_sent: command_count;
  pbs_sent: pb_count;
  order_next: 1..COMMANDS + PB_WRITES + 1;
  spec_table: table_t;
  spec_memory: values;
  tokens_received: command_count;

  -- Block
  command: array[command_id] of command_t;
  pb: array[pb_id] of pb_t;
  registered: command_count;
  retired: command_count;
  table: table_t;
  memory: values;
  load_command: command_id;
  load_beat: message_t;
  store_command: command_id;
  blit_front: command_id;
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH - 1] of queue_entry_t;

  -- Messages
  load_request_port: port_t;
  load_data_port: port_t;
  store_data_port: port_t;
  release_channel: release_t;
  token_port: port_t;

  -- Memory interface
  memory_load_command: command_id;
  memory_load_left: mask;
  memory_store_open: boolean;

-- Locations

function tile(entry: table_t): mask;
var result: mask;
begin
  for l: location do
    result[l] := l / 2 = entry.slot & (entry.format = WIDE | l % 2 = entry.half);
  end;
  return result;
end;

function shadow(entry: table_t): mask;
var result: mask;
begin
  for l: location do
    if entry.format = WIDE then
      result[l] := l / 2 = 2 - entry.slot;
    else
      result[l] := l / 2 = entry.slot & l % 2 != entry.half;
    endif;
  end;
  return result;
end;

function ring(): mask;
var result: mask;
begin
  for l: location do
    result[l] := l / 2 = RING_SLOT;
  end;
  return result;
end;

function empty(): mask;
var result: mask;
begin
  for l: location do
    result[l] := false;
  end;
  return result;
end;

function join(a: mask; b: mask): mask;
var result: mask;
begin
  for l: location do
    result[l] := a[l] | b[l];
  end;
  return result;
end;

function any(a: mask): boolean;
begin
  return exists l: location do a[l] end;
end;

function overlap(a: mask; b: mask): boolean;
begin
  return exists l: location do a[l] & b[l] end;
end;

function lowest(a: mask): location;
begin
  for l: location do
    if a[l] then
      return l;
    endif;
  end;
  error "lowest of an empty mask";
end;

function count(a: mask): 0..LOCATIONS;
var result: 0..LOCATIONS;
begin
  result := 0;
  for l: location do
    if a[l] then
      result := result + 1;
    endif;
  end;
  return result;
end;

-- Slot table walk, the same for the specified order and for registration

function reads_of(kind: kind_t; partial: boolean; entry: table_t): mask;
begin
  switch kind
    case STORE, BLIT_IN_PLACE:
      return tile(entry);
    case BLIT_RING:
      if partial then
        return join(ring(), tile(entry));
      endif;
      return ring();
  endswitch;
  return empty();
end;

function writes_of(kind: kind_t; entry: table_t): mask;
begin
  switch kind
    case LOAD_ATTACHMENT, BLIT_RING:
      return tile(entry);
    case LOAD_RING:
      return ring();
    case BLIT_IN_PLACE:
      return shadow(entry);
  endswitch;
  return empty();
end;

procedure advance_table(var entry: table_t; kind: kind_t; format: format_t);
begin
  if kind = BLIT_IN_PLACE then
    if entry.format = WIDE then
      entry.slot := 2 - entry.slot;
    else
      entry.half := 1 - entry.half;
    endif;
  elsif kind = CONFIG then
    entry.slot := 0;
    entry.half := 0;
    entry.format := format;
  endif;
end;

function unit_of(kind: kind_t): unit_t;
begin
  switch kind
    case LOAD_ATTACHMENT, LOAD_RING:
      return LOAD_UNIT;
    case STORE:
      return STORE_UNIT;
    case BLIT_IN_PLACE, BLIT_RING:
      return BLIT_UNIT;
  endswitch;
  return NO_UNIT;
end;

function pb_location(entry: table_t; half_select: half_t): location;
begin
  if entry.format = WIDE then
    return 2 * entry.slot + half_select;
  endif;
  return 2 * entry.slot + entry.half;
end;

function live(c: command_id): boolean;
begin
  return command[c].state = REGISTERED | command[c].state = RUNNING;
end;

function pending(c: command_id): boolean;
begin
  return command[c].state = SENT | live(c);
end;

-- Ports and channels

procedure push(var port: port_t; message: message_t);
begin
  assert port.count < PORT_DEPTH "port overflow";
  port.entry[port.count] := message;
  port.count := port.count + 1;
end;

procedure pop(var port: port_t);
begin
  for i: 0..PORT_DEPTH - 2 do
    if i + 1 < port.count then
      port.entry[i] := port.entry[i + 1];
    endif;
  end;
  port.count := port.count - 1;
  undefine port.entry[port.count];
end;

procedure release(kind: message_type; c: command_id);
var message: message_t;
begin
  assert release_channel.count < RELEASE_DEPTH "release channel overflow";
  undefine message;
  message.kind := kind;
  message.command := c;
  release_channel.entry[release_channel.count] := message;
  release_channel.count := release_channel.count + 1;
end;

function release_space(): boolean;
begin
  return release_channel.count < RELEASE_DEPTH;
end;

-- Compare against the write queue

function queued(l: location): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do i < queue_count & queue[i].location = l end;
end;

-- Bank accesses and their checks

procedure read_bank(c: command_id; l: location);
begin
  assert memory[l] = command[c].expected[l] "read returns a value other than the latest older write";
  command[c].reads_todo[l] := false;
end;

-- A write may land only when no older command still has to read the location and every
-- older write of it has landed.
procedure write_bank(l: location; writer_order: value; prior: value; older_commands: command_count);
begin
  for o: command_id do
    if o < older_commands & pending(o) then
      assert !command[o].reads_todo[l] "write lands before an older read of the location";
      assert !command[o].writes_pending[l] "write lands before an older write of the location";
    endif;
  end;
  assert memory[l] = prior "write lands out of order";
  memory[l] := writer_order;
end;

procedure land_command_write(c: command_id; l: location);
begin
  for p: pb_id do
    if pb[p].state != PB_IDLE & pb[p].tag <= c then
      assert pb[p].state = PB_LANDED | pb[p].target != l "write lands before an older pixel backend write";
    endif;
  end;
  write_bank(l, command[c].order, command[c].prior[l], c);
  command[c].writes_pending[l] := false;
end;

-- Issuer

ruleset kind: kind_t; partial: boolean; format: format_t do
  rule "send command"
    commands_sent < COMMANDS
    & (kind = BLIT_RING | !partial)
    & (kind = CONFIG | format = WIDE)
  ==>
  var c: command_id;
  begin
    c := commands_sent;
    alias entry: command[c] do
      entry.state := SENT;
      entry.kind := kind;
      entry.partial := partial;
      entry.format := format;
      entry.order := order_next;
      entry.reads := reads_of(kind, partial, spec_table);
      entry.writes := writes_of(kind, spec_table);
      entry.reads_todo := entry.reads;
      entry.writes_todo := entry.writes;
      entry.writes_pending := entry.writes;
      for l: location do
        if entry.reads[l] then
          entry.expected[l] := spec_memory[l];
        endif;
      end;
      for l: location do
        if entry.writes[l] then
          entry.prior[l] := spec_memory[l];
          spec_memory[l] := order_next;
        endif;
      end;
    end;
    advance_table(spec_table, kind, format);
    order_next := order_next + 1;
    commands_sent := commands_sent + 1;
  endrule;
endruleset;

ruleset half_select: half_t do
  rule "send pixel backend write"
    pbs_sent < PB_WRITES
    & (spec_table.format = WIDE | half_select = 0)
  ==>
  var p: pb_id;
  begin
    p := pbs_sent;
    alias entry: pb[p] do
      entry.state := PB_SENT;
      entry.order := order_next;
      entry.tag := commands_sent;
      entry.half_select := half_select;
      entry.target := pb_location(spec_table, half_select);
      entry.prior := spec_memory[entry.target];
      spec_memory[entry.target] := order_next;
    end;
    order_next := order_next + 1;
    pbs_sent := pbs_sent + 1;
  endrule;
endruleset;

rule "receive token"
  token_port.count > 0
==>
begin
  alias message: token_port.entry[0] do
    if message.kind != TOKEN | message.command != tokens_received then
      error "token out of command order";
    endif;
  end;
  pop(token_port);
  tokens_received := tokens_received + 1;
endrule;

-- Registration in command order
-- A CONFIG holds back every later registration until it has been applied.

rule "register command"
  registered < commands_sent
  & (forall p: pb_id do pb[p].state != PB_SENT | pb[p].tag > registered end)
  & (forall c: command_id do command[c].state != REGISTERED | command[c].kind != CONFIG end)
==>
var c: command_id;
begin
  c := registered;
  alias entry: command[c] do
    assert reads_of(entry.kind, entry.partial, table) = entry.reads "registration resolves other reads than specified";
    assert writes_of(entry.kind, table) = entry.writes "registration resolves other writes than specified";
    if entry.kind != CONFIG then
      advance_table(table, entry.kind, entry.format);
    endif;
    entry.state := REGISTERED;
    entry.read_live := any(entry.reads);
    entry.write_live := any(entry.writes);
  end;
  registered := registered + 1;
endrule;

-- Start when older entries and older pixel backend writes of the same locations allow it.
-- A unit may start any of its startable entries, which covers the RTL's pick of the oldest.

function may_start(c: command_id): boolean;
begin
  for o: command_id do
    if o < c & live(o) then
      if command[o].write_live & overlap(command[c].reads, command[o].writes) then
        return false;
      endif;
      if command[o].read_live & overlap(command[c].writes, command[o].reads) then
        return false;
      endif;
      if command[o].write_live & overlap(command[c].writes, command[o].writes) then
        return false;
      endif;
    endif;
  end;
  for p: pb_id do
    if pb[p].state != PB_IDLE & pb[p].state != PB_LANDED & pb[p].tag <= c
       & (command[c].reads[pb[p].target] | command[c].writes[pb[p].target]) then
      return false;
    endif;
  end;
  return true;
end;

ruleset c: command_id do
  rule "start load"
    command[c].state = REGISTERED
    & unit_of(command[c].kind) = LOAD_UNIT
    & isundefined(load_command)
    & load_request_port.count < PORT_DEPTH
    & may_start(c)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := LD_REQUEST;
    message.command := c;
    push(load_request_port, message);
    load_command := c;
    command[c].state := RUNNING;
  endrule;

  rule "start store"
    command[c].state = REGISTERED
    & command[c].kind = STORE
    & isundefined(store_command)
    & may_start(c)
  ==>
  begin
    store_command := c;
    command[c].state := RUNNING;
  endrule;

  rule "start blit"
    command[c].state = REGISTERED
    & unit_of(command[c].kind) = BLIT_UNIT
    & isundefined(blit_front)
    & may_start(c)
  ==>
  begin
    blit_front := c;
    command[c].state := RUNNING;
  endrule;

  rule "apply config"
    command[c].state = REGISTERED
    & command[c].kind = CONFIG
    & (forall o: command_id do o >= c | command[o].state = DONE | command[o].state = RETIRED end)
    & (forall p: pb_id do pb[p].state = PB_IDLE | pb[p].state = PB_LANDED | pb[p].tag > c end)
  ==>
  begin
    advance_table(table, CONFIG, command[c].format);
    command[c].state := DONE;
  endrule;
endruleset;

-- Releases from the units

rule "receive release"
  release_channel.count > 0
==>
var c: command_id;
begin
  c := release_channel.entry[0].command;
  alias entry: command[c] do
    if entry.state != RUNNING then
      error "release for a command that is not running";
    endif;
    switch release_channel.entry[0].kind
      case READS_RELEASED:
        if unit_of(entry.kind) != BLIT_UNIT | !entry.read_live then
          error "unexpected read release";
        endif;
        entry.read_live := false;
      case WRITES_RELEASED:
        if unit_of(entry.kind) != BLIT_UNIT | entry.read_live | !entry.write_live then
          error "unexpected write release";
        endif;
        entry.write_live := false;
      case COMPLETE:
        if unit_of(entry.kind) = BLIT_UNIT & (entry.read_live | entry.write_live) then
          error "blit completes before its releases";
        endif;
        entry.read_live := false;
        entry.write_live := false;
        undefine entry.reads_todo;
        undefine entry.writes_todo;
        undefine entry.writes_pending;
        undefine entry.expected;
        undefine entry.prior;
        entry.state := DONE;
    else
      error "unexpected message on the release channel";
    endswitch;
  end;
  for i: 0..RELEASE_DEPTH - 2 do
    if i + 1 < release_channel.count then
      release_channel.entry[i] := release_channel.entry[i + 1];
    endif;
  end;
  release_channel.count := release_channel.count - 1;
  undefine release_channel.entry[release_channel.count];
endrule;

-- Retire in order and return tokens

rule "retire"
  retired < commands_sent
  & command[retired].state = DONE
  & token_port.count < PORT_DEPTH
==>
var message: message_t;
begin
  undefine message;
  message.kind := TOKEN;
  message.command := retired;
  push(token_port, message);
  command[retired].state := RETIRED;
  retired := retired + 1;
endrule;

-- Load engine and the memory interface

rule "memory takes load request"
  load_request_port.count > 0
==>
begin
  if load_request_port.entry[0].kind != LD_REQUEST | !isundefined(memory_load_command) then
    error "unexpected load request";
  endif;
  memory_load_command := load_request_port.entry[0].command;
  memory_load_left := command[memory_load_command].writes;
  pop(load_request_port);
endrule;

rule "memory sends load beat"
  !isundefined(memory_load_command)
  & load_data_port.count < PORT_DEPTH
==>
var message: message_t;
begin
  undefine message;
  message.kind := LD_BEAT;
  message.command := memory_load_command;
  message.location := lowest(memory_load_left);
  message.last := count(memory_load_left) = 1;
  push(load_data_port, message);
  memory_load_left[message.location] := false;
  if message.last then
    undefine memory_load_command;
    undefine memory_load_left;
  endif;
endrule;

rule "load engine takes beat"
  load_data_port.count > 0
  & isundefined(load_beat.command)
==>
begin
  if isundefined(load_command) then
    error "load beat without an outstanding request";
  endif;
  if load_data_port.entry[0].kind != LD_BEAT | load_data_port.entry[0].command != load_command then
    error "unexpected load beat";
  endif;
  load_beat := load_data_port.entry[0];
  pop(load_data_port);
endrule;

rule "load engine writes beat"
  !isundefined(load_beat.command)
  & !queued(load_beat.location)
  & (!load_beat.last | release_space())
==>
begin
  land_command_write(load_command, load_beat.location);
  if load_beat.last then
    release(COMPLETE, load_command);
    undefine load_command;
  endif;
  undefine load_beat;
endrule;

-- Store engine and the memory interface

rule "store engine reads word"
  !isundefined(store_command)
  & any(command[store_command].reads_todo)
  & store_data_port.count < PORT_DEPTH
  & !queued(lowest(command[store_command].reads_todo))
==>
var message: message_t;
begin
  alias entry: command[store_command] do
    undefine message;
    message.kind := ST_BEAT;
    message.command := store_command;
    message.location := lowest(entry.reads_todo);
    message.first := entry.reads_todo = entry.reads;
    message.last := count(entry.reads_todo) = 1;
    read_bank(store_command, message.location);
    push(store_data_port, message);
  end;
endrule;

rule "memory takes store beat"
  store_data_port.count > 0
  & release_space()
==>
begin
  alias message: store_data_port.entry[0] do
    if message.kind != ST_BEAT | message.first = memory_store_open then
      error "unexpected store beat";
    endif;
    memory_store_open := !message.last;
    if message.last then
      if isundefined(store_command) | store_command != message.command then
        error "store beat of no running store";
      endif;
      release(COMPLETE, message.command);
      undefine store_command;
    endif;
  end;
  pop(store_data_port);
endrule;

-- Blit pipeline
-- The front reads its sources and merge words in order. A destination word enters the write
-- queue after its own merge read, and the last word only after the last read.

rule "blit reads word"
  !isundefined(blit_front)
  & !queued(lowest(command[blit_front].reads_todo))
  & release_space()
==>
begin
  read_bank(blit_front, lowest(command[blit_front].reads_todo));
  if !any(command[blit_front].reads_todo) then
    release(READS_RELEASED, blit_front);
    undefine blit_front;
  endif;
endrule;

ruleset c: command_id do
  rule "blit queues word"
    command[c].state = RUNNING
    & unit_of(command[c].kind) = BLIT_UNIT
    & any(command[c].writes_todo)
    & queue_count < QUEUE_DEPTH
    & (forall o: command_id do o >= c | command[o].state != RUNNING | unit_of(command[o].kind) != BLIT_UNIT | !any(command[o].writes_todo) end)
    & !command[c].reads_todo[lowest(command[c].writes_todo)]
    & (count(command[c].writes_todo) > 1 | !any(command[c].reads_todo))
    & release_space()
  ==>
  var l: location;
  begin
    l := lowest(command[c].writes_todo);
    queue[queue_count].command := c;
    queue[queue_count].location := l;
    queue[queue_count].last := count(command[c].writes_todo) = 1;
    queue_count := queue_count + 1;
    command[c].writes_todo[l] := false;

    -- The window release stands for the tracker's 13-cycle timer, which must expire only
    -- after the last word is queued.
    if !any(command[c].writes_todo) then
      release(WRITES_RELEASED, c);
    endif;
  endrule;
endruleset;

rule "write queue head lands"
  queue_count > 0
  & (!queue[0].last | release_space())
==>
begin
  land_command_write(queue[0].command, queue[0].location);
  if queue[0].last then
    release(COMPLETE, queue[0].command);
  endif;
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
endrule;

-- Pixel backend writes, one at a time in arrival order
-- A write is translated once every command before it is registered and no CONFIG waits to
-- be applied, because CONFIG rewrites the slot table only when it applies.

ruleset p: pb_id do
  rule "translate pixel backend write"
    pb[p].state = PB_SENT
    & (forall q: pb_id do q >= p | pb[q].state = PB_LANDED end)
    & registered = pb[p].tag
    & (forall c: command_id do command[c].state != REGISTERED | command[c].kind != CONFIG end)
  ==>
  begin
    assert pb_location(table, pb[p].half_select) = pb[p].target "pixel backend write translated to another location than specified";
    pb[p].state := PB_TRANSLATED;
  endrule;

  rule "pixel backend write lands"
    pb[p].state = PB_TRANSLATED
    & !queued(pb[p].target)
    & (forall c: command_id do
         c >= pb[p].tag | !live(c)
         | !((command[c].read_live & command[c].reads[pb[p].target])
             | (command[c].write_live & command[c].writes[pb[p].target]))
       end)
  ==>
  begin
    write_bank(pb[p].target, pb[p].order, pb[p].prior, pb[p].tag);
    pb[p].state := PB_LANDED;
    undefine pb[p].prior;
  endrule;
endruleset;

-- End of the run

function finished(): boolean;
begin
  return tokens_received = COMMANDS & (forall p: pb_id do pb[p].state = PB_LANDED end);
end;

rule "idle after the run"
  finished()
==>
begin
endrule;

ruleset format: format_t do
  startstate "reset"
  begin
    undefine command;
    undefine pb;
    for c: command_id do
      command[c].state := IDLE;
    end;
    for p: pb_id do
      pb[p].state := PB_IDLE;
    end;
    commands_sent := 0;
    pbs_sent := 0;
    order_next := 1;
    tokens_received := 0;
    registered := 0;
    retired := 0;
    spec_table.slot := 0;
    spec_table.half := 0;
    spec_table.format := format;
    table := spec_table;
    for l: location do
      memory[l] := 0;
    end;
    spec_memory := memory;
    undefine load_command;
    undefine load_beat;
    undefine store_command;
    undefine blit_front;
    queue_count := 0;
    undefine queue;
    load_request_port.count := 0;
    undefine load_request_port.entry;
    load_data_port.count := 0;
    undefine load_data_port.entry;
    store_data_port.count := 0;
    undefine store_data_port.entry;
    token_port.count := 0;
    undefine token_port.entry;
    release_channel.count := 0;
    undefine release_channel.entry;
    undefine memory_load_command;
    undefine memory_load_left;
    memory_store_open := false;
  endstartstate;
endruleset;

-- Properties

invariant "tile memory equals the specified order after the run"
  finished() -> memory = spec_memory;

invariant "write queue within its depth"
  queue_count <= QUEUE_DEPTH;
