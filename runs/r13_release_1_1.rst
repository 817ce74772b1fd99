r13: release 1.1, release 1.0 and ECO 1 from a clean checkout
=============================================================

r13 is ``make signoff SIGNOFF_ARGS=--record`` followed by ``make
handoff``, in a clean checkout of commit 1fb98e8 beside the locked
limits, at four threads. It rebuilt release 1.0 from synthesis to GDS,
with a routed DEF byte for byte that of r11, ran its project checks and
sign-off, then built ECO 1 on that database (its DEF byte for byte that of
r12), ran the ECO's project checks and its sign-off configuration, and
built the hand-off views from the ECO's database. It took 50 minutes.

Sign-off, from the log::

    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        72 of 72 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    figures: ... cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
             placed_cells=48940 setup_slack_ns=0.04811 hold_slack_ns=0.003741 exceptions=28
             excepted_endpoints=4707 ir_drop_pct=1.749 power_mw=108.36
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines between the two verdicts are the ECO's. Mutants on the patched
RTL: 29 of 30 in the all-modules draw (number 14 survives) and 20 of 20
in control logic. ``runs/signoff.csv`` holds the figures that both runs
recorded.

Project checks of the ECO (``make eco1-checks``)::

    PASS clock tree: full SS skew 27.4 ps, insertion 240.8 ps; low SS skew 27.4 ps, insertion 245.2 ps
    PASS minimum pulse width: worst slack 339.1 ps at full SS u_ingress.s0_data[47]/CLK
    PASS SLVT share: 5519 of 48940 cells, 11.28% (limit 35%)
    PASS idle power: idle 1.450 mW, full load 18.294 mW, ratio 7.9% (limit 15%)
    PASS scan shift: 16 chains of 274 to 275 flops
    PASS exceptions: 28 exceptions, each matches endpoints in every mode that reads it
    corner   link max  to toggle D       hold   toggle out     toggle   margin
    slow         23.1        112.5        6.3        138.7      244.9    221.9
    fast         10.4         55.1        4.2         64.4      115.4    105.0
    PASS bridge reset order
    floorplan: 65 passed, 0 failed

Those of release 1.0 in the same run gave the figures of r11.

Hand-off. Every view was built from the ECO's database and the check
passed. Worst slack in ps, views against sign-off::

    mode   corner     setup  sign-off      hold  sign-off
    full   SS          47.8      48.1      19.3      19.3
    full   FF         233.6     242.5       3.7       3.7
    low    SS         117.6     115.0      19.3      19.3
    low    FF         464.4     474.0       3.7       3.7
    shift  FF         357.8     357.9       3.7       3.7
    NOTE handoff: full TT setup reads 10.1 ps worse on the hand-off views than in sign-off

Hold agrees within 0.1 ps in every mode and corner, where release 1.0's
views read 1.7 ps better at FF. The setup gaps over 2 ps are those that
*Integration notes* (View check) explains.

Not run here: the CI target (run on a fresh clone with an empty HOME at
the same commit: 15 of 15 steps passed in about eleven minutes), and
what release 1.0 did not run either.
