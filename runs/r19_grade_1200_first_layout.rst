r19: first layout of the grade's RTL, stopped in the recovery stage
===================================================================

r19 takes the grade's sources with the new slow-path dispatch (commit
a76d2aa) through ``make g1200-layout`` in the working tree at four
threads. It found the path that the flow cannot keep and a fault of the
recovery stage; both were fixed, and the layout was run again as r20.

Synthesis gave 45,914 cells and 5,024 registers (9,532.5 um2), 1,038 cells
and 594 registers more than release 1.1, which are the queue of slow
entries and the result queues. After placement with the pins of release
1.0 no unit was under zero (full mode, SS, placement parasitics, ideal
clocks), in ps::

    engines +12.0 (step to inverse), locator +36.7, ingress +52.1,
    replay +52.6, syndrome +54.4, counters +58.3, release +80.6,
    dispatch +105.4

The tree gave 285.3 ps of insertion and 21.6 ps of skew. At the finish
stage, with the router's extraction, setup at SS was +16.9 ps in full
mode and hold at FF -1.1 ps in every mode. The ECO stage, reading
OpenROAD's extraction, started from +17.7 ps and -2.2 ps, found 17 hold
ends and put in 19 hold buffers. One of them (``hold11873``, HB1xp67) went
on the D pin of ``u_ingress.s0_data[91]``, which both ``rd_data[91]``
(hold-critical: its minimum input delay is -20 ps from the mean clock
arrival) and the enable from ``rd_valid`` (setup-critical) reach through
one AO32 cell. After the ECO the worst setup at SS in full mode was
+3.3 ps (router's extraction)::

    Startpoint: rd_valid (input port clocked by clk_core)
    Endpoint: u_ingress.s0_data[91]$_DFFE_PP_
     420.00  693.53 v input external delay
      60.28  755.02 v port_buffer7367/Y (HB2xp67_ASAP7_75t_R)
      39.95  873.13 v u_ingress._0751_/Y (AND2x6_ASAP7_75t_L)
      40.78  967.67 ^ u_ingress._1287_/Y (AO32x1_ASAP7_75t_R)
      32.59 1000.26 ^ hold11873/Y (HB1xp67_ASAP7_75t_R)
               3.30   slack (MET)

The recovery stage read +3.9 ps at its start (OpenROAD's extraction),
under its setup guard of 10 ps, took 11,252 steps in its first pass, and
then stopped on its final check: ``full_slow setup 4.6 ps on a path that
no change touches``. A scene that starts under the guard can never meet
it, and the check had no rule for that case.

Fixes
-----

- RTL (commit 1dc3015): ``s0_data`` and ``s0_tag`` load whenever the
  ingress clock runs, so ``rd_valid`` drives no enable of 588 registers.
  Every reader takes them under ``s0_valid`` (the syndrome's S1 registers
  and the codeword RAMs' write enable), so the function is unchanged; the
  ingress unit bench now compares them under ``s0_valid`` only, and every
  bench run, the unit benches and the four-state check pass. This is the
  ingress enable fan-out that the plan expected to come after the engines,
  fixed by structure, as the worst routed path of both r18's trial and
  r19. The hold buffers for ``rd_data`` then sit on paths with about
  400 ps of setup slack.
- Recovery (commit 57aedbe): a scene that starts under the setup guard may
  not lose more than its start, in place of failing. Release 1.2 starts
  above the guard in every scene, so its result is unchanged.
