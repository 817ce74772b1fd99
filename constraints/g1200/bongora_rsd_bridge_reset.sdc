# Times in ps. Read after the common file, which sets crossing_bound.

# Synthesis bounds the link with every other pclk to clk_core crossing,
# from clock to clock, in the common file.
if {!$virtual_ports} {
  set apb_reset_link [get_pins -hierarchical *u_apb_reset_in_core*stage1*/D]

  if {$mode ne "shift"} {
    # The core half of the bridge takes the pclk reset synchronizer's output
    # through the two-flop synchronizer u_apb_reset_in_core, so that link is
    # bounded like every other crossing.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $apb_reset_link
    set_false_path -hold -from [get_clocks pclk] -to $apb_reset_link
  } else {
    # Shift holds presetn asserted, so u_apb_reset is held cleared and the
    # link carries a constant. Its launch and capture sit on different
    # branches of the scan_clk tree, and padding it for hold would delay the
    # reset into the core half in functional use, where it must reach that
    # half before the pclk half's reset reaches the request synchronizer.
    set_false_path -hold -from [get_cells -hierarchical *u_apb_reset.stage2*] -to $apb_reset_link
  }
}
