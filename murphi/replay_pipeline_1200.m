-- One firing of the rule is one clk_core cycle, and its parameters are the
-- inputs of that cycle. Five entries stand in for 128, two engines for four,
-- a slow-entry queue of two for eight and two re-read slots for four.

const
  ENTRIES: 5;
  ENGINES: 2;
  SLOW_QUEUE_DEPTH: 2;
  RESULT_QUEUE_DEPTH: 2;
  QUEUE: 2;
  CREDIT_DELAY: 4;

  -- tags are taken in arrival order, so no two codewords in flight share one
  TAGS: 2 * ENTRIES;

  -- three to the power ENGINES
  FINISH_CODES: 9;

  -- engines may return uncorrectable results
  UNCORRECTABLE: true;

  -- release counts the re-read pushes still in S6
  RESERVE: true;

  -- tag RAM written at the end of S5 from the S4 registers
  LATE_TAG_WRITE: false;

type
  entry_t: 0..ENTRIES-1;
  pointer_t: 0..2*ENTRIES-1;
  count_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  engine_index_t: 0..ENGINES-1;
  class_t: enum { CLEAN, SLOW };
  engine_state_t: enum { IDLE, BUSY, DONE };

  stage_t: record
    valid: boolean;
    entry: entry_t;
    tag: tag_t;
  end;

  tag_word_t: record
    tag: tag_t;
    class: class_t;
  end;

  slow_count_t: 0..SLOW_QUEUE_DEPTH;
  result_count_t: 0..RESULT_QUEUE_DEPTH;

  -- result_pending is a checker field, set by a start and cleared by the copy
  engine_t: record
    state: engine_state_t;
    tag: tag_t;
    uncorrectable: boolean;
    result_pending: boolean;
  end;

  result_t: record
    tag: tag_t;
    uncorrectable: boolean;
  end;

var
  -- ingress and scheduler, which sends a read only against a credit
  credits: count_t;
  tail: pointer_t;

  -- stage registers
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: record
    valid: boolean;
    entry: entry_t;
    tag: tag_t;
    class: class_t;
  end;

  -- RAMs hold the tag of the codeword as its data
  codeword_ram: array [entry_t] of tag_t;
  syndrome_ram: array [entry_t] of tag_t;
  tag_ram: array [entry_t] of tag_word_t;
  codeword_read: tag_t;
  tag_read: tag_word_t;
  syndrome_read: tag_t;

  -- replay buffer
  head: pointer_t;
  known: pointer_t;
  slow_flags: array [entry_t] of boolean;
  occupancy: count_t;
  owed: count_t;
  sch_credit: boolean;
  startup: 0..CREDIT_DELAY-1;

  -- walker, slow-entry queue and starter
  dispatch_pointer: pointer_t;
  slow_queue: array [0..SLOW_QUEUE_DEPTH-1] of entry_t;
  slow_count: slow_count_t;
  dispatch_rr: engine_index_t;
  loaded: boolean;

  -- engines and result queues
  engines: array [engine_index_t] of engine_t;
  result_queues: array [engine_index_t] of
    array [0..RESULT_QUEUE_DEPTH-1] of result_t;
  result_counts: array [engine_index_t] of result_count_t;

  -- release
  release_rr: engine_index_t;
  s6: record
    valid: boolean;
    slow: boolean;
    uncorrectable: boolean;
    engine_tag: tag_t;
  end;
  rel_valid: boolean;
  reread_count: 0..QUEUE;

  -- accepted tags in arrival order, for the order check
  order: array [0..ENTRIES+1] of tag_t;
  order_count: 0..ENTRIES+2;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2 * ENTRIES);
end;

function entry_of(pointer: pointer_t): entry_t;
begin
  return pointer % ENTRIES;
end;

function power3(exponent: engine_index_t): 1..FINISH_CODES;
var value: 1..FINISH_CODES;
begin
  value := 1;
  for i: engine_index_t do
    if i < exponent then
      value := value * 3;
    end;
  end;
  return value;
end;

-- digit k of the finish code is 0 while engine k goes on, 1 when it is done
-- and 2 when it is done with an uncorrectable result
function finish_digit(code: 0..FINISH_CODES-1; engine: engine_index_t): 0..2;
begin
  return (code / power3(engine)) % 3;
end;

startstate "first cycle out of reset"
begin
  credits := 0;
  tail := 0;
  s0.valid := false;
  undefine s0.entry;
  undefine s0.tag;
  s1 := s0;
  s2 := s0;
  s3 := s0;
  s4.valid := false;
  undefine s4.entry;
  undefine s4.tag;
  undefine s4.class;

  undefine codeword_ram;
  undefine syndrome_ram;
  undefine tag_ram;
  undefine codeword_read;
  undefine tag_read;
  undefine syndrome_read;

  head := 0;
  known := 0;
  undefine slow_flags;
  occupancy := 0;
  owed := ENTRIES;
  sch_credit := false;
  startup := 1;

  dispatch_pointer := 0;
  undefine slow_queue;
  slow_count := 0;
  dispatch_rr := 0;
  loaded := false;
  for k: engine_index_t do
    engines[k].state := IDLE;
    undefine engines[k].tag;
    undefine engines[k].uncorrectable;
    engines[k].result_pending := false;
    result_counts[k] := 0;
  end;
  undefine result_queues;

  release_rr := 0;
  s6.valid := false;
  undefine s6.slow;
  undefine s6.uncorrectable;
  undefine s6.engine_tag;
  rel_valid := false;
  reread_count := 0;

  undefine order;
  order_count := 0;
end;

ruleset read: boolean; class: class_t; ready: boolean;
        finish: 0..FINISH_CODES-1 do
rule "cycle"
  (read -> credits > 0)
  & (s3.valid | class = CLEAN)
  & (reread_count > 0 | !ready)
  & (forall k: engine_index_t do
       (engines[k].state = BUSY | finish_digit(finish, k) = 0)
       & (UNCORRECTABLE | finish_digit(finish, k) != 2)
     end)
==>
var
  head_entry: entry_t;
  head_known: boolean;
  head_slow: boolean;
  release_engine: engine_index_t;
  result_ready: boolean;
  result_uncorrectable: boolean;
  push_in_flight: 0..1;
  room: boolean;
  release: boolean;
  push: boolean;
  pop: boolean;
  dispatch_entry: entry_t;
  current_slow: boolean;
  walking: boolean;
  push_slow: boolean;
  start: boolean;
  syndrome_read_enable: boolean;
  starter_entry: entry_t;
  new_slow_count: slow_count_t;
  copy: array [engine_index_t] of boolean;
  acknowledge: array [engine_index_t] of boolean;
  result_pop: boolean;
  new_result_count: result_count_t;
  credit_now: boolean;
  codeword_write: boolean;
  codeword_write_entry: entry_t;
  syndrome_write: boolean;
  syndrome_write_entry: entry_t;
  tag_write: boolean;
  tag_write_entry: entry_t;
  tag_write_word: tag_word_t;
  released_tag: tag_t;
begin
  -- S5 decision
  head_entry := entry_of(head);
  head_known := head != known | s4.valid;
  head_slow := false;
  if head != known then
    head_slow := slow_flags[head_entry];
  elsif s4.valid then
    head_slow := s4.class = SLOW;
  end;

  release_engine := release_rr;
  result_ready := result_counts[release_engine] > 0;
  result_uncorrectable := false;
  if result_ready then
    result_uncorrectable := result_queues[release_engine][0].uncorrectable;
  end;
  push_in_flight := 0;
  if s6.valid then
    if s6.slow then
      if s6.uncorrectable then
        push_in_flight := 1;
      end;
    end;
  end;
  if RESERVE then
    room := reread_count + push_in_flight < QUEUE;
  else
    room := reread_count < QUEUE;
  end;
  release := head_known
             & (!head_slow | (result_ready & (!result_uncorrectable | room)));

  -- S6 and the re-read queue
  push := false;
  if s6.valid then
    if s6.slow then
      push := s6.uncorrectable;
    end;
  end;
  pop := reread_count > 0 & ready;

  -- walker, stopped by a full queue on the registered count
  dispatch_entry := entry_of(dispatch_pointer);
  current_slow := false;
  if dispatch_pointer != known then
    current_slow := slow_flags[dispatch_entry];
  end;
  walking := dispatch_pointer != known
             & (!current_slow | slow_count < SLOW_QUEUE_DEPTH);
  push_slow := walking & current_slow;

  -- starter
  start := loaded & engines[dispatch_rr].state = IDLE;
  syndrome_read_enable := slow_count > 0 & (!loaded | start);
  if syndrome_read_enable then
    assert slow_count > 0 "pop from an empty slow-entry queue";
    starter_entry := slow_queue[0];
    assert slow_flags[starter_entry] "fast entry in the slow-entry queue";
  end;

  -- copy into a result queue that has room on the registered count
  for k: engine_index_t do
    copy[k] := engines[k].state = DONE & result_counts[k] < RESULT_QUEUE_DEPTH;
    acknowledge[k] := copy[k];
  end;

  credit_now := startup = CREDIT_DELAY - 1 & owed > 0;

  -- RAM write ports
  codeword_write := s0.valid;
  if codeword_write then
    codeword_write_entry := s0.entry;
  end;
  syndrome_write := s2.valid;
  if syndrome_write then
    syndrome_write_entry := s2.entry;
  end;
  if LATE_TAG_WRITE then
    tag_write := s4.valid;
    if tag_write then
      tag_write_entry := s4.entry;
      tag_write_word.tag := s4.tag;
      tag_write_word.class := s4.class;
    end;
  else
    tag_write := s3.valid;
    if tag_write then
      tag_write_entry := s3.entry;
      tag_write_word.tag := s3.tag;
      tag_write_word.class := class;
    end;
  end;

  assert !(release & codeword_write & codeword_write_entry = head_entry)
    "codeword RAM entry read in the cycle it is written";
  assert !(release & tag_write & tag_write_entry = head_entry)
    "tag RAM entry read in the cycle it is written";
  assert !(syndrome_read_enable & syndrome_write
           & syndrome_write_entry = starter_entry)
    "syndrome RAM entry read in the cycle it is written";

  -- S6 checks against the codeword that was accepted first
  if s6.valid then
    released_tag := tag_read.tag;
    assert codeword_read = released_tag "codeword and tag RAM words differ";
    assert order_count > 0 & order[0] = released_tag "released out of order";
    assert s6.slow = (tag_read.class = SLOW)
      "release path differs from the stored class";
    if s6.slow then
      assert s6.engine_tag = released_tag "engine result of another codeword";
    end;
    for i: 0..ENTRIES+1 do
      if i + 1 < order_count then
        order[i] := order[i+1];
      else
        undefine order[i];
      end;
    end;
    order_count := order_count - 1;
  end;
  rel_valid := s6.valid;

  -- re-read queue, push and pop in one cycle are both taken
  if push then
    assert reread_count - (pop ? 1 : 0) < QUEUE "re-read queue overflow";
  end;
  reread_count := reread_count - (pop ? 1 : 0) + (push ? 1 : 0);

  -- S5 into S6, RAM read data valid in S6
  if release then
    s6.valid := true;
    s6.slow := head_slow;
    if head_slow then
      s6.uncorrectable := result_queues[release_engine][0].uncorrectable;
      s6.engine_tag := result_queues[release_engine][0].tag;
      release_rr := (release_rr + 1) % ENGINES;
    else
      undefine s6.uncorrectable;
      undefine s6.engine_tag;
    end;
    codeword_read := codeword_ram[head_entry];
    tag_read := tag_ram[head_entry];
    undefine codeword_ram[head_entry];
    undefine tag_ram[head_entry];
    undefine syndrome_ram[head_entry];
    head := next_pointer(head);
  else
    s6.valid := false;
    undefine s6.slow;
    undefine s6.uncorrectable;
    undefine s6.engine_tag;
    undefine codeword_read;
    undefine tag_read;
  end;

  -- result queues, a pop by release and a copy in one cycle are both taken
  for k: engine_index_t do
    result_pop := release & head_slow & k = release_engine;
    new_result_count := result_counts[k] - (result_pop ? 1 : 0);
    if result_pop then
      for i: 0..RESULT_QUEUE_DEPTH-1 do
        if i + 1 < result_counts[k] then
          result_queues[k][i] := result_queues[k][i+1];
        else
          undefine result_queues[k][i];
        end;
      end;
    end;
    if copy[k] then
      assert new_result_count < RESULT_QUEUE_DEPTH "result queue overflow";
      assert engines[k].result_pending "engine result copied twice";
      result_queues[k][new_result_count].tag := engines[k].tag;
      result_queues[k][new_result_count].uncorrectable
        := engines[k].uncorrectable;
      new_result_count := new_result_count + 1;
      engines[k].result_pending := false;
    end;
    result_counts[k] := new_result_count;
  end;

  -- engines idle one cycle after the copy
  for k: engine_index_t do
    if acknowledge[k] then
      engines[k].state := IDLE;
      undefine engines[k].tag;
      undefine engines[k].uncorrectable;
    end;
  end;

  -- engines finish after at least one busy cycle
  for k: engine_index_t do
    if engines[k].state = BUSY & finish_digit(finish, k) != 0 then
      engines[k].state := DONE;
      engines[k].uncorrectable := finish_digit(finish, k) = 2;
    end;
  end;

  -- walker
  if walking then
    dispatch_pointer := next_pointer(dispatch_pointer);
  end;

  -- starter, a start and the next read can fall in one cycle
  if start then
    assert !engines[dispatch_rr].result_pending
      "engine started before its result was copied";
    engines[dispatch_rr].state := BUSY;
    engines[dispatch_rr].tag := syndrome_read;
    undefine engines[dispatch_rr].uncorrectable;
    engines[dispatch_rr].result_pending := true;
    undefine syndrome_read;
    loaded := false;
    dispatch_rr := (dispatch_rr + 1) % ENGINES;
  end;
  if syndrome_read_enable then
    syndrome_read := syndrome_ram[starter_entry];
    loaded := true;
  end;

  -- slow-entry queue, a push and a pop in one cycle are both taken
  new_slow_count := slow_count - (syndrome_read_enable ? 1 : 0);
  if syndrome_read_enable then
    for i: 0..SLOW_QUEUE_DEPTH-1 do
      if i + 1 < slow_count then
        slow_queue[i] := slow_queue[i+1];
      else
        undefine slow_queue[i];
      end;
    end;
  end;
  if push_slow then
    assert slow_count < SLOW_QUEUE_DEPTH "push into a full slow-entry queue";
    slow_queue[new_slow_count] := dispatch_entry;
    new_slow_count := new_slow_count + 1;
  end;
  slow_count := new_slow_count;

  -- S4 class known
  if s4.valid then
    slow_flags[s4.entry] := s4.class = SLOW;
    known := next_pointer(known);
  end;
  if tag_write then
    tag_ram[tag_write_entry] := tag_write_word;
  end;
  if s3.valid then
    s4.valid := true;
    s4.entry := s3.entry;
    if LATE_TAG_WRITE then
      s4.tag := s3.tag;
    end;
    s4.class := class;
  else
    s4.valid := false;
    undefine s4.entry;
    undefine s4.tag;
    undefine s4.class;
  end;

  -- S1 to S3
  if syndrome_write then
    syndrome_ram[syndrome_write_entry] := s2.tag;
  end;
  if codeword_write then
    codeword_ram[codeword_write_entry] := s0.tag;
  end;
  s3 := s2;
  s2 := s1;
  s1 := s0;

  -- occupancy and credits
  occupancy := occupancy + (s0.valid ? 1 : 0) - (release ? 1 : 0);
  owed := owed + (release ? 1 : 0) - (credit_now ? 1 : 0);
  credits := credits - (read ? 1 : 0) + (sch_credit ? 1 : 0);
  sch_credit := credit_now;
  if startup < CREDIT_DELAY - 1 then
    startup := startup + 1;
  end;

  -- S0, an entry's slow flag is stale until its class is known
  if read then
    s0.valid := true;
    s0.entry := entry_of(tail);
    s0.tag := tail % TAGS;
    undefine slow_flags[entry_of(tail)];
    order[order_count] := s0.tag;
    order_count := order_count + 1;
    tail := next_pointer(tail);
  else
    s0.valid := false;
    undefine s0.entry;
    undefine s0.tag;
  end;
end;
endruleset;

invariant "credits held, codewords in S0, entries and credits owed add up to the buffer size"
  credits + (s0.valid ? 1 : 0) + occupancy + owed + (sch_credit ? 1 : 0) = ENTRIES;

liveness "drained"
  !s0.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s6.valid
  & !rel_valid & occupancy = 0 & reread_count = 0 & credits = ENTRIES
  & slow_count = 0 & !loaded
  & (forall k: engine_index_t do
       engines[k].state = IDLE & result_counts[k] = 0
     end);
