Runs
====

Each run that decided something has a record beside this table. Slacks
are the worst at SS for setup and the worst at SS or FF for hold, in ps,
over the modes that were timed. Area is the standard-cell area without
the RAMs (3,090 um2).

+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| run | design                  | stage reached     | WNS       | TNS     | hold      | overflow | DRC       | cell area |
|     |                         |                   |           |         |           |          |           | (um2)     |
+=====+=========================+===================+===========+=========+===========+==========+===========+===========+
| r01 | full RTL, 2 engines     | synthesis         | met (est.)| 0       | n/a       | n/a      | n/a       | 4,684     |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r02 | three units stubbed     | GDS (flow         | not the   | not the | not the   | 0        | 0         | not the   |
|     |                         | bring-up)         | design's  | design's| design's  |          |           | design's  |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r04 | full RTL, 4 engines     | detailed          | +2.3      | 0       | not timed | n/a      | n/a       | 6,111     |
|     |                         | placement         | (full)    |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r05 | full RTL, 4 engines     | GDS, whole        | +28.2     | 0       | -131.3    | 0        | 0         | 6,614     |
|     |                         | sign-off          | (shift)   |         | (shift)   |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+

r01 and r04 figures are the tools' estimates before routing. r05's come
from the sign-off run's own extraction.
