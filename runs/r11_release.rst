r11: scan-link bounds to the other clock's SI pins, release 1.0
================================================================

r11 is the layout of r10 with the scan-link bounds back in the
constraints, each from one clock to the SI pins of the other clock's
registers (``all_registers -clock``), in place of the ``-through`` form
that sign-off's exception check rejected in r09 (see r10). The flow-only
bounds of r10 are gone. The RTL is that of commit 009ab70.

Sign-off. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit b5dd972 rebuilt every stage (synthesis 44,162 cells, as frozen),
passed every project check and ended SIGNOFF PASS. From its log::

    PASS  lock         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        72 of 72 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        4 of 4 items passed
    figures: ... cell_area_um2=6501.4 power_mw=108.36 setup_slack_ns=0.04811
             hold_slack_ns=0.003741 timed_endpoints=30924 exceptions=25
             excepted_endpoints=4708 die_area_um2=19207
    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded.

Project checks inside the same run::

    PASS clock tree: full SS skew 27.4 ps, insertion 240.8 ps; low SS skew 27.4 ps,
         insertion 245.2 ps (limits 80.0 and 350.0 ps)
    PASS minimum pulse width: worst slack 339.1 ps at full SS u_ingress.s0_data[47]/CLK, timer
    REPORTED duty cycle: shortest phase full clk_core_out 431.7 ps at SS, register 428.5 ps,
         ram 428.1 ps; low clk_core_out 653.5 ps, register 650.2 ps, ram 649.8 ps
    PASS SLVT share: 5519 of 48939 cells, 11.28% (limit 35%)
    PASS idle power: idle 1.450 mW, full load 18.294 mW, ratio 7.9% (limit 15%)
    PASS scan shift: 16 chains of 274 to 275 flops
    PASS exceptions: 25 exceptions, each matches endpoints in every mode that reads it

Against r06, the last run that had signed off before, and r09:

+-------------------------------------------+-----------+-----------+-----------+
| figure                                    | r06       | r09       | r11       |
+===========================================+===========+===========+===========+
| hold buffers, tree / global route / ECO   | 1,283 /   | 315 / 24  | 315 / 24  |
|                                           | 996 / 0   | / 21      | / 13      |
+-------------------------------------------+-----------+-----------+-----------+
| placed cells                              | 50,696    | 48,946    | 48,939    |
+-------------------------------------------+-----------+-----------+-----------+
| cell area, sign-off (um2)                 | 6,616     | 6,502     | 6,501     |
+-------------------------------------------+-----------+-----------+-----------+
| standard-cell leakage, idle, TT (mW)      | 0.050     | 0.100     | 0.100     |
+-------------------------------------------+-----------+-----------+-----------+
| idle power against full load              | 7.5%      | 7.9%      | 7.9%      |
+-------------------------------------------+-----------+-----------+-----------+
| SLVT share                                | 5.3%      | 11.3%     | 11.3%     |
+-------------------------------------------+-----------+-----------+-----------+
| clk_core insertion / skew at SS (ps)      | 325.7 /   | 241.0 /   | 240.8 /   |
|                                           | 28.0      | 27.6      | 27.4      |
+-------------------------------------------+-----------+-----------+-----------+
| sign-off setup, worst (ps)                | 24.4      | 47.7      | 48.1      |
+-------------------------------------------+-----------+-----------+-----------+
| sign-off hold at FF, full / low / shift   | 7.1       | 3.8 (all) | 3.7 / 3.7 |
| (ps)                                      |           |           | / 3.7     |
+-------------------------------------------+-----------+-----------+-----------+
| excepted endpoints                        | 4,956     | 4,692     | 4,708     |
+-------------------------------------------+-----------+-----------+-----------+
| slew at the test-mode inverter, SS (ps)   | not       | 409.3     | within    |
|                                           | reported  |           | 320       |
+-------------------------------------------+-----------+-----------+-----------+

The 16 more excepted endpoints than in r09 are the matches of the
scan-link bounds (four link ends, under a maximum and a hold bound each,
in full and low), which sign-off's count left out in r09.

Worst paths. The five worst setup paths at SS and hold paths at FF in
each mode are in ``runs/r11_worst_paths.rst``. In full mode setup is
bound by the riBM update of the engines (``delta`` and ``step`` to
``slot_value``, 9 to 15 levels of logic, 48.1 ps and up); in low mode by
the bridge's held address into the counters' read data under the
888.9 ps crossing bound (115.0 ps); in shift mode by the enable of the
hbm clock gate (159.5 ps). The worst hold paths at FF in every mode are
the write data of the codeword RAMs from the ingress registers (3.7 to
5.2 ps), which the RAM view's hold and its doubled derate limit, then a
scan input and the bridge's held address. A faster speed grade would
meet the engines' riBM update first: with 48 ps of slack it would
miss first, at a period of about 840 ps by that slack alone (an estimate,
not a run), while low mode and shift keep over 100 ps.

Hand-off. ``make handoff HANDOFF_BACKEND=`` in the same checkout built
every view and its check passed. Worst slack in ps, the views in the
timer against sign-off:

+-------+--------+--------------+--------------+--------------+--------------+
| mode  | corner | setup, views | setup,       | hold, views  | hold,        |
|       |        |              | sign-off     |              | sign-off     |
+=======+========+==============+==============+==============+==============+
| full  | SS     | 38.2         | 48.1         | 19.4         | 19.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| full  | TT     | 169.9        | 182.3        | 10.5         | 10.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| full  | FF     | 230.1        | 242.5        | 5.4          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | SS     | 104.7        | 115.0        | 19.4         | 19.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | TT     | 344.6        | 356.6        | 10.5         | 10.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| low   | FF     | 460.8        | 474.0        | 5.4          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | SS     | 155.5        | 159.5        | 19.4         | 19.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | TT     | 286.6        | 289.1        | 10.5         | 10.3         |
+-------+--------+--------------+--------------+--------------+--------------+
| shift | FF     | 356.1        | 357.9        | 5.4          | 3.7          |
+-------+--------+--------------+--------------+--------------+--------------+

The committed constraints on the same views gave the same figures as the
hand-off SDC at every corner. The pictures in ``doc/figures`` are drawn
from this run's routed DEF.

Not run on r11: power recovery, and timing with the neighbours.
