source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] hold_buffers.tcl]
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

read_db $backend_dir/7_clock_tree.odb
set ::clock_tree_built 1
read_all_timing
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

# The rams' pins are 24 nm squares at the macro edge, 24 nm from the ends of
# its supply stripes. A via dropped onto a pin that lies under an M5 track
# breaks the spacing to those ends, and the router cannot mend it, so M5 is
# kept out of a narrow strip over each pin edge.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [um_to_dbu 0.072]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [$box xMin]
  if {[[[$inst findITerm rclk] getBBox] xMax] == [$box xMax]} {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] \
    [expr {$edge + $reach}] [$box yMax]
}

# Routing stops with an error on any overflow left.
global_route -congestion_report_file $backend_dir/reports/8_global_route.congestion.rpt -verbose

# ASAP7's technology LEF has no antenna rules and its libraries no diode,
# so the check finds nothing and nothing could repair it.
set antenna_violations [check_antennas]
if {$antenna_violations != 0} {
  error "$antenna_violations antenna violations, and no diode to repair them"
}

# repair in every mode on the routes, then route what changed
estimate_parasitics -global_routing
global_route -start_incremental
set before_repair [instance_names]
repair_timing -setup_margin 0 -hold_margin $hold_margin {*}$hold_repair_args
with_test_inputs_free repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_hold_buffers 8_global_route $before_repair
scene_slacks 8_global_route
foreach mode $modes {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -scenes [list ${mode}_slow ${mode}_fast] > $backend_dir/reports/8_global_route.$mode.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -scenes [list ${mode}_slow ${mode}_fast] > $backend_dir/reports/8_global_route.$mode.hold.rpt
}
with_test_inputs_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_design_area

write_db $backend_dir/8_global_route.odb
