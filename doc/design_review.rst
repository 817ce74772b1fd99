Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each row gives the failing case,
its severity, the fix taken or the reason for none, and the test or run
that covers it. Rows DR1 to DR11 come from the first review of the plan,
rows SR1 to SR5 from a second one. Bench runs are named as in
*Verification plan*, and each row's present result is in the run records.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| DR1  | high     | One flipped bit at ``rd_data[8]``      | e2 = (S_1 X1^-1 + S_0) times 0xF5 and  | model tests (every bit, all 65,535     |
|      |          | (symbol 1, pin 0) gives S_0 = 0x01,    | e1 = S_0 + e2, with X1^-1 times 0xF5   | pairs on one pin, bursts on every      |
|      |          | S_1 = 0x5E. Dividing by 1 + alpha      | in the per-pin table; Forney carries   | pin); datapath unit bench (all         |
|      |          | gives e2 = 0x8E, e1 = 0x8F: one bad    | the factor X_k.                        | 65,535 pairs); bench run ``errors``    |
|      |          | bit leaves as two bad bytes with       |                                        |                                        |
|      |          | status 1.                              |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR2  | high     | Low rate, memory PLL off, ``rst_n``    | The select and the mux control reset   | bench run ``switchover`` (clk_hbm      |
|      |          | pulsed: a plan that reset the select   | only at power-on; the running side     | stopped throughout; ``rst_n`` at 10 ps |
|      |          | to clk_hbm stopped clk_core for good.  | turns off only after the target side   | steps across a clk_soc high phase)     |
|      |          | With clk_hbm running, ``rst_n`` 100 ps | has claimed; a select toward a stopped |                                        |
|      |          | into a clk_soc high phase gave a 33 ps | source leaves clk_core on the current  |                                        |
|      |          | low phase.                             | one, with the switch pending.          |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR3  | high     | After one completed access,            | Both halves of the bridge are held in  | register unit bench; bench run         |
|      |          | ``presetn`` alone resets the pclk      | reset while either reset is asserted,  | ``resets`` (one and two accesses, each |
|      |          | request toggle while the core half     | each through a synchronizer in its own | reset alone, then a write and read in  |
|      |          | holds 1; the next write completes at   | clock; an access while the core half   | the first cycle after)                 |
|      |          | once and is never performed.           | is in reset fails with pslverr.        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR4  | high     | Scheduler holds 60 credits, 28         | ``rst_n`` is the channel reset and     | message model with a reset event;      |
|      |          | entries occupied, 40 reads in flight;  | clears the scheduler's credits and the | bench run ``slow`` and ``resets``      |
|      |          | ``rst_n`` alone returns 128 credits    | controller's reads; credits restart    | (credit invariant, scheduler released  |
|      |          | and the scheduler holds 188 against    | four cycles after reset; reads without | 0 or 1 cycle after the decoder)        |
|      |          | 128 entries.                           | a credit are dropped and counted.      |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR5  | high     | Ready low, three tags queued, two      | Release reserves a slot when it        | pipeline model with ready free;        |
|      |          | uncorrectable codewords finish one     | decides, counting pushes in flight,    | bench run ``reread``                   |
|      |          | cycle apart: a check in S5 with the    | and waits while queued and reserved    |                                        |
|      |          | push a cycle later loses a re-read.    | tags reach four.                       |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR6  | medium   | The kit's model of the RAM is          | A project-written two-port model with  | bench run ``workload`` (128 entries    |
|      |          | single-port and ORs writes, so a       | the Liberty pin names, overwrite       | filled twice with complementary data); |
|      |          | netlist with the two-port pins does    | writes, read data held while not       | gate simulation of the netlists        |
|      |          | not elaborate, and a first write reads | reading, and an assertion against a    |                                        |
|      |          | back unknown.                          | read of the entry being written.       |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR7  | medium   | SS rise-minus-fall delays of the mux   | The switch-over run measures phases on | bench run ``switchover``               |
|      |          | cells give a 431.5 ps low phase, so a  | RTL and zero-delay netlists; the       | (min_core_phase_ps); duty-cycle        |
|      |          | simulation with cell delays fails the  | distortion of mux and tree at SS, TT   | distortion in the integration notes    |
|      |          | 444 ps limit in every cycle.           | and FF is reported from the timed      |                                        |
|      |          |                                        | layout. No cell pair cancels within    |                                        |
|      |          |                                        | 0.4 ps at every corner.                |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR8  | medium   | RAM row in N and FN puts 22 clock pins | Mux and root gates in SLVT; RAM pairs  | clock-tree run: SS latency to the 22   |
|      |          | 104 um up: 340 to 355 ps of insertion  | in S and FS put the clock pins at the  | RAM clock pins and the corner register |
|      |          | before fan-out, padding and derate,    | row's lower edge.                      | groups against 350 ps                  |
|      |          | against 350.                           |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR9  | low      | Shift mode left the mux control flops  | clk_hbm and clk_soc are defined in     | the flow's unconstrained-endpoint      |
|      |          | unclocked; ``scan_en`` was free in     | shift as asynchronous to scan_clk;     | check and the early sign-off run in    |
|      |          | full and low.                          | ``test_mode`` and ``scan_en`` are 0 by | all three modes                        |
|      |          |                                        | case analysis in full and low.         |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR10 | low      | A 159 by 106 um outline from the       | The outline is computed from cell      | the floorplan check's utilization on   |
|      |          | estimate gives 54 to 55% utilization,  | areas by type with scan flops and      | the first placed run after the swap    |
|      |          | and the scan swap adds 1.6 points.     | fixed from the first placed run.       |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| DR11 | low      | The size rule alone picks one engine   | The count is the one nearest 50,000    | bench run ``slow`` (bursts of slow     |
|      |          | when other units run over, halving     | placed cells but never below the       | codewords, peak occupancy and          |
|      |          | slow-path throughput.                  | worst-case slow rate's need (two).     | throughput)                            |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SR1  | high     | A read in flight across ``rst_n``      | ``rst_n`` must stay asserted until     | message model (the rule as a           |
|      |          | returns 20 cycles after reset, is      | every earlier read has returned (at    | parameter, counterexample without it); |
|      |          | accepted against a fresh credit,       | most 150 ns, within the 200 ns         | bench run ``resets`` (late return      |
|      |          | releases stale data under a reused tag | minimum), and the ingress discards     | inside the reset)                      |
|      |          | and returns a 129th credit.            | reads while in reset. An integration   |                                        |
|      |          |                                        | rule.                                  |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SR2  | high     | A pending switch to a starting         | A claim is completed whatever the      | bench run ``switchover`` (withdrawal   |
|      |          | clk_hbm is withdrawn after hbm         | select does next; an off side does not | at many phases while the target clock  |
|      |          | acknowledged: both sides turn on, and  | claim while it sees the other side     | starts)                                |
|      |          | a 0.14 ns low phase follows.           | claiming; a side turns on only on the  |                                        |
|      |          |                                        | other side's grant.                    |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SR3  | medium   | Syndromes 01 00 CE 7D B1 AD A3 19: BM  | Uncorrectable unless L is at most 4    | model tests; engine unit bench; bench  |
|      |          | ends with L = 5, the locator has       | and equals the locator degree and the  | run ``errors``                         |
|      |          | degree 4 and four roots, and the word  | root count.                            |                                        |
|      |          | is released as corrected.              |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SR4  | medium   | ``rst_n`` alone asserts the pclk half  | The other domain's reset reaches each  | crossings check of the sign-off run;   |
|      |          | of the bridge asynchronously near a    | half of the bridge through a plain     | bench run ``resets``                   |
|      |          | pclk edge: the master can take         | synchronizer in that half's clock, so  |                                        |
|      |          | pready high with pslverr low and       | it asserts on an edge; own resets keep |                                        |
|      |          | invalid data.                          | asynchronous assertion.                |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SR5  | medium   | ``clk_core_out`` has no specified      | The neighbour balances its tree to     | constraints (port budgets with the     |
|      |          | phase: a neighbour tree of 300 ps      | this block's mean register arrival     | residual skew); delays to              |
|      |          | after a 200 ps output clocks 150 ps    | within 20 ps; the delay to             | ``clk_core_out`` in the integration    |
|      |          | late, and a release output fails hold  | ``clk_core_out`` and the mean arrival  | notes                                  |
|      |          | by 130 ps.                             | are reported for each corner, and the  |                                        |
|      |          |                                        | 20 ps are added to every port budget.  |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+


Release 1.1
-----------

The ECO of release 1.1 changes the bridge's reset scheme, so its plan was
reviewed in the same way, against the specification and the change alone.
The cases worked without a fault include ``presetn`` with pclk stopped in
each state of a transfer and with pclk restarting while ``presetn`` is
still asserted or long after, ``presetn`` and ``rst_n`` overlapping in each
order and together at full and low rate, metastability at each of the five
synchronizers, a request made while the core half is still in reset, the
scan chains (the synchronizers stay out of them), and CLOCK_STATUS, the
clock mux's power-on reset and the counters' clock gate, which the change
leaves as they were. Timing was not part of the review. Row ER9 comes from
the first layout of the ECO.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| ER1  | high     | pclk stopped from 20 ns before         | ``u_apb_reset_in_core`` samples the    | bench run ``presetn_stopped`` (fails   |
|      |          | ``presetn`` to 20 ns after it, the     | output of ``u_apb_reset`` instead of   | on the 1.0 RTL, passes on the ECO);    |
|      |          | last access a counter clear (CONTROL   | ``presetn``, so the core half leaves   | run r12                                |
|      |          | 0xF): the core half leaves reset while | reset only after the pclk half has     |                                        |
|      |          | the pclk half still holds its request  | taken its reset (ECO 1).               |                                        |
|      |          | toggle, takes the clear again, and     |                                        |                                        |
|      |          | CLEAN_COUNT reads 0 where 15 clean     |                                        |                                        |
|      |          | releases were counted.                 |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER2  | medium   | pclk running, ``presetn`` after a      | The layout keeps the order: the link   | project check ``bridge reset order``   |
|      |          | completed access: the pclk half's      | is one inverter, 23.1 ps at SS and     | (fails on a link slowed by three delay |
|      |          | first edge returns the toggle from 1   | 10.4 ps at FF, against 244.9 and 115.4 | cells); core-edge trials of            |
|      |          | to 0. If that reaches                  | ps for the toggle's path. Delay cells  | ``presetn_stopped``                    |
|      |          | ``u_request_sync`` before the APB      | for shift hold on the link, which took |                                        |
|      |          | reset reaches ``u_apb_reset_in_core``  | the margin to 2.9 ps, are not used.    |                                        |
|      |          | (a link route near its 888.9 ps bound, |                                        |                                        |
|      |          | or metastability), the core half takes |                                        |                                        |
|      |          | a read of the held address from a pclk |                                        |                                        |
|      |          | half in reset.                         |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER3  | medium   | The specification said the core half   | The specification gives the edges, the | specification; the sweep of            |
|      |          | enters reset two to three clk_core     | metastable case and the link delay,    | ``presetn_stopped`` allows a take up   |
|      |          | cycles after ``presetn`` falls. With   | and the third pclk edge for a release  | to ``presetn`` plus 8 clk_core cycles  |
|      |          | the link delay and metastability it is | in the recovery window.                |                                        |
|      |          | one to four cycles at full rate.       |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER4  | medium   | The exception table still listed       | The table is recounted on the ECO's    | exceptions check on the ECO (run r12)  |
|      |          | ``u_apb_reset_in_core`` under the      | layout (11 endpoints under the reset   |                                        |
|      |          | reset ports' bound, had no row for the | bound, 1 under the new link in full    |                                        |
|      |          | new link, and the assertion edge       | and low). The assertion edge's order   |                                        |
|      |          | through the clear arc of               | against the toggle is measured by the  |                                        |
|      |          | ``u_apb_reset`` is not timed.          | reset order check.                     |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER5  | low      | The derivation of the ``presetn``      | Rewritten: the core half takes its     | specification                          |
|      |          | minimum still added the two-stage      | reset from ``u_apb_reset``, which      |                                        |
|      |          | synchronizer into clk_core, which no   | outlasts ``presetn`` by two pclk       |                                        |
|      |          | longer samples ``presetn``.            | edges.                                 |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER6  | low      | The transfer table said the requester  | Text corrected: the APB outputs keep   | first-access cases of                  |
|      |          | sees no completion in every row, which | their values while pclk is stopped     | ``presetn_stopped``, which check the   |
|      |          | the completed row contradicts, and the | (``apb_pready`` may stay high) and go  | APB outputs while pclk is stopped      |
|      |          | interface text had ``apb_pready`` low  | low from the first pclk edge.          |                                        |
|      |          | during ``presetn`` with pclk stopped.  |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER7  | medium   | Power-on with pclk stopped: the clock  | Not changed by this ECO. Integration   | integration notes; not in the bench    |
|      |          | select resets on a pclk edge and keeps | rule: pclk runs for at least three     |                                        |
|      |          | an old 1, the mux sides come out of    | cycles during the power-on reset.      |                                        |
|      |          | reset, and clk_core comes up on        |                                        |                                        |
|      |          | clk_soc until pclk runs.               |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER8  | medium   | ``rst_n`` alone with pclk stopped      | Kept as specified for release 1.0,     | integration notes; not in the bench    |
|      |          | throughout: the pclk half never sees   | which sized ``rst_n`` for three pclk   |                                        |
|      |          | the reset and the core half takes the  | cycles. Now an explicit integration    |                                        |
|      |          | last request again.                    | rule.                                  |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| ER9  | high     | Found by the first ECO layout, not by  | Hold false path in shift on that one   | slack in the ECO's sign-off; scan      |
|      |          | the review: in shift the new link runs | link. Shift holds ``presetn``          | shift check, which holds both resets   |
|      |          | from the pclk_muxed branch of the      | asserted, so ``u_apb_reset`` is held   | asserted                               |
|      |          | scan_clk tree (91 ps) to a clk_core    | cleared and the link carries a         |                                        |
|      |          | leaf (215 ps) and missed hold by 47 ps | constant. Padding it would have broken |                                        |
|      |          | at SS.                                 | ER2.                                   |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+


Release 1.2
-----------

The power recovery of release 1.2 changes no function, connection or
wire, only cells' threshold voltages, so its plan was reviewed for what a
change of threshold voltage can break on a routed layout. Rows PR1 and PR3
come from the first run of the stage (run r15), PR2 from comparing its
timer with sign-off.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| PR1  | high     | A register taken to a higher threshold | Registers and clock gates keep their   | clock tree check (skew and insertion   |
|      |          | voltage loads its clock leaf with      | cells, as does the whole clock         | as in release 1.1); the stage's final  |
|      |          | about 3% less capacitance, which moves | network.                               | check, which stopped the first run     |
|      |          | the arrival at every register on that  |                                        | (full mode 9.0 ps, low-mode hold under |
|      |          | leaf and the reference pin of the port |                                        | its start); run r15                    |
|      |          | budgets counted from one of them.      |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR2  | high     | The stage's timer reads late paths     | A setup guard of 10 ps, about four     | sign-off slack: 8.8 ps where the stage |
|      |          | short against sign-off (the low end of | times the largest gap seen (2.6 ps),   | read 10.0 (r15); specification, Power  |
|      |          | each pin's capacitance range on late   | derived in the specification.          | recovery                               |
|      |          | paths too), so a path left at exactly  |                                        |                                        |
|      |          | its slack would fail sign-off.         |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR3  | medium   | A step judged on the pins that it can  | After the passes the worst path of     | the stage's final check; 15 changes    |
|      |          | touch, in a timer that updates         | every scene is read again and changes  | undone in r15                          |
|      |          | incrementally, left paths 0.1 to       | on a path under the guard are undone,  |                                        |
|      |          | 1.1 ps under the guard.                | least saving per ps first.             |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR4  | medium   | A higher-threshold cell loads its      | Each step also reads hold at the       | sign-off hold 3.7 ps at FF in every    |
|      |          | driver less, so paths through the      | drivers of the cell's inputs and may   | mode, as in release 1.1                |
|      |          | driver to other loads get faster and   | not take them under the 5 ps hold      |                                        |
|      |          | may lose hold.                         | margin or below where they stood.      |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR5  | medium   | A twin drawn with other pin shapes     | Only twins that the LEF comparison     | ``scripts/check_vt_pairs.py`` (CI,     |
|      |          | would open or short the routed wires   | finds alike change (212 of 212).       | refuses a moved pin); sign-off frozen  |
|      |          | at its pins.                           |                                        | (every routing and cut layer), DRC,    |
|      |          |                                        |                                        | LVS and routing                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR6  | low      | A higher-threshold driver of the same  | The stage fails on any slew,           | sign-off electrical (19 of 19)         |
|      |          | size gives slower edges, which may     | capacitance or fanout limit broken     |                                        |
|      |          | break a slew limit.                    | with the test inputs free.             |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PR7  | medium   | Setup margin at SS falls from 48.1 to  | None: the limits of the specification, | sign-off slack; stated in the release  |
|      |          | 8.8 ps in full and from 115.0 to       | locked uncertainty and OCV included,   | notes and integration notes            |
|      |          | 8.8 ps in low mode, so the block has   | are met, and the leakage is the        |                                        |
|      |          | less room for effects that no limit    | figure that chip integration asks for  |                                        |
|      |          | covers (crosstalk is not run).         | first.                                 |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+

Speed grade 1200
----------------

The plan of speed grade 1200 was reviewed against the requirements by
working its cases at 833.3 ps (rows GR1 to GR3). The change of dispatch
that GR1 calls for was then reviewed in three rounds against the
requirements and the change alone, each round on the revision that the
round before led to, with a cycle model of the revised rules. Rows GD1 to
GD7 come from the first round, on a dispatch that reads a slow entry and
walks on; GD8 to GD13 from the second, which added a result register per
engine; GD14 to GD21 from the third, which added the queue of slow
entries. The design as built is the third with the changes that its rows
ask for (*Bongora-RSD specification*, Speed grade 1200). Figures marked as
from the cycle model are its estimates, not runs of the design.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| GR1  | high     | One read a cycle at 1.2 GHz, one in 16 | Dispatch splits into a walker that     | bench runs slow_mix (fails on the 1.x  |
|      |          | slow: dispatch spends two cycles on a  | never waits for an engine and pushes   | dispatch at 72.3 GB/s), slow_mix_long  |
|      |          | slow entry, so release leaves 16       | slow entries into an 8-deep queue, and | and slow_burst; replay pipeline model  |
|      |          | codewords in 17 cycles, the buffer     | a starter that reads the queue's head; | of the grade with its faults; run r20  |
|      |          | fills after about 1,700 cycles and     | each engine gets a two-entry result    |                                        |
|      |          | credits hold the scheduler to 72.3     | queue, so it is free once its result   |                                        |
|      |          | GB/s against 76.8 offered.             | is copied (rows GD1 to GD21).          |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GR2  | medium   | The plan aimed the engine fix at the   | The plan names the Chien search and    | worst paths by unit at placement and   |
|      |          | riBM update, which is on no failing    | Forney's selection and allows one      | after routing (runs r18, r19 and r20); |
|      |          | path, and ruled out the spare cycle of | register after the zero detects, with  | engine unit bench (23 cycles, limit    |
|      |          | the 23-cycle engine.                   | the engine at 24 cycles or fewer. The  | 24)                                    |
|      |          |                                        | engine needed no change: at 833.3 ps   |                                        |
|      |          |                                        | the flow closed its paths, the worst   |                                        |
|      |          |                                        | of them Forney's inverse, which the    |                                        |
|      |          |                                        | spare cycle does not shorten (run      |                                        |
|      |          |                                        | r18), so it stays at 23 cycles. The    |                                        |
|      |          |                                        | one RTL change for timing is the       |                                        |
|      |          |                                        | ingress enable fan-out, the worst      |                                        |
|      |          |                                        | routed path (run r19).                 |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GR3  | low      | Changing only create_clock leaves the  | The grade's constraint set takes       | make g1200-check-period: each mode's   |
|      |          | virtual port clock of synthesis and    | clk_hbm, the full-mode port clock and  | constraints as the timer reads them,   |
|      |          | the crossing bounds at 888.9 ps, so    | every crossing bound from one period   | the design file and every bench run    |
|      |          | synthesis reads 64.8 ps on rd_valid to | line; the checks take the period and   | state 833.3 ps (refuses the 1.0 set);  |
|      |          | the data enables where sign-off reads  | the duty-cycle limit from the same     | checks' reports at 833.3 ps            |
|      |          | 9.2 ps, and the idle-power workload    | line through make.                     |                                        |
|      |          | and the duty-cycle limit keep 1.x      |                                        |                                        |
|      |          | values.                                |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| GD1  | high     | An engine of 1.x stays done until      | Each engine copies its result into a   | bench run slow_burst; grade model      |
|      |          | release takes its result. After five   | result queue and is free again the     |                                        |
|      |          | slow reads in a row, the fifth waits   | cycle after.                           |                                        |
|      |          | for the first engine's release, about  |                                        |                                        |
|      |          | 21 cycles of release stall that full-  |                                        |                                        |
|      |          | rate traffic never makes up, and the   |                                        |                                        |
|      |          | hold time grows with occupancy.        |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD2  | high     | With one or two engines the slow rate  | The grade needs four engines;          | elaboration of NUM_ENGINES = 2 fails   |
|      |          | caps near 0.84 a cycle.                | elaboration stops for fewer (GD19).    |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD3  | medium   | With a single held syndrome, every     | Walker and starter are split by a      | bench run slow_mix_long                |
|      |          | cycle in which dispatch reaches a slow | queue of slow entries (GD8).           |                                        |
|      |          | entry while the loaded one waits for a |                                        |                                        |
|      |          | busy engine is lost for good at full   |                                        |                                        |
|      |          | load.                                  |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD4  | medium   | The head can be a slow entry that is   | Release waits on a non-empty result    | grade model (result belongs to the     |
|      |          | loaded but not started while the       | queue of the engine in turn, which     | codeword released); assertions         |
|      |          | dispatch pointer is past it, so a rule | only the engine's own copy fills.      |                                        |
|      |          | that treats entries behind the pointer |                                        |                                        |
|      |          | as started breaks.                     |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD5  | medium   | A single 5,000-cycle random run passes | The per-group run measures a fixed     | bench runs slow_mix, slow_mix_long,    |
|      |          | or fails by seed.                      | window; a long random run and directed | slow_burst                             |
|      |          |                                        | bursts are added (GD10).               |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD6  | low      | The syndrome waits in the RAM's read   | The two-port model and the RAM view    | replay unit bench; bench run           |
|      |          | register for many cycles (up to about  | hold read data until the next read, as | slow_burst                             |
|      |          | 95).                                   | 1.x relied on; no other reader uses    |                                        |
|      |          |                                        | the port.                              |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD7  | low      | The start decision drives the walker   | The walker no longer depends on engine | worst paths by unit (dispatch)         |
|      |          | and the RAM read enable at 833 ps.     | state.                                 |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD8  | high     | Random one-in-16 traffic with a single | Queue of slow entry indices, 8 deep,   | bench run slow_mix_long                |
|      |          | held syndrome and result registers     | filled by the walker; the cycle model  |                                        |
|      |          | still fills the buffer at about 0.997  | gives 1.000 over 100,000 cycles.       |                                        |
|      |          | a cycle (cycle model).                 |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD9  | high     | A 5,000-cycle window measures the ramp | Warm-up of 20,000 cycles and a window  | bench run slow_mix_long                |
|      |          | of occupancy, not the long-run rate.   | of 80,000 in the long random run.      |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD10 | medium   | A result register loaded and emptied   | A copy only into a queue with room,    | assertions (one copy a start, no       |
|      |          | in one cycle, or a copy from a         | acknowledged in the same cycle;        | overflow); grade model faults          |
|      |          | registered acknowledge, loses or       | release empties only a full entry.     |                                        |
|      |          | doubles a result.                      |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD11 | medium   | The copy enable behind the head flag,  | The copy depends on the engine's done  | worst paths by unit (release)          |
|      |          | release turn and full flags is a new   | and the queue's registered flags only. |                                        |
|      |          | path at 833 ps.                        |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD12 | low      | An engine done while its result        | Two entries per engine (GD14); the     | bench run slow_burst (done while full) |
|      |          | register is full still waits, so N/25  | specification states the engine limit  |                                        |
|      |          | a cycle is not a bound.                | from start to done.                    |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD13 | low      | A result reaches release a cycle after | The 24-cycle limit is measured from    | engine unit bench                      |
|      |          | done.                                  | start to done.                         |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD14 | high     | Nine slow reads in a row at an         | Two result registers per engine.       | bench run slow_burst (nine in a row    |
|      |          | occupancy of 70 hold the fifth to      |                                        | every 1,000 reads)                     |
|      |          | eighth results behind the first four   |                                        |                                        |
|      |          | until their release, and the ninth     |                                        |                                        |
|      |          | stalls release about 18 cycles (cycle  |                                        |                                        |
|      |          | model).                                |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD15 | high     | If the slow path's clock gate leaves   | The gate stays enabled while the       | bench run slow_burst (first read after |
|      |          | out the walker's push, the first slow  | walker can push, the queue holds an    | idle and after reset)                  |
|      |          | read after an idle gap is never        | entry, a syndrome is loaded, an engine |                                        |
|      |          | started.                               | is busy or done, or a result queue     |                                        |
|      |          |                                        | holds an entry.                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD16 | medium   | A 5,000-cycle window passes 17 of 20   | As GD9.                                | bench run slow_mix_long                |
|      |          | seeds of random traffic.               |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD17 | low      | The syndrome waits in the RAM's read   | As GD6.                                | as GD6                                 |
|      |          | register.                              |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD18 | low      | A push into a full queue in the cycle  | The walker pushes only when the        | assertions; bench run slow_burst (13   |
|      |          | of a pop is undefined.                 | registered count shows room;           | and 16 in a row)                       |
|      |          |                                        | assertions against a push when full    |                                        |
|      |          |                                        | and a pop when empty.                  |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD19 | low      | Three engines fill the buffer under    | Elaboration stops for fewer than four  | elaboration check                      |
|      |          | random traffic.                        | engines.                               |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD20 | low      | The result register limit is stated    | As GD13.                               | as GD13                                |
|      |          | against an engine time of 25 cycles.   |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| GD21 | low      | The Murphi model has neither the queue | The grade's pipeline model adds both,  | make model (pipeline_1200 and its      |
|      |          | nor the result queues.                 | with faults.                           | faults)                                |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+


Release 2.1
-----------

The plan of release 2.1 (spare cells, and ECO 2 as a metal-only change)
was reviewed by working its cases through the bridge, the clock mux and
sign-off's frozen check (rows SE1 to SE4). Also worked and found sound: a
power-on fix by one spare AND2 on the select, gated by the APB power-on
reset synchronizer's output rather than the raw OR of the reset inputs;
``base_layers`` compares masters and places, so a change that only
rewires keeps it; sign-off's equivalence compares registers that an
output can see, so unconnected spares do not disturb it; spare flops are
not scan flops, so the chains are unchanged. ECO 2 removes the
integration rules of rows ER7 and ER8 from release 2.1; they still hold
for releases 1.0 to 2.0.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| SE1  | high     | An APB access cut off by ``rst_n``     | In reset the seen flag and the         | bench run ``presetn_stopped``          |
|      |          | alone with pclk stopped had no defined | acknowledge load the synchronized      | (``rst_n`` alone with pclk stopped in  |
|      |          | end. A write toggles the request to 1, | toggle, the request synchronizer has   | each phase of a transfer and in two    |
|      |          | the core half performs it and toggles  | no reset, and the error flag is set,   | sweeps, toggle at 1); fails on 2.0     |
|      |          | its acknowledge, pclk stops, and       | so the access is never performed again |                                        |
|      |          | ``rst_n`` alone clears the             | and completes with ``apb_pslverr``     |                                        |
|      |          | acknowledge, the seen flag and the     | once pclk runs, at either parity.      |                                        |
|      |          | request synchronizer: 2.0 performs the |                                        |                                        |
|      |          | write again. Suppressing the repeat    |                                        |                                        |
|      |          | alone leaves the acknowledge at 0      |                                        |                                        |
|      |          | against a toggle of 1, and             |                                        |                                        |
|      |          | ``apb_pready`` hangs.                  |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SE2  | medium   | The grade's design file lists twelve   | The cases go into ``presetn_stopped``, | ``presetn_stopped`` fails on 2.0       |
|      |          | bench runs, the most that sign-off     | each set up so that the request toggle | (write and power-on cases) and passes  |
|      |          | takes, so new runs for the ECO would   | stands at 1 when ``rst_n`` falls (the  | on ECO 2; design check of both         |
|      |          | fail the design check. With an even    | cut-off access is the odd one since    | configurations                         |
|      |          | number of core accesses before the     | the pclk half's last reset).           |                                        |
|      |          | reset, 2.0 performs nothing and ends   |                                        |                                        |
|      |          | the access with ``apb_pslverr``, so    |                                        |                                        |
|      |          | such a case passes on 2.0.             |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SE3  | medium   | Inserting spares into the 2.0 layout   | The configuration of 2.1 keeps the     | frozen check of                        |
|      |          | and keeping ``clock_tree`` against the | clock tree with ``except =             | ``bongora_rsd_1200_spare`` (the except |
|      |          | 2.0 DEF fails: the 102 spare flops,    | ["spare_*"]`` and its reason.          | allows 102 changes)                    |
|      |          | whose clock pins are tied low, count   |                                        |                                        |
|      |          | as new sinks.                          |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| SE4  | low      | Read literally, "clk_core comes up on  | The clock source and register outcomes | ``presetn_stopped`` (``rst_n`` alone   |
|      |          | clk_hbm" applied to every reset: at    | apply to the power-on reset only. The  | at both sources reads CLOCK_SELECT and |
|      |          | low rate with the memory PLL off and   | select is gated by the APB power-on    | CLOCK_STATUS back; power-on with pclk  |
|      |          | CLOCK_SELECT at 1, ``rst_n`` alone     | reset synchronizer, which neither      | stopped from clk_soc); bench runs      |
|      |          | with pclk stopped would move clk_core  | reset alone asserts.                   | ``switchover`` and ``low``             |
|      |          | to the stopped clk_hbm, which the      |                                        |                                        |
|      |          | reset table forbids.                   |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+


Release 3.0
-----------

The plan of release 3.0 (the portrait derivative) was worked through for
its outline, RAM arrangement, pins and grid, with the plan's rows PR1 to
PR3 as PD1 to PD3 here (PR ids were taken by release 1.2). Detailed
routing of the plan's RAM column found a fault that the plan did not name
(PD4), whose fix replaces the column by two rows of upright RAMs at the
north edge. Also worked and found sound: the die's area of 19,207 um2 with
its width exactly 2,120 sites; four facing pairs of upright RAMs (106.84
um) in the core's width; the read inputs (56.5 um) and the release and
scheduler pins (52.0 um) each on one 114 um edge at two tracks apart; the
port budgets, which are the grade's.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| PD1  | high     | With the RAMs rotated into a column,   | The RAMs stay upright (PD4), so their  | floorplan check: RAM signal pins under |
|      |          | the 1.x grid's M5 straps cross each    | pins face the channels on vertical     | an M5 supply shape (0 of 2,288), seen  |
|      |          | pin edge, which runs west to east and  | edges and are reached on M4. The RAM   | failing on a grid with a strap along   |
|      |          | is reached only from M5, and take the  | grid's M5 straps run across each RAM   | each pin edge (2,288 of 2,288); every  |
|      |          | access of about 185 pins.              | between its pin edge and its back, and | RAM crossed by M5 straps of both nets; |
|      |          |                                        | the check counts RAM pins under any M5 | router result of r27                   |
|      |          |                                        | supply shape.                          |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PD2  | medium   | The 1.x core transposed sits at 54.9%, | Die 114.480 by 167.778 um, never       | floorplan check (die, core sites and   |
|      |          | within a tenth of the check's ceiling  | rounded up; core 2,080 sites by 613    | rows, utilization with and without     |
|      |          | of 55%, and 614 rows break the area    | rows, about 54%.                       | spares); sign-off goal on die area     |
|      |          | limit (19,226 um2).                    |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PD3  | low      | Read inputs spread over the south edge | No RAM stands on the south edge: the   | floorplan check (every ``rd_`` pin on  |
|      |          | would run under a RAM column along the | RAMs are at the north, and the read    | the south edge, ``rd_data`` in symbol  |
|      |          | east edge.                             | inputs take the south edge in symbol   | order from west to east)               |
|      |          |                                        | order.                                 |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| PD4  | high     | A rotated RAM's pin edge runs along    | The RAMs stay upright, in facing pairs | router result of r26 (4,374            |
|      |          | M4's preferred direction. Its M4       | as in 1.x: slices 0 to 7 in a row      | violations) and r27 (none); floorplan  |
|      |          | supply stripes end 0.048 um behind the | flush with the north and east edges,   | check (orientations R180 and MX, pins  |
|      |          | pins and are wide (0.096 um), so M4    | slice 8, the syndrome and tag RAMs in  | facing the channels on M4 tracks),     |
|      |          | within 0.072 um of their ends breaks   | a second row under its east end.       | seen failing on the 2.1 layout         |
|      |          | spacing, and every via onto a pin      |                                        |                                        |
|      |          | reaches along the edge with its        |                                        |                                        |
|      |          | enclosure and area patch, in front of  |                                        |                                        |
|      |          | a stripe's end at 78 of 210 pins. The  |                                        |                                        |
|      |          | column left 4,374 violations after     |                                        |                                        |
|      |          | detailed routing (r26).                |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+



ECO 3 (releases 1.3, 2.2 and 3.1)
---------------------------------

ECO 3 changes which reset the pclk half of the bridge takes from the core
domain, so its plan was worked through for a power-on with clk_hbm
stopped, ``rst_n`` alone with clk_core running and with it stopped,
``presetn`` alone, and a power-on followed by the first select of
clk_soc. Also worked and found sound: with clk_core running, the core
reset synchronizer's output falls with ``rst_n`` at once, so the pclk half
enters reset on the same pclk edges as before and leaves it at most two
clk_core periods later; the link from ``u_core_reset`` to
``u_core_reset_in_pclk`` is a crossing into a plain two-flop synchronizer
and is bounded like the others; the change is one D pin on a net that
already exists, so every release that the hand-off carries takes it as a
metal-only change without spare cells.

+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| id   | severity | failing case                           | fix, or reason for none                | covered by                             |
+======+==========+========================================+========================================+========================================+
| EC1  | high     | Power-on with clk_hbm stopped: the     | ``u_core_reset_in_pclk`` samples the   | bench run ``switchover`` (a STATUS     |
|      |          | core domain stays in reset until       | output of ``u_core_reset``, which      | read and a CONTROL write before the    |
|      |          | clk_soc is selected, but the pclk half | releases only on clk_core edges, so a  | select, each with ``apb_pslverr`` and  |
|      |          | took its view of the core reset from   | core-domain access completes at once   | no wait state, CLOCK_STATUS 0xC),      |
|      |          | ``rst_n``, sent the request and waited | with ``apb_pslverr`` and CLOCK_STATUS  | which fails on 1.2 and on 3.0          |
|      |          | for an acknowledge that a core half    | reads 0xC until clk_core runs.         | (``make eco3-1x-bench-release-1-2``,   |
|      |          | without a clock never gives.           |                                        | ``make eco3-bench-release-3-0``)       |
|      |          | ``apb_pready`` stayed low for good and |                                        |                                        |
|      |          | CLOCK_STATUS read 0x4.                 |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| EC2  | medium   | The switch-over run expected           | The run expects 0xC there.             | bench run ``switchover``               |
|      |          | CLOCK_STATUS 0x4 with clk_hbm stopped  |                                        |                                        |
|      |          | after a power-on, the faulty value,    |                                        |                                        |
|      |          | so the bench passed on the fault.      |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
| EC3  | low      | Release 2.0 has the fault and also the | The hand-off carries 1.3, 2.2 and 3.1. | ``make handoff``                       |
|      |          | faults that ECO 2 mended in 2.1, so    | 2.0 stays buildable by its own         |                                        |
|      |          | mending it alone would hand over a     | targets.                               |                                        |
|      |          | release that is still faulty.          |                                        |                                        |
+------+----------+----------------------------------------+----------------------------------------+----------------------------------------+
