Integration notes
=================

Bongora-RSD is placed once per HBM4 channel, 256 times in the
accelerator. It is a hard block with its own power grid up to M9, pins on
three edges and clk_core leaving on the south edge for the neighbours.
This page lists what the controller and the chip level must provide, and
the views that the block delivers.

Rules for the surrounding logic
-------------------------------

- ``rst_n`` is the channel reset. It must also clear the scheduler's
  credits and the controller's outstanding reads, and it must stay
  asserted until every read issued before it has returned, and for at
  least 200 ns. The block's read-return allowance is 150 ns. A read that
  returns after ``rst_n`` ends would be accepted against a fresh credit
  and would leave the scheduler one credit over the 128 entries.
- The scheduler takes its credits only from ``sch_credit`` after reset.
  It may leave reset up to one cycle after the block.
- The scheduler must accept re-read requests (``sch_reread_valid``)
  without waiting for a credit. Otherwise release and credits deadlock.
- ``presetn`` must be asserted for at least 50 ns. Power-on reset is
  ``rst_n`` and ``presetn`` asserted together for at least 200 ns. The two
  resets must not move in opposite directions within 10 ns of each other.
- The source clocks must not start or stop within the first 100 ns after
  a power-on reset ends. clk_core comes up on clk_hbm. With the memory PLL
  off, software selects clk_soc through CLOCK_SELECT, and clk_core starts
  then.
- ``test_mode`` and ``scan_en`` are 0 in functional use. Leaving test mode
  needs a power-on reset.
- pclk may stop while ``presetn`` alone is asserted (from release 1.1).
  The APB registers and the pclk half of the bridge then take their reset
  on the first pclk edges after pclk starts again, and the core half of
  the bridge stays in reset until they have. Release 1.0 required pclk to
  run during ``presetn``.
- Releases 1.x and 2.0: pclk must run for at least three cycles while
  ``rst_n`` alone is asserted, since the pclk half of the bridge sees the
  core reset only through its pclk synchronizer. With pclk stopped for the
  whole of ``rst_n``, the core half takes the last request again when it
  leaves reset. Releases 2.1 and later remove this rule.
- Releases 1.x and 2.0: pclk must run for at least three cycles during the
  power-on reset. The clock select takes its reset on a pclk edge, so with
  pclk stopped it keeps its old value, and clk_core can come up on clk_soc
  until pclk runs and the select returns to clk_hbm. Releases 2.1 and
  later remove this rule.

Power-on and clock select
-------------------------

1. Assert ``rst_n`` and ``presetn`` together for at least 200 ns, with
   clk_hbm and clk_soc running or stopped as the system has them and pclk
   running for at least three cycles (releases 1.x and 2.0; in releases
   2.1 and later pclk may be stopped).
2. Release both. Keep the source clocks as they are for the next 100 ns.
3. clk_core comes up on clk_hbm once the hbm side has claimed it through
   the handshake, and ``clk_core_out`` follows.
4. To run from clk_soc (memory PLL off), write CLOCK_SELECT. CLOCK_STATUS shows
   the switch as pending until the soc side has taken over, which needs
   clk_soc to run. A select toward a stopped source leaves clk_core on the
   current one. Both sources of a later switch must keep running until
   CLOCK_STATUS shows it complete. Until clk_core runs, the core domain stays in reset:
   core-domain registers answer ``apb_pslverr`` at once and CLOCK_STATUS
   reads 0xC.

clk_core at the neighbours
--------------------------

Port budgets count from the mean clk_core arrival at this block's
registers. ``clk_core_out`` leaves the block ahead of the root clock gates,
so it arrives earlier than the mean register arrival. A neighbour that
exchanges data with the ``rd_``, ``rel_`` or ``sch_`` ports must balance
its own clock tree so that its registers clock at this block's mean
arrival, within 20 ps. The constraints already take those 20 ps out of
every clk_core port budget.

The delays below are from the timed layout of run r11 (the project's
clock-tree check, midway between early and late arrivals, full mode; low
mode adds 3.6 to 3.7 ps at SS, 2.7 to 2.8 ps at TT and 2.2 to 2.3 ps at
FF to both):

+--------+------------------------------+-----------------------------+-------------------------+
| corner | source port to               | source port to mean         | tree delay a neighbour  |
|        | ``clk_core_out`` (ps)        | register arrival (ps)       | must add (ps)           |
+========+==============================+=============================+=========================+
| SS     | 146.5                        | 216.3                       | 69.8                    |
+--------+------------------------------+-----------------------------+-------------------------+
| TT     | 110.5                        | 164.9                       | 54.4                    |
+--------+------------------------------+-----------------------------+-------------------------+
| FF     | 90.8                         | 137.7                       | 46.9                    |
+--------+------------------------------+-----------------------------+-------------------------+

The neighbour's tree must track these three figures across corners within
the 20 ps that the port budgets allow. Its window at each corner is
therefore the figure in the last column plus or minus 20 ps.

Duty cycle and pulse width
--------------------------

The clock mux and tree distort the duty cycle of clk_core by the
difference of rise and fall delays along the path. The switch-over
simulation, which runs with zero-delay cells, shows no phase under 444 ps
at the mux output, and no limit applies to the distortion of the cells
(see *Bongora-RSD specification*, Clock mux). The shortest phase in ps
from the timed layout of r11, both edges from late arrivals and the
source clock at exactly 50%:

+-------+--------+------------------+---------------------+-----------------+
| mode  | corner | ``clk_core_out`` | worst register pin  | worst RAM pin   |
+=======+========+==================+=====================+=================+
| full  | SS     | 431.7            | 428.5               | 428.1           |
+-------+--------+------------------+---------------------+-----------------+
| full  | TT     | 436.9            | 434.4               | 434.4           |
+-------+--------+------------------+---------------------+-----------------+
| full  | FF     | 439.8            | 437.3               | 437.7           |
+-------+--------+------------------+---------------------+-----------------+
| low   | SS     | 653.5            | 650.2               | 649.8           |
+-------+--------+------------------+---------------------+-----------------+
| low   | TT     | 658.4            | 655.8               | 655.8           |
+-------+--------+------------------+---------------------+-----------------+
| low   | FF     | 661.1            | 658.5               | 659.0           |
+-------+--------+------------------+---------------------+-----------------+

The low phase is the short one, because the falling edge takes the longer
path. Early arrivals give phases about 5 ps nearer half the period at SS.
In shift mode the distortion is the same in picoseconds against a 10 ns
period.

The Liberty's pulse-width limits are met with at least 339.1 ps to spare
(full mode, SS, the timer's check over all clock pins). The RAM view has
no pulse-width limit, only a 157 ps minimum period. The table of each
mode, corner and pin group is in the project checks' report
(``make check-duty-cycle``).

Power
-----

Sign-off's power at the workload of the bench, at TT, is 108.2 mW for
the block (release 1.2, run r17). The RAMs take most of it, and their
figures rest on the typical-only view of ``fakeregfile_128x64`` plus the
3 mW of each accessed RAM that the specification sets, so they are
estimates. The standard cells alone, from the project's analysis of the
workload run (``make power1-power``; full mode, activity of the bench's
workload, the router's extraction):

+------------+----------------+----------------+--------------------------+
| window     | cells, TT (mW) | cells, SS (mW) | RAMs, estimate, TT (mW)  |
+============+================+================+==========================+
| full load  | 18.071         | 14.687         | 69.967                   |
+------------+----------------+----------------+--------------------------+
| idle       | 1.385          | 1.412          | 67.995                   |
+------------+----------------+----------------+--------------------------+

Idle is 7.7% of full load for the standard cells at TT (9.6% at SS),
against the 15% limit. Standard-cell leakage is 0.031 mW at TT in
sign-off's workload run, and in the full-load window 0.030 mW at TT and
0.234 mW at SS; release 1.1 leaked 0.087, 0.088 and 0.591 mW. The RAMs'
view gives each 128.9 uW of leakage at every corner (1.418 mW for the
eleven). Each Liberty view of release 1.2 states the block's leakage at
its corner as ``cell_leakage_power`` (every input state equally likely,
RAMs included): 1.624 mW at SS, 1.444 mW at TT and 1.435 mW at FF, of
which the RAMs are 1.418 mW (run r17). Release 1.1's views stated none.

Scan and test mode
------------------

The block has 16 scan chains of 274 and 275 SDFH flops, 4,386 in all,
between ``scan_in[i]`` and ``scan_out[i]``. In test mode (``test_mode``
1) both test muxes put every scan flop on ``scan_clk``, so the chains need
no lockup latches. ``scan_en`` 1 selects shift. Each SDFH stage shifts out
QN, so a chain inverts its data once for each flop. The tester's budget is
3.0 ns of the 10 ns scan_clk period on every data input and output.
During shift the tester holds ``rst_n`` and ``presetn`` asserted and the
functional clocks low, as the scan shift check does. The shift-mode
constraints of release 1.1 rely on it: the link from ``u_apb_reset`` into
the core half of the bridge has no hold check in shift, since
``presetn`` keeps ``u_apb_reset`` cleared. The chain order is written by
the layout into ``build/flow/scan_chains.tsv``.
The mux control flops, the synchronizer stages and the reset synchronizers
are not in the chains. Leaving test mode needs a power-on reset, because
the clock select register is in a chain.

Hand-off views
--------------

``make handoff`` builds the views of the three releases that ECO 3 mends,
each from its routed database (stage ``17_eco3``) with ECO 3's
constraints, into ``build/eco3/release_1_3/handoff``,
``build/eco3/release_2_2/handoff`` and ``build/eco3/release_3_1/handoff``,
and checks each set (ECO 3 below). None of these files are committed.
The views of the older releases are built by their own targets: ``make
handoff-views`` for 1.2 (``HANDOFF_DB_DIR``, default
``build/power1/backend``, stage ``14_power1``, into ``build/handoff``),
``make g1200-handoff``, ``make eco2-handoff`` and ``make
portrait-handoff``. Those releases lack ECO 3 and are not handed over.

Every setup and hold figure on this page that includes a path into or out
of a RAM is an estimate. The RAM has one timing view, typical at 0.7 V and
25 C, which the constraints derate by 10% in cell delay. Its
clock-to-output, setup and hold at SS and FF are not known, and the
derate does not reach its setup and hold times. The paths that set the
block's worst figures include RAM paths: setup at SS in full mode lies
within about 1 ps of the worst path into and out of the tag RAM, and the
worst hold at FF in release 1.3 is a path into a codeword RAM's write
data. The worst slacks into and out of the RAMs, by mode and corner, are
given for each release of ECO 3 below (run r30).

Release 1.2 differs from 1.1 only in the threshold voltage of 10,274
cells: pins, outline, placement, wires and the clock tree are those of
release 1.1, so the LEF is unchanged and the GDS differs in the cells'
layouts alone. Setup at SS has fallen to 8.8 ps in full and low mode
(48.1 and 115.0 ps in release 1.1), so the timing models are tighter on
the paths inside the block.

Release 1.1 differs from 1.0 in one connection inside the block. The core
half of the APB bridge takes the APB reset from the pclk reset
synchronizer, so pclk may now stop while ``presetn`` is asserted (see the
rules above). One inverter was added, three nets were routed again, and
ports, pins, outline, placement and clock tree are those of release 1.0,
so the LEF and the timing at the ports are unchanged. The constraints add
one bound, on the new link into ``u_apb_reset_in_core``.

+------------------------------+------------------------------------------------+-------------------------------------------+
| file                         | content                                        | made by                                   |
+==============================+================================================+===========================================+
| ``bongora_rsd.gds``          | routed layout merged with the standard-cell    | finish stage (KLayout merge), copied      |
|                              | layouts. The eleven ``fakeregfile_128x64``     |                                           |
|                              | instances are empty cells, because the kit     |                                           |
|                              | has no layout for the RAM.                     |                                           |
+------------------------------+------------------------------------------------+-------------------------------------------+
| ``bongora_rsd.lef``          | abstract: 1253 signal pins on M4 and M5, VDD   | ``write_abstract_lef``, then trimmed by   |
|                              | and VSS on M8 and M9, obstructions on M1 to M7 | ``flow/12_handoff.tcl``                   |
|                              | with 0.072 um kept clear round each signal pin |                                           |
+------------------------------+------------------------------------------------+-------------------------------------------+
| ``bongora_rsd.v``            | final netlist, without fill and tap cells      | finish stage ``write_verilog``, copied    |
+------------------------------+------------------------------------------------+-------------------------------------------+
| ``bongora_rsd.spef``         | parasitics of the routed layout, one file for  | OpenROAD's extractor in                   |
|                              | every corner (see below)                       | ``flow/12_handoff.tcl``                   |
+------------------------------+------------------------------------------------+-------------------------------------------+
| ``bongora_rsd_MODE_CORNER``  | constraints of mode ``full``, ``low`` or       | ``write_sdc``, one session for each file  |
| ``.sdc``                     | ``shift`` at SS, TT or FF, readable without    | with that corner's libraries and the      |
|                              | the project's files or the sign-off helper,    | committed constraints                     |
|                              | nine files in all                              |                                           |
+------------------------------+------------------------------------------------+-------------------------------------------+
| ``bongora_rsd_MODE_CORNER``  | timing model of one mode at SS, TT or FF,      | ``write_timing_model``, one session for   |
| ``.lib``                     | nine files in all, with the block's leakage at | each file; the leakage from the timer's   |
|                              | that corner as ``cell_leakage_power``          | power report in the same session          |
+------------------------------+------------------------------------------------+-------------------------------------------+

The timing models are written without driving cells on the inputs, since a
model would count a clock port's driver into every arc. They leave out the
path exceptions that have ``-to`` or ``-through`` (the clock-domain
crossing bounds and the scan output bounds), so on those paths a model is
tighter than the constraints.

The port budgets in the SDC files count from one register clock pin,
named by ``-reference_pin``, and not from a number. This is the register
nearest the mean clk_core (or pclk, or scan_clk) arrival at the file's
corner. A number in its place was tried and gave 46 ps less hold at SS,
because the timer then takes the clock latency of the generated clock and
no reconvergence credit between that register and the one at the port.
The table of the clk_core section above gives the mean arrival at each
corner in numbers. Sign-off chooses that register anew at each corner,
and a single file written at SS read setup 1.4 ps away from the committed
constraints at FF (run r09), so each corner has its own file.

Parasitics
~~~~~~~~~~

The ASAP7 kit gives one set of extraction rules (``rcx_patterns.rules``, a
single process corner) and no corner-specific RC data, so
``bongora_rsd.spef`` is one file that serves SS, TT and FF, as sign-off
uses its single extraction at all three. It is extracted by OpenROAD's
extractor from those rules, with the cut resistances of the kit's RC
script (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8), which is how sign-off extracts, and it matches sign-off's SPEF
line for line but for the header.

Release 1.0 delivered the router's own extraction. From the same rules
that reads about 8% more capacitance (80.9 against 74.9 pF on r11), which
made hold at FF read 1.7 ps better on the views than in sign-off, on the
codeword RAMs' write data (5.4 against 3.7 ps), and setup 2 to 13 ps
worse. On the worst FF hold path (``u_ingress.s0_data[11]`` to the
``wdata_in[11]`` pin of codeword RAM 0) the data arrived 0.9 ps later and
the RAM's write clock 1.4 ps earlier on the router's SPEF, and the
router's timer on sign-off's SPEF gave sign-off's 3.7 ps. Resistance was
not the cause: the database already carried the kit's cut resistances,
and total resistance agreed within 1.7%.

View check
~~~~~~~~~~

The check loads each view in the tool that reads it. The timer reads the
hand-off netlist, SPEF and SDC with the kit's Liberty and the RAM's, and
times each mode at each corner. It times the committed constraints on the
same views too. Each timing model is read in a session of its own and
its pins and arcs are listed. KLayout reads the LEF and the GDS. The check
fails when a file is missing or unreadable, when the LEF pins differ from
the netlist ports or the GDS labels, when a model's library, voltage and
temperature do not match its corner or its clock tree delay does not fall
from SS to TT to FF, when the two constraint sets differ by more than
1 ps, or when the views read hold more than 0.5 ps (2.0 ps in shift mode
at SS, for the scan clock test mux's slew, Speed grade 1200 below) or
setup more than 3 ps better than sign-off, and when a model states no leakage, no more than
the RAMs' 1.418 mW, less at SS than at TT, or at TT more than 5% away from
sign-off's leakage. It notes where they read more than 2 ps worse.

Worst slack in ps of release 1.2 (views and sign-off of run r17; r15 and r16 read the same):

+-------+--------+--------------+--------------+--------------+--------------+
| mode  | corner | setup, views | setup,       | hold, views  | hold,        |
|       |        |              | sign-off     |              | sign-off     |
+=======+========+==============+==============+==============+==============+
| full  | SS     | 10.0         | 8.8          | 19.0         | 19.0         |
+-------+--------+--------------+--------------+--------------+--------------+
| full  | TT     | 146.3        | 156.5        | 10.1         | 10.2         |
+-------+--------+--------------+--------------+--------------+--------------+
| full  | FF     | 216.9        | 226.3        | 3.7          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | SS     | 10.3         | 8.8          | 19.0         | 19.0         |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | TT     | 289.1        | 291.4        | 10.1         | 10.2         |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | FF     | 441.6        | 444.7        | 3.7          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | SS     | 97.0         | 97.0         | 19.0         | 19.0         |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | TT     | 254.6        | 254.6        | 10.1         | 10.2         |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | FF     | 338.9        | 339.0        | 3.7          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+

Hold agrees within 0.1 ps everywhere. In full mode at TT and FF the views
read setup 9.4 to 10.2 ps worse, the safe side: the worst path runs from
``rd_valid``, whose input delay counts from a reference pin, and the
router's timer gives it no reconvergence credit. At SS in full and low
mode they read 1.2 and 1.5 ps better, the unsafe side (release 1.1: 2.6 ps
in low mode at SS, none elsewhere). The cause is the load that the
router's timer puts on late paths: it takes the low end of each input
pin's Liberty capacitance range on late paths as well as early ones,
where sign-off takes the nominal capacitance on late paths. On release
1.1's worst low-mode path, a pclk crossing bound launched from
``u_apb_bridge.held_address[6]``, the pclk net read 2.12 against 2.62 fF
at the port, the launching clock pin 21.2 against 28.1 ps of slew, and
clock-to-output 2.6 ps less. The bound to use: the view check fails when
the views read setup more than 3 ps better than sign-off at any mode and
corner, so a view may read up to 3 ps of setup slack that sign-off does
not grant; sign-off's figures in the table are the ones to use.

In OpenSTA with the kit's own Liberty, the registers behind clock gates go
untimed in shift mode, because with ``scan_en`` held at 1 the timer
disables the gate's clock arc, and hold there read 6.8 ps at FF against
sign-off's 3.7 ps. Shift-mode hold must be taken from sign-off, or from a
timer that keeps that arc.

Speed grade 1200
----------------

Release 2.0 (speed grade 1200) drops into the slot of release 1.x: the same
outline, pins, pin layers, RAM row and power grid (``make
g1200-check-floorplan`` compares die, rows, every pin, the RAMs and the
special nets with release 1.2's routed DEF), the same ports and register
map, and the same rules for the surrounding logic. What differs at the
ports:

+--------------------------------------+-----------------------+-----------------------+
| item                                 | release 1.x           | release 2.0           |
+======================================+=======================+=======================+
| clk_hbm, full-rate clk_core          | 1.125 GHz (888.9 ps)  | 1.2 GHz (833.3 ps)    |
+--------------------------------------+-----------------------+-----------------------+
| release rate, one read a cycle, one  | 67.8 GB/s once the    | 76.8 GB/s             |
| slow codeword in 16                  | buffer fills          |                       |
+--------------------------------------+-----------------------+-----------------------+
| slow codeword alone, read to release | 32 cycles             | 34 cycles             |
+--------------------------------------+-----------------------+-----------------------+
| shortest clk_core phase at a         | 444 ps                | 416 ps                |
| switch-over (zero-delay cells)       |                       |                       |
+--------------------------------------+-----------------------+-----------------------+

Unchanged: the read-input budgets (400 ps at full rate, 600 ps at low
rate), the output budgets (355 and 535 ps), APB (5 ns), the 20 ps that a
neighbour's tree may differ from this block's mean arrival, fast-path
latency (7 cycles), the credit rules, low rate on clk_soc at 750 MHz, and
pclk and scan_clk at 100 MHz. The controller must offer at most one read a
cycle, as before; at 1.2 GHz the block keeps pace with that at one slow
codeword in 16, and longer bursts of slow codewords hold release for the
engines' own time, which the 128 credits absorb.

The grade's tree is built from LVT buffers. Delays from the timed layout
of the grade's recovered database (the project's clock-tree check, full
mode; low mode adds about 1 ps at every corner), in ps:

+--------+------------------------------+-----------------------------+-------------------------+
| corner | source port to               | source port to mean         | tree delay a neighbour  |
|        | ``clk_core_out``             | register arrival            | must add                |
+========+==============================+=============================+=========================+
| SS     | 148.4                        | 256.4                       | 108.0                   |
+--------+------------------------------+-----------------------------+-------------------------+
| TT     | 112.1                        | 191.6                       | 79.6                    |
+--------+------------------------------+-----------------------------+-------------------------+
| FF     | 92.2                         | 156.2                       | 64.1                    |
+--------+------------------------------+-----------------------------+-------------------------+

The shortest phase at SS in full mode, both edges from late arrivals, is
404.0 ps at ``clk_core_out``, 396.5 ps at a register pin and 394.7 ps at a
RAM pin (416.65 ps is half the period), against 431.7, 428.5 and 428.1 ps
of 444.45 ps in release 1.x. The hand-off views of the grade are built by
``make g1200-handoff`` into ``build/g1200/handoff`` in the same form as
release 1.2's. Their worst slacks in the timer that writes them, against
sign-off's, in ps (run r20's layout, check at commit 1ab7480)::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS          8.5      10.1      30.4      30.3
    full   TT        121.6     130.9      17.4      17.4
    full   FF        178.8     186.7       5.7       5.7
    low    SS         11.8      12.1      30.4      30.3
    shift  SS         18.6      18.6      28.2      26.9
    shift  FF        262.2     262.2       3.5       3.0

Two hold figures read better on the views than in sign-off: shift mode at
SS by 1.3 ps and at FF by 0.5 ps, both on ``scan_in[4]`` to a scan input
of engine 2. At SS the two timers give the scan clock test mux a
different late output slew at the same load (25.0 against 32.4 ps), which
moves the capture clock. Budget the scan inputs' hold at the top with
sign-off's figures (26.9 ps at SS, 3.0 ps at FF).

Release 2.1
-----------

Release 2.1 is speed grade 1200 with 510 spare cells in its base layers
and ECO 2, its first metal-only change. At the ports it is release 2.0:
the same outline, pins, RAM row, power grid, register map, budgets and
clock-tree delays. Two rules for the surrounding logic go away: pclk may
stop during ``rst_n`` alone and during the power-on reset, as it already
may during ``presetn`` alone. With pclk stopped through any reset no APB
request is performed on leaving reset, and an access that ``rst_n`` cuts
off completes with ``apb_pslverr`` once pclk runs. After a power-on reset
with pclk stopped, clk_core comes up on clk_hbm. Both rules still hold
for releases 1.0 to 2.0.

The spares (*Bongora-RSD specification*, Spare cells) are RVT, fixed, out
of the scan chains and the clock tree, with inputs tied and outputs open.
ECO 2 took one AND2, one NOR2 and one OR2 of them; the rest stay for later
changes.

The hand-off views of release 2.1 are those of ECO 2, built by ``make
eco2-handoff`` into ``build/eco2/handoff`` in the same form as release
2.0's. Their worst slacks in the timer that writes them, against
sign-off's, in ps (run r24's layout and sign-off report)::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS          8.6       8.9      30.4      30.3
    full   TT        121.6     130.8      17.5      17.4
    full   FF        178.8     186.7       5.8       5.8
    low    SS         11.7      12.0      30.4      30.3
    shift  SS         18.5      18.5      28.7      27.4
    shift  TT        177.1     177.1      13.4      12.3
    shift  FF        262.2     262.2       3.5       3.0

Shift-mode hold on the scan inputs reads better on the views at every
corner: at SS for the test mux slew of release 2.0, and at TT and FF
because the scan inputs' budgets count from the register nearest the
mean scan_clk arrival, where two candidates lie within 1.2 ps and sign-off
takes the earlier one. Budget the scan inputs' hold with sign-off's
figures (27.4, 12.3 and 3.0 ps).


Release 3.0
-----------

Release 3.0 is release 2.1's function laid out for a tall slot: the PHY
south of the block, the controller north of it. The ports, register map,
budgets, the 20 ps that a neighbour's tree may differ from this block's
mean arrival, and the reset and clock rules of release 2.1 are unchanged,
and so is the timing at the ports: every limit of the derivative's
configuration is the grade's. What differs is the outline and where each
pin lies.

+--------------------------------------+------------------------------------+------------------------------------+
| item                                 | releases 1.x to 2.1                | release 3.0                        |
+======================================+====================================+====================================+
| die                                  | 167.778 by 114.480 um, long side   | 114.480 by 167.778 um, long side   |
|                                      | west to east                       | south to north                     |
+--------------------------------------+------------------------------------+------------------------------------+
| read input (``rd_``), 589 pins       | west edge, M4, in symbol order     | south edge, M5, in symbol order    |
|                                      |                                    | from west to east, x 37.6 to 94.1  |
|                                      |                                    | um                                 |
+--------------------------------------+------------------------------------+------------------------------------+
| release (``rel_``) and scheduler     | east edge, M4                      | north edge, M5, x 7.7 to 75.7 um   |
| (``sch_``), 542 pins                 |                                    |                                    |
+--------------------------------------+------------------------------------+------------------------------------+
| ``clk_hbm``, ``clk_soc``, ``pclk``,  | middle of the south edge, M5       | middle of the west edge, M4, y     |
| ``scan_clk``, ``clk_core_out``       |                                    | 86.4 to 86.8 um                    |
+--------------------------------------+------------------------------------+------------------------------------+
| APB, ``rst_n``, ``presetn``,         | south edge, M5                     | west edge, M4                      |
| ``test_mode``, ``scan_en``           |                                    |                                    |
+--------------------------------------+------------------------------------+------------------------------------+
| ``scan_in[N]``, ``scan_out[N]``      | south edge, under chain N's strip  | west edge, beside chain N's strip  |
+--------------------------------------+------------------------------------+------------------------------------+
| supply pins                          | M8 and M9 straps                   | the same                           |
+--------------------------------------+------------------------------------+------------------------------------+

``doc/portrait_pins.tsv`` lists every signal pin with its edge, layer and
centre, generated by ``scripts/pin_table.py`` from the recovered DEF.

The tree is built from LVT buffers as in the grade. Delays from the timed
layout of run r27 (the project's clock-tree check, full mode; low mode
adds 0.3 to 1.2 ps), in ps:

+--------+------------------------------+-----------------------------+-------------------------+
| corner | source port to               | source port to mean         | tree delay a neighbour  |
|        | ``clk_core_out``             | register arrival            | must add                |
+========+==============================+=============================+=========================+
| SS     | 138.6                        | 239.9                       | 101.3                   |
+--------+------------------------------+-----------------------------+-------------------------+
| TT     | 104.0                        | 179.8                       | 75.8                    |
+--------+------------------------------+-----------------------------+-------------------------+
| FF     | 85.0                         | 147.1                       | 62.1                    |
+--------+------------------------------+-----------------------------+-------------------------+

``clk_core_out`` leaves on the west edge beside the source clock pins,
9.9 ps earlier at SS than in release 2.1, because the clock pins lie about
53 um from the mux and root gates in place of 65 um. The shortest phase at
SS in full mode, both edges from late arrivals, is 404.0 ps at
``clk_core_out``, 398.7 ps at a register pin and 398.8 ps at a RAM pin
(416.65 ps is half the period).

The hand-off views of release 3.0 are built by ``make portrait-handoff``
into ``build/portrait/handoff`` in the same form as release 2.0's. Their
worst slacks in the timer that writes them, against sign-off's, in ps
(run r27's layout and sign-off report)::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS         10.0      10.1      27.2      25.2
    full   TT        130.5     139.7      12.1      11.5
    full   FF        191.5     199.3       3.0       4.6
    low    SS         10.1      10.4      27.2      25.2
    shift  SS        125.3     125.3      30.8      30.8
    shift  TT        246.8     246.8      17.3      17.3
    shift  FF        312.7     312.7       6.6       6.5

Full and low hold read better on the views at SS and TT, on
``apb_pwdata[3]`` into the bridge: the APB pins lie 9 um from the bridge's
registers, and the two timers give the pclk test mux, through which the
capture clock runs, a different output slew. Budget the APB inputs' hold
with sign-off's figures (25.2 ps at SS, 11.5 ps at TT).


ECO 3 (releases 1.3, 2.2 and 3.1)
---------------------------------

ECO 3 is a metal-only change of releases 1.2, 2.1 and 3.0, and each of
its releases keeps the ports, pins, outline, placement, clock tree,
budgets and rules of the release that it starts from. What changes at the
ports: after a power-on with the memory PLL off, clk_core stays stopped
until CLOCK_SELECT picks clk_soc, and until then the core domain is in
reset. A core-domain access (0x100 and up) then completes at once with
``apb_pslverr`` and read data 0, and CLOCK_STATUS reads 0xC. Releases 1.0
to 3.0 instead held ``apb_pready`` low until ``presetn``, so software that
touched a core-domain register before selecting clk_soc could never
select it. With clk_core running, the pclk side enters and leaves its view
of the core reset as before, at most two clk_core periods later.

The hand-off views of each release are built by ``make eco3-handoff-1-3``,
``make eco3-handoff-2-2`` and ``make eco3-handoff-3-1`` (all three by
``make handoff``), in the same form as release 2.0's. Their worst slacks
in the timer that writes them, against sign-off's, in ps, all from run
r30 (estimates, as above):

Release 1.3::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS         10.0       8.8      19.0      19.0
    full   TT        145.8     156.5      10.1      10.2
    full   FF        216.9     226.1       3.7       3.7
    low    SS         10.2       8.8      19.0      19.0
    low    TT        289.1     291.4      10.1      10.2
    low    FF        441.6     444.7       3.7       3.7
    shift  SS         97.0      97.0      19.0      19.0
    shift  TT        254.6     254.6      10.1      10.2
    shift  FF        338.9     339.0       3.7       3.7

Release 2.2::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS          8.6       8.8      30.4      30.3
    full   TT        121.6     130.8      17.5      17.4
    full   FF        178.8     186.7       5.8       5.8
    low    SS         11.7      12.0      30.4      30.3
    low    TT        269.5     269.8      17.5      17.4
    low    FF        410.7     410.7       5.8       5.8
    shift  SS         18.5      18.5      28.7      27.4
    shift  TT        177.1     177.1      13.4      12.3
    shift  FF        262.2     262.2       3.5       3.0

Release 3.1::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS         10.0      10.1      27.2      25.2
    full   TT        130.5     139.7      12.1      11.5
    full   FF        191.5     199.3       3.0       4.6
    low    SS         10.1      10.4      27.2      25.2
    low    TT        275.6     275.6      12.1      11.5
    low    FF        418.3     418.5       2.7       4.6
    shift  SS        125.3     125.3      30.8      30.8
    shift  TT        246.8     246.8      17.3      17.3
    shift  FF        312.7     312.7       6.6       6.5

The views read setup at TT and FF up to 10.7 ps worse than sign-off, which
the check notes. They read hold better only where earlier releases did,
and within the check's allowances: the scan inputs in shift mode in 2.2
(up to 1.3 ps) and the APB inputs in full and low mode in 3.1 (2.0 ps at
SS). Budget those inputs' hold with sign-off's figures.

Worst slack of the paths into the RAMs (to any input but the clocks) and
out of them (from a RAM clock through its outputs), against the whole
design's, in ps, by mode and corner, from ``make eco3-ram-slack`` on run
r30. The project's timer reads sign-off's own parasitics (its SS
extraction for SS, its FF extraction for FF) with the committed
constraints. Its figure for the whole design is given beside sign-off's,
from which it differs by up to 1.4 ps in setup and up to 3.0 ps in hold,
on the scan and APB inputs as in the tables of the views.

Release 1.3::

    mode   corner   setup: into  out of  design  sign-off    hold: into  out of  design  sign-off
    full   SS             10.9    10.4    10.0       8.8         68.3   186.4    19.0      19.0
    full   FF            401.0   288.0   218.2     226.1          3.7   182.1     3.7       3.7
    low    SS            442.4   441.9    10.2       8.8         68.3   186.4    19.0      19.0
    low    FF            832.5   719.5   441.6     444.7          3.7   182.1     3.7       3.7
    shift  SS           8849.0  8848.5    97.0      97.0         68.3   186.4    19.0      19.0
    shift  FF           9239.1  9126.1   338.9     339.0          3.7   182.1     3.7       3.7

Release 2.2::

    mode   corner   setup: into  out of  design  sign-off    hold: into  out of  design  sign-off
    full   SS              9.4    10.2     8.8       8.8         51.1   186.4    30.4      30.3
    full   FF            371.6   268.5   179.8     186.7          5.8   181.9     5.8       5.8
    low    SS            496.5   497.3    11.7      12.0         51.1   186.4    30.4      30.3
    low    FF            858.7   755.6   410.7     410.7          5.8   181.9     5.8       5.8
    shift  SS           8903.1  8903.9    18.5      18.5         51.1   186.4    30.4      27.4
    shift  FF           9265.3  9162.2   262.2     262.2          5.8   181.9     5.8       3.0

Release 3.1::

    mode   corner   setup: into  out of  design  sign-off    hold: into  out of  design  sign-off
    full   SS             11.1    10.2    10.0      10.1         73.2   177.8    27.1      25.2
    full   FF            392.7   265.7   189.5     199.3          7.0   179.7     5.1       4.6
    low    SS            498.2   497.3    10.1      10.4         73.2   177.8    27.1      25.2
    low    FF            879.8   752.8   418.3     418.5          7.0   179.7     5.1       4.6
    shift  SS           8904.8  8903.9   125.3     125.3         73.2   177.8    30.8      30.8
    shift  FF           9286.4  9159.4   312.7     312.7          7.0   179.7     5.4       6.5

The worst setup at SS in full mode lies within 1.6 ps of a RAM path in
every release, into the tag RAM's write data or out of its read data into
the pin counters, a path that carries the RAM's clock-to-output of 218 ps
typical derated to 239.8 ps. That path fails if the RAM's real
clock-to-output at SS is more than about 14% above its typical figure. The
worst hold at FF of releases 1.3 and 2.2 is a path into a codeword RAM's
write data, which rests on the RAM's typical hold time. The constraints'
derate applies to cell delay and so does not reach the RAM's setup and
hold times: with a 10% margin on them as well, setup into the RAMs at SS
and hold into them at FF would each be about 5 ps smaller.
