source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts clock_cells.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(POWER1_START)
file mkdir $backend_dir/reports

# guards
# The setup guard is four times the largest gap by which this timer read
# more slack than sign-off on ECO 1 (2.6 ps in low mode, run r15).
set setup_guard 10.0
set hold_guard $hold_margin

read_db $start.odb
set ::clock_tree_built 1
read_all_timing
read_spef $::env(POWER1_SPEF)

set block [ord::get_db_block]
set before_slacks [scene_slacks 14_power1_start]
set start_hold [dict create]
set setup_floor [dict create]
foreach mode $modes {
  foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    dict set start_hold ${mode}_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]

    # a scene that starts under the setup guard may not lose more
    set start_setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set setup_floor ${mode}_$corner [expr {$start_setup < $setup_guard ? $start_setup - 1e-3 : $setup_guard}]
  }
}

# twins that the LEF comparison found alike, and each cell's leakage
set twins [dict create]
set stream [open $::env(POWER1_PAIRS)]
foreach line [split [read $stream] \n] {
  lassign [split $line \t] base verdict
  if {$verdict eq "same"} {
    dict set twins $base 1
  }
}
close $stream
set leakage [dict create]
set stream [open $::env(POWER1_LEAKAGE)]
foreach line [split [read $stream] \n] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] cell value
  dict set leakage $cell $value
}
close $stream
if {![dict size $twins] || ![dict size $leakage]} {
  error "no twins or no leakage table"
}

# candidates
# Registers and clock gates keep their cells, since a clock pin's
# capacitance moves about 3% a step and with it the clock arrivals that the
# port budgets count from.
set tree [clock_network_cells $block]
set next_vt {SL L L R}
proc step_of {master} {
  global next_vt twins
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  if {![dict exists $twins $base]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get $next_vt $vt]
}

set candidates {}
set skipped [dict create tree 0 clocked 0 held 0 no_twin 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[dict exists $tree [$inst getName]]} {
    dict incr skipped tree
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    dict incr skipped clocked
  } elseif {[$inst isDoNotTouch]} {
    dict incr skipped held
  } elseif {[step_of $master] eq ""} {
    dict incr skipped no_twin
  } else {
    lappend candidates [$inst getName]
  }
}
puts "14_power1 candidates: [llength $candidates]; left out: [dict get $skipped tree] on the clock network,\
  [dict get $skipped clocked] registers, [dict get $skipped held] held by the flow,\
  [dict get $skipped no_twin] without alike twins"

# slack of a pin in ps, or empty where no constrained path passes
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc output_pins {name} {
  return [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
}

# pins that a change of this cell can touch
proc check_pins {name} {
  global tree
  set pins [get_pins -quiet -of_objects [get_cells $name]]
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set clocked 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
        lappend pins {*}[output_pins $driver]
        if {[dict exists $tree $driver]} {
          set clocked 1
        }
      }
    }
    if {$clocked} {
      foreach other [$net getITerms] {
        set sink [[$other getInst] getName]
        if {$sink ne $name && ![dict exists $tree $sink]} {
          lappend pins {*}[get_pins -quiet -of_objects [get_cells $sink]]
        }
      }
    }
  }
  return $pins
}

# worst setup slack through the outputs of a cell, or empty
proc cell_setup {name} {
  set worst ""
  foreach pin [output_pins $name] {
    set slack [pin_slack $pin max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name master} {
  replace_cell [get_cells $name] $master
}

# setup lost by each step
proc measure {names} {
  global leakage
  set steps {}
  foreach name $names {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set target [step_of $master]
    set before [cell_setup $name]
    swap $name $target
    set after [cell_setup $name]
    swap $name $master
    set loss [expr {$before eq "" || $after eq "" ? 0.0 : max(0.0, $before - $after)}]
    set saved [expr {[dict get $leakage $master] - [dict get $leakage $target]}]
    lappend steps [list $name $master $target $saved $loss [expr {$saved / max($loss, 0.1)}] $before]
  }
  return [lsort -real -decreasing -index 5 $steps]
}

# a step stands if every pin that it touches keeps both guards
proc try_step {step} {
  global setup_guard hold_guard
  lassign $step name master target
  set pins [check_pins $name]
  set before {}
  foreach pin $pins {
    lappend before [list [pin_slack $pin max] [pin_slack $pin min]]
  }
  swap $name $target
  foreach pin $pins old $before {
    lassign $old old_setup old_hold
    set new_setup [pin_slack $pin max]
    set new_hold [pin_slack $pin min]
    set setup_ok [expr {$new_setup eq "" || $new_setup >= $setup_guard || ($old_setup ne "" && $new_setup >= $old_setup - 1e-3)}]
    set hold_ok [expr {$new_hold eq "" || $new_hold >= $hold_guard || ($old_hold ne "" && $new_hold >= $old_hold - 1e-3)}]
    if {!$setup_ok || !$hold_ok} {
      swap $name $master
      return [list 0 [get_full_name $pin] $new_setup $new_hold]
    }
  }
  return [list 1 [cell_setup $name]]
}

# passes, each in order of leakage saved per ps lost
set swaps [open $backend_dir/reports/14_power1.swaps.tsv w]
puts $swaps "# written by flow/14_power1.tcl: each step taken or refused, in order"
puts $swaps "pass\tcell\tfrom\tto\tsaved_nW_TT\tsetup_lost_ps\tsetup_before_ps\tverdict\tsetup_after_ps_or_pin"
set taken [dict create]
# changed cells
set changed [dict create]
set names $candidates
foreach pass {1 2} {
  set started [clock seconds]
  set steps [measure $names]
  set accepted 0
  set refused 0
  set next {}
  set done 0
  foreach step $steps {
    lassign $step name master target saved loss ratio before
    if {[incr done] % 2000 == 0} {
      puts "14_power1 pass $pass: $done of [llength $steps] steps, $accepted taken, [expr {[clock seconds] - $started}] s"
    }
    set result [try_step $step]
    if {[lindex $result 0]} {
      incr accepted
      dict incr taken "$master -> $target"
      # keyed by the name as paths print it, without the database's escapes
      set key [string map {\\ ""} $name]
      if {[dict exists $changed $key]} {
        dict set changed $key [list [lindex [dict get $changed $key] 0] $target $ratio $name]
      } else {
        dict set changed $key [list $master $target $ratio $name]
      }
      if {[string match *_L $target]} {
        lappend next $name
      }
      set verdict taken
      set detail [lindex $result 1]
    } else {
      incr refused
      set verdict refused
      set detail [lrange $result 1 end]
    }
    puts $swaps [format "%d\t%s\t%s\t%s\t%.4f\t%.2f\t%s\t%s\t%s" $pass $name $master $target $saved $loss \
      $before $verdict $detail]
  }
  puts "14_power1 pass $pass: [llength $steps] steps, $accepted taken, $refused refused, [expr {[clock seconds] - $started}] s"
  set names $next
}
close $swaps

# whole design once more, undoing the least saving first
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![catch {get_property $pin instance} inst] && $inst ne ""} {
      lappend names [string map {\\ ""} [get_full_name $inst]]
    }
  }
  return [lsort -unique $names]
}

proc path_loads {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_property $pin instance} inst] || $inst eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      lappend names [string map {\\ ""} [get_full_name [get_property $load instance]]]
    }
  }
  return [lsort -unique $names]
}

# the worst path of one scene over every path group, or empty
proc worst_path {side scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc undo {key why} {
  global changed undone
  lassign [dict get $changed $key] start now ratio name
  swap $name $start
  dict unset changed $key
  lappend undone [list $key $now $start $why]
}

set undone {}
set rounds 0
while 1 {
  set fixed 0
  foreach mode $modes {
    set scene ${mode}_slow
    set path [worst_path max $scene]
    if {$path ne "" && [get_property $path slack] < [dict get $setup_floor $scene]} {
      set on {}
      foreach name [path_cells $path] {
        if {[dict exists $changed $name]} {
          lappend on [list $name [lindex [dict get $changed $name] 2]]
        }
      }
      if {![llength $on]} {
        error [format "14_power1: %s setup %.1f ps on a path that no change touches" $scene [get_property $path slack]]
      }
      undo [lindex [lsort -real -index 1 $on] 0 0] [format "%s setup %.1f ps" $scene [get_property $path slack]]
      set fixed 1
    }
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set floor [expr {min([dict get $start_hold $scene], $hold_guard) - 1e-3}]
      set path [worst_path min $scene]
      if {$path ne "" && [get_property $path slack] < $floor} {
        set loads {}
        foreach name [path_loads $path] {
          if {[dict exists $changed $name] && $name ni [path_cells $path]} {
            lappend loads [list $name [lindex [dict get $changed $name] 2]]
          }
        }
        if {![llength $loads]} {
          error [format "14_power1: %s hold %.2f ps on a path that no undoable change touches" $scene [get_property $path slack]]
        }
        undo [lindex [lsort -real -index 1 $loads] 0 0] [format "%s hold %.2f ps" $scene [get_property $path slack]]
        set fixed 1
      }
    }
  }
  if {!$fixed} {
    break
  }
  if {[incr rounds] > 500} {
    error "14_power1: more than 500 changes undone"
  }
}
set stream [open $backend_dir/reports/14_power1.undone.tsv w]
puts $stream "# written by flow/14_power1.tcl: changes undone after the passes, in order"
foreach entry $undone {
  puts $stream [join $entry \t]
}
close $stream
puts "14_power1 changes undone after the passes: [llength $undone]"

# what stands, by class
set by_class [dict create]
dict for {name entry} $changed {
  lassign $entry start now
  dict incr by_class "[regsub {^.*_} $start {}] -> [regsub {^.*_} $now {}]"
}
puts "14_power1 cells changed: [dict size $changed] ([join [lmap {k v} $by_class {format "%s %d" $k $v}] {, }])"
set stream [open $backend_dir/reports/14_power1.changed.tsv w]
puts $stream "# written by flow/14_power1.tcl: every cell whose threshold voltage changed"
puts $stream "cell\tfrom\tto"
foreach name [lsort [dict keys $changed]] {
  lassign [dict get $changed $name] start now
  puts $stream "$name\t$start\t$now"
}
close $stream

# final check
set faults [scene_slacks 14_power1]
foreach mode $modes {
  foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    if {$corner eq "slow" && $setup < [dict get $setup_floor ${mode}_$corner]} {
      lappend faults [format "%s setup %.1f ps, under the guard of %.1f ps or its start" ${mode}_$corner $setup $setup_guard]
    }
    if {$hold < min([dict get $start_hold ${mode}_$corner], $hold_guard) - 1e-3} {
      lappend faults [format "%s hold %.1f ps, from %.1f ps" ${mode}_$corner $hold [dict get $start_hold ${mode}_$corner]]
    }
  }
}
with_test_inputs_free {tee -quiet -variable limits "report_check_types -max_slew -max_capacitance -max_fanout -violators"}
if {[string trim $limits] ne ""} {
  puts $limits
  lappend faults "a slew, capacitance or fanout limit is broken"
}
if {[llength $faults]} {
  error "14_power1: [join $faults {; }]"
}

# the views of the stage, as the ECO stages write them
set finish_stage 14_power1
source [file join [file dirname [info script]] 10_finish.tcl]
