source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

read_db $backend_dir/10_finish.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

# a speed grade times the routed design with the parasitics that sign-off
# extracts, where release 1.0 took the router's own
set spef $backend_dir/10_finish.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}
read_spef $spef

# negative slack in any scene, hold under the repair margin, or a broken limit
proc remaining_faults {} {
  global modes hold_margin
  set faults [scene_slacks 11_eco]
  foreach mode $modes {
    foreach corner {slow fast} {
      set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ${mode}_$corner] min]}]
      if {$worst >= 0 && $worst < $hold_margin} {
        lappend faults [format "%s %s hold %.1f ps, under the %.0f ps margin" $mode $corner $worst $hold_margin]
      }
    }
  }
  with_test_inputs_free {tee -quiet -variable limits "report_check_types -max_slew -max_capacitance -max_fanout -violators"}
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
with_test_inputs_free repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin {*}$hold_repair_args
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
