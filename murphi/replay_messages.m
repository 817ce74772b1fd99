-- Two entries stand in for 128 and two re-read slots for four.

const
  ENTRIES: 2;
  TAGS: 4;
  QUEUE: 2;
  FLIGHT: 4;

  -- integration rules
  RESET_OUTLASTS_READS: true;
  REREAD_WITHOUT_CREDIT: true;

  -- decoder timing after reset, in cycles
  CREDIT_DELAY: 4;
  SCHEDULER_LAG: 1;

  -- checks
  CHECK_OWNERSHIP: true;
  CHECK_DATA: true;
  CHECK_DROP: true;

type
  count_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  read_t: record
    tag: tag_t;
    stale: boolean;
    uncorrectable: boolean;
  end;
  tag_state_t: enum { FREE, ISSUED, AWAIT_REREAD, REREAD };

var
  -- decoder
  decoder_reset: boolean;
  decoder_cycle: 0..CREDIT_DELAY;
  ingress_credits: count_t;
  buffer: array [0..ENTRIES-1] of read_t;
  buffer_count: count_t;
  owed: count_t;
  reread_queue: array [0..QUEUE-1] of tag_t;
  reread_count: 0..QUEUE;
  overflow: boolean;

  -- scheduler
  scheduler_reset: boolean;
  scheduler_release_cycle: 0..SCHEDULER_LAG;
  scheduler_credits: 0..ENTRIES+1;
  tag_state: array [tag_t] of tag_state_t;
  expected: array [0..ENTRIES-1] of tag_t;
  expected_count: count_t;

  -- memory, returning in issue order
  flight: array [0..FLIGHT-1] of read_t;
  flight_count: 0..FLIGHT;

  -- no further reset once set, for the progress check
  quiet: boolean;

function fresh_in_flight(): 0..FLIGHT;
var count: 0..FLIGHT;
begin
  count := 0;
  for i: 0..FLIGHT-1 do
    if i < flight_count then
      if !flight[i].stale then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure scheduler_must_be_running();
begin
  if scheduler_reset then
    error "message to the scheduler while it is in reset";
  end;
end;

procedure clear_decoder();
begin
  ingress_credits := 0;
  undefine buffer;
  buffer_count := 0;
  owed := ENTRIES;
  undefine reread_queue;
  reread_count := 0;
  decoder_cycle := 0;
end;

procedure clear_scheduler();
begin
  scheduler_credits := 0;
  for t: tag_t do
    tag_state[t] := FREE;
  end;
  undefine expected;
  expected_count := 0;
end;

startstate "power on"
begin
  decoder_reset := true;
  scheduler_reset := true;
  undefine scheduler_release_cycle;
  clear_decoder();
  clear_scheduler();
  overflow := false;
  undefine flight;
  flight_count := 0;
  quiet := false;
end;

-- channel reset
rule "reset asserted"
  !quiet & !(decoder_reset & scheduler_reset)
==>
begin
  decoder_reset := true;
  scheduler_reset := true;
  undefine scheduler_release_cycle;
  clear_decoder();
  clear_scheduler();
  for i: 0..FLIGHT-1 do
    if i < flight_count then
      flight[i].stale := true;
    end;
  end;
end;

ruleset lag: 0..SCHEDULER_LAG do
  rule "reset released"
    decoder_reset & (!RESET_OUTLASTS_READS | flight_count = 0)
  ==>
  begin
    decoder_reset := false;
    decoder_cycle := 0;
    if lag = 0 then
      scheduler_reset := false;
    else
      scheduler_release_cycle := lag;
    end;
  end;
endruleset;

-- cycles are counted only until credit return starts
rule "cycle"
  !decoder_reset & decoder_cycle < CREDIT_DELAY
==>
begin
  decoder_cycle := decoder_cycle + 1;
  if scheduler_reset then
    if scheduler_release_cycle = decoder_cycle then
      scheduler_reset := false;
      undefine scheduler_release_cycle;
    end;
  end;
end;

-- decoder sends one credit
rule "credit"
  !decoder_reset & decoder_cycle >= CREDIT_DELAY & owed > 0
==>
begin
  scheduler_must_be_running();
  owed := owed - 1;
  ingress_credits := ingress_credits + 1;
  scheduler_credits := scheduler_credits + 1;
end;

-- scheduler reads a new tag or re-reads one
ruleset tag: tag_t do
  rule "read issued"
    !scheduler_reset & scheduler_credits > 0
    & (tag_state[tag] = FREE | tag_state[tag] = REREAD)
  ==>
  begin
    assert flight_count < FLIGHT "memory model full";
    scheduler_credits := scheduler_credits - 1;
    tag_state[tag] := ISSUED;
    expected[expected_count] := tag;
    expected_count := expected_count + 1;
    flight[flight_count].tag := tag;
    flight[flight_count].stale := false;
    undefine flight[flight_count].uncorrectable;
    flight_count := flight_count + 1;
  end;
endruleset;

-- memory returns the oldest read, with or without an uncorrectable error
ruleset bad: boolean do
  rule "read returned"
    flight_count > 0
  ==>
  var returned: read_t;
  begin
    returned.tag := flight[0].tag;
    returned.stale := flight[0].stale;
    returned.uncorrectable := bad;
    for i: 0..FLIGHT-1 do
      if i + 1 < flight_count then
        flight[i] := flight[i+1];
      else
        undefine flight[i];
      end;
    end;
    flight_count := flight_count - 1;

    if !decoder_reset then
      if ingress_credits > 0 then
        ingress_credits := ingress_credits - 1;
        buffer[buffer_count] := returned;
        buffer_count := buffer_count + 1;
      else
        overflow := true;
      end;
    end;
  end;
endruleset;

-- decoder releases the head entry
rule "release"
  !decoder_reset & buffer_count > 0
  & (!buffer[0].uncorrectable | reread_count < QUEUE)
==>
var head: read_t;
begin
  head := buffer[0];
  for i: 0..ENTRIES-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i+1];
    else
      undefine buffer[i];
    end;
  end;
  buffer_count := buffer_count - 1;
  owed := owed + 1;

  scheduler_must_be_running();
  if CHECK_DATA then
    assert !head.stale & expected_count > 0 & expected[0] = head.tag
      "released codeword is not the oldest outstanding read";
  end;
  if expected_count > 0 then
    for i: 0..ENTRIES-1 do
      if i + 1 < expected_count then
        expected[i] := expected[i+1];
      else
        undefine expected[i];
      end;
    end;
    expected_count := expected_count - 1;
  end;

  if head.uncorrectable then
    reread_queue[reread_count] := head.tag;
    reread_count := reread_count + 1;
    tag_state[head.tag] := AWAIT_REREAD;
  else
    tag_state[head.tag] := FREE;
  end;
end;

-- scheduler takes a re-read request
rule "re-read taken"
  !decoder_reset & reread_count > 0 & !scheduler_reset
  & (REREAD_WITHOUT_CREDIT | scheduler_credits > 0)
==>
var tag: tag_t;
begin
  tag := reread_queue[0];
  for i: 0..QUEUE-1 do
    if i + 1 < reread_count then
      reread_queue[i] := reread_queue[i+1];
    else
      undefine reread_queue[i];
    end;
  end;
  reread_count := reread_count - 1;
  if tag_state[tag] != AWAIT_REREAD then
    error "re-read request for a tag that was not released uncorrectable";
  end;
  tag_state[tag] := REREAD;
end;

rule "resets end"
  !quiet
==>
begin
  quiet := true;
end;

invariant "credits held, reads in flight, entries and credits owed add up to the buffer size"
  CHECK_OWNERSHIP & !decoder_reset
  -> scheduler_credits + fresh_in_flight() + buffer_count + owed = ENTRIES;

invariant "scheduler holds no more credits than entries"
  scheduler_credits <= ENTRIES;

invariant "no read dropped"
  CHECK_DROP -> !overflow;

-- every state can drain without a further reset
liveness "drained"
  quiet & !decoder_reset & !scheduler_reset
  & flight_count = 0 & buffer_count = 0 & reread_count = 0
  & scheduler_credits = ENTRIES
  & forall t: tag_t do tag_state[t] = FREE end;
