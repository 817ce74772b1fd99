source [file join [file dirname [info script]] timed_layout.tcl]

if {[catch {
  set out_dir [environment CHECK_OUT]
  set vcd [environment CHECK_VCD]
  if {![file exists $vcd]} {
    error "missing activity dump $vcd"
  }
  # TT unless CHECK_CORNER names another; CHECK_INSTANCES=1 adds a table of
  # every instance for each window
  set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "TT"}]
  puts [load_timed_layout [environment CHECK_DB] full $corner $out_dir]
  lassign [clock_sinks clk_core] registers rams largest
  set stream [open $out_dir/clock_fanout.txt w]
  puts $stream "$largest $tree_fanout_limit"
  close $stream

  foreach {window begin end} [environment CHECK_WINDOWS] {
    tee -file $out_dir/$window.vcd.txt "read_vcd -scope [environment CHECK_SCOPE] -begin_time $begin -end_time $end $vcd"
    tee -file $out_dir/$window.annotation.txt report_activity_annotation
    report_power -format json -digits 4 > $out_dir/$window.power.json
    if {[info exists ::env(CHECK_INSTANCES)] && $::env(CHECK_INSTANCES) eq "1"} {
      report_power -instances [get_cells *] -format json -digits 6 > $out_dir/$window.instances.json
    }
  }
} message]} {
  puts "FAIL idle power: $message"
  exit 1
}
exit 0
