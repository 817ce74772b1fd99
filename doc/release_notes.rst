Release notes
=============

Release 1.0
-----------

Release 1.0 of Bongora-RSD is commit b5dd972, signed off by run r11:
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
commit ended **SIGNOFF PASS**, with every project check passed, and
``make handoff`` built and checked every view from the same layout.

Contents
~~~~~~~~

- RTL of ``bongora_rsd`` and its units in ``rtl/``, frozen at commit
  009ab70, with the simulation model of the register file in ``sim/``.
- Constraints for the modes ``full``, ``low`` and ``shift`` in
  ``constraints/``, with every exception and its reason
  (*Bongora-RSD specification*, Timing exceptions).
- The layout flow, floorplan to ECO, in ``flow/``, and the tool settings
  in ``tools/``. The flow rebuilds the layout of r11 from the committed
  files at four threads.
- Verification: the top-level testbench and its runs, the unit benches,
  the reference model with its tests, and the replay models in
  ``murphi/`` (*Verification plan*).
- Project checks of clock tree, duty cycle and pulse width, SLVT share,
  idle power, scan shift and exceptions (*Project checks*).
- Hand-off views, built by ``make handoff`` and not committed: GDS, LEF
  abstract, netlist, SPEF, nine SDC files (three modes at SS, TT and FF)
  and nine timing models (*Integration notes*, Hand-off views).
- Documents: specification, interface, design review, verification plan,
  project checks, integration notes, these notes, and the run records in
  ``runs/``.

Limits met
~~~~~~~~~~

All figures are from run r11 at commit b5dd972 (sign-off run and the
project checks inside ``make signoff``), except the bench figures, which
the same sign-off run measured on the RTL.

+------------------------------+------------------------------+------------------------------+
| limit                        | specification                | r11                          |
+==============================+==============================+==============================+
| clock, full rate             | 888.9 ps at SS, 5% OCV,      | setup +48.1 ps (SS), hold    |
|                              | 27 ps setup uncertainty      | +3.7 ps (FF)                 |
+------------------------------+------------------------------+------------------------------+
| clock, low rate and shift    | 1333.4 ps, 10 ns             | setup +115.0 and +159.5 ps   |
|                              |                              | (SS), hold +3.7 ps (FF)      |
+------------------------------+------------------------------+------------------------------+
| slew, capacitance, fanout    | Liberty and constraints      | no violation (sign-off       |
|                              |                              | electrical, 19 items)        |
+------------------------------+------------------------------+------------------------------+
| fast-path throughput         | at least 71.9 GB/s           | 71.99 GB/s (bench)           |
+------------------------------+------------------------------+------------------------------+
| fast-path latency            | at most 7 cycles             | 7 cycles (bench)             |
+------------------------------+------------------------------+------------------------------+
| clk_core phase at            | at least 444 ps              | 444 ps (bench)               |
| switch-over                  |                              |                              |
+------------------------------+------------------------------+------------------------------+
| clk_core skew                | at most 80 ps                | 27.4 ps (project check)      |
+------------------------------+------------------------------+------------------------------+
| clk_core insertion, mux      | at most 350 ps at SS         | 240.8 ps full, 245.2 ps low  |
| included                     |                              | (project check)              |
+------------------------------+------------------------------+------------------------------+
| idle standard-cell power     | at most 15% of full load     | 7.9% (1.450 of 18.294 mW)    |
+------------------------------+------------------------------+------------------------------+
| SLVT cells                   | at most 35%                  | 11.28% (5,519 of 48,939)     |
+------------------------------+------------------------------+------------------------------+
| IR drop                      | at most 3%                   | 1.75% (12.2 mV, sign-off ir, |
|                              |                              | ideal supplies on M9)        |
+------------------------------+------------------------------+------------------------------+
| outline                      | die area at most 19,210 um2  | 19,207 um2 (167.778 by       |
|                              |                              | 114.480 um)                  |
+------------------------------+------------------------------+------------------------------+
| cells                        | about 50,000 placed; ceiling | 48,939 placed                |
|                              | 100,000 in the locked limits |                              |
+------------------------------+------------------------------+------------------------------+
| design rules, LVS            | the kit's rules              | passed (sign-off drc, lvs)   |
+------------------------------+------------------------------+------------------------------+

Open items
~~~~~~~~~~

``signoff/pending`` is empty at release 1.0: sign-off judged every item
and passed it. The items that the sign-off command does not measure are
covered by the project checks above, each of which passed.

Weaknesses listed in the verification plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two mutants survive: the synchronizer of ``presetn`` into the core half
  of the APB bridge stuck at 1 (mutant 91), and the write clock of a
  codeword RAM inverted (mutant 14). Neither can be seen at the ports
  while the reset rules hold (*Verification plan*, Mutants).
- If pclk stops while ``presetn`` is asserted, a held CONTROL write is
  taken a second time when ``presetn`` ends. The integration notes require
  pclk to run during ``presetn``; the case is not in the bench.
- A double fault of mutant 91 and a ``held_write`` kept through the reset
  is caught only because no register in this map changes when read.
- The bench does not reach counter saturation at 32 bits, a clear and an
  event in the same cycle, test mode and scan shift through the ports,
  engine counts other than four, or source clocks that start or stop
  within 100 ns of the power-on reset ending (*Verification plan*, Not
  checked).

What was not run
~~~~~~~~~~~~~~~~

- Timing with the neighbours. The block is timed alone with its port
  budgets; no flat timing of the block inside the controller was run.
- Crosstalk. No noise or crosstalk analysis was run.
- Electromigration. The kit's technology LEF gives no current limits, so
  no current-density check was run.
- Layout of the RAMs. The kit's ``fakeregfile_128x64`` has no layout, so
  the eleven RAMs are empty cells in the GDS, and the design rule check
  finds no RAM geometry to check.
- Parasitics at corners. The kit has one set of extraction rules, and
  one extraction serves SS, TT and FF (*Integration notes*, Parasitics).
- Power recovery. No leakage recovery was run on the layout; the SLVT
  share is 11.3% against the limit of 35%.
- The flow's own LVS target, which fails as installed; sign-off's LVS
  passed.
- ATPG. The scan chains are checked by shifting random data through
  every chain on the placed netlist; no test patterns were generated and
  no fault coverage was measured.
