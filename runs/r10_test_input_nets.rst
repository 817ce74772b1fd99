r10: test-input nets repaired, scan-link bounds left out
========================================================

r09 failed sign-off on two items. Every mode holds ``test_mode`` and
``scan_en`` by case analysis, under which the router's timer gives their
nets no slew, so no repair saw the 409 ps (limit 320 ps) behind the clock
mux's test-mode inverter (``INVxp33`` driving 9.2 fF over 54 um) or the
328 ps at some ``scan_en`` leaves, which sign-off judges with both inputs
free. A session on the r09 database with the two inputs freed listed the
same 12 pins (at 432 and 336 ps on its own extraction). Repairs and the
limit reports of the flow now run with the hold on both lifted
(``with_test_inputs_free`` in the flow settings).

The second item was the four scan-link bounds between pclk and clk_core,
written ``-through`` the SI pins, which sign-off's exception check found
matching no path. An early sign-off run on the r09 placement without them
passed exceptions and constrained with the same 4,692 excepted endpoints,
so they were taken out of the constraints. Since the router's timer does
time these links, and without a bound took one for a clk_core path (151 ps
of hold at the tree stage of a trial), the flow added the same bounds on
its own when it read each mode. The hand-off constraints were split into
one file a corner at the same time (commit 6e24ae6).

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
6e24ae6 rebuilt every stage and passed every project check. Electrical
passed 19 of 19 items, and the exceptions check passed, but sign-off
timed the link that the committed constraints no longer bounded::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        64 of 72 items passed
        fail setup/full/SS: -0.2099 ns (at least 0), u_apb.select_soc$_DFFE_PP_/QN to
             u_slow_dispatch.engine_turn[2]$_SDFFE_PP0P_/SI; 2 of 9673 endpoints miss
        fail hold/full/FF: -0.004516 ns (at least 0), the same path
        fail setup/low/SS: -0.21953 ns (at least 0), the same path
        fail hold/low/FF: -0.00704 ns (at least 0), the same path
        (and setup at TT and FF in both modes)
    PASS  exceptions   3 of 3 items passed
    figures: ... cell_area_um2=6501.4 power_mw=108.36 setup_slack_ns=-0.21953
             hold_slack_ns=-0.00704 timed_endpoints=30924 exceptions=21 excepted_endpoints=4692
    SIGNOFF FAIL bongora_rsd (not signed off): 27 passed; failed: slack

So sign-off does time SI with ``scan_en`` held low; what its exception
check had rejected was the ``-through`` form on the link's endpoint. The
flow-only bounds were withdrawn, and the constraints bound the links again,
each from one clock to the SI pins of the other clock's registers (found
by ``all_registers -clock``). An early sign-off run on the same placement
passed exceptions, constrained and sdc with that form. This led to run
r11.

The checkout of this run was removed before its sign-off folder was
copied, so this record keeps only the excerpt above from its log, and
``runs/signoff.csv`` was not taken from it. The working build of the same
commit gave 38.2 ps of setup in full mode at SS and 5.4 ps of hold in
full mode at FF in the flow after the ECO, as r11 does.
