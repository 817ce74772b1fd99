r14: the rtl check on the current tools, and the shared [[retimed]] entry
=========================================================================

r14 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit baae6e5 beside the locked limits, at four threads, on the current
machine (Debian 13, sign-off command 1.6d running Yosys 0.69+post,
OpenROAD 26Q2, Verilator 5.046 and KLayout 0.30.8; every version is in
``tools/versions.txt``, which the run printed first). It rebuilt release
1.0 and ECO 1 and ended **SIGNOFF PASS** for both configurations, in 45
minutes. Before it, runs on the same machine read below showed why the
release commits no longer sign off there.

The failure
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of c3bef90
(release 1.1 with its documents) on this machine rebuilt both databases,
passed every project check with the figures of r13, and ended SIGNOFF FAIL
for both configurations on one check (92 minutes; the two rtl checks took
29 and 34)::

    FAIL  rtl          4 of 6 items passed, 1722 s
            fail registers: 858 of 3746 registers' next states differ from the RTL: g_engine[0].u_engine.gamma[0], ...
            error macros: 12 of 1606 macro inputs are undecided, with differences elsewhere: u_replay_buffer.u_tag_ram.u_ram/wdata_in[20], ...
            note: 672 registers of the RTL have no partner: g_engine[3].u_engine.delta[103], ...
            note: 672 registers of the final netlist have no partner: g_engine[0].u_engine.delta[0][0], ...
    SIGNOFF FAIL bongora_rsd (not signed off): 27 passed; failed: rtl
    SIGNOFF FAIL bongora_rsd_eco1 (not signed off): 28 passed; failed: rtl

Its folders were not kept. The same failure was made again here: the whole
sign-off run of c3bef90's ``signoff/bongora_rsd.toml`` on the routed
database of release 1.0 (rebuilt by ``make eco1-layout`` in the working
tree, DEF identical to r14's) ended::

    FAIL  rtl          4 of 6 items passed, 1142 s
            fail registers: 858 of 3746 registers' next states differ from the RTL: g_engine[0].u_engine.gamma[0], ...
            error macros: 12 of 1606 macro inputs are undecided, with differences elsewhere: u_replay_buffer.u_tag_ram.u_ram/wdata_in[20], ...
            note: 672 registers of the RTL have no partner: g_engine[3].u_engine.delta[103], ...
            note: 672 registers of the final netlist have no partner: g_engine[0].u_engine.delta[0][0], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
                  recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Its ``points.txt`` lists 1,344 registers found on one side only: on each
side the bits of ``delta`` in the four engines (4 x 104) and of
``u_syndrome.s1_point_value`` (256).

The cause, from the check's own files
-------------------------------------

The check's folder holds its RTL reader's script, ``read.ys``
(``read_slang``, ``proc``, ``flatten``, ``memory_map`` and a ``rename``,
then ``write_json``). Run as written, it gives a netlist in which:

- ``g_engine[i].u_engine.delta`` is one net of 104 bits, and
  ``u_syndrome.s1_point_value`` one of 256;
- ``theta`` is twelve nets ``theta[0]`` to ``theta[11]`` of 8 bits, and so
  are ``slot_position``, ``slot_value``, ``slot_odd`` (4 x 8 or 7 bits),
  ``class_count``, ``pin_count`` and ``reread_tags``: every other register
  array of the RTL.

Synthesis names each flip-flop by element and bit,
``g_engine[0].u_engine.delta[0][0]$_SDFFE_PP0P_``, for all arrays alike. So
the RTL side reads ``delta[103]`` where the netlist reads
``delta[12][7]``, for exactly these two arrays.

Why these two: they are the only register arrays that a process writes
whole, ``delta <= delta_update`` in the locator phase of
``rsd_slow_engine`` and ``s1_point_value <= point_value_next`` in
``rsd_syndrome``; ``theta`` and the rest are written one element at a time,
in loops or at fixed indexes. Whole-array assignment was tested, not
assumed: a module of two arrays declared alike, written in one process with
a synchronous reset, one whole (``whole <= nxt``) and one element by
element (``each[i] <= nxt[i]`` in a loop), read by the same commands, gives
``whole`` as one 16-bit net and ``each[0]``, ``each[1]`` as two 8-bit nets.
With an asynchronous reset in that process both stayed flat; no register
array of this RTL sits in such a process.

When the names differ, whether the check pairs them depends on more than
the names. Three runs without any entry, on this machine:

+---------------------------------------------+----------------+---------+
| run                                         | rtl check      | time    |
+=============================================+================+=========+
| ``--only rtl`` on the placed DEF            | PASS           | 368 s   |
+---------------------------------------------+----------------+---------+
| ``--only rtl`` on the routed DEF of 1.0     | PASS (304      | 600 s   |
|                                             | points on      |         |
|                                             | random runs,   |         |
|                                             | delta bits     |         |
|                                             | among them)    |         |
+---------------------------------------------+----------------+---------+
| whole run of c3bef90's configuration on the | FAIL, as above | 1142 s  |
| routed DEF of 1.0                           |                |         |
+---------------------------------------------+----------------+---------+

The runs that passed read the RTL once, as written
(``rtl/read_slang-written``), and paired ``delta[93]`` with its flip-flop.
The whole run also wrote a second reading, ``rtl/read_slang-optimised``
(``synth -run coarse:fine`` and ``opt`` after ``proc``), ten minutes after
the first; its verdict is the one above. In that reading too ``delta`` and
``s1_point_value`` are flat vectors. What makes the whole run take the
second reading is inside the check and was not traced. The release
commits passed this check on the machine of r13, whose Yosys was not
recorded.

The choice
----------

The registers are named apart, not moved: each bit of the two arrays is
its own flip-flop in the netlist, one for one, and the equivalence proof of
each synthesized netlist against its RTL (``make equiv``, ``make
eco1-equiv``) is exact for them. The check's documented answer for
registers that it cannot pair is ``[[retimed]]``, and the check is not
wrong to refuse a pairing that its second reading cannot make; so the item
is no ``tool:`` row, and the release can be signed off by the check itself.

``signoff/bongora_rsd.retimed.toml`` lists the four ``delta`` arrays and
``u_syndrome.s1_point_value`` with that reason, and every configuration
includes it beside the locked limits (``scripts/check_configs.py``, a CI
step, fails on a configuration that leaves it out; it was seen to fail on
``tests/cases/config_without_retimed.toml``). With the entry, the check no
longer pairs these registers: their next states rest on the equivalence
proof, which ``make signoff`` now runs for both configurations, and what
they feed rests on the check's random runs. That share did not grow: 301
points rested on random runs with the entry (placed DEF) and 304 without
it (routed DEF).

Results of r14
--------------

From the log (the synthesis tool's version line and the equivalence
proofs' verdicts, both equivalent, stand in ``tools/logs/r14_signoff.txt``)::

    PASS  rtl          7 of 7 items passed, 735 s
            note: not a full proof: 304 of 15474 compare points rest on 20000 random cycles (...)
    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 877 s
    SIGNOFF PASS bongora_rsd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check of both configurations passed with the figures of r13
(clock tree skew 27.4 ps, insertion 240.8 and 245.2 ps; minimum pulse width
slack 339.1 ps; SLVT 11.28%; idle power 7.9%; 16 scan chains; exceptions;
bridge reset order margin 221.9 ps SS and 105.0 ps FF; floorplan 65 of 65).
``runs/signoff.csv`` was written again with the same figures, so it did not
change. The routed DEFs, which a later run can compare::

    4bb3a86720dbf3791d2e1d3551ab3b25d1640ef7fcc2195537214e5c667f07e7  build/backend/11_eco.def
    e745af46ac647ffc9d4f71534e96234c7aa0b40dda8725cf9851fb6ed6999cc6  build/eco1/backend/13_eco1.def

Not run in r14: ``make handoff`` (its inputs did not change).
