r25: release 2.1, six sign-offs and three hand-offs from one clean checkout
===========================================================================

r25 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
ab10270 beside the locked limits, at four threads, on the current machine
(``tools/versions.txt``, printed first), then ``make handoff`` in the same
checkout. ``make signoff`` took 140 minutes (23:17 to 01:38), with a CI
run on a fresh clone beside it for its first 21 minutes. A first start at
c6ff602 was stopped after release 1.0 had signed off, to take the stage
scripts' comment changes of ab10270 into the run; those changes left both
new DEFs byte for byte as before (checked in the working tree).

Routed DEFs, byte for byte those of r22 (and, for 1.x, of r14 to r17) and,
for the two new stages, those of r23 and r24::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def
    a55ca9a2f3b5bd2277e5f25be18592c1f33ce62b8f8d1efa71e2aaea87c8626f  build/g1200/power/14_power1.def
    53dcdcce8c41529a6a3e9137fe849629108cbec8cea2b54afa8565e4a2e3c2ca  build/spare/backend/15_spare.def
    aed20b893e064fb08095087fdcd03d500c30d98251c453dc3e5e57d17bdccfb9  build/eco2/backend/16_eco2.def

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

+----------------------------+---------+--------+----------+------------+-------+------------------------+
| configuration              | setup   | hold   | leakage  | mutants    | drop  | frozen figures         |
|                            | SS (ps) | (ps)   | TT (mW)  | all/control|       |                        |
|                            |         |        |          | (%)        |       |                        |
+============================+=========+========+==========+============+=======+========================+
| ``bongora_rsd``            | +48.1   | +3.7   |          | 96.7/95.0  | 1.75% |                        |
+----------------------------+---------+--------+----------+------------+-------+------------------------+
| ``bongora_rsd_eco1``       | +48.1   | +3.7   |          | 96.7/100   | 1.75% | 1 cell added, 3 nets   |
|                            |         |        |          |            |       | rerouted               |
+----------------------------+---------+--------+----------+------------+-------+------------------------+
| ``bongora_rsd_power1``     | +8.8    | +3.7   | 0.0312   | 96.7/100   | 1.75% | none added, none       |
|                            |         |        |          |            |       | rerouted               |
+----------------------------+---------+--------+----------+------------+-------+------------------------+
| ``bongora_rsd_1200``       | +10.1   | +3.0   | 0.0144   | 93.3/100   | 1.86% |                        |
+----------------------------+---------+--------+----------+------------+-------+------------------------+
| ``bongora_rsd_1200_spare`` | +8.9    | +3.0   | 0.0145   | 93.3/100   | 1.86% | 510 added, none moved, |
|                            |         |        |          |            |       | 179 nets rerouted      |
+----------------------------+---------+--------+----------+------------+-------+------------------------+
| ``bongora_rsd_1200_eco2``  | +8.9    | +3.0   | 0.0145   | 93.3/95.0  | 1.86% | none added, moved or   |
|                            |         |        |          |            |       | resized, 13 nets       |
|                            |         |        |          |            |       | rerouted               |
+----------------------------+---------+--------+----------+------------+-------+------------------------+

Every figure of the first four reports is r22's. The surviving mutants
are 14 (1.x), 6 and 13 (the grade, its spare-cell layout and ECO 2) and
100 (ECO 2), as in the verification plan. ``runs/signoff.csv`` gained the
rows of the two new configurations; the rows of the other four did not
change.

Project checks, every one passed for each configuration. Those of ECO 2
(the spare-cell configuration's are the same)::

    PASS clock tree: full SS skew 17.4 ps, insertion 285.4 ps; low SS skew 17.4 ps, insertion 286.7 ps (limits 80.0 and 350.0 ps)
    PASS minimum pulse width: worst slack 309.4 ps at full SS g_engine[0].u_engine.slot_value[2][3]$_SDFFE_PP0P_/CLK, timer
    PASS SLVT share: 19 of 51372 cells, 0.04% (limit 35%)
    PASS idle power: idle 1.637 mW, full load 19.827 mW, ratio 8.3% (limit 15%)
    PASS scan shift: 16 chains of 311 to 312 flops, each gave 64 random bits out after exactly its length
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order
    ok    utilization 54.91% (target 53%, within 2.0 points)
    note  510 spare cells, 66.43 um2: utilization 54.54% without them
    floorplan: 65 passed, 0 failed
    floorplan comparison: PASS
    PASS grade period: 833.3 ps in the design file, 12 bench runs and 3 written constraint sets
    eco2 xcheck: pass
    16_eco2_rcx full slow setup: worst 8.8 ps, total 0.0 ps
    16_eco2_rcx shift fast hold: worst 5.8 ps, total 0.0 ps
    equivalence, ECO 2's synthesis: EQUIVALENT

The duty-cycle report gives 2.0's figures for both new configurations
(shortest phase at ``clk_core_out`` 404.0 ps at SS, 12.0 ps under half the
period, reported and not judged).

``make handoff`` in the same checkout took 12 minutes; every stage found
its inputs as built, and the three view checks passed::

    PASS handoff views in build/handoff
    PASS handoff views in build/g1200/handoff
    NOTE handoff: shift TT hold reads 1.2 ps better on the hand-off views than in sign-off (allowed 2.0 ps: reference register of the scan inputs)
    NOTE handoff: shift FF hold reads 0.5 ps better on the hand-off views than in sign-off (allowed 1.0 ps: reference register of the scan inputs)
    PASS handoff views in build/eco2/handoff

ECO 2's views against sign-off, in ps (setup and hold)::

    mode   corner    setup  sign-off      hold  sign-off
    full   SS          8.6       8.9      30.4      30.3
    full   FF        178.8     186.7       5.8       5.8
    low    SS         11.7      12.0      30.4      30.3
    shift  SS         18.5      18.5      28.7      27.4
    shift  TT        177.1     177.1      13.4      12.3
    shift  FF        262.2     262.2       3.5       3.0

CI on a fresh clone of 1b501d4 (this record's commit) with an empty HOME
and nothing else running passed 32 of 32 steps in 1,146 s; the run beside
r25's start, at 94ecbbc, took 1,266 s. Not run: timing with the
neighbours, crosstalk and ATPG.
