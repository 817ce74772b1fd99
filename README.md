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
The ECO of release 1.1 adds one inverter and moves nothing, so the
pictures stand for it too.

## Status

**Release 1.1 is commit 1fb98e8, signed off (run r13).** `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit rebuilt
release 1.0 and its sign-off (**SIGNOFF PASS**), then built ECO 1 on the
routed database of release 1.0 and ran its own configuration,
`signoff/bongora_rsd_eco1.toml` (**SIGNOFF PASS**), with every project
check passed for both. `make handoff` in the same checkout built every
view from the ECO's database, and its check passed. ECO 1 lets pclk stop
while `presetn` is asserted: the core half of the APB bridge now takes the
APB reset from the pclk reset synchronizer, so no request is taken twice.
It adds one cell and routes three nets again; ports, pins, outline,
placement and clock tree are those of release 1.0. The hand-off SPEF is
now extracted as sign-off extracts, and the views read hold within
0.1 ps of sign-off.

**Release 1.0 is commit b5dd972 (tag v1.0), signed off (run r11).** Its
RTL and testbench are frozen; `make` still rebuilds its database.

`signoff/pending` is empty. What each release contains, what it meets and
what was not run are in `doc/release_notes.rst`. Open, and not part of
the sign-off: mutant 14, which survives with the reasoning of the
verification plan, the weaknesses listed there, timing with the
neighbours, power recovery (leakage 0.100 mW at TT, SLVT 11.3%),
crosstalk and ATPG.

| target | limit | measured (release 1.1) | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +48.1 ps (SS), hold +3.7 ps (FF) | r13 ECO sign-off |
| clock, low and shift | 1333.4 ps and 10 ns | setup +115.0 and +159.5 ps (SS), hold +3.7 ps (FF) | r13 ECO sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | no violation | r13 ECO sign-off |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | r13 ECO sign-off, bench workload |
| fast-path latency | at most 7 cycles | 7 | r13 ECO sign-off, bench workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | r13 ECO sign-off, bench switchover |
| clk_core skew | at most 80 ps | 27.4 ps | r13 ECO project check |
| clk_core insertion, mux included | at most 350 ps at SS | 240.8 ps (full), 245.2 ps (low) | r13 ECO project check |
| idle standard-cell power | at most 15% of full load | 7.9% (1.450 against 18.294 mW) | r13 ECO project check |
| SLVT cells | at most 35% | 11.28% | r13 ECO project check |
| IR drop | at most 3% | 1.75% | r13 ECO sign-off |
| outline | die area at most 19,210 um2 | 19,207 um2 (167.778 by 114.480 um) | r13 ECO sign-off |
| ECO size | (ECO goals) 10 added, 20 removed, none resized or moved, 10 nets | 1 added, 0 removed, 0 resized, 0 moved, 3 nets | r13 ECO sign-off |
| bridge reset order | APB reset first | margin 221.9 ps (SS), 105.0 ps (FF) | r13 ECO project check |
| cells | about 50,000 planned | 48,940 placed | r13 |

Every figure comes from run r13 at commit 1fb98e8; release 1.0 measured
the same values in r11 at commit b5dd972, but for one cell fewer. The
records are `runs/r13_release_1_1.rst`, `runs/r12_eco1.rst` and
`runs/r11_release.rst`, `runs/signoff.csv` holds the figures that the
sign-off runs of r13 recorded for both configurations, and every run is in
`runs/runs.rst`.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the unit benches, the sign-off
command on the sources (lock, design, bench, mutants, coverage), the same
on the ECO's patched copy (lock, design, bench), the four-state
reset check, synthesis with its equivalence proof, placement, the placed
netlist's proof, the early sign-off run on the placed DEF and the
floorplan check, and takes about eleven minutes. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in the simulator |
| `make unit-NAME` | a unit bench (datapath, engine, replay, ingress, regs) |
| `make model` | the Murphi models of the replay rules (outside CI) |
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make flow` | floorplan through detailed placement |
| `make backend` | clock tree through GDS and the ECO stage |
| `make -k checks` | the project checks of clock tree, duty cycle and pulse width, SLVT, idle power, scan and exceptions |
| `make eco1-src`, `make eco1-bench` | the patched copy of the ECO in `build/eco1/src`, and every bench run on it |
| `make eco1-layout`, `make eco1-checks` | the ECO on the routed 1.0 database, and its project checks |
| `make handoff` | hand-off views from the ECO's routed layout, then their check |
| `make pictures`, `make floorplan-picture` | the layout, congestion and floorplan pictures in `doc/figures` |
| `make signoff` | every stage from a clean checkout, the sign-off run and the checks, then the same for the ECO |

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
| `constraints/` | SDC for the modes full, low and shift; `eco1/` those of the ECO |
| `eco/` | RTL and testbench patches of ECO 1, its changed registers, design file and make rules |
| `flow/` | one script a stage, floorplan to ECO, the functional ECO and the hand-off, with the make rules |
| `scripts/` | project checks, CI steps and the README picture |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, checks, integration notes, release notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, with their generators |
