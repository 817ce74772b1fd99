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
| r06 | full RTL, 4 engines     | GDS, whole        | +24.4     | 0       | +7.1      | 0        | 0         | 6,616     |
|     |                         | sign-off, PASS    | (full)    |         | (FF)      |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r07 | hold repair policy      | GDS               | +18.0     | 0       | +5.2      | 0        | n/a       | 6,590     |
|     |                         |                   | (flow)    |         | (flow)    |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r08 | chains by clock group   | GDS               | +19.8     | 0       | +5.2      | 0        | n/a       | 6,590     |
|     |                         |                   | (flow)    |         | (flow)    |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r09 | read-input delay cells  | GDS, whole        | +47.7     | 0       | +3.8      | 0        | 0         | 6,502     |
|     |                         | sign-off, FAIL    |           |         | (FF)      |          |           |           |
|     |                         | (slew, 4 bounds)  |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r10 | test-input nets         | GDS, whole        | -219.5    | n/a     | -7.0      | 0        | 0         | 6,501     |
|     | repaired, scan-link     | sign-off, FAIL    | (low, a   |         | (low FF)  |          |           |           |
|     | bounds left out         | (slack)           | scan link)|         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r11 | scan-link bounds to SI  | GDS, whole        | +48.1     | 0       | +3.7      | 0        | 0         | 6,501     |
|     | pins; release 1.0       | sign-off, PASS    | (full)    |         | (FF)      |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r12 | ECO 1 in the working    | ECO GDS, whole    | +48.1     | 0       | +3.7      | 0        | 0         | 6,501     |
|     | tree (delay cells, then | sign-off, FAIL    | (full)    |         | (FF)      |          |           |           |
|     | shift hold exception)   | (record only)     |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r13 | release 1.1: 1.0 and    | GDS and ECO GDS,  | +48.1     | 0       | +3.7      | 0        | 0         | 6,501     |
|     | ECO 1 from a clean      | both sign-offs    | (full)    |         | (FF)      |          |           |           |
|     | checkout                | PASS              |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r14 | 1.0 and ECO 1 on the    | GDS and ECO GDS,  | +48.1     | 0       | +3.7      | 0        | 0         | 6,501     |
|     | current tools, shared   | both sign-offs    | (full)    |         | (FF)      |          |           |           |
|     | [[retimed]] entry       | PASS              |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r15 | power recovery in the   | recovered GDS,    | +8.8      | 0       | +3.7      | 0        | 0         | 6,501     |
|     | working tree (first     | whole sign-off,   | (full,    |         | (FF)      |          |           |           |
|     | attempt with registers  | FAIL (record      | low)      |         |           |          |           |           |
|     | stopped by its check)   | only)             |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r16 | 1.0, ECO 1 and the      | GDS, ECO GDS and  | +8.8      | 0       | +3.7      | 0        | 0         | 6,501     |
|     | recovery at c98ed57     | recovered GDS,    | (full,    |         | (FF)      |          |           |           |
|     | (views lack leakage)    | three sign-offs   | low)      |         |           |          |           |           |
|     |                         | PASS              |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r17 | release 1.2 at 011412a  | as r16, views     | +8.8      | 0       | +3.7      | 0        | 0         | 6,501     |
|     | (views with leakage)    | with leakage;     | (full,    |         | (FF)      |          |           |           |
|     |                         | three sign-offs   | low)      |         |           |          |           |           |
|     |                         | PASS              |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r18 | speed grade 1200 on the | placement twice,  | +8.6      | 0       | +2.7      | 0        | 0 (router)| not       |
|     | 1.1 sources             | routed trial to   | (full,    |         | (FF, flow)|          |           | recorded  |
|     |                         | the ECO           | flow)     |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r19 | grade RTL, first layout | recovery stage,   | +3.9      | 0       | +5.3      | 0        | 0 (router)| not       |
|     | (dispatch change)       | stopped by its    | (full,    |         | (FF, flow)|          |           | recorded  |
|     |                         | final check       | flow)     |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r20 | 1.0, ECO 1, recovery    | four sign-offs    | +10.1     | 0       | +3.0      | 0        | 0         | 6,837     |
|     | and speed grade 1200    | from a clean      | (grade,   |         | (grade,   |          |           | (grade)   |
|     | at afeff12 / bb48b95    | checkout, PASS    | full)     |         | shift FF) |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r21 | 1.0, ECO 1, recovery    | four sign-offs    | +10.1     | 0       | +3.0      | 0        | 0         | 6,837     |
|     | and speed grade 1200    | and both hand-offs| (grade,   |         | (grade,   |          |           | (grade)   |
|     | at dc2a50f (release 2.0)| from one clean    | full)     |         | shift FF) |          |           |           |
|     |                         | checkout, PASS    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r22 | release 2.0 at its tag  | as r21, from one  | +10.1     | 0       | +3.0      | 0        | 0         | 6,837     |
|     | a35adec                 | commit; PASS      | (grade,   |         | (grade,   |          |           | (grade)   |
|     |                         |                   | full)     |         | shift FF) |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r23 | grade with 510 spare    | sign-off in the   | +8.9      | 0       | +3.0      | 0        | 0         | 6,904     |
|     | cells (release 2.1)     | working tree;     | (full)    |         | (shift FF)|          |           |           |
|     |                         | all but record    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r24 | ECO 2 on the spare-cell | sign-off in the   | +8.9      | 0       | +3.0      | 0        | 0         | 6,904     |
|     | layout (release 2.1)    | working tree;     | (full)    |         | (shift FF)|          |           |           |
|     |                         | all but record    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r25 | all six configurations  | six sign-offs and | +8.9      | 0       | +3.0      | 0        | 0         | 6,904     |
|     | at ab10270 (release     | three hand-offs   | (2.1,     |         | (2.1,     |          |           | (2.1)     |
|     | 2.1)                    | from one clean    | full)     |         | shift FF) |          |           |           |
|     |                         | checkout, PASS    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r26 | portrait derivative,    | detailed routing, | +19.3     | 0       | not timed | 0        | 4,374     | 6,841     |
|     | RAM column (release     | not closed        | (full,    |         |           |          | (router)  | (placed,  |
|     | 3.0)                    |                   | global    |         |           |          |           | with taps)|
|     |                         |                   | route)    |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r27 | portrait derivative,    | sign-off in the   | +10.1     | 0       | +4.6      | 0        | 0         | 6,970     |
|     | RAM rows (release 3.0)  | working tree;     | (full)    |         | (full FF) |          |           |           |
|     |                         | PASS              |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r28 | seven configurations at | seven sign-offs,  | +10.1     | 0       | +4.6      | 0        | 0         | 6,970     |
|     | 0a0d68d (release 3.0)   | four hand-offs    | (3.0,     |         | (3.0,     |          |           | (3.0)     |
|     |                         | from one clean    | full)     |         | full FF)  |          |           |           |
|     |                         | checkout, PASS    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r29 | seven configurations at | seven sign-offs,  | +10.1     | 0       | +4.6      | 0        | 0         | 6,970     |
|     | f24196f (bound          | four hand-offs    | (3.0,     |         | (3.0,     |          |           | (3.0)     |
|     | assertions)             | from one clean    | full)     |         | full FF)  |          |           |           |
|     |                         | checkout, PASS    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+
| r30 | ECO 3 on 1.2, 2.1 and   | three sign-offs,  | +10.1     | 0       | +4.6      | 0        | 0         | 6,970     |
|     | 3.0 at 329e56a          | three hand-offs   | (3.1,     |         | (3.1,     |          |           | (3.1)     |
|     | (releases 1.3, 2.2,     | from one clean    | full)     |         | full FF)  |          |           |           |
|     | 3.1)                    | checkout, PASS    |           |         |           |          |           |           |
+-----+-------------------------+-------------------+-----------+---------+-----------+----------+-----------+-----------+

r01 and r04 figures are the tools' estimates before routing; r18's and
r19's come from the flow's own timer, with OpenROAD's extraction where
marked in their records. r05's,
r06's and those of r09 to r17 come from the sign-off run's own extraction;
r10's figures are from the excerpt of its log in its record, which does
not give TNS. r20's to r22's rows give the grade's figures; their 1.x figures are
r17's. r23 to r25 give ECO 2's (the spare-cell layout's differ by at most
0.1 ps); r25's figures of the other four configurations are r22's.
r26 to r29 give the portrait derivative's; r28's and r29's figures of the other six
configurations are r25's. r30 gives release 3.1's; those of 1.3 and 2.2
are in its record.
``runs/signoff.csv`` holds the main figures of the whole runs of all
ten configurations, written by the sign-off command with ``--record``
(r25 for the six released ones, r27 for the derivative, r30 for the three
of ECO 3; r28 and r29 rewrote every row unchanged).

RTL freeze
----------

The RTL is frozen at commit 009ab70, the RTL of r05. The runs since then
called for no RTL change: their misses are in the flow (shift-mode hold,
the low-mode clock insertion) or in the run record. Coverage over the
eight bench runs in r05 was 99.3% of lines (581 of 585) and 98.4% of
branches (249 of 253), and continuous integration checks coverage from
here on. The lines not reached are the soc side's tie-break when both
sides of the clock mux claim at once and the default of its state
decode; the branches add one arm in the counters and one in the engine.
The outline that 53% utilization gives is fixed from r04: a die of
167.778 by 114.480 um, 19,207 um2. A later RTL change needs a reason from
a report, a review or a failing test.
