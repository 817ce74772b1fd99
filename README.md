# Bongora-RSD

Bongora-RSD is the read-path Reed-Solomon decoder of one HBM4 channel.
Every 64-byte read arrives as an RS(72,64) codeword over GF(256). The
decoder takes one codeword a cycle, corrects a failed pin in line, sends
codewords with up to four symbol errors to four slow-path engines, and
releases the data to the controller in order, with read credits, re-read
requests and APB registers. It is one flat ASAP7 block at 1.125 GHz with
about 50,000 standard cells and eleven 128x64 register-file macros, closed
in three modes (full rate on clk_hbm, low rate on clk_soc, scan shift) on
one layout.

![Routed layout, run r06](doc/figures/layout.png)

The picture is the routed layout of run r06 (167.8 by 114.5 um, RAM row
along the north edge under the routing); its congestion map is
`doc/figures/congestion.png`. Both are written by `scripts/doc_pictures.tcl`
(`make pictures`).

## Status

The design passes sign-off. `make signoff`, run from a clean checkout of
commit cc942dc, rebuilt every stage from the RTL to GDS, passed every project
check and ended **SIGNOFF PASS** (29 checks passed, the run record among
them; frozen, antenna, rebuilt, levels and faults not applicable). Its
netlist and routed DEF were byte for byte those of run r06.

| target | limit | measured | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +24.4 ps (SS), hold +7.1 ps (FF) | r06 sign-off |
| clock, low rate | 1333.4 ps, 40 ps uncertainty | setup +46.6 ps (SS), hold +7.1 ps (FF) | r06 sign-off |
| scan shift | 10 ns, 300 ps uncertainty | setup +49.7 ps (SS), hold +7.1 ps (FF) | r06 sign-off |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | bench, workload |
| fast-path latency | at most 7 cycles | 7 | bench, workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | bench, switchover |
| clk_core skew | at most 80 ps | 28.0 ps (full and low) | r06 project check |
| clk_core insertion, mux included | at most 350 ps at SS | 325.7 ps (full), 329.9 ps (low) | r06 project check |
| idle standard-cell power | at most 15% of full load | 7.5% (1.39 against 18.45 mW) | r06 project check |
| SLVT cells | at most 35% | 5.3% | r06 project check |
| utilization | 53% | 53.3% | r06 sign-off |
| outline | 3:2, long side west to east | 167.8 by 114.5 um die | r04 |
| static IR drop | at most 3% per rail | 1.75% (12.2 mV) | r06 sign-off |
| signal routing | M1 to M7 | M2 to M7 | r06 sign-off |
| DRC, LVS | clean | 0 violations, LVS passed | r06 sign-off |
| cells | about 50,000 | 50,696 placed | r06 sign-off |

The figures come from run r06, rebuilt unchanged by `make signoff` at commit cc942dc. Every run is in `runs/runs.rst`,
with a record of each that decided something. The duty-cycle distortion
of clk_core at the port (the shortest phase is 432.7 ps at SS with cell
delays) is reported for integration in `doc/integration.rst`; the 444 ps
limit binds the switch-over simulation, which the bench meets. Two items
of `signoff/pending` note where the locked limits misstate the
specification (the planned cell count and the budget of
`sch_reread_ready`). The RTL is frozen at commit 009ab70.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the unit benches, the sign-off
command on the sources (lock, design, bench, mutants), the four-state
reset check, synthesis with its equivalence proof, placement, the placed
netlist's proof, the early sign-off run on the placed DEF and the
floorplan check, and takes about ten minutes. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in the simulator |
| `make unit-NAME` | a unit bench (datapath, engine, replay, ingress, regs) |
| `make model` | the Murphi models of the replay rules (outside CI) |
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make flow` | floorplan through detailed placement |
| `make backend` | clock tree through GDS and the ECO stage |
| `make -k checks` | the project checks of clock tree, duty cycle, SLVT, idle power and scan |
| `make signoff` | every stage from a clean checkout, then the sign-off run and the checks |

Build results go to `build/`, which may be a link to a cache folder.

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (default /opt/orfs/flow), OpenROAD and KLayout, Verilator,
Python 3, rumur for `make model`, and the installed sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS counts as
signed off. Synthesis, place and route, simulation and equivalence use
the tools listed in `tools/README.rst`, which also says which tool runs
each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `bongora_rsd` is the top |
| `sim/` | the two-port simulation model of the register file |
| `tb/` | top-level testbench, unit benches in `tb/unit/`, four-state check |
| `model/` | reference model in Python with its tests and vector generator |
| `murphi/` | models of the replay, credit and re-read rules |
| `constraints/` | SDC for the modes full, low and shift |
| `flow/` | one script a stage, floorplan to ECO, with the make rules |
| `scripts/` | project checks, CI steps and the README picture |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, checks, integration notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, with their generators |
