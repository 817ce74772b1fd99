source [file join [file dirname [info script]] timed_layout.tcl]

# worst setup slack by the unit of the endpoint, in one mode at one corner
set mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "full"}]
set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "SS"}]
set limit_ps 150
set units {
  engines    {^g_engine}
  dispatch   {^u_slow_dispatch}
  locator    {^u_locator}
  syndrome   {^u_syndrome}
  ingress    {^u_ingress}
  release    {^u_release}
  replay     {^u_replay_buffer}
  counters   {^u_counters}
  apb        {^u_apb}
  clock      {^u_clock_mux|^u_clk}
}

proc unit_of {name} {
  global units
  if {[string first / $name] < 0} {
    return ports
  }
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

if {[info exists ::env(SLACK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set parasitics [load_timed_layout [environment CHECK_DB] $mode $corner [environment SLACK_OUT_DIR]]
# before the tree is built the clocks stay ideal, as the flow times them
if {![info exists ::clock_tree_built]} {
  unset_propagated_clock [all_clocks]
  set parasitics "$parasitics, ideal clocks"
}
puts "$mode $corner: $parasitics"

set worst [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit_ps -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set unit [unit_of $name]
  incr count
  if {![dict exists $worst $unit]} {
    set start [get_full_name [get_property $path startpoint]]
    dict set worst $unit [list $slack 1 $start $name]
  } else {
    lassign [dict get $worst $unit] first ends start end
    dict set worst $unit [list $first [expr {$ends + 1}] $start $end]
  }
}
if {$count == 0} {
  error "no endpoint under $limit_ps ps, so the table would be empty"
}

puts [format "%-9s %8s %6s  %s" unit worst ends "worst path"]
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}}}} [dict keys $worst]] {
  lassign [dict get $worst $unit] slack ends start end
  puts [format "%-9s %8.1f %6d  %s -> %s" $unit $slack $ends $start $end]
}
puts "ends: endpoints under $limit_ps ps"
