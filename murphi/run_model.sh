#!/bin/bash
# Usage: run_model.sh OUTPUT_DIR
set -u

output=${1:?output folder}
models=$(cd "$(dirname "$0")" && pwd)
rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}
threads=${MODEL_THREADS:-3}
time_limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$output"

passed=0
failed=0

fail() {
  echo "$1: FAIL ($2)"
  failed=$((failed + 1))
}

# check NAME MODEL EXPECTED [PARAMETER=VALUE | fault:SED_EXPRESSION]...
# EXPECTED is "pass" or a message the verifier must report.
check() {
  local name=$1
  local model=$2
  local expected=$3
  shift 3
  local source=$output/$name.m
  local change
  cp "$models/$model.m" "$source"

  for change in "$@"; do
    local before
    before=$(cat "$source")
    if [[ $change == fault:* ]]; then
      sed -i -e "${change#fault:}" "$source"
    else
      local parameter=${change%%=*}
      local value=${change#*=}
      if [ "$(grep -c "^  $parameter: .*;\$" "$source")" != 1 ]; then
        fail "$name" "no single constant $parameter"
        return
      fi
      sed -i -e "s/^  $parameter: .*;\$/  $parameter: $value;/" "$source"
    fi
    if [ "$before" == "$(cat "$source")" ]; then
      fail "$name" "change '$change' matched nothing"
      return
    fi
  done

  # a counterexample is searched on one thread so that its trace repeats
  local run_threads=$threads
  if [ "$expected" != pass ]; then
    run_threads=1
  fi
  if ! "$rumur" --threads "$run_threads" --deadlock-detection off \
      --output "$output/$name.c" "$source" > "$output/$name.rumur.log" 2>&1; then
    fail "$name" "model did not translate, see $output/$name.rumur.log"
    return
  fi
  if ! "$compiler" -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread \
      > "$output/$name.cc.log" 2>&1; then
    fail "$name" "verifier did not compile, see $output/$name.cc.log"
    return
  fi

  local start=$SECONDS
  timeout "$time_limit" "$output/$name" > "$output/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$output/$name.log" | tail -1)

  if [ $status == 124 ]; then
    fail "$name" "over $time_limit s"
  elif [ "$expected" == pass ]; then
    if [ $status == 0 ] && grep -q 'No error found' "$output/$name.log"; then
      echo "$name: pass, $states, $seconds s"
      passed=$((passed + 1))
    else
      fail "$name" "exit $status, see $output/$name.log"
    fi
  elif [ $status == 1 ] && grep -qF -- "$expected" "$output/$name.log"; then
    echo "$name: counterexample as expected ($expected), $states, $seconds s"
    passed=$((passed + 1))
  else
    fail "$name" "exit $status without '$expected', see $output/$name.log"
  fi
}

# message model
check messages replay_messages pass
check messages_late_return replay_messages \
  'invariant "no read dropped" failed' \
  RESET_OUTLASTS_READS=false
check messages_late_return_accepted replay_messages \
  'invariant "credits held, reads in flight, entries and credits owed add up to the buffer size" failed' \
  RESET_OUTLASTS_READS=false CHECK_DROP=false
check messages_late_return_released replay_messages \
  'released codeword is not the oldest outstanding read' \
  RESET_OUTLASTS_READS=false CHECK_DROP=false CHECK_OWNERSHIP=false
check messages_late_return_credits replay_messages \
  'invariant "scheduler holds no more credits than entries" failed' \
  RESET_OUTLASTS_READS=false CHECK_DROP=false CHECK_OWNERSHIP=false \
  CHECK_DATA=false
check messages_early_credit replay_messages \
  'message to the scheduler while it is in reset' \
  CREDIT_DELAY=0
check messages_reread_waits_for_credit replay_messages \
  'liveness property "drained" violated' \
  REREAD_WITHOUT_CREDIT=false
check messages_fault_reread_tag replay_messages \
  're-read request for a tag that was not released uncorrectable' \
  'fault:s/reread_queue\[reread_count\] := head.tag;/reread_queue[reread_count] := (head.tag + 1) % TAGS;/'

# pipeline model
check pipeline replay_pipeline pass
check pipeline_no_reservation replay_pipeline \
  're-read queue overflow' \
  RESERVE=false
check pipeline_late_tag_write replay_pipeline \
  'tag RAM entry read in the cycle it is written' \
  LATE_TAG_WRITE=true
check pipeline_fault_release_order replay_pipeline \
  'engine result of another codeword' \
  'fault:s/release_rr := (release_rr + 1) % ENGINES;/release_rr := release_rr;/'
check pipeline_fault_dispatch_order replay_pipeline \
  'liveness property "drained" violated' \
  'fault:s/dispatch_rr := (dispatch_rr + 1) % ENGINES;/dispatch_rr := dispatch_rr;/'
check pipeline_fault_slow_bypass replay_pipeline \
  'release path differs from the stored class' \
  'fault:s/    head_slow := s4.class = SLOW;/    head_slow := false;/'
check pipeline_fault_fast_credit replay_pipeline \
  'add up to the buffer size" failed' \
  'fault:s/owed := owed + (release ? 1 : 0)/owed := owed + (release \& !head_slow ? 1 : 0)/'
check pipeline_fault_stale_flag replay_pipeline \
  'read of undefined value in slow_flags' \
  'fault:s/walking := !loaded & dispatch_pointer != known;/walking := !loaded \& dispatch_pointer != tail;/'
check pipeline_fault_codeword_data replay_pipeline \
  'codeword and tag RAM words differ' \
  'fault:s/codeword_ram\[codeword_write_entry\] := s0.tag;/codeword_ram[codeword_write_entry] := (s0.tag + 1) % TAGS;/'
check pipeline_fault_tag_data replay_pipeline \
  'released out of order' \
  'fault:s/tag_write_word.tag := s3.tag;/tag_write_word.tag := (s3.tag + 1) % TAGS;/' \
  'fault:s/codeword_ram\[codeword_write_entry\] := s0.tag;/codeword_ram[codeword_write_entry] := (s0.tag + 1) % TAGS;/'
check pipeline_fault_codeword_port replay_pipeline \
  'codeword RAM entry read in the cycle it is written' \
  'fault:s/    codeword_write_entry := s0.entry;/    codeword_write_entry := head_entry;/'
check pipeline_fault_syndrome_port replay_pipeline \
  'syndrome RAM entry read in the cycle it is written' \
  'fault:s/    syndrome_write_entry := s2.entry;/    syndrome_write_entry := dispatch_entry;/'

# grade 1200 pipeline model, with six entries for a full slow-entry queue
check pipeline_1200 replay_pipeline_1200 pass
check pipeline_1200_six_entries replay_pipeline_1200 pass \
  ENTRIES=6 UNCORRECTABLE=false
check pipeline_1200_no_reservation replay_pipeline_1200 \
  're-read queue overflow' \
  RESERVE=false
check pipeline_1200_fault_release_queue replay_pipeline_1200 \
  'engine result of another codeword' \
  'fault:s/  release_engine := release_rr;/  release_engine := (release_rr + 1) % ENGINES;/'
check pipeline_1200_fault_copy_full replay_pipeline_1200 \
  'result queue overflow' \
  'fault:s/    copy\[k\] := engines\[k\].state = DONE & result_counts\[k\] < RESULT_QUEUE_DEPTH;/    copy[k] := engines[k].state = DONE;/'
check pipeline_1200_fault_start_order replay_pipeline_1200 \
  'engine result of another codeword' \
  'fault:s/    starter_entry := slow_queue\[0\];/    starter_entry := slow_queue[slow_count - 1];/'
check pipeline_1200_fault_fast_push replay_pipeline_1200 \
  'fast entry in the slow-entry queue' \
  'fault:s/    current_slow := slow_flags\[dispatch_entry\];/    current_slow := true;/'
check pipeline_1200_fault_acknowledge replay_pipeline_1200 \
  'engine started before its result was copied' \
  'fault:s/    acknowledge\[k\] := copy\[k\];/    acknowledge[k] := engines[k].state = DONE;/'
check pipeline_1200_fault_copy_twice replay_pipeline_1200 \
  'engine result copied twice' \
  'fault:s/    acknowledge\[k\] := copy\[k\];/    acknowledge[k] := false;/'
check pipeline_1200_fault_full_push replay_pipeline_1200 \
  'push into a full slow-entry queue' \
  ENTRIES=6 UNCORRECTABLE=false \
  'fault:s/(!current_slow | slow_count < SLOW_QUEUE_DEPTH)/true/'
check pipeline_1200_fault_empty_pop replay_pipeline_1200 \
  'pop from an empty slow-entry queue' \
  'fault:s/  syndrome_read_enable := slow_count > 0 & (!loaded | start);/  syndrome_read_enable := !loaded | start;/'
check pipeline_1200_fault_loaded_overwrite replay_pipeline_1200 \
  'engine result of another codeword' \
  'fault:s/  syndrome_read_enable := slow_count > 0 & (!loaded | start);/  syndrome_read_enable := slow_count > 0;/'
check pipeline_1200_fault_stale_flag replay_pipeline_1200 \
  'read of undefined value in slow_flags' \
  'fault:s/  if dispatch_pointer != known then/  if dispatch_pointer != tail then/' \
  'fault:s/  walking := dispatch_pointer != known$/  walking := dispatch_pointer != tail/'

echo "$passed passed, $failed failed"
[ $failed == 0 ]
