source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# slow and fast corners, the rams' only view in both
define_corners slow fast
read_db $backend_dir/10_finish.odb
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
read_spef $backend_dir/10_finish.spef

# negative slack at either corner, or a broken limit
proc remaining_faults {} {
  set faults {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $scene] $side]}]
      if {$worst < 0} {
        lappend faults [format "%s %s %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      }
    }
  }
  tee -quiet -variable limits "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  if {[string trim $limits] ne ""} {
    puts $limits
    lappend faults "slew, capacitance or fanout"
  }
  return $faults
}

set faults [remaining_faults]
if {![llength $faults]} {
  puts "nothing to repair: the finish stage's views stand as the ECO's"
  foreach suffix {odb def v spef gds png congestion.png} {
    file copy -force $backend_dir/10_finish.$suffix $backend_dir/11_eco.$suffix
  }
  exit
}
puts "to repair: [join $faults {, }]"

# A net whose pins change or move loses its wires, and is routed again.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [net_shapes]
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin 5
detailed_placement
set rerouted 0
dict for {name pins} [net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $backend_dir/reports/11_eco.drc.rpt -verbose 1

set finish_stage 11_eco
source [file join [file dirname [info script]] 10_finish.tcl]

set faults [remaining_faults]
if {[llength $faults]} {
  puts "left after the ECO: [join $faults {, }]"
}
