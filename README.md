# Bongora-RSD

Bongora-RSD is the read-path Reed-Solomon decoder of one HBM4 channel.
Every 64-byte read arrives as an RS(72,64) codeword over GF(256). The
decoder takes one codeword a cycle, corrects a failed pin in line, sends
codewords with up to four symbol errors to four slow-path engines, and
releases the data to the controller in order, with read credits, re-read
requests and APB registers. It is one flat ASAP7 block of about 52,000
standard cells and eleven 128x64 register-file macros, closed in three
modes (full rate on clk_hbm, low rate on clk_soc, scan shift) on one
layout. The hand-off carries three releases, each with ECO 3: 1.3 at
1.125 GHz in the 3:2 outline, 2.2 at 1.2 GHz in the same outline, and
3.1 at 1.2 GHz in a 2:3 outline of 114.480 by 167.778 um for a tall
slot, with the PHY to the south and the controller to the north.

<img src="doc/figures/portrait_floorplan.png" width="420" alt="Release 3.0 and 3.1, cells by unit and the RAM rows, run r27">

Release 3.1 has the layout of 3.0 (run r27) with one pin moved: cells
coloured by unit, the eleven RAMs upright in two rows at the north edge,
the 36 spare-cell clusters framed. Drawn by `make portrait-pictures` from
the routed DEF of r27, which r28 to r30 rebuilt byte for byte. The
pictures of every release are in the *Release notes*.

## Status

| release | commit | what it is | signed off |
|---|---|---|---|
| 3.1 | 329e56a (tag v3.1) | ECO 3 on 3.0: a core-domain access while clk_core is stopped completes with pslverr | r30 |
| 2.2 | 329e56a (tag v2.2) | ECO 3 on 2.1 | r30 |
| 1.3 | 329e56a (tag v1.3) | ECO 3 on 1.2 | r30 |
| 3.0 | 0a0d68d (tag v3.0) | release 2.1's function laid out again in a 2:3 outline for a tall slot | r29, r28 at the tag, r27 |
| 2.1 | ab10270 (tag v2.1) | speed grade 1200 with 510 spare cells and ECO 2 on them (pclk may stop during any reset) | r29, r28, r25 |
| 2.0 | a35adec (tag v2.0) | speed grade 1200: release 1.1's function at 1.2 GHz with a new slow-path dispatch | r29, r28, r22 |
| 1.2 | 011412a (tag v1.2) | power recovery on the routed layout of 1.1 | r29, r28, r17 |
| 1.1 | 1fb98e8 (tag v1.1) | ECO 1 (APB reset order into the core half) | r29, r28, r13 |
| 1.0 | b5dd972 (tag v1.0) | first release, clk_hbm at 1.125 GHz | r29, r28, r11 |

In releases 1.0 to 3.0 a core-domain APB access made after a power-on
with clk_hbm stopped, before software selects clk_soc, hangs until
`presetn` (*Release notes*, ECO 3), so only 1.3, 2.2 and 3.1 are handed
over.

**Run r30**, `make eco3-signoff SIGNOFF_ARGS=--record` and then `make
handoff` from a clean checkout of 329e56a, ended **SIGNOFF PASS** for
releases 1.3, 2.2 and 3.1 (29 passed each) with every project check
passed, rebuilt the seven routed DEFs of releases 1.0 to 3.0 byte for byte
as r29 did, and built and checked the hand-off views of the three
releases, all passing (`runs/r30_eco3.rst`). The commits after 329e56a
change CI and documents only.

## Targets and results

Release 3.1 against its locked limits, which are the grade's with a die
area of at most 19,210 um2. Every figure is from run r30
(`runs/r30_eco3.rst`). Setup and hold figures are estimates: the paths
that set them include paths into and out of the RAMs, whose only timing
view is typical (0.7 V, 25 C) and is derated by 10% in cell delay. The
*Integration notes*, ECO 3, give the worst slack into and out of the RAMs
by mode and corner. The figures of every release are in the *Release
notes*, Figures by release.

| target | limit | release 3.1 |
|---|---|---|
| clock, full rate | 833.3 ps at SS, 5% OCV, 27 ps uncertainty | setup +10.1 ps (SS), hold +4.6 ps (FF), estimates |
| clock, low rate and scan shift | 1333.4 ps and 10 ns | setup +10.4 and +125.3 ps (SS), hold +4.6 and +6.5 ps (FF), estimates |
| worst path into or out of a RAM, full rate | none | setup +10.2 ps (SS), hold +7.0 ps (FF), estimates |
| slew, capacitance, fanout | Liberty and SDC limits | no violation |
| fast-path throughput | at least 76.7 GB/s | 76.83 GB/s |
| release rate, one slow codeword in 16 | at least 76.6 GB/s | 76.83 GB/s |
| fast-path latency | at most 7 cycles | 7 |
| clk_core phase at switch-over | at least 416 ps | 416 ps |
| clk_core skew | at most 80 ps | 14.1 ps |
| clk_core insertion, mux included | at most 350 ps at SS | 268.2 ps (full), 269.7 ps (low) |
| standard-cell leakage, TT | (goal) at most 0.087 mW | 0.015 mW, spares included |
| idle standard-cell power | at most 15% of full load | 7.4% (1.572 against 21.277 mW) |
| SLVT cells | at most 35% | 0.04% (19 of 52,122) |
| IR drop | at most 3% (3.2 mW a RAM) | 1.79% |
| die area | at most 19,210 um2 | 19,207 um2 (114.480 by 167.778 um) |
| bridge reset order | APB reset first | margin 294.6 ps (SS), 153.6 ps (FF) |
| cells | about 50,000 planned | 52,122 placed, 540 of them spares in 36 clusters |
| ECO 3 | metal-only | 0 cells added, removed, moved or resized, 2 nets routed again |
| utilization | none | 54.41%, 54.03% without spares |
| bench, coverage, mutants | sign-off's | 12 of 12 runs, 99.34% of lines, 98.11% of branches, 28 of 30 and 19 of 20 mutants |

Releases 1.3 and 2.2 sign off with the figures of 1.2 and 2.1 (setup at
SS +8.8 ps in both, hold at FF +3.7 and +3.0 ps), and the rebuilt
layouts of 1.2, 2.1 and 3.0 are byte for byte those of r29.

## Closed and open

Closed: the three releases of ECO 3 sign off from a clean checkout (r30),
every project check passes, and their hand-off views pass their check.
Releases 1.0 to 3.0 signed off in r29, and `make signoff` still builds
them. `signoff/pending` is empty.

Open, and listed in the *Release notes* with their causes:

- Setup and hold figures rest on a typical-only RAM view: the worst setup
  at SS lies within 1.6 ps of a RAM path in every release, and the worst
  hold at FF of 1.3 and 2.2 is a RAM path (*Integration notes*, ECO 3).
- Setup margin at SS is 10.1 ps in full mode (3.1), where the
  threshold-voltage recovery's guard leaves it; 8.8 ps in 1.3 and 2.2.
- In 3.1 the release and scheduler wires cross the north RAM row on M5 to
  M7, and the read inputs enter about 100 um from the RAMs (3.3% more
  wire and 7% more full-load power than 2.2).
- The flow's timer and the hand-off views read some input hold figures
  better than sign-off, on the APB and scan inputs. Budget those with
  sign-off's (*Integration notes*).
- Mutants 6 and 13 (2.x and 3.x) and 100 (2.1 onward) survive sign-off's
  draw, which runs a flat netlist. Assertions bound from the bench catch
  all three in the project's RTL runs (`make eco3-mutants`). Mutant 14 of
  1.x survives with the reasoning of the *Verification plan*, since the
  bench of 1.x is frozen.
- Bursts of 13 or more slow codewords in a row at full load each add about
  14 cycles of occupancy (2.x and 3.x), and the bench's weaknesses,
  ECO 3's among them, are listed in the *Verification plan*.
- CI takes about 36 minutes, above the 20 that it aims at (below).
- `make signoff` over all ten configurations was not run at 329e56a: r30
  ran `make eco3-signoff`, and the seven older configurations last signed
  off in r29.
- Not run: timing with the neighbours, crosstalk and ATPG.

## Using the repository

The test command, which continuous integration runs, is

    make ci

Its 58 steps run the reference model, the unit benches, sign-off's
function checks on the sources of each release, the project's RTL runs
with the bound assertions and the mutants that they must catch, the
switch-over run of ECO 3 on the RTL without it, which must fail, the
four-state reset checks, synthesis and its equivalence proof for every
source line, placement of 1.0, the grade and 3.0 with the proof of each
placed netlist and its floorplan checks, and early sign-off of six
configurations on their placed DEFs or, for ECO 3, on the synthesized
netlists. CI builds no routed layout, so the routed netlists of ECO 3's
metal-only change are proved only in `make signoff` and `make
eco3-signoff`. On a fresh clone of 31da16d with an empty HOME and
nothing else running it passed 58 of 58 steps in 2,129 s, and on one of
d3917a3 with r30 beside it in 2,240 s, above the 20 minutes that CI aims
at: the early runs, the function checks and the proofs take most of it.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | every stage of all ten configurations from a clean checkout to GDS, the equivalence proofs, the sign-off runs and the project checks |
| `make eco3-signoff` | the same for the three releases of ECO 3 alone |
| `make handoff` | the hand-off views of releases 1.3, 2.2 and 3.1 (GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner) and their check |

Every other target, by release, is in the *Bongora-RSD specification*,
Building and testing. Build results go to `build/`, which may be a link
to a cache folder.

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (default /opt/orfs/flow), OpenROAD and KLayout, Verilator,
Python 3, rumur for `make model`, and the installed command `signoff`,
which is the project's sign-off: only SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence use the tools
listed in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `bongora_rsd` is the top |
| `sim/` | the two-port simulation model of the register file |
| `tb/` | top-level testbench, unit benches in `tb/unit/`, four-state check |
| `model/` | reference model in Python with its tests and vector generator |
| `murphi/` | models of the replay, credit and re-read rules, and of the grade's replay pipeline |
| `constraints/` | SDC for the modes full, low and shift; `eco1/` those of ECO 1; `g1200/` those of the grade, with its period in `bongora_rsd_period.sdc`; `eco3/` ECO 3's link and its mode files on both sets |
| `grade1200/` | speed grade 1200: RTL and bench patches on the 1.1 sources, design file, flow settings and make rules, and the make rules of its spare cells |
| `portrait/` | the portrait derivative (release 3.0): flow settings and make rules |
| `eco/` | RTL and testbench patches of ECO 1, ECO 2 (on the grade's sources) and ECO 3 (on ECO 1's and ECO 2's), ECO 1's changed registers, their design files and make rules |
| `flow/` | one script a stage, floorplan to ECO, the functional ECO, the power recovery, the spare cells, ECO 2, ECO 3, the portrait floorplan and its spare cells at placement, and the hand-off, with the make rules |
| `scripts/` | project checks, CI steps and the pictures |
| `tools/` | tool commands, synthesis script, equivalence jobs, tool versions |
| `signoff/` | sign-off configurations (release 1.0, ECO 1, power recovery, speed grade 1200, the grade with spare cells, ECO 2, the portrait derivative, ECO 3 on 1.2, 2.1 and 3.0), locked limits of 1.x, of the grade and of the derivative, the shared `[[retimed]]` entry, open items |
| `doc/` | specification, interface, design review, verification plan, checks, integration notes with the pin table of 3.0 (generated), release notes |
| `runs/` | table of runs and a record of each that decided something |
| `tests/cases/` | test inputs written here, such as the mutants and the checks' bad inputs, with their generators |
