Release notes
=============

The setup and hold figures in these notes are estimates. Paths into and
out of the RAMs lie among those that set the worst setup at SS and the
worst hold at FF, and the RAM's only timing view is typical (0.7 V,
25 C), derated by 10% in cell delay, so its clock-to-output, setup and
hold at SS and FF are not known (*Integration notes*, Hand-off views and
ECO 3, which give the RAM paths' slacks).

Releases 1.3, 2.2 and 3.1 (ECO 3)
---------------------------------

ECO 3 mends one connection in every release that the hand-off carries.
The pclk half of the APB bridge took its view of the core domain's reset
from ``rst_n``, so after a power-on with clk_hbm stopped, while clk_core
waits for software to select clk_soc, it sent a core-domain access to a
core half that had no clock, and ``apb_pready`` stayed low until
``presetn``. It now takes the output of the core reset synchronizer, which
releases only on clk_core edges: the access completes at once with
``apb_pslverr`` and CLOCK_STATUS reads 0xC (*Bongora-RSD specification*,
Resets). Release 1.3 is ECO 3 on the routed layout of 1.2, release 2.2 on
that of 2.1 and release 3.1 on that of 3.0. Each is a metal-only change:
one D pin moves onto the nearest net of the core reset tree, and two nets
are routed again. Their sign-off configurations are
``signoff/bongora_rsd_eco3.toml``, ``signoff/bongora_rsd_1200_eco3.toml``
and ``signoff/bongora_rsd_1200_portrait_eco3.toml``, with the limits of
their base releases. Release 2.0 carries the fault and those that ECO 2
mended in 2.1, so the hand-off no longer carries it (design review EC3).

What changed
~~~~~~~~~~~~

- RTL (``eco/eco3_rtl.patch``, one line on ECO 1's and ECO 2's sources):
  ``u_core_reset_in_pclk`` samples ``core_rst_n`` in place of ``rst_n``.
  While clk_core is stopped the core domain stays in reset, core-domain
  accesses fail at once and CLOCK_STATUS[3] reads 1.
- Bench (``eco/eco3_tb.patch``, ``eco/eco3_1x_tb.patch``): the
  ``switchover`` run reads STATUS and writes CONTROL with clk_hbm stopped
  before it selects clk_soc, each of which must end with ``apb_pslverr``
  and no wait state, and expects CLOCK_STATUS 0xC where it had expected
  the faulty 0x4 (*Verification plan*, ECO 3). It fails on 1.2 and 3.0.
- Layout (``flow/17_eco3.tcl``): the stage finds the synchronizer and the
  nets of the core reset tree in true polarity by query and moves the D
  pin onto the nearest. Cells, placement, pins and the clock tree are
  those of the base release.
- Constraints (``constraints/eco3/``): each mode file reads its release's
  set and one bound on the new link from clk_core into the pclk
  synchronizer, like every other crossing. ``rst_n`` no longer reaches it.
- The exceptions check follows every file that a mode file sources.
- The hand-off carries the views of 1.3, 2.2 and 3.1 (``make handoff``).
- Continuous integration proves and early-checks every layout that it
  places and the three configurations of ECO 3 (*Bongora-RSD
  specification*, Building and testing).
- Documents: every setup and hold figure that includes RAM arcs is marked
  as an estimate, and the worst slacks into and out of the RAMs are given
  by mode and corner (*Integration notes*, ECO 3). The interface gives
  when an accepted read moves between the fields of STATUS, how soon an
  owed credit and a re-read request appear, the wait state right after
  ``presetn``, unmapped addresses, unlisted register bits and a
  CLOCK_SELECT write cut by ``presetn``. The 1.x release rate at one slow
  codeword in 16 is 67.8 GB/s at 1.125 GHz (the integration notes had
  given 72.3 GB/s, the figure at 1.2 GHz), and both sources of a switch
  must keep running until it completes.
- Since tag v3.0 the grade's bench patch binds two assertions into the RTL
  runs, which catch mutants 6 and 13 (``make g1200-mutants``, ``make
  eco2-mutants``, ``make eco3-mutants``), and the hand-off check prints
  paths relative to the checkout.

Not changed
~~~~~~~~~~~

Ports, pins, outline, placement, clock tree, register map, port budgets
and every limit are those of the base releases. ``rtl/``, ``tb/`` and the
patches of ECO 1, the grade and ECO 2 are untouched, and ``make signoff``
still rebuilds and signs off releases 1.0 to 3.0.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The setup and hold figures rest on the RAM's typical-only view. The
  worst setup at SS lies within 1.6 ps of a RAM path in every release, and
  the worst hold at FF of 1.3 and 2.2 is a path into a codeword RAM
  (*Integration notes*, ECO 3, which give every RAM path's slack).
- The open items of the base releases stand: setup margin at SS 8.8 ps
  (1.3, 2.2) and 10.1 ps (3.1), the release and scheduler wires over the north RAM row
  and the read inputs' distance to the RAMs in 3.1, the hold optimism of
  the flow and the views on the APB and scan inputs, mutants 6, 13 and 100
  (2.2, 3.1) and 14 (1.3) that survive sign-off's draw, bursts of 13 or
  more slow codewords, and no crosstalk, neighbour timing or ATPG.
- The new checks of the switch-over run do not show whether a refused
  write is performed later, and they access the block at one point after
  the power-on only (*Verification plan*, ECO 3).
- CI builds no routed layout, so ECO 3's routed netlists are proved only
  by sign-off's equivalence checks in ``make signoff`` and ``make
  eco3-signoff``. CI takes 2,129 s on a fresh clone with nothing else
  running, above the 20 minutes that it aims at.
- ``make signoff`` over all ten configurations was not run for these
  releases. Run r30 is ``make eco3-signoff``, which rebuilds the base
  layouts of 1.2, 2.1 and 3.0 byte for byte as r29 did and signs off the
  three configurations of ECO 3. The seven older configurations last
  signed off in r29.

Sign-off runs
~~~~~~~~~~~~~

Run r30, ``make eco3-signoff SIGNOFF_ARGS=--record`` and then ``make
handoff`` from a clean checkout of 329e56a (tags v1.3, v2.2 and v3.1),
ended **SIGNOFF PASS** for ``bongora_rsd_eco3``,
``bongora_rsd_1200_eco3`` and ``bongora_rsd_1200_portrait_eco3`` (29
passed each) with every project check passed, and the hand-off views of
the three releases passed their check (``runs/r30_eco3.rst``). Each
release signs off with the figures of its base release: the frozen check
finds no change to base layers, pins, pin order or outline, no cell
added, removed, moved or resized and two nets routed again. The
layout pictures of 1.2, 2.1 and 3.0 below stand for them.

Release 3.0 (portrait derivative)
---------------------------------

Release 3.0 of Bongora-RSD is the function of release 2.1, the grade's
sources with ECO 2's RTL patch at 1.2 GHz, laid out again for a tall slot
in a 2:3 outline with the long side south to north. Its sign-off
configuration is ``signoff/bongora_rsd_1200_portrait.toml`` with the
derivative's locked limits, which are the grade's with a die area of at
most 19,210 um2. It is commit 0a0d68d (tag v3.0). Run r28, from a clean checkout of that
commit, signed off all seven configurations and built the hand-off views
of releases 1.2, 2.0, 2.1 and 3.0; runs r26 and r27 brought up the
layout, after r26 found that the plan's RAM column does not route. The
README and run records r27 and r28 give the figures.

What changed
~~~~~~~~~~~~

- Outline (*Bongora-RSD specification*, Portrait derivative). Die 114.480
  by 167.778 um (19,207 um2), core 2,080 sites by 613 rows.
- RAMs. The plan's column of rotated RAMs along the east edge did not
  route: rotated, every via onto 78 of a RAM's 210 pins lies in front of
  a supply stripe's end (run r26, design review PD4). The RAMs stay
  upright in facing pairs as in 1.x, slices 0 to 7 in a row along the
  north edge and slice 8, the syndrome and tag RAMs in a second row under
  its east end.
- Pins. Read inputs on the south edge in symbol order, release and
  scheduler on the north edge, APB, clocks, resets, ``clk_core_out``,
  test and scan on the west edge with the clock pins at its middle
  (*Integration notes*, Release 3.0).
- Spare cells are placed with the logic at detailed placement, with the
  mix, naming and ties of 2.1 on a grid recomputed for the outline: 540
  cells in 36 clusters (70.33 um2, run r27).
- Scan chains in strips from south to north, their pins on the west edge.
- ECO 2's bench patch binds an assertion into the bridge that its
  acknowledge toggles only after ``access_done`` or in reset; it catches
  mutant 100 in the project's RTL runs. This also holds for 2.1, whose
  configuration reads the same bench patch.

Not changed
~~~~~~~~~~~

The function, ports, register map, port budgets and every other limit are
release 2.1's. Releases 1.0 to 2.1 stay as they were and keep signing off;
``make signoff`` rebuilds their routed DEFs byte for byte. ``rtl/``,
``tb/``, ECO 1's, the grade's and ECO 2's RTL patches are untouched, and
3.0 needed no RTL change.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup margin at SS is 10.1 ps in full mode and 10.4 ps in low mode,
  where the threshold-voltage recovery's guard of 10 ps leaves it.
- The release and scheduler pins lie over the north RAM row, and their
  wires cross it on M5 to M7 (output setup 127.4 ps at SS).
- The read inputs enter about 100 um south of the RAMs: the wirelength
  is 3.3% above 2.1's and full-load power 7% (21.28 against 19.83 mW at
  TT in the workload run).
- The hand-off views read the APB inputs' hold 2.0 ps better at SS than
  sign-off (*Integration notes*, Release 3.0); budget it with sign-off's.
- Mutants 6 and 13 of the grade and mutant 100 of ECO 2 survive sign-off's
  draw, which runs a flat netlist. Assertions bound from the bench catch
  all three in the project's RTL runs, mutant 100 since 3.0 and mutants 6
  and 13 since commit bc33e8e.
- As for 2.1: bursts of 13 or more slow codewords in a row, the bench's
  weaknesses for ECO 2, and no crosstalk, neighbour timing or ATPG.

Sign-off runs and pictures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r28, ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``
from a clean checkout of 0a0d68d (tag v3.0), ended **SIGNOFF PASS** for
all seven configurations (28, 29, 29, 28, 29, 29 and 28 passed) with every
project check passed, rebuilt the six released DEFs byte for byte those of
r25 and the derivative's byte for byte that of r27, and left
``runs/signoff.csv`` unchanged (``runs/r28_release_3_0.rst``). ``make
handoff`` then built and checked the views of releases 1.2, 2.0, 2.1 and
3.0, all four checks passing. On the derivative's views the APB inputs'
hold reads 2.0 ps better at SS than sign-off, which the check allows for a
traced cause. Take sign-off's figure there (*Integration notes*, Release
3.0). Run r27 brought the derivative up and compares it with 2.1
(``runs/r27_portrait_rows.rst``). ``make ci`` on a fresh clone of the tag
with an empty HOME passed 36 of 36 steps in 1,411 s with r28's ``make
signoff`` running beside it, the four steps of 3.0 taking 105 s of it. On
a fresh clone of 4b6232a (the tag and its records) with nothing else
running it passed 36 of 36 steps in 1,025 s.

Release 3.0 is the first layout of ECO 2's synthesized netlist. Its
floorplan, pins, RAM arrangement, grid, spare grid and scan chains are its
own (*Bongora-RSD specification*, Portrait derivative), its timing at the
ports is the grade's, and its function and bench are release 2.1's. The
plan's column of rotated RAMs along the east edge did not route (run r26,
design review PD4), so the RAMs stay upright in two rows at the north
edge. The release and scheduler pins lie over the north row and reach
release across it on M5 to M7.

.. figure:: figures/portrait_floorplan.png
   :width: 70%

   Floorplan of release 3.0, run r27. Die 114.480 by 167.778 um, the
   eleven RAMs upright in two rows at the north edge (slices 0 to 7 in
   facing pairs, slice 8, the syndrome and tag RAMs under the east end),
   read inputs on the south edge, release and scheduler on the north, APB,
   clocks and test on the west, and 540 spare cells in 36 clusters placed
   with the logic. Drawn by ``make portrait-pictures`` from the DEF of
   r27.

.. figure:: figures/portrait_layout.png
   :width: 45%

   Routed layout of release 3.0, run r27, drawn by ``make
   portrait-pictures``, which also draws its congestion map
   (``figures/portrait_congestion.png``).

Release 2.1 (spare cells and ECO 2)
-----------------------------------

Release 2.1 of Bongora-RSD is speed grade 1200 with spare cells in its
base layers, and ECO 2, its first metal-only change. It has two sign-off
configurations: ``signoff/bongora_rsd_1200_spare.toml`` (the grade with
spares) and ``signoff/bongora_rsd_1200_eco2.toml`` (ECO 2 on that
layout), both with the grade's locked limits. It is commit ab10270 (tag
v2.1). Run r25, from a clean checkout of that commit, signed off all six
configurations and built the hand-off views of releases 1.2, 2.0 and 2.1;
runs r23 and r24 brought up the two new stages. The README and run record
r25 give the figures.

What changed
~~~~~~~~~~~~

- Spare cells (*Bongora-RSD specification*, Spare cells). 510 RVT cells
  in 34 clusters of 15 (two inverters, two buffers, NAND2, NOR2, AND2,
  OR2, AO22, XOR2, a plain flop, two flops with asynchronous reset and
  set, and a tie cell of each level), 66.4 um2, inserted into the free
  sites of the grade's routed layout by ``flow/15_spare.tcl``: two
  clusters in each square where the APB block and bridge, clock mux,
  reset synchronizers, dispatch, release or counters dominate, one on
  every other square over the syndrome and locator, one elsewhere. Every
  cell of release 2.0 keeps its place and master, and the clock tree its
  cells and sinks; 112 nets of 2.0 were routed again around the spares'
  pins. Utilization is 54.91% with the spares and 54.54% without.
- ECO 2 (*Bongora-RSD specification*, ECO 2). pclk may stop during any
  reset. In reset the core half of the bridge takes an open request as
  seen and acknowledged, so an access that ``rst_n`` alone cuts off is
  never performed after the reset and ends with ``apb_pslverr``; the clock
  mux sees the select held at clk_hbm while the APB power-on reset
  synchronizer holds its reset. The change is an RTL patch and a bench
  patch in ``eco/``, and a metal-only stage (``flow/16_eco2.tcl``) that
  takes one AND2, one NOR2 and one OR2 from the spares, ties the request
  synchronizer's reset pins high and the seen flag's reset input low, and
  routes the 13 nets whose pins changed. No cell is added, removed, moved
  or resized.
- The integration rules that asked pclk to run during ``rst_n`` alone and
  during the power-on reset (design review ER7, ER8) do not apply to 2.1.

Not changed
~~~~~~~~~~~

Releases 1.0 to 2.0 stay as they were and keep signing off; ``make
signoff`` rebuilds their routed DEFs byte for byte. ``rtl/``, ``tb/``,
the ECO 1 patches and the grade's patches are untouched.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spares cost 1.2 ps of setup slack at SS in full mode (10.1 to 8.9
  ps): their tie nets run beside wires of an engine-3 path, whose
  capacitance rose by up to 7%.
- The bench's weaknesses for ECO 2 are listed in the verification plan
  (a repeated read cannot be seen at the ports; the toggle's parity rests
  on the bench's count).
- Mutant 100 of ECO 2 survives sign-off's mutant draw. It makes the
  bridge's acknowledge load the synchronized request toggle in every
  clk_core cycle, which the ports show only if clk_core pauses for about a
  pclk period right after a core access, and no run times one. Since 3.0,
  an assertion of ECO 2's bench patch catches it in the project's RTL
  runs; sign-off's draw runs a flat netlist of the mutated RTL, where the
  assertion cannot act.
- As for 2.0: setup margin at SS about 10 ps, mutants 6 and 13 of the
  grade (caught in the project's RTL runs since commit bc33e8e), bursts of
  13 or more slow codewords in a row, and no crosstalk, neighbour timing
  or ATPG.

Sign-off runs and pictures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r25, ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``
from a clean checkout of ab10270, ended **SIGNOFF PASS** for all six
configurations (28, 29, 29, 28, 29 and 29 passed) with every project check
passed. It rebuilt the three 1.x DEFs byte for byte those of r17, the
grade's byte for byte that of r20 to r22, and the spare-cell and ECO 2
DEFs byte for byte those of r23 and r24, and built the hand-off views of
release 1.2, of the grade and of ECO 2, all three checks passing
(``runs/r25_release_2_1.rst``). On ECO 2's views shift-mode hold on the
scan inputs reads better than sign-off at every corner (1.3, 1.1 and 0.5
ps), which the check allows for traced causes. Take sign-off's figures
there (*Integration notes*, Release 2.1). The rows that r25 recorded for
the two new configurations in ``runs/signoff.csv`` were committed after
the tag, in 1b501d4, with the record and documents. No input of a stage
differs.

Release 2.1 is the grade's layout with 510 RVT spare cells in 34 clusters
inserted into its free sites (every cell of 2.0 keeps its place and
master), and ECO 2, which rewires one AND2, one NOR2 and one OR2 of them
and 13 nets, so that pclk may stop during ``rst_n`` alone and during the
power-on reset (*Integration notes*, Release 2.1). Its RTL and bench
changes are patches in ``eco/`` on a copy of the grade's sources.

.. figure:: figures/spare_floorplan.png
   :width: 70%

   Floorplan of release 2.1 with its spare-cell clusters, run r23. The
   grade's cells by unit with the 510 spare cells in black and each of the
   34 clusters framed, two to a square where the APB block, bridge, clock
   mux, dispatch, release and counters lie, one on every other square over
   the syndrome and locator. Drawn by ``make spare-pictures`` from the DEF
   of r23, which r25 rebuilt byte for byte.

Release 2.0 (speed grade 1200)
------------------------------

Release 2.0 of Bongora-RSD is speed grade 1200: the function of release
1.1 with clk_hbm at 1.2 GHz (833.3 ps), laid out again in the outline, pin
positions, RAM row and power grid of release 1.x, for stacks at 9.6 Gb/s a
pin (76.8 GB/s at one codeword a cycle). Its sign-off configuration is
``signoff/bongora_rsd_1200.toml`` with the locked limits of the grade.
It is commit a35adec (tag v2.0). Run r22, from a clean checkout of that
commit, signed off all four configurations and built both releases'
hand-off views; run r21 did the same from dc2a50f. The README and run
records r21 and r22 give the figures.

What changed
~~~~~~~~~~~~

- Slow-path dispatch (*Bongora-RSD specification*, Speed grade 1200). The
  dispatch of 1.x spends two cycles on a slow entry, so at one read a cycle
  with one slow codeword in 16 the buffer filled and credits held the
  scheduler to 72.3 GB/s at 1.2 GHz. A walker now passes fast entries and queues slow
  ones (8 deep), a starter feeds the engines, and each engine copies its
  result into a two-entry queue in release, so it is free at once. The
  change was reviewed in three rounds (*Design review*, GD1 to GD21), the
  replay pipeline model follows it, and the bench runs ``slow_mix``,
  ``slow_burst`` and ``slow_mix_long`` fail on the 1.x dispatch and pass on
  the grade.
- Ingress. ``s0_data`` and ``s0_tag`` load whenever the ingress clock runs,
  so ``rd_valid`` drives no enable of 588 registers, which was the worst
  routed path (run r19).
- No RAM read in reset, where the new queues may hold any value (sign-off's
  gate simulation from all-ones registers).
- The engine keeps its 23 cycles: at 833.3 ps the flow closes its paths,
  and the worst of them, Forney's inverse, is one that the spare cycle does
  not shorten (run r18).
- Constraints. The grade's own set takes the clk_hbm period, the
  full-mode port clock of synthesis and every crossing bound from one line
  (``constraints/g1200/bongora_rsd_period.sdc``), and the checks take their
  period and duty-cycle limit from it (``make g1200-check-period``).
- Layout (``make g1200-layout``): the flow of release 1.0 with the pins of
  release 1.0, an LVT tree, no SLVT in the repairs before routing, the ECO
  stage timed with sign-off's extraction, and the threshold-voltage
  recovery of release 1.2 as the last stage.

Not changed
~~~~~~~~~~~

Releases 1.0, 1.1 and 1.2 stay as they were: ``rtl/``, ``tb/``, the ECO 1
patches and their constraints are untouched, and ``make signoff`` rebuilds
their routed DEFs byte for byte. The flow changes that the grade needs are
settings that release 1.0 does not set, checked by those DEFs.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup margin at SS is held at the recovery's guard of 10 ps in full mode
  by the flow's timer; sign-off's figure is in the README. Crosstalk,
  timing with the neighbours and ATPG are not run.
- Mutant 6 of the grade's draw (the walker waiting at a fast entry while
  the queue of slow entries is full) and mutant 13 (the inverted RAM write
  clock of 1.x) survive (*Verification plan*, Speed grade 1200). Since
  commit bc33e8e, after release 3.0, assertions that the grade's bench
  patch binds into the dispatch and the RAM wrapper catch both in the
  project's RTL runs. Sign-off's draw still cannot.
- The grade's bench weaknesses are listed in the verification plan.
  Among them: bursts of 13 or more slow codewords in a row exceed four
  engines with two queued results each, and at one read a cycle each such
  burst adds about 14 cycles of occupancy that full load never makes up,
  so repeated bursts of that size can bring the scheduler to wait for
  credits. Deeper result queues would remove it; they are not in 2.0.
- The hand-off views read shift-mode hold 1.3 ps better than sign-off at
  SS and 0.5 ps better at FF, on a scan input (*Integration notes*, Speed
  grade 1200); their check allows the first for its traced cause, the
  two timers' late slew out of the scan clock test mux.
- The flow's timer reads shift-mode hold on the scan inputs 3.5 ps (SS)
  and 2.7 ps (FF) better than sign-off, traced to the reference register that its
  six-scene session picks and to the scan clock test mux's slew
  (``runs/r20_release_2_0.rst``). Sign-off's figure is the one to use.
- The router's own extraction reads the recovered layout at -15.7 ps in
  full mode at SS, where OpenROAD's extraction, which sign-off's matches,
  reads +10.0 ps; the flow's routed stages are judged with the latter
  (*Bongora-RSD specification*, Speed grade 1200, Layout).

Sign-off runs and pictures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r22, ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``
from a clean checkout of a35adec (tag v2.0), ended **SIGNOFF PASS** for all
four configurations (28, 29, 29 and 28 passed) with every project check
passed, the grade's placed-netlist proof among them. It rebuilt the three
1.x DEFs byte for byte those of r17 and the grade's byte for byte that of
r20 and r21, and built the hand-off views of release 1.2 and of the grade,
both checks passing (``runs/r22_release_2_0_tag.rst``; r21,
``runs/r21_release_2_0.rst``, gave the same from dc2a50f). ``make ci`` on a
fresh clone of a35adec with an empty HOME passed 28 of 28 steps in 861 s.
The grade's views read shift-mode hold at SS 1.3 ps better than sign-off
(path ``scan_in[4]`` to engine 2's ``theta``), which the check allows up
to 2.0 ps because the two timers give the scan clock test mux a different
late output slew at the same load (25.0 against 32.4 ps,
``runs/r20_release_2_0.rst``). Take sign-off's figure there. After the
tag, d76b04b mended ``make g1200-handoff``, which in r21 and r22 placed
release 1.0's netlist in the grade's flow folder and then the grade's
again before building the views from the unchanged layout.

Release 2.0 keeps the outline, pins, RAM row and power grid of 1.x (the
floorplan comparison with release 1.2's DEF passes), and changes at the
ports only the clk_hbm frequency and the release rate under slow
codewords (*Integration notes*, Speed grade 1200). Its RTL and bench
changes are patches in ``grade1200/`` on a copy of the 1.1 sources.
``rtl/``, ``tb/`` and ``eco/`` are those of release 1.x.

.. figure:: figures/g1200_layout.png
   :width: 60%

   Routed layout of speed grade 1200, run r20, drawn by ``make
   g1200-pictures``, which also draws its congestion map
   (``figures/g1200_congestion.png``). Outline, pins, RAM row and power
   grid are those of 1.x.

Release 1.2
-----------

Release 1.2 of Bongora-RSD is commit 011412a (tag v1.2), signed off by run
r17: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
commit rebuilt release 1.0 and ECO 1 and ended **SIGNOFF PASS** for both,
then built the power recovery on the ECO's routed database and ended
**SIGNOFF PASS** for its configuration, with every project check passed
for all three, and ``make handoff`` built and checked every view from the
recovered database, the Liberty views stating the block's leakage at each
corner. Run r16 signed off commit c98ed57 with the same results, but its
views stated no leakage; 011412a adds it and changes nothing that ``make
signoff`` builds.

It recovers leakage on the routed layout of release 1.1 without changing
its function, netlist connections, placement or wiring: 10,274 cells off
the clock network take a higher threshold voltage of the same function
and drive. Standard-cell leakage at TT falls from 0.087 to 0.031 mW in
sign-off's workload run, against the goal of 0.040 mW.

What changed
~~~~~~~~~~~~

- ``flow/14_power1.tcl`` (``make power1-layout``) reads the routed
  database of ECO 1 and changes cells to their higher threshold-voltage
  twin where every path through them keeps 10 ps of setup slack at SS and
  the 5 ps hold margin at FF, in all three modes at once, with the
  parasitics that sign-off extracts, in order of leakage saved per ps
  lost (*Bongora-RSD specification*, Power recovery). Only the GDS is
  written again; the DEF differs from ECO 1's in cell masters alone.
- The clock network, the registers and the clock gates keep their cells,
  so skew, insertion, duty cycle, pulse width and the switch-over phase
  are those of release 1.1, and the clock arrivals from which the port
  budgets count have not moved.
- The sign-off configuration ``signoff/bongora_rsd_power1.toml`` freezes
  ports, pins, pin order, outline, placement, logic (sizes may differ),
  the clock tree and every routing and cut layer against the ECO 1 DEF,
  and holds the leakage goal. ``make signoff`` now signs off all three
  configurations; ``make handoff`` builds every view from the recovered
  database.
- ``make power1-analysis`` and ``make power1-power`` give where the LVT
  and SLVT cells came from, the slack they sit on in each mode, and power
  by group, threshold voltage and unit at TT and SS, before and after.

Before and after
~~~~~~~~~~~~~~~~

+--------------------------------------+-----------------------+-----------------------+
| figure                               | release 1.1 (r14)     | release 1.2 (r17)     |
+======================================+=======================+=======================+
| standard-cell leakage, TT, sign-off  | 0.087 mW              | 0.031 mW              |
| workload run (goal 0.040)            |                       |                       |
+--------------------------------------+-----------------------+-----------------------+
| standard-cell leakage, SS, full-load | 0.591 mW              | 0.234 mW              |
| window (project analysis)            |                       |                       |
+--------------------------------------+-----------------------+-----------------------+
| standard-cell leakage in the idle    | 0.100 mW at TT,       | 0.035 mW at TT,       |
| window                               | 0.680 mW at SS        | 0.274 mW at SS        |
+--------------------------------------+-----------------------+-----------------------+
| standard cells, full load / idle, TT | 18.294 / 1.450 mW     | 18.071 / 1.385 mW     |
|                                      | (7.9%)                | (7.7%)                |
+--------------------------------------+-----------------------+-----------------------+
| block power, sign-off, TT            | 108.36 mW             | 108.23 mW             |
+--------------------------------------+-----------------------+-----------------------+
| SLVT share                           | 11.28% (5,519)        | 1.25% (614)           |
+--------------------------------------+-----------------------+-----------------------+
| cells changed, by class              |                       | SLVT to RVT 2,093,    |
|                                      |                       | SLVT to LVT 2,812,    |
|                                      |                       | LVT to RVT 5,369      |
+--------------------------------------+-----------------------+-----------------------+
| setup at SS, full / low / shift      | 48.1 / 115.0 /        | 8.8 / 8.8 / 97.0 ps   |
|                                      | 159.5 ps              |                       |
+--------------------------------------+-----------------------+-----------------------+
| hold at FF, each mode                | 3.7 ps                | 3.7 ps                |
+--------------------------------------+-----------------------+-----------------------+
| cells added / removed / moved, nets  | (ECO 1: 1 / 0 / 0, 3) | 0 / 0 / 0, 0          |
| routed again                         |                       |                       |
+--------------------------------------+-----------------------+-----------------------+

The idle-window leakage is the standard cells' leakage in the idle
power check's window (Clock, Sequential and Combinational groups), from
the project's analysis with the router's extraction. Every other target
(slew, capacitance and fanout, port budgets, skew 27.4 ps, insertion
240.8 and 245.2 ps, IR drop, outline, throughput, latency, switch-over
phase) measures as in release 1.1. Buffers were not downsized: all the
internal power of the 2,511 data buffers is 1.7% of the standard cells'
power at full load, under the 3% that would justify moving cells (run
r15). The SS and idle-window figures come from the analysis of r16, on
the same DEF; r15 and r16 measured every other figure as r17 did.

Runs: r14 (releases 1.0 and 1.1 on the current tools), r15 (the
recovery's development, with the failed first attempt), r16 (c98ed57,
views without leakage) and r17 (the release). Records in ``runs/``.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup margin at SS is now 8.8 ps in full and low mode, where it was
  48.1 and 115.0 ps: every limit is met, but the block has less room for
  what no limit covers; crosstalk was not run (design review PR7).
- The clock tree keeps 204 SLVT and 34 LVT cells (0.009 mW at TT), and
  the 557 registers left out keep theirs; 410 SLVT data cells remain.
- The hand-off views read setup at SS up to 1.5 ps better than sign-off
  (full and low mode); the view check allows 3 ps (*Integration notes*,
  View check).
- As before: mutant 14 survives, timing with the neighbours, crosstalk and
  ATPG were not run.

Picture
~~~~~~~

.. figure:: figures/vt_map.png
   :width: 100%

   Threshold voltage of each cell, release 1.1 (left) and 1.2 (right), run
   r17. Each cell of the routed layout in the colour of its threshold
   voltage: RVT grey, LVT blue, SLVT red, with the RAMs outlined. The SLVT
   cells that repair put in the four slow-path engines went to LVT or RVT.
   614 SLVT cells remain, 204 of them in the clock tree and 410 registers
   and cells on the tightest paths. Drawn by ``scripts/vt_map_picture.py``
   (``make power1-picture``) from the DEFs of r15, byte for byte those of
   r16 and r17.

Notes for the next full layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 flow stays frozen in this release. What the analysis of run r15
found for the next full layout:

- The SLVT cells came from the repairs, not from synthesis (LVT and RVT
  only): 1,731 from the timing-driven global placement, which met an
  estimate 5 ps short, 991 from the repair after the tree and 2,592 from
  the repair at global routing. The routed design then held 47.8 ps of
  setup at SS, and no SLVT cell sat on less than 40 ps. Barring SLVT from
  the repairs before routing, and running a recovery like this one as a
  stage of the flow, would keep the leakage down from the start.
- The tree builder was given no buffer list, so it chose from all three
  threshold voltages and took the fastest: 190 SLVT and 34 LVT buffers.
  The specification asks for SLVT only at the mux and root gates, and the
  tree has 109 ps of insertion in hand, so an LVT list is worth a try,
  with skew and insertion checked.

Sign-off on the current tools
-----------------------------

On the current machine (sign-off command 1.6d, running Yosys 0.69+post;
``tools/versions.txt``), the release commits of 1.0 (b5dd972) and 1.1
(1fb98e8) end SIGNOFF FAIL on the rtl check: its RTL reader keeps the two
register arrays that a process writes whole (``delta`` in each engine and
``u_syndrome.s1_point_value``) as flat vectors, and in a whole run it
pairs their 672 flip-flops with nothing. Commit baae6e5 adds one
``[[retimed]]`` entry for them, which every configuration includes, and
runs the equivalence proof of each synthesized netlist in ``make
signoff``; with it both releases end SIGNOFF PASS again on the same
layouts, byte for byte (run r14). Their RTL, flow and databases did not
change.

Release 1.1
-----------

Release 1.1 of Bongora-RSD is commit 1fb98e8, signed off by run r13:
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
commit rebuilt release 1.0 and ended **SIGNOFF PASS** for it, then built
ECO 1 on its routed database and ended **SIGNOFF PASS** for the ECO's
configuration, with every project check passed for both, and ``make
handoff`` built and checked every view from the ECO's database.

What changed
~~~~~~~~~~~~

- The core half of the APB bridge takes the APB reset through
  ``u_apb_reset_in_core`` from the output of the pclk reset synchronizer
  ``u_apb_reset`` instead of from ``presetn``. pclk may now stop while
  ``presetn`` is asserted: the core half stays in reset until the pclk
  half has taken its reset, so no request is taken twice. Release 1.0
  took the last request again in that case, and integration had to keep
  pclk running (*Bongora-RSD specification*, Bridge reset).
- The change is an ECO on the routed database of release 1.0. The RTL and
  testbench of release 1.0 stay as they were; the patches in ``eco/`` are
  applied to a copy (``make eco1-src``). ``flow/13_eco1.tcl`` copies the
  changed register's cone from the patched RTL's netlist into the
  database, places the new cell with every other cell held, and routes
  again incrementally.
- The hand-off SPEF is extracted by OpenROAD's extractor as sign-off
  extracts, and the views now read hold within 0.1 ps of sign-off. Release
  1.0's views read FF hold 1.7 ps better than sign-off, because the
  router's extraction reads about 8% more capacitance (*Integration
  notes*, Parasitics).
- Integration rules: pclk may stop during ``presetn``; pclk must run for
  three cycles during ``rst_n`` alone (as release 1.0 already sized that
  reset) and during the power-on reset, which the review of the change
  found unstated.

The ECO's figures
~~~~~~~~~~~~~~~~~

From the ECO's sign-off run of r13 (frozen check against the routed
database of release 1.0):

+-----------------------------+-------------+-------------+
| figure                      | release 1.0 | release 1.1 |
+=============================+=============+=============+
| cells added / removed       |             | 1 / 0       |
+-----------------------------+-------------+-------------+
| cells resized / moved       |             | 0 / 0       |
+-----------------------------+-------------+-------------+
| nets routed again           |             | 3           |
+-----------------------------+-------------+-------------+
| placed cells                | 48,939      | 48,940      |
+-----------------------------+-------------+-------------+
| setup at SS, full / low /   | 48.1 /      | 48.1 /      |
| shift (ps)                  | 115.0 /     | 115.0 /     |
|                             | 159.5       | 159.5       |
+-----------------------------+-------------+-------------+
| hold at FF, each mode (ps)  | 3.7         | 3.7         |
+-----------------------------+-------------+-------------+
| router violations, DRC      | 0, 0        | 0, 0        |
+-----------------------------+-------------+-------------+
| exceptions, excepted        | 25, 4,708   | 28, 4,707   |
| endpoints                   |             |             |
+-----------------------------+-------------+-------------+
| mutants caught (all /       | 29 of 30 /  | 29 of 30 /  |
| control)                    | 19 of 20    | 20 of 20    |
+-----------------------------+-------------+-------------+
| bench runs                  | 8           | 10          |
+-----------------------------+-------------+-------------+

Every other figure of the targets table (clock tree, duty cycle, idle
power, SLVT, IR drop, outline, throughput) is unchanged from release 1.0,
and the ECO's project checks and sign-off measured the same values. The
project checks add the bridge reset order, which passed with 221.9 ps at
SS and 105.0 ps at FF.

Runs: r12 (the ECO's development in the working tree, with the rejected
delay cells) and r13 (the release). Records in ``runs/``.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 14 (write clock of a codeword RAM inverted) survives, as in
  release 1.0, with the reasoning of the verification plan.
- Not in the bench: power-on with pclk stopped and ``rst_n`` alone with
  pclk stopped, both against the integration rules (design review ER7,
  ER8). The remaining weaknesses are listed in the verification plan.
- In low mode at SS the views read setup 2.6 ps better than sign-off,
  a slew difference in the router's timer (*Integration notes*, View
  check); sign-off's figure is the one to use.
- As for release 1.0: timing with the neighbours, power recovery,
  crosstalk and ATPG were not run.

Release 1.0
-----------

Release 1.0 of Bongora-RSD is commit b5dd972, signed off by run r11:
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
commit ended **SIGNOFF PASS**, with every project check passed, and
``make handoff`` built and checked every view from the same layout.

.. figure:: figures/floorplan.png
   :width: 80%

   Floorplan of release 1.0, run r11. The RAM row with each RAM's
   orientation and pin edge, cells coloured by unit, the clock mux and
   root gates marked. Drawn by ``scripts/floorplan_picture.py`` (``make
   floorplan-picture``) from the routed layout of r11. The routed layout
   and congestion pictures of r11 are ``figures/layout.png`` and
   ``figures/congestion.png`` (``make pictures``). The ECO of release 1.1
   adds one inverter and moves nothing, and the power recovery of release
   1.2 changes cells' threshold voltages alone, so the pictures stand for
   both.

Contents
~~~~~~~~

- RTL of ``bongora_rsd`` and its units in ``rtl/``, frozen at commit
  009ab70, with the simulation model of the register file in ``sim/``.
- Constraints for the modes ``full``, ``low`` and ``shift`` in
  ``constraints/``, with every exception and its reason
  (*Bongora-RSD specification*, Timing exceptions).
- The layout flow, floorplan to ECO, in ``flow/``, and the tool settings
  in ``tools/``. The flow rebuilds the layout of r11 from the committed
  files at four threads.
- Verification: the top-level testbench and its runs, the unit benches,
  the reference model with its tests, and the replay models in
  ``murphi/`` (*Verification plan*).
- Project checks of clock tree, duty cycle and pulse width, SLVT share,
  idle power, scan shift and exceptions (*Project checks*).
- Hand-off views, built by ``make handoff`` and not committed: GDS, LEF
  abstract, netlist, SPEF, nine SDC files (three modes at SS, TT and FF)
  and nine timing models (*Integration notes*, Hand-off views).
- Documents: specification, interface, design review, verification plan,
  project checks, integration notes, these notes, and the run records in
  ``runs/``.

Limits met
~~~~~~~~~~

All figures are from run r11 at commit b5dd972 (sign-off run and the
project checks inside ``make signoff``), except the bench figures, which
the same sign-off run measured on the RTL.

+------------------------------+------------------------------+------------------------------+
| limit                        | specification                | r11                          |
+==============================+==============================+==============================+
| clock, full rate             | 888.9 ps at SS, 5% OCV,      | setup +48.1 ps (SS), hold    |
|                              | 27 ps setup uncertainty      | +3.7 ps (FF)                 |
+------------------------------+------------------------------+------------------------------+
| clock, low rate and shift    | 1333.4 ps, 10 ns             | setup +115.0 and +159.5 ps   |
|                              |                              | (SS), hold +3.7 ps (FF)      |
+------------------------------+------------------------------+------------------------------+
| slew, capacitance, fanout    | Liberty and constraints      | no violation (sign-off       |
|                              |                              | electrical, 19 items)        |
+------------------------------+------------------------------+------------------------------+
| fast-path throughput         | at least 71.9 GB/s           | 71.99 GB/s (bench)           |
+------------------------------+------------------------------+------------------------------+
| fast-path latency            | at most 7 cycles             | 7 cycles (bench)             |
+------------------------------+------------------------------+------------------------------+
| clk_core phase at            | at least 444 ps              | 444 ps (bench)               |
| switch-over                  |                              |                              |
+------------------------------+------------------------------+------------------------------+
| clk_core skew                | at most 80 ps                | 27.4 ps (project check)      |
+------------------------------+------------------------------+------------------------------+
| clk_core insertion, mux      | at most 350 ps at SS         | 240.8 ps full, 245.2 ps low  |
| included                     |                              | (project check)              |
+------------------------------+------------------------------+------------------------------+
| idle standard-cell power     | at most 15% of full load     | 7.9% (1.450 of 18.294 mW)    |
+------------------------------+------------------------------+------------------------------+
| SLVT cells                   | at most 35%                  | 11.28% (5,519 of 48,939)     |
+------------------------------+------------------------------+------------------------------+
| IR drop                      | at most 3%                   | 1.75% (12.2 mV, sign-off ir, |
|                              |                              | ideal supplies on M9)        |
+------------------------------+------------------------------+------------------------------+
| outline                      | die area at most 19,210 um2  | 19,207 um2 (167.778 by       |
|                              |                              | 114.480 um)                  |
+------------------------------+------------------------------+------------------------------+
| cells                        | about 50,000 placed; ceiling | 48,939 placed                |
|                              | 100,000 in the locked limits |                              |
+------------------------------+------------------------------+------------------------------+
| design rules, LVS            | the kit's rules              | passed (sign-off drc, lvs)   |
+------------------------------+------------------------------+------------------------------+

Open items
~~~~~~~~~~

``signoff/pending`` is empty at release 1.0: sign-off judged every item
and passed it. The items that the sign-off command does not measure are
covered by the project checks above, each of which passed.

Weaknesses listed in the verification plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two mutants survive: the synchronizer of ``presetn`` into the core half
  of the APB bridge stuck at 1 (mutant 91), and the write clock of a
  codeword RAM inverted (mutant 14). Neither can be seen at the ports
  while the reset rules hold (*Verification plan*, Mutants).
- If pclk stops while ``presetn`` is asserted, a held CONTROL write is
  taken a second time when ``presetn`` ends. The integration notes require
  pclk to run during ``presetn``; the case is not in the bench.
- A double fault of mutant 91 and a ``held_write`` kept through the reset
  is caught only because no register in this map changes when read.
- The bench does not reach counter saturation at 32 bits, a clear and an
  event in the same cycle, test mode and scan shift through the ports,
  engine counts other than four, or source clocks that start or stop
  within 100 ns of the power-on reset ending (*Verification plan*, Not
  checked).

What was not run
~~~~~~~~~~~~~~~~

- Timing with the neighbours. The block is timed alone with its port
  budgets; no flat timing of the block inside the controller was run.
- Crosstalk. No noise or crosstalk analysis was run.
- Electromigration. The kit's technology LEF gives no current limits, so
  no current-density check was run.
- Layout of the RAMs. The kit's ``fakeregfile_128x64`` has no layout, so
  the eleven RAMs are empty cells in the GDS, and the design rule check
  finds no RAM geometry to check.
- Parasitics at corners. The kit has one set of extraction rules, and
  one extraction serves SS, TT and FF (*Integration notes*, Parasitics).
- Power recovery. No leakage recovery was run on the layout; the SLVT
  share is 11.3% against the limit of 35%.
- The flow's own LVS target, which fails as installed; sign-off's LVS
  passed.
- ATPG. The scan chains are checked by shifting random data through
  every chain on the placed netlist; no test patterns were generated and
  no fault coverage was measured.

Figures by release
------------------

Every release against its limits: 1.x against the locked limits of 1.x,
2.0, 2.1 and 3.0 against the grade's, which for 3.0 add a die area of at
most 19,210 um2. The clock rows are estimates, as the paths that set them
include RAM arcs of a typical-only view.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - target
     - limit (1.x)
     - release 1.2 (r17)
     - limit (2.0)
     - release 2.0 (r22)
     - release 2.1 (r25)
     - release 3.0 (r27)
   * - clock, full rate (estimates)
     - 888.9 ps at SS, 5% OCV, 27 ps uncertainty
     - setup +8.8 ps (SS), hold +3.7 ps (FF)
     - 833.3 ps, as 1.x otherwise
     - setup +10.1 ps (SS), hold +5.7 ps (FF)
     - setup +8.9 ps (SS), hold +5.8 ps (FF)
     - setup +10.1 ps (SS), hold +4.6 ps (FF)
   * - clock, low and shift (estimates)
     - 1333.4 ps and 10 ns
     - setup +8.8 and +97.0 ps (SS), hold +3.7 ps (FF)
     - the same
     - setup +12.1 and +18.6 ps (SS), hold +3.0 ps (FF, shift)
     - setup +12.0 and +18.5 ps (SS), hold +3.0 ps (FF, shift)
     - setup +10.4 and +125.3 ps (SS), hold +4.6 ps (FF, low), +6.5 ps (FF, shift)
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - no violation
     - the same
     - no violation
     - no violation
     - no violation
   * - standard-cell leakage, TT
     - (goal) at most 0.040 mW
     - 0.031 mW
     - (goal) at most 0.087 mW (1.1's)
     - 0.014 mW
     - 0.014 mW, spares included
     - 0.015 mW, spares included
   * - fast-path throughput
     - at least 71.9 GB/s
     - 71.99 GB/s
     - at least 76.7 GB/s
     - 76.83 GB/s
     - 76.83 GB/s
     - 76.83 GB/s
   * - release rate, one slow in 16
     - none
     - (72.3 GB/s at 1.2 GHz on the 1.x dispatch)
     - at least 76.6 GB/s
     - 76.83 GB/s
     - 76.83 GB/s
     - 76.83 GB/s
   * - fast-path latency
     - at most 7 cycles
     - 7
     - at most 7 cycles
     - 7
     - 7
     - 7
   * - clk_core phase at switch-over
     - at least 444 ps
     - 444 ps
     - at least 416 ps
     - 416 ps
     - 416 ps
     - 416 ps
   * - clk_core skew
     - at most 80 ps
     - 27.4 ps
     - the same
     - 17.4 ps
     - 17.4 ps
     - 14.1 ps
   * - clk_core insertion, mux included
     - at most 350 ps at SS
     - 240.8 ps (full), 245.2 ps (low)
     - the same
     - 285.3 ps (full), 286.6 ps (low), LVT tree
     - 285.4 ps (full), 286.7 ps (low)
     - 268.2 ps (full), 269.7 ps (low)
   * - idle standard-cell power
     - at most 15% of full load
     - 7.7%
     - the same
     - 8.3% (1.637 against 19.824 mW)
     - 8.3% (1.637 against 19.827 mW)
     - 7.4% (1.572 against 21.277 mW)
   * - SLVT cells
     - at most 35%
     - 1.25%
     - the same
     - 0.04% (19 of 50,862, the clock mux and root gates)
     - 0.04% (19 of 51,372)
     - 0.04% (19 of 52,122)
   * - IR drop
     - at most 3%
     - 1.75% (3 mW a RAM)
     - at most 3% (3.2 mW a RAM)
     - 1.86%
     - 1.86%
     - 1.79%
   * - outline
     - die area at most 19,210 um2
     - 19,207 um2
     - the same
     - 19,207 um2, pins, RAMs and grid as 1.2
     - 19,207 um2, as 2.0
     - 19,207 um2, 114.480 by 167.778 um, long side south to north
   * - bridge reset order
     - APB reset first
     - margin 221.9 ps (SS), 105.0 ps (FF)
     - the same
     - passes
     - passes
     - margin 294.6 ps (SS), 153.6 ps (FF)
   * - cells
     - about 50,000 planned
     - 48,940 placed
     - the same
     - 50,862 placed
     - 51,372 placed, 510 of them spares
     - 52,122 placed, 540 of them spares
   * - spare cells
     - none
     - none
     - none
     - none
     - 510 RVT in 34 clusters, 66.4 um2; utilization 54.91%, 54.54% without them
     - 540 RVT in 36 clusters, 70.3 um2; utilization 54.41%, 54.03% without them

The release 3.0 column gives the sign-off figures and project checks of
r27, which r28 and r29 repeated (``runs/r27_portrait_rows.rst`` compares
each with 2.1 and gives its cause). ``runs/r26_portrait_column.rst``
records the plan's RAM column, which did not route. The release 2.1 column
gives ECO 2's sign-off figures from r25; the spare-cell configuration's
slacks differ by at most 0.1 ps (records ``runs/r23_spare_cells.rst``,
``runs/r24_eco2.rst`` and ``runs/r25_release_2_1.rst``). The release 2.0
column comes from r22, which repeated the figures of r20 and r21, and r25
repeated it again. Records of the grade are
``runs/r18_grade_1200_bring_up.rst`` (the 1.1 sources at 833.3 ps),
``runs/r19_grade_1200_first_layout.rst`` (first layout of its RTL, and
the two fixes it led to), ``runs/r20_release_2_0.rst``,
``runs/r21_release_2_0.rst`` and ``runs/r22_release_2_0_tag.rst``.
Release 1.2's column comes from run r17 at commit 011412a
(``runs/r17_release_1_2.rst``), whose three routed DEFs r20 to r22, r25,
r28 and r29 rebuilt byte for byte. ``runs/signoff.csv`` holds the
figures that the sign-off runs recorded for all ten configurations, and
every run is in ``runs/runs.rst``. Releases 1.3, 2.2 and 3.1 sign off
with the figures of 1.2, 2.1 and 3.0 (run r30, ``runs/r30_eco3.rst``).
