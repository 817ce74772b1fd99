r28: release 3.0, seven sign-offs and four hand-offs from one clean checkout
============================================================================

r28 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
0a0d68d (tag v3.0) beside the locked limits, at four threads, on the
current machine (``tools/versions.txt``, printed first), then ``make
handoff`` in the same checkout. ``make signoff`` ran from 07:38 to
10:49 (191 minutes), with a CI run on a fresh clone of the tag beside it for its first
24 minutes.

Routed DEFs, byte for byte those of r25 for the six released
configurations and that of r27 for the derivative::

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

Every figure of the six released configurations is r25's, and the
derivative's are r27's: setup +10.1 ps at SS, hold +4.6 ps at FF,
standard-cell leakage 0.0146 mW at TT, drop 1.79%, mutants 93.3% in all
modules and 95.0% in the control logic (survivors 6, 13 and 100). The
rows of ``runs/signoff.csv`` did not change.

Project checks of the derivative, every one passed::

    PASS clock tree: full SS skew 14.1 ps, insertion 268.2 ps; low SS skew 14.1 ps, insertion 269.7 ps (limits 80.0 and 350.0 ps)
    PASS minimum pulse width: worst slack 310.5 ps at full SS g_engine[3].u_engine.slot_value[2][6]$_SDFFE_PP0P_/CLK, timer
    REPORTED duty cycle: shortest phase full clk_core_out 404.0 ps at SS, full register 398.7 ps at SS, full ram 398.8 ps at SS, ...
    PASS SLVT share: 19 of 52122 cells, 0.04% (limit 35%)
    PASS idle power: idle 1.572 mW, full load 21.277 mW, ratio 7.4% (limit 15%)
    PASS scan shift: 16 chains of 311 to 312 flops, each gave 64 random bits out after exactly its length
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order
    ok    utilization 54.41% (target 54%, within 1.0 points)
    ok    utilization 54.03% without 540 spare cells (at most 55%)
    floorplan: 68 passed, 0 failed
    PASS grade period: 833.3 ps in the design file, 12 bench runs and 3 written constraint sets
    eco2 xcheck: pass

The duty-cycle report judges nothing; its shortest phase at
``clk_core_out`` is the grade's 404.0 ps. The period check refused
release 1.0's constraints, as it must. The log holds eight proofs, every
one EQUIVALENT, the derivative's placed netlist against ECO 2's RTL and
ECO 2's synthesis among them.

``make handoff`` then built and checked the views of releases 1.2, 2.0,
2.1 and 3.0 in 13 minutes, all four checks passing::

    PASS handoff views in build/handoff
    PASS handoff views in build/g1200/handoff
    PASS handoff views in build/eco2/handoff
    NOTE handoff: full SS hold reads 2.0 ps better on the hand-off views than in sign-off (allowed 2.5 ps: pclk test mux slew)
    NOTE handoff: low SS hold reads 2.0 ps better on the hand-off views than in sign-off (allowed 2.5 ps: pclk test mux slew)
    PASS handoff views in build/portrait/handoff

The notes of the first three are r25's; the derivative's are r27's. The
check printed each folder as an absolute path on the machine of the run.
The lines above give it relative to the checkout, as the check has printed
it since commit f24196f.

CI on a fresh clone of the tag with an empty HOME, with r28's ``make
signoff`` beside it: 36 of 36 steps passed in 1,411 s. The four steps of
3.0 took 105 s of it (configuration 8 s, synthesis and placement 96 s,
floorplan check and refusals 1 s).

After r28, on a fresh clone of 4b6232a (the tag and its records) with
nothing else running, CI passed 36 of 36 steps in 1,025 s.

Not run: timing with the neighbours, crosstalk and ATPG.
