# utilization without the spare cells
set bare [expr {100 * ($cell_area - $spare_area + $ram_area) / ($core_width * $core_height)}]
result [expr {$spare_count > 0 && $bare <= $spec_utilization + $utilization_tolerance}] \
  [format "utilization %.2f%% without %d spare cells (at most %.0f%%)" $bare $spare_count \
    [expr {$spec_utilization + $utilization_tolerance}]]

# ram rows
# Slices 0 to 7 stand in the north row in facing pairs, west to east; slice 8
# and the syndrome ram pair up under the easternmost pair, and the tag ram
# stands west of slice 8, back to back with it.
result [expr {[llength $rams] == $spec_ram_count}] "[llength $rams] rams"
if {[catch {ram_row_order} order]} {
  result 0 "ram names: $order"
  set order {}
}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set north [lrange $order 0 7]
set pin_boxes {}
set previous_right ""
set index 0
foreach inst $order {
  set box [$inst getBBox]
  set name [$inst getName]
  if {$index < 8} {
    set facing_east [expr {$index % 2 == 0}]
    result [expr {[$core yMax] - [$box yMax] < $m4_pitch && ($previous_right eq "" || [$box xMin] >= $previous_right)}] \
      "$name in the north row, west to east in row order"
    if {$previous_right ne ""} {
      set gap [um [expr {[$box xMin] - $previous_right}]]
      if {$facing_east} {
        result [expr {$gap == 0}] "$name backs onto its western neighbour"
      } else {
        result [expr {$gap >= [lindex $spec_channel 0] && $gap <= [lindex $spec_channel 1]}] \
          [format "%s shares a %.2f um pin channel" $name $gap]
      }
    }
    set previous_right [$box xMax]
    if {$index == 7} {
      result [expr {[$box xMax] == [$core xMax]}] "$name flush with the east edge"
    }
  } else {
    # slice 8 under slice 6, the syndrome ram under slice 7, the tag ram under slice 5
    set above [lindex $order [expr {$index == 8 ? 6 : ($index == 9 ? 7 : 5)}]]
    set facing_east [expr {$index == 8}]
    set above_box [$above getBBox]
    result [expr {[$box xMin] == [$above_box xMin] && [$box yMax] == [$above_box yMin]}] \
      "$name right under [$above getName]"
  }
  set expected [expr {$facing_east ? "R180" : "MX"}]
  result [expr {[$inst getOrient] eq $expected}] "$name is [$inst getOrient], expected $expected"

  # every signal pin on the channel side, on an M4 track
  set off_edge 0
  set off_track 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr pin_count
    set pin [$iterm getBBox]
    lappend pin_boxes $pin
    if {$facing_east ? [$pin xMax] != [$box xMax] : [$pin xMin] != [$box xMin]} {
      incr off_edge
    }
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
      incr off_track
    }
  }
  result [expr {$pin_count > 0 && $off_edge == 0 && $off_track == 0}] \
    "$name: $pin_count signal pins facing [expr {$facing_east ? "east" : "west"}], $off_edge off that edge, $off_track off the M4 tracks"
  incr index
}

# keep-outs
set halo [um_to_dbu $ram_halo]
set regions {}
if {[llength $order] == $spec_ram_count} {
  set north_west [[lindex $order 0] getBBox]
  set north_bottom [$north_west yMin]
  set south_bottom [[[lindex $order 8] getBBox] yMin]
  set south_west [expr {min([[[lindex $order 8] getBBox] xMin], [[[lindex $order 10] getBBox] xMin])}]
  lappend regions [list [expr {[$north_west xMin] - $halo}] [expr {$north_bottom - $halo}] [$core xMax] [$core yMax]]
  lappend regions [list [expr {$south_west - $halo}] [expr {$south_bottom - $halo}] [$core xMax] $north_bottom]
}
proc in_regions {box} {
  global regions
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set intruders 0
foreach inst $cells {
  if {[in_regions [$inst getBBox]]} {
    incr intruders
  }
}
result [expr {[llength $regions] == 2 && $intruders == 0}] "$intruders cells in the ram rows, their channels or their halo"
set covered 0
foreach region $regions {
  lassign $region x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      incr covered
      break
    }
  }
}
result [expr {$covered == 2}] "placement blockages cover $covered of 2 ram rows with their halo"
set short_rows 0
set ram_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $spec_min_row} {
    incr short_rows
  }
  if {[in_regions $box]} {
    incr ram_rows
  }
}
result [expr {$short_rows == 0}] "$short_rows rows shorter than $spec_min_row um"
result [expr {$ram_rows == 0}] "$ram_rows rows in the ram rows or their channels"

# no M5 supply shape over a ram signal pin, and M5 straps of both nets
# across each ram, within a halo of its ends, to its M4 supply pins
set covered_pins 0
set m5_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach pin $pin_boxes {
        if {[$shape xMin] < [$pin xMax] && [$shape xMax] > [$pin xMin]
            && [$shape yMin] < [$pin yMax] && [$shape yMax] > [$pin yMin]} {
          incr covered_pins
        }
      }
      foreach inst $order {
        set box [$inst getBBox]
        if {[$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax]
            && [$shape yMin] <= [$box yMin] + $halo && [$shape yMax] >= [$box yMax] - $halo} {
          dict set m5_nets [$inst getName],[$net getName] 1
        }
      }
    }
  }
}
result [expr {[llength $pin_boxes] > 0 && $covered_pins == 0}] \
  "$covered_pins of [llength $pin_boxes] ram signal pins under an M5 supply shape"
set unfed {}
foreach inst $order {
  foreach net {VDD VSS} {
    if {![dict exists $m5_nets [$inst getName],$net]} {
      lappend unfed "[$inst getName] $net"
    }
  }
}
result [expr {[llength $order] > 0 && [llength $unfed] == 0}] "every ram crossed by an M5 strap of VDD and of VSS[details $unfed]"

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
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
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
  set expected_layer [expr {$edge in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$edge ne $expected || $layer ne $expected_layer || [layer_level $layer] > [layer_level $spec_top_signal_layer]} {
    lappend misplaced "$name on the $edge edge in $layer"
  }
  if {$name in $spec_clock_ports && abs([um [expr {$y - $middle}]]) > $spec_clock_offset} {
    lappend misplaced "$name [format %.1f [um [expr {$y - $middle}]]] um from the middle of the west edge"
  }
  if {[regexp {^rd_data\[([0-9]+)\]$} $name -> bit]} {
    lappend rd_data_order [list $bit $x]
  }
}
result [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins on their edges and layers[details $misplaced]"
set ordered 1
set previous {}
foreach entry [lsort -integer -index 0 $rd_data_order] {
  if {[llength $previous] && [lindex $entry 1] <= [lindex $previous 1]} {
    set ordered 0
  }
  set previous $entry
}
result [expr {$ordered && [llength $rd_data_order] == 576}] \
  "[llength $rd_data_order] rd_data pins in symbol order from west to east"
