source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

# cell area after the scan swap
set cell_area 0.0
set ram_area 0.0
set swap_count 0
set swap_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]

  set scan_name [scan_master_name $inst]
  if {$scan_name ne ""} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan cell $scan_name for [$inst getName]"
    }
    set swap_area [expr {$swap_area + [master_area $scan_master] - [master_area $master]}]
    incr swap_count
  }

  # every tie load gets its own tie cell before placement
  if {[string match TIE* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
        set tie_area [expr {$tie_area + $loads * [master_area $master]}]
      }
    }
  }
}
set std_area [expr {($cell_area + $swap_area + $tie_area) * (1.0 + $area_margin)}]
puts [format "cells %.1f um2, scan swap of %d flops %+.1f um2, tie cells %+.1f um2, margin %.0f%%, rams %.1f um2" \
  $cell_area $swap_count $swap_area $tie_area [expr {100 * $area_margin}] $ram_area]

# outline
set tap_area [master_area [$db findMaster $tap_cell]]
set tap_count 0
for {set pass 0} {$pass < 5} {incr pass} {
  set core_area [expr {($std_area + $ram_area + $tap_count * $tap_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set tap_count [expr {int(ceil($core_height / $row_height)) * (int(ceil($core_width / (2.0 * $tap_distance))) + 2)}]
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts "outline fixed by settings"
}
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The rams sit flush with the top of the core, so the first rows below the die
# margin are chosen such that the rams' M4 pins, mirrored in y, land on the M4
# tracks.
set margin_rows [expr {int(round($die_margin / $row_height))}]
set ram [$db findMaster $ram_master]
foreach mterm [$ram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    break
  }
}
set pin_from_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

proc floorplan {bottom_rows} {
  global die_margin row_height rows core_width core_height site_name
  set core_bottom [expr {$bottom_rows * $row_height}]
  set core [list $die_margin $core_bottom [expr {$die_margin + $core_width}] [expr {$core_bottom + $core_height}]]
  set die [list 0 0 [expr {2 * $die_margin + $core_width}] [expr {$core_bottom + $core_height + $die_margin}]]
  initialize_floorplan -die_area $die -core_area $core -site $site_name
  return [um_to_dbu [expr {$core_bottom + $core_height}]]
}

set core_top [floorplan $margin_rows]
source $platform_dir/openRoad/make_tracks.tcl
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set bottom_rows $margin_rows
while {($core_top - $pin_from_top - $m4_origin) % $m4_pitch != 0} {
  incr bottom_rows
  if {$bottom_rows > $margin_rows + 16} {
    error "no row offset puts the ram pins on the M4 tracks"
  }
  set core_top [expr {$core_top + [$site getHeight]}]
}
if {$bottom_rows != $margin_rows} {
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  set core_top [floorplan $bottom_rows]
  source $platform_dir/openRoad/make_tracks.tcl
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
puts [format "outline: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um, %d rows of %d sites" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] $rows $sites]

# ram row along the north edge
set rams [ram_row_order]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set channel [expr {[um_to_dbu $ram_channel] / [$site getWidth] * [$site getWidth]}]
set ram_bottom [expr {$core_top - $ram_height}]
set x $core_left
set pair_count [expr {[llength $rams] / 2}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set west [lindex $rams [expr {2 * $pair}]]
  set east [lindex $rams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list [dbu_to_um $x] [dbu_to_um $ram_bottom]] -orientation R180 -exact
  set x [expr {$x + $ram_width + $channel}]
  place_macro -macro_name [$east getName] -location [list [dbu_to_um $x] [dbu_to_um $ram_bottom]] -orientation MX -exact
  set x [expr {$x + $ram_width}]
}

# The odd ram (the tag ram) ends the row with its pins facing east, into the
# rows beside release.
if {[llength $rams] % 2} {
  set single [lindex $rams end]
  place_macro -macro_name [$single getName] -location [list [dbu_to_um $x] [dbu_to_um $ram_bottom]] -orientation R180 -exact
  set x [expr {$x + $ram_width}]
  puts "single ram [$single getName] at the east end of the row, pins east"
}
set row_end $x

# each ram inside the core, on the grid, clear of the next
set grid [$tech getManufacturingGrid]
set previous_right $core_left
foreach inst $rams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-45s %-5s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  if {[$box xMin] < $previous_right || [$box xMax] > $core_right || [$box yMax] != $core_top
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] overlaps, leaves the core or is off the grid"
  }
  set previous_right [$box xMax]
}

# keep-outs: the ram row with its channels and halo
set halo [um_to_dbu $ram_halo]
set strip [expr {$core_right - $row_end - $halo}]
set keepout_right [expr {$row_end + $halo}]
if {$strip < [um_to_dbu $row_min_width]} {
  set keepout_right $core_right
}
odb::dbBlockage_create $block $core_left [expr {$ram_bottom - $halo}] $keepout_right $core_top
puts [format "ram row %.3f um wide, channels %.3f um, strip east of it %.3f um%s" \
  [dbu_to_um [expr {$row_end - $core_left}]] [dbu_to_um $channel] [dbu_to_um $strip] \
  [expr {$keepout_right == $core_right ? " (kept out)" : ""}]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width $row_min_width

# pins
source [file join [file dirname [info script]] pin_lists.tcl]

set west [ports_in_order $west_ports]
set east [ports_matching $east_ports]
set south [ports_matching $south_ports]
set clocks [ports_matching $clock_ports]
set scan [ports_matching $scan_ports]
set all_signal [ports_matching *]
set placed_by_edge [concat $west $east $south $clocks $scan]
if {[llength [lsort -unique $placed_by_edge]] != [llength $all_signal]} {
  error "[llength $all_signal] signal ports, [llength [lsort -unique $placed_by_edge]] given an edge"
}

set die_width [dbu_to_um [$die dx]]
set die_height [dbu_to_um [$die dy]]
set keepout $pin_corner_keepout
set west_top [expr {[dbu_to_um $ram_bottom] - $ram_halo}]
set middle [expr {$die_width / 2}]
set h_pitch [dbu_to_um [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridPatternY 0] 2]]
set v_pitch [dbu_to_um [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridPatternX 0] 2]]

puts "pins: edge, ports, span needed at $pin_spacing_tracks tracks, span open (um)"
foreach {edge count pitch open} [list \
  west [llength $west] $h_pitch [expr {$west_top - $keepout}] \
  east [llength $east] $h_pitch [expr {$die_height - 2 * $keepout}] \
  south [expr {[llength $south] + [llength $clocks] + [llength $scan]}] $v_pitch [expr {$die_width - 2 * $keepout}]] {
  set needed [expr {$count * $pin_spacing_tracks * $pitch}]
  puts [format "  %-5s %4d %7.2f %7.2f" $edge $count $needed $open]
  if {$needed > $open} {
    error "the $edge edge has no room for its $count pins"
  }
}
puts "signal pins: [llength $all_signal]"

set_io_pin_constraint -pin_names $west -region left:$keepout-$west_top
set_io_pin_constraint -group -order -pin_names $west
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $clocks \
  -region bottom:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]

# Each chain's scan_in and scan_out sit together below its own stretch of the
# core, since chains are stitched in vertical strips from west to east.
set strip_width [expr {[dbu_to_um [$core dx]] / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set centre [expr {[dbu_to_um $core_left] + ($chain + 0.5) * $strip_width}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
}

# A speed grade keeps the pins of release 1.0 where they are, read from its
# placed DEF, since the placer of pins follows the netlist.
if {[info exists ::env(FLOW_PIN_REFERENCE)] && $::env(FLOW_PIN_REFERENCE) ne ""} {
  set stream [open $::env(FLOW_PIN_REFERENCE)]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "no PINS section in $::env(FLOW_PIN_REFERENCE)"
  }
  set pin_pattern {^- (\S+) \+ NET \S+ .*\+ LAYER (M[0-9]+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) \+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N$}
  set placed 0
  foreach statement [split $pins_text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || [string match "*+ SPECIAL*" $statement]} {
      continue
    }
    if {![regexp $pin_pattern $statement -> name layer x0 y0 x1 y1 status x y]} {
      error "unparsed pin in $::env(FLOW_PIN_REFERENCE): $statement"
    }
    set name [string map {\\ ""} $name]
    if {[$block findBTerm $name] eq "NULL"} {
      error "the reference pin $name is no port of this netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list [dbu_to_um $x] [dbu_to_um $y]] \
      -pin_size [list [dbu_to_um [expr {$x1 - $x0}]] [dbu_to_um [expr {$y1 - $y0}]]]
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus $status
    }
    incr placed
  }
  if {$placed != [llength $all_signal]} {
    error "$placed pins in $::env(FLOW_PIN_REFERENCE), [llength $all_signal] signal ports here"
  }
  puts "pins placed as in $::env(FLOW_PIN_REFERENCE): $placed"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $keepout
}

# utilization
set std_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [master_area $master]}]
  }
  if {[$master getName] eq $tap_cell} {
    incr tap_count
  }
}
set core_um2 [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
puts [format "utilization %.2f%% now, %.2f%% after the scan swap and tie cells (%d taps, rams %.1f um2, core %.1f um2)" \
  [expr {100 * ($std_area + $ram_area) / $core_um2}] \
  [expr {100 * ($std_area + $swap_area + $tie_area + $ram_area) / $core_um2}] \
  $tap_count $ram_area $core_um2]

save_stage 1_floorplan
