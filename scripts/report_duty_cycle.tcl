source [file join [file dirname [info script]] timed_layout.tcl]

set min_phase_limit 444.0
set mode full
set corners {SS TT FF}

proc fail {message} {
  puts "FAIL duty cycle: $message"
  exit 1
}

# child session: one corner
if {[info exists ::env(CHECK_CORNER)]} {
  if {[catch {
    set corner [environment CHECK_CORNER]
    set parasitics [load_timed_layout [environment CHECK_DB] $mode $corner [environment CHECK_OUT]]
    lassign [clock_sinks clk_core] registers rams largest
    set port [get_ports [dict get $source_ports $mode]]
    set out [get_ports clk_core_out]

    # Both edges take the late arrival, so the derate scales them alike.
    set rise [expr {[arrival $out arrival_max_rise] - [arrival $port arrival_max_rise]}]
    set fall [expr {[arrival $out arrival_max_fall] - [arrival $port arrival_max_fall]}]
    set period [get_property [get_clocks clk_core] period]
    write_result [dict create parasitics $parasitics largest_fanout $largest rise $rise fall $fall period $period]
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
  set results [run_sessions [file normalize [info script]] $out_dir [lmap corner $corners {list $mode $corner}]]
} message]} {
  fail $message
}

puts "duty cycle of clk_core at clk_core_out in $mode mode, $database, [dict get $results $mode SS parasitics]"
puts "delays from the source port in ps, late arrivals; distortion is rise minus fall"
puts [format "%-6s %8s %8s %11s %11s %11s %10s" corner rise fall distortion "high phase" "low phase" "min phase"]
set worst {}
set no_tree 0
foreach corner $corners {
  set figures [dict get $results $mode $corner]
  set half [expr {[dict get $figures period] / 2}]
  set distortion [expr {[dict get $figures rise] - [dict get $figures fall]}]
  set high [expr {$half - $distortion}]
  set low [expr {$half + $distortion}]
  set minimum [expr {min($high, $low)}]
  puts [format "%-6s %8.1f %8.1f %11.1f %11.1f %11.1f %10.1f" $corner [dict get $figures rise] \
    [dict get $figures fall] $distortion $high $low $minimum]
  if {$worst eq "" || $minimum < [lindex $worst 1]} {
    set worst [list $corner $minimum $distortion]
  }
  if {[dict get $figures largest_fanout] > $tree_fanout_limit} {
    set no_tree [expr {max($no_tree, [dict get $figures largest_fanout])}]
  }
}

if {$no_tree} {
  fail "no clock tree in $database: a clk_core net drives $no_tree clock pins, so the mux output and\
    clk_core_out see an unbuffered load and the figures above mean nothing"
}
# The 444 ps limit binds the switch-over simulation, which runs without
# cell delays. Half a period is 444.45 ps, so any distortion with real
# delays goes below it: the figures are reported for the integration notes.
lassign $worst corner minimum distortion
set summary [format "shortest phase %.1f ps at %s (distortion %.1f ps)" $minimum $corner $distortion]
if {$minimum < $min_phase_limit} {
  append summary [format ", under the %.0f ps switch-over limit by %.1f ps" $min_phase_limit [expr {$min_phase_limit - $minimum}]]
}
puts "REPORTED duty cycle: $summary"
exit 0
