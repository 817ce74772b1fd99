r06: repair in all three modes, clk_core_out from the tree root
===============================================================

r05 failed hold in shift mode, its low-mode insertion was 390.5 ps, and
clk_core_out arrived 31 ps after the mean register arrival. r06 changes
the back end only; RTL and placement are those of r05.

Shift-mode hold. The repair saw full mode alone. In shift the chain
links from a flop's QN to the next flop's SI carry no logic and cross
between register groups behind different root gates, so they take the
whole skew between them, for example
``u_apb_bridge.held_address[3]/QN`` to ``u_counters.overflow/SI`` at
-126 ps at SS. Stages 7 to 11 now define modes full, low and shift from
their SDC files, each with a slow and a fast scene, and repair covers all
six. The low and shift scenes are added after the tree is built, because
with them defined during the build the insertion came out about 20 ps
higher. On a copy of the r05 routed database the ECO stage alone took
shift hold from -126.3 to +19.3 ps at SS, rerouting 684 nets.

Low-mode insertion. Every sink was 56 to 65 ps later in low mode. The
tree builder had left the soc gate away from the mux, behind a leaf of
the tree of the clk_soc control flops. Stage 7 now gives the soc gate the
hbm gate's cell and place and feeds its clock pin from the clk_soc port
buffer's net. The clock ports take an SLVT BUFx12f, which saved a further
9 ps.

clk_core_out. The tree builder had hung the clk_core_out buffer on a
leaf of the balanced tree. After the tree is built, stage 7 moves it onto
the mux output net, beside the mux, in SLVT, with an SLVT port buffer at
the pin. The port's output delay now counts from the core clock's source
edge, because a budget from the mean arrival set a false hold requirement
(-13.9 ps at FF in r05) on a port that is meant to leave early.

+------------------------------+----------------------+----------------------+
| figure (ps)                  | r05                  | r06                  |
+==============================+======================+======================+
| full setup, SS / TT / FF     | 35.4 / 163.2 / 228.1 | 24.4 / 159.1 / 223.8 |
+------------------------------+----------------------+----------------------+
| full hold, SS / TT / FF      | 19.7 / 16.8 / 10.0   | 20.5 / 12.8 / 7.1    |
+------------------------------+----------------------+----------------------+
| low setup, SS / TT / FF      | 119.6 / 358.3 /      | 46.6 / 317.3 / 455.3 |
|                              | 459.6                |                      |
+------------------------------+----------------------+----------------------+
| shift setup, SS / TT / FF    | 28.2 / 209.8 / 309.6 | 49.7 / 221.9 / 317.4 |
+------------------------------+----------------------+----------------------+
| shift hold, SS / TT / FF     | -131.3 / -99.9 /     | 20.5 / 12.8 / 7.1    |
|                              | -84.8                |                      |
+------------------------------+----------------------+----------------------+
| insertion at SS, full / low  | 329.7 / 390.5        | 325.7 / 329.9        |
+------------------------------+----------------------+----------------------+
| skew at SS, full / low       | 16.3 / 16.3          | 28.0 / 28.0          |
+------------------------------+----------------------+----------------------+
| clk_core_out minus mean      | +31.4                | -143.1               |
| register arrival at SS       |                      |                      |
+------------------------------+----------------------+----------------------+
| placed cells                 | 50,364               | 50,696               |
+------------------------------+----------------------+----------------------+

Slacks are from sign-off subset runs (r05 from the whole run); insertion,
skew and the clk_core_out delay are from the project's clock-tree check.

Project checks on r06: clock tree passed (limits 80 and 350 ps); duty
cycle reported with the shortest phase 432.7 ps at SS; SLVT 5.3% (2,667
of 50,696 cells); idle power 7.5% (1.393 mW against 18.452 mW); scan
shift passed on all 16 chains; floorplan check 65 of 65.

Left open by this run: global routing still adds about 1,000 hold buffers
after stage 7, which was not looked into. The ECO path was exercised only
on the copy of r05, since r06 had nothing left to repair.

Sign-off. ``make signoff`` rebuilt every stage at commit d65d93d and ran
the project checks, which all passed. Its sign-off run was stopped,
because a pending row named the shift-mode hold that no longer failed,
which sign-off counts as a failure of its own. A first whole run on the
corrected list failed the exceptions check only: the constraints were
edited while it ran (the driving cells wrapped for the hand-off views),
and it matched exceptions to the wrong lines. The run repeated at commit
a2af5d8, with nothing edited, passed::

    PASS  slack        72 of 72 items passed, 119 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 389 s
    PASS  rtl          7 of 7 items passed, 502 s
    PASS  clocks       21 of 21 items passed, 578 s
    PASS  exceptions   3 of 3 items passed, 578 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bongora_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop was 1.75% (12.2 mV) with the supplies fed at the 16 VDD
and 15 VSS pin shapes on M9, and power at the workload was 108.4 mW, of
which the RAMs take 98.9 mW (3 mW each by the specification, plus their
Liberty figures, so an estimate). Mutant survivors, both shown by the
earlier runs too: a codeword RAM's write clock inverted, and the
synchronizer of presetn into the core stuck at 1; neither is visible at
the ports with this bridge and a zero-delay simulation, as the
verification plan lists.

A fresh ``make signoff`` from a clean checkout of commit cc942dc then
rebuilt every stage, passed every project check and ended SIGNOFF PASS
with 29 checks passed, the record among them. Its synthesized netlist and
routed DEF were byte for byte those of this run.

Not run: ``make handoff`` in full (its script was run for the SS views
only).
