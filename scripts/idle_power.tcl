source [file join [file dirname [info script]] timed_layout.tcl]

if {[catch {
  set out_dir [environment CHECK_OUT]
  set vcd [environment CHECK_VCD]
  if {![file exists $vcd]} {
    error "missing activity dump $vcd"
  }
  puts [load_timed_layout [environment CHECK_DB] full TT $out_dir]
  lassign [clock_sinks clk_core] registers rams largest
  set stream [open $out_dir/clock_fanout.txt w]
  puts $stream "$largest $tree_fanout_limit"
  close $stream

  foreach {window begin end} [environment CHECK_WINDOWS] {
    tee -file $out_dir/$window.vcd.txt "read_vcd -scope [environment CHECK_SCOPE] -begin_time $begin -end_time $end $vcd"
    tee -file $out_dir/$window.annotation.txt report_activity_annotation
    report_power -format json -digits 4 > $out_dir/$window.power.json
  }
} message]} {
  puts "FAIL idle power: $message"
  exit 1
}
exit 0
