r05: first routed layout of the full design, first whole sign-off run
=====================================================================

The complete design with four engines, from the placement of r04
through clock tree, global and detailed routing, finish and the ECO
stage, then the whole sign-off run in all three modes and the project
checks. RTL, constraints and flow as of commit 9fb2878, with the clock
tree stage reading the flat netlist's dotted instance names.

Sign-off ended SIGNOFF FAIL with 27 checks passed, and two failed: slack
(hold in shift mode) and record (no row in runs/signoff.csv yet). DRC,
LVS, routing, equivalence, the RTL match, gate simulation from random
starts, coverage, mutants, crossings, electrical, power and IR drop all
passed.

::

    FAIL  slack        69 of 72 items passed, 417 s
      fail hold/shift/SS: -0.13127 ns (at least 0), u_apb_bridge.held_address[3]$_DFFE_PP_/QN
           to u_counters.overflow$_SDFFE_PP0P_/SI; 46 of 9661 endpoints miss, by 3.2 ns in all
      fail hold/shift/FF: -0.084812 ns ... 54 of 9661 endpoints miss, by 2.539 ns in all
    PASS  ir           2 of 2 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 705 s
      note: survivor 14 (all): rtl/rsd_sram_2p.sv:12: ...clk inverted at pin wclk ...
      note: survivor 91 (control): rtl/rsd_sync.sv:14: u_apb_reset_in_core.stage1 stuck at 1

+--------+--------------+-------------+
| mode   | setup at SS, | hold at SS, |
|        | TT, FF (ps)  | TT, FF (ps) |
+========+==============+=============+
| full   | +35.4,       | +19.7,      |
|        | +163.2,      | +16.8,      |
|        | +228.1       | +10.0       |
+--------+--------------+-------------+
| low    | +119.6,      | +19.7,      |
|        | +358.3,      | +16.8,      |
|        | +459.6       | +10.0       |
+--------+--------------+-------------+
| shift  | +28.2,       | -131.3,     |
|        | +209.8,      | -99.9,      |
|        | +309.6       | -84.8       |
+--------+--------------+-------------+

+------------------------------------+-------------------------------+
| figure                             | value                         |
+====================================+===============================+
| placed cells                       | 50,364                        |
+------------------------------------+-------------------------------+
| die, core                          | 167.778 by 114.480 um,        |
|                                    | 165.618 by 110.430 um         |
+------------------------------------+-------------------------------+
| utilization                        | 53.3%                         |
+------------------------------------+-------------------------------+
| global route overflow              | 0 after four extra iterations |
+------------------------------------+-------------------------------+
| router violations, DRC             | 0, 0 (32,195 markers in rules |
|                                    | that stock blocks break too)  |
+------------------------------------+-------------------------------+
| wire length                        | 436,656 um, M2 to M7          |
+------------------------------------+-------------------------------+
| static IR drop                     | 1.75% (12.2 mV)               |
+------------------------------------+-------------------------------+
| power at the workload (TT)         | 108.5 mW, of which macros     |
|                                    | 98.9 mW                       |
+------------------------------------+-------------------------------+

Cause of the shift-mode misses: the flow repairs hold in full mode only.
In shift the chain links run from a flop's QN to the next flop's SI, and
links that cross between register groups behind different root gates,
and between the pclk and clk_core trees, see the full clock skew with no
logic between them. The fix is a multi-mode repair that also holds shift
hold at SS and FF.

Project checks on the same layout:

+----------------------+----------------------------------------------+
| check                | result                                       |
+======================+==============================================+
| clock tree           | FAIL: full SS insertion 329.7 ps, skew       |
|                      | 16.3 ps; low SS insertion 390.5 ps, over 350 |
+----------------------+----------------------------------------------+
| duty cycle           | reported: shortest phase 415.1 ps at SS      |
|                      | (distortion -29.4 ps)                        |
+----------------------+----------------------------------------------+
| SLVT share           | PASS: 2,717 of 50,364 cells, 5.4%            |
+----------------------+----------------------------------------------+
| idle power           | PASS: idle 1.444 mW, full load 18.552 mW,    |
|                      | 7.8%                                         |
+----------------------+----------------------------------------------+
| scan shift           | PASS: 16 chains of 274 and 275 flops         |
+----------------------+----------------------------------------------+

In low mode every sink is 61 ps later than in full mode, which is the
path from the clk_soc port to the mux. clk_core_out arrives 31 ps after
the mean register arrival at SS, while the specification has it leave
ahead of the root gates. Both go to the next run.
