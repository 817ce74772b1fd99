source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(SPARE_START)
file mkdir $backend_dir/reports

# cluster mix: name, master, and the level that each input is tied to
set spare_mix {
  inv0  INVx1_ASAP7_75t_R       {A lo}
  inv1  INVx1_ASAP7_75t_R       {A lo}
  buf   BUFx2_ASAP7_75t_R       {A lo}
  bufx4 BUFx4_ASAP7_75t_R       {A lo}
  nand2 NAND2xp5_ASAP7_75t_R    {A hi B hi}
  nor2  NOR2xp33_ASAP7_75t_R    {A lo B lo}
  and2  AND2x2_ASAP7_75t_R      {A hi B hi}
  or2   OR2x2_ASAP7_75t_R       {A lo B lo}
  ao22  AO22x1_ASAP7_75t_R      {A1 hi A2 hi B1 hi B2 hi}
  xor2  XOR2xp5_ASAP7_75t_R     {A lo B lo}
  dff   DFFHQNx1_ASAP7_75t_R    {D lo CLK lo}
  dffr  DFFASRHQNx1_ASAP7_75t_R {D lo CLK lo RESETN hi SETN hi}
  dffs  DFFASRHQNx1_ASAP7_75t_R {D lo CLK lo RESETN hi SETN hi}
}
set tie_masters {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R}
set tie_pins {hi H lo L}

# grid: pitch in um, and the units that set each square's density
set spare_pitch 21.0
set dense_units {u_apb u_apb_bridge u_clock_mux u_core_reset u_apb_reset u_apb_power_on_reset
  u_core_reset_in_pclk u_apb_reset_in_core u_ingress_gate u_datapath_gate u_release_gate u_counters_gate
  u_slow_dispatch u_release u_counters}
set sparse_units {u_syndrome u_locator}
# shares of a square's named cells
set dense_share 0.30
set sparse_share 0.50
# fewer cells than this: a RAM or the edge
set min_square_cells 150

read_db $start.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_w [expr {[dbu_to_um [$core xMax]] - $core_x0}]
set core_h [expr {[dbu_to_um [$core yMax]] - $core_y0}]
set columns [expr {int(floor($core_w / $spare_pitch))}]
set rows [expr {int(floor($core_h / $spare_pitch))}]
set square_w [expr {$core_w / $columns}]
set square_h [expr {$core_h / $rows}]

foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]]} {
    error "the start database already holds spare cells"
  }
}

# cells of each square, by unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  return [lindex [split $name .] 0]
}
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq $tap_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(([dbu_to_um $x] - $core_x0) / $square_w))}]
  set row [expr {min($rows - 1, int(([dbu_to_um $y] - $core_y0) / $square_h))}]
  set key $column,$row
  dict incr squares $key
  set unit [unit_of [$inst getName]]
  if {[string match {[ug]_*} $unit]} {
    dict incr squares $key,named
    if {$unit in $dense_units} {
      dict incr squares $key,dense
    } elseif {$unit in $sparse_units} {
      dict incr squares $key,sparse
    }
  }
}
proc square_count {key what} {
  global squares
  return [expr {[dict exists $squares $key,$what] ? [dict get $squares $key,$what] : 0}]
}

# clusters by region
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set cells [expr {[dict exists $squares $key] ? [dict get $squares $key] : 0}]
    set named [square_count $key named]
    set x [expr {$core_x0 + ($column + 0.5) * $square_w}]
    set y [expr {$core_y0 + ($row + 0.5) * $square_h}]
    if {$cells < $min_square_cells || !$named} {
      set region none
      set points {}
    } elseif {double([square_count $key dense]) / $named >= $dense_share} {
      set region dense
      set points [list [expr {$x - $square_w / 4}] [expr {$y - $square_h / 4}] \
        [expr {$x + $square_w / 4}] [expr {$y + $square_h / 4}]]
    } elseif {double([square_count $key sparse]) / $named >= $sparse_share} {
      set region sparse
      set points [expr {($row + $column) % 2 ? {} : [list $x $y]}]
    } else {
      set region normal
      set points [list $x $y]
    }
    puts [format "15_spare square %d,%d: %d cells, %.0f%% dense units, %.0f%% syndrome and locator: %s, %d clusters" \
      $column $row $cells [expr {$named ? 100.0 * [square_count $key dense] / $named : 0}] \
      [expr {$named ? 100.0 * [square_count $key sparse] / $named : 0}] $region [expr {[llength $points] / 2}]]
    foreach {px py} $points {
      lappend clusters [list $px $py $region $column $row]
    }
  }
}
puts "15_spare clusters: [llength $clusters]"

remove_fillers
global_route -start_incremental

# spares, legalized with every other cell locked
set db [ord::get_db]
set cluster_of {}
set spares {}
set is_spare [dict create]
set index 0
foreach cluster $clusters {
  lassign $cluster px py region column row
  set prefix [format "spare_c%02d" $index]
  set ties [dict create]
  set members {}
  foreach {level master} $tie_masters {
    set net [odb::dbNet_create $block ${prefix}_tie_$level]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$level]
    [$inst findITerm [dict get $tie_pins $level]] connect $net
    dict set ties $level $net
    lappend members $inst
  }
  foreach {name master pins} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $ties $level]
    }
    lappend members $inst
  }
  # start points in three rows of five around the cluster's point, so that
  # the legalizer looks for free sites around each, not all at one
  set member 0
  foreach inst $members {
    set dx [expr {(($member % 5) - 2) * 1.5}]
    set dy [expr {(($member / 5) - 1) * 0.54}]
    incr member
    $inst setLocation [um_to_dbu [expr {$px + $dx}]] [um_to_dbu [expr {$py + $dy}]]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    dict set is_spare [$inst getName] 1
  }
  lappend cluster_of $prefix [list $px $py $region $column $row]
  incr index
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_spare [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# cluster report
set file [open $backend_dir/reports/15_spare.clusters.tsv w]
puts $file "cluster\tregion\tsquare\tpoint_x_um\tpoint_y_um\tcells\tarea_um2\tfurthest_um"
set spare_area 0.0
set spare_count 0
foreach {prefix cluster} $cluster_of {
  lassign $cluster px py region column row
  set area 0.0
  set count 0
  set furthest 0.0
  foreach inst $spares {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr count
    lassign [$inst getLocation] x y
    set distance [expr {abs([dbu_to_um $x] - $px) + abs([dbu_to_um $y] - $py)}]
    set furthest [expr {max($furthest, $distance)}]
  }
  puts $file [format "%s\t%s\t%d,%d\t%.2f\t%.2f\t%d\t%.3f\t%.1f" $prefix $region $column $row $px $py $count $area $furthest]
  set spare_area [expr {$spare_area + $area}]
  incr spare_count $count
}
close $file
puts [format "15_spare spare cells: %d in %d clusters, %.2f um2" $spare_count [llength $clusters] $spare_area]

# tie nets
set new_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    incr new_nets
  }
}
puts "15_spare new nets: $new_nets"
global_route -end_incremental
detailed_route -output_drc $backend_dir/reports/15_spare.drc.rpt -verbose 1

set finish_stage 15_spare
source [file join [file dirname [info script]] 10_finish.tcl]
