# Times in ps, capacitance in fF. The mode file sets mode, setup_uncertainty,
# hbm_period and its port budgets before it sources this file.

# source clocks
create_clock -name clk_hbm -period $hbm_period [get_ports clk_hbm]
create_clock -name clk_soc -period 1333.4 [get_ports clk_soc]
create_clock -name pclk -period 10000 [get_ports pclk]

if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set core_clock scan_clk
  set core_root [get_ports scan_clk]
  set apb_clock scan_clk
} else {
  # clk_core is created at the test mux output and nowhere else, one
  # generated clock a mode, because two on one pin stop the tree builder.
  # Mux cells are found by a hierarchical pattern, which matches the RTL and
  # the flat netlist alike.
  set core_root [get_pins -hierarchical *u_core_test_mux/Y]
  create_generated_clock -name clk_core -source [get_ports $core_source] -combinational $core_root
  set core_clock clk_core
  set apb_clock pclk
}

# clk_core_out forwards the core clock to the neighbours, which balance their
# trees to this block's mean arrival. Nothing here is timed against it.
create_generated_clock -name clk_core_out -source $core_root -master_clock $core_clock -combinational \
  [get_ports clk_core_out]

# Synthesis sets port_clocks to virtual. It counts a port delay on a real
# clock from the clock source, while these budgets count from the registers,
# so there they are timed against virtual clocks of the same periods.
set virtual_ports [expr {[info exists port_clocks] && $port_clocks eq "virtual"}]
if {$virtual_ports} {
  create_clock -name core_ports -period $core_period
  create_clock -name apb_ports -period 10000
}

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$mode eq "shift"} {
  # Shift holds test_mode and scan_en high for the whole test.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional use holds test_mode and scan_en low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The idle source's gate is closed in steady state, and the switch-over
  # handshake keeps both gates from passing a pulse at once.
  set_case_analysis 0 [get_pins -hierarchical $idle_branch]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The integration's timing views leave the inputs undriven, since a
# timing model would count the driver into every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
if {$virtual_ports} {
  set core_edge {-clock core_ports}
  set apb_edge {-clock apb_ports}
} else {
  source /opt/signoff/sdc.tcl
  set core_edge [at_mean_arrival $core_clock]
  set apb_edge [at_mean_arrival $apb_clock]
}

set read_inputs [get_ports {rd_valid rd_tag* rd_data* sch_reread_ready}]
set release_outputs [get_ports {rel_* sch_credit sch_reread_valid sch_reread_tag*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  # tester, every data port
  set tester_inputs [concat $read_inputs $apb_inputs $scan_inputs]
  set tester_outputs [concat $release_outputs $apb_outputs $scan_outputs]
  set_input_delay {*}$core_edge -max $tester_input_delay $tester_inputs
  set_input_delay {*}$core_edge -min 0 $tester_inputs
  set_output_delay {*}$core_edge -max $tester_output_delay $tester_outputs
  set_output_delay {*}$core_edge -min 0 $tester_outputs
} else {
  # A neighbour's tree matches this block's mean clk_core arrival within
  # 20 ps, so every clk_core budget carries that residual skew.
  set core_port_skew 20

  # read input and scheduler ready
  set_input_delay {*}$core_edge -max [expr {$read_input_delay + $core_port_skew}] $read_inputs
  set_input_delay {*}$core_edge -min [expr {-$core_port_skew}] $read_inputs

  # release and scheduler outputs
  set_output_delay {*}$core_edge -max [expr {$release_output_delay + $core_port_skew}] $release_outputs
  set_output_delay {*}$core_edge -min [expr {-$core_port_skew}] $release_outputs

  # apb
  set_input_delay {*}$apb_edge -max 5000 $apb_inputs
  set_input_delay {*}$apb_edge -min 0 $apb_inputs
  set_output_delay {*}$apb_edge -max 5000 $apb_outputs
  set_output_delay {*}$apb_edge -min 0 $apb_outputs
}

# The resets are asynchronous, and the bound at the end of this file replaces
# every check from them. Each also takes a zero delay on the clock that it
# resets, only so that the timer sees a clocked start on every path.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]

# clk_core_out is taken from the mux output, ahead of the root gates, and
# leaves earlier than the mean register arrival by design, so it counts
# from the source edge of the core clock instead. A budget from the mean
# arrival would ask it to leave after that arrival, which no neighbour
# needs.
set_output_delay -clock $core_clock 0 [get_ports clk_core_out]

# Every crossing and asynchronous input is held to one clk_hbm period, the
# shortest in the design.
set crossing_bound $hbm_period

# Synthesis bounds the same crossings from clock to clock, as it built the
# netlist of the frozen RTL. Layout and sign-off name the synchronizer and
# bridge registers of the flat netlist.
if {$virtual_ports} {
  set hbm_side_sync [get_clocks clk_hbm]
  set soc_side_sync [get_clocks clk_soc]
  set status_sync [get_clocks $apb_clock]
  set bridge_request [get_clocks pclk]
  set bridge_response [get_clocks clk_core]
} else {
  set hbm_side_sync [get_pins -hierarchical *u_hbm_side*u_sync*stage1*/D]
  set soc_side_sync [get_pins -hierarchical *u_soc_side*u_sync*stage1*/D]
  set status_sync [get_pins -hierarchical *u_on_sync*stage1*/D]
  set bridge_request [get_cells -hierarchical {*u_apb_bridge*request_toggle* *u_apb_bridge*held_*}]
  set bridge_response [get_cells -hierarchical {*u_apb_bridge*acknowledge_toggle* *u_apb_bridge*response_*}]
}

# The clock select and the other side's state reach each side of the clock
# mux through the two-flop synchronizer at its input, and nowhere else.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks [list $apb_clock clk_soc]] -to $hbm_side_sync
set_false_path -hold -from [get_clocks [list $apb_clock clk_soc]] -to $hbm_side_sync

# as above, into the soc side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks [list $apb_clock clk_hbm]] -to $soc_side_sync
set_false_path -hold -from [get_clocks [list $apb_clock clk_hbm]] -to $soc_side_sync

# The on state of each side reaches the clock status through a two-flop
# synchronizer in the APB block.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_hbm clk_soc}] -to $status_sync
set_false_path -hold -from [get_clocks {clk_hbm clk_soc}] -to $status_sync

if {$mode ne "shift"} {
  # The bridge request toggle crosses through a two-flop synchronizer, and
  # the held address, write flag and write data are stable from before the
  # toggle until the acknowledge returns. The counters decode them into
  # their read data and into the clear of every counter and log register,
  # each qualified by the synchronized request.
  set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_request -to [get_clocks clk_core]
  set_false_path -hold -from $bridge_request -to [get_clocks clk_core]

  # The acknowledge toggle crosses through a two-flop synchronizer, and the
  # response registers that load with it are read only once it has passed.
  set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_response -to [get_clocks pclk]
  set_false_path -hold -from $bridge_response -to [get_clocks pclk]
}

# Scan ports carry nothing in functional use, where scan_en is held low, but
# a stitched chain still joins them to registers, so they are bounded like a
# crossing, with a zero delay on scan_in as on the resets. Before the chains
# are stitched they reach no register, and the bounds would match no path.
set chains_stitched [llength [get_cells -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$mode ne "shift" && $chains_stitched} {
  set_input_delay {*}$core_edge 0 $scan_inputs
  set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay $crossing_bound -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs

  # A chain passes from one clock group to the next within its strip, so a
  # link can join a pclk register to a clk_core register or back. scan_en
  # is held low here and those links carry nothing, so they are bounded
  # like a crossing. Each bound ends at the SI pins of the other clock's
  # registers, and so covers the links between the two clocks and nothing
  # inside one clock.
  set scan_data(clk_core) {}
  set scan_data(pclk) {}
  foreach clock {clk_core pclk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan_data($clock) $pin
      }
    }
  }
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $scan_data(clk_core)
  set_false_path -hold -from [get_clocks pclk] -to $scan_data(clk_core)
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $scan_data(pclk)
  set_false_path -hold -from [get_clocks clk_core] -to $scan_data(pclk)
}

# rst_n and presetn are asynchronous and reach only reset synchronizers and
# the first stage of the two-flop synchronizers that carry them across.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
