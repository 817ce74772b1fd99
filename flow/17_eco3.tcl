source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(ECO3_START)
file mkdir $backend_dir/reports

read_db $start.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

set block [ord::get_db_block]

# names as the netlist writes them, without the escapes of bus bits
proc find_one {pattern {master *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "17_eco3: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "17_eco3: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "17_eco3: net [$net getName] has no driver"
}

# pins of every net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts [format "17_eco3 %s/%s: %s -> %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set before [net_pins]
global_route -start_incremental

# the pclk half's synchronizer, whose first stage samples rst_n
set link_stage [find_one {u_core_reset_in_pclk.stage1*} DFF*]
set old_net [pin_net $link_stage D]
set port [$block findBTerm rst_n]
set from_port [expr {$old_net eq [$port getNet]}]
if {!$from_port} {
  set driver [driver_of $old_net]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    error "17_eco3: [$link_stage getName]/D comes from [[$driver getMaster] getName] [$driver getName], not from rst_n"
  }
}

# The core reset synchronizer's output, in true polarity, is every net of
# its tree that lies an odd number of inverters from the second stage's QN,
# through buffers and inverters only. The D pin takes the nearest of them.
set core_stage [find_one {u_core_reset.stage2*} DFF*]
set candidates {}
set pending [list [list [pin_net $core_stage QN] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inversions
  if {$inversions % 2} {
    lappend candidates $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      lappend pending [list [pin_net $inst Y] [expr {$inversions + 1}]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [pin_net $inst Y] $inversions]
    }
  }
}
if {![llength $candidates]} {
  error "17_eco3: no net carries the core reset synchronizer's output"
}
lassign [center $link_stage] x y
set best ""
set best_distance 0
foreach net $candidates {
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
}
puts [format "17_eco3 core reset nets in true polarity: %d, nearest %s at %.2f um" \
  [llength $candidates] [$best getName] [dbu_to_um $best_distance]]
rewire $link_stage D $best

# The old net must keep a load, or a buffer of the rst_n tree would be left
# driving nothing.
if {!$from_port} {
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    error "17_eco3: the D pin's old net [$old_net getName] has no load left"
  }
}

# nets whose pins changed lose their wires and are routed again
set rerouted {}
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
dict for {name pins} $before {
  if {[$block findNet $name] eq "NULL"} {
    error "17_eco3: net $name was removed"
  }
}
puts "17_eco3 nets to route again: [llength $rerouted] [join $rerouted]"
global_route -end_incremental
detailed_route -output_drc $backend_dir/reports/17_eco3.drc.rpt -verbose 1

# views, and the link in every mode
set finish_stage 17_eco3
source [file join [file dirname [info script]] 10_finish.tcl]
foreach mode $modes {
  report_checks -to [get_pins "[$link_stage getName]/D"] \
    -path_delay min_max -format full_clock_expanded -scenes [list ${mode}_slow ${mode}_fast] \
    > $backend_dir/reports/17_eco3.$mode.link.rpt
}
