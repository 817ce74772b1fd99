Bongora-RSD specification
=========================

Bongora-RSD (``bongora_rsd``) is the read-path Reed-Solomon decoder of one
HBM4 channel. Every 64-byte read arrives as one RS(72,64) codeword over
GF(256), from 32 data pins and 4 check pins over 16 beats. The decoder
takes one codeword a cycle, corrects a failed pin in line, sends codewords
with up to four symbol errors to slow-path engines, and releases data to
the controller in arrival order. It is one flat level on ASAP7, about
50,000 placed standard cells and eleven ``fakeregfile_128x64`` macros,
closed at 1.125 GHz in three modes on one layout. The accelerator carries
256 copies, one per channel.

Ports, registers and the outcome of every collision are given in
*Bongora-RSD interface*. This document gives the function, the
microarchitecture, clocking, resets, floorplan and budgets.

Code and symbol order
---------------------

The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha is
0x02. The generator polynomial has the roots alpha^0 to alpha^7, so the
eight syndromes are S_j = c(alpha^j) for j = 0 to 7. Symbol i (0 to 71) is
``rd_data[8*i+7:8*i]``. The codeword polynomial is c(x) = sum of
c_i x^(71-i), so symbol i has the locator alpha^(71-i). Symbols 0 to 63 are
data and symbols 64 to 71 are checks, and the code is systematic. Pin p (0
to 35) carries symbols 2p and 2p+1, so a failed pin is a two-symbol burst.
Pins 32 to 35 carry the check symbols.

Pin checker
~~~~~~~~~~~

A two-symbol error on pin p has the locators X1 = alpha^(71-2p) and
X2 = alpha^(70-2p). Its syndromes satisfy

    S_(j+2) = s1(p) S_(j+1) + s2(p) S_j,   j = 0 to 5,

where s1 = X1 + X2 and s2 = X1 X2 are constants of the pin. Each of the 36
pin checkers is therefore six constant multiply-adds (48 bits of XOR)
followed by a zero detect. A single symbol error passes the check of its
own pin only. The minimum distance is 9, so no error of four symbols or
fewer passes the check of a wrong pin, and at most one checker fires on a
codeword that the slow path could correct. When every syndrome is zero,
every checker holds, and the codeword is clean.

Pin error values
~~~~~~~~~~~~~~~~

With errors e1 on symbol 2p and e2 on symbol 2p+1, S_0 = e1 + e2 and
S_1 = e1 X1 + e2 X2. Since X2 = X1 alpha^-1,

    S_1 X1^-1 + S_0 = e2 (1 + alpha^-1),

so e2 = (S_1 X1^-1 + S_0) times 0xF5, the inverse of
1 + alpha^-1 = 0x8F, and e1 = S_0 + e2. A per-pin table holds the
constant X1^-1 times 0xF5, so the error-value stage needs one variable
multiply. Dividing by 1 + alpha instead is wrong for every error with a
nonzero odd symbol. For example one flipped bit at ``rd_data[8]``
(symbol 1, pin 0) gives S_0 = 0x01 and S_1 = 0x5E, and the wrong divisor
would release two bad bytes (e2 = 0x8E, e1 = 0x8F) with status 1.

Classes
~~~~~~~

+---------------+--------------------------------------------+------------------------+----------------+
| class         | condition                                  | path                   | ``rel_status`` |
+===============+============================================+========================+================+
| clean         | all syndromes zero                         | fast                   | 0              |
+---------------+--------------------------------------------+------------------------+----------------+
| pin           | exactly one checker fires                  | fast, corrected in line| 1              |
+---------------+--------------------------------------------+------------------------+----------------+
| symbol        | no checker fires, and the slow path        | slow                   | 2              |
|               | corrects 1 to 4 symbols                    |                        |                |
+---------------+--------------------------------------------+------------------------+----------------+
| uncorrectable | the slow path finds no valid locator       | slow, re-read          | 3              |
|               |                                            | requested              |                |
+---------------+--------------------------------------------+------------------------+----------------+

A slow codeword is uncorrectable unless the Berlekamp-Massey register
length L is at most 4 and equals both the degree of the error locator and
the number of its roots among the 72 valid positions. A test of degree
against root count alone is not enough. The syndromes
S_0 to S_7 = 01, 00, CE, 7D, B1, AD, A3, 19 (hex) end with L = 5, yet the
locator 1 + B8 x + CE x^2 + 77 x^4 has degree 4 and four roots (symbols
47, 56, 67 and 71). A real four-symbol error with this locator would need
S_4 = C6, so the word is uncorrectable. No such word turned up in
400,000 random words of five to eight errors in the reference model's
probe, so this case is a directed test. A second directed case has five
errors at symbols 0, 1, 2, 5 and 33 (syndromes 00 00 00 00 D2 20 06 48).
Berlekamp-Massey finds the true locator of degree 5 with all five roots
in the code, so only the limit L <= 4 makes it uncorrectable.

Two checkers never fire together on nonzero syndromes. If they did, two
single-pin error patterns would share their syndromes, and their sum would
be a codeword of weight 4 or less. The reference model's tests confirm
this for all 630 pairs of pins. The error-value stage still sends a word
with several matches to the slow path.

Corrected data is always checked against the data as sent, never against
a model's correction. Decoding is bounded-distance: a word with more than
four symbol errors can pass a pin checker or yield a valid locator and be
released as corrected to another codeword.

Pipeline and latency
--------------------

+-------+-----------------------+-------------------------------------------------------------+
| stage | unit                  | registered at the end of the stage                          |
+=======+=======================+=============================================================+
| S0    | ``rsd_ingress``       | ``rd_valid``, ``rd_tag``, ``rd_data`` and the entry index   |
+-------+-----------------------+-------------------------------------------------------------+
| S1    | ``rsd_syndrome``      | partial syndromes; codeword written to the codeword RAMs    |
+-------+-----------------------+-------------------------------------------------------------+
| S2    | ``rsd_syndrome``      | the 64 syndrome bits                                        |
+-------+-----------------------+-------------------------------------------------------------+
| S3    | ``rsd_locator``       | one-hot pin match and the zero flag; syndromes written to   |
|       |                       | the syndrome RAM                                            |
+-------+-----------------------+-------------------------------------------------------------+
| S4    | ``rsd_error_value``   | class, e1 and e2; tag, class, pin, e1 and e2 written to the |
|       |                       | tag RAM                                                     |
+-------+-----------------------+-------------------------------------------------------------+
| S5    | ``rsd_release``       | head entry read from the codeword and tag RAMs              |
+-------+-----------------------+-------------------------------------------------------------+
| S6    | ``rsd_release``       | corrected data, tag and status on the ``rel_`` ports        |
+-------+-----------------------+-------------------------------------------------------------+

Latency counts clk_core cycles from the cycle in which ``rd_valid`` is
presented to the cycle in which the matching ``rel_valid`` is presented.
With nothing pending it is exactly 7, which is the limit that the
controller's read return assumes. A stage added anywhere must be paid for
elsewhere. The locator is fixed at one cycle, from the syndrome registers
to the registered pin match. The pin match is kept one-hot, and the pin
index is encoded in S4.

The fast path accepts and releases one codeword a cycle: 64 data bytes at
1.125 GHz is 72 GB/s, against 64 GB/s for both pseudo-channels at 8 Gb/s
a pin.

Replay buffer
-------------

``rsd_replay_buffer`` owns the eleven RAMs and the pointers. Each RAM is a
``fakeregfile_128x64`` (128 words of 64 bits, one write and one read port)
behind the wrapper ``rsd_sram_2p``, with the write mask tied high, so
writes overwrite whole words. Nine RAMs hold the codeword in 64-bit slices
(RAM k holds symbols 8k to 8k+7), one holds the syndromes and one holds
the tag RAM word below. Read data is registered in the RAM and holds while
no read is made. The design never reads an entry in the cycle in which it
is written.

+--------+---------------------------------------------------+
| bits   | tag RAM word                                      |
+========+===================================================+
| 11:0   | tag                                               |
+--------+---------------------------------------------------+
| 13:12  | class (0 clean, 1 pin, 2 slow)                    |
+--------+---------------------------------------------------+
| 19:14  | pin index, for class pin                          |
+--------+---------------------------------------------------+
| 27:20  | e1, for class pin                                 |
+--------+---------------------------------------------------+
| 35:28  | e2, for class pin                                 |
+--------+---------------------------------------------------+
| 63:36  | zero                                              |
+--------+---------------------------------------------------+

The buffer holds up to 128 codewords in arrival order. The ingress gives
each accepted read the next entry (the tail). The known pointer advances
as S4 classifies an entry, and a slow flag per entry records whether it
went to the slow path. The head entry is released when its class is known
and, if it is slow, when its engine has finished. Each release frees one
entry and returns one credit.

The head's class and slow flag are registered a cycle ahead, so that the
128-way flag select stays off the release decision. An entry that S4
classifies in the cycle in which it becomes the head is taken by a bypass
of the S4 registers, which is what gives the latency of 7. Occupancy
counts an entry from the cycle after its S0 register to its release
decision in S5. Its credit leaves the ingress's count in the S0 cycle. A
credit leaves on ``sch_credit`` two cycles after the release decision at
the earliest. Dispatch spends two cycles on a slow entry and one on a fast
one, and may trail the head by one entry.

Credits
~~~~~~~

Four cycles after the core domain leaves reset (``sch_credit`` is first
high after the fourth rising edge that samples the reset released), the
decoder starts to return all 128 credits on ``sch_credit``, one a cycle, so that a scheduler
whose reset releases a cycle later still sees every one. A credit-owed
counter merges these initial credits with one credit for each release,
and ``sch_credit`` carries at most one credit a cycle. The ingress counts
the credits granted since reset and not yet used, and accepts a read only
against one of them. Any other read (a read left in flight across a
reset, or a scheduler fault) is dropped, counted, and sets a sticky
overflow bit, so the buffer can never hold more than 128 entries.

At every cycle boundary the credits held by the scheduler, the reads in
flight, the entries occupied and the credits owed add up to 128. This
invariant needs two rules of the channel, which the integration notes
repeat:

- ``rst_n`` is the channel reset. It must also clear the scheduler's
  credits and the controller's outstanding reads.
- ``rst_n`` must stay asserted until every read issued before it has
  returned, and the ingress discards every read while the core is in
  reset. Otherwise a read that returns after the reset is accepted
  against a fresh credit, returns its stale data under a tag that a new
  read may use, and its release returns a 129th credit. The minimum
  length of ``rst_n`` below covers a read return of up to 150 ns.

Slow path
---------

``rsd_slow_dispatch`` walks the classified entries in order, one a cycle,
and skips fast ones. For a slow entry it reads the syndromes from the
syndrome RAM and hands them to engine ``rr`` when that engine is idle,
then advances ``rr`` round robin over ``NUM_ENGINES`` engines. Release
consumes engine results in the same round-robin order, so the two stay in
step without a tag.

Each ``rsd_slow_engine`` runs the reformulated inversionless
Berlekamp-Massey algorithm (riBM) in eight iterations, runs the Chien
search over the 72 valid positions with eight evaluators in parallel, and
computes the error values by Forney's formula. With the classic error
evaluator the formula is e_k = X_k Omega(X_k^-1) / Lambda'(X_k^-1), where
the factor X_k appears because the first root is alpha^0. riBM leaves
Omega as the coefficients of x^8 to x^11 of Lambda(x) S(x), which carries
a further factor X^-8, so the engine evaluates x^8 Omega(x) and
x Lambda'(x) at x = alpha^(i-71) and takes their ratio. The common
scaling of riBM cancels in that ratio. The inverse is computed through
GF(16) pairs.

The register length is L = (8 - k) / 2, where k is riBM's own counter at
the end, so L is at most 4 exactly when k is not negative. The engine
reports uncorrectable unless k is not negative and the root count equals
L. The degree condition then holds too, because the locator's degree is
at most L and its constant term is nonzero. An uncorrectable result has
error count 0 and zero positions and values. All-zero syndromes, which
never reach an engine, give a correctable result with count 0.

An engine takes exactly 23 cycles from start to a held result, against
the limit of 24. It holds up to four positions and values, in increasing
symbol order with unused slots zero, until release takes them. A start
is taken only while the engine is idle, and a release acknowledge only
while it holds a result.

Engine count
~~~~~~~~~~~~

``NUM_ENGINES`` (1 to 4) is set after the first synthesis to the count
that brings the design nearest 50,000 placed cells, but never below the
count that the worst-case rate of slow codewords needs. That rate is one
slow codeword in 16 reads, sustained, at 64 GB/s. At 1.125 GHz, 64 GB/s
is 0.889 codewords a cycle, so slow codewords arrive at 0.0556 a cycle.
N engines serve N/24 a cycle, so at least two engines are needed (1.33
rounds up). Longer bursts of slow codewords are absorbed by the 128
entries. The count chosen and the cell counts behind it are recorded in
the run records.

Re-read queue
-------------

An uncorrectable codeword is released in order with status 3, and its tag
is pushed into a four-entry queue that drives ``sch_reread_valid`` and
``sch_reread_tag``. ``rel_`` has no ready, so a full queue can only be
avoided before release. Release therefore reserves a slot when it decides
to release a status-3 codeword in S5, counting pushes still in flight, and
waits while queued and reserved tags reach four. The scheduler must accept
re-read requests without waiting for a credit, because release would
otherwise wait for the scheduler while the scheduler waits for a credit.

Replay model
~~~~~~~~~~~~

The replay order, credits and re-read rules were model-checked before the
buffer RTL was written. What the two models check, what they leave out
and what they found is described in *Replay model*.

Registers and counters
----------------------

``rsd_apb`` holds the pclk registers: identification, clock select and
clock status. Other addresses are carried to the core domain by
``rsd_apb_bridge``, a request and acknowledge toggle pair whose address
and data are held stable while the request is open. ``rsd_counters``
holds saturating 32-bit counters for each status, 36 saturating 8-bit
per-pin counters, a saturating count of dropped reads with a sticky
overflow bit, and an error log. The log captures the tag, status and raw
576-bit codeword of the first uncorrectable codeword until it is cleared,
and it is the only reader of the check-symbol RAM.

Clocks
------

+--------------+----------------+------------+---------------------------------------------+
| clock        | source         | period     | domain                                      |
+==============+================+============+=============================================+
| ``clk_hbm``  | memory PLL     | 0.8889 ns  | hbm side of the clock mux                   |
+--------------+----------------+------------+---------------------------------------------+
| ``clk_soc``  | fabric PLL     | 1.3334 ns  | soc side of the clock mux                   |
+--------------+----------------+------------+---------------------------------------------+
| ``clk_core`` | ``rsd_clock_   | either     | every datapath register and all eleven RAMs |
|              | mux`` output   |            |                                             |
+--------------+----------------+------------+---------------------------------------------+
| ``pclk``     | APB            | 10 ns      | ``rsd_apb`` and the pclk half of the bridge |
+--------------+----------------+------------+---------------------------------------------+
| ``scan_clk`` | tester         | 10 ns      | every scan flop in shift                    |
+--------------+----------------+------------+---------------------------------------------+

The source clocks and pclk are asynchronous to each other.

Clock mux
~~~~~~~~~

``rsd_clock_mux`` is built from library cells. Each source has an ICG
enabled by a flop in that source's domain, the two gated clocks are ORed,
and a test mux (AO22) selects ``scan_clk`` when ``test_mode`` is 1. A
second test mux moves pclk onto ``scan_clk`` in test mode. The select bit
(CLOCK_SELECT) is a pclk register, synchronized into both source domains.

Each side (``rsd_clock_mux_side``) is off, claiming or on. The other
side's claim, on state and grant are synchronized into each side's own
clock. The rules are:

1. An off side claims the clock when it sees itself selected, unless it
   sees the other side claiming. A claim therefore proves that its source
   runs.
2. An off side grants when it sees the other side claiming. The grant
   register rises a cycle after the side turned off, after its last gated
   pulse has ended.
3. A claiming side turns on when it sees the other side's grant.
4. An on side turns off only when it is no longer selected and sees the
   other side claiming.
5. Once the other side has turned off, a claim is completed whatever the
   select does next.
6. A claim is dropped while the other side still runs and the select has
   gone back to it. A claim left standing there would later turn the
   running side off even if the claiming source had stopped meanwhile.
7. The soc side also gives up a claim when it sees the hbm side claiming
   too, which breaks the tie when both claim at once.

The gated clocks therefore never overlap, and each starts and stops on
whole pulses. A select toward a stopped source is never claimed, so
clk_core stays on the current source and CLOCK_STATUS shows the switch as
pending. A select that is withdrawn after the target side has claimed
cannot enable both sides. If the running side has already turned off,
the target completes its switch, and the restored select is then served
by a second switch back. If it has not, the claim is dropped. Both
sources of a switch must keep running until CLOCK_STATUS shows it
complete, because the old side turns off, and so grants, only on its own
clock edges. The first claim after power-on has no old side, so a
stopped clk_hbm does not hold up a first select of clk_soc. With a plain
"turn on when the other is off" rule this case produced a 0.14 ns low
phase.

After power-on both sides are off, and each side's view of the other
resets to "off and granting", so the first claim needs no answer from a
source that may be stopped. The selected side after power-on is clk_hbm.
If the memory PLL is off, clk_core stays stopped until software selects
clk_soc. The source clocks must not start or stop within the first 100 ns
after the power-on reset ends, so that the hbm side's first claim and a
first select of clk_soc cannot race.

The bench measures every clk_core phase at ``clk_core_out`` in its
switch-over run, in both directions under traffic, against 444 ps.
This is run on RTL and on netlists with zero-delay cells. With cell
delays, the duty-cycle distortion of the combine stage alone is several
picoseconds (SS Liberty rise-minus-fall delays of ICGx1 +1.6 ps, OR2x2
-7.9 ps, AO22x2 -6.6 ps give a 431.5 ps low phase), so the distortion of
the mux and tree at SS, TT and FF is reported from the timed layout in the
integration notes instead. No cell pair cancels within 0.4 ps at every
corner. The mux and root gates use SLVT cells for insertion delay.

Clock gating
~~~~~~~~~~~~

Root clock gates (``rsd_clock_gate``, an ICG with SE on ``scan_en``) sit
right after the mux, one for each register group: ingress, datapath
(syndrome, locator and error value), release, each engine, and counters
with the log. Each gate is enabled while its group holds a valid or takes
one, and during reset. The replay buffer, dispatch, RAM clocks and
synchronizers run on the ungated clk_core. Idle standard-cell power (clocks
on, no reads) must be at most 15% of full load. The workload run marks a
full-load window and an idle window for that comparison.

Modes
-----

+-----------+-----------------------------------------+--------------------------------------------+
| mode      | case analysis                           | active clocks                              |
+===========+=========================================+============================================+
| ``full``  | ``test_mode`` 0, ``scan_en`` 0, soc     | clk_hbm, clk_core from clk_hbm, clk_soc,   |
|           | branch of the mux disabled              | pclk                                       |
+-----------+-----------------------------------------+--------------------------------------------+
| ``low``   | ``test_mode`` 0, ``scan_en`` 0, hbm     | clk_soc, clk_core from clk_soc, clk_hbm,   |
|           | branch disabled                         | pclk                                       |
+-----------+-----------------------------------------+--------------------------------------------+
| ``shift`` | ``test_mode`` 1, ``scan_en`` 1          | scan_clk, and clk_hbm and clk_soc for the  |
|           |                                         | mux control flops                          |
+-----------+-----------------------------------------+--------------------------------------------+

Low rate serves stacks at 5.6 Gb/s or below with the memory PLL off. Both
source clocks are defined in ``full`` and ``low``, since each side's
control flops run. In ``shift`` both test muxes bring every scan flop onto
scan_clk, so the chains need no lockup latches. The mux control flops and
their reset synchronizers stay on their source clocks, which are defined
in ``shift`` as asynchronous to scan_clk. Leaving test mode requires a
power-on reset, because the clock select register is in a chain.

Resets
------

Each domain has its own synchronizer (``rsd_reset_sync``, asynchronous
assertion, two-stage release). Datapath flops use a synchronous reset
from it, so that they can be scan flops. A reset that crosses into the
other domain's half of the bridge goes through a plain two-flop
synchronizer (``rsd_sync``) instead, so that it asserts and releases on
an edge of that clock and never changes bridge logic or APB outputs
between edges. The pclk half takes the core domain's reset that way,
through ``u_core_reset_in_pclk``, whose input is the output of the core
reset synchronizer ``u_core_reset`` rather than ``rst_n`` itself. That
output releases only on clk_core edges, so while clk_core is stopped
(after a power-on with the memory PLL off, until software selects
clk_soc) the pclk half holds the core domain in reset: a core-domain
access completes at once with ``apb_pslverr`` and CLOCK_STATUS[3] reads 1.
The core half takes the APB reset through
``u_apb_reset_in_core``, whose input is the output of the pclk reset
synchronizer ``u_apb_reset`` rather than ``presetn`` itself, for the
reason given under the bridge reset below.

+---------------------+---------------------------------------------------+-------------+
| reset               | effect                                            | minimum     |
|                     |                                                   | length      |
+=====================+===================================================+=============+
| ``rst_n`` alone     | Resets the core domain: pipeline, replay buffer,  | 200 ns      |
|                     | credits, engines, release, re-read queue,         |             |
|                     | counters and error log. Holds both halves of the  |             |
|                     | bridge in reset. Does not touch the clock select, |             |
|                     | the clock mux or the APB registers.               |             |
+---------------------+---------------------------------------------------+-------------+
| ``presetn`` alone   | Resets the APB registers other than CLOCK_SELECT  | 50 ns       |
|                     | and holds both halves of the bridge in reset.     |             |
|                     | Does not touch the core domain or the clock mux.  |             |
+---------------------+---------------------------------------------------+-------------+
| both (power-on)     | All of the above, and the clock select (to        | 200 ns      |
|                     | clk_hbm) and both sides of the clock mux (off).   |             |
+---------------------+---------------------------------------------------+-------------+

The lengths cover every clock, pipeline and handshake that each reset
must clear:

- ``rst_n``: 150 ns for the longest read return (a read issued before the
  reset must land while the ingress discards), plus margin for the pclk
  half of the bridge to see the reset through its synchronizer (three
  pclk cycles, 30 ns) and for the core pipeline to take at least four
  clk_core edges at low rate (5.3 ns).
- ``presetn``: three pclk cycles for the APB registers and the pclk
  synchronizer, rounded up to 50 ns. The core half of the bridge takes its
  reset from that synchronizer, which holds it for at least two pclk edges
  after ``presetn`` ends, so it needs nothing more. pclk may stop during
  ``presetn``. The APB registers and the pclk half of the bridge then take
  their reset on the first pclk edges after pclk starts again, as
  described below.
- power-on: as ``rst_n``, which also covers the two-stage reset
  synchronizers in both source domains.

In releases 1.x and 2.0 pclk must run for at least three cycles while
``rst_n`` alone is asserted, because the pclk half sees the core reset
only through its pclk synchronizer. With pclk stopped for the whole of
``rst_n``, the pclk half keeps its last request toggle and the core half
takes that request again when it leaves reset. Releases 2.1 and later
remove the rule (*ECO 2: pclk may stop during any reset*).

Bridge reset
~~~~~~~~~~~~

Both halves of the bridge are held in reset while either reset is
asserted. The pclk half is reset by ``u_apb_reset`` and by
``u_core_reset`` through ``u_core_reset_in_pclk``, the core half by ``u_core_reset`` and
by ``u_apb_reset`` through ``u_apb_reset_in_core``.

``u_apb_reset`` asserts at once when ``presetn`` falls, whether pclk runs
or not, and releases on the second pclk edge after ``presetn`` rises (the
third when the first edge falls in its recovery window). The pclk half and
the APB registers use a synchronous reset, which they take on the first
pclk edge after ``presetn`` falls. The core half enters reset on the second
clk_core edge after the APB reset reaches ``u_apb_reset_in_core`` (the
third if its first stage goes metastable) and leaves it the same way after
the release, one to four clk_core cycles in all once the link delay is
counted. It never leaves reset while the pclk half still holds a request
from before the reset, so no request is taken twice.

With pclk running, the pclk half's first edge after ``presetn`` falls
returns a request toggle of 1 to 0, which the core half would take as a
new request (a read of the held address, since the write flag resets on
the same edge) if it arrived at ``u_request_sync`` before the APB reset
arrived at ``u_apb_reset_in_core``. The layout keeps that order: the APB
reset reaches ``u_apb_reset_in_core`` through one inverter, and the toggle's
reset passes the pclk half's reset logic, the toggle register and a delay
cell. A project check measures both from the same edge of ``u_apb_reset``
at each corner and fails unless the APB reset arrives first. No request is
then taken from a pclk half in reset either.

With pclk stopped, the APB registers, the pclk half and the APB outputs
keep their values until pclk starts again (``apb_pready`` stays high if
pclk stopped in a completion cycle), and the first two pclk edges then
apply the reset as if ``presetn`` were still asserted. A stopped pclk
therefore only lengthens the reset of both halves.

What a transfer between the clocks does when ``presetn`` asserts alone,
with pclk running or stopped from before ``presetn`` until after it:

+------------------------------------+-----------------------------------------------+
| state of the transfer              | outcome                                       |
+====================================+===============================================+
| no transfer open                   | nothing is taken                              |
+------------------------------------+-----------------------------------------------+
| request toggled, not yet taken by  | taken once if the toggle passes the core      |
| the core half                      | half's synchronizer before the reset reaches  |
|                                    | the core half, otherwise never taken          |
+------------------------------------+-----------------------------------------------+
| access taken by the core half,     | the access stands and is not repeated         |
| acknowledge not yet back in pclk   |                                               |
+------------------------------------+-----------------------------------------------+
| acknowledge seen in pclk, APB      | the access stands and is not repeated         |
| transfer complete                  |                                               |
+------------------------------------+-----------------------------------------------+

In the first three rows the APB transfer ends with ``presetn``, since the
master is reset too, and the requester sees no completion. The first
access after ``presetn`` is treated as any other. It may start in the
first pclk cycle after ``presetn`` ends, and a core-domain access
completes with ``apb_pslverr`` until ``u_core_reset_in_pclk`` has left
reset, two pclk edges after ``u_apb_reset``, by which time the core half
has left reset too if clk_core runs. With pclk stopped, these pclk edges count from the
restart.

Release 1.0 took ``presetn`` itself into clk_core. With pclk stopped from
before ``presetn`` until after it, the core half then left reset while
the pclk half still held its last request, took it a second time, and
took a read of the held address when the pclk half reset its toggle
later. Release 1.1 changes that one connection by an ECO.

Neither reset alone changes the clock source, so clk_core and the
neighbours keep running through a reset of either domain. A core-domain
register access while the core half of the bridge is in reset completes
at once with ``apb_pslverr``. No port accepts a transfer while the logic
behind it is in reset: reads are discarded and counted as nothing, and
``rel_``, ``sch_credit`` and ``sch_reread_valid`` are low.

The two resets must not move in opposite directions within 10 ns of each
other, since the power-on reset is taken as their AND and a crossing pair
could pulse it.

Port timing
-----------

Ingress and release are valid-only interfaces. Read inputs arrive 400 ps
(full) or 600 ps (low) after the clock, because the PHY sits across the
base die. Release and scheduler outputs must leave 355 ps or 535 ps
before it, and ``sch_reread_ready`` takes the read-input budget. APB has
5 ns each way against pclk.

Budgets count from the mean clk_core arrival at the registers, since the
neighbours share clk_core. ``clk_core_out`` on the south edge is taken
from the clk_core tree ahead of the root gates and leaves earlier than the
mean register arrival. A neighbour balances its own tree so that its
registers clock at this block's mean arrival. The delay to
``clk_core_out`` and the mean arrival at each corner are reported from the
timed layout in the integration notes, and the neighbour's tree must make
up their difference within 20 ps. The constraints add those 20 ps to every
clk_core port budget (input and output delays 20 ps larger, and minimum
delays 20 ps below zero), so that the block is signed off with the
residual skew included.

Constraints
-----------

The constraints are written for each mode in ps and fF, and arranged by
clock and interface. clk_core is a generated clock at the test mux output
in ``full`` and ``low``, with the idle branch of the mux disabled by case
analysis. In ``shift`` scan_clk reaches every scan flop through both test
muxes. ``clk_core_out`` is a forwarded clock, against which nothing is
timed. Every port has a BUFx4 driver and a 10 fF load.

+---------------------------------+-----------------------+-----------------------+
| ports                           | full, low             | shift                 |
+=================================+=======================+=======================+
| ``rd_*``, ``sch_reread_ready``  | 420 / 620 ps after    | 3.0 ns after scan_clk |
|                                 | clk_core, -20 ps min  |                       |
+---------------------------------+-----------------------+-----------------------+
| ``rel_*``, ``sch_credit``,      | 375 / 555 ps before   | 3.0 ns before         |
| ``sch_reread_*``                | clk_core, -20 ps min  | scan_clk              |
+---------------------------------+-----------------------+-----------------------+
| ``apb_*``                       | 5 ns against pclk     | 3.0 ns against        |
|                                 |                       | scan_clk              |
+---------------------------------+-----------------------+-----------------------+
| ``scan_in``, ``scan_out``       | bounded at 888.9 ps   | 3.0 ns                |
+---------------------------------+-----------------------+-----------------------+

The tester's budget in shift is 30% of the scan_clk period on every data
port. Every crossing between asynchronous clocks, and ``rst_n`` and
``presetn``, are bounded by ``set_max_delay -ignore_clock_latency`` at one
clk_hbm period (888.9 ps) with hold cut, since each lands in a two-flop
synchronizer or is held stable by the bridge until its synchronized
toggle is seen. There are no clock groups and no multicycle paths.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of release 1.0 sits in the common constraint file, and
those that ECO 1 and ECO 3 add in each ECO's own file, which the mode
files of the ECO read, each with its reason in the comment above it. Each
``set_max_delay`` has a ``set_false_path -hold`` on the next line that
reaches the same endpoints. The table gives the endpoints that each pair
reaches in each mode, counted by the exceptions check at SS, each
exception alone, on the routed layout of release 1.3 (run r30). The
counts of ECO 1 (run r12) differ in the two rows that ECO 3 changes, and
those of release 1.0 (run r11) also in the last two rows. Synthesis reads
the same crossings as bounds from clock to clock, which rebuild the
netlist of the frozen RTL.

.. list-table:: Path exceptions, r30
   :header-rows: 1
   :widths: 28 10 8 8 8 38

   * - crossing
     - modes
     - full
     - low
     - shift
     - endpoints and reason
   * - APB clock and clk_soc to the hbm side of the clock mux
     - all
     - 4
     - 4
     - 4
     - D of ``u_clock_mux.u_hbm_side.u_sync.stage1[3:0]``, the first stage
       of its two-flop synchronizer
   * - APB clock and clk_hbm to the soc side
     - all
     - 4
     - 4
     - 4
     - D of ``u_clock_mux.u_soc_side.u_sync.stage1[3:0]``, as above
   * - clk_hbm and clk_soc to the APB clock
     - all
     - 2
     - 2
     - 2
     - D of ``u_apb.u_on_sync.stage1[1:0]``, the synchronizer of the clock
       status
   * - bridge request and held registers to clk_core
     - full, low
     - 1,073
     - 1,073
     - 
     - ``u_apb_bridge.u_request_sync.stage1`` and 1,071 D pins of the
       counters and log (576 ``log_codeword``, 288 ``pin_count``, 128
       ``class_count``, 32 ``access_read_data``, 32 ``drop_count``, 12
       ``log_tag`` and three flags). The held address, write flag and
       write data decode into the read data and into the clear of every
       counter, each qualified by ``access_valid``, which rises only after
       the toggle has passed the synchronizer. One SI pin, where a chain
       passes from a bridge register to a release register.
   * - bridge acknowledge and response registers to pclk
     - full, low
     - 35
     - 35
     - 
     - ``u_apb.apb_prdata[31:0]``, ``apb_pslverr``,
       ``u_apb_bridge.u_acknowledge_sync.stage1`` and one SI pin. The
       response is read only once the acknowledge has passed its
       synchronizer.
   * - ``scan_in`` ports
     - full, low
     - 16
     - 16
     - 
     - SI of the first flop of each chain. ``scan_en`` is 0 by case
       analysis and by the bench's assertion, so SI is not selected.
   * - ``scan_out`` ports
     - full, low
     - 16
     - 16
     - 
     - the 16 ports, as above
   * - scan links from pclk to clk_core registers
     - full, low
     - 2
     - 2
     - 
     - SI of ``u_release`` and ``u_slow_dispatch`` registers where a chain
       passes from one clock group to the next. The bound runs from pclk
       to the SI pins of the clk_core registers, found by
       ``all_registers -clock``, so it covers no link inside one clock.
   * - scan links from clk_core to pclk registers
     - full, low
     - 2
     - 2
     - 
     - SI of two ``u_apb_bridge`` registers, as above
   * - ``rst_n`` and ``presetn``
     - all
     - 10
     - 10
     - 10
     - RESETN of the five reset synchronizers. Both resets are
       asynchronous. Releases 1.1 to 3.0 also reached the first stage of
       ``u_core_reset_in_pclk`` (11), and release 1.0 that of
       ``u_apb_reset_in_core`` as well (12).
   * - ``u_core_reset`` to the pclk half of the bridge
     - full, low
     - 1
     - 1
     - 
     - D of ``u_core_reset_in_pclk.stage1``, the first stage of its
       two-flop synchronizer, from clk_core (ECO 3). In shift both ends are
       on scan_clk and the link is timed (hold +123 to +158 ps in the
       layouts of ECO 3, router's extraction).
   * - ``u_apb_reset`` to the core half of the bridge
     - full, low
     - 1
     - 1
     - 
     - D of ``u_apb_reset_in_core.stage1``, the first stage of its
       two-flop synchronizer, from pclk (release 1.1)
   * - ``u_apb_reset`` to the core half, hold only
     - shift
     - 
     - 
     - 1
     - the same pin. Shift holds ``presetn`` asserted, so ``u_apb_reset``
       is held cleared and the link carries a constant. Launch and capture
       sit on different branches of the scan_clk tree (hold missed by
       47 ps at SS), and delay cells on the link would let the pclk half's
       reset of the request toggle reach the core half first in
       functional use.

Summed over the exception commands, so that each pair counts its
endpoints twice, the path exceptions reach 2,332 endpoints in full, 2,332
in low and 41 in shift in the releases of ECO 3 (project check of run
r30), against 30,924 timed endpoints in release 1.0 (releases 1.1 to 3.0:
43 in shift; release 1.0: 44). Two SI pins lie under both a bridge bound and a scan-link
bound, with the same 888.9 ps. In r09 the scan-link bounds were written
with ``-through`` the SI pins and ``-to`` the other clock; sign-off's
exception check found that form matching no path, and a run without
them failed setup in sign-off on the link from ``u_apb.select_soc`` to
``u_slow_dispatch.engine_turn[2]`` (run r10), so both are
written with ``-to`` the pins. In r06 the same count was 4,956. The clock
mux and status bounds then named whole clocks, which added the RESETN pins
of ``u_hbm_reset`` and ``u_soc_reset`` (already under the reset bound),
and the bridge bounds named whole clocks too, which put 58 SI pins of scan
links under them. Those links were stitched by location across clock
groups, and the chains now keep to one group at a time.

Case analysis holds ``test_mode`` and ``scan_en`` at 0 in ``full`` and
``low`` (16 test-mux inputs and the SE pins of 4,390 scan flops and 4
root clock gates) and at 1 in ``shift`` (the functional clocks at 4,415
register clock pins, and the same SE pins). In ``full`` and ``low`` a
third line closes the idle source's branch of the mux at one pin. The
switch-over handshake keeps the two branches from passing a pulse at once,
and the switchover run tests it.

Floorplan
---------

The core is sized for 53% utilization, counting cells, taps and macros
over the core, in a 3:2 outline with the long side west to east. Counted
by cell type with SDFH scan flops (about 2,930 um2 of XOR logic, 1,312 um2
of 3,600 scan flops, 1,700 um2 of other cells and 80 um2 of taps, so
6,100 um2 of cells, plus 3,090 um2 of RAM), the core is about 162 by
108 um. An outline of 159 by 106 um from a cell-count estimate would give
54 to 55%, and the swap to scan flops adds 1.6 points late, so the outline
is computed from cell areas and fixed from the first placed run after the
scan swap.

The eleven RAMs (8.36 by 33.6 um, all pins on one long edge in M4,
obstructions M1 to M4) stand in one row along the north edge, flush with
it, in facing pairs (S and FS) that share a pin channel of about 10 um,
with the back sides abutted. S and FS put the clock, enable and address
pins at the row's lower edge, nearest the clock root, and the read data at
its top, where it has slack. From west to east they are codeword slices 0
to 8, then the syndrome RAM and the tag RAM, so that the tag RAM lies near
release. The pairs are slices 0 and 1, 2 and 3, 4 and 5, 6 and 7, and
slice 8 with the syndrome RAM. The tag RAM stands alone at the east end
in S, back to back with the syndrome RAM, with its pins facing east
toward release. Read inputs enter on the west edge below the RAM row, in symbol
order, and the ingress and first syndrome stage sit along that edge. The
locator and error values take the middle, the engines and dispatch the
south middle, release and its output registers the east, where ``rel_``
and ``sch_`` leave. APB, counters and log sit near the south edge. The
clock pins are at the middle of the south edge, and a short trunk takes
the sources up to the mux and root gates at the centre of the sinks.

The power grid uses M1 and M2 rails, M5 and M6 straps across the core,
M5 straps at 1.344 um pitch across each RAM to reach its M4 pins, and M8
and M9 straps (1.6 um wide at 10.8 um pitch) as the block's supply pins.
M6 and M8 run in the same direction, so sparse M7 straps join them. They
take about 10% of the M7 tracks from signals. Signals use M1 to M7. An M5
keep-out of 72 nm at each RAM pin edge keeps signal vias off the ends of
the supply straps there, where they broke spacing rules. Every switching
port has its own buffer at the pin, SLVT at the clock ports. The static drop on each rail is at most 3% at the
workload's power, with 3 mW for each accessed RAM. At the accelerator
level this 3% is the block's share, and the drop of the levels above adds
to it.

Clock tree budget
-----------------

clk_core insertion is at most 350 ps from the source port at SS, mux and
root gates included, and skew is at most 80 ps. With the row in N and FN
all 22 RAM clock pins would sit about 104 um up, 175 um of wire from the
south clock pins: repeated clock wire at SS costs 137 to 152 ps, RVT mux
and root gates 158 ps and the leaf 45 ps, which is 340 to 355 ps before
fan-out levels, skew padding and derate. The mux and root gates are
therefore SLVT (about 40 ps saved), and the RAM pairs are S and FS so the
clock pins sit 1.8 um above the row's lower edge (about 23 ps saved). The
mux and root gates are placed at the centre of the sinks, and the trunk is
routed on M5 and M6 with LVT or SLVT buffers. The soc gate stands beside the hbm gate, fed
straight from the clk_soc port buffer, so that both sources take the same
path through the mux. The RAM clock pins stay on the register tree, and
the tree is built in full mode, with low and shift added for the repair
that follows. Setup and hold are repaired in all three modes at the slow
and fast corners together. SLVT cells are at most 35%
of all cells.

Critical paths
--------------

The locator is the critical path: 64 syndrome flops fan out to some 1,700
XOR trees of about nine inputs, then 36 zero detects of 48 bits, in
889 ps less 27 ps uncertainty and 5% derate. The syndrome fan-out needs
planned buffer trees. Second is release: RAM clock-to-output (218 ps
typical, derated 10%), pin decode, correction XOR and the wire to the east
edge. The Berlekamp-Massey update is third. Long paths are fixed in the
RTL, not in the flow.

Power recovery
--------------

Release 1.2 recovers leakage on the routed database of release 1.1 by
changing cells to a higher threshold voltage of the same function and
drive, where the slack allows (``flow/14_power1.tcl``). The block is
instantiated 256 times, so its leakage is the figure that chip integration
asks for first.

- Only twins that the kit's LEFs draw alike change: the same outline, site,
  symmetry, pin shapes and obstructions, the implant layer's name aside
  (``scripts/check_vt_pairs.py``). No cell moves and no wire or via
  changes; only the GDS is written again.
- The clock network (port buffers of the clocks, mux, root gates, tree
  buffers and their copies) keeps its cells, so skew, insertion, duty cycle
  and the switch-over phase stay those of release 1.1. Registers and clock
  gates keep theirs too: a clock pin's capacitance differs by about 3% from
  one threshold voltage to the next, which would move the tree's delays and
  the register arrivals that the port budgets count from. Cells that the
  flow holds (port buffers) are left out.
- Every step is timed in all three modes at once, setup at SS and hold at
  FF (and hold at SS), with the parasitics that sign-off extracts (OpenRCX
  with the kit's rules, as the hand-off SPEF).
- Setup guard: every path through a changed cell keeps 10 ps of setup slack
  at SS. On the routed database of release 1.1 the flow's timer read the
  worst setup of each mode within 0.3 ps of sign-off in full and shift
  mode, and 2.6 ps better than sign-off in low mode, the largest gap on the
  unsafe side (runs r13 and r15). The guard is about four times that gap,
  1.1% of the full-rate period.
- Hold guard: no step takes a path below the repair's hold margin of 5 ps,
  or below where it stood if it stood lower already.
- Steps go in order of leakage saved at TT per ps of setup lost, the loss
  measured by taking the twin and reading the slack through the cell. A
  first pass takes each candidate one step (SLVT to LVT, LVT to RVT), a
  second takes the cells that went from SLVT to LVT on to RVT. A step stands
  only if every pin that it can touch (the cell's own, the drivers of its
  inputs) keeps both guards or loses nothing. After the passes the worst
  path of every scene is checked again; a change on a path under the guard
  goes back, least saving per ps first.
- Downsizing or removing buffers would move cells and route nets again. It
  is a second step, taken only if it would gain at least 3% of the
  standard-cell power at full load.

Speed grade 1200
----------------

Speed grade 1200 is the function of release 1.1 with clk_hbm at 1.2 GHz
(833.3 ps), for stacks at 9.6 Gb/s a pin. At one codeword a cycle it
releases 76.8 GB/s, the peak of both pseudo-channels, so the grade has no
rate headroom. The low rate (clk_soc at 750 MHz), pclk, scan_clk, the three
modes, the outline, the pin positions, the RAM row and the power grid are
those of release 1.x, and the port budgets keep their absolute values
(read input 400 and 600 ps, outputs 355 and 535 ps, APB 5 ns), since the
PHY and the base die do not speed up with the core clock. Setup
uncertainty stays 27 ps at full rate, the shortest clk_core phase at a
switch-over is half the clk_hbm period (416 ps), and the static drop is
judged with 3.2 mW for each accessed RAM. The grade is built from the
release 1.1 sources with its own patches, constraint set and sign-off
configuration.

+-------------------------------+-------------------+-------------------+
| item                          | release 1.x       | speed grade 1200  |
+===============================+===================+===================+
| clk_hbm, full-rate clk_core   | 888.9 ps          | 833.3 ps          |
+-------------------------------+-------------------+-------------------+
| fast-path throughput          | 72.0 GB/s         | 76.8 GB/s         |
+-------------------------------+-------------------+-------------------+
| release, one in 16 slow       | 16 in 17 cycles   | one a cycle       |
+-------------------------------+-------------------+-------------------+
| slow-path latency, alone      | 32 cycles         | 34 cycles         |
+-------------------------------+-------------------+-------------------+
| fast-path latency             | 7 cycles          | 7 cycles          |
+-------------------------------+-------------------+-------------------+
| shortest phase at switch-over | 444 ps            | 416 ps            |
+-------------------------------+-------------------+-------------------+

Slow-path dispatch
~~~~~~~~~~~~~~~~~~

In release 1.x dispatch spends two cycles on a slow entry (the syndrome
read, then the start) and one on a fast one, and each engine stays done
until release takes its result. At one read a cycle with one slow
codeword in 16, that is 16 entries in 17 cycles, release waits on
dispatch, and the buffer fills after about 1,700 cycles, after which
credits hold the scheduler to 16/17 of the fast-path rate (67.8 GB/s at
1.125 GHz). At full load release can never
gain on ingress, so every cycle that release loses stays in the buffer for
good. The grade removes each such loss that does not come from the engine
count itself.

``rsd_slow_dispatch`` has a walker and a starter. The walker keeps the
dispatch pointer and walks the classified entries one a cycle. It passes a
fast entry and pushes the index of a slow one into a queue of slow entries,
8 deep. It stops only at the known pointer, or at a slow entry while the
queue is full, judged on the registered count. The starter reads the
syndromes of the queue's head from the syndrome RAM when no syndrome is
loaded, or when the loaded one starts in that cycle, and pops the queue.
The RAM holds its read data until the next read, and a loaded syndrome
starts on engine ``rr`` when that engine is idle. ``rr`` advances round
robin on each start.

``rsd_release`` holds a result queue of two entries for each engine. An
engine that is done copies its result (uncorrectable flag, error count,
positions and values, 64 bits) into its queue when the queue has room, and
is acknowledged in the same cycle, so it is idle in the next. Release
takes the oldest result of the engine whose turn it is, as release 1.x
took the engine's own, so engines and results stay paired by order alone.
An engine that is done while its queue is full waits in done. The release
clock gate stays enabled while dispatch holds work (a classified entry
behind the walker, a queued entry or a loaded syndrome), an engine is
busy or done, or a result queue holds an entry.

The engine limit of 24 cycles counts from start to done, and a result
reaches release one cycle after done at the earliest. A slow codeword sent
alone takes 34 cycles from read to release, 2 more than in release 1.x
(the queue and the copy). With 4 engines of 23 cycles the slow path serves
one slow codeword in 6 reads, and the grade refuses to elaborate with fewer
than four engines. Bursts beyond four slow codewords within about 24 reads
hold release for the engines' own time once, 21 cycles for each further
four, which the 128 entries absorb. From 13 slow codewords in a row the
13th also waits until release takes the oldest result of its engine, so at
full load each such burst adds about 14 cycles of occupancy for good. The replay pipeline model of the grade
checks ownership, data and order through the queue and the result queues
(*Replay model*).

Period and constraints
~~~~~~~~~~~~~~~~~~~~~~

The clk_hbm period appears in the clock, in the period of the virtual port
clock that synthesis times the read-input budgets against, and in every
crossing bound. The grade's constraint set takes all three from one line
(``hbm_period``), and make reads the checks' period (the idle-power
workload and the duty-cycle limit) from the same line. ``make
g1200-check-period`` reads each mode's constraints back from the timer and
checks that they, the design file and every bench run state that period,
and that the check refuses the 1.0 set.

Layout
~~~~~~

The grade runs the flow of release 1.0 in a build folder of its own, with
these differences:

- The pins are placed where the placed DEF of release 1.0 has them, since
  the pin placer follows the netlist. The floorplan check compares die,
  rows, pins, RAMs and power grid with release 1.2's routed DEF.
- The tree builder takes LVT buffers only (BUFx4f to BUFx16f). Left to
  choose, it took 190 SLVT buffers of 224 in release 1.0.
- The repairs before routing choose from RVT and LVT only. In release 1.0
  they put in 2,592 SLVT cells where the routed design kept 47.8 ps at SS
  and no SLVT cell sat on a path under 40 ps. They may choose SLVT again
  after routing.
- The ECO stage times the finished layout with the parasitics that
  sign-off extracts (OpenROAD's extractor with the kit's rules) where
  release 1.0 took the router's own, which reads about 8% more
  capacitance.
- The threshold-voltage recovery of release 1.2 runs as the last stage,
  with its guards.

Spare cells and ECO 2 (release 2.1)
-----------------------------------

Release 2.1 is speed grade 1200 with spare cells in its base layers, and
its first metal-only change, ECO 2. The routed layout of release 2.0 holds
no spare cells, so any later change of its function would need new base
layers. Releases 1.0 to 2.0 stay as they are.

Spare cells
~~~~~~~~~~~

**Where the stage runs.** The spares are inserted into the routed layout
of release 2.0 (``flow/15_spare.tcl``), not placed with the logic before
the clock tree. Release 2.0 is signed off with about 10 ps of setup
margin at SS; a new placement with spares would repeat the whole closure
and keep none of its figures. The grade fills 53% of the core, so each
cluster finds free sites within a few microns of its grid point. Every
cell of 2.0 keeps its place, master and connections; the stage adds the
spares and their tie nets only, and the router moves the wires of 2.0
that run over the sites the spares take. The configuration of 2.1 keeps
placement, pins, pin order, outline, ports and the clock tree against the
2.0 DEF, with ``except = ["spare_*"]``: sign-off counts a spare flop,
whose clock pin is tied, as a new sink of the clock tree. The cost of the
insertion is that a spare takes the free site nearest its point, not a
slot planned with the logic, which the grid's pitch bounds.

**Count.** About 1% of the placed cells: 50,862 in release 2.0, so about
510. Each cluster holds 15 cells, and the grid below gives 34 clusters,
510 spares.

**Mix of a cluster.** Each cell answers a kind of change that this
design's logic makes likely:

+-----------------------+--------------------+-------------------------------------------------+
| spare                 | cell               | change                                          |
+=======================+====================+=================================================+
| two inverters         | INVx1              | a polarity, the most common fix of a condition  |
+-----------------------+--------------------+-------------------------------------------------+
| two buffers           | BUFx2, BUFx4       | a longer new net, or a hold fix                 |
+-----------------------+--------------------+-------------------------------------------------+
| NAND2, NOR2           | NAND2xp5, NOR2xp33 | a term added to or taken off a condition        |
+-----------------------+--------------------+-------------------------------------------------+
| AND2, OR2             | AND2x2, OR2x2      | a gated enable, a qualified reset or select     |
+-----------------------+--------------------+-------------------------------------------------+
| AO22                  | AO22x1             | a new choice between two values (a multiplexer  |
|                       |                    | with its select and inverse)                    |
+-----------------------+--------------------+-------------------------------------------------+
| XOR2                  | XOR2xp5            | a toggle or parity compare, as in the bridge    |
+-----------------------+--------------------+-------------------------------------------------+
| plain flop            | DFFHQNx1           | a state bit or a pipeline stage of logic with a |
|                       |                    | synchronous reset (a gate in front of it)       |
+-----------------------+--------------------+-------------------------------------------------+
| flop with             | DFFASRHQNx1        | a synchronizer stage or reset synchronizer, as  |
| asynchronous reset    |                    | ``rsd_sync`` and ``rsd_reset_sync`` use         |
+-----------------------+--------------------+-------------------------------------------------+
| flop with             | DFFASRHQNx1        | a synchronizer stage that resets to 1, as the   |
| asynchronous set      |                    | clock mux sides' select bit                     |
+-----------------------+--------------------+-------------------------------------------------+
| tie-high, tie-low     | TIEHIx1, TIELOx1   | constant inputs of a changed gate, and the      |
|                       |                    | spares' own inputs                              |
+-----------------------+--------------------+-------------------------------------------------+

ASAP7 has no flop with an asynchronous reset or set alone, so both
asynchronous flops are DFFASRHQNx1, one held for a reset and one for a set.
Every spare is RVT, the lowest leakage, since it sits on no path until it
is used; an ECO that needs speed takes a buffer.

**Ties.** Every input of a spare is tied to a tie cell of its own cluster,
and outputs are left open. The inputs of NAND2, AND2 and AO22 and the
flops' asynchronous reset and set go to the tie-high (12 pins), the other
inputs, the flops' data and clock pins among them, to the tie-low (16
pins). A flop's clock pin tied low keeps it out of the clock tree, and no
spare is a scan flop or in a scan chain. Spares are named
``spare_cNN_KIND`` (``spare_c07_nand2``), their tie nets
``spare_cNN_tie_hi`` and ``spare_cNN_tie_lo``, and they are placed fixed.

**Grid and density.** The core is cut into squares of about 21 um (7
columns of 23.7 um, 5 rows of 22.1 um). A square with fewer than 150
standard cells (the RAM row) gets none. A square whose named cells are 30%
or more in the APB block and bridge, the clock mux, the reset
synchronizers, the root clock gates, dispatch, release or the counters is
dense and gets two clusters, at the quarter points of its diagonal: these
are where functional changes usually land. A square whose named cells are
50% or more in the syndrome or the locator gets a cluster on every other
square of a checkerboard: their XOR fabric is regular and a change there
means a new syndrome or locator, not a gate. Every other square gets one
cluster in its centre. ``reports/15_spare.clusters.tsv`` of the stage lists
each cluster's square, region, point, cells, area and the furthest that a
spare landed from the point.

**Figures.** The project's checks count spares like any other cell: in
the SLVT share, the leakage and the cell totals. The floorplan check gives
utilization with and without spares.

ECO 2: pclk may stop during any reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.x and 2.0 ask that pclk run during two resets (design review
ER7 and ER8). With ``rst_n`` alone and pclk stopped throughout, the core
half of the bridge clears its request synchronizer, seen flag and
acknowledge toggle while the pclk half keeps its request toggle, so the
core half performs the last request again when it leaves reset. At a
power-on reset with pclk stopped, CLOCK_SELECT keeps its old value until
pclk runs, since its reset is taken on a pclk edge, so clk_core can come
up on clk_soc. ECO 2 removes both rules. What it requires:

- With pclk stopped through ``rst_n`` alone, ``presetn`` alone or a
  power-on reset, no APB request is performed on leaving reset.
- An APB access that ``rst_n`` alone cuts off with pclk stopped (the
  request toggled, its acknowledge not yet seen in pclk) is never
  performed after the reset, and completes with ``apb_pslverr`` once pclk
  runs, whatever the parity of the request toggle. An access that the core
  half performed before the reset stands, and completes the same way.
- After a power-on reset with pclk stopped, clk_core comes up on clk_hbm,
  and the APB registers read their reset values on the first access after
  pclk starts.
- ``rst_n`` alone and ``presetn`` alone still change neither CLOCK_SELECT
  nor the clock source (*Resets*).

How:

- In the core half of the bridge the request synchronizer has no reset,
  so it follows the request toggle while the core half is in reset. In
  reset the seen flag and the acknowledge toggle load the synchronized
  toggle, and the error flag is set. An open request is then seen and
  acknowledged before the core half leaves reset: nothing is performed,
  and once pclk runs the pclk half sees the acknowledge it waits for and
  ends the transfer with the error flag. Out of reset the seen flag loads
  the synchronized toggle every cycle, as before.
- The select that the clock mux sees is CLOCK_SELECT AND the output of the
  APB power-on reset synchronizer (``u_apb_power_on_reset``), which
  asserts at once and releases two pclk edges after CLOCK_SELECT has taken
  its reset. The raw OR of the two reset inputs would release too early.
  ``rst_n`` or ``presetn`` alone does not assert that synchronizer, so
  neither moves the clock source.

With pclk stopped during ``presetn`` alone or a power-on reset the APB
reset synchronizer holds the core half in reset until pclk has run two
edges (release 1.1); the pclk half's first edge returns its toggle to 0,
and the core half, still in reset, follows it, so nothing is performed.
Power-on with pclk stopped: the request toggle holds whatever it held, the
core half follows it in reset, and the pclk half resets it on its first
edge.

**Metal-only change.** ECO 2 is an RTL patch on the grade's sources
(``eco/eco2_rtl.patch``, applied after the grade's patches), and a change
of the routed 2.1 database (``flow/16_eco2.tcl``) in which instances keep
their masters and places and only spare cells, wires and vias change
function. The stage takes its spares from the cluster nearest the logic
by query, connects and disconnects pins only, routes the changed nets,
and times with the extraction that sign-off uses. No instance is added,
removed, moved or resized.

+--------------------------+-------------------------+-------------------------------------------+
| spare or pin             | from                    | function after ECO 2                      |
+==========================+=========================+===========================================+
| ``spare_c16_nor2``       | cluster 16, tied low    | request_sync AND NOT core reset           |
+--------------------------+-------------------------+-------------------------------------------+
| ``spare_c16_or2``        | cluster 16, tied low    | next acknowledge: the old next state OR   |
|                          |                         | the NOR2's output                         |
+--------------------------+-------------------------+-------------------------------------------+
| ``spare_c08_and2``       | cluster 8, tied high    | CLOCK_SELECT AND the APB power-on reset   |
|                          |                         | synchronizer's output, to both mux sides  |
+--------------------------+-------------------------+-------------------------------------------+
| request synchronizer     | core reset of the       | the tie-high on the flops' own SETN       |
| RESETN pins              | bridge                  |                                           |
+--------------------------+-------------------------+-------------------------------------------+
| seen flag's NOR2, reset  | core reset of the       | cluster 16's tie-low                      |
| input                    | bridge                  |                                           |
+--------------------------+-------------------------+-------------------------------------------+

ECO 2 takes no spare flop, so the scan chains and the clock tree are
those of the spare-cell layout.

Portrait derivative (release 3.0)
---------------------------------

Release 3.0 is the function of release 2.1, the grade's sources with ECO
2's RTL patch at 1.2 GHz, laid out again for a tall slot: the PHY lies
south of the block and the controller north of it, in the area of the
slot of 1.x. It is a new layout from the synthesized netlist of ECO 2's
sources, in a build folder of its own (``build/portrait``). Everything at
the ports keeps the grade's timing: clocks, modes, port budgets,
uncertainties, skew and insertion, latency, throughput, the idle and SLVT
limits, IR drop with 3.2 mW per accessed RAM, and signal routing on M1 to
M7. Releases 1.0 to 2.1 stay as they are.

Outline
~~~~~~~

The die is that of 1.x transposed, 114.480 um wide and 167.778 um tall
(19,207 um2 against the slot's 19,210 um2), exactly 2,120 sites wide. It
is never rounded up: 614 rows would give a die 167.940 um tall, 19,226
um2. The core is 2,080 sites by 613 rows (112.32 by 165.51 um, 18,590
um2), with margins of 1.08 um on the west and east edges and four rows
(1.08 um) at the south edge, which leaves 1.188 um at the north. The 1.x
core transposed, 2,045 sites wide, would sit at 54.9%, within a tenth of
a point of the floorplan check's ceiling of 55%, which a new synthesis and
repair each move by about as much. The wider core puts cells, taps, spares
and RAMs at about 54%.

RAMs
~~~~

The eleven RAMs stay upright, in the R0 family, as in 1.x. Rotated into
the R90 family, a RAM's pin edge runs west to east along M4's preferred
direction. Its M4 supply stripes end 0.048 um behind the pin edge and are
0.096 um wide, so any M4 metal within 0.072 um of a stripe's end breaks
the wide-metal spacing. A via onto a pin has an M4 enclosure 0.046 um
long in M4's direction, and with the patch for M4's minimum area it
reaches along the edge past the pin, in front of a stripe's end at 78 of
the 210 pins of each RAM. A column of rotated RAMs along the east edge
was laid out and left 4,374 such violations after detailed routing (run
r26). Upright, the pins are reached along M4 straight out of the pin
edge, away from the stripes, as in 1.x.

Upright, a facing pair with its 10 um pin channel is 26.72 um wide and
33.6 um tall, so four pairs fill the core's width and two RAMs' height
fits in the north 40% of it. The RAMs therefore stand in two rows at the
north edge:

+-------------------+---------------------------------------------------------+
| item              | value and reason                                        |
+===================+=========================================================+
| north row         | codeword slices 0 to 7 in four facing pairs, west to    |
|                   | east, flush with the north and east edges of the core,  |
|                   | x 6.56 to 113.4 um                                      |
+-------------------+---------------------------------------------------------+
| second row        | slice 8 and the syndrome RAM as a pair under slices 6   |
|                   | and 7, their channel continuing that of slices 6 and 7; |
|                   | the tag RAM under slice 5, back to back with slice 8,   |
|                   | pins west, from x 78.33 um                              |
+-------------------+---------------------------------------------------------+
| orientation       | R180 (pins east) for the western RAM of a pair and for  |
|                   | slice 8, MX (pins west) for the eastern RAM and the tag |
|                   | RAM; both put the clock, enable and address pins at     |
|                   | each RAM's lower edge, nearest the clock root, as in    |
|                   | 1.x                                                     |
+-------------------+---------------------------------------------------------+
| pin channel       | 9.99 um (185 sites), as in 1.x                          |
+-------------------+---------------------------------------------------------+
| pin tracks        | the north row stands 6 nm below the core's edge so      |
|                   | that every pin lies on an M4 track; the second row      |
|                   | follows, since 33.6 um is 700 M4 pitches                |
+-------------------+---------------------------------------------------------+
| halo              | 2 um, as in 1.x; the placement blockage covers each row |
|                   | with its channels and halo                              |
+-------------------+---------------------------------------------------------+
| west of the rows  | 5.48 um beside the north row, too narrow for rows, and  |
|                   | 77 um of rows beside the second row                     |
+-------------------+---------------------------------------------------------+

The RAMs take the north 67.2 um of the core, from 99.38 um up. The read
inputs enter on the south edge, about 100 um from the nearest RAM, where
in 1.x slice 8 lay about 113 um from the ingress. The release and scheduler
pins on the north edge lie over the north row and reach release across
it on M5 to M7, about 35 um, which the RAMs do not obstruct (their
obstructions are M1 to M4).

Pins
~~~~

+---------------------------------------------+-------+-------+-----------------------------------------+
| interface                                   | edge  | layer | position                                |
+=============================================+=======+=======+=========================================+
| read input (``rd_valid``, ``rd_tag``,       | south | M5    | in symbol order from west to east       |
| ``rd_data``), 589 pins                      |       |       |                                         |
+---------------------------------------------+-------+-------+-----------------------------------------+
| release (``rel_``), scheduler (``sch_``),   | north | M5    | anywhere along the edge                 |
| 542 pins                                    |       |       |                                         |
+---------------------------------------------+-------+-------+-----------------------------------------+
| ``clk_hbm``, ``clk_soc``, ``pclk``,         | west  | M4    | within 3 um of the middle (83.9 um)     |
| ``scan_clk``, ``clk_core_out``              |       |       |                                         |
+---------------------------------------------+-------+-------+-----------------------------------------+
| ``scan_in[N]``, ``scan_out[N]``             | west  | M4    | beside chain N's strip                  |
+---------------------------------------------+-------+-------+-----------------------------------------+
| APB, ``rst_n``, ``presetn``, ``test_mode``, | west  | M4    | anywhere along the edge                 |
| ``scan_en``                                 |       |       |                                         |
+---------------------------------------------+-------+-------+-----------------------------------------+

At two tracks apart the read inputs need 56.5 um of the 110.5 um open on
the south edge, the north pins 52.0 um. No RAM stands on the south edge,
so no read input is routed under one.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The units are placed by the timing-driven placer with no fences. In the
placed design of run r27 engines 0, 2 and 3 take the south third and
engine 1 the west of the middle. The syndrome, with the ingress registers
among its cells, and the locator take the middle. Dispatch, the replay
buffer's control, release and the counters fill the band under the RAM
rows, and the APB block, the bridge and the clock mux's synchronizers sit
at the west edge beside the APB and clock pins. The clock pins
sit at the middle of the west edge (86.4 to 86.8 um up). The clock tree
stage places the mux and root gates at the centre of the sinks, 49 um
east of the pins at about their height, so the trunk is about 53 um long
against about 65 um from the south edge in 1.x.

Power grid
~~~~~~~~~~

The grid is that of 1.x: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
at 10.8 um, M8 and M9 straps (1.6 um at 10.8 um) as the supply pins, and
M5 straps at 1.344 um across each RAM onto its M4 supply pins. The RAM
straps run between a RAM's pin edge and its back, so that none lies over
a signal pin; the floorplan check counts the RAM signal pins under any
M5 supply shape (none) and requires M5 straps of both nets across every
RAM.

Spare cells
~~~~~~~~~~~

The derivative is a new layout, so its spares are placed with the logic,
at detailed placement after global placement and scan stitching and
before the clock tree (``flow/6_spares.tcl``). The mix, naming, ties, RVT
masters and the exclusion from scan and the clock tree are those of
release 2.1. Each cluster takes three rows of five cells laid on the sites
around its point, fixed, and the logic is legalized around them. The
density rule by unit is that of 2.1, on the cells' places after global
placement, and the grid is recomputed for the outline: 5 columns of 22.46
um by 7 rows of 23.64 um. A cluster point where the RAMs' keep-outs leave
no rows moves to the nearest place with three free rows. On the placement
of run r27 the grid gives 36 clusters, 540 spares (70.33 um2), 1.04% of
the placed cells. The placement stage writes
``reports/6_spares.clusters.tsv`` as 2.1's stage does.

Scan chains
~~~~~~~~~~~

The sixteen chains take equal shares of the scan flops in horizontal
strips from south to north, in place of the vertical strips of 1.x. Each
chain's ``scan_in`` and ``scan_out`` sit on the west edge beside its
strip: the rows south of the north RAM row are cut into sixteen strips of
8.24 um for the pins, and the two pins beside the clock pins move just
clear of their span. Within a strip a chain takes one clock group after
another, west and east in turn.

Scan
----

Sixteen chains are stitched by location after the first global placement.
Flops are swapped to SDFH after the floorplan by script, since ASAP7's
scan flops have QN only and no asynchronous reset. The reset
synchronizers, the other synchronizers and the mux control flops stay out
of the chains, and no chain ends on a synchronizer's first stage. In the
RTL the scan ports stand unconnected, with ``scan_out`` tied low. During
shift ``rst_n`` and ``presetn`` are held asserted and the functional
clocks low. A shift simulation runs every chain on the final netlist that
way.

Size
----

+-----------------------------------------+-------------------+
| unit                                    | cells (estimate)  |
+=========================================+===================+
| ingress                                 | 1,000             |
+-----------------------------------------+-------------------+
| syndrome, two stages                    | 12,000            |
+-----------------------------------------+-------------------+
| locator                                 | 12,000            |
+-----------------------------------------+-------------------+
| error value                             | 600               |
+-----------------------------------------+-------------------+
| replay buffer control, dispatch         | 2,000             |
+-----------------------------------------+-------------------+
| release, re-read queue                  | 5,000             |
+-----------------------------------------+-------------------+
| slow engines, 2 of about 5,000          | 10,000            |
+-----------------------------------------+-------------------+
| APB, bridge, counters, error log        | 3,500             |
+-----------------------------------------+-------------------+
| clocks, resets                          | 200               |
+-----------------------------------------+-------------------+
| buffers and repair                      | 4,000             |
+-----------------------------------------+-------------------+
| total                                   | about 50,000      |
+-----------------------------------------+-------------------+

Measured counts by unit are recorded in the run records.

Building and testing
--------------------

Every result is built from the committed files into ``build/``, which may
be a link to a cache folder. A stage of the layout is run again when the
content of its inputs changes, and runs repeat exactly at the fixed count
of four threads. The tools' versions are compared with
``tools/versions.txt`` before any sign-off run (``make tool-versions``),
and ``tools/README.rst`` says which tool runs each step.

``make ci`` is the test command of continuous integration (``.ci/run``,
which installs what it uses and runs with an empty HOME). Its 58 steps:

- every sign-off configuration includes the locked limits and the shared
  ``[[retimed]]`` entry, and the check refuses one that does not
- the reference model's tests, the vector generator and the unit benches
- the sign-off command on the sources of 1.0 (lock, design, bench,
  mutants, coverage), on ECO 1's copy (lock, design, bench) and on the
  recovery's configuration (lock, design), and the comparison of the kit's
  threshold-voltage twins with its refusal of a twin with a moved pin
- the four-state reset check, synthesis with its proof, placement, the
  placed netlist's proof, the early sign-off run on the placed DEF and the
  floorplan check of 1.0
- for speed grade 1200: the sign-off command on the grade's sources (lock,
  design, bench, mutants, coverage), the grade's unit benches, the
  thirteen RTL runs with the bound assertions (the long random run among
  them), the two mutants that survive sign-off's draw, the four-state
  check, synthesis with its proof, placement with the placed netlist's
  proof, early sign-off on the placed DEF, the floorplan comparison with
  1.x and the period check
- for release 2.1: the spare-cell configuration's lock and design, the
  sign-off command on ECO 2's copy (lock, design, bench), its thirteen RTL
  runs, its three surviving mutants, its four-state check, the proof of
  its synthesis, and ECO 2's ``presetn_stopped`` on the grade's RTL, which
  must fail
- for release 3.0: the derivative's configuration (lock, design), ECO 2's
  synthesis and placement in the portrait floorplan with its spare cells,
  the placed netlist's proof, early sign-off on the placed DEF, the
  floorplan check on the placed design, and the check's refusal of the
  grade's landscape placement and of a grid with M5 straps over the RAM
  pins
- for ECO 3 on each source line: the patched copy with sign-off's lock,
  design and bench (the configurations of 1.3 and 3.1; 2.2's lock and
  design), the project's RTL runs, the switch-over run on the RTL without
  ECO 3, which must fail, the three surviving mutants on ECO 2's line, the
  four-state check, synthesis with its proof, and early sign-off of each
  of the three configurations on its synthesized netlist

ECO 3's layouts are metal-only changes of the routed databases of 1.2,
2.1 and 3.0, which CI does not build, so CI proves no netlist of them and
runs no early sign-off on their DEFs. Sign-off's equivalence checks in
``make signoff`` compare their routed netlists with ECO 3's synthesized
netlist and RTL.

The clock trees, routing and sign-off runs of every layout run only in
``make signoff``, which rebuilds all ten configurations from a clean
checkout, and ``make handoff`` then builds and checks the hand-off views
of releases 1.3, 2.2 and 3.1. ``make eco3-signoff`` rebuilds and signs
off those three alone. The targets by release:

.. list-table::
   :header-rows: 1

   * - what it does
     - release 1.x
     - speed grade 1200
     - release 2.1
     - release 3.0
   * - the sources: 1.x as committed; the grade's copy of the 1.1 sources with its patches
     - ``rtl/``, ``make eco1-src``
     - ``make g1200-src``
     - ``make eco2-src`` (ECO 2's copy of the grade's)
     - ECO 2's
   * - every run of the top-level testbench in the simulator
     - ``make bench``, ``make eco1-bench``
     - ``make g1200-bench`` (all thirteen runs); ``make g1200-bench-long`` for the long random run alone
     - ``make eco2-bench``; ``make eco2-bench-release-2-0`` runs its presetn_stopped on 2.0, where it must fail
     - ECO 2's
   * - the mutants that survive sign-off's draw, on copies of the sources, each of which must fail on its bound assertion
     - none (the bench of 1.x is frozen)
     - ``make g1200-mutants`` (6, 13)
     - ``make eco2-mutants`` (6, 13, 100)
     - ECO 2's
   * - a unit bench (datapath, engine, replay, ingress, regs)
     - ``make unit-NAME``
     - ``make g1200-unit-NAME``
     - ``make eco2-unit-NAME``
     - ECO 2's
   * - four-state reset check
     - ``make xcheck``
     - ``make g1200-xcheck``
     - ``make eco2-xcheck``
     - ECO 2's
   * - the Murphi models of the replay rules (outside CI)
     - ``make model``
     - the same target (both pipelines)
     - the same target
     - the same target
   * - synthesis, and its proof against the RTL
     - ``make synth``, ``make equiv``
     - ``make g1200-synth``, ``make g1200-equiv``
     - ``make eco2-synth``, ``make eco2-equiv``
     - ECO 2's
   * - floorplan through detailed placement, and the placed netlist's proof
     - ``make flow``
     - ``make g1200-flow``, ``make g1200-equiv-placed``
     - the grade's
     - ``make portrait-flow`` (ECO 2's synthesis, then placement), ``make portrait-place``, ``make portrait-equiv-placed``
   * - clock tree through GDS, ECO stage, power recovery
     - ``make backend``, ``make eco1-layout``, ``make power1-layout``
     - ``make g1200-layout`` (finish, ECO and recovery)
     - ``make spare-layout`` (spares), ``make eco2-layout`` (ECO 2 and its timing with sign-off's extraction)
     - ``make portrait-layout`` (tree to GDS, ECO and recovery)
   * - project checks (clock tree, duty cycle and pulse width, SLVT, idle power, scan, exceptions; bridge reset order from ECO 1)
     - ``make -k checks``, ``make eco1-checks``, ``make power1-checks``
     - ``make g1200-checks``
     - ``make spare-checks``, ``make eco2-checks``
     - ``make portrait-checks``
   * - floorplan check, and comparison with release 1.2's DEF
     - ``make check-floorplan``, ``make eco1-check-floorplan``, ``make power1-check-floorplan``
     - ``make g1200-check-floorplan``, ``make g1200-check-placed-floorplan``
     - ``make spare-check-floorplan``, ``make eco2-check-floorplan`` (with utilization without spares)
     - ``make portrait-check-floorplan`` against the plan, not 1.2's DEF; ``make portrait-check-placed-floorplan``; ``make portrait-check-floorplan-refusals``
   * - the period in every file that holds it
     - none
     - ``make g1200-check-period``
     - as the grade
     - as the grade, in ``make portrait-checks``
   * - worst setup slack by unit at placement
     - none
     - ``make g1200-unit-slack``
     - none
     - ``make portrait-unit-slack``
   * - where the LVT and SLVT cells came from, power by group and unit
     - ``make power1-analysis``, ``make power1-power``
     - none
     - none
     - none
   * - the tools' versions against ``tools/versions.txt``
     - ``make tool-versions``
     - the same
     - the same
     - the same
   * - hand-off views and their check
     - ``make handoff-views`` (1.2); ``make handoff`` builds all four
     - ``make g1200-handoff``
     - ``make eco2-handoff``
     - ``make portrait-handoff``
   * - layout, congestion and floorplan pictures in ``doc/figures``
     - ``make pictures``, ``make floorplan-picture``, ``make power1-picture``
     - ``make g1200-pictures``
     - ``make spare-pictures``
     - ``make portrait-pictures``
   * - sign-off run and project checks
     - part of ``make signoff``
     - ``make g1200-signoff``
     - ``make spare-signoff``, ``make eco2-signoff``
     - ``make portrait-signoff``
   * - every stage from a clean checkout, the equivalence proofs, the sign-off runs and the project checks of all ten configurations (1.0, ECO 1, the recovery, the grade, the grade with spares, ECO 2, the portrait derivative, ECO 3 on 1.2, 2.1 and 3.0)
     - ``make signoff``
     - (included)
     - (included)
     - (included)

ECO 3 (releases 1.3, 2.2 and 3.1) has targets of its own in
``eco/eco3.mk``. Those of ECO 1's line carry ``1x`` in their names, and
those of a layout the release:

- ``make eco3-src``, ``make eco3-1x-src``: the patched copies of ECO 2's
  and ECO 1's sources
- ``make eco3-bench``, ``make eco3-1x-bench``: every run of each line;
  ``make eco3-bench-release-3-0`` and ``make eco3-1x-bench-release-1-2``
  run the patched ``switchover`` on the RTL without ECO 3, where it must
  fail; ``make eco3-mutants``
- ``make eco3-xcheck``, ``make eco3-1x-xcheck``, ``make eco3-synth``,
  ``make eco3-equiv``, ``make eco3-1x-synth``, ``make eco3-1x-equiv``
- ``make eco3-layout-1-3``, ``-2-2``, ``-3-1``: the metal-only stage
  ``flow/17_eco3.tcl`` on the routed database of 1.2, 2.1 or 3.0
- ``make eco3-checks-1-3`` and the others: the project checks as for the
  release that the layout starts from
- ``make eco3-signoff`` (all three) and ``make eco3-signoff-1-3`` and the
  others; ``make eco3-handoff`` and ``make eco3-handoff-1-3`` and the
  others
- ``make eco3-ram-slack``: the worst slack into and out of the RAMs by
  mode and corner, with each release's sign-off parasitics

The Murphi models need rumur. The pictures need KLayout's Python module.
