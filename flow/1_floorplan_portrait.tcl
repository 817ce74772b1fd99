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

# outline
# Sites and rows are fixed, and the rows sit as low as the die margin allows,
# which leaves the odd part of a row at the north edge.
lassign $die_size die_width die_height
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_bottom [expr {int(round($die_margin / $row_height)) * $row_height}]
if {abs(2 * $die_margin + $core_width - $die_width) > 1e-6 || $core_bottom + $core_height > $die_height - $die_margin + 1e-6} {
  error "core $core_sites sites by $core_rows rows does not fit the die $die_width x $die_height with $die_margin um margins"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $core_bottom [expr {$die_margin + $core_width}] [expr {$core_bottom + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "outline: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %d rows of %d sites" \
  [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] [expr {[dbu_to_um [$die dx]] * [dbu_to_um [$die dy]]}] \
  [dbu_to_um [$core dx]] [dbu_to_um [$core dy]] [llength [$block getRows]] \
  [[lindex [$block getRows] 0] getSiteCount]]

# ram rows along the north edge
# The rams stay upright, as in 1.x, so that their M4 pins are reached along
# M4 from the pin channels. Rotated, a pin edge runs along M4 and every via
# or patch at 78 of a ram's 212 pins lies within the wide-metal spacing of a
# supply stripe's end (run r26). Eight rams stand in one row flush with the
# north edge and the east edge, in facing pairs (R180 pins east, MX pins
# west) with their backs abutted; slice 8 and the syndrome ram form a pair
# under the easternmost pair, its channel continuing that one, and the tag
# ram stands west of them, back to back with slice 8, pins west.
set rams [ram_row_order]
set ram [$db findMaster $ram_master]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set channel [expr {[um_to_dbu $ram_channel] / [$site getWidth] * [$site getWidth]}]
set pair_width [expr {2 * $ram_width + $channel}]
set row_count [expr {2 * ([$core dx] / $pair_width)}]
set north_x [expr {[$core xMax] - ($row_count / 2) * $pair_width}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch

# first signal pin's centre, as placed
proc pin_centre {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "[$inst getName] has no signal pin"
}

# The north row moves south in grid steps until the rams' pins lie on the
# M4 tracks; the row below follows it, since the ram's height is a whole
# number of M4 pitches.
set grid [$tech getManufacturingGrid]
set probe [lindex $rams 0]
$probe setOrient R180
set north_y [expr {[$core yMax] - $ram_height}]
for {set dy 0} {$dy <= $m4_pitch} {incr dy $grid} {
  $probe setLocation $north_x [expr {$north_y - $dy}]
  lassign [pin_centre $probe] px py
  if {($py - $m4_origin) % $m4_pitch == 0} {
    break
  }
}
if {$dy > $m4_pitch || $ram_height % $m4_pitch} {
  error "no row offset puts the ram pins on the M4 tracks"
}
set north_y [expr {$north_y - $dy}]
set south_y [expr {$north_y - $ram_height}]

set places {}
for {set index 0} {$index < $row_count} {incr index} {
  set x [expr {$north_x + ($index / 2) * $pair_width + ($index % 2) * ($ram_width + $channel)}]
  lappend places [list [lindex $rams $index] $x $north_y [expr {$index % 2 ? "MX" : "R180"}]]
}
set under [expr {$north_x + ($row_count / 2 - 1) * $pair_width}]
lappend places [list [lindex $rams $row_count] $under $south_y R180]
lappend places [list [lindex $rams [expr {$row_count + 1}]] [expr {$under + $ram_width + $channel}] $south_y MX]
lappend places [list [lindex $rams end] [expr {$under - $ram_width}] $south_y MX]
foreach place $places {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list [dbu_to_um $x] [dbu_to_um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

foreach inst $rams {
  set box [$inst getBBox]
  lassign [pin_centre $inst] px py
  puts [format "  %-45s %-5s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid || ($py - $m4_origin) % $m4_pitch} {
    error "[$inst getName] leaves the core, is off the grid or has its pins off the M4 tracks"
  }
}

# keep-outs: each row with its channels and a halo
set halo [um_to_dbu $ram_halo]
set south_west [expr {[$core xMax]}]
foreach inst [lrange $rams $row_count end] {
  set south_west [expr {min($south_west, [[$inst getBBox] xMin])}]
}
odb::dbBlockage_create $block [expr {$north_x - $halo}] [expr {$north_y - $halo}] [$core xMax] [$core yMax]
odb::dbBlockage_create $block [expr {$south_west - $halo}] [expr {$south_y - $halo}] [$core xMax] $north_y
puts [format "north row %.3f um wide from %.3f um, second row from %.3f um, rams from %.3f um up, %.3f um of core west of the north row" \
  [dbu_to_um [expr {[$core xMax] - $north_x}]] [dbu_to_um $north_x] [dbu_to_um $south_west] \
  [dbu_to_um $south_y] [dbu_to_um [expr {$north_x - [$core xMin]}]]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width $row_min_width

# pins
source [file join [file dirname [info script]] pin_lists.tcl]

set south [ports_in_order $south_ports]
set north [ports_matching $north_ports]
set west [ports_matching $west_ports]
set clocks [ports_matching $clock_ports]
set scan [ports_matching $scan_ports]
set all_signal [ports_matching *]
set placed_by_edge [concat $south $north $west $clocks $scan]
if {[llength [lsort -unique $placed_by_edge]] != [llength $all_signal]} {
  error "[llength $all_signal] signal ports, [llength [lsort -unique $placed_by_edge]] given an edge"
}

set keepout $pin_corner_keepout
set middle [expr {$die_height / 2}]
set h_pitch [dbu_to_um [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridPatternY 0] 2]]
set v_pitch [dbu_to_um [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridPatternX 0] 2]]

puts "pins: edge, ports, span needed at $pin_spacing_tracks tracks, span open (um)"
foreach {edge count pitch open} [list \
  south [llength $south] $v_pitch [expr {$die_width - 2 * $keepout}] \
  north [llength $north] $v_pitch [expr {$die_width - 2 * $keepout}] \
  west [expr {[llength $west] + [llength $clocks] + [llength $scan]}] $h_pitch [expr {$die_height - 2 * $keepout}]] {
  set needed [expr {$count * $pin_spacing_tracks * $pitch}]
  puts [format "  %-5s %4d %7.2f %7.2f" $edge $count $needed $open]
  if {$needed > $open} {
    error "the $edge edge has no room for its $count pins"
  }
}
puts "signal pins: [llength $all_signal]"

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -group -order -pin_names $south
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $clocks \
  -region left:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]

# Each chain's scan_in and scan_out sit together beside its own strip of
# the rows south of the north ram row, since chains are stitched in strips
# from south to north.
set strip_height [expr {([dbu_to_um $north_y] - $ram_halo - [dbu_to_um [$core yMin]]) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set centre [expr {[dbu_to_um [$core yMin]] + ($chain + 0.5) * $strip_height}]
  if {abs($centre - $middle) < $clock_pin_span / 2 + 2} {
    set centre [expr {$centre < $middle ? $middle - $clock_pin_span / 2 - 2 : $middle + $clock_pin_span / 2 + 2}]
  }
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region left:[expr {$centre - 2}]-[expr {$centre + 2}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $keepout

# utilization
set std_area 0.0
set ram_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + [master_area $master]}]
  } else {
    set std_area [expr {$std_area + [master_area $master]}]
  }
  if {[$master getName] eq $tap_cell} {
    incr tap_count
  }
}
set core_um2 [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
puts [format "utilization %.2f%% before the scan swap (%d taps, rams %.1f um2, core %.1f um2)" \
  [expr {100 * ($std_area + $ram_area) / $core_um2}] $tap_count $ram_area $core_um2]

save_stage 1_floorplan
