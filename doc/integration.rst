Integration notes
=================

Bongora-RSD is placed once per HBM4 channel, 256 times in the
accelerator. It is a hard block with its own power grid up to M9, pins on
three edges and clk_core leaving on the south edge for the neighbours.
This page lists what the controller and the chip level must provide, and
the views that the block delivers.

Rules for the surrounding logic
-------------------------------

- ``rst_n`` is the channel reset. It must also clear the scheduler's
  credits and the controller's outstanding reads, and it must stay
  asserted until every read issued before it has returned, and for at
  least 200 ns. The block's read-return allowance is 150 ns. A read that
  returns after ``rst_n`` ends would be accepted against a fresh credit
  and would leave the scheduler one credit over the 128 entries.
- The scheduler takes its credits only from ``sch_credit`` after reset.
  It may leave reset up to one cycle after the block.
- The scheduler must accept re-read requests (``sch_reread_valid``)
  without waiting for a credit. Otherwise release and credits deadlock.
- ``presetn`` must be asserted for at least 50 ns. Power-on reset is
  ``rst_n`` and ``presetn`` asserted together for at least 200 ns. The two
  resets must not move in opposite directions within 10 ns of each other.
- The source clocks must not start or stop within the first 100 ns after
  a power-on reset ends. clk_core comes up on clk_hbm. With the memory PLL
  off, software selects clk_soc through CLOCK_SELECT, and clk_core starts
  then.
- ``test_mode`` and ``scan_en`` are 0 in functional use. Leaving test mode
  needs a power-on reset.

clk_core at the neighbours
--------------------------

Port budgets count from the mean clk_core arrival at this block's
registers. ``clk_core_out`` leaves the block ahead of the root clock gates,
so it arrives earlier than the mean register arrival. A neighbour that
exchanges data with the ``rd_``, ``rel_`` or ``sch_`` ports must balance
its own clock tree so that its registers clock at this block's mean
arrival, within 20 ps. The constraints already take those 20 ps out of
every clk_core port budget.

The delays below are from the timed layout of run r06 (the project's
clock-tree check, late arrivals, full mode; low mode adds 3 ps to both):

+--------+------------------------------+-----------------------------+-------------------------+
| corner | source port to               | source port to mean         | tree delay a neighbour  |
|        | ``clk_core_out`` (ps)        | register arrival (ps)       | must add (ps)           |
+========+==============================+=============================+=========================+
| SS     | 144.9                        | 287.9                       | 143.1                   |
+--------+------------------------------+-----------------------------+-------------------------+
| TT     | 108.6                        | 208.4                       | 99.8                    |
+--------+------------------------------+-----------------------------+-------------------------+
| FF     | 88.7                         | 164.5                       | 75.8                    |
+--------+------------------------------+-----------------------------+-------------------------+

The neighbour's tree must track these three figures across corners within
the 20 ps that the port budgets allow.

Duty-cycle distortion
---------------------

The clock mux and tree distort the duty cycle of clk_core by the
difference of rise and fall delays along the path. The switch-over
simulation, which runs with zero-delay cells, shows no phase under 444 ps
at the mux output. The distortion from the timed layout is listed here
for each corner, so that the neighbours can budget their minimum pulse
width. It is a property of the cells (see *Bongora-RSD specification*,
Clock mux) and no limit applies to it:

+--------+------------------------------+------------------------------+
| corner | high phase minus low phase   | shortest phase at            |
|        | at ``clk_core_out`` (ps)     | ``clk_core_out`` (ps)        |
+========+==============================+==============================+
| SS     | +23.5                        | 432.7                        |
+--------+------------------------------+------------------------------+
| TT     | +13.9                        | 437.5                        |
+--------+------------------------------+------------------------------+
| FF     | +8.8                         | 440.1                        |
+--------+------------------------------+------------------------------+

These are from r06 in full mode at 1.125 GHz, with both edges taken from
late arrivals and the source clock at exactly 50%. The falling edge takes
the longer path, so the low phase is the short one.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty timing views
for each corner, the final netlist, SPEF for each corner and the SDC of
each mode into ``build/handoff/``. None of these are committed. The
figures behind them are in the run records.
