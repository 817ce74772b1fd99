r21: release 2.0, four sign-offs and both hand-offs from one clean checkout
===========================================================================

r21 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
dc2a50f beside the locked limits, at four threads, on the current machine
(``tools/versions.txt``, printed first), then, in the same checkout pulled
to 9989488, ``make handoff``, and, pulled to 7027f2b, ``make
g1200-equiv-placed``. It repeats r20 (``runs/r20_release_2_0.rst``) from
one commit. The commits after dc2a50f change the hand-off check's
allowance, the make rules' names of the placed-netlist proof's scripts,
``make g1200-signoff``'s list (the placed-netlist proof added) and
documents; no stage's input changed, and each stage found its inputs as
built. ``make signoff`` took 109 minutes (15:01 to 16:50), the grade's
part from 16:11; ``make handoff`` 18 minutes.

Routed DEFs, byte for byte those of r20 (and, for 1.x, of r14 to r17)::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def
    a55ca9a2f3b5bd2277e5f25be18592c1f33ce62b8f8d1efa71e2aaea87c8626f  build/g1200/power/14_power1.def

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  bench        18 of 18 items passed, 130 s
    PASS  slack        72 of 72 items passed, 138 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 602 s
            note: not a full proof: 301 of 17256 compare points rest on 20000 random cycles
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_fast_path_gbps=76.831 bench_slow_mix_gbps=76.831 bench_fast_path_latency_cycles=7
             bench_min_core_phase_ps=416 synth_cells=45576 die_area_um2=19207 period_ns=0.8333
             setup_slack_ns=0.010059 hold_slack_ns=0.003012 stdcell_leakage_mw=0.014398
    SIGNOFF PASS bongora_rsd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the four reports is r20's: the grade's slacks by mode and
corner, leakage, drop, mutants (93.3% of all, 100% of control) and the
bench figures. ``runs/signoff.csv``, written again, did not change.

Project checks, every one passed for each configuration. Those of the
grade::

    PASS clock tree: full SS skew 17.4 ps, insertion 285.3 ps; low SS skew 17.4 ps, insertion 286.6 ps
    PASS minimum pulse width: worst slack 309.4 ps at full SS g_engine[0].u_engine.slot_value[2][3]/CLK
    PASS SLVT share: 19 of 50862 cells, 0.04% (limit 35%)
    PASS idle power: idle 1.637 mW, full load 19.824 mW, ratio 8.3% (limit 15%)
    PASS scan shift: 16 chains of 311 to 312 flops, each gave 64 random bits out after exactly its length
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order
    floorplan: 65 passed, 0 failed
    floorplan comparison: PASS
    PASS grade period: 833.3 ps in the design file, 12 bench runs and 3 written constraint sets
    release 1.0's constraints refused, as they must be
    g1200 xcheck: pass
    equivalence, synthesis: EQUIVALENT; placed netlist (at 7027f2b): EQUIVALENT

Those of 1.0, ECO 1 and the recovery gave the figures of r17.

Hand-off
--------

``make handoff`` built the views of release 1.2 and of the grade, and
both checks passed::

    release 1.2 (views against sign-off, ps)
    mode   corner     setup  sign-off      hold  sign-off
    full   SS          10.0       8.8      19.0      19.0
    full   FF         216.9     226.3       3.7       3.7
    low    SS          10.3       8.8      19.0      19.0
    shift  FF         338.9     339.0       3.7       3.7
    PASS handoff views in build/handoff

    speed grade 1200
    mode   corner     setup  sign-off      hold  sign-off
    full   SS           8.5      10.1      30.4      30.3
    full   TT         121.6     130.9      17.4      17.4
    full   FF         178.8     186.7       5.7       5.7
    low    SS          11.8      12.1      30.4      30.3
    shift  SS          18.6      18.6      28.2      26.9
    shift  FF         262.2     262.2       3.5       3.0
    full leakage: SS 1.5431 mW, TT 1.4293 mW, FF 1.4255 mW
    NOTE handoff: shift SS hold reads 1.3 ps better on the hand-off views than in sign-off (allowed 2.0 ps: scan clock test mux slew)
    PASS handoff views in build/g1200/handoff

The shift-mode hold gap and its allowance are traced in r20's record.
On its way, ``make g1200-handoff`` placed release 1.0's netlist in the
grade's flow folder and then the grade's again, which the later stages
found unchanged (``runs/r22_release_2_0_tag.rst``, fixed in d76b04b).

``make ci`` on a fresh clone of 1ef7b61 with an empty HOME, beside the
run: 28 of 28 steps in 1,096 s.
