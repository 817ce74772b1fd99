r17: release 1.2 at 011412a, with leakage in the hand-off views
===============================================================

r17 is ``make signoff SIGNOFF_ARGS=--record`` followed by ``make
handoff``, in a clean checkout of commit 011412a beside the locked limits,
at four threads, on the current machine (``tools/versions.txt``, printed
first). Commit 011412a differs from r16's c98ed57 in the hand-off script
and its check alone: each Liberty view now states the block's leakage at
its corner, which r16's views lacked. Nothing that ``make signoff``
builds changed, and r17 repeated r16: ``make signoff`` took 77 minutes.

Routed DEFs, byte for byte those of r14, r15 and r16::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def
    6239b27fe91c472b1a35c4e604c273b9895b61c50f3f631e3f3123c45cdbc790  build/power1/backend/14_power1.def

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        72 of 72 items passed
    PASS  frozen       24 of 24 items passed
    PASS  rtl          7 of 7 items passed, 702 s
    PASS  goals        10 of 10 items passed
    figures: ... cells_added=0 cells_removed=0 cells_moved=0 cells_resized=10274 nets_rerouted=0
             setup_slack_full_SS_ns=0.008771 setup_slack_low_SS_ns=0.008771 setup_slack_shift_SS_ns=0.096964
             hold_slack_ns=0.003741 power_mw=108.23 leakage_power_mw=1.449 stdcell_leakage_mw=0.031167
    SIGNOFF PASS bongora_rsd_power1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written again with the figures of r16, so it did
not change. Both equivalence proofs ended EQUIVALENT. The recovery stage
changed the same 10,274 cells (SLVT to RVT 2,093, SLVT to LVT 2,812, LVT
to RVT 5,369) and undid the same 15 steps.

Project checks of the recovery::

    PASS clock tree: full SS skew 27.4 ps, insertion 240.8 ps; low SS skew 27.4 ps, insertion 245.2 ps
    PASS minimum pulse width: worst slack 339.1 ps at full SS u_ingress.s0_data[47]/CLK
    PASS SLVT share: 614 of 48940 cells, 1.25% (limit 35%)
    PASS idle power: idle 1.385 mW, full load 18.071 mW, ratio 7.7% (limit 15%)
    PASS scan shift: 16 chains of 274 to 275 flops
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    PASS bridge reset order
    floorplan: 65 passed, 0 failed

Those of release 1.0 and ECO 1 gave the figures of r14.

Hand-off, from the recovered database::

    mode   corner     setup  sign-off      hold  sign-off
    full   SS          10.0       8.8      19.0      19.0
    full   FF         216.9     226.3       3.7       3.7
    low    SS          10.3       8.8      19.0      19.0
    low    FF         441.6     444.7       3.7       3.7
    shift  SS          97.0      97.0      19.0      19.0
    shift  FF         338.9     339.0       3.7       3.7
    full leakage: SS 1.6237 mW, TT 1.4443 mW, FF 1.4353 mW   (the same in low and shift)
    PASS handoff views

The views' TT leakage is 0.3% under sign-off's 1.449 mW, which weighs the
input states by the workload's activity. Not run in r17: ``make
power1-analysis`` and ``make power1-power``, whose inputs are those of
r16 (same DEFs); their figures in the release notes come from r16.

``make ci`` on a fresh clone of 011412a with an empty HOME: 18 of 18
steps in 498 s.
