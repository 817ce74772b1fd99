r09: delay cells at the read inputs, narrower crossing bounds
=============================================================

r08 left 800 hold buffers behind the read inputs at the clock tree stage.
The read inputs may change 20 ps before the mean register arrival, and the
derates part early and late clock arrivals by a tenth of the insertion
delay, so a port buffer and one gate fall short by 20 to 40 ps at FF. The
port buffer of each read input (``rd_*`` and ``sch_reread_ready``) is now
HB2xp67, a delay cell, in place of BUFx2. HB3xp67 was tried as well (231
buffers at stages 7 and 8, but full-mode setup at 13.7 ps against 37.9 ps)
and left out. The crossing bounds now name the synchronizer and bridge
registers, and the outline is fixed in the settings at that of r04.

+-------------------------------------------+-----------+-----------+
| figure                                    | r06       | r09       |
+===========================================+===========+===========+
| hold buffers, tree / global route / ECO   | 1,283 /   | 315 / 24  |
|                                           | 996 / 0   | / 21      |
+-------------------------------------------+-----------+-----------+
| placed cells                              | 50,696    | 48,946    |
+-------------------------------------------+-----------+-----------+
| cell area, sign-off (um2)                 | 6,616     | 6,502     |
+-------------------------------------------+-----------+-----------+
| standard-cell leakage, idle, TT (mW)      | 0.050     | 0.100     |
+-------------------------------------------+-----------+-----------+
| idle power against full load              | 7.5%      | 7.9%      |
+-------------------------------------------+-----------+-----------+
| SLVT share                                | 5.3%      | 11.3%     |
+-------------------------------------------+-----------+-----------+
| clk_core insertion / skew at SS (ps)      | 325.7 /   | 241.0 /   |
|                                           | 28.0      | 27.6      |
+-------------------------------------------+-----------+-----------+
| sign-off setup, worst (ps)                | 24.4      | 47.7      |
+-------------------------------------------+-----------+-----------+
| sign-off hold, worst (ps)                 | 7.1       | 3.8       |
+-------------------------------------------+-----------+-----------+
| excepted endpoints                        | 4,956     | 4,692     |
+-------------------------------------------+-----------+-----------+

Hold buffers fell from 2,279 to 360. Leakage doubled, since repair at
global routing moved more cells and clock buffers to SLVT; that also took
the insertion delay down. The cause of the tree builder's choice of LVT
and SLVT clock buffers in this run was not traced, and no power recovery
was run.

Sign-off. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 85e29bd rebuilt every stage (routed DEF byte for byte that of the
working build) and passed every project check, but the sign-off run ended
SIGNOFF FAIL with 25 checks passed and two failed::

    FAIL  electrical   16 of 19 items passed
        fail slew/full/SS: 12 pins over; worst u_clock_mux.u_core_test_mux/A2 0.4093 ns (at most 0.32)
    FAIL  exceptions   2 of 3 items passed
        fail paths: 4 of 25 exceptions match no path in any mode (the scan-link bounds)
    SIGNOFF FAIL bongora_rsd (not signed off): 25 passed; failed: electrical, exceptions

Both are listed in ``signoff/pending`` and not yet repaired. The record
was not written, so ``runs/signoff.csv`` still holds r06. ``make handoff``
built every view from this layout; its check failed on two figures, where
the stand-alone SDC and the committed one differ by 1.4 ps of setup at FF
in full and low mode, over its 1 ps tolerance.

The five worst setup paths at SS in full mode are in the riBM update of
the engines (``slot_odd`` to ``inverse``, about 20 levels of logic); in
low mode they are the bridge's held address into the counters' read data,
bounded at 888.9 ps; in shift mode the clock gate enable of the mux. The
worst hold paths at FF are scan links (QN to SI). A faster speed grade
would meet the engines' inverse path first. The table is written by
``scripts/worst_paths.py`` from the sign-off run's path reports.
