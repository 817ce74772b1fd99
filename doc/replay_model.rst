Replay model
============

The replay buffer holds codewords in arrival order, releases them in that
order, returns one credit for each release and asks the scheduler to re-read
every uncorrectable codeword. These rules were checked with two Murphi models
before the buffer, dispatch and release RTL was written. Both are in
``murphi/`` and run with rumur through ``make model``, outside CI. The
verifiers are compiled with ``-O2 -mcx16`` and run with three threads, and a
counterexample is searched on one thread so that its trace repeats. Every run
has a limit of 300 seconds.

Each model is checked at the smallest size at which requests collide. Fields
that hold no value (an empty stage, a free RAM entry, an idle engine) are left
undefined, which keeps the state space small. It also makes the verifier stop
on any read of such a field, so a read of a stale RAM word or slow flag is
found without a check of its own.

Message model
-------------

``murphi/replay_messages.m`` describes the scheduler, the memory and the
decoder as units that exchange messages. The scheduler holds credits, issues
reads with tags and takes re-read requests. The memory returns reads in issue
order, with or without an uncorrectable error. The decoder counts the credits
granted since its reset, accepts a read only against one of them, releases in
order, returns one credit per release and queues a re-read for each
uncorrectable codeword. The channel reset (rst_n) clears the decoder, the
scheduler's credits and its outstanding reads, while reads already in the
memory still return. The decoder leaves reset first, and the scheduler leaves
it in the same cycle or one cycle later. The decoder returns its first credit
four cycles after it leaves reset. A message that arrives at the scheduler
while it is in reset is an error.

.. list-table:: Message model sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - buffer entries and credits
     - 2
     - 128
   * - tags
     - 4
     - 4096
   * - re-read queue
     - 2
     - 4
   * - reads in the memory
     - 4
     - set by the controller

Four tags let the scheduler hold a full buffer and a full re-read queue at the
same time.

.. list-table:: Message model checks
   :header-rows: 1

   * - check
     - kind
   * - credits held by the scheduler, reads in flight since the reset, entries
       occupied and credits owed add up to the buffer size while the decoder is
       out of reset
     - invariant
   * - the scheduler never holds more credits than entries
     - invariant
   * - no read is dropped by the ingress
     - invariant
   * - a released codeword is the oldest read that the scheduler has
       outstanding, and was issued after the last reset
     - assertion
   * - no message reaches the scheduler in reset
     - assertion
   * - a re-read request names a tag that was released uncorrectable
     - assertion
   * - from every state the system can drain, with no further reset, to all
       credits at the scheduler and nothing outstanding
     - liveness

The last check stands in for a deadlock check. Reset and new reads are always
possible in the model, so no state is ever stuck, and a rule that stops
further resets is part of the model for this check.

Pipeline model
--------------

``murphi/replay_pipeline.m`` follows the buffer cycle by cycle. One rule
firing is one clk_core cycle, and its parameters are that cycle's inputs: a
read (taken only while the scheduler holds a credit), its tag, the class that
the error-value stage finds, ``sch_reread_ready`` (free in every cycle) and,
for each busy engine, whether it finishes and with what result. The model
holds the stage registers S0 to S4, the codeword, syndrome and tag RAMs with
their read registers, the head and known pointers, the slow flags, occupancy,
the credit-owed counter and ``sch_credit``, dispatch with its round-robin
turn, the engines, the release decision in S5, the S6 stage, ``rel_valid`` and
the re-read queue with its reservation. RAM words hold the tag of the
codeword, which stands for its data.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - buffer entries and credits
     - 3
     - 128
   * - engines
     - 2
     - ``NUM_ENGINES``, 1 to 4
   * - re-read queue
     - 2
     - 4
   * - tags
     - 2
     - 4096
   * - engine latency
     - 1 cycle or more, free
     - up to 24 cycles

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - check
     - kind
   * - credits held, a codeword in S0, entries occupied, credits owed and
       ``sch_credit`` add up to the buffer size
     - invariant
   * - no RAM entry is read in the cycle it is written, for each of the three
       RAMs
     - assertion
   * - codeword and tag words read for a release belong to the same codeword,
       which is the oldest one accepted
     - assertion
   * - a codeword goes through an engine exactly when its stored class is slow,
       and the result it is released with is that codeword's own
     - assertion
   * - the re-read queue never overflows
     - assertion
   * - no stale word or slow flag is read
     - undefined values
   * - from every state the pipeline can drain to an empty buffer with all
       credits returned
     - liveness

The re-read queue is a FIFO that a status 3 release pushes in S6, so one
re-read per status 3 release, in release order, follows from the overflow
check.

Design decisions
----------------

The models fixed these points of the design.

* The class of the head is known in S5 of that codeword, through a bypass of
  the S4 registers, so release can read the RAMs in that cycle and the latency
  is 7. The tag RAM must therefore be written at the end of S4. Writing it at
  the end of S5 from the S4 registers reads and writes the head entry in one
  cycle (``pipeline_late_tag_write``).
* Release reserves a re-read slot when it decides in S5, counting the push
  that is still in S6. Only a status 3 release waits for a slot, because a
  fast or corrected release pushes nothing. ``sch_reread_ready`` is not used
  in the decision, since it arrives late in the cycle, so a pop in the
  deciding cycle frees its slot one cycle later.
* A credit is returned two cycles after the release decision at the
  earliest, through the credit-owed counter, which also holds the 128 initial
  credits.
* The first credit comes after the fourth rising edge that finds the core out
  of reset. The message model passes with any delay at least as long as the
  scheduler's lag (one cycle), so four cycles leave three cycles of margin,
  and a delay of zero fails (``messages_early_credit``).
* rst_n must stay asserted at least as long as the longest read return, and
  the ingress discards every return while in reset. Without this rule a late
  read is dropped or taken against a fresh credit.
* The scheduler must take a re-read request without waiting for a credit.
  Otherwise release, re-reads and credits deadlock.
* Dispatch walks behind the registered known pointer and reads a slow flag
  one cycle after it is written. It can trail the head by one entry, which is
  safe because an entry is written again only after its credit has gone round
  the scheduler.
* Release takes engine results in the round-robin order of dispatch. Slow
  flags have no reset, since a flag is read only behind the known pointer.

Counterexamples
---------------

Each configuration below is run by ``make model`` and must end in the error
named. Eight of them change an integration rule or a design choice, and the
rest put a fault into a copy of the model to show that each check can fail.
Every counterexample is also a testbench case. The last column names the case
of the unit testbench (``tb/unit/replay_tb.sv``) that covers it, or the top
level where the case needs the ingress and the scheduler.

.. list-table:: Counterexamples
   :header-rows: 1

   * - run
     - change
     - outcome
     - testbench case
   * - ``messages_late_return``
     - reset may end with reads in the memory
     - A read issued before the reset returns before the first credit and is
       dropped, which sets the overflow bit.
     - top level
   * - ``messages_late_return_accepted``
     - as above, drops allowed
     - The late read returns after the first credit and is accepted against
       it: 1 credit held, 1 entry occupied and 1 credit owed for 2 entries.
     - top level
   * - ``messages_late_return_released``
     - as above, ownership not checked
     - The stale codeword is released to a scheduler that never asked for it.
     - top level
   * - ``messages_late_return_credits``
     - as above, data not checked
     - Its release returns a credit, and the scheduler holds 3 credits for 2
       entries (129 for 128 in the design). The extra read is dropped later.
     - top level
   * - ``messages_early_credit``
     - credits start when the decoder leaves reset
     - The first credit reaches a scheduler still in reset and is lost.
     - top level, and the unit testbench checks that no credit comes before
       the fourth edge
   * - ``messages_reread_waits_for_credit``
     - the scheduler takes a re-read only while it holds a credit
     - With no credit left and the re-read queue full, an uncorrectable head
       waits for a slot and nothing else moves.
     - buffer full, all slow
   * - ``messages_fault_reread_tag``
     - fault: wrong tag queued for a re-read
     - re-read for a tag not released uncorrectable
     - re-read checks in every case
   * - ``pipeline_no_reservation``
     - release checks only the queue count
     - With ready low and one tag queued, two uncorrectable codewords are
       released in consecutive cycles, and the second push finds the queue
       full (three queued and two back to back in the design).
     - re-read reservation
   * - ``pipeline_late_tag_write``
     - tag RAM written at the end of S5
     - A fast codeword reaching an empty head reads its tag word in the cycle
       it is written.
     - latency 7, nothing pending
   * - ``pipeline_fault_release_order``
     - fault: release stays on one engine
     - A result of the wrong codeword is released.
     - engines finish out of order
   * - ``pipeline_fault_dispatch_order``
     - fault: dispatch stays on one engine
     - Release waits for an engine that never starts (liveness).
     - engines finish out of order
   * - ``pipeline_fault_slow_bypass``
     - fault: the bypassed class is always fast
     - A slow codeword at an empty head is released without its engine.
     - slow at empty head
   * - ``pipeline_fault_fast_credit``
     - fault: credits only for fast releases
     - ownership invariant
     - credit checks in every case
   * - ``pipeline_fault_stale_flag``
     - fault: dispatch walks up to the tail
     - A slow flag is read before its entry is classified.
     - one a cycle sustained
   * - ``pipeline_fault_codeword_data``, ``pipeline_fault_tag_data``
     - fault: wrong data written
     - codeword and tag words differ, and release out of order
     - data checks in every case
   * - ``pipeline_fault_codeword_port``, ``pipeline_fault_syndrome_port``
     - fault: write port moved onto the read address
     - RAM entry read in the cycle it is written
     - the RAM model's own check

Results
-------

Figures from ``make model`` with three threads, logs in
``build/replay/model``:

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 3,836
     - 14,745
     - under 1 s
     - no error
   * - ``pipeline``
     - 605,169
     - 2,808,007
     - 51 s
     - no error

All 18 counterexample runs ended in the error expected of them.

Grade 1200 pipeline model
-------------------------

``murphi/replay_pipeline_1200.m`` is the pipeline model with the slow-path
dispatch of speed grade 1200 (*Bongora-RSD specification*, Speed grade
1200). The ingress, the stages S0 to S4, the RAMs, the
release decision in S5, S6, the credits and the re-read queue with its
reservation are those of the pipeline model. Dispatch is split into a walker
and a starter, and each engine has a result queue between it and release.

The walker holds the dispatch pointer and reads one slow flag a cycle behind
the known pointer. It passes a fast entry and pushes the index of a slow entry
into the slow-entry queue. It stops at the known pointer, or at a slow entry
while the queue is full. Full is judged on the registered count, so a pop in
the same cycle does not let a push in. The starter reads the syndromes of the
entry at the head of the queue, and pops it, when no syndrome is loaded or the
loaded one starts in that cycle. A loaded syndrome starts on the engine whose
turn it is once that engine is idle, and the turn advances round robin. A done
engine copies its result (tag and uncorrectable flag) into its result queue
when the queue held fewer than two results at the start of the cycle. The
engine is acknowledged in the same cycle and is idle in the next one. Release
waits for a result in the queue of the engine whose release turn it is, takes
the head result with the codeword and steps its turn. A push and a pop of the
slow-entry queue, a start and the next read, and a copy and a pop of one
result queue can each fall in one cycle.

.. list-table:: Grade 1200 model sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - buffer entries and credits
     - 5, and 6 in ``pipeline_1200_six_entries``
     - 128
   * - engines
     - 2
     - 4
   * - slow-entry queue
     - 2
     - 8
   * - result queue of each engine
     - 2
     - 2
   * - re-read queue
     - 2
     - 4
   * - tags
     - twice the entries, in arrival order
     - 4096
   * - engine latency
     - 1 cycle or more, free
     - up to 24 cycles from start to done

Two engines are the smallest number at which release chooses between result
queues by its turn. Starts follow engine order, so while the head waits for
its own engine no later codeword can start on that engine, and every other
engine holds at most one result beyond the head. A result queue therefore
fills only while release holds a head whose result is ready, which happens
when the head is uncorrectable and no re-read slot is free. An engine that is
done while its queue is full then takes five slow codewords. The first and
third are in the queue of engine 0, the second and fourth are with engine 1
and the fifth is done in engine 0. A walker stopped by a full slow-entry queue
takes both engines busy, a loaded syndrome, two queued entries and a sixth
slow codeword. The model is run at five entries with uncorrectable results
(``pipeline_1200``) and at six entries with corrected results only
(``pipeline_1200_six_entries``). At six entries with uncorrectable results the
verifier explored about 10.5 million states and had not finished the liveness
check after five minutes. Four engines would need nine entries for the first
case and eight for the second.

.. list-table:: Grade 1200 model checks added to those of the pipeline model
   :header-rows: 1

   * - check
     - kind
   * - no push into a full slow-entry queue, judged on the registered count
     - assertion
   * - no pop from an empty slow-entry queue
     - assertion
   * - the starter reads only slow entries
     - assertion
   * - no copy into a full result queue
     - assertion
   * - an engine copies exactly once for each start and is not started again
       before its result is copied
     - assertions
   * - the result released with a slow codeword is its own, carried from the
       engine through the result queue
     - assertion, as in the pipeline model
   * - from every state the pipeline can drain, with both queues and the
       result queues empty
     - liveness, as in the pipeline model

The credit invariant, the RAM port checks (the syndrome RAM is now read by
the starter), the data and order checks, the class check, the re-read queue
check and the reads of undefined fields are kept unchanged.

The following runs must end in the error named. The first changes a design
choice, and the others put a fault into a copy of the model. Two of them,
``pipeline_1200_fault_copy_full`` and ``pipeline_1200_fault_acknowledge``,
need release to wait for a re-read slot, and ``pipeline_1200_fault_full_push``
runs at six entries with corrected results only.

.. list-table:: Grade 1200 counterexamples
   :header-rows: 1

   * - run
     - change
     - outcome
   * - ``pipeline_1200_no_reservation``
     - release checks only the re-read queue count
     - Two uncorrectable codewords are released in consecutive cycles with
       one re-read queued, and the second push finds the re-read queue full.
   * - ``pipeline_1200_fault_release_queue``
     - fault: release reads the result queue of the other engine
     - The first slow codeword is released with the result of the second.
   * - ``pipeline_1200_fault_copy_full``
     - fault: an engine copies whatever its queue holds
     - With an uncorrectable head waiting for a re-read slot, engine 0 copies
       its third result into a queue that holds two.
   * - ``pipeline_1200_fault_start_order``
     - fault: the starter reads the tail of the slow-entry queue
     - The newer of two queued entries is read first, the older one never
       reaches an engine, and it is released with the newer one's result.
   * - ``pipeline_1200_fault_fast_push``
     - fault: the walker takes every entry as slow
     - The starter reads a fast entry from the queue.
   * - ``pipeline_1200_fault_acknowledge``
     - fault: a done engine is acknowledged also when its queue is full
     - The result is lost, and the engine is started again before it was
       copied.
   * - ``pipeline_1200_fault_copy_twice``
     - fault: an engine is never acknowledged
     - The engine stays done and copies the same result in the next cycle.
   * - ``pipeline_1200_fault_full_push``
     - fault: the walker ignores a full slow-entry queue
     - With both engines busy, a syndrome loaded and two entries queued, the
       walker pushes a sixth slow entry.
   * - ``pipeline_1200_fault_empty_pop``
     - fault: the starter reads without looking at the queue count
     - The starter pops the empty queue in the first cycle.
   * - ``pipeline_1200_fault_loaded_overwrite``
     - fault: the starter reads while a loaded syndrome waits
     - A loaded syndrome that waits for an engine in its copy cycle is
       replaced, and its codeword is released with the next one's result.
   * - ``pipeline_1200_fault_stale_flag``
     - fault: the walker walks up to the tail
     - A slow flag is read before its entry is classified.

Figures from ``make model`` with three threads:

.. list-table:: Grade 1200 model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``pipeline_1200``
     - 2,259,222
     - 10,758,784
     - 149 s
     - no error
   * - ``pipeline_1200_six_entries``
     - 1,239,670
     - 3,723,388
     - 64 s
     - no error
   * - ``pipeline_1200_no_reservation``
     - 150,468
     - 333,720
     - 3 s
     - re-read queue overflow
   * - ``pipeline_1200_fault_release_queue``
     - 38,851
     - 73,164
     - 1 s
     - engine result of another codeword
   * - ``pipeline_1200_fault_copy_full``
     - 1,285,807
     - 5,275,174
     - 45 s
     - result queue overflow
   * - ``pipeline_1200_fault_start_order``
     - 262,912
     - 769,579
     - 7 s
     - engine result of another codeword
   * - ``pipeline_1200_fault_fast_push``
     - 399
     - 414
     - under 1 s
     - fast entry in the slow-entry queue
   * - ``pipeline_1200_fault_acknowledge``
     - 2,304,252
     - 10,765,732
     - 93 s
     - engine started before its result was copied
   * - ``pipeline_1200_fault_copy_twice``
     - 11,256
     - 17,203
     - 1 s
     - engine result copied twice
   * - ``pipeline_1200_fault_full_push``
     - 28,638
     - 47,489
     - 1 s
     - push into a full slow-entry queue
   * - ``pipeline_1200_fault_empty_pop``
     - 1
     - 0
     - under 1 s
     - pop from an empty slow-entry queue
   * - ``pipeline_1200_fault_loaded_overwrite``
     - 201,310
     - 510,385
     - 5 s
     - engine result of another codeword
   * - ``pipeline_1200_fault_stale_flag``
     - 9
     - 8
     - under 1 s
     - read of undefined value in slow_flags

The times are those of the verifier alone. The counterexample runs use one
thread. All 33 runs of ``make model`` ended as expected, and the whole run
took 8 minutes.

The grade model was cut down to run within five minutes. With tags chosen by
the scheduler, the class of a corrected pin and tags in the re-read queue, as
in the pipeline model, it had explored 19.5 million states at five entries
when it was stopped after five minutes. These three were taken out, and the
dispatch change touches none of them.

* Tags are given in arrival order, modulo twice the buffer size, so no two
  codewords in flight share a tag. No rule depends on a tag value, so a
  codeword released with the data, tag or result of another one still fails a
  check, and tags chosen by the scheduler would add states but no cases.
* A codeword is clean or slow. A codeword with a corrected pin takes the fast
  path of a clean one and differs only in its status.
* The re-read queue holds a count and no tags. The tags of re-read requests
  are checked in the message model.

The grade model also leaves out the following.

* Two of the four engines and six of the eight places of the slow-entry queue
  are left out.
* An engine may be done one cycle after its start, so the engines' own timing
  and the limit of 24 cycles from start to done are not checked.
* The release rate and the occupancy that the change is made for are
  measured by the testbench, not by the model.
* Reset, the clock gate of the slow path and the elaboration error for fewer
  than four engines are not modelled.
* The design keeps a started syndrome in the read register until the next
  read. The model leaves it undefined after the start, since nothing reads it.
* As in the pipeline model, the head class and the head of the re-read queue,
  which the RTL keeps in registers, are computed combinationally.

What the models leave out
-------------------------

* Neither model has the ingress, syndrome, locator or error-value datapath.
  The class of a codeword is chosen freely when it reaches S4, and the memory
  returns a codeword with or without an uncorrectable error.
* The message model has no cycle timing except the first cycles after reset.
  It does not model the drop counter or the sticky bit beyond the fact of a
  drop, nor a scheduler that breaks the credit rule on purpose.
* The pipeline model has no reset, starts in the first cycle out of reset and
  has a scheduler that never sends a read without a credit. Reset is checked in
  the message model and in the testbench.
* Only two engines are modelled. One, three and four engines are left to
  simulation.
* Engines may finish one cycle after they start, faster than the real ones,
  which covers more interleavings but not the engine's own timing.
* The RTL keeps the head class and the head of the re-read queue in
  registers, one cycle ahead. The model computes them combinationally. The two
  agree cycle by cycle, which the RTL's assertions check in simulation, but
  the registered form itself is not model-checked.
* Clock gating of release is not in the model.
