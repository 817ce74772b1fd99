source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)

# timing with sign-off's extraction
read_db $backend_dir/16_eco2.odb
set ::clock_tree_built 1
read_all_timing
read_spef $::env(ECO2_SPEF)

set faults [scene_slacks 16_eco2_rcx]

# paths through the spares that the ECO took
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [$inst getName]
    }
  }
}
puts "16_eco2_rcx spares in use: [join $used]"
if {![llength $used]} {
  error "16_eco2 timing: no spare cell drives a net"
}
set file [open $backend_dir/reports/16_eco2.rcx_paths.rpt w]
foreach mode $modes {
  foreach side {max min} {
    foreach path [find_timing_paths -through [get_pins -of_objects [get_cells $used]] -path_delay $side \
                    -group_path_count 20 -scenes [list ${mode}_slow ${mode}_fast]] {
      puts $file [format "%-5s %-5s %8.1f ps  %s -> %s" $mode [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $file
puts [exec cat $backend_dir/reports/16_eco2.rcx_paths.rpt]
if {[llength $faults]} {
  error "16_eco2 timing: [join $faults {; }]"
}
