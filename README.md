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

![Routed layout, run r05](doc/figures/layout.png)

The picture is the routed layout of run r05 (167.8 by 114.5 um, RAM row
along the north edge), written by `scripts/doc_pictures.tcl`.

## Status

The design is **not signed off**. The last whole sign-off run (r05, on
commit 9fb2878) ended SIGNOFF FAIL: 27 checks passed, and hold in shift
mode and the run record failed. Two project checks miss their limits.
Every open item stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +35.4 ps, hold +10.0 ps (FF) | r05 sign-off |
| clock, low rate | 1333.4 ps, 40 ps uncertainty | setup +119.6 ps, hold +10.0 ps (FF) | r05 sign-off |
| scan shift | 10 ns, 300 ps uncertainty | setup +28.2 ps, **hold -131.3 ps** | r05 sign-off |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | bench, workload |
| fast-path latency | at most 7 cycles | 7 | bench, workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | bench, switchover |
| clk_core skew | at most 80 ps | 16.3 ps (full), 16.3 ps (low) | r05 project check |
| clk_core insertion, mux included | at most 350 ps at SS | 329.7 ps (full), **390.5 ps (low)** | r05 project check |
| idle standard-cell power | at most 15% of full load | 7.8% | r05 project check |
| SLVT cells | at most 35% | 5.4% | r05 project check |
| utilization | 53% | 53.3% | r05 sign-off |
| outline | 3:2, long side west to east | 167.8 by 114.5 um die | r04 |
| static IR drop | at most 3% per rail | 1.75% | r05 sign-off |
| signal routing | M1 to M7 | M2 to M7 | r05 sign-off |
| DRC, LVS | clean | 0 violations, LVS passed | r05 sign-off |
| cells | about 50,000 | 50,364 placed | r05 sign-off |

Closed: function (bench, coverage, mutants, gate simulation), logic
(equivalence, RTL match, structure, crossings), layout (placement, grid,
routing, power, IR drop), DRC and LVS, and setup and hold in full and
low mode. Open: hold in shift mode, the low-mode clock insertion delay,
and the run record. The RTL is not frozen yet.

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
