-- One firing of the rule is one clk_core cycle, and its parameters are the
-- inputs of that cycle. Three entries stand in for 128 and two re-read slots
-- for four.

const
  ENTRIES: 3;
  ENGINES: 2;
  QUEUE: 2;
  TAGS: 2;
  CREDIT_DELAY: 4;

  -- three to the power ENGINES
  FINISH_CODES: 9;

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
  class_t: enum { CLEAN, PIN, SLOW };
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

  engine_t: record
    state: engine_state_t;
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

  -- dispatch
  dispatch_pointer: pointer_t;
  dispatch_rr: engine_index_t;
  loaded: boolean;

  engines: array [engine_index_t] of engine_t;

  -- release
  release_rr: engine_index_t;
  s6: record
    valid: boolean;
    slow: boolean;
    uncorrectable: boolean;
    engine_tag: tag_t;
  end;
  rel_valid: boolean;
  reread_queue: array [0..QUEUE-1] of tag_t;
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
  dispatch_rr := 0;
  loaded := false;
  for k: engine_index_t do
    engines[k].state := IDLE;
    undefine engines[k].tag;
    undefine engines[k].uncorrectable;
  end;

  release_rr := 0;
  s6.valid := false;
  undefine s6.slow;
  undefine s6.uncorrectable;
  undefine s6.engine_tag;
  rel_valid := false;
  undefine reread_queue;
  reread_count := 0;

  undefine order;
  order_count := 0;
end;

ruleset read: boolean; tag: tag_t; class: class_t; ready: boolean;
        finish: 0..FINISH_CODES-1 do
rule "cycle"
  (read -> credits > 0) & (read | tag = 0)
  & (s3.valid | class = CLEAN)
  & (reread_count > 0 | !ready)
  & (forall k: engine_index_t do
       engines[k].state = BUSY | finish_digit(finish, k) = 0
     end)
==>
var
  head_entry: entry_t;
  head_known: boolean;
  head_slow: boolean;
  engine_done: boolean;
  engine_uncorrectable: boolean;
  push_in_flight: 0..1;
  room: boolean;
  release: boolean;
  status: 0..3;
  push: boolean;
  pop: boolean;
  dispatch_entry: entry_t;
  walking: boolean;
  current_slow: boolean;
  syndrome_read_enable: boolean;
  skip: boolean;
  start: boolean;
  credit_now: boolean;
  codeword_write: boolean;
  codeword_write_entry: entry_t;
  syndrome_write: boolean;
  syndrome_write_entry: entry_t;
  tag_write: boolean;
  tag_write_entry: entry_t;
  tag_write_word: tag_word_t;
  released_tag: tag_t;
  new_reread_count: 0..QUEUE;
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

  engine_done := engines[release_rr].state = DONE;
  engine_uncorrectable := false;
  if engine_done then
    engine_uncorrectable := engines[release_rr].uncorrectable;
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
             & (!head_slow | (engine_done & (!engine_uncorrectable | room)));

  -- S6 and the re-read queue
  push := false;
  status := 0;
  if s6.valid then
    if s6.slow then
      status := s6.uncorrectable ? 3 : 2;
    else
      status := tag_read.class = PIN ? 1 : 0;
    end;
    push := status = 3;
  end;
  pop := reread_count > 0 & ready;

  -- dispatch
  dispatch_entry := entry_of(dispatch_pointer);
  walking := !loaded & dispatch_pointer != known;
  current_slow := false;
  if walking then
    current_slow := slow_flags[dispatch_entry];
  end;
  syndrome_read_enable := walking & current_slow;
  skip := walking & !current_slow;
  start := loaded & engines[dispatch_rr].state = IDLE;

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
           & syndrome_write_entry = dispatch_entry)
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
  new_reread_count := reread_count - (pop ? 1 : 0);
  if pop then
    for i: 0..QUEUE-1 do
      if i + 1 < reread_count then
        reread_queue[i] := reread_queue[i+1];
      else
        undefine reread_queue[i];
      end;
    end;
  end;
  if push then
    reread_queue[new_reread_count] := tag_read.tag;
    new_reread_count := new_reread_count + 1;
  end;
  reread_count := new_reread_count;

  -- S5 into S6, RAM read data valid in S6
  if release then
    s6.valid := true;
    s6.slow := head_slow;
    if head_slow then
      s6.uncorrectable := engines[release_rr].uncorrectable;
      s6.engine_tag := engines[release_rr].tag;
      engines[release_rr].state := IDLE;
      undefine engines[release_rr].tag;
      undefine engines[release_rr].uncorrectable;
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

  -- engines finish after at least one busy cycle
  for k: engine_index_t do
    if engines[k].state = BUSY & finish_digit(finish, k) != 0 then
      engines[k].state := DONE;
      engines[k].uncorrectable := finish_digit(finish, k) = 2;
    end;
  end;

  -- dispatch
  if skip then
    dispatch_pointer := next_pointer(dispatch_pointer);
  end;
  if syndrome_read_enable then
    syndrome_read := syndrome_ram[dispatch_entry];
    loaded := true;
  end;
  if start then
    engines[dispatch_rr].state := BUSY;
    engines[dispatch_rr].tag := syndrome_read;
    undefine engines[dispatch_rr].uncorrectable;
    undefine syndrome_read;
    loaded := false;
    dispatch_pointer := next_pointer(dispatch_pointer);
    dispatch_rr := (dispatch_rr + 1) % ENGINES;
  end;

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
    s0.tag := tag;
    undefine slow_flags[entry_of(tail)];
    tail := next_pointer(tail);
    order[order_count] := tag;
    order_count := order_count + 1;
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
  & !loaded & (forall k: engine_index_t do engines[k].state = IDLE end);
