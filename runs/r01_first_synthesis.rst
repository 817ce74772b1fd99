r01: first synthesis of the full RTL, engine count
==================================================

The first synthesis of the complete RTL, with two slow-path engines, at
the SS corner and 889 ps, gave 33,822 cells (7,774 um2 including the
eleven RAMs at 3,090 um2). The equivalence check proved the netlist equal
to the RTL. Cells by unit:

+--------------------------------+--------+-------+
| unit                           | cells  | flops |
+================================+========+=======+
| syndrome, two stages           | 4,579  | 368   |
+--------------------------------+--------+-------+
| locator                        | 5,245  | 73    |
+--------------------------------+--------+-------+
| error value                    | 20     | 10    |
+--------------------------------+--------+-------+
| ingress                        | 1,292  | 612   |
+--------------------------------+--------+-------+
| replay buffer control          | 1,109  | 174   |
+--------------------------------+--------+-------+
| slow dispatch                  | 65     | 19    |
+--------------------------------+--------+-------+
| release and re-read queue      | 3,509  | 664   |
+--------------------------------+--------+-------+
| one slow engine                | 5,691  | 325   |
+--------------------------------+--------+-------+
| counters and error log         | 4,440  | 1,072 |
+--------------------------------+--------+-------+
| APB, bridge                    | 278    | 98    |
+--------------------------------+--------+-------+
| clock mux, resets, clock gates | 89     | 38    |
+--------------------------------+--------+-------+
| top-level glue                 | 1,754  | 0     |
+--------------------------------+--------+-------+

The syndrome and locator came to 9,800 cells against the estimate of
24,000, because the syndrome stages evaluate bit planes and synthesis
shares XOR terms across the pin checkers. The counters with the 576-bit
error log came to 4,440 against 3,500.

Engine count
------------

The specification sets NUM_ENGINES to the count nearest 50,000 placed
cells, and never below two, the count that one slow codeword in 16 reads
at 64 GB/s needs. Each engine adds about 5,700 cells. Placement adds tie
cells, the scan swap, repair and hold buffers and the clock tree, which
on the trial placement came to about 8% of the synthesized count.

+-------------+--------------------+-----------------------------+
| NUM_ENGINES | synthesized cells  | placed cells, estimated     |
+=============+====================+=============================+
| 2           | 33,800             | 36,500                      |
+-------------+--------------------+-----------------------------+
| 3           | 39,500             | 42,700                      |
+-------------+--------------------+-----------------------------+
| 4           | 45,200             | 48,800                      |
+-------------+--------------------+-----------------------------+

Four engines come nearest 50,000, so NUM_ENGINES is 4. Four engines also
serve 4/24 = 0.167 slow codewords a cycle, three times the worst-case
rate of 0.056.
