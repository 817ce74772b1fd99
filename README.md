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

![Floorplan, run r11](doc/figures/floorplan.png)

The floorplan picture (RAM row with each RAM's orientation and pin edge,
cells coloured by unit, clock mux and root gates marked) is drawn by
`scripts/floorplan_picture.py` (`make floorplan-picture`) from the routed
layout of r11. The routed layout and congestion pictures of r11 are
`doc/figures/layout.png` and `doc/figures/congestion.png` (`make pictures`).

## Status

**Release 1.0 is commit b5dd972, signed off.** `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit (run r11)
rebuilt every stage, passed every project check and ended **SIGNOFF PASS**
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). `make handoff` in the same checkout built every view, and its
check passed. `signoff/pending` is empty. What release 1.0 contains, what
it meets and what was not run are in `doc/release_notes.rst`.

Open, and not part of the sign-off: the two mutant survivors and the
weaknesses listed in the verification plan, timing with the neighbours,
power recovery (leakage 0.100 mW at TT, SLVT 11.3%), and the 1.7 ps gap
in FF hold between the hand-off views and sign-off, whose cause was not
traced.

| target | limit | measured | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +48.1 ps (SS), hold +3.7 ps (FF) | r11 sign-off |
| clock, low and shift | 1333.4 ps and 10 ns | setup +115.0 and +159.5 ps (SS), hold +3.7 ps (FF) | r11 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | no violation | r11 sign-off |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | r11 sign-off, bench workload |
| fast-path latency | at most 7 cycles | 7 | r11 sign-off, bench workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | r11 sign-off, bench switchover |
| clk_core skew | at most 80 ps | 27.4 ps | r11 project check |
| clk_core insertion, mux included | at most 350 ps at SS | 240.8 ps (full), 245.2 ps (low) | r11 project check |
| idle standard-cell power | at most 15% of full load | 7.9% (1.450 against 18.294 mW) | r11 project check |
| SLVT cells | at most 35% | 11.28% | r11 project check |
| IR drop | at most 3% | 1.75% | r11 sign-off |
| outline | die area at most 19,210 um2 | 19,207 um2 (167.778 by 114.480 um) | r11 sign-off |
| hold buffers | (no limit) | 352, against 2,279 in r06 | r11 flow reports |
| cells | about 50,000 planned | 48,939 placed | r11 |

Every figure comes from run r11 at commit b5dd972; its record is
`runs/r11_release.rst`, `runs/signoff.csv` holds the figures that its
sign-off run recorded, and every run is in `runs/runs.rst`. The RTL is
frozen at commit 009ab70.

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
| `make pictures`, `make floorplan-picture` | the layout, congestion and floorplan pictures in `doc/figures` |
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
| `doc/` | specification, interface, design review, verification plan, checks, integration notes, release notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, with their generators |
