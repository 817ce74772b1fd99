source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# slow and fast corners, the rams' only view in both
define_corners slow fast
read_db $backend_dir/8_global_route.odb
suppress_message STA 1122
suppress_message STA 1140
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

# Detailed routing starts only with setup at the slow corner within 2% of
# the period on the global routes.
estimate_parasitics -global_routing
set period [get_property [get_clocks clk_core] period]
set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
if {$worst < -0.02 * $period} {
  error [format "setup misses by %.1f ps on the global routes, too far to route" [expr {-$worst}]]
}

detailed_route -output_drc $backend_dir/reports/9_detail_route.drc.rpt -verbose 1
tee -quiet -variable drc "detailed_route -check_only"
if {![regexp {Number of violations = ([0-9]+)} $drc -> violations]} {
  error "the router's check gave no violation count"
}
puts "9_detail_route router violations: $violations"

write_db $backend_dir/9_detail_route.odb
if {$violations != 0} {
  error "$violations router violations left, listed in $backend_dir/reports/9_detail_route.drc.rpt"
}
