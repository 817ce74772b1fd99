r16: releases 1.0, 1.1 and the power recovery from a clean checkout of c98ed57
===============================================================================

Commit c98ed57 was the first release candidate of 1.2. Everything below
passed, but its hand-off timing views stated no leakage, which the
release asks of them; commit 011412a adds it, and run r17 is the release.

r16 is ``make signoff SIGNOFF_ARGS=--record`` followed by ``make handoff``
and ``make power1-analysis power1-power``, in a clean checkout of commit
c98ed57 beside the locked limits, at four threads, on the current machine
(versions in ``tools/versions.txt``, printed first by the run). It rebuilt
release 1.0 from synthesis to GDS, ECO 1 on its routed database and the
power recovery on the ECO's, ran each one's equivalence proof, project
checks and sign-off configuration, and built and checked the hand-off
views from the recovered database. ``make signoff`` took 64 minutes, the
recovery stage 892 s of them.

Routed DEFs, byte for byte those of r14 (1.0, ECO 1) and r15 (the
recovery)::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       24 of 24 items passed
    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  rtl          7 of 7 items passed, 663 s
            note: not a full proof: 304 of 15474 compare points rest on 20000 random cycles (...)
    PASS  goals        10 of 10 items passed
    N/A   record       42 figures were written to runs/signoff.csv, not compared
    figures: ... cells_added=0 cells_removed=0 cells_moved=0 cells_resized=10274 nets_rerouted=0
             setup_slack_full_SS_ns=0.008771 setup_slack_low_SS_ns=0.008771 setup_slack_shift_SS_ns=0.096964
             hold_slack_ns=0.003741 power_mw=108.23 leakage_power_mw=1.449 stdcell_leakage_mw=0.031167
             ir_drop_pct=1.749 placed_cells=48940 exceptions=28 excepted_endpoints=4707
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines between the second and third verdicts are the recovery's. Each
configuration's equivalence proof (``make equiv``, ``make eco1-equiv``)
ended EQUIVALENT. ``runs/signoff.csv`` now holds the figures of all three
configurations.

Recovery stage, from ``build/power1/backend/logs/14_power1.log``: the
same 11,223 candidates, steps, 15 changes undone and 10,274 cells changed
(SLVT to RVT 2,093, SLVT to LVT 2,812, LVT to RVT 5,369) as in r15, and
the same DEF.

Project checks of the recovery (``make power1-checks``)::

    PASS clock tree: full SS skew 27.4 ps, insertion 240.8 ps; low SS skew 27.4 ps, insertion 245.2 ps
    PASS minimum pulse width: worst slack 339.1 ps at full SS u_ingress.s0_data[47]/CLK
    PASS SLVT share: 614 of 48940 cells, 1.25% (limit 35%)
    PASS idle power: idle 1.385 mW, full load 18.071 mW, ratio 7.7% (limit 15%)
    PASS scan shift: 16 chains of 274 to 275 flops
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order (margin 221.9 ps SS, 105.0 ps FF)
    floorplan: 65 passed, 0 failed

Those of release 1.0 and ECO 1 in the same run gave the figures of r14.

Hand-off. Every view was built from the recovered database and the check
passed. Worst slack in ps, views against sign-off::

    mode   corner     setup  sign-off      hold  sign-off
    full   SS          10.0       8.8      19.0      19.0
    full   FF         216.9     226.3       3.7       3.7
    low    SS          10.3       8.8      19.0      19.0
    low    FF         441.6     444.7       3.7       3.7
    shift  SS          97.0      97.0      19.0      19.0
    shift  FF         338.9     339.0       3.7       3.7
    NOTE handoff: full TT setup reads 10.2 ps worse on the hand-off views than in sign-off
    PASS handoff views

The analysis of ``make power1-analysis`` and ``make power1-power`` gave the
tables of r15 (``vt_origins.txt`` and both slack tables identical; the
power figures in the release notes).

Not run: timing with the neighbours, crosstalk, ATPG. The views of r16
state no leakage (``leakage_power_unit`` alone); that is the reason for
r17.
