# Times in ps. Read after a mode file of release 1.2 or of the grade, which
# sets mode and crossing_bound.

# The pclk half of the bridge takes the core reset synchronizer's output
# through the two-flop synchronizer u_core_reset_in_pclk, so that link is
# bounded like every other crossing. Synthesis bounds it with every other
# clk_core to pclk crossing, from clock to clock, in the common file. In
# shift both ends are on scan_clk and the link is timed as it stands.
if {!$virtual_ports && $mode ne "shift"} {
  set core_reset_link [get_pins -hierarchical *u_core_reset_in_pclk*stage1*/D]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset_link
  set_false_path -hold -from [get_clocks clk_core] -to $core_reset_link
}
