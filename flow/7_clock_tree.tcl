source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] hold_buffers.tcl]
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# The tree is built in full mode alone. With the other modes' scenes
# defined, even empty, the tree builder spent about 20 ps more insertion on
# skew on purpose.
read_db $flow_dir/6_detail_place.odb
read_corner_libs
add_mode full
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Synthesis writes flat names with a dot between levels, the database a
# slash; both read the same here.
proc plain_name {inst} {
  return [string map {\\ "" . /} [$inst getName]]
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a tree buffer whose only sink has been moved away
proc remove_unloaded {inst} {
  set net [output_net $inst]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Every port that switches meets a buffer first, or an inverter at an
# output. An input with a lone buffer keeps it, others get one beside the
# pin. A clock port gets an SLVT BUFx12f, which drives the trunk to the mux
# on its own and took 9 ps off the insertion against a BUFx4. The repairs
# took out 20 of these buffers until they were marked to be left alone.
# The read inputs may change 20 ps before the mean register arrival, and the
# derates part early from late arrivals by a tenth of the insertion delay,
# so their path to the ingress registers needs some 40 ps at FF. A plain
# port buffer and one gate fall short, and hold repair put a buffer behind
# nearly every such pin (800 in r08). Their port buffer is a delay cell
# instead.
set read_input_ports {rd_valid rd_tag* rd_data* sch_reread_ready}
set read_input_cell HB2xp67_ASAP7_75t_R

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
    set cell BUFx12f_ASAP7_75t_SL
  }
  foreach pattern $read_input_ports {
    if {[string match $pattern $name]} {
      set cell $read_input_cell
    }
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
if {[info exists cts_buffers]} {
  lappend cts_args -buf_list $cts_buffers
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
    if {[string match $pattern [string map {/ _} [plain_name $inst]]]} {
      lappend clock_cells $inst
    }
  }
}
foreach inst $clock_cells {
  swap_to_slvt $inst
  $inst setDoNotTouch 1
}

# The tree builder balances clk_core from clk_hbm alone. It moved the hbm
# gate beside the mux, on the clk_hbm port buffer's net, but left the soc
# gate at the centre of the sinks behind a leaf of the clk_soc control
# flops' tree, which clocked low mode 65 ps later than full, over the
# insertion limit. The soc gate therefore takes the hbm gate's cell, a
# place beside it and the clk_soc port buffer's net.
foreach inst $mux_cells {
  set gate_name [plain_name $inst]
  if {$gate_name eq "u_clock_mux/u_hbm_gate"} {
    set hbm_gate $inst
  } elseif {$gate_name eq "u_clock_mux/u_soc_gate"} {
    set soc_gate $inst
  }
}
set soc_port_net [[$block findBTerm clk_soc] getNet]
set soc_port_buffers [$soc_port_net getITerms]
if {[llength $soc_port_buffers] != 1 || ![is_repeater [[lindex $soc_port_buffers 0] getInst]]} {
  error "clk_soc has no port buffer of its own"
}
$soc_gate setDoNotTouch 0
$soc_gate swapMaster [$hbm_gate getMaster]
$soc_gate setLocation {*}[$hbm_gate getLocation]
set soc_clock_pin [$soc_gate findITerm CLK]
set soc_leaf [driver_inst [$soc_clock_pin getNet]]
$soc_clock_pin disconnect
$soc_clock_pin connect [output_net [[lindex $soc_port_buffers 0] getInst]]
$soc_gate setDoNotTouch 1
remove_unloaded $soc_leaf

# The tree builder hangs the clk_core_out buffer on a leaf, so that
# clk_core_out left after the mean register arrival. The buffer is moved
# onto the mux output, ahead of the root gates and the tree's own buffers,
# beside the mux, and drives the wire to a port buffer at the pin.
set forward_buffer [$block findInst u_clk_core_out]
if {$forward_buffer eq "NULL"} {
  error "no clk_core_out buffer"
}
set forward_input [$forward_buffer findITerm A]
set forward_leaf [driver_inst [$forward_input getNet]]
$forward_input disconnect
$forward_input connect [output_net $core_mux]
remove_unloaded $forward_leaf
$forward_buffer setLocation {*}[$core_mux getLocation]
swap_to_slvt $forward_buffer
$forward_buffer setDoNotTouch 1
lassign [[$block findBTerm clk_core_out] getFirstPinLocation] found x y
set forward_port_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL \
  -load_pins [get_ports clk_core_out] -location [list [dbu_to_um $x] [dbu_to_um $y]] \
  -buffer_name port_buffer -net_name port_net]
set_dont_touch $forward_port_buffer
lappend clock_cells $forward_buffer [$block findInst [get_full_name $forward_port_buffer]]
detailed_placement

# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_mode_timing full
add_mode low
add_mode shift
set_mode full
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# early and late latency of a clock at a pin, from the source port
proc clock_latency {scene pin {clock clk_core}} {
  tee -quiet -variable text "report_arrival -scene $scene [get_full_name $pin]"
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# insertion and skew of clk_core at the slow corner, late edge, in one mode
proc clock_report {stage mode} {
  global backend_dir ram_master insertion_limit skew_limit ram_tolerance
  set_mode $mode
  set scene ${mode}_slow
  set register_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    if {[get_property [get_property $pin instance] ref_name] ne $ram_master} {
      lappend register_pins $pin
    }
  }
  set ram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
      set name [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]
      lappend ram_pins [get_pins $name/rclk] [get_pins $name/wclk]
    }
  }
  set latencies {}
  foreach pin [concat $register_pins $ram_pins] {
    dict set latencies [get_full_name $pin] [lindex [clock_latency $scene $pin] 1]
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set register_values [lmap pin $register_pins {dict get $latencies [get_full_name $pin]}]
  set register_low [tcl::mathfunc::min {*}$register_values]
  set register_high [tcl::mathfunc::max {*}$register_values]
  set apart {}
  set lines {}
  lappend lines "clk_core in $mode mode at the slow corner, late edge, from the source port (ps)"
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

  # clk_core_out against the mean register arrival, midway between early
  # and late as the port budgets count it
  lappend lines "" "clk_core_out and the mean register arrival, rising edge (ps):"
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $register_pins {
      set sum [expr {$sum + [tcl::mathop::+ {*}[clock_latency ${mode}_$corner $pin]] / 2.0}]
    }
    set mean [expr {$sum / [llength $register_pins]}]
    set forward [expr {[tcl::mathop::+ {*}[clock_latency ${mode}_$corner [get_ports clk_core_out] clk_core_out]] / 2.0}]
    lappend lines [format "  %-5s clk_core_out %6.1f, mean register arrival %6.1f, difference %6.1f" \
      $corner $forward $mean [expr {$mean - $forward}]]
  }
  set report [join $lines \n]
  puts $report
  set file [open $backend_dir/reports/$stage.$mode.clock.rpt w]
  puts $file $report
  close $file
  report_clock_skew -scenes ${mode}_slow >> $backend_dir/reports/$stage.$mode.clock.rpt
  report_clock_skew -scenes ${mode}_fast >> $backend_dir/reports/$stage.$mode.clock.rpt
  set_mode full
  set faults {}
  if {$high > $insertion_limit || $high - $low > $skew_limit} {
    lappend faults [format "clk_core in %s mode: insertion %.1f ps, skew %.1f ps" $mode $high [expr {$high - $low}]]
  }
  if {[llength $apart]} {
    lappend faults [format "ram clock pins in %s mode outside the registers' %.1f to %.1f ps: %s" \
      $mode $register_low $register_high [join $apart]]
  }
  return $faults
}

proc timing_summary {stage} {
  global backend_dir modes
  scene_slacks $stage
  foreach mode $modes {
    foreach side {max min} {
      report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -scenes [list ${mode}_slow ${mode}_fast] \
        > $backend_dir/reports/$stage.$mode.[expr {$side eq "max" ? "setup" : "hold"}].rpt
    }
  }
  report_design_area
}

# clk_core limits at the slow corner, and how far a ram may be clocked
# outside the registers' spread before it counts as on a tree of its own
set insertion_limit 350.0
set skew_limit 80.0
set ram_tolerance 10.0
foreach mode {full low} {
  clock_report 7_tree_built $mode
}

# setup and hold in every mode, at both corners together
set before_repair [instance_names]
repair_timing -setup_margin 0 -hold_margin $hold_margin {*}$hold_repair_args
with_test_inputs_free repair_design
detailed_placement
check_placement -verbose

foreach inst $clock_cells {
  if {![string match *_SL [[$inst getMaster] getName]]} {
    error "[plain_name $inst] is no longer SLVT: [[$inst getMaster] getName]"
  }
}

estimate_parasitics -placement
report_hold_buffers 7_clock_tree $before_repair
set tree_faults {}
foreach mode {full low} {
  lappend tree_faults {*}[clock_report 7_clock_tree $mode]
}
timing_summary 7_clock_tree

write_db $backend_dir/7_clock_tree.odb
if {[llength $tree_faults]} {
  error [join $tree_faults "\n"]
}
