r02: flow bring-up on an incomplete netlist
===========================================

The floorplan, power grid, scan and placement stages, and then the back
end, were first run while the replay buffer, dispatch and release were
still being written. Those three units stood as port-only modules in a
netlist that was never committed, so none of the figures below describe
the design. The run decided the flow's structure.

- The RAM row fitted flush north in facing S and FS pairs with the tag
  RAM alone at the east end, and every one of the 2,288 RAM signal pins
  landed on an M4 track once the south die margin was set in row steps.
- M6 and M8 run in the same direction, so the grid did not build without
  M7 straps (PDN-0179). Sparse M7 straps were added.
- The stock scan replacement crashes on ASAP7, so the swap rebuilds each
  flop as its SDFH twin by database edit.
- Detailed routing stalled at 748 violations at the pin edges of RAMs 7
  and 8, where vias landed next to the ends of supply straps. An M5
  keep-out of 72 nm at each RAM pin edge took it to 0.
- Sign-off failed 334 ports without a buffer. The clock-tree stage now
  buffers every bare port (SLVT at the clock ports).
- The first sign-off sessions in shift mode ran for over 36 minutes with
  an early form of the forwarded-clock constraint on ``clk_core_out``,
  and were stopped. That form was replaced.

Not checked in this run: shift-mode timing, power and IR drop.
