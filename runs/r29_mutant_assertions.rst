r29: bound assertions for the surviving mutants, seven sign-offs from one clean checkout
========================================================================================

Mutants 6 and 13 of the grade's draw had survived since release 2.0 with
reasoning only, and mutant 100 of ECO 2 was caught in the project's RTL
runs but shown by hand. Commit bc33e8e binds two assertions into the
grade's RTL runs from the bench side (the dispatch walker's stop rule, and
each RAM macro's write clock in phase with its wrapper's clock), and adds
``make g1200-mutants`` and ``make eco2-mutants``, which apply each mutant
from ``tests/cases/`` to a copy of the sources and fail unless a run fails
on the mutant's assertion. Commit f24196f makes the hand-off check print
paths relative to the checkout. Neither touches a layout input.

Mutant runs
-----------

On the working tree at bc33e8e, thirteen runs each::

    g1200_mutant_6: 2 of 13 runs fail on the assertion      (errors, slow_burst)
    g1200_mutant_13: 13 of 13 runs fail on the assertion
    eco2_mutant_6: 2 of 13 runs fail on the assertion       (errors, slow_burst)
    eco2_mutant_13: 13 of 13 runs fail on the assertion
    eco2_mutant_100: 13 of 13 runs fail on the assertion

    ERROR 6636.611 ns slow_burst: dispatch walker stopped at a classified entry that is fast or while the slow queue had room
    ERROR 221.678 ns low: bongora_rsd_tb.dut.u_replay_buffer.g_codeword[3].u_ram.u_ram_clock_check.write_clock_in_phase: the RAM's write clock is not in phase with its wrapper's clock

With the three check files left out of each mutated copy's file list, all
65 runs passed, so the assertions alone catch the mutants. On the
unchanged sources all thirteen runs of ``make g1200-bench`` and ``make
eco2-bench`` pass, and so do both four-state checks. The target itself
was seen to fail twice: with mutant 6 and the message of mutant 13 (0 of
3 runs on the assertion), and with a patch file holding no change.

The first mutant 100 patch forced the whole reset branch, so the response
error stayed set as well, and all thirteen runs failed on ordinary
checks (``read of 210 fails with pslverr``) even without the assertion.
Sign-off's mutant forces the branch only in the logic of the acknowledge,
so the committed patch assigns the synchronized toggle to the acknowledge
after the branch and leaves the response error alone. With it the runs
without the assertion pass, as sign-off's draw does.

Sign-off
--------

r29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
f24196f beside the locked limits, at four threads, then ``make handoff``
in the same checkout. ``make signoff`` ran from 11:49 to 15:11 (201
minutes), with CI on a fresh clone of f24196f beside it for its first 20
minutes.

Routed DEFs, byte for byte those of r28::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def
    a55ca9a2f3b5bd2277e5f25be18592c1f33ce62b8f8d1efa71e2aaea87c8626f  build/g1200/power/14_power1.def
    53dcdcce8c41529a6a3e9137fe849629108cbec8cea2b54afa8565e4a2e3c2ca  build/spare/backend/15_spare.def
    aed20b893e064fb08095087fdcd03d500c30d98251c453dc3e5e57d17bdccfb9  build/eco2/backend/16_eco2.def
    df0327d0992482704826d41f76f9d96ba3571e94471fa921c0d28ae3bf2616e4  build/portrait/power/14_power1.def

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is r28's, and the rows of ``runs/signoff.csv`` did not
change. The mutant draw of each grade configuration again leaves mutants
6 and 13 alive, and ECO 2's and the derivative's mutant 100 too: sign-off
simulates a flat netlist of the mutated RTL against the design file's
bench, which carries no bound assertion.

Every project check of the seven configurations passed with r28's
figures. For the derivative::

    PASS clock tree: full SS skew 14.1 ps, insertion 268.2 ps; low SS skew 14.1 ps, insertion 269.7 ps (limits 80.0 and 350.0 ps)
    PASS SLVT share: 19 of 52122 cells, 0.04% (limit 35%)
    PASS idle power: idle 1.572 mW, full load 21.277 mW, ratio 7.4% (limit 15%)
    PASS scan shift: 16 chains of 311 to 312 flops, each gave 64 random bits out after exactly its length
    ok    utilization 54.41% (target 54%, within 1.0 points)

The period check refused release 1.0's constraints in each of the four
grade configurations, as it must, which accounts for the 36 ``FAIL grade
period`` lines of the log. The log holds eight equivalence proofs, every
one equivalent.

``make handoff`` then built and checked the views of releases 1.2, 2.0,
2.1 and 3.0 in 14 minutes, all four checks passing, with the paths
relative to the checkout::

    PASS handoff views in build/handoff
    PASS handoff views in build/g1200/handoff
    PASS handoff views in build/eco2/handoff
    PASS handoff views in build/portrait/handoff

The notes that the check printed beside them are r28's.

CI on a fresh clone of f24196f with an empty HOME, with r29's ``make
signoff`` beside it: 39 of 39 steps passed in 1,198 s. The four new steps
took 90 s (``g1200-bench`` 26 s, ``g1200-mutants`` 25 s, ``eco2-bench``
14 s, ``eco2-mutants`` 25 s), and ``g1200-bench-long``, which
``g1200-bench`` replaces, had taken 6 s in r28's CI run.

After r29, on a fresh clone of dac4195 (f24196f with this record and the
documents) with nothing else running, CI passed 39 of 39 steps in 1,200
s. Three sign-off steps take half of it: the function checks of 1.0 and
of the grade (mutants and coverage among them) and the early run on the
placed DEF.

Not run: timing with the neighbours, crosstalk and ATPG.
