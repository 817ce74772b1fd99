source [file join [file dirname [info script]] timed_layout.tcl]

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
  set_disable_timing set_case_analysis}
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set exception_modes {full low shift}
set path_limit 1000000

proc fail {message} {
  puts "FAIL exceptions: $message"
  exit 1
}

proc sdc_dir {} {
  global project_dir
  if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
    return [file normalize $::env(CHECK_SDC_DIR)]
  }
  return $project_dir/constraints
}

# line number and text of each command in a file, continuations joined
proc logical_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set result {}
  set number 0
  set text ""
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text [string trimright $line \\] " "
    if {[string index $line end] eq "\\"} {
      continue
    }
    lappend result $first [string trim $text]
    set text ""
  }
  return $result
}

proc normalize_command {text} {
  return [regsub -all {\s+} [string trim [regsub -all {\\\n} $text " "]] " "]
}

# files that a constraint file sources by a path beside its own, such as
# an ECO's mode files sourcing the set of its release, followed through
proc sourced_files {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach {match parts} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] ([^\]]+)\]} $text] {
    set file [file normalize [file join [file dirname $path] {*}$parts]]
    if {![file isfile $file]} {
      error "$path sources $file, which does not exist"
    }
    lappend found $file {*}[sourced_files $file]
  }
  return $found
}

# every exception command written in the constraint files, as {file line
# text}; the files that the mode files source count too
proc written_exceptions {dir} {
  global exception_commands
  set pattern "(^|\[\\s\\\[;\{\])([join $exception_commands |])(\\s|$)"
  set found {}
  set paths [lmap path [glob -nocomplain -directory $dir *.sdc] {file normalize $path}]
  foreach path $paths {
    lappend paths {*}[sourced_files $path]
  }
  foreach path [lsort -unique $paths] {
    foreach {line text} [logical_lines $path] {
      if {[string index $text 0] ne "#" && [regexp $pattern $text]} {
        lappend found [list $path $line [normalize_command $text]]
      }
    }
  }
  return $found
}

# object by name, for messages
proc object_name {object} {
  if {[string match *_p_Clock $object]} {
    return [get_name $object]
  }
  if {[regexp {_p_(Port|Pin|Instance|Net|LibertyCell|LibertyPort)$} $object]} {
    return [get_full_name $object]
  }
  return $object
}

# options of one exception as written, or an error for any it does not know
proc parse_exception {command arguments} {
  set flags {-setup -hold -rise -fall -start -end -reset_path -ignore_clock_latency -asynchronous
    -logically_exclusive -physically_exclusive -allow_paths}
  set keyed {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment -name -group}
  set spec [dict create command $command flags {} keys {} positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict lappend spec flags $word
    } elseif {$word in $keyed} {
      incr index
      if {$index >= [llength $arguments]} {
        error "$command: $word has no value"
      }
      dict lappend spec keys $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: unknown option $word"
    } else {
      dict lappend spec positional $word
    }
  }

  set flags [dict get $spec flags]
  set names [lmap {key value} [dict get $spec keys] {set key}]
  switch $command {
    set_false_path {
      set sides [expr {"-hold" in $flags ? "min" : ("-setup" in $flags ? "max" : "max min")}]
    }
    set_max_delay {
      set sides max
    }
    set_min_delay {
      set sides min
    }
    set_multicycle_path {
      set sides [expr {"-hold" in $flags ? "min" : "max"}]
    }
    set_clock_groups {
      set sides {max min}
      if {"-group" ni $names} {
        error "$command: no -group"
      }
    }
    set_disable_timing -
    set_case_analysis {
      set sides {max min}
    }
  }
  set expected [dict create set_false_path 0 set_max_delay 1 set_min_delay 1 set_multicycle_path 1 \
    set_clock_groups 0 set_disable_timing 1 set_case_analysis 2]
  if {[llength [dict get $spec positional]] != [dict get $expected $command]} {
    error "$command: [llength [dict get $spec positional]] positional arguments, expected [dict get $expected $command]"
  }
  if {$command in $::path_commands && [llength [lsearch -all -inline -regexp $names {from|to|through}]] == 0} {
    error "$command: no -from, -through or -to, so it is a blanket"
  }
  dict set spec sides $sides
  return $spec
}

# Wrap every exception command so that each call is recorded with the file
# and line it came from, and then passed on unchanged.
proc record_exceptions {} {
  global exception_commands
  set ::recorded {}
  foreach command $exception_commands {
    rename ::$command ::sdc_real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::recorded [list COMMAND [info frame -1] [info script] $args]
      uplevel 1 [list ::sdc_real_COMMAND {*}$args]
    }]
  }
}

# The file and line of a recorded call. Tcl counts a line short for each
# backslash continuation above a command inside a braced body, so the line
# is taken from the text, at or after the line that Tcl gives. A command
# that read_sdc evaluates alone carries no line at all.
proc place_call {frame script} {
  set file $script
  set after 1
  if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
    set file [dict get $frame file]
    set after [dict get $frame line]
  }
  set text [normalize_command [dict get $frame cmd]]
  set matches {}
  set within {}
  foreach {line command} [logical_lines $file] {
    set command [normalize_command $command]
    if {$command eq $text} {
      lappend matches [expr {$line - 1}]
    } elseif {[string first $text $command] >= 0} {
      lappend within [expr {$line - 1}]
    }
  }
  if {![llength $matches]} {
    set matches $within
  }
  if {[dict get $frame type] ne "source"} {
    if {[llength $matches] != 1} {
      error "cannot place '$text' in $file ([llength $matches] matching lines)"
    }
    set found [lindex $matches 0]
  } else {
    set found ""
    foreach index $matches {
      if {$index >= $after - 1} {
        set found $index
        break
      }
    }
    if {$found eq ""} {
      error "cannot place '$text' at or after line $after of $file"
    }
  }
  return [list [file normalize $file] [expr {$found + 1}]]
}

proc load_mode {database mode} {
  global platform_dir
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database
  foreach library [corner_libraries SS] {
    read_liberty $library
  }

  set sdc [sdc_dir]/bongora_rsd_$mode.sdc
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  set ::clock_tree_built 1
  record_exceptions
  tee -quiet -variable messages "read_sdc $sdc"
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$sdc does not read cleanly"
  }
  source $platform_dir/setRC.tcl

  set spef [environment CHECK_SPEF]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    error "parasitics $spef missing or older than $database"
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
}

proc intersect {first second} {
  set members {}
  foreach item $first {
    dict set members $item 1
  }
  return [lmap item $second {
    if {![dict exists $members $item]} continue
    set item
  }]
}

proc endpoint_class {name} {
  if {[regexp {^([^./]+)[./].*/([^/]+)$} $name -> group pin]} {
    return "$group/$pin"
  }
  if {[regexp {^[^/]+/([^/]+)$} $name -> pin]} {
    return "top level/$pin"
  }
  return "port [regsub {\[[0-9]+\]$} $name {}]"
}

proc classes_text {endpoints} {
  set classes {}
  foreach name $endpoints {
    dict incr classes [endpoint_class $name]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $classes]
  return [join [lmap {class count} $ranked {format "%s %d" $class $count}] ", "]
}

proc path_endpoints {side options} {
  global path_limit
  set ends [find_timing_paths -path_delay $side -unconstrained -endpoint_path_count 1 \
    -group_path_count $path_limit {*}$options]
  if {[llength $ends] >= $path_limit} {
    error "more than $path_limit path ends for $options"
  }
  return [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]
}

proc path_options {spec} {
  set options {}
  foreach {key value} [dict get $spec keys] {
    if {[regexp {from|to|through} $key]} {
      lappend options $key $value
    }
  }
  return $options
}

# exceptions that write_sdc holds, by command
proc written_back {file} {
  global path_commands
  write_sdc $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set counts {}
  foreach command [concat $path_commands set_clock_groups] {
    dict set counts $command [regexp -all -line "^$command\\M" $text]
  }
  return $counts
}

# clocks at every register clock pin, as the timer propagates them
proc clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }
  return $pins
}

# Data endpoints behind a constant or a disabled arc, and register clock
# pins whose clocks change, found by lifting it for a moment.
proc lifted_endpoints {spec} {
  set command [dict get $spec command]
  set clocks_before [clock_pins]
  if {$command eq "set_case_analysis"} {
    set objects [lindex [dict get $spec positional] 1]
    unset_case_analysis $objects
  } else {
    set objects [lindex [dict get $spec positional] 0]
    unset_disable_timing {*}[dict get $spec keys] $objects
  }

  set endpoints {}
  foreach object $objects {
    set key -through
    if {[string match *_p_Port $object] && [get_property $object direction] eq "input"} {
      set key -from
    } elseif {[string match *_p_Instance $object]} {
      set object [get_pins -of_objects $object -filter "direction == output"]
    } elseif {![regexp {_p_(Port|Pin|Net)$} $object]} {
      error "$command on [object_name $object], which is neither a port, a pin, a net nor an instance"
    }
    foreach side {max min} {
      set endpoints [concat $endpoints [path_endpoints $side [list $key $object]]]
    }
  }
  set clocks_after [clock_pins]

  if {$command eq "set_case_analysis"} {
    sdc_real_set_case_analysis {*}[dict get $spec arguments]
  } else {
    sdc_real_set_disable_timing {*}[dict get $spec arguments]
  }

  set changed {}
  dict for {pin clocks} $clocks_after {
    if {![dict exists $clocks_before $pin] || [dict get $clocks_before $pin] ne $clocks} {
      lappend changed "$pin clock"
    }
  }
  return [concat [lsort -unique $endpoints] $changed]
}

# child session: one mode
if {[info exists ::env(CHECK_MODE)]} {
  if {[catch {
    set mode [environment CHECK_MODE]
    set out_dir [environment CHECK_OUT]
    load_mode [environment CHECK_DB] $mode

    set exceptions {}
    foreach call $::recorded {
      lassign $call command frame script arguments
      lassign [place_call $frame $script] file line
      set spec [parse_exception $command $arguments]
      dict set spec arguments $arguments
      dict set spec file $file
      dict set spec line $line
      lappend exceptions $spec
    }

    # Every path exception is lifted at once, so that each counts the
    # endpoints its own -from, -through and -to reach, whatever else holds
    # them. Case analysis and disabled arcs stay in place meanwhile.
    set before [written_back $out_dir/$mode.before.sdc]
    foreach spec $exceptions {
      set command [dict get $spec command]
      if {$command in $path_commands} {
        catch {unset_path_exceptions {*}[path_options $spec]}
      } elseif {$command eq "set_clock_groups"} {
        foreach type {-asynchronous -logically_exclusive -physically_exclusive} {
          catch {unset_clock_groups $type -all}
        }
      }
    }
    dict for {command count} [written_back $out_dir/$mode.lifted.sdc] {
      if {$count} {
        error "$count $command remain after lifting every exception, see $out_dir/$mode.lifted.sdc"
      }
    }

    set results {}
    foreach spec $exceptions {
      set command [dict get $spec command]
      set endpoints {}
      if {$command in $path_commands} {
        foreach side [dict get $spec sides] {
          set endpoints [concat $endpoints [path_endpoints $side [path_options $spec]]]
        }
      } elseif {$command eq "set_clock_groups"} {
        set groups {}
        foreach {key value} [dict get $spec keys] {
          if {$key eq "-group"} {
            lappend groups $value
          }
        }
        if {[llength $groups] == 1} {
          lappend groups [lmap clock [all_clocks] {
            if {$clock in [lindex $groups 0]} continue
            set clock
          }]
        }
        foreach from $groups {
          foreach to $groups {
            if {$from ne $to} {
              foreach side {max min} {
                set endpoints [concat $endpoints [path_endpoints $side [list -from $from -to $to]]]
              }
            }
          }
        }
      }
      dict set spec endpoints [lsort -unique $endpoints]
      lappend results $spec
    }

    foreach spec $exceptions {
      if {[dict get $spec command] in [concat $path_commands set_clock_groups]} {
        sdc_real_[dict get $spec command] {*}[dict get $spec arguments]
      }
    }
    if {[written_back $out_dir/$mode.restored.sdc] ne $before} {
      error "the exceptions written back after restoring differ from those read, see $out_dir/$mode.restored.sdc"
    }

    set index 0
    foreach spec $results {
      if {[dict get $spec command] in {set_case_analysis set_disable_timing}} {
        lset results $index [dict replace $spec endpoints [lifted_endpoints $spec]]
      }
      incr index
    }

    # endpoints that two path exceptions of the same check both reach
    set overlaps {}
    foreach first $results {
      foreach second $results {
        if {[dict get $first line] >= [dict get $second line] || [dict get $first file] ne [dict get $second file]} {
          continue
        }
        if {[dict get $first command] ni $path_commands || [dict get $second command] ni $path_commands} {
          continue
        }
        if {[llength [intersect [dict get $first sides] [dict get $second sides]]] == 0} {
          continue
        }
        set shared [intersect [dict get $first endpoints] [dict get $second endpoints]]
        if {[llength $shared]} {
          lappend overlaps [list [file tail [dict get $first file]]:[dict get $first line] \
            [file tail [dict get $second file]]:[dict get $second line] [llength $shared] [classes_text $shared]]
        }
      }
    }

    set stream [open $out_dir/endpoints_$mode.tsv w]
    set summary {}
    foreach spec $results {
      set place [file tail [dict get $spec file]]:[dict get $spec line]
      foreach name [dict get $spec endpoints] {
        puts $stream "$mode\t$place\t[dict get $spec command]\t$name"
      }
      lappend summary [dict create file [dict get $spec file] line [dict get $spec line] \
        command [dict get $spec command] count [llength [dict get $spec endpoints]] \
        classes [classes_text [dict get $spec endpoints]]]
    }
    close $stream
    write_result [dict create exceptions $summary overlaps $overlaps]
  } message]} {
    puts "FAIL exceptions: $message"
    exit 1
  }
  exit 0
}

# parent session
if {[catch {
  set database [environment CHECK_DB]
  set out_dir [environment CHECK_OUT]
  environment CHECK_SPEF
  file mkdir $out_dir
  set written [written_exceptions [sdc_dir]]
  set results [run_sessions [file normalize [info script]] $out_dir \
    [lmap mode $exception_modes {list $mode SS}]]
} message]} {
  fail $message
}

# one row a written exception, with its count in each mode that ran it
set faults {}
set rows {}
foreach entry $written {
  lassign $entry file line text
  set row [dict create place [file tail $file]:$line text $text modes {} counts {} classes {}]
  foreach mode $exception_modes {
    foreach spec [dict get $results $mode SS exceptions] {
      if {[dict get $spec file] eq [file normalize $file] && [dict get $spec line] == $line} {
        dict lappend row modes $mode
        dict set row counts $mode [dict get $spec count]
        dict set row classes $mode [dict get $spec classes]
        dict set row command [dict get $spec command]
        if {[dict get $spec count] == 0} {
          lappend faults "[dict get $row place] matches no endpoint in $mode mode, so it is stale: $text"
        }
      }
    }
  }
  if {[dict get $row modes] eq ""} {
    lappend faults "[dict get $row place] applies in no mode: $text"
  }
  lappend rows $row
}

# calls that no written line accounts for
foreach mode $exception_modes {
  foreach spec [dict get $results $mode SS exceptions] {
    set place [file tail [dict get $spec file]]:[dict get $spec line]
    if {[lsearch -exact [lmap row $rows {dict get $row place}] $place] < 0} {
      lappend faults "$place, read in $mode mode, is no exception line that could be parsed"
    }
  }
}

set stream [open $out_dir/exceptions.tsv w]
puts $stream "exception\tcommand\tmodes\t[join $exception_modes \t]\tclasses"
puts "exceptions in [sdc_dir] on $database, counted at SS"
puts [format "%-28s %-20s %-15s %6s %6s %6s  %s" exception command modes {*}$exception_modes "endpoint classes"]
foreach row $rows {
  set counts [lmap mode $exception_modes {
    expr {[dict exists $row counts $mode] ? [dict get $row counts $mode] : "-"}
  }]
  set command [expr {[dict exists $row command] ? [dict get $row command] : "?"}]
  set shown ""
  foreach mode [dict get $row modes] {
    set classes [dict get $row classes $mode]
    if {$classes ne $shown} {
      set label [expr {$shown eq "" ? "" : "$mode: "}]
      lappend class_lines "$label$classes"
      set shown $classes
    }
  }
  if {![info exists class_lines]} {
    set class_lines {{}}
  }
  puts [format "%-28s %-20s %-15s %6s %6s %6s  %s" [dict get $row place] $command [join [dict get $row modes] ,] \
    {*}$counts [lindex $class_lines 0]]
  foreach extra [lrange $class_lines 1 end] {
    puts [format "%-80s  %s" "" $extra]
  }
  puts $stream "[dict get $row place]\t$command\t[join [dict get $row modes] ,]\t[join $counts \t]\t[join $class_lines { | }]"
  unset class_lines
}
close $stream

set totals {}
foreach mode $exception_modes {
  set total 0
  foreach spec [dict get $results $mode SS exceptions] {
    if {[dict get $spec command] ni {set_case_analysis set_disable_timing}} {
      incr total [dict get $spec count]
    }
  }
  lappend totals "$mode $total"
}
puts "path exceptions, endpoints summed over exceptions: [join $totals {, }]"

foreach mode $exception_modes {
  foreach overlap [dict get $results $mode SS overlaps] {
    lassign $overlap first second count classes
    puts "$mode: $first and $second share $count endpoints: $classes"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL exceptions: $fault"
  }
  exit 1
}
puts "PASS exceptions: [llength $rows] exceptions, each matches endpoints in every mode that reads it"
exit 0
