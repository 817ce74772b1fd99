r23: spare cells in the grade's routed layout
=============================================

r23 is the first run of the spare-cell stage (``flow/15_spare.tcl``) on
the recovered database of release 2.0 (``build/g1200/power/14_power1``,
DEF sha256 a55ca9a2...), in the working tree at the commits that became
bc223d6, followed by the project checks and a whole sign-off run of
``signoff/bongora_rsd_1200_spare.toml`` without ``--record``.

The first try stopped after legalization, setting the spares'
placement status to one that the database does not know. It had started
all 15 cells of a cluster at one point, and the legalizer moved 79 of them
over 12 rows (up to 15.1 um) to find free sites. The stage now starts the
cells of a cluster in three rows of five around its point and fixes them
with the status that the DEF writes as FIXED. The second try ran in
129 s::

    15_spare clusters: 34
    [WARNING DPL-9537] On the routed layout 67 cell(s) moved over 12 rows, spare_c29_ao22 by 12.9 um, since no place was free nearer.
    15_spare spare cells: 510 in 34 clusters, 66.43 um2
    15_spare new nets: 68
    15_spare router violations: 0

31 of the 34 clusters lie within 8.3 um of their points; clusters 25, 27
and 29, whose points sit in the upper quarter of the squares below the
RAM row, spread over 12.7 to 14.7 um (``reports/15_spare.clusters.tsv``).
Of the 54,748 nets of 2.0, 112 were routed again around the spares'
pins, and 68 tie nets are new (sign-off counts 179 nets rerouted).

Sign-off, from the log::

    PASS  frozen       7 of 7 items passed, 282 s
            note: clock_tree: frozen.except allows 102 changes
    PASS  slack        72 of 72 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 874 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bongora_rsd_1200_spare: run once with --record, and commit it
    SIGNOFF FAIL bongora_rsd_1200_spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check fails only because the configuration is new; a run with
``--record`` writes its row. The frozen check's exception covers the 102
spare flops, which it counts as new sinks of the clock tree (design
review SE3). Goals: 510 cells added, none removed, moved or resized.

+----------------------------------+-----------------+-----------------+
| figure (sign-off)                | release 2.0     | r23             |
+==================================+=================+=================+
| setup, SS, full                  | +10.1 ps        | +8.9 ps         |
+----------------------------------+-----------------+-----------------+
| hold, FF, shift                  | +3.0 ps         | +3.0 ps         |
+----------------------------------+-----------------+-----------------+
| standard-cell leakage, TT        | 0.01440 mW      | 0.01447 mW      |
+----------------------------------+-----------------+-----------------+
| static drop                      | 1.86%           | 1.86%           |
+----------------------------------+-----------------+-----------------+
| cell area, RAMs aside            | 6,837 um2       | 6,903.7 um2     |
+----------------------------------+-----------------+-----------------+

The spares cost 1.2 ps of setup at SS in full mode. The worst path is now
``g_engine[3].u_engine.delta[7][3]`` to ``slot_value[2][0]``. None of its
nets was routed again, but sign-off's extraction gives two of them more
capacitance than in 2.0 (0.602 to 0.642 fF and 1.680 to 1.741 fF), from
tie nets of a cluster routed beside them. The margin stays positive, so
the stage is kept as it is.

Project checks on the spare-cell database, every one passed::

    PASS clock tree: full SS skew 17.4 ps, insertion 285.4 ps; low SS skew 17.4 ps, insertion 286.7 ps (limits 80.0 and 350.0 ps)
    PASS SLVT share: 19 of 51372 cells, 0.04% (limit 35%)
    PASS idle power: idle 1.637 mW, full load 19.827 mW, ratio 8.3% (limit 15%)
    PASS scan shift: 16 chains of 311 to 312 flops, each gave 64 random bits out after exactly its length
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order
    ok    utilization 54.91% (target 53%, within 2.0 points)
    note  510 spare cells, 66.43 um2: utilization 54.54% without them
    floorplan comparison: PASS
    PASS grade period: 833.3 ps in the design file, 12 bench runs and 3 written constraint sets

The duty-cycle check first failed on this database (``0 clocks reach
spare_c00_dff/CLK, expected one``), since it asked every register clock
pin for its clock. It now leaves out register clock pins driven by a tie
cell and says how many (102); it still fails on any other register
without a clock, and its figures are those of 2.0.
