set design bongora_rsd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set thread_count 4

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.53
set core_aspect 1.5
set die_margin 1.08

# core width and height in um, fixed at rtl freeze from the outline of r04
set core_size {165.618 110.430}

# Placement changes the cell area after the outline is drawn, by buffering,
# sizing and dropping synthesis buffers. The core is sized for this share
# more cell area than the netlist has after the scan swap.
set area_margin 0.0

# rams
set ram_master fakeregfile_128x64
set ram_channel 10.0
set ram_halo 2.0
set row_min_width 14.0

# taps, from the kit's tapcell rules
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2
set pin_corner_keepout 2.0
set clock_pin_span 6.0
set west_ports {rd_valid rd_tag* rd_data*}
set east_ports {rel_* sch_*}
set south_ports {apb_* rst_n presetn test_mode scan_en}
set clock_ports {clk_hbm clk_soc pclk scan_clk clk_core_out}
set scan_ports {scan_in* scan_out*}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layers {M8 M9}

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so the power grid stage gives them the extraction rules' values
# and the database keeps them.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.60

# scan
set scan_chain_count 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Synchronizer wrappers name their two registers stage1 and stage2. Those and
# the clock mux control flops stay out of the chains.
set scan_exclude {
  {(^|[./])u_clock_mux[./]}
  {(^|[./])stage[12](\\?\[[0-9]+\\?\])?(\$|$)}
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

proc read_kit {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_slow_libs
}

proc read_slow_libs {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
  keep_out_before_routing
}

# A speed grade may bar cells, such as SLVT, from every repair until the
# design is routed, in before_routing_dont_use.
proc keep_out_before_routing {} {
  if {![info exists ::before_routing_dont_use]} {
    return
  }
  set block [ord::get_db_block]
  if {$block ne "NULL"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        return
      }
    }
  }
  set cells [get_lib_cells $::before_routing_dont_use]
  set_dont_use $cells
  puts "kept out until routing: [llength $cells] cells"
}

proc load_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
  read_slow_libs
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

# A constraint that matches nothing or reads with any other warning stops
# the stage.
proc read_timing {} {
  global platform_dir
  tee -quiet -variable messages "read_sdc $::env(FLOW_SDC)"
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$::env(FLOW_SDC) does not read cleanly"
  }
  source $platform_dir/setRC.tcl
}


proc check_unconstrained {} {
  tee -quiet -variable messages "check_setup -unconstrained_endpoints -verbose"
  puts -nonewline $messages
  return [expr {[string trim $messages] ne ""}]
}

proc report_stage_timing {name} {
  global flow_dir
  estimate_parasitics -placement
  puts "$name timing, full mode, SS:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/$name.timing.rpt
}

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan master for a flop, or empty when it stays as it is
proc scan_master_name {inst} {
  global scan_swap
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    return ""
  }
  if {![dict exists $scan_swap $base] || [scan_excluded [$inst getName]]} {
    return ""
  }
  return [dict get $scan_swap $base]$suffix
}

# placement may resize a scan flop to any drive
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# buffers and inverters that repair puts on nets
set repeater_masters {^(BUF|HB|INV)}

proc is_repeater {inst} {
  return [regexp $::repeater_masters [[$inst getMaster] getName]]
}

# whether a net is driven from a port, back through repeaters
proc driven_from {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driven_from [$input getNet] $port]
        }
      }
    }
  }
  return 0
}

# rams west to east: codeword slices by index, then syndrome, then tag
proc ram_row_order {} {
  global ram_master
  set slices {}
  set syndrome {}
  set tag {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} {
      continue
    }
    set name [$inst getName]
    if {[regexp -nocase {(^|[^a-z])syndrome} $name]} {
      lappend syndrome $inst
    } elseif {[regexp -nocase {(^|[^a-z])tag} $name]} {
      lappend tag $inst
    } elseif {[regexp {([0-9]+)[^0-9]*$} $name -> index]} {
      lappend slices [list $index $inst]
    } else {
      error "ram $name is neither a numbered codeword slice, the syndrome ram nor the tag ram"
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set indexes [lmap entry $slices {lindex $entry 0}]
  if {$indexes ne {0 1 2 3 4 5 6 7 8} || [llength $syndrome] != 1 || [llength $tag] != 1} {
    error "expected codeword slices 0 to 8, one syndrome ram and one tag ram, found slices {$indexes}, [llength $syndrome] syndrome, [llength $tag] tag"
  }
  return [concat [lmap entry $slices {lindex $entry 1}] $syndrome $tag]
}

file mkdir $flow_dir/reports

# Repair keeps 5 ps of hold in hand, for the change from estimated to
# extracted wires.
set hold_margin 5

# Options of the repair that the tool settings add, such as how far it pads
# ends that already meet the hold margin.
set hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_repair_args $::env(HOLD_REPAIR_ARGS)
}

# back end: every mode at the slow and fast corners, one scene each
set modes {full low shift}

# Both corners' libraries are read into one session, so every fast cell
# repeats a slow one (STA-9719) and the ram view is read twice (STA-1140).
# The fast corner's RVT XOR cells have one arc more than the slow ones
# (STA-1122), which the timer leaves out, and a mode with two scenes warns
# on each command that names none (STA-1556). Any of these would stop the
# constraint check.
proc read_corner_libs {} {
  global slow_libs
  suppress_message STA 1122
  suppress_message STA 1140
  suppress_message STA 1556
  suppress_message STA 9719
  foreach lib [concat $slow_libs [fast_libs]] {
    read_liberty $lib
  }
  keep_out_before_routing
}

proc fast_libs {} {
  global slow_libs
  return [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
}

# a mode and its scenes at the slow and fast corners, then its constraints
proc add_mode {mode} {
  global slow_libs
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty [fast_libs]
  read_mode_timing $mode
}

proc read_mode_timing {mode} {
  set sdc [file join [file dirname $::env(FLOW_SDC)] bongora_rsd_$mode.sdc]
  tee -quiet -variable messages "read_sdc -mode $mode $sdc"
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$sdc does not read cleanly"
  }
  set_mode $mode
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc read_all_timing {} {
  global modes platform_dir
  read_corner_libs
  foreach mode $modes {
    add_mode $mode
  }
  set_mode [lindex $modes 0]
  set ::modes_read 1
  source $platform_dir/setRC.tcl
}

# Every mode holds test_mode and scan_en by case analysis, under which the
# timer gives their nets no slew, so no repair saw them; sign-off judges
# slew, capacitance and fanout with them free, and read 409 ps against the
# 320 ps limit behind the test-mode inverter of the clock mux (run r09).
# Repairs and limit reports run with the hold on both lifted, in the full
# mode where every mode is read, and take it back after.
proc with_test_inputs_free {script} {
  set held [get_ports {test_mode scan_en}]
  if {[info exists ::modes_read]} {
    set_mode full
  }
  unset_case_analysis $held
  set code [catch {uplevel 1 $script} result options]
  if {[info exists ::modes_read]} {
    set_mode full
  }
  set_case_analysis 0 $held
  return -options $options $result
}

# worst and total slack of every scene in ps, and the misses
proc scene_slacks {stage} {
  global modes
  set faults {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      foreach side {max min} {
        set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
        set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "%s %s %s %s: worst %.1f ps, total %.1f ps" $stage $mode $corner $check $worst $total]
        if {$worst < 0} {
          lappend faults [format "%s %s %s %.1f ps" $mode $corner $check $worst]
        }
      }
    }
  }
  return $faults
}

# a speed grade's own settings on top of these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
