Project checks
==============

Several targets of the specification are not measured by the sign-off
run: the clk_core tree budget, the duty cycle and the pulse width at the
clock pins, the share of SLVT cells, idle standard-cell power and the scan
chains in shift. Scripts in ``scripts/`` cover them, and a further one
accounts for the endpoints under each timing exception. Each prints one
line that starts with PASS or FAIL (REPORTED for the duty cycle) and gives
its figure, and exits nonzero on FAIL.
A check that cannot run fails as well: a missing database, netlist, dump
or chain file, a report section that is absent, a line that does not
parse, a failed tool session or a testbench that does not pass.

+----------------------+-------------------------------------+----------------------------------------------+
| make target          | limit                               | source of the limit                          |
+======================+=====================================+==============================================+
| ``check-clock-tree`` | clk_core skew at most 80 ps and     | *Bongora-RSD specification*, Clock tree      |
|                      | insertion at most 350 ps at SS      | budget                                       |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-duty-cycle`` | duty cycle reported, not judged:    | *Bongora-RSD specification*, Clock mux       |
|                      | the 444 ps limit binds the          |                                              |
|                      | switch-over run; pulse width at     | the kit's Liberty (width arcs)               |
|                      | least the Liberty's limit           |                                              |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-slvt``       | SLVT cells at most 35% of all cells | *Bongora-RSD specification*, Clock tree      |
|                      |                                     | budget                                       |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-idle-power`` | idle standard-cell power at most    | *Bongora-RSD specification*, Clock gating    |
|                      | 15% of full load                    |                                              |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-scan-shift`` | every chain shows its input after   | *Bongora-RSD specification*, Scan            |
|                      | exactly its length                  |                                              |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-exceptions`` | every exception matches endpoints   | *Bongora-RSD specification*, Timing          |
|                      | in each mode that reads it          | exceptions                                   |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-bridge-      | the APB reset reaches               | *Bongora-RSD specification*, Bridge reset    |
| reset-order``        | ``u_apb_reset_in_core`` before the  |                                              |
| (ECO only)           | pclk half's reset of the request    |                                              |
|                      | toggle can reach ``u_request_sync`` |                                              |
+----------------------+-------------------------------------+----------------------------------------------+

Running the checks
------------------

The rules are in ``scripts/checks.mk``, which the Makefile includes after
``tools/tools.mk``. ``make -k checks`` runs all six and goes on past a
failure. The Tcl scripts run in the router's Tcl session with OpenROAD's
commands, and the two simulations take the simulator's command from the
``sim_netlist`` macro of ``tools/tools.mk``. Results and logs are written
to ``build/checks/``. Each check uses two threads.

``make eco1-checks`` runs the same checks and the bridge reset order on
the ECO's database (``build/eco1/backend/13_eco1.odb``) with the ECO's
constraints (``CHECK_SDC_DIR=constraints/eco1``), writing to
``build/eco1/checks/``, and the floorplan check on that database. On a
routed database the floorplan check leaves fill and decap cells out of the
utilization and reads the signal wires' layers from the DEF beside it.

The bridge reset order check times three legs from the same edge of
``u_apb_reset``'s output at SS and FF: the link to
``u_apb_reset_in_core`` (latest), the path to the request toggle's D pin
(earliest, less the toggle's hold time), and the toggle's output to
``u_request_sync`` (earliest, leaving out its clock-to-output delay). It
fails unless the toggle's two legs exceed the link. The legs are timed in
shift, where one clock reaches both ends and no crossing exception hides
the toggle's path; the cells and wires are those of functional use.

+------------------+----------------------------------------------------------------------+
| variable         | default                                                              |
+==================+======================================================================+
| ``CHECK_DB``     | the first of ``11_eco.odb``, ``10_finish.odb`` and                   |
|                  | ``7_clock_tree.odb`` in the backend folder, else                     |
|                  | ``build/flow/6_detail_place.odb``                                    |
+------------------+----------------------------------------------------------------------+
| ``CHECK_DEF``    | the DEF beside ``CHECK_DB``                                          |
+------------------+----------------------------------------------------------------------+
| ``CHECK_SPEF``   | the SPEF beside ``CHECK_DB``, if there is one                        |
+------------------+----------------------------------------------------------------------+
| ``CHECK_CHAINS`` | ``build/flow/scan_chains.tsv``, the chain order that the stitching   |
|                  | wrote                                                                |
+------------------+----------------------------------------------------------------------+

The clock checks read the database in one session for each mode and
corner, since a session holds the libraries of one corner, and the power
check reads it once at TT in full mode. Each session reads the mode's
constraints (``constraints/bongora_rsd_full.sdc`` or
``_low.sdc``) and fails on any warning while reading them. Parasitics come
from ``CHECK_SPEF`` when it is given, from a fresh extraction when the
database is routed, and otherwise from placement estimates. Every clock is
propagated. When some clk_core net still drives more than 64 clock pins,
the database has no clock tree, and the clock and power checks fail after
printing their figures, because figures taken from unbuffered nets mean
nothing.

Clock tree
----------

``scripts/check_clock_tree.tcl`` measures clk_core in the full and low
modes at SS, TT and FF. The sinks are every register clock pin that
clk_core reaches and the 22 RAM clock pins (``rclk`` and ``wclk`` of the
eleven ``fakeregfile_128x64`` instances). Clock gates are part of the tree
and are not sinks. Times count from the edge at the source port (clk_hbm
in full mode, clk_soc in low mode), so the mux and the root gates are
included.

Insertion is the latest late arrival at any sink, with the late derate of
the constraints. Skew is the latest minus the earliest late arrival over
all sinks, which is stricter than the skew between registers joined by a
path, since it takes in pairs that share no path and has no credit for a
common branch. The limits are judged at SS in both modes. The script also
lists the late arrival at each RAM clock pin, the mean and range of the 16
registers nearest each corner of the core, the delay to ``clk_core_out``
and the mean register arrival. The last two are taken midway between early
and late, as the port budgets take the mean arrival, and their difference
is the delay that a neighbour's tree must add (*Integration notes*,
clk_core at the neighbours).

Not checked: the skew between registers joined by a path, which timing
sign-off reports, the scan_clk tree of the shift mode, the trees of pclk
and of the source clocks, and clock slew.

Duty cycle and pulse width
--------------------------

``scripts/report_duty_cycle.tcl`` runs one session for each mode (full,
low and shift) and corner. A high phase is the falling-edge arrival at a
pin less the rising-edge arrival, and a low phase the rest of the period,
with the constraints' derates. The late figures take both edges late and
the early ones both early, and the source port is taken as an exactly 50%
waveform. The report gives ``clk_core_out`` and the register and RAM clock
pins of the core clock whose shortest phase is the smallest. The duty
cycle is reported, not judged. Register clock pins driven by a tie cell
(the spare flops of release 2.1) have no clock and are left out, with a
note of their count; any other register without exactly one clock fails
the check. The 444 ps limit binds the switch-over
simulation, which runs without cell delays, and half the clk_hbm period
(444.45 ps) is under it by any distortion over 0.45 ps.

The kit's sequential libraries carry no ``min_pulse_width_high`` or
``min_pulse_width_low`` attributes but ``timing_type : min_pulse_width``
arcs on the clock pin of every flop and clock gate in the netlist (SDFHx1
to SDFHx4, DFFASRHQNx1, ICGx1 and ICGx8DC), indexed by clock slew. The
RAM view gives ``rclk`` and ``wclk`` only a ``min_period`` of 157 ps. The
report takes the shorter of the late and early phase at each register and
clock gate pin, less the largest limit of its arcs at the pin's slew, and
also reads the timer's own pulse-width check over all clock pins. A
negative slack fails, because the limits are the Liberty's.

Sign-off times pulse width at the 4,430 register clock pins (items
``pulse_width/MODE/CORNER``). Nothing in sign-off times the ten clock gate
pins, which this report covers. Not checked anywhere: the width arcs on
``RESETN`` and ``SETN`` of DFFASRHQNx1, which no clock reaches, the RAM
pins, for which the view has no limit, the duty cycle of the source clocks
and jitter.

SLVT share
----------

``scripts/check_slvt.py`` counts the components of the DEF by master name.
SLVT cells are those whose master ends in ``_SL``. Taps, fill and decaps
(``TAPCELL``, ``FILLER`` and ``DECAP`` masters) and the RAMs are not
counted. The check fails on a master that is neither a kit cell nor the
RAM, on an unread statement in the COMPONENTS section, and when the
section lists a different number of components than it declares.

Not checked: the share by area.

Idle power
----------

The netlist is written from the database without taps, fill and decaps,
and a copy of it has its LVT and SLVT cells mapped onto the RVT models of
the same name, since the kit's simulation models are RVT only. The
top-level testbench's workload run (``+test=workload``, clk_hbm at
0.8889 ns) runs on that copy without cell delays. ``scripts/workload_dump.sv``
instantiates the testbench and dumps the design under test to a VCD file.
The run must end with ``BENCH PASS`` and print the figures
``full_start_ns``, ``full_end_ns``, ``idle_start_ns`` and ``idle_end_ns``.

``scripts/check_idle_power.py`` then has ``scripts/idle_power.tcl`` read the
database at TT in full mode and read the dump twice, once for each window,
and report power after each. Standard-cell power is the total less the
macro group. The check fails when more than 5% of the pins get no activity
from the dump, and when the idle figure is over 15% of the full-load
figure.

Not checked: glitches, which a simulation without delays does not show,
the RAMs' own power, the SS and FF corners and the low mode.

Scan shift
----------

``scripts/scan_shift_tb.sv`` runs on the same netlist copy. It reads the
chain lengths from the chain file, holds ``test_mode`` and ``scan_en`` at
1, both resets asserted and the functional clocks low, and runs scan_clk
at 10 ns. Random bits enter all sixteen chains until every chain has
shown 64 of them. A chain of L flops must show each of its first 64 bits
after exactly L rising edges, inverted when L is odd, because each
SDFH stage shifts out QN. A chain one flop longer or shorter would give
the same 64 bits with a chance of 2^-64. The testbench fails on an unread
line of the chain file, a position out of order, a chain number outside 0
to 15, or a chain with no flops.

Not checked: capture, the timing of the shift (the cells have no delays),
and which flops the chains hold. The chain order against the netlist is
held by the floorplan check.

Timing exceptions
-----------------

``scripts/count_exceptions.tcl`` reads each mode at SS, lists every path
exception and case analysis line of the constraints with its file and
line, and counts the endpoints that each reaches alone, with the other
path exceptions lifted. It sorts them by unit and pin. It fails when an
exception matches no endpoint in a mode that reads it (a stale
constraint), when a line cannot be parsed or when lifting and restoring
the exceptions does not return the same set. Its sums of the path
exceptions are the excepted endpoints that the sign-off run records.

Latest figures
--------------

These figures come from ``make -k checks`` inside ``make signoff`` on the
routed layout of run r11 (``build/backend/11_eco.odb`` with its SPEF).

+--------------+----------+--------------------------------------------------------------+
| check        | result   | figure                                                       |
+==============+==========+==============================================================+
| clock tree   | PASS     | full SS skew 27.4 ps, insertion 240.8 ps; low SS skew        |
|              |          | 27.4 ps, insertion 245.2 ps                                  |
+--------------+----------+--------------------------------------------------------------+
| duty cycle   | REPORTED | shortest phase 431.7 ps at ``clk_core_out``, 428.5 ps at a   |
|              |          | register, 428.1 ps at a RAM pin, full mode at SS             |
+--------------+----------+--------------------------------------------------------------+
| pulse width  | PASS     | worst slack 339.1 ps (timer, full SS), 357.4 ps at the       |
|              |          | registers, 362.8 ps at the clock gates                       |
+--------------+----------+--------------------------------------------------------------+
| SLVT share   | PASS     | 5,519 of 48,939 cells, 11.28%                                |
+--------------+----------+--------------------------------------------------------------+
| idle power   | PASS     | idle 1.450 mW, full load 18.294 mW, 7.9%                     |
+--------------+----------+--------------------------------------------------------------+
| scan shift   | PASS     | 16 chains of 274 and 275 flops                               |
+--------------+----------+--------------------------------------------------------------+
| exceptions   | PASS     | 25 exceptions, each matching in every mode that reads it     |
+--------------+----------+--------------------------------------------------------------+

The same run gives these clk_core figures in full mode, in ps from the
clk_hbm port. The mean register arrival and ``clk_core_out`` are taken
midway between early and late. ``clk_core_out`` leaves from the mux
output, ahead of the root gates.

+--------+----------+----------+-------+---------------+------------------+
| corner | earliest | latest   | skew  | mean register | ``clk_core_out`` |
|        | sink     | sink     |       | arrival       |                  |
+========+==========+==========+=======+===============+==================+
| SS     | 213.4    | 240.8    | 27.4  | 216.3         | 146.5            |
+--------+----------+----------+-------+---------------+------------------+
| TT     | 160.4    | 183.0    | 22.6  | 164.9         | 110.5            |
+--------+----------+----------+-------+---------------+------------------+
| FF     | 131.8    | 153.8    | 22.0  | 137.7         | 90.8             |
+--------+----------+----------+-------+---------------+------------------+

Failures on bad inputs
----------------------

Each check was run once on an input that must fail. The small inputs are
in ``tests/cases/``. The clock tree limits were also seen to fail on the
layout of run r05.

+--------------+---------------------------------------------------+----------------------------------------+
| check        | input                                             | result                                 |
+==============+===================================================+========================================+
| clock tree   | ``CHECK_DB`` naming a file that does not exist    | FAIL, missing database                 |
+--------------+---------------------------------------------------+----------------------------------------+
| clock tree   | the scan-stitched placement, without a tree       | FAIL, no clock tree                    |
+--------------+---------------------------------------------------+----------------------------------------+
| clock tree   | the routed layout of r05                          | FAIL, low insertion 390.5 ps over 350  |
+--------------+---------------------------------------------------+----------------------------------------+
| duty cycle   | the scan-stitched placement, without a tree       | FAIL, no clock tree                    |
+--------------+---------------------------------------------------+----------------------------------------+
| duty cycle   | the r06 layout with the RAMs taken out            | FAIL, expected codeword slices 0 to 8  |
+--------------+---------------------------------------------------+----------------------------------------+
| duty cycle   | a copy of the script that names the clock gate    | FAIL, a clock gate has no CK pin       |
|              | pin CK                                            |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| duty cycle   | the spare-cell layout of r23, before spare flops  | FAIL, 0 clocks reach                   |
|              | were left out                                     | ``spare_c00_dff/CLK``, expected one    |
+--------------+---------------------------------------------------+----------------------------------------+
| floorplan,   | release 2.1's routed layout (ECO 2)               | FAIL, 13 items: die 167.778 x 114.480  |
| portrait     |                                                   | um, core 3,067 sites by 409 rows, the  |
|              |                                                   | second row's RAMs, cells and rows      |
|              |                                                   | where the rows should be, pin edges    |
+--------------+---------------------------------------------------+----------------------------------------+
| floorplan,   | the placed derivative with an M5 strap along each | FAIL, 2,288 of 2,288 RAM signal pins   |
| portrait     | RAM's pin edge (``portrait_grid_over_ram_pins.    | under an M5 supply shape               |
|              | tcl``)                                            |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| hand-off     | release 3.0's views against                       | FAIL, full and low hold at SS and TT   |
|              | ``handoff_signoff_full_low_hold_gap.json``        | 2.7 and 1.2 ps over the views' figures |
+--------------+---------------------------------------------------+----------------------------------------+
| bridge reset | release 3.0's routed database with three delay    | FAIL, margin -30.0 ps at SS            |
| order        | cells ahead of ``u_apb_reset_in_core``            |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| hand-off     | ECO 2's views against                             | FAIL, shift TT and FF hold 2.4 and 1.5 |
|              | ``handoff_signoff_shift_tt_ff_hold_gap.json``     | ps over the views' figures             |
+--------------+---------------------------------------------------+----------------------------------------+
| ECO 2 bench  | ``make eco2-bench-release-2-0``'s run on ECO 2's  | FAIL, presetn_stopped did not fail     |
| on 2.0       | RTL (its own patch added by hand)                 |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| exceptions   | a copy of the constraints with a false path from  | FAIL, matches no endpoint in full      |
|              | ``scan_en`` in the functional modes, and a bound  | mode, so it is stale; applies in no    |
|              | under a mode that does not exist                  | mode                                   |
+--------------+---------------------------------------------------+----------------------------------------+
| SLVT share   | ``slvt_over_limit.def``                           | FAIL, 2 of 5 cells, 40.00%             |
+--------------+---------------------------------------------------+----------------------------------------+
| idle power   | ``idle_power_busy_window.log``, whose idle window | FAIL, ratio 100.0%                     |
|              | is the full-load window                           |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| idle power   | ``idle_power_no_idle_window.log``                 | FAIL, no FIGURE idle_start_ns          |
+--------------+---------------------------------------------------+----------------------------------------+
| idle power   | a dump scope that is not in the dump              | FAIL, power analysis failed            |
+--------------+---------------------------------------------------+----------------------------------------+
| scan shift   | ``scan_chains_unread.tsv``                        | FAIL, unread line                      |
+--------------+---------------------------------------------------+----------------------------------------+
| scan shift   | the placed netlist with the SI pin of chain 5,    | FAIL, chain 5, 64 of 64 bits wrong     |
|              | position 100, disconnected                        |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| bridge reset | the ECO's routed database with three delay cells  | FAIL, margin -102.7 ps at SS and       |
| order        | added ahead of ``u_apb_reset_in_core``            | -40.4 ps at FF                         |
|              | (``bridge_reset_order_slow_link.tcl``)            |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| hand-off     | the views of r11 timed against sign-off, with the | FAIL, FF hold 1.7 ps better on the     |
| views        | router's own SPEF                                 | views than in sign-off, in each mode   |
+--------------+---------------------------------------------------+----------------------------------------+
| hand-off     | the views of r10 with the ``rd_valid`` pin taken  | FAIL, 7 faults: the LEF lacks          |
| views        | out of the LEF and the full-mode SS model copied  | ``rd_valid`` and differs from the GDS  |
|              | over the FF one                                   | labels; the FF model holds library     |
|              |                                                   | ``bongora_rsd_full_SS`` at 0.63 V and  |
|              |                                                   | 100 C, and its clock tree delay does   |
|              |                                                   | not fall from TT to FF                 |
+--------------+---------------------------------------------------+----------------------------------------+
| threshold-   | ``tests/cases/vt_pairs_moved_pin/``: an inverter  | FAIL, INVx1 differs: pin A (R vs SL)   |
| voltage      | in three threshold voltages whose SL twin has its |                                        |
| twins        | input pin 18 nm longer (run in CI)                |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| sign-off     | ``tests/cases/config_without_retimed.toml``, a    | FAIL, does not include                 |
| configs      | configuration without the shared entry (run in    | ``signoff/bongora_rsd.retimed.toml``   |
|              | CI)                                               |                                        |
+--------------+---------------------------------------------------+----------------------------------------+
| tool         | ``tools/versions.txt`` with its Yosys line        | FAIL, they differ from                 |
| versions     | changed to another version                        | ``tools/versions.txt`` (the diff is    |
|              |                                                   | printed)                               |
+--------------+---------------------------------------------------+----------------------------------------+
| hand-off     | the views of r16's recovered database with the    | FAIL, 3 faults: ``bongora_rsd_full_TT``|
| views        | leakage line taken out of the full-mode TT model  | states no cell_leakage_power; the low  |
|              | and the low-mode SS model's set to 1.4 mW         | SS model leaks no more than the RAMs,  |
|              |                                                   | and not more than at TT                |
+--------------+---------------------------------------------------+----------------------------------------+
| recovery     | the first version of ``flow/14_power1.tcl``,      | the stage stopped: full_slow setup     |
| stage's      | which changed registers too (run r15)             | 9.0 ps, under the guard of 10.0 ps;    |
| final check  |                                                   | low_fast hold 3.6 ps, from 3.6 ps      |
+--------------+---------------------------------------------------+----------------------------------------+

Release 1.2
-----------

``make power1-checks`` runs the checks of ``make eco1-checks`` (clock
tree, duty cycle and pulse width, SLVT share, idle power, scan shift,
exceptions, bridge reset order, floorplan) on the recovered database
(``build/power1/backend/14_power1.odb``) with the ECO's constraints,
writing to ``build/power1/checks/``. The recovery adds these:

- ``scripts/check_vt_pairs.py`` compares every cell of the kit's three
  cell LEFs with its twins in the other two threshold voltages: outline,
  site, symmetry, class, pin directions, uses and shapes, and the
  obstructions on every layer but the implant layer that marks the
  threshold voltage, whose rectangles must still agree. It fails on any
  difference, on a cell without all three twins and on a line it cannot
  read. On the kit it passes for 212 of 212 cells; the stage changes only
  twins that it lists as alike.
- ``scripts/check_configs.py`` fails when a configuration in ``signoff/``
  does not include one file of locked limits and
  ``signoff/bongora_rsd.retimed.toml``, or cannot be read.
- ``make tool-versions`` prints every tool's version and fails when the
  list differs from ``tools/versions.txt`` or a tool is missing. ``make
  signoff`` runs it first.
- The recovery stage checks itself after its passes: every slow scene's
  worst setup at least the 10 ps guard (or where it started, if lower),
  every scene's worst hold at least
  where it started (or the 5 ps margin), and no slew, capacitance or
  fanout limit broken with the test inputs free; any miss stops the stage.

``make power1-analysis`` and ``make power1-power`` are reports, not
checks: they judge nothing, and fail only when a tool session fails or a
table cannot be read. ``scripts/vt_slack.tcl`` times a layout in one mode
and corner with the clock tree built, as sign-off reads the port budgets.

Not checked by the project: the recovered layout's leakage at FF, and the
threshold voltage of cells by area.

Speed grade 1200
----------------

The grade runs every project check of release 1.2 on its recovered
database (``make g1200-checks``), with the period, the duty-cycle limit
(416 ps) and the bench of the grade, and adds these:

- ``make g1200-check-period`` writes each mode's constraints back from
  the timer and fails unless clk_hbm and every crossing bound are the
  period of ``constraints/g1200/bongora_rsd_period.sdc``, no 888.9 is
  left, and the design file and every bench run state the same period.
  The same check on release 1.0's constraint set must fail, and does.
- ``scripts/compare_floorplan.py`` fails unless units, die area, rows,
  every pin (supply pins included), the RAMs' places and orientations and
  the special nets of the grade's DEF equal those of release 1.2. Its
  first run failed on the grade's placement with the pins that the pin
  placer chose (620 of 1,255 pins moved, run r18).
- ``make g1200-xcheck`` is the four-state reset check on the grade's RTL.
- ``make g1200-unit-slack`` reports the worst setup slack by unit of the
  endpoint for a stage of the grade's layout. It is a report; it fails
  only when the table would be empty or a session fails.

Release 2.1
-----------

The grade with spare cells and ECO 2 run every project check of the grade
on their own databases (``make spare-checks``, ``make eco2-checks``), ECO
2's with its own bench for the idle-power workload and its four-state
check. The floorplan check also prints the utilization without the
spares (``note  510 spare cells, 66.43 um2: utilization 54.54% without
them``), and the comparison with release 1.2's DEF holds for both.
``make eco2-bench-release-2-0`` runs ECO 2's ``presetn_stopped`` on the
grade's RTL and fails unless the run fails there.

Release 3.0
-----------

The portrait derivative runs every project check of the grade on its
recovered database (``make portrait-checks``), with ECO 2's bench for the
idle-power workload and ECO 2's four-state check, and the period check on
its database. Its floorplan check (``make portrait-check-floorplan``, the
same script with ``CHECK_PLAN=portrait``) holds the layout to the plan of
the specification's *Portrait derivative (release 3.0)* in place of the
comparison with release 1.2's DEF:

- the settings' die and core, the die of 114.480 by 167.778 um (at most
  19,210 um2) and the core of 2,080 sites by 613 rows;
- utilization within a point of 54% with the spares, and at most 55%
  without them;
- slices 0 to 7 in the north row in facing pairs, west to east, flush
  with the north edge to within an M4 pitch and with the east edge,
  channels of 9 to 11 um, backs abutted; slice 8, the syndrome and tag
  RAMs under the east end of the north row as planned; each RAM's
  orientation, and every signal pin on its channel side and on an M4
  track;
- no cell and no row in the RAM rows, their channels or halos, and
  placement blockages over both rows;
- no M5 supply shape over any RAM signal pin, and M5 straps of VDD and
  VSS across every RAM;
- every pin on its edge and layer, the clock pins within 5 um of the
  middle of the west edge, ``rd_data`` in symbol order from west to east;
- supply pins, signal layers and the scan chains as for 1.x.

The bridge reset order check finds the request synchronizer's first
stage under either register name: its name ends in ``$_DFF_PN0_`` in the
layouts ECO'd from the grade and in ``$_DFF_P_`` in the derivative, whose
netlist is synthesized from ECO 2's RTL, where that stage has no reset.
The hand-off check allows the views to read full and low hold up to 2.5
ps better than sign-off at SS and 1.0 ps at TT: on release 3.0 the
worst hold there is ``apb_pwdata[3]`` into the bridge, whose capture
clock runs through the pclk test mux, and the two timers give that mux a
different output slew (13.0 against 20.6 ps at 1.20 fF).

``make portrait-check-floorplan-refusals`` runs it on the landscape
layout of release 2.1 (in CI the grade's placement) and on the placed
derivative with an M5 strap drawn along each RAM's pin edge
(``tests/cases/portrait_grid_over_ram_pins.tcl``), and fails unless both
are refused.

