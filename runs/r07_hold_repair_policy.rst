r07: hold buffers sorted by class, repair only under the margin
=================================================================

r06 added 1,283 hold buffers at the clock tree stage and 996 more at global
routing, 2,279 in all (4.5% of the placed cells), and the cause of the
second batch was left open. r07 changes the back end only; RTL, synthesis
and placement are those of r06.

Stages 7 and 8 now write ``reports/STAGE.hold_buffers.rpt``. Each hold
buffer that the repair added is classed by the worst hold path through it,
over the six scenes: input port, output port, RAM input or output,
crossing, scan link (QN to SI with repeaters only) or data path, and for
register pairs whether launch and capture share a clock leaf, a root gate
or neither. The report also gives each buffer's slack with and without its
own delay.

Cause. At global routing in r06 only 5 ends were under the 5 ps margin
before repair (the worst at +2.5 ps), yet repair added 996 buffers and
left the worst hold end at +7.6 ps::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   2.536 |   0.000 | ...class_count[1][9]...SI
    final |      14 |     991 |            0 |    +0.6% |   7.571 |   0.000 | ...response_read_data[31]...SI

The router's hold repair pads by default every end that meets the margin
narrowly, not only those under it. The 996 buffers went where stage 7 had
just brought ends to the margin: 519 behind the read inputs in low mode at
FF, 75 on RAM inputs, 100 on scan links. The tool settings now limit the
repair to ends under the margin, in all three repairing stages. The hold
margin itself (5 ps in the flow, 8 ps of uncertainty and the 5% derates in
the constraints) is unchanged.

Once repair stopped padding, the extracted wires of the finish stage left
hold at +1.6 ps at FF in low mode, under the flow's margin. The ECO stage
now also repairs when hold in any scene is under the margin, not only when
it is negative. It added 11 buffers, rerouted 22 nets and brought every
scene to +5.2 ps.

+-------------------------------------------+-----------+-----------+
| figure                                    | r06       | r07       |
+===========================================+===========+===========+
| hold buffers, clock tree stage            | 1,283     | 911       |
+-------------------------------------------+-----------+-----------+
| hold buffers, global routing              | 996       | 53        |
+-------------------------------------------+-----------+-----------+
| hold buffers, ECO                         | 0         | 11        |
+-------------------------------------------+-----------+-----------+
| placed cells                              | 50,696    | 49,533    |
+-------------------------------------------+-----------+-----------+
| SLVT share                                | 5.3%      | 7.6%      |
+-------------------------------------------+-----------+-----------+
| setup at SS, full / low / shift (ps)      | 17.4 /    | 18.0 /    |
|                                           | 30.4 /    | 74.0 /    |
|                                           | 46.8      | 63.9      |
+-------------------------------------------+-----------+-----------+
| hold at FF after the ECO, every mode (ps) | 7.0       | 5.2       |
+-------------------------------------------+-----------+-----------+

Slacks are the flow's own on its extracted SPEF. A sign-off subset run
(slack, electrical) on this layout passed.

What stays at the clock tree stage. With padding off, 861 of the 911
buffers at stage 7 are needed, that is, the path misses the margin without
them. The classes: 742 behind input ports (726 of them read inputs in low
mode at FF), 110 on scan links (95 across root gates), 30 on RAM inputs,
15 on output ports and 14 on data paths.

Tried and left out: clocking the ingress registers early. The read inputs
need hold padding because they may change 20 ps before the mean register
arrival while the derates part early and late clock arrivals by a tenth
of the insertion delay. Feeding the ingress root gate one or two levels
nearer the tree root (and the RAM leaves one level) was tried in five
trial runs of stages 7 and 8. The ingress registers then clocked up to
70 ps early, but the shortfall moved to the RAM writes from the same
registers (the RAM view asks 50 ps of hold) and to the ingress to datapath
paths. With repair limited to the margin, the hold buffers of stages 7 and
8 rose from 964 to 1,109 (two levels) and 1,179 (one level). With the
ingress gate two levels up the skew reached the 80 ps limit, and with the
RAM leaves moved as well 101 ps, which stage 7 rejects. Those trials are not kept.

Not run on r07: the whole sign-off run and the project checks. r07 was
followed by r08 within the hour.
