source [file join [file dirname [info script]] timed_layout.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

# port budgets from the register arrivals, as sign-off reads them
set ::clock_tree_built 1

if {[catch {
  set mode [environment SLACK_MODE]
  set corner [environment SLACK_CORNER]
  environment CHECK_SPEF
  puts [load_timed_layout [environment CHECK_DB] $mode $corner [file dirname [environment SLACK_OUT]]]
  set block [ord::get_db_block]
  set tree [clock_network_cells $block]
  report_worst_slack -max -digits 1

  set stream [open [environment SLACK_OUT] w]
  puts $stream "# written by scripts/vt_slack.tcl: $mode mode, $corner, [environment CHECK_DB]"
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $stream [format "%s\t%s\t%d\t%s" [$inst getName] [$master getName] [dict exists $tree [$inst getName]] \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    incr count
  }
  close $stream
  puts "vt slack: $count cells in $mode mode at $corner"
} message]} {
  puts "FAIL vt slack: $message"
  exit 1
}
exit 0
