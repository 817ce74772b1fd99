Verification plan
=================

The top-level testbench checks ``bongora_rsd`` at its ports against
*Bongora-RSD specification* and *Bongora-RSD interface*. It feeds the read
input from a model of the scheduler and the memory, checks every release
against the data as sent, keeps the credit count of the whole channel,
drives the APB registers and measures every phase of ``clk_core_out``. Each
run ends with ``BENCH PASS`` when every check passed and with ``BENCH FAIL``
otherwise, and a watchdog ends a run that hangs. The bench touches only the
design's ports, keeps its default parameters and uses no DPI and no file,
so the same runs serve sign-off on RTL and on netlists.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/bongora_rsd_tb.sv``
     - top module: clock sources, the design, scheduler and memory model,
       APB master, register checks and the runs
   * - ``tb/rsd_tb_code.sv``
     - GF(256) arithmetic, the systematic RS(72,64) encoder, syndromes,
       error shapes and the random number generator
   * - ``tb/rsd_tb_scoreboard.sv``
     - the read record and the scoreboard of releases, re-reads, counters
       and log
   * - ``tb/rsd_tb_traffic.sv``
     - the queue of reads waiting for the scheduler, and traffic mixes
   * - ``tb/rsd_tb_clock.sv``
     - a clock source that starts and stops on whole pulses
   * - ``tb/rsd_tb_phase_monitor.sv``
     - the phase monitor of ``clk_core_out``
   * - ``tb/bench.f``
     - file list: the RTL, the two-port RAM model and the bench
   * - ``tb/xcheck_tb.sv``
     - a short four-state simulation of the control outputs after reset

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. The bench
draws its numbers from its own generator, so a run repeats exactly in
every simulator. ``+period_ns`` sets the clk_hbm period (0.8889 ns when it
is absent). clk_soc runs at 1.3334 ns, pclk and scan_clk at 10 ns. With the
simulator named in ``tools/tools.mk``, from the project's root::

    $(SIM) $(SIM_FLAGS) -f tb/bench.f $(SIM_CELL_FLAGS) --top bongora_rsd_tb +test=workload +seed=1

Sign-off builds the bench in Verilator with ``--binary --timing`` and runs
each entry of the bench's list in ``design.json`` with ``+period_ns``
added. There the RAM model comes from the macro entry of the sign-off
configuration, so that list holds only the ``tb/`` files of the bench.

Models
------

**Code.** The encoder follows the section Code and symbol order of the
specification: symbol i is ``rd_data[8i+7:8i]`` with locator
alpha^(71-i), and the checks are d(x) x^8 mod g(x). The bench checks
itself on the specification's example: one flipped bit at ``rd_data[8]``
gives S_0 = 0x01 and S_1 = 0x5E. Every error is a 576-bit pattern added to
a codeword, and its shape sets the expected release:

.. list-table::
   :header-rows: 1

   * - error
     - expected status
     - expected data
   * - none
     - 0
     - data as sent
   * - one symbol, or two symbols of one pin
     - 1
     - data as sent
   * - two to four symbols not on one pin
     - 2
     - data as sent
   * - the directed uncorrectable words
     - 3
     - data as received
   * - five symbols or more
     - any
     - consistent with the status (below)

Beyond four symbols the decoder may correct to another codeword, so the
release is checked for consistency. Status 0 needs a received word that is
a codeword with that data. Status 1 needs the received word to differ from
the encoded release in one pin only. Status 2 needs one to four symbols of
difference, not on one pin. Status 3 needs the data as received.

The directed uncorrectable words are errors solved on eight random symbols
for the syndromes 01 00 CE 7D B1 AD A3 19, and the five-symbol error at
symbols 0, 1, 2, 5 and 33 with syndromes 00 00 00 00 D2 20 06 48, each
scaled by a random nonzero value. A nonzero multiple of an uncorrectable
word is uncorrectable too, so these give status 3 with varied data.

**Scheduler.** It counts ``sch_credit``, issues a read only against a credit
held before the cycle, and takes re-read requests without waiting for a
credit: at once, at random, or after the run has held them off. Its own
reset follows ``rst_n`` through two or three flops of clk_core, so it
leaves reset in the same cycle as the decoder or one cycle later. A fault
mode sends reads without a credit.

**Memory.** Each read returns after a delay of its own, up to 150 ns less a
margin, and one read a cycle reaches ``rd_valid``. Reads issued before a
reset still return during it. A read can also be held back by hand, to
return after the reset ends.

Checks
------

Inputs are driven and outputs sampled at the falling edge of
``clk_core_out``, half a cycle from the edges that launch and capture them.
The checks below run in every cycle of every run. The rules are sections of
*Bongora-RSD specification* (specification) and *Bongora-RSD interface*
(interface).

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every release in order: tag, status and data against the data as sent
     - specification, Classes; interface, Release and scheduler
   * - latency exactly 7 for a fast release with no slow codeword ahead,
       never under 7
     - specification, Pipeline and latency
   * - one re-read for each status-3 release, in release order, held until
       taken
     - specification, Re-read queue
   * - credits held, reads in flight and entries occupied never exceed 128,
       and all 128 credits are back at every quiet point
     - specification, Credits
   * - the first credit after a reset is presented after the sixth rising
       edge of clk_core that follows the end of ``rst_n`` (two through the
       synchronizer, then four), and none comes before the scheduler leaves
       reset
     - specification, Credits
   * - ``rel_valid``, ``sch_credit`` and ``sch_reread_valid`` low and known
       from the first clk_core edge of a reset
     - interface, Resets at the ports
   * - a read during the core reset is discarded, and a read with no credit
       granted before its cycle is dropped and counted
     - interface, Read input
   * - every phase of ``clk_core_out`` at least 444 ps (or the applied
       clk_hbm half period less 1 ps, if ``+period_ns`` makes that shorter),
       and every pulse one whole pulse of one source, which also rules out
       an overlap
     - specification, Clock mux
   * - no clk_core pulse during a power-on reset
     - specification, Resets
   * - APB accesses below 0x100 take no wait state, and every access ends
       within 200 pclk cycles
     - interface, APB

At quiet points the bench reads every register and compares it with its
own counts: STATUS (occupancy, credits at the ingress, log valid,
overflow), DROP_COUNT, the four class counters, the 36 pin counters, and
LOG_STATUS with LOG_DATA while the log is valid.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - rules, review cases of *Design review* and cases of *Replay model*
   * - ``workload``, seed 1
     - 24 codewords that each meet an empty buffer; 256 codewords that
       write every entry twice with complementary data; 2,400 clean and
       pin-error codewords at one a cycle; a full-load and a 1 us idle
       window
     - specification: Pipeline and latency, Replay buffer; DR6;
       ``pipeline_late_tag_write``
   * - ``errors``, seed 2
     - ``rd_data[8]``; every bit of all 72 symbols; three bursts on every
       pin (e1 = 0, e2 = 0, both nonzero), twice; 120 words of two to four
       symbols among fast traffic; two whole pins; 48 words of 5 to 16
       symbols; both directed uncorrectable words; slow words that reach an
       empty head; log clear and capture
     - specification: Classes, Pin error values; DR1, SR3;
       ``pipeline_fault_slow_bypass``
   * - ``slow``, seed 3
     - 320 slow words (one in ten uncorrectable) at one a cycle, to a full
       buffer with no credit left; the worst-case rate (8 reads in 9
       cycles, one in 16 slow); three bursts of 32 slow words
     - specification: Credits, Engine count; DR4, DR11;
       ``messages_reread_waits_for_credit``, ``pipeline_fault_stale_flag``
   * - ``reread``, seed 4
     - ready low with three tags queued, two uncorrectable words back to
       back and six clean ones behind, with STATUS read while release waits;
       twelve in a row with ready high; 160 words with ready at random
     - specification: Re-read queue; DR5; ``pipeline_no_reservation``
   * - ``switchover``, seed 5
     - power-on with clk_hbm stopped, a STATUS read and a CONTROL write
       refused before the select (ECO 3's bench), select clk_soc, traffic,
       ``rst_n`` alone
       and an access in the first cycle after; two round trips between the
       sources under traffic; ``rst_n`` at 10 ps steps across a clk_soc high
       phase with clk_hbm running; a pending select withdrawn while the
       target clock starts, at 40 phases, toward each source
     - specification: Clock mux, Resets; DR2, DR7, SR2, EC1
   * - ``resets``, seed 6
     - ``rst_n`` alone at about 1 ns steps across a core-domain access, in
       random traffic, with an access in the first pclk cycle after and the
       scheduler released 0 or 1 cycle late; ``presetn`` alone the same way,
       with a log clear and read-back in the first cycle after; counters
       kept through ``presetn``; both together at eight steps; reads in
       flight across ``rst_n``; a late read before and after the first
       credit; ``presetn`` alone with the bridge's request toggle at 1 and
       a held clear, and ``rst_n`` alone with the acknowledge toggle at 1
     - specification: Resets; interface: Resets at the ports; DR3, DR4,
       SR1, SR4; ``messages_late_return``,
       ``messages_late_return_accepted``, ``messages_late_return_released``,
       ``messages_late_return_credits``, ``messages_early_credit``
   * - ``apb``, seed 7
     - reset values; 24 unmapped addresses read and written; writes to
       read-only registers; counts on every pin; a pin counter saturated;
       each clear bit alone; clears against events; a full buffer with a
       dropped read; access while the core is in reset; CLOCK_SELECT
     - interface: Registers, Requests that meet
   * - ``low``, seed 8
     - clk_soc selected and clk_hbm stopped; the workload at low rate
     - specification: Modes
   * - ``presetn_stopped``, seed 9 (release 1.1)
     - a counter clear as the last access, 25 releases, then pclk stopped
       from 20 ns before a 50 ns ``presetn`` to 20 ns after it, and every
       register read; the same with 80 codewords releasing through the
       reset; the first access after ``presetn`` with pclk running and
       stopped, four cases each; ``presetn`` with pclk stopped at 100
       points 0.8 ns apart across a CONTROL write, each followed by a
       read-back in the first allowed cycle; 16 more points 5 to 300 ps
       either side of the first clk_core edge after the write's setup edge
     - specification: Resets, Bridge reset; interface: Resets at the
       ports; ER1, ER3, ER6
   * - ``reset_pairs``, seed 10 (release 1.1)
     - 12 trials from random traffic, clk_soc selected half the time and a
       register access cut at 0 to 50 ns: ``presetn`` first, ``rst_n``
       first with ``presetn`` inside it, and ``rst_n`` first with
       ``presetn`` outlasting it, with pclk running or stopped; then reset
       values, all 128 credits and counted traffic
     - specification: Resets; interface: Resets at the ports

The two runs of release 1.1 come from the bench patch of the ECO
(``eco/``), which ``make eco1-bench`` applies to a copy of the frozen
bench. On the RTL of release 1.0 with only the bench patch applied,
``presetn_stopped`` fails with::

   ERROR 1008.296 ns presetn_stopped: presetn with pclk stopped, 25 releases after the last clear: CLEAN_COUNT (110) reads 00000000, expected 0000000f

after ``STATUS (104) reads 00800000, expected 00800002`` (the log was
cleared too), and the sweep fails at every point from the sixth on, for
example ``sweep step 6, presetn at 5.17 ns: CLEAN_COUNT 72, expected 709
(not taken) or 89 to 92 (taken once)``. ``reset_pairs`` passes on release
1.0. On the ECO all ten runs pass in both simulators, and from three
random start states in the four-state simulator. The sweep took the clear
at 94 of its 100 points, left it at 6, and saw 45 transfers complete.

In ``resets`` the last case breaks the integration rule on purpose. A read
issued before ``rst_n`` is held until the first credits have come back. The
bench expects the decoder to take it against a fresh credit and to release
it to a scheduler that no longer owns it, and expects its own credit check
to see 129 credits. It then fills the buffer and expects exactly one read
to be dropped, which brings the count back to 128. The case fails if any of
these steps is not seen.

The counterexamples of *Replay model* that name the top level are all among
the cases above. The others are covered by the data, credit and re-read
checks of every run.

Figures
-------

Each run prints figures as ``FIGURE name value``. Those below come from the
runs listed in Verilator, as sign-off builds the bench, with clk_hbm at
0.8889 ns, on the RTL with four engines. Figures that depend on a clock
crossing can differ by a cycle in the four-state simulator, where two
synchronizers resolve the other way.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
   * - ``fast_path_gbps``
     - ``workload``, seed 1
     - 71.991
   * - ``fast_path_latency_cycles``
     - ``workload``, seed 1
     - 7
   * - ``full_start_ns``, ``full_end_ns``
     - ``workload``, seed 1
     - 910.3, 2915.7
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``workload``, seed 1
     - 3208.1, 4208.1
   * - ``slow_all_codewords_per_cycle``
     - ``slow``, seed 3
     - 0.165
   * - ``slow_all_peak_entries``
     - ``slow``, seed 3
     - 128
   * - ``slow_rate_gbps``
     - ``slow``, seed 3
     - 63.94
   * - ``slow_rate_peak_entries``
     - ``slow``, seed 3
     - 28
   * - ``slow_burst_peak_entries``
     - ``slow``, seed 3
     - 128
   * - ``min_core_phase_ps``
     - ``switchover``, seed 5
     - 444
   * - ``low_rate_gbps``
     - ``low``, seed 8
     - 47.998
   * - ``low_rate_latency_cycles``
     - ``low``, seed 8
     - 7

The throughput counts released data bytes between two releases 200
codewords from either end of the stream, over the time between their
clock edges. The full-load window spans the same releases.

Four-state check
----------------

``tb/xcheck_tb.sv`` runs the design in four states from unknown registers:
a power-on reset at its minimum length, one read against the first credit,
two register reads, then ``rst_n`` alone and ``presetn`` alone. It checks
that ``rel_valid``, ``sch_credit`` and ``sch_reread_valid`` are known from
the first edge of ``clk_core_out``, that ``apb_pready`` and ``apb_pslverr``
are known from the first pclk edge after the power-on reset, and that
``clk_core_out`` is never unknown once it has started. It prints
``XCHECK PASS`` or ends with an error::

    $(SIM) $(SIM_FLAGS) -f tb/bench.f tb/xcheck_tb.sv $(SIM_CELL_FLAGS) --top xcheck_tb

It was seen to fail on a copy of the replay buffer whose credit-owed
counter has no reset: ``sch_credit`` reads unknown from the first clk_core
edge on.

Faults found
------------

The runs found these faults in the design and in the bench. Each run
that showed one stays in the bench unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - fix
   * - ``switchover``, seed 5
     - A select withdrawn before the running soc side turned off left the
       hbm side claiming. When clk_hbm later stopped and the select moved
       to it again, the soc side turned off for a claim that could never
       complete, and clk_core stopped (CLOCK_STATUS 0x4).
     - a claim is dropped while the other side still runs and the select
       has returned to it (*Bongora-RSD specification*, Clock mux)
   * - ``switchover``, seed 5
     - After a power-on with clk_hbm stopped, the hbm side's registers kept
       their start values in Verilator and from random starts, because a
       reset synchronizer that starts low gives them no reset edge and no
       clock edge. The select of clk_soc was never served.
     - the side's claim, on and grant outputs follow its reset level
   * - every run
     - The bench measured a 443 ps phase in Verilator: time was rounded
       twice, so an edge could land a picosecond late.
     - clock phases are whole picoseconds (444 and 445 ps for 0.8889 ns)
       and every time reading truncates explicitly

Mutants
-------

Sign-off draws mutants from the RTL and runs every bench run against each.
A mutant is caught when a run fails or hangs. The table gives the sign-off
mutant check with its default draw, on the RTL of r06 and the bench with
the two reset cases below (a sign-off run of the mutants alone; the whole
run of r11 repeats it, with the same two survivors).

.. list-table::
   :header-rows: 1

   * - draw
     - counted
     - caught
     - survived
     - bar
   * - all modules
     - 30
     - 29
     - 1 (number 14)
     - 26
   * - control logic
     - 20
     - 19
     - 1 (number 91)
     - 14

On the patched RTL of release 1.1 with its bench (a sign-off run of the
mutants alone), the all-modules draw catches 29 of 30 with number 14
surviving, and the control draw catches all 20: mutant 91 is caught by
the points of ``presetn_stopped`` that put ``presetn`` just before the
first clk_core edge after the write's setup edge. The toggle and the
reset are then sampled on the same clk_core edge, the transfer table of
*Bongora-RSD specification* (Bridge reset) gives "never taken", and the
mutant, whose core half never sees ``presetn``, takes the clear at all 8
such points. Mutants 25 and 104 were replaced, as proved to change no
output.

In release 1.0, one more mutant in each draw was replaced because a proof
showed that it changes no output. The two survivors are the same as in r06, and neither
can be seen at the ports while the rules of *Bongora-RSD specification*,
Resets, hold. The reasons follow.

Reset cases of the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases at the end of the ``resets`` run put the bridge's toggles at 1
before a reset. Both start with ``presetn`` alone, which returns both
halves of the bridge to 0, and then make exactly one core-domain access, so
the toggles are at 1 when the reset comes.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - ``presetn`` with the request toggle at 1
     - A CONTROL write that clears the class counters, the pin counters and
       the log is the only access. 40 codewords are released. Of 80 more,
       ten are released before ``presetn`` is asserted for 50 ns, and the
       rest during and after it. CLEAN_COUNT is the first access after the
       drain, and every register is read after it.
     - Every release before, during and after ``presetn`` is counted, so
       the clear held in the bridge is never taken again.
   * - ``rst_n`` with the acknowledge toggle at 1
     - A read of CLEAN_COUNT, which holds a nonzero count, is the only
       access before ``rst_n`` is asserted alone for 200 ns. CLEAN_COUNT is
       then read until it ends without ``apb_pslverr``. 40 codewords are
       released, and every register is read.
     - CLEAN_COUNT reads 0 after the reset, not the count of the response
       before it, and then the new count.

Each case was seen to fail on a copy of the RTL with a fault added by hand,
built as sign-off builds the bench:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - first failure of the new case
   * - mutant 91, and ``held_write`` kept through the reset of the pclk
       half, so the held clear is repeated
     - ``first read after presetn with the request toggle at 1:
       CLEAN_COUNT (110) reads 00000028, expected 0000004f``
   * - class counters with no reset
     - ``first read after rst_n with the acknowledge toggle at 1:
       CLEAN_COUNT 0000004f, expected 0``

The first fault is a double fault because mutant 91 alone passes the whole
``resets`` run, in both simulators. Neither case
kills mutant 91. The existing case that keeps counts through ``presetn``
after one or two clears fails on the double fault as well.

``presetn`` that does not reach the core half (mutant 91)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds the first stage of ``u_apb_reset_in_core`` at 1. The core
half of the bridge then never sees ``presetn``, and it leaves ``rst_n``
one clk_core cycle earlier than designed.

Under ``presetn`` alone, the pclk half returns its request toggle to 0 and
clears ``held_write`` at the first pclk edge. Two clk_core edges later the
core half sees the toggle fall and takes the held access once more. That
access is always a read, because ``held_write`` is already 0, and no
register changes when it is read (*Bongora-RSD interface*, Registers). The
read also returns the acknowledge toggle to 0, so both halves agree again
within a few nanoseconds, long before the 50 ns of ``presetn`` end. A write
that the core has not taken when ``presetn`` falls always lands in the
mutant, which the interface allows for a write already carried to the core.
After ``rst_n``, the core half leaves reset one cycle early, but the pclk
half stays in reset for two to three pclk cycles longer, so no request can
reach the core half in that cycle.

A probe printed every access at the core half during the ``resets`` run, on
the RTL and on a copy with the mutant. The only differences were 33 single
reads of the held address, each 2 to 12 ns after ``presetn`` fell alone,
and there was none around ``rst_n``.

Write clock of a codeword RAM inverted (mutant 14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant writes codeword RAM 3 at the falling edge in the middle of S1,
the cycle in which ``s0_valid`` is high, instead of at the rising edge that
ends S1. Address and data are the same, because the S0 registers change
only on rising edges, so the write simply lands half a cycle early. Only a
read of the same entry at that rising edge can tell the two apart, and it
would return the new codeword where the RTL returns the old one.

No such read exists. Release is the only reader of the codeword RAMs (the
log takes its codeword from the same read), and it reads the head entry
only once the head's class is known. The earliest read of an entry
therefore ends S5, four cycles after its write. The entry being written can
equal the head entry only if an entry is refilled in the cycle in which its
previous codeword is released, which needs 128 entries occupied and a 129th
codeword being written. The credits rule that out. The sum of the credits
owed, the registered ``sch_credit``, the credits held at the ingress, the
occupancy and ``s0_valid`` is 128 after reset, and every update moves one
unit between two of its terms. Because the ingress accepts a read only
against a credit that it holds, occupancy is at most 127 whenever
``s0_valid`` is high. The entry being written (head plus occupancy)
therefore differs from the head entry, and release needs a nonzero
occupancy as well. The argument holds for all nine codeword RAMs, which
share their write and read controls. A probe checked the sum and the entry
inequality in each of the 161,799 clk_core cycles out of reset in the eight
bench runs of r06, in the four-state simulator, with no exception, and the
RAM model's own check against a read and a write of one entry in one cycle
never fired.

Weaknesses left
~~~~~~~~~~~~~~~

* Mutant 14 survives in both releases. It cannot be reached at the ports
  while the reset rules hold, as shown above, so no further case is
  planned for it. Mutant 91 survived release 1.0 and is caught in 1.1.
* Release 1.0 took a held request again when pclk stopped during
  ``presetn`` (a held CONTROL write cleared the counters twice). Release
  1.1 fixes it, and ``presetn_stopped`` covers it.
* The core-edge points of ``presetn_stopped`` read "before" in the
  transfer table strictly and assume two-stage synchronizers, which holds
  exactly only in zero-delay simulation. They check only the "never taken"
  side. The other side depends on which pclk edge launches the request,
  which the specification does not say; the ECO took the clear at all 8
  points after the edge, which is observed and not checked.
* In ``reset_pairs`` an overlap of a 50 ns ``presetn`` with ``rst_n`` is a
  power-on reset of 10 to 50 ns, under the 200 ns minimum, and the bench
  still expects CLOCK_SELECT to return to 0, with pclk stopped too. The
  ECO passes; the specification does not say whether so short a power-on
  reset is allowed.
* Power-on with pclk stopped (ER7) and ``rst_n`` alone with pclk stopped
  (ER8) break integration rules of releases 1.0 to 2.0 and are not in
  their bench. Release 2.1 removes both rules and runs both cases.
* The sweep of ``presetn_stopped`` runs at full rate only. Gate-level runs
  of the new cases are those of sign-off's gate simulation.
* A double fault of mutant 91 and a ``held_write`` kept through the reset
  is caught only because the bench tracks every count, and a read has no
  side effect in this register map.

Speed grade 1200
~~~~~~~~~~~~~~~~

The grade's bench is the bench of release 1.1 with the grade's bench patch
(``grade1200/``), which ``make g1200-src`` applies to a copy, run at
``+period_ns=0.8333``. It adds three runs. Sign-off takes at most 12 runs
from a design file, so the grade's design file lists ``slow_mix`` and
``slow_burst`` and leaves ``slow_mix_long`` to ``make g1200-bench``,
which runs all thirteen and which continuous integration runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``slow_mix``, seed 11
     - one read every cycle that a credit allows, 6,400 reads, one slow
       read at a random place in each group of 16; the release rate over
       releases 2,400 to 6,200 must be at least 0.9974 of a codeword a
       cycle (76.6 GB/s at 833.3 ps), and neither the entries occupied nor
       the credits out may reach 128
     - GR1; specification: Speed grade 1200
   * - ``slow_burst``, seed 12
     - 5, 9, 13 and 16 slow reads in a row after reset and inside fast
       traffic, 9 in a row every 1,000 reads over 10,000 reads, one slow
       read in every j reads for j = 6 to 26, and a lone slow read first
       after reset, in traffic and after an idle gap; release may be held
       no longer than four engines of 24 cycles impose, occupancy may not
       grow from one periodic burst to the next, and no read may wait for a
       credit
     - GD1, GD12, GD14, GD15, GD18
   * - ``slow_mix_long``, seed 13
     - each read slow with probability 1/16, 20,000 cycles of warm-up, then
       80,000 releases measured as in ``slow_mix``
     - GD3, GD8, GD9, GD16

On the 1.x dispatch with the bench patch, all three fail: ``slow_mix`` at
72.320 GB/s with the buffer full, ``slow_mix_long`` at 71.959 GB/s, and
``slow_burst`` in 24 of its checks (release held 434 cycles against 67
allowed over the periodic bursts). On the grade's RTL (commit 4a2baae,
``make g1200-bench`` in the working tree) all 13 runs pass:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``fast_path_gbps`` (``workload``)
     - 76.831
   * - ``min_core_phase_ps`` (``switchover``)
     - 416
   * - ``slow_mix_gbps``, peak entries, credits out, credit stalls
     - 76.831, 34, 36, 0
   * - ``slow_mix_long_gbps``, peak entries, credit stalls
     - 76.830, 54, 0
   * - ``burst_lone_latency_cycles`` (a slow read alone, read to release)
     - 34 (32 in release 1.x)
   * - ``burst_stall_cycles`` against ``burst_stall_allowed_cycles``
     - 67 against 69
   * - ``burst_peak_entries``, ``burst_growth_entries``
     - 94, 0
   * - ``low_rate_gbps`` (``low``)
     - 48.012

The replay unit bench's check that a held slow codeword has a finished
engine now reads the result queue of the engine in turn, and the ingress
unit bench compares ``s0_tag`` and ``s0_data`` only under ``s0_valid``,
since they now load whenever the ingress clock runs (``g1200_unit_tb.patch``).
Elaboration with fewer than four engines stops with an error in the
simulator and in synthesis.

Sign-off's mutant draw on the grade's sources (CI run at commit afeff12)
caught 28 of 30 in all modules and 20 of 20 in the control logic, with
coverage of 99.35% of lines and 98.11% of branches. Mutant 13 is the
inverted RAM write clock of mutant 14 in release 1.x, with the same
reasoning. Mutant 6 holds ``entry_slow`` at 1 in the walker's stop, so the
walker also waits at a fast entry while the queue of slow entries is
full. It cannot be seen at the ports while the engine time is fixed. While
the walker waits, the queue holds eight slow entries older than anything
behind it, and release must pass those and the fast entries that the
walker then walks before it reaches the next slow entry, which by then has
started. A directed search of 1,701 cases (bursts of 13 to 21 slow reads,
then 0 to 120 fast, then bursts of 1 to 24, at spacings of 1 to 3, with
and without an earlier burst) gave the same release timing, credits and
occupancy with and without the mutant, while the mutant's walker waited
at a fast entry in 60,284 cycles. No port can see it.

The grade's bench patch therefore binds two assertions into the RTL, each
in a bench file of its own that ``tb/bench.f`` lists and the design file's
bench does not (sign-off's design check refuses a bench that reaches
inside the design):

.. list-table::
   :header-rows: 1

   * - file, bound into
     - assertion
     - mutant
   * - ``rsd_tb_dispatch_check.sv``, ``rsd_slow_dispatch``
     - the walker steps to the next entry at the next edge whenever it
       stands at a classified entry that is fast or while the queue has
       room, and stays while it stands at a slow entry with the queue full
       (*Bongora-RSD specification*, Speed grade 1200)
     - 6
   * - ``rsd_tb_ram_clock_check.sv``, ``rsd_sram_2p``
     - the macro's write clock equals the wrapper's clock, sampled before
       every edge of that clock, so a write lands at the rising edge that
       ends the cycle of its enable
     - 13

A violation counts as a failure of the run, and unknown values before the
first reset are not judged. In a netlist neither module exists, so the
binds are inactive there. ``make g1200-mutants`` applies each mutant from
``tests/cases/`` to a copy of the grade's sources and runs all thirteen
runs; it fails unless a run fails on the mutant's assertion. ``make
eco2-mutants`` does the same on ECO 2's sources with mutants 6, 13 and 100.
Continuous integration runs both, and the thirteen runs of ``make
g1200-bench`` and ``make eco2-bench`` on the unchanged sources, where every
run passes. The counts at commit bc33e8e:

.. list-table::
   :header-rows: 1

   * - mutant
     - sources
     - runs failing on the assertion
     - runs failing without the bound files
     - sign-off's draw
   * - 6, walker waits at a fast entry while the queue is full
     - grade, ECO 2
     - 2 of 13 (``errors``, ``slow_burst``), on each
     - 0 of 13
     - survives
   * - 13, write clock of codeword RAM 3 inverted
     - grade, ECO 2
     - 13 of 13, on each
     - 0 of 13
     - survives
   * - 100, bridge acknowledge loads the synchronized toggle
     - ECO 2
     - 13 of 13
     - 0 of 13
     - survives

The runs without the bound files were a one-off, with the three check
files left out of the file list of each mutated copy. Sign-off's draw
simulates a flat netlist of the mutated RTL against the design file's
bench, which carries none of the assertions, so all three mutants still
survive there (run r29). The mutant patches reproduce sign-off's changes
at the RTL: mutant 13 inverts the write clock of codeword RAM 3 alone,
through a parameter that the patch adds to the wrapper, and mutant 100
assigns the synchronized toggle to the acknowledge after the reset and
``access_done`` branches, leaving the response error as it is.

Weaknesses of the grade's runs:

* The bounds of ``slow_burst`` count from the measured latency of a lone
  slow read, so a design whose slow reads are all slower by the same
  cycles still passes, and with engines of 24 cycles the results would sit
  on the bounds.
* Bursts inside traffic are surrounded by fast reads only, not by random
  slow traffic with the engines already busy.
* In ``slow_mix_long`` occupancy at the end of the window was 1 to 12
  entries higher than at its start on five seeds, which is not checked.
* An engine done while its result queue is full, and a copy and a release
  on one engine in one cycle, are reached by the replay unit bench (two
  modelled engines) and the grade's model, not by a top-level run.
* A reset or a clock switch with slow entries queued or a syndrome loaded
  is not reached at top level.
* The enables of the release clock gate added for dispatch and the engines
  are covered by ``head_known`` whenever they are needed, so no run can
  fail without them.
* One slow read in j for j = 1 to 5 is not run.
* Bursts of 13 or more slow reads in a row exceed the four engines with
  two results queued each: the 13th waits until release takes the first
  engine's oldest result. In a search outside the listed runs, bursts of
  13 in a row every 300 reads at one read a cycle held release about 87
  cycles for the first burst and 14 more for each later one (157 over six
  bursts), which full load never makes up, and a burst of 13, then 30 to
  48 fast reads, then 16 slow made the scheduler wait 1 to 5 cycles for a
  credit. Such bursts lie far above the specification's sustained share of
  one in 16 but are not ruled out by it; the runs of the bench stay at or
  below 9 in a row when repeated.

ECO 2 (release 2.1)
~~~~~~~~~~~~~~~~~~~

ECO 2's bench patch (``eco/eco2_tb.patch``, applied by ``make eco2-src``
after the ECO's RTL patch) adds its cases to ``presetn_stopped``, since the
grade's design file already lists the twelve runs that sign-off takes.
The ``rst_n`` cases are set up so that the request toggle stands at 1
when ``rst_n`` falls, eight named cases last in the run at 0: the bench
counts core-domain accesses since the pclk half's last reset and adds a
read where the count has the wrong parity, and fails if the count does
not then have the right one. pclk stops when ``rst_n`` falls and starts again 40
clk_core cycles after ``rst_n`` is released. After each reset the bench
sends four reads without a credit, which are dropped and counted, so a
DROP_COUNT clear performed after the reset shows as DROP_COUNT under 4.

.. list-table::
   :header-rows: 1

   * - case
     - stop point
     - expected on ECO 2
   * - ``rst_n`` alone, a CONTROL write (counter clear) and a DROP_COUNT
       read, at clk_hbm and at clk_soc
     - request in the synchronizer; acknowledge not yet seen in pclk;
       2 ns after ``apb_pready`` rises; 3 ns after the transfer
     - a cut-off access ends with ``apb_pslverr`` and data 0 within 6 pclk
       edges of the restart and is not performed after the reset; an
       access already answered completes as it stood; DROP_COUNT reads 4;
       CLOCK_SELECT, CLOCK_STATUS and the clock source unchanged
   * - sweeps of ``rst_n`` alone across a transfer
     - a write at clk_hbm, 56 points 0.8 ns apart; a read at clk_soc, 28
       points 1.6 ns apart
     - as above, by the phase at the stop
   * - ``rst_n`` alone at toggle 0 (the cut-off access is the even one),
       the same write and read at both sources
     - request in the synchronizer; acknowledge not yet seen in pclk
     - as at toggle 1
   * - power-on with pclk stopped, four trials
     - from random traffic with CLOCK_SELECT at 1, pclk stopped 5 to 50 ns
       into an access at toggle 1, both resets 5 to 30 ns later
     - only clk_hbm pulses reach clk_core in the 300 ns after the reset;
       the first accesses read CLOCK_SELECT 0, ID, DROP_COUNT 4 and every
       register at its reset value; CLOCK_STATUS shows clk_hbm on

On the grade's RTL with only the bench patch, ``presetn_stopped`` fails in
every toggle-1 write case, in the toggle-1 read cases cut off before the
acknowledge, and in all four power-on trials (141 failures with the
bench's limit of 100 lifted, none of them at toggle 0, where 2.0 performs
nothing either); its first errors are::

   ERROR 86975.726 ns presetn_stopped: rst_n with pclk stopped, clk_hbm, CONTROL write (request in the synchronizer, pclk stopped 0.260 ns after the setup edge): the access completes without pslverr, read data 00000000
   ERROR 106887.345 ns presetn_stopped: power-on with pclk stopped, trial 0: clk_core gave 216 clk_soc and 0 clk_hbm pulses in 300 ns after the reset, expected clk_hbm only

On the ECO all twelve runs of the design file pass in both simulators
(the run ends at 157,855 ns, where it ended at 86,642 ns before), with
seeds 1 to 8 and three random start states for ``presetn_stopped``. The
unit benches and the four-state check pass on the patched copy (``make
eco2-unit-NAME``, ``make eco2-xcheck``), and sign-off's mutants and
coverage run on it in the ECO's configuration.

Sign-off's mutant draw on the ECO's sources (run r24) caught 28 of 30 in
all modules, mutants 6 and 13 of the grade surviving as before, and 19 of
20 in the control logic. Mutant 100 survives: it holds the bridge's
acknowledge in its reset branch, so the acknowledge loads the synchronized
request toggle in every cycle instead of toggling on ``access_done``. The
acknowledge then toggles one clk_core cycle before the response
registers load, since ``access_done`` follows ``access_valid`` by one
cycle. The pclk half uses the response no earlier than the pclk edge after
its two-stage synchronizer has passed the acknowledge, at least one pclk
period (10 ns) after the toggle, by which time the response registers have
loaded. Only a clk_core that stops for about a pclk period between those
two edges would show it at the ports. clk_core pauses only at a
switch-over, and no run times a core access against one, which is listed
as a weakness below.

ECO 2's bench patch therefore adds a bench file of its own,
``rsd_tb_acknowledge_check.sv``, to the bench's file list. It binds an
assertion into the bridge that the acknowledge changes only after a
clk_core cycle with ``access_done`` or while the core half's reset is
asserted, and a violation counts as a failure of the run. A netlist has
no bridge module, so the bind is inactive there. The design file's bench
does not list the file, because sign-off's design check refuses a bench
that reaches inside the design. With the bind in the top-level bench
file, that check failed on it. With the patch as it stands, sign-off's
design and bench checks pass, all thirteen runs of ``make eco2-bench``
pass and the four-state check passes.

On a copy of the ECO's sources with mutant 100 applied to the bridge, all
thirteen runs end with ``BENCH FAIL``, every error coming from the new
assertion. Without the new file all thirteen pass. The mutant check on
the ECO's configuration caught 28 of 30 in all modules and 19 of 20 in
the control logic, as before, and mutant 100 survived. Its runs simulate
a flat netlist of the mutated RTL, in which the bridge is not a separate
instance, so the assertion cannot act there. The same check gave the same
counts with the bind in the top-level bench file. Mutant 100 is thus
caught by the project's bench runs and remains a survivor of sign-off's
draw.

Weaknesses of the ECO's cases:

* A read repeated after the reset has no side effect at the ports, so the
  completing and completed read cases (4 named, 9 sweep points) pass on
  2.0 as well.
* A repeated write shows only through DROP_COUNT. A repeat that lands
  before the first dropped read is counted, within about three clk_core
  edges of the release, would be missed, and whether the core performed a
  cut-off write before the reset is not visible.
* The toggle's parity comes from the bench's own count of accesses; a
  miscount would turn cases into toggle-0 cases, which pass on 2.0 too.
  Only the failures on 2.0 show that the count is right.
* The toggle-0 cases pass on 2.0 too, and that they run at toggle 0
  rests on the bench's count alone (a probe of the request toggle
  confirmed it once, outside the bench). They have two stop points each
  and no sweep. On 2.0 the run stops at its limit of 100 failures before
  it reaches them.
* The phase boundaries assume two-stage synchronizers and zero-delay
  simulation; pclk never stops long before ``rst_n``; the bound of 6 pclk
  edges after the restart and the 300 ns window of the power-on check are
  the bench's own choices.
* The write sweep runs at clk_hbm only and the read sweep at clk_soc only;
  power-on has four trials at one seed.
* No run times a core-domain access against a switch-over's pause of
  clk_core, which is the only place where mutant 100 could show at the
  ports.
* The acknowledge assertion acts in the project's RTL runs only. Sign-off's
  bench, netlist runs and mutant draw do not carry it, so there mutant 100
  still survives. ``make eco2-mutants`` shows the project's runs failing on
  it (Speed grade 1200 above).

Release 3.0
~~~~~~~~~~~

The portrait derivative has release 2.1's RTL and bench: its
configuration names ECO 2's design file, and no RTL change was needed for
the layout. Sign-off's function checks ran on it in run r27 as for 2.1:
the twelve bench runs of the design file pass, coverage is 99.34% of
lines (606 of 610) and 98.11% of branches (259 of 264), the mutant draw
catches 28 of 30 in all modules and 19 of 20 in the control logic (the
survivors are mutants 6, 13 and 100, as in 2.1), and the gate-level runs
pass on the synthesized and final netlists from three random start states
and all ones. The four-state check passes on ECO 2's sources, and the
placed netlist of the derivative is proved equal to ECO 2's RTL (``make
portrait-equiv-placed``). Scan shift through every chain of the new
chain order passes on the final netlist.

ECO 3 (releases 1.3, 2.2 and 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3's bench patches (``eco/eco3_tb.patch`` on ECO 2's copy,
``eco/eco3_1x_tb.patch`` on ECO 1's, the same text) change the first part
of ``switchover``, which powers on with clk_hbm stopped. Before it selects
clk_soc, the run reads STATUS and writes CONTROL. Each access must
complete in its first access-phase cycle with ``apb_pslverr``, and the
read with data 0. A new task, ``apb_expect_refused``, cuts the bench's
wait limit to two wait states for the access and pulses ``presetn`` if it
never completes, so that the run goes on. CLOCK_STATUS must read 0xC
before and after the two accesses, where the run had expected 0x4, the
faulty value. The run then selects clk_soc and runs traffic as before.
Its name, seed and random draws are unchanged, so sign-off's design file
keeps its runs.

On the RTL without ECO 3 (``make eco3-bench-release-3-0``, ``make
eco3-1x-bench-release-1-2``) the run fails on both lines with six
errors, the first three::

   ERROR 536.700 ns switchover: CLOCK_STATUS with clk_hbm stopped (008) reads 00000004, expected 0000000c
   ERROR 570.700 ns switchover: APB access to 104 never completes
   ERROR 576.700 ns switchover: STATUS read with clk_core stopped at 104: no apb_pready in 3 pclk cycles

With ECO 3 every run of both lines passes (``make eco3-bench``, thirteen
runs, and ``make eco3-1x-bench``, ten runs), and so do both four-state
checks. The task was seen to fail on copies of the mended RTL changed to
answer the refused access without ``apb_pslverr`` and with data 1, and
after one wait state. ``make eco3-mutants`` gives the results of ECO 2's
sources: mutant 6 fails 2 of 13 runs on its assertion, mutants 13 and 100
all 13.

Weaknesses of the new checks:

* Nothing shows whether the refused CONTROL write is performed later,
  when the core leaves reset, because the counters are 0 then anyway.
* The accesses are made at one point, about 300 ns after the power-on.
  Accesses while clk_soc starts and the core reset releases, the change
  of CLOCK_STATUS[3] during the switch, and a power-on with pclk and
  clk_hbm both stopped are not run.
* The ``presetn`` pulse that follows a hung access runs only when the
  check fails.
* The ``apb`` run's check of accesses while ``rst_n`` holds the core in
  reset with clk_core running keeps the bench's limit of 200 wait states.

Not checked
-----------

* The 32-bit counters and DROP_COUNT are not driven to saturation, which
  takes 2^32 events. Saturation is checked on one 8-bit pin counter only.
* A clear and an event in the same cycle. The bench cannot see the cycle in
  which a write reaches the core, and a clear that wins over a same-cycle
  event looks, at the ports, like a correct clear one cycle later. The bench
  checks instead that registers which share an event agree: PIN_COUNT with
  the pin counter under a release every cycle, the log with
  UNCORRECTABLE_COUNT under status-3 releases in close succession, and the
  overflow bit with DROP_COUNT around a single dropped read.
* A word of five or more symbol errors that lies within four symbols of
  another codeword but is released with status 3. The bench has no decoder
  of its own and checks such words for consistency only.
* Test mode, scan shift and ``scan_out``. ``test_mode`` and ``scan_en`` stay
  0.
* Power. The workload run only marks the windows for the idle-power
  comparison.
* Phases with cell delays. The phase monitor sees zero-delay edges, so it
  measures switching, not duty-cycle distortion.
* Engine counts other than the default parameter (four).
* A source clock that starts or stops within 100 ns of the power-on reset
  ending, and so the tie of two claims after power-on.
* Unaligned APB addresses, and reserved bits written with ones.
* A random start state of the RTL, beyond three random two-state starts of
  ``resets`` and ``switchover`` in the four-state simulator. The RTL runs
  otherwise start from zero in Verilator and from unknown values in the
  four-state simulator. Sign-off's netlist runs add random starts.
* The two mutants that survive, for the reasons in Mutants below.

Assumptions
-----------

* The latency rule "longer only behind an older codeword in the slow path"
  is taken to hold through a chain: a fast codeword behind fast ones that
  waited for a slow codeword may wait too.
* The bits of one CONTROL write act in the same core cycle.
* "Completes at once" for an access while the core half is in reset means
  no wait state.
* A core-domain access in the first pclk cycle after a reset may end with
  ``apb_pslverr``, as the interface says, and is repeated until it succeeds.
* Entries occupied count, at the ports, from ``rd_valid`` to ``rel_valid``.
  Since a credit leaves at least two cycles after the release decision,
  the bench's sum of credits, reads in flight and entries is never above
  128 in a correct design.
