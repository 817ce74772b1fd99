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
The ECO of release 1.1 adds one inverter and moves nothing, and the power
recovery of release 1.2 changes cells' threshold voltages alone, so the
pictures stand for both.

![Threshold voltage of each cell, release 1.1 (left) and 1.2 (right), run r17](doc/figures/vt_map.png)

Each cell of the routed layout of release 1.1 (left) and of release 1.2
(right) in the colour of its threshold voltage: RVT grey, LVT blue, SLVT
red; the RAMs are outlined. The SLVT cells that repair put in the four
slow-path engines went to LVT or RVT; 614 SLVT cells remain, 204 of them
in the clock tree and 410 registers and cells on the tightest paths. Drawn by `scripts/vt_map_picture.py` (`make power1-picture`) from
the DEFs of r15, byte for byte those of r16 and r17.

## Status

**Release 1.2 is commit 011412a (tag v1.2), signed off (run r17).** It
recovers leakage on the routed layout of release 1.1: 10,274 cells off the
clock network take a higher threshold voltage of the same function and
drive; no cell moves and no wire changes. Standard-cell leakage at TT falls
from 0.087 to 0.031 mW in sign-off's workload run (goal 0.040 mW), and the
SLVT share from 11.28% to 1.25%. `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of that commit rebuilt release 1.0, ECO 1 and the recovery
and ended **SIGNOFF PASS** for all three configurations
(`signoff/bongora_rsd.toml`, `signoff/bongora_rsd_eco1.toml`,
`signoff/bongora_rsd_power1.toml`), with every project check passed, and
`make handoff` in the same checkout built every view from the recovered
database, the Liberty views with the block's leakage, and its check
passed. Run r16 had signed off commit c98ed57 the same way, but its
timing views stated no leakage; 011412a adds it to the views and their
check, and changes nothing that `make signoff` builds.

**Release 1.1 is commit 1fb98e8 (tag v1.1), release 1.0 commit b5dd972
(tag v1.0).** Both were signed off on the earlier machine (runs r13 and
r11). On the current tools (sign-off command 1.6d with Yosys 0.69+post,
`tools/versions.txt`) the release commits themselves end SIGNOFF FAIL on
the rtl check, whose RTL reader names two register arrays apart from the
netlist. Commit baae6e5 adds a shared `[[retimed]]` entry for them, and
from it both releases end **SIGNOFF PASS** again on the current tools,
with the same routed DEFs byte for byte (run r14, and again in r16 and r17).

`signoff/pending` is empty. What each release contains, what it meets and
what was not run are in `doc/release_notes.rst`. Open, and not part of
the sign-off: mutant 14, which survives with the reasoning of the
verification plan, the weaknesses listed there, the setup margin at SS,
now 8.8 ps in full and low mode against 48.1 and 115.0 ps before the
recovery, timing with the neighbours, crosstalk and ATPG.

| target | limit | measured (release 1.2) | run |
|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +8.8 ps (SS), hold +3.7 ps (FF) | r17 sign-off |
| clock, low and shift | 1333.4 ps and 10 ns | setup +8.8 and +97.0 ps (SS), hold +3.7 ps (FF) | r17 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | no violation | r17 sign-off |
| standard-cell leakage, TT | (release goal) at most 0.040 mW | 0.031 mW (release 1.1: 0.087) | r17 sign-off |
| standard-cell leakage, SS | reported | 0.234 mW in the full-load window (release 1.1: 0.591) | r16 analysis |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | r17 sign-off, bench workload |
| fast-path latency | at most 7 cycles | 7 | r17 sign-off, bench workload |
| clk_core phase at switch-over | at least 444 ps | 444 ps | r17 sign-off, bench switchover |
| clk_core skew | at most 80 ps | 27.4 ps | r17 project check |
| clk_core insertion, mux included | at most 350 ps at SS | 240.8 ps (full), 245.2 ps (low) | r17 project check |
| idle standard-cell power | at most 15% of full load | 7.7% (1.385 against 18.071 mW) | r17 project check |
| SLVT cells | at most 35% | 1.25% (614 of 48,940) | r17 project check |
| IR drop | at most 3% | 1.75% | r17 sign-off |
| outline | die area at most 19,210 um2 | 19,207 um2 (167.778 by 114.480 um) | r17 sign-off |
| recovery size | (goals) none added, removed or moved, no net rerouted | 0, 0, 0, 0; 10,274 resized | r17 sign-off |
| bridge reset order | APB reset first | margin 221.9 ps (SS), 105.0 ps (FF) | r17 project check |
| cells | about 50,000 planned | 48,940 placed | r17 |

Every figure comes from run r17 at commit 011412a, but the SS leakage,
from the analysis of r16 at c98ed57 on the same DEF; r15 and r16 measured
the same figures. The records are `runs/r17_release_1_2.rst`,
`runs/r16_release_1_2.rst`,
`runs/r15_power_recovery.rst` and `runs/r14_rtl_check_names.rst`;
`runs/signoff.csv` holds the figures that the sign-off runs of r17
recorded for all three configurations, and every run is in
`runs/runs.rst`.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It checks that every sign-off configuration includes the shared files,
runs the reference model's tests, the unit benches, the sign-off
command on the sources (lock, design, bench, mutants, coverage), the same
on the ECO's patched copy (lock, design, bench), the recovery's
configuration (lock, design), the comparison of the kit's
threshold-voltage twins (and its refusal of a twin with a moved pin), the
four-state reset check, synthesis with its equivalence proof, placement, the placed
netlist's proof, the early sign-off run on the placed DEF and the
floorplan check, and took 498 s on commit 011412a. Other targets:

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
| `make power1-layout`, `make power1-checks` | the power recovery on the ECO's routed database, and its project checks |
| `make power1-analysis`, `make power1-power` | where the LVT and SLVT cells came from, their slack, and power by group, threshold voltage and unit at TT and SS, before and after the recovery |
| `make tool-versions` | the tools' versions against `tools/versions.txt` |
| `make handoff` | hand-off views from the recovered routed layout, then their check |
| `make pictures`, `make floorplan-picture` | the layout, congestion and floorplan pictures in `doc/figures` |
| `make signoff` | the tools' versions, every stage from a clean checkout, the equivalence proofs, the sign-off runs and the project checks of release 1.0, ECO 1 and the power recovery |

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
| `flow/` | one script a stage, floorplan to ECO, the functional ECO, the power recovery and the hand-off, with the make rules |
| `scripts/` | project checks, CI steps and the README picture |
| `tools/` | tool commands, synthesis script, equivalence jobs, tool versions |
| `signoff/` | sign-off configurations (release 1.0, ECO 1, power recovery), locked limits, the shared `[[retimed]]` entry, open items |
| `doc/` | specification, interface, design review, verification plan, checks, integration notes, release notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, with their generators |
