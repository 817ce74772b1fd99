# gatesyn tools/synth.tcl OUT_DIR NUM_ENGINES
lassign $argv out_dir num_engines
if {$out_dir eq "" || ![string is integer -strict $num_engines]} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR NUM_ENGINES"
}
set equiv_dir $out_dir/equiv
file delete -force $equiv_dir
file mkdir $equiv_dir/in
set_thread_count 4

# LVT and RVT. SLVT is left to layout, which has the whole 35% allowance for
# the clock tree, the mux and root gates, and repair.
set vts {LVT RVT}
source tools/inputs.tcl
foreach library $libraries {
  read_liberty $library
}

# cell sizes, pin access and wires of the process
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef

# Every flop must have an SDFH twin for the swap after the floorplan, so only
# DFFHQN and the reset flop are left. Scan flops and latches come only from
# layout. The fractional sizes are barred as the platform bars them, because
# their pins are hard to reach.
set_dont_use {
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL and equivalence checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules until the netlist is written flat, which names every
# cell after its unit.
set_keep_hierarchy -all -across

read_rtl -top bongora_rsd -parameter NUM_ENGINES=$num_engines {*}$sources

# Register paths keep 5% in reserve for the scan swap, legalization and the
# clock tree, on top of the 5% derate of the constraints.
set_layout_estimate -figures {derate 0.05}

set port_clocks virtual
read_sdc -read_dir /opt/signoff constraints/bongora_rsd_full.sdc

# clock mux, root gates and clock output stay the cells written
set_dont_touch [concat \
  [get_cells {u_clk_core_out u_clock_mux/u_hbm_gate u_clock_mux/u_soc_gate u_clock_mux/u_combine}] \
  [get_cells {u_clock_mux/u_test_mode_n u_clock_mux/u_core_test_mux u_clock_mux/u_pclk_test_mux}] \
  [get_cells -hierarchical u_icg]]

synthesize -effort high -stages $equiv_dir/in/stages

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/bongora_rsd.v

# equivalence inputs
write_netlist -flat -paths $equiv_dir/in/bongora_rsd.v
write_reference -findings $equiv_dir/in/bongora_rsd.ref.found $equiv_dir/in/bongora_rsd.ref.v
write_job tools/eqcheck/bongora_rsd.yaml $equiv_dir/job.yaml

# cells by unit, from the flat names
set file [open $out_dir/bongora_rsd.v]
set netlist [read $file]
close $file
array set area {}
foreach cell [get_lib_cells *] {
  set area([get_name $cell]) [get_property $cell area]
}
array set cells {}
array set cell_area {}
array set registers {}
set thresholds {}
set sequential {}
foreach {line master name} [regexp -all -inline -line {^  (\S+) \\?(\S+) +\($} $netlist] {
  if {![info exists area($master)]} {
    error "cell $name: $master is not in the libraries"
  }
  set unit top
  regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)\.} $name -> unit
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set cell_area($unit) 0.0
    set registers($unit) 0
  }
  incr cells($unit)
  set cell_area($unit) [expr {$cell_area($unit) + $area($master)}]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr registers($unit)
    dict incr sequential $master
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt]} {
    dict incr thresholds $vt
  }
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-28s %7s %7s %9s" unit cells flops area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-28s %7d %7d %9.1f" $unit $cells($unit) $registers($unit) $cell_area($unit)]
  incr total $cells($unit)
  set total_area [expr {$total_area + $cell_area($unit)}]
}
puts $report [format "%-28s %7d %7s %9.1f" total $total {} $total_area]

puts $report "\nthreshold    cells"
dict for {vt count} $thresholds {
  puts $report [format "%-8s %9d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

puts $report "\nflops"
dict for {master count} $sequential {
  puts $report [format "%-28s %7d" $master $count]
}
close $report
