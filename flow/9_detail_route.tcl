source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

read_db $backend_dir/8_global_route.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

# Detailed routing starts only with setup within 2% of the period on the
# global routes, in every mode at the slow corner.
estimate_parasitics -global_routing
foreach mode $modes {
  set_mode $mode
  set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
  set period [get_property [get_clocks $clock] period]
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ${mode}_slow] max]}]
  if {$worst < -0.02 * $period} {
    error [format "setup misses by %.1f ps in %s mode on the global routes, too far to route" [expr {-$worst}] $mode]
  }
}
set_mode full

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
