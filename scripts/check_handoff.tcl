source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty $path"
  }
  return $path
}

if {[catch {
  set views [environment CHECK_VIEWS]
  set step [environment CHECK_STEP]

  switch $step {
    timing {
      set mode [environment CHECK_MODE]
      set corner [environment CHECK_CORNER]
      set sdc [need_file [environment CHECK_SDC]]

      # kit and ram libraries of the corner; the ram has one typical view
      foreach lib $slow_libs {
        read_liberty [need_file [string map [list _SS_ _${corner}_] $lib]]
      }
      read_verilog [need_file $views/bongora_rsd.v]
      link_design bongora_rsd
      read_spef [need_file $views/bongora_rsd.spef]

      # The committed constraints need the sign-off helper and a built tree,
      # and leave clock propagation to the flow. The hand-off file must
      # bring all of that itself.
      set committed [expr {[environment CHECK_COMMITTED] == 1}]
      if {$committed} {
        set ::clock_tree_built 1
      }
      tee -quiet -variable messages "read_sdc $sdc"
      puts -nonewline $messages
      if {[regexp -nocase {warning|error} $messages]} {
        error "$sdc does not read cleanly"
      }
      if {$committed} {
        set_propagated_clock [all_clocks]
      }

      set stream [open [environment CHECK_RESULT] w]
      foreach {name side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        if {![string is double -strict $worst] || abs($worst) > 1e-6} {
          error "no $name slack"
        }
        puts $stream [format "%s %.3f" $name [expr {1e12 * $worst}]]
      }
      puts $stream "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
      close $stream

      if {[info exists ::env(CHECK_PORTS)]} {
        set stream [open $::env(CHECK_PORTS) w]
        foreach port [get_ports *] {
          puts $stream "[get_full_name $port] [get_property $port direction]"
        }
        close $stream

        set counts {}
        foreach cell [get_cells *] {
          dict incr counts [get_property $cell ref_name]
        }
        set stream [open [environment CHECK_MASTERS] w]
        dict for {master count} $counts {
          puts $stream "$master $count"
        }
        close $stream
      }
    }

    liberty {
      set name [environment CHECK_LIBRARY]
      set out [environment CHECK_OUT]
      file delete $out/$name.cell.txt
      read_liberty [need_file $views/$name.lib]
      if {[get_lib_cells -quiet $name/bongora_rsd] eq ""} {
        error "$name.lib has no cell bongora_rsd in a library $name"
      }
      report_lib_cell $name/bongora_rsd > $out/$name.cell.txt
    }

    default {
      error "unknown step $step"
    }
  }
} message]} {
  puts "FAIL handoff view check: $message"
  exit 1
}
puts "handoff view check step done"
exit 0
