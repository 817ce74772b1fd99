source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

load_stage 5_scan_stitch
read_timing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# slew, load and fanout, scan_en and the new chain nets among them
estimate_parasitics -placement
with_test_inputs_free repair_design

# spare cells on their grid, where the settings place them with the logic
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source $::env(FLOW_SPARES)
}

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_stage_timing 6_detail_place
if {[check_unconstrained]} {
  puts "unconstrained endpoints after stitching, listed above"
}

# utilization and cell counts
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 buffers 0 rams 0]
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts rams
    set ram_area [expr {$ram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {$name eq $tap_cell} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[is_scan_flop $inst]} {
    dict incr counts scan_flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_um2 [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
puts [format "placed utilization %.2f%% (cells and taps %.1f um2, rams %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $ram_area) / $core_um2}] $cell_area $ram_area $core_um2]
puts "placed counts: [dict get $counts cells] cells without taps, [dict get $counts flops] flops\
  ([dict get $counts scan_flops] scan), [dict get $counts buffers] buffers, [dict get $counts taps] taps,\
  [dict get $counts rams] rams"

save_stage 6_detail_place
write_def $flow_dir/6_detail_place.def
