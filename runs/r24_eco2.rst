r24: ECO 2 on the spare-cell layout
===================================

r24 is the first run of ECO 2's metal-only stage (``flow/16_eco2.tcl``)
on the database of r23, its timing with the parasitics that sign-off
extracts (``make eco2-timing``), the project checks, and whole sign-off
runs of ``signoff/bongora_rsd_1200_eco2.toml`` without ``--record``, in
the working tree at the commits that became 1528f64.

The stage's first two tries stopped at its own queries: a bus bit's name
carries the database's escapes (``stage1\[3\]``), and a tie cell that
synthesis named after ``u_apb_power_on_reset.stage2`` matched the
register's pattern. Queries now compare unescaped names and the master's
kind. The third try rewired as the specification has it and routed only
the nets whose pins changed::

    16_eco2 u_apb_bridge.u_request_sync.stage1$_DFF_PN0_/RESETN: u_apb_bridge._027_ -> net16
    16_eco2 u_apb_bridge.u_request_sync.stage2$_DFF_PN0_/RESETN: u_apb_bridge._027_ -> net16
    16_eco2 u_apb_bridge._164_/B: u_apb_bridge._026_ -> spare_c16_tie_lo
    16_eco2 spare spare_c16_nor2 NOR2xp33_ASAP7_75t_R at 101.63 52.65 um
    16_eco2 spare spare_c16_or2 OR2x2_ASAP7_75t_R at 104.65 52.38 um
    16_eco2 u_apb_bridge.acknowledge_toggle$_SDFFE_PP0P_/D: u_apb_bridge._081_ -> eco2_acknowledge_next
    16_eco2 spare spare_c08_and2 AND2x2_ASAP7_75t_R at 85.37 36.18 um
    16_eco2 u_clock_mux.u_soc_side.u_sync.stage1\[3\]$_DFF_PN0_/D: u_apb._036_ -> eco2_select_soc_held
    16_eco2 u_clock_mux.u_hbm_side.u_sync.stage1\[3\]$_DFF_PN1_/D: net1230 -> eco2_select_soc_held
    16_eco2 nets to route again: 13
    16_eco2 router violations: 0

The request synchronizer's reset pins take the net on their own SETN
pins, which a tie-high drives. The seen flag's next state is
NOR(~request_sync, core reset), whose reset input now goes to a tie-low
of cluster 16. The acknowledge's next state is the old one OR
(request_sync AND NOT core reset), from a spare NOR2 and OR2 of cluster
16. Both sides of the clock mux take CLOCK_SELECT AND the APB power-on
reset synchronizer's output from a spare AND2 of cluster 8; the stage
checks that each side's input was CLOCK_SELECT itself (an odd number of
inverters from its register's QN) before it moves it.

Timing with sign-off's extraction (``reports/16_eco2.rcx.log``)::

    16_eco2_rcx full slow setup: worst 8.8 ps, total 0.0 ps
    16_eco2_rcx shift fast hold: worst 5.8 ps, total 0.0 ps
    full  setup    170.9 ps  u_core_reset.stage2$_DFF_PN0_/QN -> u_apb_bridge.acknowledge_toggle$_SDFFE_PP0P_/D
    full  hold      48.5 ps  u_apb_bridge.u_request_sync.stage2$_DFF_PN0_/QN -> u_apb_bridge.acknowledge_toggle$_SDFFE_PP0P_/D
    full  setup    541.0 ps  u_apb_power_on_reset.stage2$_DFF_PP0_/QN -> u_clock_mux.u_hbm_side.u_sync.stage1[3]$_DFF_PN1_/D

The first sign-off run failed its crossing check on the new path from
the APB power-on reset synchronizer to the mux sides' first stages::

    FAIL  crossings    10 of 12 items passed, 248 s
            fail unlisted/full: 2 crossings with no [[crossing]] entry: u_apb_power_on_reset.stage2 (pclk) to u_clock_mux.u_hbm_side.u_sync.stage1[3] (clk_hbm), u_apb_power_on_reset.stage2 (pclk) to u_clock_mux.u_soc_side.u_sync.stage1[3] (clk_soc).

The configuration now names the synchronizer's output as a reset
crossing into those two stages, and lists it as the gate of the clock
select's synchronizer crossing; ``--only crossings`` then passed (13 of
13), and that run was stopped. The second whole run, with the bench's
toggle-0 cases added::

    PASS  crossings    13 of 13 items passed, 184 s
    PASS  bench        18 of 18 items passed, 218 s
    PASS  frozen       4 of 4 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 707 s
            note: survivor 100 (control): rsd_apb_bridge.sv:98: u_apb_bridge.core_rst_n stuck at 0 as the condition of 'if (!core_rst_n) begin', in the logic of u_apb_bridge.acknowledge_toggle
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bongora_rsd_1200_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

As in r23, only the record is missing. The frozen check keeps base
layers, pins, pin order and outline against r23's DEF; goals: no cell
added, removed, moved or resized, 13 nets rerouted (at most 20). Setup at
SS is +8.9 ps and hold at FF +2.97 ps (r23: +3.02 ps, the shift-mode scan
input path, which the ECO does not touch). Mutants: 28 of 30 in all
modules, 19 of 20 in control; survivor 100 is explained in the
verification plan (ECO 2). The project checks on the ECO's database
passed with r23's figures (clock tree, SLVT, idle power 8.3%, scan shift
through all 16 chains, exceptions, bridge reset order, floorplan and its
comparison, the period check); the four-state check and the five unit
benches passed on the patched copy.
