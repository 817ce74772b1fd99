r12: ECO 1 on the routed database of release 1.0
================================================

r12 is the first layout of ECO 1 (release 1.1) in the working tree, on the
routed database of r11. The RTL patch connects the first stage of
``u_apb_reset_in_core`` to the output of ``u_apb_reset`` instead of
``presetn``. Synthesis of the patched copy gave 44,457 cells against
44,162 for the frozen RTL, because it restructures the engines' logic as
well. The netlist edit script found one changed register, and 20 engine
``delta`` registers whose cones read one leaf more or fewer after
resynthesis; those were left as they were and sign-off's equivalence
check proved them equal.

Before the fix, on the 1.0 RTL with the bench patch, the new bench run
fails::

    ERROR 1008.296 ns presetn_stopped: presetn with pclk stopped, 25 releases after the last clear: CLEAN_COUNT (110) reads 00000000, expected 0000000f

First layout: delay cells for shift hold
----------------------------------------

The first pass added the cone's inverter next to both synchronizers
(they sit 0.3 um apart) and routed three nets with no router violation,
but shift mode missed hold on the new link::

    13_eco1 shift slow hold: worst -45.1 ps, total -45.1 ps
    13_eco1 shift fast hold: worst -39.5 ps, total -39.5 ps

In shift both ends run on scan_clk, the launching register on the
pclk_muxed branch (91 ps) and the capturing one on a clk_core leaf
(215 ps). The stage then padded the pin with two HB4xp67 delay cells
(hold +44.6 ps). That took the link from 23.1 to 242.4 ps at SS, and the
new bridge reset order check showed the margin against the pclk half's
reset of the request toggle down to 2.9 ps at SS and 7.0 ps at FF, where
the delay cells would soon let the toggle's fall reach the core half
first (design review row ER2). Three such cells on the final layout make
the check fail (margin -102.7 ps at SS), which is its failing input
(*Project checks*).

Fix
---

Shift holds ``presetn`` asserted, so ``u_apb_reset`` is held cleared and
the link carries a constant there. The ECO's constraints give the link a
hold false path in shift only, with that reason, and the stage then adds
no delay cell. In full and low mode the link is bounded like every other
crossing.

+--------------------------------------+-----------------+------------------+
| figure                               | delay cells     | hold false path  |
|                                      |                 | in shift         |
+======================================+=================+==================+
| cells added                          | 3               | 1                |
+--------------------------------------+-----------------+------------------+
| nets routed again                    | 5               | 3                |
+--------------------------------------+-----------------+------------------+
| link at SS / FF (ps)                 | 242.4 / 108.5   | 23.1 / 10.4      |
+--------------------------------------+-----------------+------------------+
| reset order margin at SS / FF (ps)   | 2.9 / 7.0       | 221.9 / 105.0    |
+--------------------------------------+-----------------+------------------+
| router violations                    | 0               | 0                |
+--------------------------------------+-----------------+------------------+

Sign-off of the working tree
----------------------------

``signoff run signoff/bongora_rsd_eco1.toml`` on the second layout passed
every check but ``record``, which needs the first run with ``--record``::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  mutants
    PASS  goals        9 of 9 items passed
    ERROR record       runs/signoff.csv has no row for bongora_rsd_eco1
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    SIGNOFF FAIL bongora_rsd_eco1 (not signed off): 29 passed; failed: record

Before and after, worst slack in ps from sign-off (release 1.0 is r11):

+-------+---------------+---------------+---------------+---------------+
| mode  | setup SS, 1.0 | setup SS, ECO | hold FF, 1.0  | hold FF, ECO  |
+=======+===============+===============+===============+===============+
| full  | 48.1          | 48.1          | 3.7           | 3.7           |
+-------+---------------+---------------+---------------+---------------+
| low   | 115.0         | 115.0         | 3.7           | 3.7           |
+-------+---------------+---------------+---------------+---------------+
| shift | 159.5         | 159.5         | 3.7           | 3.7           |
+-------+---------------+---------------+---------------+---------------+

The ECO's project checks (``make eco1-checks``) passed with the figures
of r11, and the bridge reset order check passed with 221.9 ps at SS and
105.0 ps at FF. The frozen table at first excepted the new inverter; the
check fails on an entry that matches no change, and a cell added into
fill is none, so the table excepts nothing.
