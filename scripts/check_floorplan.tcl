set passed 0
set failed 0

proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

# the first few faults after a message
proc details {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return ": [join [lrange $faults 0 9] {, }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
}

proc finish {} {
  global passed failed
  puts "floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# targets of the specification
set spec_utilization 53.0
set utilization_tolerance 2.0
set spec_aspect 1.5
set spec_ram_count 11
set spec_channel {9.0 11.0}
set spec_chain_count 16
set spec_top_signal_layer M7
set spec_supply_layers {M8 M9}
set spec_min_row 14.0
set spec_clock_offset 5.0
set spec_edges {
  west {rd_valid rd_tag* rd_data*}
  east {rel_* sch_*}
  south {apb_* clk_hbm clk_soc pclk scan_clk rst_n presetn clk_core_out test_mode scan_en scan_in* scan_out*}
}
set spec_clock_ports {clk_hbm clk_soc pclk scan_clk clk_core_out}

# The portrait derivative has a plan of its own: a 2:3 die of the slot's
# area, the rams in a column along the east edge and pins on three edges.
set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "landscape"}]
if {$plan eq "portrait"} {
  set spec_die {114.480 167.778}
  set spec_die_area 19210.0
  set spec_core {2080 613}
  set spec_utilization 54.0
  set utilization_tolerance 1.0
  set spec_edges {
    south {rd_valid rd_tag* rd_data*}
    north {rel_* sch_*}
    west {apb_* clk_hbm clk_soc pclk scan_clk rst_n presetn clk_core_out test_mode scan_en scan_in* scan_out*}
  }
} elseif {$plan ne "landscape"} {
  puts "FAIL  unknown plan $plan"
  exit 1
}

if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_detail_place.odb"}]
  set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$flow_dir/scan_chains.tsv"}]
  foreach file [list $database $chain_file] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  read_db $database
} message]} {
  result 0 "design read: $message"
  finish
}
puts "checking $database"

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [dbu_to_um $value]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# flow settings
if {$plan eq "portrait"} {
  result [expr {[info exists die_size] && $die_size eq $spec_die && [info exists core_sites]
      && [list $core_sites $core_rows] eq $spec_core}] \
    "settings fix the die at [join $spec_die { x }] um and the core at [join $spec_core { sites by }] rows"
} else {
  result [expr {$target_utilization == $spec_utilization / 100 && $core_aspect == $spec_aspect}] \
    "settings size the core for $spec_utilization% in a $spec_aspect:1 outline"
}
result [expr {[lindex $signal_layers end] eq $spec_top_signal_layer && [lindex $clock_layers end] eq $spec_top_signal_layer}] \
  "settings route signals and clocks up to $spec_top_signal_layer"
result [expr {$supply_pin_layers eq $spec_supply_layers}] "settings put the supply pins on $spec_supply_layers"
result [expr {$scan_chain_count == $spec_chain_count}] "settings stitch $spec_chain_count chains"
result [expr {$row_min_width >= $spec_min_row && $ram_halo > 0}] \
  "settings keep rows of $spec_min_row um or more beside the rams, with a halo"

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$plan eq "portrait"} {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  result [expr {[format %.3f $die_width] == [lindex $spec_die 0] && [format %.3f $die_height] == [lindex $spec_die 1]
      && $die_area <= $spec_die_area}] \
    [format "die %.3f x %.3f um, %.0f um2 (at most %.0f), long side south to north" $die_width $die_height $die_area $spec_die_area]
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set sites [expr {round($core_width / $site_width)}]
  set core_rows [expr {round($core_height / $row_height)}]
  result [expr {[list $sites $core_rows] eq $spec_core}] \
    [format "core %.3f x %.3f um, %d sites by %d rows" $core_width $core_height $sites $core_rows]
} else {
  result [expr {abs($aspect - $spec_aspect) <= 0.01 * $spec_aspect}] \
    [format "core %.3f x %.3f um, aspect %.3f, long side west to east" $core_width $core_height $aspect]
}

# utilization
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set ram_area 0.0
set unplaced 0
set cells {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill of a routed database takes no part in the utilization
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    lappend rams $inst
    set ram_area [expr {$ram_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [master_area $master]}]
      incr spare_count
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100 * ($cell_area + $ram_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $spec_utilization) <= $utilization_tolerance}] \
  [format "utilization %.2f%% (target %.0f%%, within %.1f points)" $utilization $spec_utilization $utilization_tolerance]
result [expr {$unplaced == 0}] "$unplaced instances unplaced"
if {$spare_count} {
  puts [format "note  %d spare cells, %.2f um2: utilization %.2f%% without them" $spare_count $spare_area \
    [expr {100 * ($cell_area - $spare_area + $ram_area) / ($core_width * $core_height)}]]
}

# rams, keep-outs and pins
if {$plan eq "portrait"} {
  source [file join [file dirname [info script]] check_floorplan_portrait.tcl]
} else {
  # ram row
  result [expr {[llength $rams] == $spec_ram_count}] "[llength $rams] rams"
  if {[catch {ram_row_order} order]} {
    result 0 "ram names: $order"
    set order {}
  }
  set row_bottom [$core yMax]
  set previous_right [$core xMin]
  set index 0
  foreach inst $order {
    set box [$inst getBBox]
    set name [$inst getName]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set single [expr {$index == [llength $order] - 1 && [llength $order] % 2}]
    set facing_east [expr {$index % 2 == 0}]
    set expected [expr {$facing_east ? "R180" : "MX"}]
    result [expr {[$inst getOrient] eq $expected}] "$name is [$inst getOrient], expected $expected"
    result [expr {[$box yMax] == [$core yMax] && [$box xMin] >= $previous_right && [$box xMax] <= [$core xMax]}] \
      "$name flush with the north edge, west to east in row order"

    # clock pin on the row's lower edge, on the channel side
    set clock [[$inst findITerm rclk] getBBox]
    set on_side [expr {$facing_east ? [$clock xMax] == [$box xMax] : [$clock xMin] == [$box xMin]}]
    result [expr {$on_side && [$clock yMin] - [$box yMin] < [um_to_dbu 3.0]}] \
      [format "%s rclk %.2f um above the row's lower edge, facing %s" $name \
        [um [expr {[$clock yMin] - [$box yMin]}]] [expr {$facing_east ? "east" : "west"}]]

    if {$index > 0} {
      set gap [um [expr {[$box xMin] - $previous_right}]]
      if {$facing_east} {
        result [expr {$gap == 0}] "$name backs onto its western neighbour"
      } else {
        result [expr {$gap >= [lindex $spec_channel 0] && $gap <= [lindex $spec_channel 1]}] \
          [format "%s shares a %.2f um pin channel" $name $gap]
      }
    }
    set previous_right [$box xMax]
    incr index
  }
  set row_right $previous_right

  # keep-outs
  set keepout_bottom [expr {$row_bottom - [um_to_dbu $ram_halo]}]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMax] > $keepout_bottom && [$box xMin] < $row_right + [um_to_dbu $ram_halo]} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "$intruders cells in the ram row, its channels or its halo"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box xMax] >= $row_right && [$box yMin] <= $keepout_bottom} {
      set covered 1
    }
  }
  result $covered "a placement blockage covers the ram row and its halo"
  set short_rows 0
  foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $spec_min_row} {
      incr short_rows
    }
  }
  result [expr {$short_rows == 0}] "$short_rows rows shorter than $spec_min_row um"

  # pins
  set edge_of {}
  dict for {edge patterns} $spec_edges {
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          dict set edge_of [$bterm getName] $edge
        }
      }
    }
  }
  set misplaced {}
  set signal_pins 0
  set rd_data_order {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend misplaced "$name has [llength $pins] pin shapes"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] == [$die xMin]} {
      set edge west
    } elseif {[$shape xMax] == [$die xMax]} {
      set edge east
    } elseif {[$shape yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    set expected [expr {[dict exists $edge_of $name] ? [dict get $edge_of $name] : "none"}]
    set expected_layer [expr {$edge eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$edge ne $expected || $layer ne $expected_layer || [layer_level $layer] > [layer_level $spec_top_signal_layer]} {
      lappend misplaced "$name on the $edge edge in $layer"
    }
    if {$edge eq "west" && $y > $keepout_bottom} {
      lappend misplaced "$name beside the ram row"
    }
    if {$name in $spec_clock_ports && abs([um $x] - [um [$die xCenter]]) > $spec_clock_offset} {
      lappend misplaced "$name [format %.1f [um [expr {$x - [$die xCenter]}]]] um from the middle of the south edge"
    }
    if {[regexp {^rd_data\[([0-9]+)\]$} $name -> bit]} {
      lappend rd_data_order [list $bit $y]
    }
  }
  result [expr {[llength $misplaced] == 0}] \
    "$signal_pins signal pins on their edges and layers[details $misplaced]"
  set ordered 1
  set direction 0
  set previous {}
  foreach entry [lsort -integer -index 0 $rd_data_order] {
    if {[llength $previous]} {
      set step [expr {[lindex $entry 1] - [lindex $previous 1]}]
      if {$direction == 0} {
        set direction [expr {$step > 0 ? 1 : -1}]
      }
      if {$step * $direction <= 0} {
        set ordered 0
      }
    }
    set previous $entry
  }
  result [expr {$ordered && [llength $rd_data_order] == 576}] \
    "[llength $rd_data_order] rd_data pins in bit order along the west edge"
}

# supply pins and layers
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [lsort $spec_supply_layers]}] "supply pins on {$supply_layers}"
# The database's wires cannot be walked from Tcl, so a routed database is
# judged from the DEF written beside it, counting the wire segments of the
# signal nets by layer.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  result 1 "no signal wires yet"
} elseif {![file exists [file rootname $database].def]} {
  result 0 "routed database without its DEF [file rootname $database].def"
} else {
  set stream [open [file rootname $database].def]
  set in_nets 0
  set high_wires 0
  set segments 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW) (M[0-9]+)} $line -> kind layer]} {
      incr segments
      if {[layer_level $layer] > [layer_level $spec_top_signal_layer]} {
        incr high_wires
      }
    }
  }
  close $stream
  result [expr {$segments > 0 && $high_wires == 0}] \
    "$high_wires of $segments signal wire segments above $spec_top_signal_layer"
}

# chains
# SI pins and ports downstream of a net, through repeaters
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

set scan_flops {}
set stray_enable 0
set excluded_in_chains 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![driven_from $enable scan_en]} {
      incr stray_enable
    }
    if {[scan_excluded [$inst getName]]} {
      incr excluded_in_chains
    }
  }
}
result [expr {$stray_enable == 0}] "$stray_enable scan flops with SE off scan_en"
result [expr {$excluded_in_chains == 0}] "$excluded_in_chains synchronizer or clock mux flops made scan flops"

set traced {}
set chain_faults {}
for {set chain 0} {$chain < $spec_chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[lsearch -exact -index 1 $ports scan_out\[$chain\]] >= 0 && [llength $flops] == 0} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} {
      lappend chain_faults "chain $chain splits or stops after [llength $members] flops"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend members [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended && [llength $members] && [scan_excluded [lindex $members end]]} {
    lappend chain_faults "chain $chain ends on [lindex $members end]"
  }
  if {!$ended && ![llength $chain_faults]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend traced $members
}
set lengths [lmap members $traced {llength $members}]
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {[llength $chain_faults] == 0}] \
  "$spec_chain_count chains from scan_in to scan_out[details $chain_faults]"
result [expr {$unchained == 0}] "$unchained of [dict size $scan_flops] scan flops outside the chains"
result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"

# chain order as written for the shift simulation
set written {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^([0-9]+)\t([0-9]+)\t(\S+)$} $line -> chain position name]} {
    dict lappend written $chain $name
  } elseif {![regexp {^#|^chain\t} $line]} {
    result 0 "unread line in $chain_file: $line"
  }
}
close $stream
set same 1
for {set chain 0} {$chain < $spec_chain_count} {incr chain} {
  if {![dict exists $written $chain] || [dict get $written $chain] ne [lindex $traced $chain]} {
    set same 0
  }
}
result $same "chain order in $chain_file matches the netlist"

finish
