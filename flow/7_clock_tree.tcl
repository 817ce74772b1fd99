source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# Slow and fast corners, the rams' only view in both. The fast corner's RVT
# XOR cells have one arc more than the slow ones (STA-1122), which the timer
# leaves out, and the ram view is read twice (STA-1140). Either warning
# would stop the constraint reader's check.
define_corners slow fast
read_db $flow_dir/6_detail_place.odb
suppress_message STA 1122
suppress_message STA 1140
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register and ram clock pins behind a net, through gates and repeaters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL" && [llength [$next getBTerms]] == 0} {
        lappend sinks {*}[clock_sinks $next]
      }
    } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc place_at_centre {inst sinks} {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set master [$inst getMaster]
  set x [expr {round($x / [llength $sinks] - [$master getWidth] / 2.0)}]
  set y [expr {round($y / [llength $sinks] - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "  %-36s %-22s %7.2f %7.2f %5d sinks" [plain_name $inst] [$master getName] \
    [dbu_to_um $x] [dbu_to_um $y] [llength $sinks]]
}

proc swap_to_slvt {inst} {
  set name [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _SL]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no SLVT cell $name for [plain_name $inst]"
  }
  $inst swapMaster $master
}

# Every port that switches meets a buffer first, or an inverter at an
# output. An input with a lone buffer keeps it, others get one beside the
# pin, clocks in SLVT. The repairs took out 20 of these buffers until they
# were marked to be left alone.
suppress_message RSZ 69
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[regexp {^(BUF|HB|INV)} $driver]} {
      continue
    }
  } elseif {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [$first getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    continue
  }
  set cell BUFx2_ASAP7_75t_R
  if {$name in $clock_ports} {
    set cell BUFx4_ASAP7_75t_SL
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [dbu_to_um $x] [dbu_to_um $y]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location $location \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers"

# clock mux and root gates
set core_mux {}
set pclk_mux {}
set mux_cells {}
set root_gates {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {$name eq "u_clock_mux/u_core_test_mux"} {
    set core_mux $inst
  } elseif {$name eq "u_clock_mux/u_pclk_test_mux"} {
    set pclk_mux $inst
  } elseif {[regexp {^u_clock_mux/u_(hbm_gate|soc_gate|combine)$} $name]} {
    lappend mux_cells $inst
  } elseif {[regexp {(^|/)u_[a-z_]+_gate/u_icg$} $name]} {
    lappend root_gates $inst
  }
}
if {$core_mux eq "" || $pclk_mux eq "" || [llength $mux_cells] != 3 || [llength $root_gates] == 0} {
  error "clock mux or root gates not found"
}
set clock_cells [concat $core_mux $mux_cells $pclk_mux $root_gates]

puts "clock cells in SLVT at the centre of their sinks:"
set core_sinks [clock_sinks [output_net $core_mux]]
foreach inst [concat $core_mux $mux_cells] {
  swap_to_slvt $inst
  place_at_centre $inst $core_sinks
}
swap_to_slvt $pclk_mux
place_at_centre $pclk_mux [clock_sinks [output_net $pclk_mux]]
foreach inst $root_gates {
  swap_to_slvt $inst
  place_at_centre $inst [clock_sinks [output_net $inst]]
}
detailed_placement

# The rams' clock pins stay on clk_core. The tree builder gives each its own
# leaf of the register tree, balanced with the registers. Taking the pins
# off for the build and hanging them on the nearest ungated leaves after it
# clocked the outer rams 80 to 110 ps late, because the ungated registers
# sit in the middle of the die.
estimate_parasitics -placement
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# The tree builder sizes the clock cells and may copy them. Without a skew
# bound it also gave a root gate an LVT cell, so each goes back to SLVT at
# the size chosen, and the repairs leave them alone.
set copies {}
foreach inst $clock_cells {
  lappend copies "clone_*_[string map {/ _} [plain_name $inst]]"
}
foreach inst [$block getInsts] {
  foreach pattern $copies {
    if {[string match $pattern [plain_name $inst]]} {
      lappend clock_cells $inst
    }
  }
}
foreach inst $clock_cells {
  swap_to_slvt $inst
  $inst setDoNotTouch 1
}

# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# latency at the slow corner, late edge, from the source port
proc clock_latency {pin} {
  tee -quiet -variable text "report_arrival -scene slow [get_full_name $pin]"
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return $late
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

proc clock_report {stage} {
  global backend_dir ram_master insertion_limit skew_limit ram_tolerance
  set register_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    if {[get_property [get_property $pin instance] ref_name] ne $ram_master} {
      lappend register_pins $pin
    }
  }
  set ram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      set name [string map {[ \\[ ] \\]} [plain_name $inst]]
      lappend ram_pins [get_pins $name/rclk] [get_pins $name/wclk]
    }
  }
  set latencies {}
  foreach pin [concat $register_pins $ram_pins] {
    dict set latencies [get_full_name $pin] [clock_latency $pin]
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set register_values [lmap pin $register_pins {dict get $latencies [get_full_name $pin]}]
  set register_low [tcl::mathfunc::min {*}$register_values]
  set register_high [tcl::mathfunc::max {*}$register_values]
  set apart {}
  set lines {}
  lappend lines "clk_core at the slow corner, late edge, from the clk_hbm port (ps)"
  lappend lines [format "insertion %.1f, skew %.1f over %d register and %d ram clock pins" \
    $high [expr {$high - $low}] [llength $register_pins] [llength $ram_pins]]
  lappend lines "" "ram clock pins:"
  foreach pin $ram_pins {
    set latency [dict get $latencies [get_full_name $pin]]
    lappend lines [format "  %-60s %7.1f" [get_full_name $pin] $latency]
    if {$latency < $register_low - $ram_tolerance || $latency > $register_high + $ram_tolerance} {
      lappend apart [get_full_name $pin]
    }
  }

  # the registers nearest each corner of the core
  set core [[ord::get_db_block] getCoreArea]
  lappend lines "" "register groups at the corners of the core, 16 nearest (min mean max):"
  foreach {corner x y} [list \
    south-west [$core xMin] [$core yMin] south-east [$core xMax] [$core yMin] \
    north-west [$core xMin] [$core yMax] north-east [$core xMax] [$core yMax]] {
    set x [dbu_to_um $x]
    set y [dbu_to_um $y]
    set ranked {}
    foreach pin $register_pins {
      lassign [pin_location $pin] pin_x pin_y
      lappend ranked [list [expr {hypot($pin_x - $x, $pin_y - $y)}] [get_full_name $pin]]
    }
    set group {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 15] {
      lappend group [dict get $latencies [lindex $entry 1]]
    }
    lappend lines [format "  %-10s %7.1f %7.1f %7.1f" $corner [tcl::mathfunc::min {*}$group] \
      [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] [tcl::mathfunc::max {*}$group]]
  }
  set report [join $lines \n]
  puts $report
  set file [open $backend_dir/reports/$stage.clock.rpt w]
  puts $file $report
  close $file
  report_clock_skew -scenes slow >> $backend_dir/reports/$stage.clock.rpt
  report_clock_skew -scenes fast >> $backend_dir/reports/$stage.clock.rpt
  if {$high > $insertion_limit || $high - $low > $skew_limit} {
    error [format "clk_core insertion %.1f ps, skew %.1f ps" $high [expr {$high - $low}]]
  }
  if {[llength $apart]} {
    error [format "ram clock pins outside the registers' %.1f to %.1f ps: %s" \
      $register_low $register_high [join $apart]]
  }
}

proc timing_summary {stage} {
  global backend_dir
  foreach scene {slow fast} {
    foreach side {max min} {
      set corner [sta::find_corner $scene]
      puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {1e12 * [sta::worst_slack_scene $corner $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
    }
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $backend_dir/reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $backend_dir/reports/$stage.hold.rpt
  report_design_area
}

# clk_core limits at the slow corner, and how far a ram may be clocked
# outside the registers' spread before it counts as on a tree of its own
set insertion_limit 350.0
set skew_limit 80.0
set ram_tolerance 10.0
clock_report 7_tree_built

# setup at the slow corner and hold at both, together
repair_timing -setup_margin 0 -hold_margin 5
repair_design
detailed_placement
check_placement -verbose

foreach inst $clock_cells {
  if {![string match *_SL [[$inst getMaster] getName]]} {
    error "[plain_name $inst] is no longer SLVT: [[$inst getMaster] getName]"
  }
}

estimate_parasitics -placement
clock_report 7_clock_tree
timing_summary 7_clock_tree

write_db $backend_dir/7_clock_tree.odb
