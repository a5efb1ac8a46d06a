-- Blit pipeline and bank arbiter of blt, cycle by cycle

-- Sizes
-- A word is {bank, address}, numbered ADDRESSES * bank + address. Addresses 2 and 3 are
-- written by the second blit and by no other blit.
const
  BANKS: 2;
  ADDRESSES: 4;
  WORDS: 8;
  COMMANDS: 6;
  MAX_GROUPS: 16;
  QUEUE_DEPTH: 4;
  PIPE_STAGES: 8;
  WRITE_WINDOW: 13;
  WRITE_LIMIT: 13;
  AGE_LIMIT: 4;
  GROUP_WAIT_LIMIT: 2;
  HEAD_WAIT_LIMIT: 12;
  STORE_WAIT_LIMIT: AGE_LIMIT + 1;
  WRITER_WAIT_LIMIT: 2 * AGE_LIMIT + 1;
  COUNT_MAX: 31;

  -- Commands in command order
  FIRST_BLIT: 0;
  SECOND_BLIT: 1;
  THIRD_BLIT: 2;
  STORE: 3;
  LOAD: 4;
  BACKEND: 5;

type
  bank_t: 0..BANKS - 1;
  word_t: 0..WORDS - 1;
  words_t: array[word_t] of boolean;
  banks_t: array[bank_t] of boolean;
  command_t: 0..COMMANDS - 1;
  job_t: 0..2;
  group_t: 0..MAX_GROUPS - 1;
  group_count: 0..MAX_GROUPS;

  -- Data is the index of its writer in command order plus one, 0 before any write
  version_t: 0..COMMANDS;
  count_t: 0..COUNT_MAX;
  window_t: 0..WRITE_WINDOW;
  age_t: 0..AGE_LIMIT;

  first_shape_t: enum {SPLIT_MERGE, SHARED_MERGE, WHOLE_WORD};
  second_shape_t: enum {LONG_WORDS, SLOW_WORD, SHORT_WORDS, READS_FIRST};
  third_shape_t: enum {NO_THIRD, THIRD_READS_FIRST};

  group_info: record
    reads: words_t;
    merge: boolean;
    merge_word: word_t;
    destination: word_t;
    first: boolean;
    last: boolean;
    last_of_job: boolean;
  end;

  tracker_entry: record
    started: boolean;
    live_read: boolean;
    live_write: boolean;
    window: window_t;
    done: boolean;
  end;

  front_stage: record
    valid: boolean;
    job: job_t;
    index: group_t;
  end;

  tap_stage: record
    valid: boolean;
    job: job_t;
    index: group_t;
    merge_issued: boolean;
  end;

  -- A1 holds a group or, after a split, the merge read of its first group alone
  request_stage: record
    valid: boolean;
    job: job_t;
    index: group_t;
    merge_only: boolean;
    merge: boolean;
    first: boolean;
  end;

  pipe_slot: record
    valid: boolean;
    job: job_t;
    index: group_t;
    merge_only: boolean;
    first: boolean;
    refused: boolean;
  end;

  queue_entry: record
    word: word_t;
    job: job_t;
    last_of_job: boolean;
    age: count_t;
    delayed: boolean;
  end;

  store_engine: record
    active: boolean;
    request: boolean;
    age: age_t;
    wait: count_t;
  end;

  -- A load or backend word waits for the writer in its request and is then carried by it
  writer_source: record
    active: boolean;
    request: boolean;
    wait: count_t;
  end;

  bank_writer: record
    valid: boolean;
    source: command_t;
    age: age_t;
  end;

var
  -- Scenario, fixed at reset
  first_shape: first_shape_t;
  second_shape: second_shape_t;
  third_shape: third_shape_t;
  store_word: word_t;
  load_word: word_t;
  backend_word: word_t;

  -- Hazard tracker
  tracker: array[command_t] of tracker_entry;
  reads_done: boolean;
  reads_done_job: job_t;
  writes_done: boolean;
  writes_done_job: job_t;
  store_done: boolean;
  load_done: boolean;
  backend_done: boolean;

  -- Blit front (A0) and grant stage (A1)
  job_valid: boolean;
  job: job_t;
  intake: front_stage;
  walk: front_stage;
  lane: front_stage;
  tap: tap_stage;
  request: request_stage;
  request_refused: boolean;

  -- Pipeline to W, merge buffer and write queue
  pipe: array[1..PIPE_STAGES] of pipe_slot;
  open_word: boolean;
  open_age: count_t;
  open_delayed: boolean;
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH - 1] of queue_entry;

  -- Command side: the store, the writer's two sources and the writer, with the writer
  -- ahead of the store in the rotation and the load first for the writer
  store: store_engine;
  load: writer_source;
  backend: writer_source;
  writer: bank_writer;
  writer_ahead: boolean;
  load_first: boolean;

  -- Tile memory and waits
  memory: array[word_t] of version_t;
  group_wait: count_t;
  head_wait: count_t;

-- Words

function word(bank: bank_t; address: 0..ADDRESSES - 1): word_t;
begin
  return ADDRESSES * bank + address;
end;

function bank_of(w: word_t): bank_t;
begin
  return w / ADDRESSES;
end;

function no_words(): words_t;
var result: words_t;
begin
  for w: word_t do
    result[w] := false;
  end;
  return result;
end;

-- Job scripts
-- The reads of a group are those left after the reuse test. Within a job no source word is
-- written and the window is cleared at the first group of every job, so the reuse test only
-- removes reads.

function groups_of(j: job_t): group_count;
begin
  if j = 2 then
    if third_shape = NO_THIRD then
      return 0;
    endif;
    return 1;
  endif;
  if j = 0 then
    if first_shape = SPLIT_MERGE then
      return 2;
    endif;
    return 1;
  endif;
  switch second_shape
    case LONG_WORDS:
      return 16;
    case SLOW_WORD:
      return 4;
    case SHORT_WORDS:
      return 4;
  endswitch;
  return 1;
end;

function second_destination(n: 0..3): word_t;
begin
  switch n
    case 0:
      return word(1, 2);
    case 1:
      return word(0, 2);
    case 2:
      return word(1, 3);
  endswitch;
  return word(0, 3);
end;

function group(j: job_t; index: group_t): group_info;
var
  result: group_info;
  per_word: 1..4;
begin
  result.reads := no_words();
  result.merge := false;
  undefine result.merge_word;
  result.last_of_job := index = groups_of(j) - 1;
  if j = 0 then
    result.destination := word(0, 0);
    switch first_shape
      case SPLIT_MERGE:
        -- RGB565 or two lanes: two groups a word, merge read on a bank the window reads
        result.first := index = 0;
        result.last := index = 1;
        if index = 0 then
          result.reads[word(0, 1)] := true;
          result.merge := true;
          result.merge_word := word(0, 0);
        else
          result.reads[word(1, 1)] := true;
        endif;
      case SHARED_MERGE:
        result.first := true;
        result.last := true;
        result.reads[word(1, 1)] := true;
        result.merge := true;
        result.merge_word := word(0, 0);
      case WHOLE_WORD:
        result.first := true;
        result.last := true;
        result.reads[word(0, 1)] := true;
        result.reads[word(1, 1)] := true;
    endswitch;
  elsif j = 2 then
    -- Reads the first blit's destination right behind the second blit
    result.destination := word(1, 0);
    result.reads[word(0, 0)] := true;
    result.first := true;
    result.last := true;
  else
    switch second_shape
      case LONG_WORDS:
        -- RGB565 at two lanes: four groups a word, the first word with a split merge read
        per_word := 4;
      case SLOW_WORD:
        per_word := 4;
      case SHORT_WORDS:
        per_word := 1;
      case READS_FIRST:
        per_word := 1;
    endswitch;
    if second_shape = READS_FIRST then
      result.destination := word(1, 0);
      result.reads[word(0, 0)] := true;
      result.reads[word(1, 1)] := true;
    elsif second_shape = SLOW_WORD then
      -- One word of four groups with a split merge read, which meets the write limit exactly
      result.destination := word(1, 2);
      result.reads[word(1, 1)] := true;
      if index = 0 then
        result.merge := true;
        result.merge_word := result.destination;
      endif;
    else
      result.destination := second_destination(index / per_word);
      result.reads[word(0, 1)] := true;
      result.reads[word(1, 1)] := true;
      if index = 0 & second_shape = LONG_WORDS then
        result.merge := true;
        result.merge_word := result.destination;
      endif;
    endif;
    result.first := index % per_word = 0;
    result.last := index % per_word = per_word - 1;
  endif;
  return result;
end;

-- Locations each command registers, and the version every access must see

function reads_of(c: command_t): words_t;
var
  result: words_t;
  g: group_info;
begin
  result := no_words();
  if c = STORE then
    result[store_word] := true;
  elsif c < STORE then
    for i: group_t do
      if i < groups_of(c) then
        g := group(c, i);
        for w: word_t do
          result[w] := result[w] | g.reads[w];
        end;
        if g.merge then
          result[g.merge_word] := true;
        endif;
      endif;
    end;
  endif;
  return result;
end;

function writes_of(c: command_t): words_t;
var
  result: words_t;
  g: group_info;
begin
  result := no_words();
  if c = LOAD then
    result[load_word] := true;
  elsif c = BACKEND then
    result[backend_word] := true;
  elsif c < STORE then
    for i: group_t do
      if i < groups_of(c) then
        g := group(c, i);
        result[g.destination] := true;
      endif;
    end;
  endif;
  return result;
end;

function specified(c: command_t; w: word_t): version_t;
var writes: words_t;
begin
  for o: command_t do
    if COMMANDS - 1 - o < c then
      writes := writes_of(COMMANDS - 1 - o);
      if writes[w] then
        return COMMANDS - o;
      endif;
    endif;
  end;
  return 0;
end;

function overlap(a: words_t; b: words_t): boolean;
begin
  return exists w: word_t do a[w] & b[w] end;
end;

-- Hazard tracker start rule

function may_start(c: command_t): boolean;
begin
  if tracker[c].started then
    return false;
  endif;
  for o: command_t do
    if o < c then
      if tracker[o].live_write & overlap(reads_of(c), writes_of(o)) then
        return false;
      endif;
      if tracker[o].live_read & overlap(writes_of(c), reads_of(o)) then
        return false;
      endif;
      if tracker[o].live_write & overlap(writes_of(c), writes_of(o)) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- The blit unit starts the oldest blit that may start
function next_blit(): command_t;
begin
  if may_start(FIRST_BLIT) then
    return FIRST_BLIT;
  elsif may_start(SECOND_BLIT) then
    return SECOND_BLIT;
  endif;
  return THIRD_BLIT;
end;

-- Grant stage

function queued(w: word_t): boolean;
begin
  return exists i: 0..QUEUE_DEPTH - 1 do i < queue_count & queue[i].word = w end;
end;

function request_words(): words_t;
var
  result: words_t;
  g: group_info;
begin
  result := no_words();
  if request.valid then
    g := group(request.job, request.index);
    if !request.merge_only then
      result := g.reads;
    endif;
    if request.merge then
      result[g.merge_word] := true;
    endif;
  endif;
  return result;
end;

function banks_of(words: words_t): banks_t;
var result: banks_t;
begin
  for b: bank_t do
    result[b] := exists w: word_t do words[w] & bank_of(w) = b end;
  end;
  return result;
end;

function side_word(c: command_t): word_t;
begin
  if c = STORE then
    return store_word;
  elsif c = BACKEND then
    return backend_word;
  endif;
  return load_word;
end;

procedure read_bank(c: command_t; w: word_t);
begin
  assert memory[w] = specified(c, w) "read returns another version than specified";
end;

procedure write_bank(c: command_t; w: word_t);
begin
  assert memory[w] = specified(c, w) "word written out of order";
  memory[w] := c + 1;
end;

procedure count_up(var counter: count_t);
begin
  if counter < COUNT_MAX then
    counter := counter + 1;
  endif;
end;

-- End of the run

function last_version(w: word_t): version_t;
var writes: words_t;
begin
  for o: command_t do
    writes := writes_of(COMMANDS - 1 - o);
    if writes[w] then
      return COMMANDS - o;
    endif;
  end;
  return 0;
end;

function pipe_empty(): boolean;
begin
  return !request.valid & !tap.valid & !lane.valid & !walk.valid & !intake.valid & !job_valid
    & (forall k: 1..PIPE_STAGES do !pipe[k].valid end) & queue_count = 0;
end;

function writes(c: command_t): boolean;
begin
  return writer.valid & writer.source = c;
end;

function finished(): boolean;
begin
  return forall c: command_t do tracker[c].done end;
end;

-- Something can still change: a request, a word in flight, a timer, a pulse, an engine
-- waiting for memory, or a command that may start. Without this the run is stuck.
function busy(): boolean;
begin
  return !pipe_empty() | store.active | load.active | backend.active
    | reads_done | writes_done | store_done | load_done | backend_done
    | (exists c: command_t do tracker[c].window > 0 | may_start(c) end);
end;

-- Whether the store's room, the load's beat or the backend's transfer can matter in this
-- cycle. The clock rule fires with each choice only where it does, which keeps the rules
-- fired down without losing a behaviour.
function can_raise(c: command_t): boolean;
begin
  if c = STORE then
    return (store.active & !store.request) | (!store.active & may_start(STORE));
  elsif c = LOAD then
    return load.active & !load.request & !writes(LOAD);
  endif;
  return (backend.active & !backend.request & !writes(BACKEND)) | (!backend.active & may_start(BACKEND));
end;

-- One clock cycle
-- The compare of a request with the write queue is taken here in A1 against the queue as it
-- is in A1. The RTL computes it a cycle ahead against the queue after the edge, which is the
-- same, and so are its registered claims, because a command-side request is held until it
-- is granted.

-- A dropped pixel backend write (drop_offer) is offered to the writer for one cycle and never
-- granted. It is offered only while the backend has no write of its own and a load beat waits.

ruleset store_room: boolean; load_beat: boolean; backend_arrives: boolean; drop_offer: boolean do
  rule "clock"
    !finished() & busy()
    & (!store_room | can_raise(STORE)) & (!load_beat | can_raise(LOAD))
    & (!backend_arrives | can_raise(BACKEND))
    & (!drop_offer | (load.request & !backend.active))
  ==>
  var
    words: words_t;
    group_banks: banks_t;
    held: banks_t;
    urgent: banks_t;
    aged_banks: banks_t;
    head_bank: banks_t;
    selects: array[bank_t] of 0..4;
    store_requested: boolean;
    writer_requested: boolean;
    writer_free: boolean;
    take_load: boolean;
    take_backend: boolean;
    group_hit: boolean;
    group_clear: boolean;
    group_grant: boolean;
    head_grant: boolean;
    store_hit: boolean;
    store_claim: boolean;
    store_live: boolean;
    writer_word: word_t;
    writer_claim: boolean;
    writer_live: boolean;
    writer_hit: boolean;
    writer_aged_here: boolean;
    writer_wants: boolean;
    store_aged_here: boolean;
    store_wants: boolean;
    lower_free: boolean;
    pick_group: boolean;
    pick_head: boolean;
    pick_writer: boolean;
    pick_store: boolean;
    writer_grant: boolean;
    store_grant: boolean;
    load_grant: boolean;
    backend_grant: boolean;
    front_move: boolean;
    walk_move: boolean;
    split: boolean;
    merge_pending: boolean;
    walk_last: boolean;
    intake_take: boolean;
    intake_accept: boolean;
    blit_load: boolean;
    store_start: boolean;
    load_start: boolean;
    backend_start: boolean;
    push: boolean;
    backlog: boolean;
    new_entry: queue_entry;
    slot: pipe_slot;
    tap_group: group_info;
    w_group: group_info;
    push_age: count_t;
    push_delayed: boolean;
    release_job: command_t;
    head_valid: boolean;
  begin
    -- Blit group and queue head
    words := request_words();
    group_banks := banks_of(words);
    group_hit := exists w: word_t do words[w] & queued(w) end;
    group_clear := request.valid & !group_hit;
    head_valid := queue_count > 0;

    -- Command side. An aged request still held by the compare does not compete at all.
    store_hit := queued(store_word);
    store_claim := store.request & store.age = AGE_LIMIT & !store_hit;
    store_live := store.request & store.age < AGE_LIMIT;
    if writer.valid then
      writer_word := side_word(writer.source);
      writer_hit := queued(writer_word);
    else
      undefine writer_word;
      writer_hit := false;
    endif;
    writer_claim := writer.valid & writer.age = AGE_LIMIT & !writer_hit;
    writer_live := writer.valid & writer.age < AGE_LIMIT;

    -- Banks above the group, and the banks a group clear of the compare holds
    for b: bank_t do
      urgent[b] := queue_count = QUEUE_DEPTH & bank_of(queue[0].word) = b;
      head_bank[b] := head_valid & bank_of(queue[0].word) = b;
      aged_banks[b] := (store_claim & bank_of(store_word) = b)
        | (writer_claim & bank_of(writer_word) = b);
      held[b] := group_clear & group_banks[b];
    end;
    group_grant := group_clear
      & !(exists b: bank_t do group_banks[b] & (urgent[b] | aged_banks[b]) end)
      & !(request.merge & store_claim);

    -- Per bank: full queue head, aged claims, held group, head, then writer or store in
    -- rotation. A requester picked for a bank drives its address even when the compare or
    -- the merge read then keeps its enable low.
    head_grant := false;
    writer_grant := false;
    store_grant := false;
    for b: bank_t do
      writer_aged_here := writer_claim & bank_of(writer_word) = b;
      writer_wants := writer_live & bank_of(writer_word) = b;
      store_aged_here := store_claim & bank_of(store_word) = b;
      store_wants := store_live & bank_of(store_word) = b;
      lower_free := !urgent[b] & !aged_banks[b] & !held[b] & !head_bank[b];

      pick_group := held[b] & !urgent[b] & !aged_banks[b];
      pick_head := urgent[b] | (head_bank[b] & !aged_banks[b] & !held[b]);
      pick_writer := (!urgent[b] & writer_aged_here & !(store_aged_here & !writer_ahead))
        | (lower_free & writer_wants & !(store_wants & !writer_ahead));
      pick_store := (!urgent[b] & store_aged_here & !(writer_aged_here & writer_ahead))
        | (lower_free & store_wants & !(writer_wants & writer_ahead));

      selects[b] := 0;
      if pick_group then
        selects[b] := selects[b] + 1;
      endif;
      if pick_head then
        selects[b] := selects[b] + 1;
        head_grant := true;
      endif;
      if pick_writer then
        selects[b] := selects[b] + 1;
        writer_grant := writer_grant | writer_claim | !writer_hit;
      endif;
      if pick_store then
        selects[b] := selects[b] + 1;
        store_grant := store_grant | store_claim | (!store_hit & !(group_grant & request.merge));
      endif;
      assert selects[b] <= 1 "two requesters drive one bank's address";
      assert !(group_grant & group_banks[b]) | pick_group "group granted a bank it does not drive";
    end;
    load_grant := writer_grant & writer.source = LOAD;
    backend_grant := writer_grant & writer.source = BACKEND;
    assert !(store_grant & group_grant & request.merge) "store and merge read in one cycle";
    store_requested := store.request;
    writer_requested := writer.valid;

    -- Bank accesses
    if group_grant then
      for w: word_t do
        if words[w] then
          read_bank(request.job, w);
        endif;
      end;
    endif;
    if store_grant then
      read_bank(STORE, store_word);
    endif;
    if head_grant then
      if queue[0].delayed = false then
        assert queue[0].age <= WRITE_LIMIT "grant to write above the limit for a word never refused a bank";
      endif;
      write_bank(queue[0].job, queue[0].word);
    endif;
    if writer_grant then
      write_bank(writer.source, writer_word);
    endif;

    -- Bounded waits
    if request.valid & !group_grant then
      count_up(group_wait);
    else
      group_wait := 0;
    endif;
    if head_valid & !head_grant then
      count_up(head_wait);
    else
      head_wait := 0;
    endif;
    if store.request & !store_grant then
      count_up(store.wait);
    else
      store.wait := 0;
    endif;
    if (load.request | writes(LOAD)) & !load_grant then
      count_up(load.wait);
    else
      load.wait := 0;
    endif;
    if (backend.request | writes(BACKEND)) & !backend_grant then
      count_up(backend.wait);
    else
      backend.wait := 0;
    endif;
    assert group_wait <= GROUP_WAIT_LIMIT "blit group waits too long";
    assert head_wait <= HEAD_WAIT_LIMIT "queue head waits too long";
    assert store.wait <= STORE_WAIT_LIMIT "store waits too long";
    assert load.wait <= WRITER_WAIT_LIMIT & backend.wait <= WRITER_WAIT_LIMIT "load or backend word waits too long";

    -- Tracker starts, from the live flags of this cycle
    blit_load := may_start(next_blit()) & (!job_valid | !intake.valid);
    store_start := may_start(STORE) & !store.active;
    load_start := may_start(LOAD) & !load.active;
    backend_start := may_start(BACKEND) & !backend.active;

    -- Tracker releases
    for c: command_t do
      if tracker[c].window > 0 then
        if tracker[c].window = 1 then
          tracker[c].live_write := false;
        endif;
        tracker[c].window := tracker[c].window - 1;
      endif;
    end;
    if reads_done then
      tracker[reads_done_job].live_read := false;
      tracker[reads_done_job].window := WRITE_WINDOW;
    endif;
    if writes_done then
      release_job := writes_done_job;
      tracker[release_job].done := true;
      tracker[release_job].live_read := false;
      tracker[release_job].live_write := false;
      tracker[release_job].window := 0;
    endif;
    if store_done then
      tracker[STORE].done := true;
      tracker[STORE].live_read := false;
    endif;
    if load_done then
      tracker[LOAD].done := true;
      tracker[LOAD].live_write := false;
    endif;
    if backend_done then
      tracker[BACKEND].done := true;
      tracker[BACKEND].live_write := false;
    endif;

    -- Job progress pulses, a cycle after the grant
    reads_done := false;
    if group_grant & !request.merge_only then
      w_group := group(request.job, request.index);
      reads_done := w_group.last_of_job;
    endif;
    if reads_done then
      reads_done_job := request.job;
    else
      undefine reads_done_job;
    endif;
    writes_done := head_grant & queue[0].last_of_job;
    if writes_done then
      writes_done_job := queue[0].job;
    else
      undefine writes_done_job;
    endif;
    store_done := store_grant;
    load_done := load_grant;
    backend_done := backend_grant;

    -- W: the group leaving the pipe joins its word, and a complete word is pushed
    slot := pipe[PIPE_STAGES];
    push := false;
    backlog := exists i: 0..QUEUE_DEPTH - 1 do i < queue_count & !(head_grant & i = 0) end;
    if slot.valid then
      w_group := group(slot.job, slot.index);
      if slot.first then
        push_age := PIPE_STAGES;
        push_delayed := false;
      else
        assert open_word "group at W without its first group";
        push_age := open_age;
        push_delayed := open_delayed | slot.refused;
      endif;
      if !slot.merge_only & w_group.last then
        push := true;
        new_entry.word := w_group.destination;
        new_entry.job := slot.job;
        new_entry.last_of_job := w_group.last_of_job;
        new_entry.delayed := push_delayed | backlog;
        if new_entry.delayed then
          undefine new_entry.age;
        else
          new_entry.age := push_age + 1;
        endif;
        open_word := false;
        undefine open_age;
        undefine open_delayed;
      else
        if slot.first then
          open_age := PIPE_STAGES + 1;
        else
          count_up(open_age);
        endif;
        open_word := true;
        open_delayed := push_delayed;
      endif;
    elsif open_word then
      count_up(open_age);
    endif;

    -- Write queue, the head leaves and a word enters
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue_count & !isundefined(queue[i].age) then
        count_up(queue[i].age);
      endif;
      if i < queue_count & head_valid & !head_grant then
        queue[i].delayed := true;
        undefine queue[i].age;
      endif;
    end;
    if head_grant then
      for i: 0..QUEUE_DEPTH - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    endif;
    if push then
      assert queue_count < QUEUE_DEPTH "write queue overflow";
      queue[queue_count] := new_entry;
      queue_count := queue_count + 1;
    endif;

    -- Pipeline from the grant to W, which never stalls
    for k: 0..PIPE_STAGES - 2 do
      pipe[PIPE_STAGES - k] := pipe[PIPE_STAGES - 1 - k];
    end;
    if group_grant then
      pipe[1].valid := true;
      pipe[1].job := request.job;
      pipe[1].index := request.index;
      pipe[1].merge_only := request.merge_only;
      pipe[1].first := request.first;
      pipe[1].refused := request_refused;
    else
      undefine pipe[1];
      pipe[1].valid := false;
    endif;

    -- Blit front: a split sends the merge read ahead and holds the group in A0 a cycle
    front_move := !request.valid | group_grant;
    merge_pending := false;
    split := false;
    if tap.valid then
      tap_group := group(tap.job, tap.index);
      merge_pending := tap_group.first & tap_group.merge & !tap.merge_issued;
      if merge_pending then
        split := exists w: word_t do
          tap_group.reads[w] & bank_of(w) = bank_of(tap_group.merge_word) & w != tap_group.merge_word
        end;
      endif;
    endif;
    walk_move := front_move & !split;
    walk_last := walk.valid & walk.index = groups_of(walk.job) - 1;
    intake_take := intake.valid & (!walk.valid | (walk_move & walk_last));
    intake_accept := job_valid & !intake.valid;

    request_refused := !front_move;
    if front_move then
      if split then
        request.valid := true;
        request.job := tap.job;
        request.index := tap.index;
        request.merge_only := true;
        request.merge := true;
        request.first := true;
        tap.merge_issued := true;
      elsif tap.valid then
        request.valid := true;
        request.job := tap.job;
        request.index := tap.index;
        request.merge_only := false;
        request.merge := merge_pending;
        request.first := tap_group.first & !tap.merge_issued;
      else
        undefine request;
        request.valid := false;
      endif;
    endif;

    if walk_move then
      if lane.valid then
        tap.valid := true;
        tap.job := lane.job;
        tap.index := lane.index;
        tap.merge_issued := false;
      else
        undefine tap;
        tap.valid := false;
      endif;
      lane := walk;
      if intake_take then
        walk.valid := true;
        walk.job := intake.job;
        walk.index := 0;
      elsif walk.valid & !walk_last then
        walk.index := walk.index + 1;
      elsif walk.valid then
        undefine walk;
        walk.valid := false;
      endif;
    elsif intake_take then
      walk.valid := true;
      walk.job := intake.job;
      walk.index := 0;
    endif;
    if !lane.valid then
      undefine lane;
      lane.valid := false;
    endif;

    -- Job register and intake
    if intake_accept then
      intake.valid := true;
      intake.job := job;
    elsif intake_take then
      undefine intake;
      intake.valid := false;
    endif;
    if blit_load then
      job := next_blit();
      job_valid := true;
      tracker[job].started := true;
    elsif intake_accept then
      job_valid := false;
      undefine job;
    endif;

    -- Command side: the store request waits for room in the store buffer, the load for its
    -- beat from memory and the backend write for its transfer. Each is then held until it is
    -- granted or taken by the writer.
    if store_grant then
      store.active := false;
      store.request := false;
    elsif store.active & !store.request then
      store.request := store_room;
    endif;
    if store_start then
      tracker[STORE].started := true;
      store.active := true;
      store.request := store_room;
    endif;

    -- Writer, loaded a cycle ahead of its grant
    writer_free := !writer.valid | writer_grant;
    take_load := writer_free & load.request & (!(backend.request | drop_offer) | load_first);
    take_backend := writer_free & backend.request & !take_load;

    if load_grant then
      load.active := false;
    elsif take_load then
      load.request := false;
    elsif load.active & !load.request & !writes(LOAD) then
      load.request := load_beat;
    endif;
    if load_start then
      tracker[LOAD].started := true;
      load.active := true;
      load.request := false;
    endif;
    if backend_grant then
      backend.active := false;
    elsif take_backend then
      backend.request := false;
    elsif backend.active & !backend.request & !writes(BACKEND) then
      backend.request := backend_arrives;
    endif;
    if backend_start then
      tracker[BACKEND].started := true;
      backend.active := true;
      backend.request := backend_arrives;
    endif;

    if !writer_requested | writer_grant then
      writer.age := 0;
    elsif writer.age < AGE_LIMIT then
      writer.age := writer.age + 1;
    endif;
    if take_load then
      writer.valid := true;
      writer.source := LOAD;
      load_first := false;
    elsif take_backend then
      writer.valid := true;
      writer.source := BACKEND;
      load_first := true;
    elsif writer_grant then
      writer.valid := false;
      undefine writer.source;
    endif;
    if writer_free & drop_offer & !take_load then
      load_first := true;
    endif;

    -- Ageing of the store: a request that has waited AGE_LIMIT cycles moves above the blit
    -- group
    if !store_requested | store_grant then
      store.age := 0;
    elsif store.age < AGE_LIMIT then
      store.age := store.age + 1;
    endif;

    -- Rotation, the one granted goes behind the other
    if writer_grant != store_grant then
      writer_ahead := store_grant;
    endif;
  endrule;
endruleset;

rule "idle after the run"
  finished()
==>
begin
endrule;

-- Reset with every scenario

-- load_turn: whether the load took the writer's last turn before the run

ruleset first: first_shape_t; second: second_shape_t; third: third_shape_t; store_choice: 0..3; load_choice: 0..3;
        backend_choice: 0..1; load_turn: boolean do
  startstate "reset"
  begin
    first_shape := first;
    second_shape := second;
    third_shape := third;
    switch store_choice
      case 0:
        store_word := word(0, 0);
      case 1:
        store_word := word(1, 1);
      case 2:
        store_word := word(1, 2);
      case 3:
        store_word := word(1, 0);
    endswitch;
    switch load_choice
      case 0:
        load_word := word(0, 0);
      case 1:
        load_word := word(1, 1);
      case 2:
        load_word := word(0, 3);
      case 3:
        load_word := word(1, 0);
    endswitch;
    if backend_choice = 0 then
      backend_word := word(0, 1);
    else
      backend_word := word(1, 3);
    endif;

    for c: command_t do
      tracker[c].started := false;
      tracker[c].live_read := c != LOAD;
      tracker[c].live_write := c != STORE;
      tracker[c].window := 0;
      tracker[c].done := false;
    end;
    if third = NO_THIRD then
      tracker[THIRD_BLIT].started := true;
      tracker[THIRD_BLIT].live_read := false;
      tracker[THIRD_BLIT].live_write := false;
      tracker[THIRD_BLIT].done := true;
    endif;
    reads_done := false;
    undefine reads_done_job;
    writes_done := false;
    undefine writes_done_job;
    store_done := false;
    load_done := false;
    backend_done := false;

    job_valid := false;
    undefine job;
    undefine intake;
    intake.valid := false;
    undefine walk;
    walk.valid := false;
    undefine lane;
    lane.valid := false;
    undefine tap;
    tap.valid := false;
    undefine request;
    request.valid := false;
    request_refused := false;

    undefine pipe;
    for k: 1..PIPE_STAGES do
      pipe[k].valid := false;
    end;
    open_word := false;
    undefine open_age;
    undefine open_delayed;
    queue_count := 0;
    undefine queue;

    store.active := false;
    store.request := false;
    store.age := 0;
    store.wait := 0;
    load.active := false;
    load.request := false;
    load.wait := 0;
    backend := load;
    writer.valid := false;
    undefine writer.source;
    writer.age := 0;
    writer_ahead := true;
    load_first := !load_turn;

    for w: word_t do
      memory[w] := 0;
    end;
    group_wait := 0;
    head_wait := 0;
  endstartstate;
endruleset;

-- Properties

invariant "tile memory holds every last write after the run"
  finished() -> forall w: word_t do memory[w] = last_version(w) end;

invariant "write queue within its depth"
  queue_count <= QUEUE_DEPTH;
