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
