source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(ECO1_START)
file mkdir $backend_dir/reports

read_db $start.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
read_spef $start.spef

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

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile)} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
remove_fillers
set before [net_shapes]
global_route -start_incremental

# the patched RTL's cones, as written from the two netlists
set eco_cells {}
set eco_old_nets {}
set eco_sinks {}
source $backend_dir/eco1_cones.tcl
puts "13_eco1 cells added by the cones: [llength $eco_cells]"

# dead gates behind the pins that the cones took over
set removed {}
set nets $eco_old_nets
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || [is_sequential $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "13_eco1 dead cells removed: [llength $removed] [join $removed]"

# Each new cell starts at the mean of the cells on its nets.
foreach inst $eco_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {!$count} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# worst hold slack at a pin over the scenes that check it, in ps
proc worst_hold {pin} {
  global modes
  set worst ""
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -to $pin -path_delay min -scenes ${mode}_$corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# A changed register can now take its data from another clock branch, as
# u_apb_reset_in_core does in shift, where both halves run on scan_clk from
# different points of the tree. Delay cells go ahead of the pin until every
# scene keeps the repair's hold margin. The new nets carry no parasitics
# yet, and their wires are a few microns long.
set hold_cell HB4xp67_ASAP7_75t_R
foreach sink $eco_sinks {
  set pin [get_pins $sink]
  set added 0
  while {[set worst [worst_hold $pin]] ne "" && $worst < $hold_margin} {
    if {$added == 6} {
      error "hold at $sink still [format %.1f $worst] ps after $added delay cells"
    }
    set inst [$block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    set location [lmap value [$inst getLocation] {dbu_to_um $value}]
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
      -buffer_name eco1_hold -net_name eco1_hold_net]
    lappend eco_cells [$block findInst [get_name $cell]]
    incr added
    puts [format "13_eco1 hold at %s was %.1f ps: delay cell %s" $sink $worst [get_name $cell]]
  }
  if {$worst eq ""} {
    puts "13_eco1 hold at $sink: no scene checks it"
  } else {
    puts [format "13_eco1 hold at %s: %.1f ps with %d delay cells" $sink $worst $added]
  }
}

# Every other cell is locked while the placer legalizes, so only new cells
# move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $eco_cells {
  puts [format "13_eco1 %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {dbu_to_um $value}]]
}

# new paths and limits
foreach mode $modes {
  report_checks -through [get_pins -of_objects [get_cells [lmap inst $eco_cells {$inst getName}]]] \
    -path_delay min_max -format full_clock_expanded -scenes [list ${mode}_slow ${mode}_fast] \
    > $backend_dir/reports/13_eco1.$mode.new_paths.rpt
}
with_test_inputs_free {tee -quiet -variable limits "report_check_types -max_slew -max_capacitance -max_fanout -violators"}
if {[string trim $limits] ne ""} {
  puts $limits
  error "the ECO breaks a slew, capacitance or fanout limit"
}

# reroute what changed
set rerouted 0
dict for {name pins} [net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "13_eco1 net routed again: $name"
    incr rerouted
  }
}
puts "13_eco1 nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $backend_dir/reports/13_eco1.drc.rpt -verbose 1

set finish_stage 13_eco1
source [file join [file dirname [info script]] 10_finish.tcl]
