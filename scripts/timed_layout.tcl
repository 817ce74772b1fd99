source [file join [file dirname [info script]] .. flow settings.tcl]

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set source_ports {full clk_hbm low clk_soc}
set ram_clock_pins {rclk wclk}

# A clock net that still drives more sinks than this has no tree under it.
set tree_fanout_limit 64
set session_limit_s 1800

proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# The RAMs have a typical view only, which serves every corner.
proc corner_libraries {corner} {
  global slow_libs
  set libraries {}
  foreach library $slow_libs {
    set mapped [string map [list _SS_ _${corner}_] $library]
    if {![file exists $mapped]} {
      error "no $corner library $mapped"
    }
    lappend libraries $mapped
  }
  return $libraries
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Reads the layout at one corner in one mode, with every clock propagated,
# and returns how the parasitics were found.
proc load_timed_layout {database mode corner spef_dir} {
  global project_dir platform_dir
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }

  set sdc_dir $project_dir/constraints
  if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
    set sdc_dir [file normalize $::env(CHECK_SDC_DIR)]
  }
  set sdc $sdc_dir/bongora_rsd_$mode.sdc
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  tee -quiet -variable messages "read_sdc $sdc"
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$sdc does not read cleanly"
  }
  source $platform_dir/setRC.tcl

  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      error "parasitics $spef missing or older than $database"
    }
    read_spef $spef
    set parasitics "parasitics from $spef"
  } elseif {[is_routed [ord::get_db_block]]} {
    set spef $spef_dir/[file rootname [file tail $database]]_$mode$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "routed, parasitics extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "not routed, parasitics estimated from placement"
  }
  set_propagated_clock [all_clocks]
  return $parasitics
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# Every clock pin that clk_core reaches, and the largest number of them on
# one net.
proc clock_sinks {clock} {
  global ram_clock_pins
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend registers $pin
  }
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $ram_clock_pins {
        lappend rams [get_pins [$inst getName]/$name]
      }
    }
  }

  set fanout {}
  foreach pin [concat $registers $rams] {
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
  }
  set largest 0
  dict for {net count} $fanout {
    set largest [expr {max($largest, $count)}]
  }
  return [list $registers $rams $largest]
}

# One child session for each mode and corner, each writing its figures as a
# Tcl dict, because a session holds the libraries of one corner only.
proc run_sessions {script out_dir cases} {
  global session_limit_s
  set results {}
  foreach case $cases {
    lassign $case mode corner
    set log $out_dir/$mode$corner.log
    set result $out_dir/$mode$corner.result
    file delete $result
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_RESULT) $result
    set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
    set command [list timeout $session_limit_s [info nameofexecutable] -threads $threads -exit -no_init $script]
    if {[catch {exec {*}$command > $log 2>@1}]} {
      if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        error "$mode $corner session ran past $session_limit_s s, log $log"
      }
      set stream [open $log]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      set reason [lsearch -inline -regexp $lines {^(FAIL|Error)}]
      if {$reason eq ""} {
        set reason [lindex $lines end]
      }
      error "$mode $corner session failed ($reason), log $log"
    }
    if {![file exists $result]} {
      error "$mode $corner session wrote no figures, log $log"
    }
    set stream [open $result]
    dict set results $mode $corner [read $stream]
    close $stream
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER) ::env(CHECK_RESULT)
  return $results
}

proc write_result {figures} {
  set stream [open [environment CHECK_RESULT] w]
  puts $stream $figures
  close $stream
}
