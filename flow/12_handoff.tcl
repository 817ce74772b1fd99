source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set backend_dir $::env(BACKEND_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set stage $::env(HANDOFF_STAGE)
file mkdir $handoff_dir

# A constraint that matches nothing or reads with a warning stops the view.
proc read_mode_constraints {mode} {
  set sdc [file join [file dirname $::env(FLOW_SDC)] bongora_rsd_$mode.sdc]
  tee -quiet -variable messages "read_sdc $sdc"
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$sdc does not read cleanly"
  }
  set_propagated_clock [all_clocks]
}

# obstruction rectangle less a keep-out box, as up to four rectangles
proc subtract_box {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box kx1 ky1 kx2 ky2
  if {$kx1 >= $x2 || $kx2 <= $x1 || $ky1 >= $y2 || $ky2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$ky1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $ky1]
  }
  if {$ky2 < $y2} {
    lappend pieces [list $x1 $ky2 $x2 $y2]
  }
  set low [expr {max($y1, $ky1)}]
  set high [expr {min($y2, $ky2)}]
  if {$kx1 > $x1} {
    lappend pieces [list $x1 $low $kx1 $high]
  }
  if {$kx2 < $x2} {
    lappend pieces [list $kx2 $low $x2 $high]
  }
  return $pieces
}

# OpenROAD cannot read the router's database, so extraction starts from the
# DEF of the same stage, written ahead of the router's own extraction.
if {$view eq "parasitics"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $backend_dir/$stage.def
} else {
  read_db $backend_dir/$stage.odb
}
set spef $handoff_dir/bongora_rsd.spef

switch $view {
  parasitics {
    # The router's extractor reads about 8% more capacitance than sign-off
    # from the same rules, so the hand-off SPEF is extracted by OpenRCX as
    # sign-off does it. The rules and the LEF give no cut resistance, and
    # sign-off takes it from the kit's RC script, which gives it in kohm.
    set stream [open $platform_dir/setRC.tcl]
    set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $stream]]
    close $stream
    if {[llength $cuts] != 24} {
      error "expected cut resistances of V1 to V8 in the kit's RC script"
    }
    foreach {line layer kohms} $cuts {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000 * $kohms}]
    }

    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }

  abstract {
    # The abstract as written covers every signal pin with obstruction on
    # its own layer, and puts obstructions on the implant layers and over
    # the supply pins on M8 and M9. Only M1 to M7 keep obstructions, and
    # each signal pin gets a clear window, so that the top can reach it.
    # The window is the wide-metal spacing of M4 and M5, because a router
    # takes an obstruction for wide metal.
    set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
    set pin_clearance 0.072

    set raw_lef $handoff_dir/logs/bongora_rsd.raw.lef
    file mkdir [file dirname $raw_lef]
    write_abstract_lef $raw_lef

    set stream [open $raw_lef]
    set lines [split [read $stream] \n]
    close $stream

    # pins and obstructions as written
    set head {}
    set tail {}
    set section ""
    set pin ""
    set layer ""
    set windows {}
    set obstructions {}
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      set keyword [lindex $words 0]
      if {$section eq "obstruction"} {
        if {$keyword eq "END"} {
          set section tail
          lappend tail $line
        } elseif {$keyword eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {$keyword eq "RECT"} {
          if {$layer in $obstruction_layers} {
            dict lappend obstructions $layer [lrange $words 1 4]
          }
        } else {
          error "unexpected line in the abstract's obstructions: $line"
        }
        continue
      }
      if {$section eq "tail"} {
        lappend tail $line
        continue
      }
      if {$keyword eq "OBS"} {
        set section obstruction
        continue
      }
      lappend head $line
      switch $keyword {
        PIN {
          set pin [lindex $words 1]
        }
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          if {$pin ni {VDD VSS}} {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            dict lappend windows $layer [list [expr {$x1 - $pin_clearance}] [expr {$y1 - $pin_clearance}] \
              [expr {$x2 + $pin_clearance}] [expr {$y2 + $pin_clearance}]]
          }
        }
      }
    }
    if {$section ne "tail"} {
      error "no obstructions in $raw_lef"
    }

    set stream [open $handoff_dir/bongora_rsd.lef w]
    puts $stream [join $head \n]
    puts $stream "  OBS"
    foreach layer $obstruction_layers {
      if {![dict exists $obstructions $layer]} {
        error "the abstract has no obstruction on $layer"
      }
      set rects [dict get $obstructions $layer]
      if {[dict exists $windows $layer]} {
        foreach box [dict get $windows $layer] {
          set rects [concat {*}[lmap rect $rects {subtract_box $rect $box}]]
        }
      }
      puts $stream "    LAYER $layer ;"
      foreach rect $rects {
        puts $stream [format "      RECT %.4f %.4f %.4f %.4f ;" {*}$rect]
      }
    }
    puts $stream [join $tail \n]
    close $stream
  }

  sdc {
    # The port budgets count from the register nearest the mean clock
    # arrival, which the sign-off helper finds in this session and
    # write_sdc names as a reference pin, so the written file needs no
    # helper. A number in its place would lose the timer's reconvergence
    # credit between that register and the one at the port, which was 46 ps
    # of hold at SS in a trial. The register nearest the mean differs from
    # corner to corner, as it does in sign-off, which times one corner at a
    # time: a file written at SS and timed at FF read setup 1.4 ps apart
    # from the committed constraints (run r09). So each corner has its own
    # file, written in a session of its own with that corner's libraries.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    foreach lib $slow_libs {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_mode_constraints $mode
    write_sdc -digits 4 $handoff_dir/bongora_rsd_${mode}_$corner.sdc
  }

  liberty {
    # one corner a session, so that each view has its own corner's delays
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    foreach lib $slow_libs {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
    read_spef $spef

    # Without driving cells, since a timing model counts the clock port's
    # driver into every arc.
    set timing_views 1
    set ::clock_tree_built 1
    read_mode_constraints $mode
    set model $handoff_dir/bongora_rsd_${mode}_$corner.lib
    write_timing_model -library_name bongora_rsd_${mode}_$corner $model

    # The model carries no leakage of its own, so the block's leakage at
    # this corner (standard cells and RAMs, every input state equally
    # likely) goes in as cell_leakage_power, in the library's unit of 1 pW.
    tee -quiet -variable power "report_power -format json -digits 6"
    if {![regexp {"Total"\s*:\s*\{[^\}]*"leakage"\s*:\s*([-0-9.eE+]+)} $power -> leakage] || $leakage <= 0} {
      error "no leakage in the power report of $mode $corner"
    }
    set stream [open $model]
    set text [read $stream]
    close $stream
    if {![regexp {leakage_power_unit : 1pW;} $text]} {
      error "$model does not state its leakage in pW"
    }
    set line [format "    cell_leakage_power : %.1f;" [expr {$leakage * 1e12}]]
    if {![regsub {(\n  cell \("bongora_rsd"\) \{\n)} $text "\\1$line\n" text]} {
      error "no cell group in $model"
    }
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream
    puts [format "%s %s leakage %.4f mW" $mode $corner [expr {$leakage * 1e3}]]
  }

  default {
    error "unknown view $view"
  }
}
