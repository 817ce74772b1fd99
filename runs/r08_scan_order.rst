r08: scan chains kept within clock groups
=========================================

r07's clock tree stage still put 110 hold buffers on scan links, 95 of
them between registers behind different root gates. In shift mode such a
link carries no logic and takes the whole skew between the two gates'
branches, for example ``u_apb.apb_pready/QN`` (ungated) to
``g_engine[3].u_engine.slot_position[0][3]/SI`` (engine 3 gate), which
took three buffers.

Fix. The chains are still cut into 16 vertical strips of equal flop count,
but within its strip a chain now takes the flops of one clock gate (or
ungated source) after another, going up through one group and down
through the next, the groups ordered by their mean height. Over the 16
chains only 46 links join two clock groups. The chain wire grows from
about 9,400 to 13,800 um, against 434,000 um of signal wire in all.

+-------------------------------------------+-----------+-----------+
| figure                                    | r07       | r08       |
+===========================================+===========+===========+
| scan-link hold buffers, clock tree stage  | 110       | 10        |
+-------------------------------------------+-----------+-----------+
| hold buffers, tree / global route / ECO   | 911 / 53  | 877 / 33  |
|                                           | / 11      | / 15      |
+-------------------------------------------+-----------+-----------+
| placed cells                              | 49,533    | 49,321    |
+-------------------------------------------+-----------+-----------+
| SLVT share                                | 7.6%      | 5.2%      |
+-------------------------------------------+-----------+-----------+
| setup at SS, full / low / shift (ps)      | 18.0 /    | 19.8 /    |
|                                           | 74.0 /    | 64.0 /    |
|                                           | 63.9      | 54.5      |
+-------------------------------------------+-----------+-----------+
| hold at FF before / after the ECO (ps)    | 1.6 / 5.2 | -3.7 /    |
|                                           |           | 5.2       |
+-------------------------------------------+-----------+-----------+

The scan links are cured, but the read inputs now took 800 buffers at the
clock tree stage (742 in r07), the class that r09 deals with. The finish
stage left 4.4 ps of negative hold at FF, which the ECO stage repaired
with 15 buffers on the routed database.

Not run on r08: sign-off and the project checks. Its layout was not kept.
