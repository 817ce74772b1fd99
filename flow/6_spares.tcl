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

# units that set each square's density
set dense_units {u_apb u_apb_bridge u_clock_mux u_core_reset u_apb_reset u_apb_power_on_reset
  u_core_reset_in_pclk u_apb_reset_in_core u_ingress_gate u_datapath_gate u_release_gate u_counters_gate
  u_slow_dispatch u_release u_counters}
set sparse_units {u_syndrome u_locator}
# shares of a square's named cells
set dense_share 0.30
set sparse_share 0.50
# fewer cells than this: a RAM or the edge
set min_square_cells 150

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_w [expr {[dbu_to_um [$core xMax]] - $core_x0}]
set core_h [expr {[dbu_to_um [$core yMax]] - $core_y0}]
set columns [expr {int(floor($core_w / $spare_pitch))}]
set rows [expr {int(floor($core_h / $spare_pitch))}]
set square_w [expr {$core_w / $columns}]
set square_h [expr {$core_h / $rows}]
puts [format "spares: grid of %d by %d squares of %.2f x %.2f um" $columns $rows $square_w $square_h]

foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]]} {
    error "the design already holds spare cells"
  }
}

# cells of each square, by unit, at their global placement
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  return [lindex [split $name .] 0]
}
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {max(0, min($columns - 1, int(([dbu_to_um $x] - $core_x0) / $square_w)))}]
  set row [expr {max(0, min($rows - 1, int(([dbu_to_um $y] - $core_y0) / $square_h)))}]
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

# A cluster point where the keep-outs of the rams leave no rows moves to the
# nearest spot with three rows free of blockages around it.
set cluster_west 3.0
set cluster_east 6.0
proc cluster_fits {x y} {
  global block cluster_west cluster_east
  set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  foreach dy [list [expr {-$row_height}] 0 $row_height] {
    set covered 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[dbu_to_um [$box yMin]] <= $y + $dy && [dbu_to_um [$box yMax]] > $y + $dy
          && [dbu_to_um [$box xMin]] <= $x - $cluster_west && [dbu_to_um [$box xMax]] >= $x + $cluster_east} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x + $cluster_east > [dbu_to_um [$box xMin]] && $x - $cluster_west < [dbu_to_um [$box xMax]]
        && $y + 2 * $row_height > [dbu_to_um [$box yMin]] && $y - 2 * $row_height < [dbu_to_um [$box yMax]]} {
      return 0
    }
  }
  return 1
}
proc clear_of_blockages {x y} {
  for {set step 0} {$step <= 60} {incr step} {
    foreach {dx dy} [list 0 [expr {-$step}] 0 $step [expr {-$step}] 0 $step 0] {
      if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  error "no room for a spare cluster within 60 um of $x $y"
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
    puts [format "spares square %d,%d: %d cells, %.0f%% dense units, %.0f%% syndrome and locator: %s, %d clusters" \
      $column $row $cells [expr {$named ? 100.0 * [square_count $key dense] / $named : 0}] \
      [expr {$named ? 100.0 * [square_count $key sparse] / $named : 0}] $region [expr {[llength $points] / 2}]]
    foreach {px py} $points {
      lassign [clear_of_blockages $px $py] px py
      lappend clusters [list $px $py $region $column $row]
    }
  }
}
puts "spares clusters: [llength $clusters]"

# fixed cells in each row, for the clusters to step over
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_of [dict create]
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}

# Each cluster takes three rows of five cells around its point, laid west
# to east on the sites and past any tap, in the row's orientation.
proc place_in_row {inst row x} {
  global obstacles site_dbu
  set box [$row getBBox]
  set y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $obstacles $y]} {
      foreach span [dict get $obstacles $y] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          set x [expr {[$box xMin] + (($right - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
          set moved 1
        }
      }
    }
  }
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    error "no room for [$inst getName] in row [$row getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend obstacles $y [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set cluster_of {}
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

  set middle_row [expr {[$core yMin] + (([um_to_dbu $py] - [$core yMin]) / $row_height) * $row_height}]
  for {set line 0} {$line < 3} {incr line} {
    set y [expr {$middle_row + ($line - 1) * $row_height}]
    if {![dict exists $row_of $y]} {
      error "$prefix: no row at [dbu_to_um $y] um"
    }
    set x [um_to_dbu [expr {$px - 3.0}]]
    foreach inst [lrange $members [expr {5 * $line}] [expr {5 * $line + 4}]] {
      set x [place_in_row $inst [dict get $row_of $y] $x]
      lappend spares $inst
      if {![regexp {^DFF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  lappend cluster_of $prefix [list $px $py $region $column $row]
  incr index
}
global_connect

# cluster report
set file [open $flow_dir/reports/6_spares.clusters.tsv w]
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
puts [format "spares: %d cells in %d clusters, %.2f um2" $spare_count [llength $clusters] $spare_area]
