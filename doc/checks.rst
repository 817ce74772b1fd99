Project checks
==============

Several targets of the specification are not measured by the sign-off
run: the clk_core tree budget, the duty cycle at ``clk_core_out``, the
share of SLVT cells, idle standard-cell power and the scan chains in
shift. Five scripts in ``scripts/`` cover them. Each prints one line that
starts with PASS or FAIL (REPORTED for the duty cycle) and gives its
figure, and exits nonzero on FAIL.
A check that cannot run fails as well: a missing database, netlist, dump
or chain file, a report section that is absent, a line that does not
parse, a failed tool session or a testbench that does not pass.

+----------------------+-------------------------------------+----------------------------------------------+
| make target          | limit                               | source of the limit                          |
+======================+=====================================+==============================================+
| ``check-clock-tree`` | clk_core skew at most 80 ps and     | *Bongora-RSD specification*, Clock tree      |
|                      | insertion at most 350 ps at SS      | budget                                       |
+----------------------+-------------------------------------+----------------------------------------------+
| ``check-duty-cycle`` | reported, not judged: the 444 ps    | *Bongora-RSD specification*, Clock mux       |
|                      | limit binds the switch-over run     |                                              |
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

Running the checks
------------------

The rules are in ``scripts/checks.mk``, which the Makefile includes after
``tools/tools.mk``. ``make -k checks`` runs all five and goes on past a
failure. The Tcl scripts run in the router's Tcl session with OpenROAD's
commands, and the two simulations take the simulator's command from the
``sim_netlist`` macro of ``tools/tools.mk``. Results and logs are written
to ``build/checks/``. Each check uses two threads.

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

Duty cycle
----------

``scripts/report_duty_cycle.tcl`` takes the rising-edge and falling-edge
delays from the clk_hbm port to ``clk_core_out`` in full mode at SS, TT and
FF, both from late arrivals. The distortion is the rise delay minus the
fall delay. The high phase at ``clk_core_out`` is half the period less the
distortion, and the low phase is half the period plus it. The script
prints the table and a line that starts with REPORTED, and fails only when
it cannot measure (a missing database, no clock tree, a failed session).

Half the clk_hbm period is 444.45 ps, so any distortion over 0.45 ps takes
a phase under 444 ps. The specification expects several picoseconds from
the cell delays alone and sets the 444 ps limit on the switch-over
simulation, which runs without cell delays. The table is therefore the
figure that the integration notes report, not a pass or a fail.

Not checked: the duty cycle of the source clock (taken as exactly 50%), the
low mode, the phases at the registers, jitter, and the spread between early
and late delays.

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

Latest figures
--------------

These figures come from ``make -k checks`` inside ``make signoff`` on the
routed layout of run r06 (``build/backend/11_eco.odb`` with its SPEF).

+--------------+----------+--------------------------------------------------------------+
| check        | result   | figure                                                       |
+==============+==========+==============================================================+
| clock tree   | PASS     | full SS skew 28.0 ps, insertion 325.7 ps; low SS skew        |
|              |          | 28.0 ps, insertion 329.9 ps                                  |
+--------------+----------+--------------------------------------------------------------+
| duty cycle   | REPORTED | shortest phase 432.7 ps at SS, distortion -11.8 ps           |
+--------------+----------+--------------------------------------------------------------+
| SLVT share   | PASS     | 2,667 of 50,696 cells, 5.26%                                 |
+--------------+----------+--------------------------------------------------------------+
| idle power   | PASS     | idle 1.393 mW, full load 18.452 mW, 7.5%                     |
+--------------+----------+--------------------------------------------------------------+
| scan shift   | PASS     | 16 chains of 274 and 275 flops                               |
+--------------+----------+--------------------------------------------------------------+

The same run gives these clk_core figures in full mode, in ps from the
clk_hbm port. The mean register arrival and ``clk_core_out`` are taken
midway between early and late. ``clk_core_out`` leaves from the mux
output, ahead of the root gates.

+--------+----------+----------+-------+---------------+------------------+-------------+
| corner | earliest | latest   | skew  | mean register | ``clk_core_out`` | distortion  |
|        | sink     | sink     |       | arrival       |                  |             |
+========+==========+==========+=======+===============+==================+=============+
| SS     | 297.7    | 325.7    | 28.0  | 287.9         | 144.9            | -11.8       |
+--------+----------+----------+-------+---------------+------------------+-------------+
| TT     | 212.8    | 232.3    | 19.5  | 208.4         | 108.6            | -7.0        |
+--------+----------+----------+-------+---------------+------------------+-------------+
| FF     | 165.7    | 185.1    | 19.4  | 164.5         | 88.7             | -4.4        |
+--------+----------+----------+-------+---------------+------------------+-------------+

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
