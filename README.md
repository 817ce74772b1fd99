# Bongora-RSD

Bongora-RSD is the read-path Reed-Solomon decoder of one HBM4 channel.
Every 64-byte read arrives as an RS(72,64) codeword over GF(256). The
decoder takes one codeword a cycle, corrects a failed pin in line, sends
codewords with up to four symbol errors to four slow-path engines, and
releases the data to the controller in order, with read credits, re-read
requests and APB registers. It is one flat ASAP7 block with about 50,000
standard cells and eleven 128x64 register-file macros, closed in three
modes (full rate on clk_hbm, low rate on clk_soc, scan shift) on one
layout, in two speed grades in one outline: releases 1.x at 1.125 GHz,
release 2.0 (speed grade 1200) at 1.2 GHz, and release 2.1, the grade
with 510 spare cells in its base layers and its first metal-only change
(ECO 2, which lets pclk stop during any reset). Release 3.0 is release
2.1's function laid out again in a 2:3 outline of the same area for a
tall slot, the PHY to the south and the controller to the north.

![Floorplan, run r11](doc/figures/floorplan.png)

The floorplan picture (RAM row with each RAM's orientation and pin edge,
cells coloured by unit, clock mux and root gates marked) is drawn by
`scripts/floorplan_picture.py` (`make floorplan-picture`) from the routed
layout of r11. The routed layout and congestion pictures of r11 are
`doc/figures/layout.png` and `doc/figures/congestion.png` (`make pictures`).
The ECO of release 1.1 adds one inverter and moves nothing, and the power
recovery of release 1.2 changes cells' threshold voltages alone, so the
pictures stand for both.

![Routed layout of speed grade 1200, run r20](doc/figures/g1200_layout.png)

The routed layout of release 2.0 (speed grade 1200) from run r20, drawn
by `make g1200-pictures`, which also draws its congestion map
(`doc/figures/g1200_congestion.png`). Outline, pins, RAM row and power
grid are those of 1.x.

![Floorplan of release 2.1 with its spare-cell clusters, run r23](doc/figures/spare_floorplan.png)

Release 2.1: the grade's cells by unit with the 510 spare cells in black
and each of the 34 clusters framed, two to a square where the APB block,
bridge, clock mux, dispatch, release and counters lie, one on every other
square over the syndrome and locator. Drawn by `make spare-pictures` from
the DEF of r23, which r25 rebuilt byte for byte.

![Floorplan of release 3.0, run r27](doc/figures/portrait_floorplan.png)

Release 3.0, the portrait derivative: die 114.480 by 167.778 um, the
eleven RAMs upright in two rows at the north edge (slices 0 to 7 in
facing pairs, slice 8, the syndrome and tag RAMs under the east end), read
inputs on the south edge, release and scheduler on the north, APB, clocks
and test on the west; 540 spare cells in 36 clusters placed with the
logic. Drawn by `make portrait-pictures`, which also draws the routed
layout (`doc/figures/portrait_layout.png`) and congestion map
(`doc/figures/portrait_congestion.png`), from the DEF of r27.

![Threshold voltage of each cell, release 1.1 (left) and 1.2 (right), run r17](doc/figures/vt_map.png)

Each cell of the routed layout of release 1.1 (left) and of release 1.2
(right) in the colour of its threshold voltage: RVT grey, LVT blue, SLVT
red; the RAMs are outlined. The SLVT cells that repair put in the four
slow-path engines went to LVT or RVT; 614 SLVT cells remain, 204 of them
in the clock tree and 410 registers and cells on the tightest paths. Drawn by `scripts/vt_map_picture.py` (`make power1-picture`) from
the DEFs of r15, byte for byte those of r16 and r17.

## Status

| release | commit | what it is | signed off |
|---|---|---|---|
| 3.0 | 0a0d68d (tag v3.0) | release 2.1's function laid out again in a 2:3 outline (114.480 by 167.778 um) for a tall slot, RAMs upright in two rows at the north edge, spares placed with the logic | r28 at the tag; r27 before it |
| 2.1 | ab10270 (tag v2.1) | speed grade 1200 with 510 spare cells in its base layers, and ECO 2 on them as a metal-only change (pclk may stop during any reset) | r25 at ab10270 |
| 2.0 | a35adec (tag v2.0) | speed grade 1200: release 1.1's function at 1.2 GHz, new slow-path dispatch, laid out again in the 1.x slot | r22 at the tag; r21 and r20 before it |
| 1.2 | 011412a (tag v1.2) | power recovery on the routed layout of 1.1 | r17, and again in r20, r21 and r22 |
| 1.1 | 1fb98e8 (tag v1.1) | ECO 1 (APB reset order into the core half) | r13; r14, r16, r17, r20 to r22 on the current tools |
| 1.0 | b5dd972 (tag v1.0) | first release | r11; r14, r16, r17, r20 to r22 on the current tools |

**Run r28**, `make signoff SIGNOFF_ARGS=--record` and then `make handoff`
from a clean checkout of 0a0d68d (tag v3.0), ended **SIGNOFF PASS** for
all seven configurations (28, 29, 29, 28, 29, 29 and 28 passed) with every
project check passed, rebuilt the six released DEFs byte for byte those
of r25 and the derivative's byte for byte that of r27, and left
`runs/signoff.csv` unchanged (`runs/r28_release_3_0.rst`). `make handoff` then built and checked the views of releases 1.2, 2.0, 2.1 and 3.0, all four checks passing.
On the derivative's views the APB inputs' hold reads 2.0 ps better at SS
than sign-off, which the check allows for a traced cause; take sign-off's
figure there (*Integration notes*, Release 3.0). Run r27 brought the
derivative up and compares it with 2.1 (`runs/r27_portrait_rows.rst`).
The commits after the tag change only documents and records.

Release 2.1: **run r25**, `make signoff SIGNOFF_ARGS=--record` and then `make handoff` from a clean checkout of ab10270, ended **SIGNOFF PASS** for all six configurations (28, 29, 29, 28, 29 and 29 passed) with every project check passed, rebuilt the three 1.x DEFs byte for byte those of r17 and the grade's byte for byte that of r20 to r22, rebuilt the spare-cell and ECO 2 DEFs byte for byte those of r23 and r24, and built the hand-off views of release 1.2, of the grade and of ECO 2, all three checks passing (`runs/r25_release_2_1.rst`). On ECO 2's views shift-mode hold on the scan inputs reads better than sign-off at every corner (1.3, 1.1 and 0.5 ps), which the check allows for traced causes; take sign-off's figures there (*Integration notes*, Release 2.1). The rows that r25 recorded for the two new configurations in `runs/signoff.csv` were committed after the tag, in 1b501d4, with the record and documents; no input of a stage differs.

Release 2.0: **run r22**, `make signoff SIGNOFF_ARGS=--record` and then `make handoff` from a clean checkout of a35adec (tag v2.0), ended **SIGNOFF PASS** for all four configurations (28, 29, 29 and 28 passed) with every project check passed, the grade's placed-netlist proof among them, rebuilt the three 1.x DEFs byte for byte those of r17 and the grade's byte for byte that of r20 and r21, and built the hand-off views of release 1.2 and of the grade, both checks passing (`runs/r22_release_2_0_tag.rst`; r21, `runs/r21_release_2_0.rst`, gave the same from dc2a50f). `make ci` on a fresh clone of a35adec with an empty HOME passed 28 of 28 steps in 861 s. The grade's views read shift-mode hold at SS 1.3 ps better than sign-off (path `scan_in[4]` to engine 2's `theta`), which the check allows up to 2.0 ps because the two timers give the scan clock test mux a different late output slew at the same load (25.0 against 32.4 ps, `runs/r20_release_2_0.rst`); take sign-off's figure there. After the tag, d76b04b mended `make g1200-handoff`, which in r21 and r22 placed release 1.0's netlist in the grade's flow folder and then the grade's again before building the views from the unchanged layout.

Release 2.1 is the grade's layout with 510 RVT spare cells in 34
clusters inserted into its free sites (every cell of 2.0 keeps its place
and master), and ECO 2, which rewires one AND2, one NOR2 and one OR2 of
them and 13 nets, so that pclk may stop during `rst_n` alone and during
the power-on reset (*Integration notes*, Release 2.1). Its RTL and bench
changes are patches in `eco/` on a copy of the grade's sources.

Release 2.0 keeps the outline, pins, RAM row and power grid of 1.x (the
floorplan comparison with release 1.2's DEF passes), and changes at the
ports only the clk_hbm frequency and the release rate under slow
codewords (*Integration notes*, Speed grade 1200). Its RTL and bench
changes are patches in `grade1200/` on a copy of the 1.1 sources; `rtl/`,
`tb/` and `eco/` are those of release 1.x.

Release 3.0 is the first layout of ECO 2's synthesized netlist: its
floorplan, pins, RAM arrangement, grid, spare grid and scan chains are its
own (*Bongora-RSD specification*, Portrait derivative), its timing at the
ports is the grade's, and its function and bench are release 2.1's. The
plan's column of rotated RAMs along the east edge did not route (run r26,
design review PD4), so the RAMs stay upright in two rows at the north
edge; the release and scheduler pins lie over the north row and reach
release across it on M5 to M7.

`signoff/pending` is empty. What each release contains, meets and leaves
open is in the *Release notes* (`doc/`). Open, and not part of the sign-off:
the setup margin at SS (3.0: 10.1 ps full, set by the recovery's guard;
2.1: 8.9 ps full, 1.2 ps of it lost to the
spares' tie nets beside an engine-3 path; 2.0: 10.1 ps; 1.2: 8.8 ps),
mutant 14 of 1.x, mutants 6 and 13 of 2.0, 2.1 and 3.0 and mutant 100 of
ECO 2 (2.1 and 3.0), which survive sign-off's draw with the reasoning of
the verification plan (an assertion of ECO 2's bench patch catches mutant
100 in the project's RTL runs), bursts of 13 or more slow codewords
in a row at full load in 2.0 (each adds about 14 cycles of occupancy), the
bench weaknesses listed there, the flow's shift-mode hold on scan inputs
(up to 3.7 ps more than sign-off's, `runs/r20_release_2_0.rst`), timing with the neighbours, crosstalk and
ATPG.

| target | limit (1.x) | release 1.2 (r17) | limit (2.0) | release 2.0 (r22) | release 2.1 (r25) | release 3.0 (r27) |
|---|---|---|---|---|---|---|
| clock, full rate | 888.9 ps at SS, 5% OCV, 27 ps uncertainty | setup +8.8 ps (SS), hold +3.7 ps (FF) | 833.3 ps, as 1.x otherwise | setup +10.1 ps (SS), hold +5.7 ps (FF) | setup +8.9 ps (SS), hold +5.8 ps (FF) | setup +10.1 ps (SS), hold +4.6 ps (FF) |
| clock, low and shift | 1333.4 ps and 10 ns | setup +8.8 and +97.0 ps (SS), hold +3.7 ps (FF) | the same | setup +12.1 and +18.6 ps (SS), hold +3.0 ps (FF, shift) | setup +12.0 and +18.5 ps (SS), hold +3.0 ps (FF, shift) | setup +10.4 and +125.3 ps (SS), hold +4.6 ps (FF, low), +6.5 ps (FF, shift) |
| slew, capacitance, fanout | Liberty and SDC limits | no violation | the same | no violation | no violation | no violation |
| standard-cell leakage, TT | (goal) at most 0.040 mW | 0.031 mW | (goal) at most 0.087 mW (1.1's) | 0.014 mW | 0.014 mW, spares included | 0.015 mW, spares included |
| fast-path throughput | at least 71.9 GB/s | 71.99 GB/s | at least 76.7 GB/s | 76.83 GB/s | 76.83 GB/s | 76.83 GB/s |
| release rate, one slow in 16 | none | (72.3 GB/s at 1.2 GHz on the 1.x dispatch) | at least 76.6 GB/s | 76.83 GB/s | 76.83 GB/s | 76.83 GB/s |
| fast-path latency | at most 7 cycles | 7 | at most 7 cycles | 7 | 7 | 7 |
| clk_core phase at switch-over | at least 444 ps | 444 ps | at least 416 ps | 416 ps | 416 ps | 416 ps |
| clk_core skew | at most 80 ps | 27.4 ps | the same | 17.4 ps | 17.4 ps | 14.1 ps |
| clk_core insertion, mux included | at most 350 ps at SS | 240.8 ps (full), 245.2 ps (low) | the same | 285.3 ps (full), 286.6 ps (low), LVT tree | 285.4 ps (full), 286.7 ps (low) | 268.2 ps (full), 269.7 ps (low) |
| idle standard-cell power | at most 15% of full load | 7.7% | the same | 8.3% (1.637 against 19.824 mW) | 8.3% (1.637 against 19.827 mW) | 7.4% (1.572 against 21.277 mW) |
| SLVT cells | at most 35% | 1.25% | the same | 0.04% (19 of 50,862, the clock mux and root gates) | 0.04% (19 of 51,372) | 0.04% (19 of 52,122) |
| IR drop | at most 3% | 1.75% (3 mW a RAM) | at most 3% (3.2 mW a RAM) | 1.86% | 1.86% | 1.79% |
| outline | die area at most 19,210 um2 | 19,207 um2 | the same | 19,207 um2, pins, RAMs and grid as 1.2 | 19,207 um2, as 2.0 | 19,207 um2, 114.480 by 167.778 um, long side south to north |
| bridge reset order | APB reset first | margin 221.9 ps (SS), 105.0 ps (FF) | the same | passes | passes | margin 294.6 ps (SS), 153.6 ps (FF) |
| cells | about 50,000 planned | 48,940 placed | the same | 50,862 placed | 51,372 placed, 510 of them spares | 52,122 placed, 540 of them spares |
| spare cells | none | none | none | none | 510 RVT in 34 clusters, 66.4 um2; utilization 54.91%, 54.54% without them | 540 RVT in 36 clusters, 70.3 um2; utilization 54.41%, 54.03% without them |

The release 3.0 column gives the sign-off figures and project checks of
r27, which r28 repeated from the tag (`runs/r27_portrait_rows.rst`, which compares each with 2.1 and
gives its cause); `runs/r26_portrait_column.rst` records the plan's RAM
column, which did not route. The release 2.1 column gives ECO 2's sign-off figures from r25 (the
spare-cell configuration's slacks differ by at most 0.1 ps; its records
are `runs/r23_spare_cells.rst`, `runs/r24_eco2.rst` and
`runs/r25_release_2_1.rst`). The release 2.0 column comes from r22, which
repeated the figures of r20 and r21, and r25 repeated it again. Records of
the grade: `runs/r18_grade_1200_bring_up.rst` (the 1.1 sources at 833.3
ps), `runs/r19_grade_1200_first_layout.rst` (first layout of its RTL, and
the two fixes it led to), `runs/r20_release_2_0.rst`,
`runs/r21_release_2_0.rst` and `runs/r22_release_2_0_tag.rst`. Release
1.2's column comes from run r17 at commit 011412a
(`runs/r17_release_1_2.rst`), whose three routed DEFs r20 to r22 and r25
rebuilt byte for byte. `runs/signoff.csv` holds the figures that the
sign-off runs of r25 recorded for all six configurations, and every run
is in `runs/runs.rst`.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It checks that every sign-off configuration includes the shared files,
runs the reference model's tests, the unit benches, the sign-off
command on the sources (lock, design, bench, mutants, coverage), the same
on the ECO's patched copy (lock, design, bench), the recovery's
configuration (lock, design), the comparison of the kit's
threshold-voltage twins (and its refusal of a twin with a moved pin), the
four-state reset check, synthesis with its equivalence proof, placement,
the placed netlist's proof, the early sign-off run on the placed DEF and
the floorplan check. For speed grade 1200 it adds the sign-off command on
the grade's sources (lock, design, bench, mutants, coverage), the grade's
unit benches, the long random bench run, the four-state check, synthesis
with its proof, placement with the placed netlist's proof, the floorplan
comparison with 1.x and the period check. For release 2.1 it adds the
spare-cell configuration's lock and design, the sign-off command on ECO
2's patched copy (lock, design, bench), its four-state check, and ECO 2's
`presetn_stopped` on the grade's RTL, which must fail. For release 3.0
it adds the derivative's configuration (lock, design), synthesis of ECO
2's sources and placement in the portrait floorplan with its spare cells,
the floorplan check on the placed design, and the check's refusal of the
grade's landscape placement and of a grid with M5 straps over the RAM
pins; the derivative's clock tree, routing and sign-off run only in `make
signoff`. On a fresh clone of the tag with an empty HOME it passed 36 of 36 steps
in 1,411 s with r28's `make signoff` running beside it; the four steps of
3.0 took 105 s of it. On a fresh clone of 4b6232a (the tag and its
records) with nothing else running it passed 36 of 36 steps in 1,025 s,
inside the 20 minutes aimed at. Other targets:

| what it does | release 1.x | speed grade 1200 | release 2.1 | release 3.0 |
|---|---|---|---|---|
| the sources: 1.x as committed; the grade's copy of the 1.1 sources with its patches | `rtl/`, `make eco1-src` | `make g1200-src` | `make eco2-src` (ECO 2's copy of the grade's) | ECO 2's |
| every run of the top-level testbench in the simulator | `make bench`, `make eco1-bench` | `make g1200-bench`; `make g1200-bench-long` for the long random run | `make eco2-bench`; `make eco2-bench-release-2-0` runs its presetn_stopped on 2.0, where it must fail | ECO 2's |
| a unit bench (datapath, engine, replay, ingress, regs) | `make unit-NAME` | `make g1200-unit-NAME` | `make eco2-unit-NAME` | ECO 2's |
| four-state reset check | `make xcheck` | `make g1200-xcheck` | `make eco2-xcheck` | ECO 2's |
| the Murphi models of the replay rules (outside CI) | `make model` | the same target (both pipelines) | the same target | the same target |
| synthesis, and its proof against the RTL | `make synth`, `make equiv` | `make g1200-synth`, `make g1200-equiv` | `make eco2-synth`, `make eco2-equiv` | ECO 2's |
| floorplan through detailed placement, and the placed netlist's proof | `make flow` | `make g1200-flow`, `make g1200-equiv-placed` | the grade's | `make portrait-flow` (ECO 2's synthesis, then placement), `make portrait-place`, `make portrait-equiv-placed` |
| clock tree through GDS, ECO stage, power recovery | `make backend`, `make eco1-layout`, `make power1-layout` | `make g1200-layout` (finish, ECO and recovery) | `make spare-layout` (spares), `make eco2-layout` (ECO 2 and its timing with sign-off's extraction) | `make portrait-layout` (tree to GDS, ECO and recovery) |
| project checks (clock tree, duty cycle and pulse width, SLVT, idle power, scan, exceptions; bridge reset order from ECO 1) | `make -k checks`, `make eco1-checks`, `make power1-checks` | `make g1200-checks` | `make spare-checks`, `make eco2-checks` | `make portrait-checks` |
| floorplan check, and comparison with release 1.2's DEF | `make check-floorplan`, `make eco1-check-floorplan`, `make power1-check-floorplan` | `make g1200-check-floorplan`, `make g1200-check-placed-floorplan` | `make spare-check-floorplan`, `make eco2-check-floorplan` (with utilization without spares) | `make portrait-check-floorplan` against the plan, not 1.2's DEF; `make portrait-check-placed-floorplan`; `make portrait-check-floorplan-refusals` |
| the period in every file that holds it | none | `make g1200-check-period` | as the grade | as the grade, in `make portrait-checks` |
| worst setup slack by unit at placement | none | `make g1200-unit-slack` | none | `make portrait-unit-slack` |
| where the LVT and SLVT cells came from, power by group and unit | `make power1-analysis`, `make power1-power` | none | none | none |
| the tools' versions against `tools/versions.txt` | `make tool-versions` | the same | the same | the same |
| hand-off views and their check | `make handoff-views` (1.2); `make handoff` builds all four | `make g1200-handoff` | `make eco2-handoff` | `make portrait-handoff` |
| layout, congestion and floorplan pictures in `doc/figures` | `make pictures`, `make floorplan-picture`, `make power1-picture` | `make g1200-pictures` | `make spare-pictures` | `make portrait-pictures` |
| sign-off run and project checks | part of `make signoff` | `make g1200-signoff` | `make spare-signoff`, `make eco2-signoff` | `make portrait-signoff` |
| every stage from a clean checkout, the equivalence proofs, the sign-off runs and the project checks of all seven configurations (1.0, ECO 1, the recovery, the grade, the grade with spares, ECO 2, the portrait derivative) | `make signoff` | (included) | (included) | (included) |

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
| `murphi/` | models of the replay, credit and re-read rules, and of the grade's replay pipeline |
| `constraints/` | SDC for the modes full, low and shift; `eco1/` those of the ECO; `g1200/` those of the grade, with its period in `bongora_rsd_period.sdc` |
| `grade1200/` | speed grade 1200: RTL and bench patches on the 1.1 sources, design file, flow settings and make rules, and the make rules of its spare cells |
| `portrait/` | the portrait derivative (release 3.0): flow settings and make rules |
| `eco/` | RTL and testbench patches of ECO 1 and of ECO 2 (on the grade's sources), ECO 1's changed registers, their design files and make rules |
| `flow/` | one script a stage, floorplan to ECO, the functional ECO, the power recovery, the spare cells, ECO 2, the portrait floorplan and its spare cells at placement, and the hand-off, with the make rules |
| `scripts/` | project checks, CI steps and the README picture |
| `tools/` | tool commands, synthesis script, equivalence jobs, tool versions |
| `signoff/` | sign-off configurations (release 1.0, ECO 1, power recovery, speed grade 1200, the grade with spare cells, ECO 2, the portrait derivative), locked limits of 1.x, of the grade and of the derivative, the shared `[[retimed]]` entry, open items |
| `doc/` | specification, interface, design review, verification plan, checks, integration notes with the pin table of 3.0 (generated), release notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, with their generators |
