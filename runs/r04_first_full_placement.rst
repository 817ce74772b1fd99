r04: first placement of the full design
=======================================

The first placement of the complete RTL with four engines, as continuous
integration runs it (synthesis, floorplan through detailed placement, the
placed netlist's proof, the early sign-off run and the floorplan check;
14 of 14 steps passed in about nine minutes).

+----------------------------------------------+-------------------------------+
| item                                         | figure                        |
+==============================================+===============================+
| synthesized cells                            | 44,173 (9,201 um2 with RAMs)  |
+----------------------------------------------+-------------------------------+
| core outline                                 | 165.618 by 110.430 um         |
+----------------------------------------------+-------------------------------+
| die                                          | 167.778 by 114.480 um         |
+----------------------------------------------+-------------------------------+
| utilization after scan swap and tie cells    | 52.85%                        |
+----------------------------------------------+-------------------------------+
| scan flops, chains                           | 4,386 in 16 chains of 274-275 |
+----------------------------------------------+-------------------------------+
| setup WNS / TNS at SS, global placement      | -5.0 / -9.2 ps                |
+----------------------------------------------+-------------------------------+
| setup WNS / TNS at SS, detailed placement    | +2.3 / 0 ps                   |
+----------------------------------------------+-------------------------------+

The outline follows the plan's estimate of about 162 by 108 um, computed
from the cell area after the scan swap. It is fixed from this run: the
die is 167.778 by 114.480 um, 19,207 um2.

The early sign-off run passed its constraint checks in all three modes on
the placed DEF (constrained, exceptions, sdc and taps). The flow's own
check for unconstrained endpoints had stopped global placement on three
endpoints until zero delays were set on ``clk_core_out`` and the two
reset ports.
