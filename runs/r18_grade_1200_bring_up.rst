r18: speed grade 1200 on the release 1.1 sources, at placement and routed
========================================================================

r18 takes the unchanged sources of release 1.1 (the copy that ``make
g1200-src`` makes, before any RTL patch of the grade) through synthesis and
the grade's flow at 833.3 ps, to find which paths the flow cannot close
and how the grade's layout settings behave. Four threads, working tree.

Synthesis
---------

44,876 cells, 4,430 registers, 9,299.2 um2; synthesis's own estimate met
833 ps with 2 ps to spare, the latest path from an engine's ``delta`` to
its ``slot_odd``. Its timing of the netlist before layout (ideal clocks,
wires by fan-out) put the engines' Chien search (``delta`` to
``slot_position``, ``slot_value``, ``slot_odd`` and ``root_count``) at
-45 to -72 ps and Forney's inverse (``step`` to ``inverse``) at -46 ps.

Placement
---------

Worst setup slack at SS in full mode by the unit of the endpoint, after
detailed placement (placement parasitics, ideal clocks, no timing repair
yet; ``make g1200-unit-slack``), in ps:

+-----------+--------------------+-------------------+
| unit      | pins by the placer | pins of 1.0       |
+===========+====================+===================+
| engines   | -7.4               | +24.0             |
+-----------+--------------------+-------------------+
| locator   | +41.9              | +38.1             |
+-----------+--------------------+-------------------+
| syndrome  | +50.3              | +44.3             |
+-----------+--------------------+-------------------+
| release   | +55.2              | +64.0             |
+-----------+--------------------+-------------------+
| counters  | +60.4              | +48.3             |
+-----------+--------------------+-------------------+
| replay    | +68.3              | +67.7             |
+-----------+--------------------+-------------------+
| ingress   | +78.7              | +78.0             |
+-----------+--------------------+-------------------+

The first placement let the pin placer place the pins for the grade's
netlist. The floorplan comparison against release 1.0
(``scripts/compare_floorplan.py``) then failed: 620 of 1,255 pins differ
(``apb_paddr[0]`` at x 94.668 um against 103.308 um), because the pin
placer follows the netlist. The floorplan stage now places each pin where
the placed DEF of release 1.0 has it, and the comparison passes. In the
first placement the engine's worst paths were Forney's inverse
(``slot_odd`` to ``inverse`` -7.4 ps, ``step`` to ``inverse`` +15.2 ps),
then the Chien search (``delta`` to ``slot_value`` +18.6 ps, to
``slot_odd`` +24.7 ps); in the second the engine's worst was again
``step`` to ``inverse``. With the pins of 1.0 no unit is under zero at
placement.

Routed trial
------------

The first placement (pins by the placer) was taken on through the grade's
stages to the ECO. The tree of LVT buffers gave 279.5 ps of insertion and
10.1 ps of skew after the tree (release 1.0: 240.8 ps and 27.4 ps with
SLVT), and the repairs after the tree left full-mode setup at +2.5 ps by
placement parasitics with 431 hold buffers. At the finish stage, with SLVT
kept out until routing, 19 cells were SLVT (the clock mux and root gates,
which the flow sets to SLVT on purpose). Worst setup slack at SS::

    finish stage, router's extraction     full +8.6, low +64.4, shift +91.5
    finish stage, OpenROAD's extraction    full +13.0, low +73.0, shift +94.4
    hold at FF, OpenROAD's extraction      full +2.7, low +2.0, shift +3.2 (12 ends repaired by the ECO stage)

By unit at SS in full mode on the finished layout (OpenROAD's extraction,
propagated clocks), in ps: ingress +11.0 (``rd_valid`` to the
``s0_data`` enables), engines +16.2 (``step`` to ``inverse``), release
+23.8 (``sch_reread_ready``), syndrome +25.9, counters +50.3, locator
+52.0, replay +56.3, dispatch +100.7.

Two faults of the flow were found and fixed on the way. With SLVT barred,
the repairs took the kit's clock inverters (CKINVDC) as repeaters on
``scan_en``, and the scan stitch, which follows ``scan_en`` back through
BUF, HB and INV cells only, stopped (``SE of ... is not on scan_en``); the
grade's settings add CKINV to the repeater names. The ECO stage reads the
OpenROAD extraction of the finished layout through ``ECO_SPEF``.

Engine change not taken
-----------------------

The plan allows one register after the zero detects of the Chien search
and an early ``product_slot``, with the engine at 24 cycles. That change
was built and tested on the side (79 registers more an engine, 24 cycles
from start to done, equal results to the 23-cycle engine on 3 million
random and directed syndromes, the synthesized netlist proved equal to
its RTL). Synthesis moved the Chien paths from -72 to +37 ps but left
Forney's inverse the engine's worst at -39.7 ps, since the inverse is the
depth and the engine has no cycle left to spend. No placed or routed
report at 833.3 ps calls for the Chien change: the flow repairs those
paths, and the path that it leaves worst is the inverse, which the change
does not touch. The engine of release 1.1 (23 cycles) stays.

Conclusion
----------

At placement no unit needs an RTL change at 833.3 ps. Routed, the
ingress enable fan-out (``rd_valid`` to the ``s0_data`` enables) is the
worst path, which r19 fixed by structure once the ECO's hold buffers had
taken it down to +3.3 ps. The engines stay as in release 1.1. The grade's
other RTL change is the slow-path dispatch (*Bongora-RSD specification*,
Speed grade 1200), which the rate calls for. Not run in r18: sign-off and
the project checks.
