# Sorts the hold buffers that a repair added by the worst hold path through
# each, over every scene: ports, rams, crossings, scan links and data paths,
# with the launch and capture register groups behind their root gates.

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# leaf clock driver and root gate above a register's clock pin
proc clock_group {iterm} {
  global clock_groups
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list none none]
  }
  set key [$net getName]
  if {[info exists clock_groups($key)]} {
    return $clock_groups($key)
  }
  set leaf ""
  set gate ungated
  set current $net
  for {set depth 0} {$depth < 64 && $current ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$current getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [string map {\\ ""} [$driver getName]]
    if {$leaf eq ""} {
      set leaf $name
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [regsub {[./]u_icg$} $name ""]
      break
    }
    if {[string match *u_clock_mux* $name]} {
      break
    }
    set current NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set current [$candidate getNet]
      }
    }
  }
  set clock_groups($key) [list $leaf $gate]
  return $clock_groups($key)
}

# kind, name, leaf and root gate of a path's start or end pin
proc path_pin_group {pin} {
  global ram_master
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin] - -]
  }
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[[$inst getMaster] getName] eq $ram_master} {
    return [list ram [string map {\\ ""} [$inst getName]] - -]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [list register [string map {\\ ""} [$inst getName]] {*}[clock_group $iterm]]
    }
  }
  return [list other [string map {\\ ""} [$inst getName]] - -]
}

# whether a path from a register output to its end passes only repeaters
proc only_repeaters {path_end} {
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end-1] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst ne "" && ![is_repeater [sta::sta_to_db_inst $inst]]} {
      return 0
    }
  }
  return 1
}

proc report_hold_buffers {stage before} {
  global backend_dir
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
      lappend added $inst
    }
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set counts {}
  set pairs {}
  set lines {}
  foreach inst $added {
    set name [string map {\\ ""} [$inst getName]]
    set output [get_pins -quiet $name/Y]
    if {$output eq ""} {
      error "hold buffer $name has no output Y"
    }
    set worst ""
    foreach scene $scenes {
      set path_end [lindex [find_timing_paths -path_delay min -through $output -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} {
        continue
      }
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $scene $slack $path_end]
      }
    }
    if {$worst eq ""} {
      lappend counts "untimed - -"
      lappend lines [format "%-16s untimed" $name]
      continue
    }
    lassign $worst scene slack path_end
    set own_delay 0.0
    set input_arrival ""
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y" && $input_arrival ne ""} {
        set own_delay [expr {[get_property $point arrival] - $input_arrival}]
      }
    }
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    lassign [path_pin_group $start_pin] start_kind start_name start_leaf start_gate
    lassign [path_pin_group $end_pin] end_kind end_name end_leaf end_gate
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set end_port [regsub {^.*/} [get_full_name $end_pin] ""]
    if {$start_kind eq "port"} {
      set class "input port"
    } elseif {$end_kind eq "port"} {
      set class "output port"
    } elseif {$start_kind eq "ram"} {
      set class "ram output"
    } elseif {$end_kind eq "ram"} {
      set class "ram input"
    } elseif {$start_clock ne $end_clock} {
      set class crossing
    } elseif {$end_port eq "SI" && [only_repeaters $path_end]} {
      set class "scan link"
    } else {
      set class data
    }
    set relation -
    if {$start_kind eq "register" && $end_kind eq "register"} {
      if {$start_leaf eq $end_leaf} {
        set relation "same leaf"
      } elseif {$start_gate eq $end_gate} {
        set relation "same root gate"
      } else {
        set relation "across root gates"
        lappend pairs "$start_gate -> $end_gate"
      }
    }
    lappend counts [list $scene $class $relation]
    lappend lines [format "%-16s %-10s %7.1f %7.1f %-12s %-18s %s (%s) -> %s (%s)" $name $scene $slack \
      [expr {$slack - $own_delay}] $class $relation [get_full_name $start_pin] $start_gate [get_full_name $end_pin] $end_gate]
  }

  set report {}
  lappend report "$stage: [llength $added] hold buffers added, by the worst hold path through each"
  lappend report "" [format "%-12s %-14s %-20s %6s" scene class relation buffers]
  set tally {}
  foreach entry $counts {
    dict incr tally $entry
  }
  foreach entry [lsort [dict keys $tally]] {
    lassign $entry scene class relation
    lappend report [format "%-12s %-14s %-20s %6d" $scene $class $relation [dict get $tally $entry]]
  }
  lappend report "" "launch and capture root gates of the data and scan paths across gates:"
  set pair_tally {}
  foreach pair $pairs {
    dict incr pair_tally $pair
  }
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pair_tally] {
    lappend report [format "  %-60s %6d" $pair $count]
  }
  set file [open $backend_dir/reports/$stage.hold_buffers.rpt w]
  puts $file [join $report \n]
  puts $file "\nbuffer, scene, hold slack with and without its own delay (ps), class, relation, start (root gate) -> end (root gate):"
  puts $file [join $lines \n]
  close $file
  puts [join $report \n]
}
