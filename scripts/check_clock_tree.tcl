source [file join [file dirname [info script]] timed_layout.tcl]

set skew_limit 80.0
set insertion_limit 350.0
set corners {SS TT FF}
set group_size 16

proc fail {message} {
  puts "FAIL clock tree: $message"
  exit 1
}

# child session: one mode at one corner
if {[info exists ::env(CHECK_CORNER)]} {
  if {[catch {
    set mode [environment CHECK_MODE]
    set corner [environment CHECK_CORNER]
    set parasitics [load_timed_layout [environment CHECK_DB] $mode $corner [environment CHECK_OUT]]
    lassign [clock_sinks clk_core] registers rams largest
    if {[llength $registers] == 0} {
      error "clk_core reaches no register"
    }
    set port [get_ports [dict get $source_ports $mode]]
    set port_rise [arrival $port arrival_max_rise]

    # insertion and skew over every sink, from the late arrivals
    set latest {}
    set earliest {}
    set late_times {}
    foreach pin [concat $registers $rams] {
      set time [expr {[arrival $pin arrival_max_rise] - $port_rise}]
      dict set late_times [get_full_name $pin] $time
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $time]
      }
      if {$earliest eq "" || $time < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $time]
      }
    }

    # mean register arrival, midway between early and late as the port budgets take it
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + ([arrival $pin arrival_min_rise] + [arrival $pin arrival_max_rise]) / 2 - $port_rise}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set out [get_ports clk_core_out]
    set clock_out [expr {([arrival $out arrival_min_rise] + [arrival $out arrival_max_rise]) / 2 - $port_rise}]

    set ram_times {}
    foreach pin $rams {
      lappend ram_times [get_full_name $pin] [dict get $late_times [get_full_name $pin]]
    }

    # register groups nearest the core corners
    set core [[ord::get_db_block] getCoreArea]
    set groups {}
    foreach {name x y} [list south-west [$core xMin] [$core yMin] south-east [$core xMax] [$core yMin] \
                          north-west [$core xMin] [$core yMax] north-east [$core xMax] [$core yMax]] {
      set ranked {}
      foreach pin $registers {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        lappend ranked [list $distance [dict get $late_times [get_full_name $pin]]]
      }
      set nearest [lrange [lsort -integer -index 0 $ranked] 0 [expr {$group_size - 1}]]
      set times [lmap entry $nearest {lindex $entry 1}]
      dict set groups $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dbu_to_um [lindex $nearest end 0]]]
    }

    write_result [dict create parasitics $parasitics registers [llength $registers] rams $ram_times \
      largest_fanout $largest latest $latest earliest $earliest mean $mean clock_out $clock_out groups $groups]
  } message]} {
    puts "FAIL clock tree: $message"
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
  foreach mode [dict keys $source_ports] {
    foreach corner $corners {
      lappend cases [list $mode $corner]
    }
  }
  set results [run_sessions [file normalize [info script]] $out_dir $cases]
} message]} {
  fail $message
}

set first [dict get $results full SS]
puts "clock tree of $database, [dict get $first parasitics]"
puts "clk_core from its source port in ps: late arrivals at every sink, and the mean register arrival"
puts "and clk_core_out midway between early and late"
puts [format "%-5s %-6s %6s %6s %8s %8s %6s %9s %12s %10s" mode corner sinks fanout earliest latest skew \
  "mean reg" clk_core_out difference]
set no_tree 0
dict for {mode by_corner} $results {
  dict for {corner figures} $by_corner {
    set earliest [lindex [dict get $figures earliest] 1]
    set latest [lindex [dict get $figures latest] 1]
    set mean [dict get $figures mean]
    set clock_out [dict get $figures clock_out]
    puts [format "%-5s %-6s %6d %6d %8.1f %8.1f %6.1f %9.1f %12.1f %10.1f" $mode $corner \
      [expr {[dict get $figures registers] + [llength [dict get $figures rams]] / 2}] \
      [dict get $figures largest_fanout] $earliest $latest [expr {$latest - $earliest}] $mean $clock_out \
      [expr {$mean - $clock_out}]]
    if {[dict get $figures largest_fanout] > $tree_fanout_limit} {
      set no_tree [expr {max($no_tree, [dict get $figures largest_fanout])}]
    }
  }
}

foreach mode [dict keys $results] {
  set figures [dict get $results $mode SS]
  puts "$mode SS: latest sink [lindex [dict get $figures latest] 0], earliest [lindex [dict get $figures earliest] 0]"
  puts "$mode SS: ram clock pins, late arrival in ps"
  foreach {pin time} [dict get $figures rams] {
    puts [format "  %-60s %7.1f" $pin $time]
  }
  puts "$mode SS: the $group_size registers nearest each core corner, late arrival in ps"
  dict for {name group} [dict get $figures groups] {
    lassign $group mean low high reach
    puts [format "  %-11s mean %7.1f  range %7.1f to %7.1f  within %5.1f um" $name $mean $low $high $reach]
  }
}

set ram_count [expr {[llength [dict get $first rams]] / 2}]
if {$ram_count != 22} {
  fail "expected the 22 clock pins of eleven RAMs, found $ram_count"
}
if {$no_tree} {
  fail "no clock tree in $database: a clk_core net drives $no_tree clock pins (a tree leaves at most\
    $tree_fanout_limit), so every latency, skew and clk_core_out figure above comes from unbuffered nets and means nothing"
}
set misses {}
set figures_text {}
foreach mode [dict keys $results] {
  set figures [dict get $results $mode SS]
  set latest [lindex [dict get $figures latest] 1]
  set skew [expr {$latest - [lindex [dict get $figures earliest] 1]}]
  lappend figures_text [format "%s SS skew %.1f ps, insertion %.1f ps" $mode $skew $latest]
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over %.0f" $mode $skew $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend misses [format "%s insertion %.1f ps over %.0f" $mode $latest $insertion_limit]
  }
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "PASS clock tree: [join $figures_text {; }] (limits $skew_limit and $insertion_limit ps)"
exit 0
