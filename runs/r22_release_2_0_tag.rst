r22: release 2.0 at its tag, from a clean checkout
==================================================

r22 is ``make signoff SIGNOFF_ARGS=--record`` followed by ``make
handoff``, in a clean checkout of a35adec (tag v2.0) beside the locked
limits, at four threads, on the current machine. It repeats r21 at the
release commit itself, so that sign-off, the grade's placed-netlist
proof and both hand-offs come from one commit. ``make signoff`` took
96 minutes (17:10 to 18:46) and ``make handoff`` 5.

Routed DEFs, byte for byte those of r20 and r21::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def
    a55ca9a2f3b5bd2277e5f25be18592c1f33ce62b8f8d1efa71e2aaea87c8626f  build/g1200/power/14_power1.def

From the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_rc=0
    PASS handoff views in build/handoff
    PASS handoff views in build/g1200/handoff
    handoff_rc=0

Every project check of the four configurations passed with r21's figures;
the grade's synthesis and placed-netlist proofs both ended EQUIVALENT
(the latter now part of ``make signoff``). The four sign-off reports and
both views' slack tables are r21's, and ``runs/signoff.csv``, written
again, did not change.

A fault of the make rules seen in r21 and r22
---------------------------------------------

``make g1200-handoff`` gave the grade's flow and settings folders to the
make that brings the layout up to date. Its first step, the placement of
release 1.0 whose pins the grade takes, then ran with the grade's folder
and release 1.0's netlist, and wrote stages 1 to 6 into
``build/g1200/flow``; the grade's own placement ran after it and wrote
them back. The stages after placement found their inputs unchanged in
both runs, so the placement came back byte for byte and the views were
built from the signed-off layout. Commit d76b04b brings the layout up to
date on its own before the views; ``make g1200-handoff`` run again in
the r22 checkout with that rule (before a change of its comment) found
every stage's inputs unchanged (37 stage calls over its sub-makes), ran
none, and its check passed.

``make ci`` on a fresh clone of a35adec with an empty HOME: 28 of 28
steps in 861 s.
