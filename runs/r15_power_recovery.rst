r15: power recovery on the routed database of ECO 1, in the working tree
========================================================================

r15 is the development of the recovery stage (``flow/14_power1.tcl``) in
the working tree at four threads, on the ECO 1 database that r14 rebuilt
(DEF ``e745af46...``), with the analysis before and after it and a whole
sign-off run of ``signoff/bongora_rsd_power1.toml``. The release run is
r16.

Analysis of release 1.1
-----------------------

Power by group, from the project's idle-power analysis (``make
power1-power``: the bench's workload run on the routed netlist, full mode,
the router's extraction), in mW. The full-load window is 910 to 2,916 ns
of the workload run, the idle window 3,208 to 4,208 ns::

    corner  group          full load  leakage      idle  leakage
    TT      Clock              2.886   0.0087     1.001   0.0117
    TT      Sequential         5.863   0.0123     0.369   0.0125
    TT      Combinational      9.545   0.0673     0.080   0.0760
    TT      Macro (RAMs)      69.969   1.4179    67.995   1.4179
    TT      cells             18.294              1.450            idle/full 7.9%
    SS      Clock              2.461   0.0560     0.930   0.0792
    SS      Sequential         4.717   0.0752     0.360   0.0765
    SS      Combinational      8.157   0.4602     0.528   0.5243
    SS      Macro (RAMs)      69.960   1.4179    67.995   1.4179
    SS      cells             15.335              1.818            idle/full 11.9%

Standard-cell leakage by threshold voltage, full-load window (the clock
network is every cell that a clock port reaches before a register)::

    corner  class            cells    mW          sign-off's table, TT (r14)
    TT      RVT data         36,919   0.0042      RVT   36,922  0.0042
    TT      LVT data          6,465   0.0061      LVT    6,499  0.0062
    TT      SLVT data         5,315   0.0691      SLVT   5,519  0.0767
    TT      LVT clock            34   0.0001
    TT      SLVT clock          204   0.0087
    TT      total                     0.0883      total         0.0871
    SS      RVT / LVT / SLVT data     0.0570 / 0.0589 / 0.4188
    SS      LVT / SLVT clock          0.0010 / 0.0556
    SS      total                     0.5913

Sign-off's figure (``leakage_power_mw`` 1.505 mW, workload run, TT) holds
the RAMs' 1.418 mW; its per-instance table gives 0.087 mW for the
standard cells. By unit at TT, the top level (tree, port, repair and hold
buffers) leaks 0.023 mW, the four engines 0.011 to 0.015 mW each, the
locator and counters 0.004 mW each; SLVT is most of every unit's figure
(``build/power1/analysis/13_eco1.power.txt``).

Where the LVT and SLVT cells came from (``make power1-analysis``,
``scripts/vt_origins.py`` over each stage's database)::

    stage           RVT [clock]    LVT [clock]   SLVT [clock]  SLVT share
    1_floorplan     35617 [ 14]    8545 [  0]       0 [  0]    0.00%   (the netlist)
    4_global_place  35194 [ 14]    8787 [  0]    3616 [  0]    7.60%
    6_detail_place  35176 [ 14]    8750 [  0]    3617 [  0]    7.61%
    7_clock_tree    37536 [  3]    8164 [ 34]    3201 [204]    6.55%
    8_global_route  36908 [  3]    6499 [ 34]    5519 [204]   11.28%
    11_eco, 13_eco1 unchanged but for ECO 1's inverter

    13_eco1 SLVT data cells by the stage that gave them SLVT:
      4_global_place  1,392 from LVT, 104 from RVT, 235 added
      7_clock_tree      562 from LVT, 242 from RVT, 187 added
      8_global_route  2,201 from LVT, 391 from RVT
    13_eco1 SLVT clock cells: 190 added by the tree builder, 14 changed
      by the flow (mux, root gates, clock port buffers)

Synthesis uses LVT and RVT alone. The first SLVT cells come from the
timing-driven global placement, whose repair ran against an estimate that
missed full-rate timing by 5 ps; repair after the tree and at global
route added the rest, the latter mostly by taking LVT cells to SLVT.
The routed design then had 47.8 ps of setup slack at SS in full mode, and
no SLVT cell sat on less than 40 ps:

    full mode at SS, worst setup slack through each cell (ps)
    band     SLVT data   nW    LVT data   nW
    40-80        448    6,738      240     290
    80-160     3,739   51,610    3,663   4,512
    >= 160     1,128   14,653    2,562   2,175

In low and shift mode every such cell but 45 sits on more than 160 ps.
So the stages' repairs bought slack that the routed layout does not need,
because they judged estimated parasitics and, before the tree, ideal
clocks.

The tree builder's choice: ``clock_tree_synthesis`` got no buffer list, so
it picks its cells from every library that the session has read, all
three threshold voltages, and it took the fastest: 190 SLVT and 34 LVT
buffers. The flow itself puts the mux, the root gates and the clock port
buffers on SLVT, as the specification's clock tree budget asks. The tree
measures 240.8 ps of insertion against the 350 ps limit, so LVT tree
buffers would probably fit; that is a note for the next full layout (see
the release notes), since the 1.0 flow stays frozen here.

First attempt: registers changed too (failed)
---------------------------------------------

The first version of the stage took registers as candidates as well
(11,780 cells). Pass 1 took 10,414 steps and refused 1,366 (935 s), pass
2 took 590 and refused 888. The stage's final check then stopped it::

    Error: 14_power1.tcl, 275 14_power1: full_slow setup 9.0 ps, under the guard of 10.0 ps; low_fast hold 3.6 ps, from 3.6 ps

With the steps of that attempt applied in a session of their own, the
worst full-mode path ran from ``g_engine[0].u_engine.step[1]`` (an SDFHx1
taken to LVT) to ``inverse[3]`` at 8.97 ps, and the worst low-mode hold
path ran from input ``rd_data[539]``, whose input delay counts from the
clock pin of ``u_syndrome.s1_parity[5]``. A register's clock pin loads the
clock tree, and its capacitance differs by about 3% from one threshold
voltage to the next (SDFHx1 at SS: 0.448, 0.462 and 0.476 fF), so a
change moves the arrival at every register on that leaf and the reference
pin of every port budget counted from one of them. The step's own check
could not follow that. Registers and clock gates were taken out of the
candidates (557 cells), and a final pass was added that finds the worst
path of every scene and undoes changes on any path left under a guard.

Second attempt (the stage as committed)
---------------------------------------

From ``build/power1/backend/logs/14_power1.log`` (851 s in all)::

    14_power1 candidates: 11223; left out: 238 on the clock network, 557 registers, 0 held by the flow, 0 without alike twins
    14_power1 pass 1: 11223 steps, 10289 taken, 934 refused, 471 s
    14_power1 pass 2: 4915 steps, 2100 taken, 2815 refused, 305 s
    14_power1 changes undone after the passes: 15
    14_power1 cells changed: 10274 (SL -> R 2093, L -> R 5369, SL -> L 2812)
    14_power1 full slow setup: worst 10.0 ps      low slow setup: worst 10.3 ps      shift slow setup: worst 97.0 ps
    14_power1 full fast hold: worst 3.7 ps        low fast hold: worst 3.7 ps        shift fast hold: worst 3.7 ps
    14_power1 cells by threshold voltage: 44384 RVT, 3942 LVT, 614 SLVT (1.3%)
    14_power1 router violations: 0

The 15 changes undone (``reports/14_power1.undone.tsv``) sat on full-mode
paths at 8.9 to 10.0 ps that the per-step reading had left above the
guard: the stage reads each step on the pins that it can touch, in a timer
that updates incrementally, and the final pass is what holds the guard.

The finish stage then times the layout once more with the router's own
extraction, as every stage of the flow does, and reads full mode at
-12.4 ps and low mode at -7.3 ps. That extraction reads about 8% more
capacitance than sign-off's from the same rules (run r13); on ECO 1 it
read full mode 9.6 ps under the sign-off-like extraction (38.2 against
47.8 ps), on the recovered layout 22.4 ps under, since the paths near the
guard now run through slower cells that feel load more. Sign-off extracts
with OpenRCX as the stage does.

Sign-off of the working tree
----------------------------

``signoff run signoff/bongora_rsd_power1.toml``::

    PASS  frozen       24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  rtl, equiv, gatesim, bench, mutants, drc, lvs, power, ir, ... (29 passed)
    figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=10274 nets_rerouted=0
             setup_slack_full_SS_ns=0.008771 setup_slack_low_SS_ns=0.008771 setup_slack_shift_SS_ns=0.096964
             hold_slack_ns=0.003741 power_mw=108.23 leakage_power_mw=1.449 stdcell_leakage_mw=0.031167
    SIGNOFF FAIL bongora_rsd_power1 (not signed off): 29 passed; failed: record

``record`` failed only because ``runs/signoff.csv`` held no figures of
this configuration yet; the release run records them. Sign-off read setup
1.2 ps (full) and 1.5 ps (low) below the stage's timer, inside the guard:
the router's timer loads each pin with the low end of its Liberty
capacitance range on late paths too, where sign-off takes the nominal
value (on the pclk net of release 1.1's worst low-mode path, 2.12 against
2.62 fF at the port, which gave the launching clock pin 21.2 against
28.1 ps of slew and 2.6 ps of setup).

After the recovery (``make power1-power``, same windows)::

    corner  group          full load  leakage      idle  leakage
    TT      Clock              2.886   0.0087     1.001   0.0117
    TT      Sequential         5.858   0.0123     0.369   0.0125
    TT      Combinational      9.327   0.0094     0.015   0.0106
    TT      cells             18.071              1.385            idle/full 7.7%
    SS      Combinational      7.512   0.1029     0.122   0.1183
    SS      cells             14.687              1.412            idle/full 9.6%
    standard-cell leakage, full-load window: TT 0.0883 -> 0.0304 mW, SS 0.5913 -> 0.2340 mW
    sign-off's table, TT: 0.0871 -> 0.0312 mW (SLVT 0.0767 -> 0.0211, of which the tree 0.0087)

Project checks on the recovered database (``make power1-checks``): clock
tree skew 27.4 ps and insertion 240.8 and 245.2 ps, pulse width 339.1 ps,
duty cycle as in release 1.1, SLVT 614 of 48,940 cells (1.25%), idle power
1.385 against 18.071 mW (7.7%), 16 scan chains, 28 exceptions, bridge reset
order margin 221.9 ps SS and 105.0 ps FF, floorplan 65 of 65: all passed.

The setup slack that the LVT and SLVT cells now sit on, full mode at SS
(``build/power1/analysis/14_power1.slack.txt``)::

    band     SLVT data   nW    LVT data   nW
    10-20        287    7,076    3,074   3,951
    20-40         87    2,693      708     918
    40-80         30      869       63     146
    >= 80          6      198       63     172

Downsizing buffers (the issue's second step) was not taken. The 2,511
buffers and delay cells off the clock network draw 1.920 mW at full load
at TT, of which 0.302 mW is their own internal power and the rest the
switching of the nets that they drive, which a smaller buffer still
drives. Even all of their internal power is 1.7% of the 18.07 mW of the
standard cells, under the 3% that would justify moving cells and routing
nets again; 1,590 of them are already the smallest sizes (HB1xp67,
HB2xp67, BUFx2).
