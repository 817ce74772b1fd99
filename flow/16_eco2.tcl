source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(ECO2_START)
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
    error "16_eco2: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "16_eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "16_eco2: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "16_eco2: [$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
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
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# unused spare nearest a point
set used_spares {}
proc take_spare {kind x y} {
  global used_spares
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\[0-9\]+_${kind}\$" $name] || $name in $used_spares} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "16_eco2: no spare $kind left"
  }
  lappend used_spares [$best getName]
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  puts [format "16_eco2 spare %s %s at %.2f %.2f um" [$best getName] [[$best getMaster] getName] \
    {*}[lmap value [$best getLocation] {dbu_to_um $value}]]
  return $best
}

# tie net of the nearest cluster
proc nearest_tie {level x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_c\[0-9\]+_tie${level}\$" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "16_eco2: no tie-$level spare"
  }
  return [pin_net $best [expr {$level eq "hi" ? "H" : "L"}]]
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts [format "16_eco2 %s/%s: %s -> %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

set before [net_pins]
global_route -start_incremental

# bridge: the request synchronizer loses its reset
set request_stage1 [find_one {u_apb_bridge.u_request_sync.stage1*} DFF*]
set request_stage2 [find_one {u_apb_bridge.u_request_sync.stage2*} DFF*]
expect_master $request_stage1 DFFASRHQN*
expect_master $request_stage2 DFFASRHQN*
set core_reset_n [pin_net $request_stage2 RESETN]
foreach stage [list $request_stage1 $request_stage2] {
  rewire $stage RESETN [pin_net $stage SETN]
}

# bridge: the seen flag loads the synchronized toggle in reset too. Its
# next state is NOR(~request_sync, core reset), whose reset input goes low.
set request_sync_n [pin_net $request_stage2 QN]
set seen [find_one {u_apb_bridge.request_seen*} SDF*]
set seen_gate [driver_of [pin_net $seen D]]
expect_master $seen_gate NOR2*
set reset_pin ""
foreach pin {A B} {
  if {[pin_net $seen_gate $pin] ne $request_sync_n} {
    set reset_pin $pin
  }
}
lassign [$seen_gate getLocation] x y
rewire $seen_gate $reset_pin [nearest_tie lo $x $y]

# bridge: in reset the acknowledge loads the synchronized toggle,
# next = old next | (request_sync & ~core_reset_n)
set acknowledge [find_one {u_apb_bridge.acknowledge_toggle*} SDF*]
set acknowledge_next [pin_net $acknowledge D]
lassign [$acknowledge getLocation] x y
set load_gate [take_spare nor2 $x $y]
set merge_gate [take_spare or2 $x $y]
set load_net [odb::dbNet_create $block eco2_acknowledge_load]
set merge_net [odb::dbNet_create $block eco2_acknowledge_next]
rewire $load_gate A $request_sync_n
rewire $load_gate B $core_reset_n
rewire $load_gate Y $load_net
rewire $merge_gate A $acknowledge_next
rewire $merge_gate B $load_net
rewire $merge_gate Y $merge_net
rewire $acknowledge D $merge_net

# clock mux: the select is held at clk_hbm while the APB power-on reset
# synchronizer holds its reset
set soc_sync [find_one {u_clock_mux.u_soc_side.u_sync.stage1\[3\]*} DFF*]
set hbm_sync [find_one {u_clock_mux.u_hbm_side.u_sync.stage1\[3\]*} DFF*]
set select_net [pin_net $soc_sync D]

# Both sides must take CLOCK_SELECT itself: an odd number of inverters
# from its register's QN, through buffers.
set select_register [find_one {u_apb.select_soc*} SDF*]
foreach side [list $soc_sync $hbm_sync] {
  set net [pin_net $side D]
  set inversions 0
  while {$net ne [pin_net $select_register QN]} {
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "16_eco2: [$side getName]/D comes through $master [$driver getName], not from CLOCK_SELECT"
    }
    set net [pin_net $driver A]
  }
  if {$inversions % 2 == 0} {
    error "16_eco2: [$side getName]/D takes the inverse of CLOCK_SELECT"
  }
}
set power_on_stage2 [find_one {u_apb_power_on_reset.stage2*} DFF*]
set power_on_reset_n ""
foreach iterm [[pin_net $power_on_stage2 QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set power_on_reset_n [pin_net $inst Y]
  }
}
if {$power_on_reset_n eq ""} {
  error "16_eco2: no inverter on the output of [$power_on_stage2 getName]"
}
lassign [$soc_sync getLocation] x y
set hold_gate [take_spare and2 $x $y]
set held_net [odb::dbNet_create $block eco2_select_soc_held]
rewire $hold_gate A $select_net
rewire $hold_gate B $power_on_reset_n
rewire $hold_gate Y $held_net
rewire $soc_sync D $held_net
rewire $hbm_sync D $held_net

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
    error "16_eco2: net $name was removed"
  }
}
puts "16_eco2 nets to route again: [llength $rerouted] [join $rerouted]"
global_route -end_incremental
detailed_route -output_drc $backend_dir/reports/16_eco2.drc.rpt -verbose 1

# views and paths through the spares
set finish_stage 16_eco2
source [file join [file dirname [info script]] 10_finish.tcl]
foreach mode $modes {
  report_checks -through [get_pins -of_objects [get_cells $used_spares]] \
    -path_delay min_max -format full_clock_expanded -scenes [list ${mode}_slow ${mode}_fast] \
    > $backend_dir/reports/16_eco2.$mode.new_paths.rpt
}
