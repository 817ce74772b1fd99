source [file join [file dirname [info script]] .. flow settings.tcl]

set corner_names {slow SS fast FF}
set message_lines 20

proc fail {message} {
  puts "FAIL ram path slack: $message"
  exit 1
}

proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# worst path of a query in one scene, as {slack startpoint endpoint}, or
# empty when the query finds none
proc worst_path {scene side options} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
                  -sort_by_slack {*}$options] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "$scene: the slack of the path to $end reads '$slack'"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  return $worst
}

if {[catch {
  set database [environment CHECK_DB]
  set spef [environment CHECK_SPEF]
  set out_dir [environment RAM_SLACK_OUT]
  foreach file [list $database $spef] {
    if {![file isfile $file]} {
      error "missing $file"
    }
  }

  read_db $database
  set ::clock_tree_built 1
  read_all_timing

  # parasitics
  # A SPEF of another layout still reads wherever names happen to match, so
  # any warning stops the check.
  tee -quiet -variable messages "read_spef $spef"
  set lines [split [string trim $messages] \n]
  if {[llength $lines]} {
    puts [join [lrange $lines 0 $message_lines-1] \n]
  }
  if {[regexp -nocase {warning|error} $messages]} {
    error "$spef does not read cleanly against $database ([llength $lines] lines of messages)"
  }

  # Drivers of unused outputs (adder carries, unused RAM data bits) have no
  # parasitics, so only an unannotated driver with a load counts against
  # the SPEF.
  tee -quiet -variable annotation "report_parasitic_annotation -report_unannotated"
  set expected 0
  set drivers {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend drivers $name
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {[llength $drivers] != $expected} {
    error "the parasitic annotation report counts $expected drivers and lists [llength $drivers]"
  }
  set loaded {}
  foreach name $drivers {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      error "unannotated driver $name is neither one pin nor one port"
    }
    # the timer gives an unconnected pin's net as NULL
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded [get_full_name $object]
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics in $spef, such as [lrange $loaded 0 4]"
  }
  puts "parasitics: $expected unannotated drivers, none with a load"

  # rams, by their masters
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match fakeregfile* [$master getName]]} {
      lappend rams $inst
    }
  }
  if {![llength $rams]} {
    error "$database has no macro instance"
  }

  # Pins by their role in the RAM's timing view: clock inputs launch the
  # read data, and every other input ends a setup and hold check.
  set ram_pins {}
  foreach inst $rams {
    set name [$inst getName]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "the timer finds [llength $cell] cells for macro $name"
    }
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {![llength $library_cell]} {
      error "macro $name ([[$inst getMaster] getName]) has no timing view"
    }
    set clock_ports {}
    foreach port [get_lib_pins -of_objects $library_cell] {
      if {[get_property $port is_clock]} {
        lappend clock_ports [get_property $port name]
      }
    }
    set pins {clock {} input {} output {}}
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin lib_pin_name] in $clock_ports} {
        dict lappend pins clock $pin
      } elseif {$direction eq "input"} {
        dict lappend pins input $pin
      } elseif {$direction eq "output"} {
        dict lappend pins output $pin
      }
    }
    dict for {role members} $pins {
      if {![llength $members]} {
        error "macro $name has no $role pin in its timing view"
      }
    }
    dict set ram_pins [get_full_name $cell] $pins
  }
  set masters [lsort -unique [lmap inst $rams {[$inst getMaster] getName}]]
  puts "[llength $rams] rams of [join $masters {, }]"

  # Each RAM is queried on its own, so that one whose paths are all lost,
  # such as a RAM with its pins off their nets, stops the check even where
  # the other RAMs still fill its group.
  set rows {}
  foreach mode $modes {
    foreach {corner label} $corner_names {
      set scene ${mode}_$corner
      foreach {side check} {max setup min hold} {
        set context "$mode $label $check"
        set worst [dict create to_ram {} from_ram {}]
        set missing {}
        dict for {ram pins} $ram_pins {
          set queries [list \
            to_ram [list -to [dict get $pins input]] \
            from_ram [list -from [dict get $pins clock] -through [dict get $pins output]]]
          foreach {group options} $queries {
            set path [worst_path $scene $side $options]
            if {$path eq ""} {
              lappend missing "$group $ram"
              continue
            }
            lassign $path slack start end
            set pin [expr {$group eq "to_ram" ? $end : $start}]
            if {[string first $ram/ $pin] != 0} {
              error "$context: the worst $group path of $ram is $start -> $end, which misses the RAM"
            }
            if {[dict get $worst $group] eq "" || $slack < [lindex [dict get $worst $group] 0]} {
              dict set worst $group $path
            }
          }
        }
        dict for {group path} $worst {
          if {$path eq ""} {
            error "$context: no path in group $group"
          }
        }
        if {[llength $missing]} {
          error "$context: no path for [join $missing {, }]"
        }

        set design [worst_path $scene $side {}]
        if {$design eq ""} {
          error "$context: no path in the design"
        }
        set total [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
        if {abs($total - [lindex $design 0]) > 0.01} {
          error [format "%s: the worst path found reads %.3f ps, the scene's worst slack %.3f ps" $context \
            [lindex $design 0] $total]
        }
        dict set worst design $design

        dict for {group path} $worst {
          lappend rows [list $mode $label $check $group {*}$path]
        }
      }
    }
  }

  file mkdir $out_dir
  set stream [open $out_dir/ram_path_slack.tsv w]
  puts $stream [join {mode corner check group slack_ps startpoint endpoint} \t]
  foreach row $rows {
    lassign $row mode corner check group slack start end
    puts $stream [join [list $mode $corner $check $group [format %.1f $slack] $start $end] \t]
  }
  close $stream
} message]} {
  fail $message
}

puts "\nworst slack into and out of the rams, and the design's, on $database with $spef"
puts [format "%-5s %-6s %-5s %-8s %9s  %s" mode corner check group "slack ps" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row mode corner check group slack start end
  puts [format "%-5s %-6s %-5s %-8s %9.1f  %s -> %s" $mode $corner $check $group $slack $start $end]
}
puts "table in $out_dir/ram_path_slack.tsv"
