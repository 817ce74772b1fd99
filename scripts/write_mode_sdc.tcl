source [file join [file dirname [info script]] timed_layout.tcl]

# a mode's constraints as the timer holds them, written back out
set ::clock_tree_built 1
set mode [environment SDC_MODE]
load_timed_layout [environment CHECK_DB] $mode SS [environment SDC_OUT]
write_sdc -no_timestamp [environment SDC_OUT]/$mode.sdc
puts "wrote [environment SDC_OUT]/$mode.sdc"
