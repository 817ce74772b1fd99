r26: the portrait derivative with the plan's RAM column
=======================================================

r26 is the first layout of release 3.0 in its 2:3 outline, with the RAMs
as the plan had them: a column along the east edge, rotated into the R90
family, in facing pairs from slice 0 at the south edge to the tag RAM at
the north, the read inputs west of the column, and a RAM grid of M6
straps across the rotated M4 stripes with no M5 over the RAMs. It ran
from the synthesized netlist of ECO 2's sources in the working tree on
top of commit c363645, through the clock tree, global and detailed
routing. The floorplan script of this run was replaced by the
rows of r27 and is not kept; its placement, timing and router report are
summarized here.

Placement and global routing were sound::

    outline: die 114.480 x 167.778 um (19207 um2), core 112.320 x 165.510 um, 613 rows of 2080 sites
    ram column 142.080 um tall from the south edge of the core, 33.600 um wide, 18.430 um of rows north of it
    placed utilization 53.42% (cells and taps 6840.7 um2, rams 3089.9 um2, core 18590.1 um2)
    8_global_route full slow setup: worst 19.3 ps, total 0.0 ps
    [INFO GRT-9011] Tightest area (79.8, 60.4) (82.1, 62.7) um: 114% of what detailed routing can fill; 0.2% of the die is above 100%.

The floorplan check passed (71 items): no M5 supply shape over any of the
2,288 RAM signal pins, every RAM crossed by M6 straps of both nets, pins
on their edges. Detailed routing did not close::

    [WARNING DRT-9910] 4374 violations are left after 11 rounds; this call does not close the route.
    9_detail_route router violations: 4374

Every violation lies in the column, on M4 or V4, 0 to 0.048 um inside a
RAM's pin edge: 1,643 metal spacing, 1,108 end-of-line keep-out, 848
end-of-line spacing, 400 corner spacing, 199 cut spacing and 176 shorts,
about 400 a RAM, each between a pin's net and the RAM's VDD or VSS.

Cause: the RAM's M4 supply stripes end 0.048 um behind its pin edge and
are 0.096 um wide, so the kit's spacing table asks 0.072 um between them
and any M4 that runs beside them. Upright, the pins are reached by M4
running straight out of the pin edge, away from the stripes. Rotated, the
pin edge runs along M4's preferred direction. The router reaches each
pin with a via whose M4 enclosure is 0.046 um long in that direction,
with a patch for M4's minimum area of 0.002 um2, and both reach along the
edge past the 0.024 um pin. At 78 of the 210 signal pins of each RAM that
metal lies in front of a stripe's end, 0.024 um from it. A second try
drew a wrong-way M4 stub out of every pin before detailed routing; the
router replaced the stubs with its own access and left 4,478 violations,
56 of them RightWayOnGridOnly on the stubs that it kept. No orientation of
the R90 family changes this, since every one puts the pins on an edge
along M4.

The RAMs therefore stay upright (design review PD4), and r27 lays them
out in two rows at the north edge. Not run on this layout: the finish,
ECO and recovery stages, the project checks and sign-off.

+-----------------------------+-------------------------+
| figure                      | r26                     |
+=============================+=========================+
| setup, SS, full, placement  | +12.8 ps                |
+-----------------------------+-------------------------+
| setup, SS, full, global     | +19.3 ps                |
| route                       |                         |
+-----------------------------+-------------------------+
| clk_core insertion and skew | 275.9 and 17.2 ps (the  |
| (tree stage)                | tree stage's estimate)  |
+-----------------------------+-------------------------+
| global route wirelength     | 536,165 um              |
+-----------------------------+-------------------------+
| router violations           | 4,374                   |
+-----------------------------+-------------------------+
