source [file join [file dirname [info script]] timed_layout.tcl]

set min_phase_limit [environment CHECK_MIN_PHASE_PS]
set modes {full low shift}
set corners {SS TT FF}
set core_clocks {full clk_core low clk_core shift scan_clk}
set gate_pattern ICG*
set gate_clock_pin CLK

proc fail {message} {
  puts "FAIL duty cycle: $message"
  exit 1
}

proc only_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks reach [get_full_name $pin], expected one"
  }
  return [lindex $clocks 0]
}

# high late, low late, high early, low early in ps
proc phases {pin period} {
  set figures {}
  foreach side {max min} {
    set rise [arrival $pin arrival_${side}_rise]
    set fall [arrival $pin arrival_${side}_fall]
    set high [expr {fmod(fmod($fall - $rise, $period) + $period, $period)}]
    lappend figures $high [expr {$period - $high}]
  }
  return $figures
}

proc worst_phases {pins clock} {
  set period [get_property $clock period]
  set worst {}
  foreach pin $pins {
    if {[get_name [only_clock $pin]] ne [get_name $clock]} {
      error "[get_full_name $pin] is not clocked by [get_name $clock]"
    }
    set figures [phases $pin $period]
    set shortest [tcl::mathfunc::min {*}$figures]
    if {$worst eq "" || $shortest < [dict get $worst shortest]} {
      set worst [dict create pin [get_full_name $pin] phases $figures shortest $shortest]
    }
  }
  if {$worst eq ""} {
    error "no clock pins to measure"
  }
  return $worst
}

# The limit is the largest over the pin's width arcs, looked up at its slew.
proc width_limits {pin} {
  set limits {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "width"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set pulse [dict get {rise high fall low} [$arc from_edge_name]]
      set needed [expr {1e12 * [tcl::mathfunc::max {*}[$edge arc_delays $arc]]}]
      if {![dict exists $limits $pulse] || $needed > [dict get $limits $pulse]} {
        dict set limits $pulse $needed
      }
    }
  }
  $edges finish
  return $limits
}

# worst pulse-width slack over a group of pins, and how many carry a limit
proc width_slack {pins} {
  set worst [dict create limited 0]
  foreach pin $pins {
    set limits [width_limits $pin]
    if {$limits eq ""} {
      continue
    }
    dict incr worst limited
    set clock [only_clock $pin]
    lassign [phases $pin [get_property $clock period]] high_late low_late high_early low_early
    dict for {pulse needed} $limits {
      set phase [expr {$pulse eq "high" ? min($high_late, $high_early) : min($low_late, $low_early)}]
      set slack [expr {$phase - $needed}]
      if {![dict exists $worst slack] || $slack < [dict get $worst slack]} {
        dict set worst slack $slack
        dict set worst pin [get_full_name $pin]
        dict set worst clock [get_name $clock]
        dict set worst pulse $pulse
        dict set worst phase $phase
        dict set worst limit $needed
      }
    }
  }
  return $worst
}

# the timer's own check: open edge late, close edge early, with the
# reconvergence credit
proc timer_width_slack {} {
  tee -quiet -variable text "report_check_types -min_pulse_width -verbose -digits 2"
  if {![regexp -line {^Pin: (\S+)$} $text -> pin]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
    error "no pin or slack in the timer's pulse-width report:\n$text"
  }
  return [dict create pin $pin slack $slack]
}

# child session: one mode at one corner
if {[info exists ::env(CHECK_CORNER)]} {
  if {[catch {
    set mode [environment CHECK_MODE]
    set corner [environment CHECK_CORNER]
    set parasitics [load_timed_layout [environment CHECK_DB] $mode $corner [environment CHECK_OUT]]
    set clock [get_clocks [dict get $core_clocks $mode]]
    lassign [clock_sinks [get_name $clock]] registers rams largest

    # rams
    set ram_count [llength [ram_row_order]]
    if {[llength $rams] != [llength $ram_clock_pins] * $ram_count} {
      error "found [llength $rams] of the [llength $ram_clock_pins] clock pins ($ram_clock_pins) on each of $ram_count rams"
    }

    # clock gates
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $gate_pattern"]
    if {[llength $gates] == 0} {
      error "no clock gates ($gate_pattern)"
    }
    set gate_pins [lmap gate $gates {get_pins [get_full_name $gate]/$gate_clock_pin}]
    if {[llength [concat {*}$gate_pins]] != [llength $gates]} {
      error "a clock gate has no $gate_clock_pin pin"
    }

    # every register clock pin, whatever its clock. Spare flops have their
    # clock pins on a tie cell and no clock, and are left out.
    set clocked {}
    set tied 0
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
        continue
      }
      if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]
          && ![string match $gate_pattern [get_property $cell ref_name]]} {
        lappend clocked $pin
      }
    }
    if {$tied} {
      puts "note: $tied register clock pins on a tie cell (spare flops) are left out"
    }

    set out [get_ports clk_core_out]
    set figures [dict create parasitics $parasitics largest_fanout $largest \
      period [get_property $clock period] clock [get_name $clock] rams $ram_count \
      out [dict create pin clk_core_out phases [phases $out [get_property $clock period]]] \
      register [worst_phases $registers $clock] \
      ram [worst_phases $rams $clock] \
      width_registers [width_slack $clocked] \
      width_gates [width_slack $gate_pins] \
      width_rams [width_slack $rams] \
      width_timer [timer_width_slack]]
    if {[dict get $figures width_registers limited] == 0} {
      error "no register clock pin carries a pulse-width limit"
    }
    write_result $figures
  } message]} {
    puts "FAIL duty cycle: $message"
    exit 1
  }
  exit 0
}

# parent session
if {[catch {
  set database [environment CHECK_DB]
  set out_dir [environment CHECK_OUT]
  file mkdir $out_dir
  set cases {}
  foreach mode $modes {
    foreach corner $corners {
      lappend cases [list $mode $corner]
    }
  }
  set results [run_sessions [file normalize [info script]] $out_dir $cases]
} message]} {
  fail $message
}

if {[catch {
  puts "duty cycle and minimum pulse width, $database, [dict get $results full SS parasitics]"
  puts "phases in ps at the pin, with the constraints' derates: late takes both edges late, early both early"
  puts "register and ram pins are those of the mode's core clock, the worst by its shortest phase"
  puts [format "%-5s %-6s %-12s %6s %9s %9s %10s %10s %9s  %s" mode corner point period "high late" "low late" \
    "high early" "low early" shortest pin]
  set worst {}
  set no_tree 0
  foreach mode $modes {
    foreach corner $corners {
      set figures [dict get $results $mode $corner]
      foreach point {out register ram} label {clk_core_out register ram} {
        set measured [dict get $figures $point]
        lassign [dict get $measured phases] high_late low_late high_early low_early
        set shortest [expr {min($high_late, $low_late, $high_early, $low_early)}]
        puts [format "%-5s %-6s %-12s %6.1f %9.1f %9.1f %10.1f %10.1f %9.1f  %s" $mode $corner $label \
          [dict get $figures period] $high_late $low_late $high_early $low_early $shortest [dict get $measured pin]]
        if {![dict exists $worst $mode $label] || $shortest < [lindex [dict get $worst $mode $label] 1]} {
          dict set worst $mode $label [list $corner $shortest]
        }
      }
      if {[dict get $figures largest_fanout] > $tree_fanout_limit} {
        set no_tree [expr {max($no_tree, [dict get $figures largest_fanout])}]
      }
    }
  }

  puts ""
  puts "minimum pulse width slack in ps: the shorter of the late and early phase less the Liberty limit at the pin's slew"
  puts [format "%-5s %-6s %-12s %7s %5s %7s %6s %7s  %s" mode corner group limited pulse phase limit slack pin]
  set width_worst {}
  foreach mode $modes {
    foreach corner $corners {
      set figures [dict get $results $mode $corner]
      foreach group {registers gates rams} label {registers "clock gates" rams} {
        set measured [dict get $figures width_$group]
        if {[dict get $measured limited] == 0} {
          puts [format "%-5s %-6s %-12s %7d  no limit in the Liberty" $mode $corner $label 0]
          continue
        }
        puts [format "%-5s %-6s %-12s %7d %5s %7.1f %6.1f %7.1f  %s (%s)" $mode $corner $label \
          [dict get $measured limited] [dict get $measured pulse] [dict get $measured phase] \
          [dict get $measured limit] [dict get $measured slack] [dict get $measured pin] [dict get $measured clock]]
        if {$width_worst eq "" || [dict get $measured slack] < [lindex $width_worst 0]} {
          set width_worst [list [dict get $measured slack] "$mode $corner [dict get $measured pin]"]
        }
      }
      set timer [dict get $figures width_timer]
      puts [format "%-5s %-6s %-12s %7s %5s %7s %6s %7.1f  %s" $mode $corner timer all "" "" "" \
        [dict get $timer slack] [dict get $timer pin]]
      if {[dict get $timer slack] < [lindex $width_worst 0]} {
        set width_worst [list [dict get $timer slack] "$mode $corner [dict get $timer pin], timer"]
      }
    }
  }
} message]} {
  fail "unreadable figures: $message"
}

if {$no_tree} {
  fail "no clock tree in $database: a core clock net drives $no_tree clock pins, so the mux output and\
    clk_core_out see an unbuffered load and the figures above mean nothing"
}

# The pulse-width limits are the Liberty's, so they are judged.
lassign $width_worst slack where
if {$slack < 0} {
  puts [format "FAIL minimum pulse width: slack %.1f ps at %s" $slack $where]
  set status 1
} else {
  puts [format "PASS minimum pulse width: worst slack %.1f ps at %s" $slack $where]
  set status 0
}

# The limit (444 ps, 416 ps in speed grade 1200) binds the switch-over
# simulation, which runs without cell delays. It is half the clk_hbm period
# rounded down, so any distortion with real delays goes below it, and the
# figures are reported for the integration notes.
set summary {}
foreach mode $modes {
  foreach label {clk_core_out register ram} {
    lassign [dict get $worst $mode $label] corner shortest
    lappend summary [format "%s %s %.1f ps at %s" $mode $label $shortest $corner]
  }
}
lassign [dict get $worst full clk_core_out] corner shortest
set tail ""
if {$shortest < $min_phase_limit} {
  set tail [format ", full clk_core_out under the %.0f ps switch-over limit by %.1f ps" $min_phase_limit \
    [expr {$min_phase_limit - $shortest}]]
}
puts "REPORTED duty cycle: shortest phase [join $summary {, }]$tail"
exit $status
