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

![Floorplan, run r06](doc/figures/floorplan.png)

The floorplan picture (RAM row with each RAM's pin edge, cells coloured by
unit, clock mux and root gates marked) is drawn by
`scripts/floorplan_picture.py` (`make floorplan-picture`) from the routed
layout of r06; the placement of r09 differs only in detail and was not
redrawn, because the script stopped on a label it could not place. The
routed layout and congestion pictures of r06 are `doc/figures/layout.png`
and `doc/figures/congestion.png` (`make pictures`).

## Status

**The block is not signed off at its latest run.** `make signoff` from a
clean checkout of commit 85e29bd (run r09) rebuilt every stage and passed
every project check, but the sign-off run ended **SIGNOFF FAIL**: 25 checks
passed, and two failed, which are open in `signoff/pending`:

- electrical: 12 pins at the clk_hbm input of the core test mux see 409 ps
  of slew at SS against 320 ps, in every mode;
- exceptions: the four scan-link bounds between pclk and clk_core match no
  path in sign-off's count.

The last run that signed off is r06 (commit cc942dc, SIGNOFF PASS). Release
1.0 is not declared. `make handoff` built every view from r09, and its
check failed on a 1.4 ps difference at FF between the stand-alone and the
committed SDC.

| target | limit | measured | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +47.7 ps (worst over modes, SS), hold +3.8 ps (FF) | r09 sign-off |
| clock, low and shift | 1333.4 ps and 10 ns | met, within the worst above | r09 sign-off |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | bench, workload |
| fast-path latency | at most 7 cycles | 7 | bench, workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | bench, switchover |
| clk_core skew | at most 80 ps | 27.6 ps | r09 project check |
| clk_core insertion, mux included | at most 350 ps at SS | 241.0 ps (full), 245.3 ps (low) | r09 project check |
| idle standard-cell power | at most 15% of full load | 7.9% (1.45 against 18.29 mW) | r09 project check |
| SLVT cells | at most 35% | 11.3% | r09 project check |
| outline | die area at most 19,210 um2 | 19,207 um2 (167.778 by 114.480 um) | r09 sign-off |
| hold buffers | (no limit) | 360, against 2,279 in r06 | r09 flow reports |
| slew | Liberty and SDC limits | 409 ps at 12 pins at SS, over 320 ps | r09 sign-off, open |
| cells | about 50,000 planned | 48,946 placed | r09 |

The figures come from run r09 at commit 85e29bd; its record is
`runs/r09_read_input_ports.rst`, and every run is in `runs/runs.rst`.
`runs/signoff.csv` still holds the figures of r06, because the r09 run
failed before its record. The RTL is frozen at commit 009ab70.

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
| `make -k checks` | the project checks of clock tree, duty cycle and pulse width, SLVT, idle power, scan and exceptions |
| `make handoff` | hand-off views from the routed layout, then their check |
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
