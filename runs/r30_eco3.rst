r30: ECO 3 on releases 1.2, 2.1 and 3.0
========================================

After a power-on with clk_hbm stopped, CLOCK_SELECT is 0 and clk_core
stays stopped until software selects clk_soc, so the core domain stays in
reset. A core-domain APB access made then hung: ``apb_pready`` stayed low
until ``presetn``, and CLOCK_STATUS read 0x4. The pclk half of the bridge
took its view of the core reset from ``rst_n`` through
``u_core_reset_in_pclk``, treated the core as out of reset once
``rst_n`` rose, sent the request and waited for an acknowledge that a
core half without a clock never gives. Releases 1.0 to 3.0 all have that
connection.

Fix
---

``u_core_reset_in_pclk`` samples ``core_rst_n``, the output of the core
reset synchronizer, which releases only on clk_core edges
(``eco/eco3_rtl.patch``, one line, applied to copies of ECO 1's and ECO
2's sources). With clk_core running it falls with ``rst_n`` at once, so
the pclk half enters reset on the same pclk edges as before. The link
from ``u_core_reset.stage2`` into the synchronizer's first stage is a
clk_core to pclk crossing, bounded like the others
(``constraints/eco3/bongora_rsd_core_reset.sdc``); in shift both ends are
on scan_clk and it is timed, hold +123 to +158 ps. ``rst_n`` no longer
reaches the D pin, so its bound covers 10 endpoints in place of 11. The
sign-off configurations name the link as a synchronizer crossing.

The layout stage ``flow/17_eco3.tcl`` finds the synchronizer's first stage,
walks the core reset tree from ``u_core_reset.stage2``'s QN through
buffers and inverters, and moves the D pin onto the nearest net in true
polarity. It was run on the routed databases of 1.2, 2.1 and 3.0::

    1.3  core reset nets in true polarity: 24, nearest net3725 at 1.84 um
         u_core_reset_in_pclk.stage1$_DFF_PN0_/D: net5731 -> net3725
    2.2  core reset nets in true polarity: 25, nearest net3962 at 8.40 um
         u_core_reset_in_pclk.stage1$_DFF_PN0_/D: net5573 -> net3962
    3.1  core reset nets in true polarity: 29, nearest net6514 at 10.91 um
         u_core_reset_in_pclk.stage1$_DFF_PN0_/D: port_net7370 -> net6514

Two nets were routed again in each, with no router violation. The link's
setup slack in full mode at SS, with the router's extraction, is 536.2,
484.7 and 580.9 ps against the 888.9 or 833.3 ps bound. Every other
figure of the stage's own timing equals that of its base layout.

The switch-over run of ECO 3's bench patches fails on 1.2 and 3.0
(``make eco3-1x-bench-release-1-2``, ``make eco3-bench-release-3-0``)::

    ERROR 536.700 ns switchover: CLOCK_STATUS with clk_hbm stopped (008) reads 00000004, expected 0000000c
    ERROR 570.700 ns switchover: APB access to 104 never completes
    ERROR 576.700 ns switchover: STATUS read with clk_core stopped at 104: no apb_pready in 3 pclk cycles

and every run of both lines passes with ECO 3. The synthesis of both
patched copies is proved equal to their RTL.

The first sign-off of 1.3 in the working tree passed sign-off (29 passed)
but failed the project's exceptions check, which looked up the files that
a mode file sources only in the folder above it and so could not place
the exceptions of ``constraints/eco1`` and ``constraints/eco3``. The check
now follows every sourced file (commit a218bc5) and fails when one is
missing, which was seen on a copy of ECO 3's set without its release's
files. The first runs of 2.2 and 3.1 and a first clean checkout of all ten
configurations were stopped by a restart of the session's shell while the
machine was loaded to about 40, and were started again as r30.

Run
---

r30 is ``make eco3-signoff SIGNOFF_ARGS=--record`` and then ``make
handoff`` in a clean checkout of commit 329e56a beside the locked limits,
at four threads. ``make eco3-signoff`` ran from 00:55 to 02:42, with the
grade's and the derivative's layouts built beside it in the same checkout
to save time (``make eco2-layout``, ``make portrait-layout``; its own calls
found them built) and CI on fresh clones beside it.

Rebuilt DEFs, byte for byte those of r29, and the three new ones, which the
working tree's runs gave byte for byte too::

    4bb3a867  build/backend/11_eco.def
    e745af46  build/eco1/backend/13_eco1.def
    6239b27f  build/power1/backend/14_power1.def
    a55ca9a2  build/g1200/power/14_power1.def
    53dcdcce  build/spare/backend/15_spare.def
    aed20b89  build/eco2/backend/16_eco2.def
    df0327d0  build/portrait/power/14_power1.def
    04a6c3ff  build/eco3/release_1_3/17_eco3.def
    6139685b  build/eco3/release_2_2/17_eco3.def
    d9000419  build/eco3/release_3_1/17_eco3.def

Sign-off::

    SIGNOFF PASS bongora_rsd_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_portrait_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had no row to compare with (``--record`` wrote the
configurations' first rows into ``runs/signoff.csv``). The frozen check of
each: 0 changes to base layers, pins, pin order and outline; 0 cells
added, removed, moved or resized; 2 nets routed again.

+-------------------------------+-------------+-------------+-------------+
| figure                        | 1.3         | 2.2         | 3.1         |
+===============================+=============+=============+=============+
| setup, SS, full / low / shift | +8.8 / +8.8 | +8.8 /      | +10.1 /     |
| (ps, estimates)               | / +97.0     | +12.0 /     | +10.4 /     |
|                               |             | +18.5       | +125.3      |
+-------------------------------+-------------+-------------+-------------+
| hold, FF, full / shift (ps,   | +3.7 / +3.7 | +5.8 / +3.0 | +4.6 / +6.5 |
| estimates)                    |             |             |             |
+-------------------------------+-------------+-------------+-------------+
| standard-cell leakage, TT     | 0.031 mW    | 0.014 mW    | 0.015 mW    |
+-------------------------------+-------------+-------------+-------------+
| IR drop                       | 1.75%       | 1.86%       | 1.79%       |
+-------------------------------+-------------+-------------+-------------+
| placed cells                  | 48,940      | 51,372      | 52,122      |
+-------------------------------+-------------+-------------+-------------+
| mutants, all / control        | 29 of 30 /  | 28 of 30 /  | 28 of 30 /  |
|                               | 20 of 20    | 19 of 20    | 19 of 20    |
+-------------------------------+-------------+-------------+-------------+
| survivors                     | 14          | 6, 13, 100  | 6, 13, 100  |
+-------------------------------+-------------+-------------+-------------+
| coverage, lines / branches    | 99.32% /    | 99.34% /    | 99.34% /    |
|                               | 98.42%      | 98.11%      | 98.11%      |
+-------------------------------+-------------+-------------+-------------+

Each figure equals that of the base release in r29. The project checks
passed for each (clock tree, duty cycle and pulse width, SLVT, idle power,
scan shift through every chain, exceptions with 30 exceptions, bridge
reset order, floorplan, and for 2.2 and 3.1 the period check, whose
refusal of the 1.0 set prints its expected FAIL lines).

RAM paths
---------

``make ram-slack-signoff`` with each release's sign-off parasitics gives
the worst slack into and out of the RAMs (*Integration notes*, ECO 3). In
full mode at SS::

    release   into RAMs   out of RAMs   design (project's timer)   sign-off
    1.3          10.9        10.4            10.0                    8.8
    2.2           9.4        10.2             8.8                    8.8
    3.1          11.1        10.2            10.0                   10.1

Hold at FF into the codeword RAMs' write data is 3.7, 5.8 and 7.0 ps, the
worst hold of the design in 1.3 and 2.2. The script was seen to refuse a
copy of 3.0's layout with its RAM pins off their nets, a SPEF of another
design and a copy with the tag RAM alone disconnected.

Hand-off
--------

``make handoff`` built the views of the three releases into
``build/eco3/release_*/handoff`` and their checks passed::

    PASS handoff views in build/eco3/release_1_3/handoff
    PASS handoff views in build/eco3/release_2_2/handoff
    PASS handoff views in build/eco3/release_3_1/handoff

Worst slack of the views in the timer that writes them against sign-off's
(*Integration notes*, ECO 3, gives all three). The notes of the check are
those of the base releases: setup at TT and FF up to 10.7 ps worse on the
views, the scan inputs' hold in shift mode up to 1.3 ps better (2.2) and
the APB inputs' hold 2.0 ps better at SS (3.1), each within its
allowance. Release 3.1::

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

Not run
-------

``make signoff`` over all ten configurations was not run at this commit.
The seven older configurations are unchanged in every input but the
exceptions check, which passed on 1.2 with 28 exceptions in the working
tree. Neighbour timing, crosstalk and ATPG are not run, as before.
