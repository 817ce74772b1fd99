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

# grid: pitch in um unless the settings give one, and the units that set
# each square's density
if {![info exists spare_pitch]} {
  set spare_pitch 21.0
}
set dense_units {u_apb u_apb_bridge u_clock_mux u_core_reset u_apb_reset u_apb_power_on_reset
  u_core_reset_in_pclk u_apb_reset_in_core u_ingress_gate u_datapath_gate u_release_gate u_counters_gate
  u_slow_dispatch u_release u_counters}
set sparse_units {u_syndrome u_locator}
# shares of a square's named cells
set dense_share 0.30
set sparse_share 0.50
# fewer cells than this: a RAM or the edge
set min_square_cells 150

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  return [lindex [split $name .] 0]
}

# Cluster points, each {x y region column row}, from the cells of each
# square by unit; label starts each square's log line, and move_point, when
# given, takes a point and returns the one to use.
proc spare_clusters {label {move_point {}}} {
  global spare_pitch dense_units sparse_units dense_share sparse_share min_square_cells tap_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [dbu_to_um [$core xMin]]
  set core_y0 [dbu_to_um [$core yMin]]
  set core_w [expr {[dbu_to_um [$core xMax]] - $core_x0}]
  set core_h [expr {[dbu_to_um [$core yMax]] - $core_y0}]
  set columns [expr {int(floor($core_w / $spare_pitch))}]
  set rows [expr {int(floor($core_h / $spare_pitch))}]
  set square_w [expr {$core_w / $columns}]
  set square_h [expr {$core_h / $rows}]
  puts [format "%s grid: %d by %d squares of %.2f x %.2f um" $label $columns $rows $square_w $square_h]

  foreach inst [$block getInsts] {
    if {[regexp {^spare_} [$inst getName]]} {
      error "the design already holds spare cells"
    }
  }

  # cells of each square, by unit
  set squares [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $tap_cell} {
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

  # clusters by region
  set clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      foreach what {cells named dense sparse} entry [list $key $key,named $key,dense $key,sparse] {
        set $what [expr {[dict exists $squares $entry] ? [dict get $squares $entry] : 0}]
      }
      set x [expr {$core_x0 + ($column + 0.5) * $square_w}]
      set y [expr {$core_y0 + ($row + 0.5) * $square_h}]
      if {$cells < $min_square_cells || !$named} {
        set region none
        set points {}
      } elseif {double($dense) / $named >= $dense_share} {
        set region dense
        set points [list [expr {$x - $square_w / 4}] [expr {$y - $square_h / 4}] \
          [expr {$x + $square_w / 4}] [expr {$y + $square_h / 4}]]
      } elseif {double($sparse) / $named >= $sparse_share} {
        set region sparse
        set points [expr {($row + $column) % 2 ? {} : [list $x $y]}]
      } else {
        set region normal
        set points [list $x $y]
      }
      puts [format "%s square %d,%d: %d cells, %.0f%% dense units, %.0f%% syndrome and locator: %s, %d clusters" \
        $label $column $row $cells [expr {$named ? 100.0 * $dense / $named : 0}] \
        [expr {$named ? 100.0 * $sparse / $named : 0}] $region [expr {[llength $points] / 2}]]
      foreach {px py} $points {
        if {$move_point ne ""} {
          lassign [{*}$move_point $px $py] px py
        }
        lappend clusters [list $px $py $region $column $row]
      }
    }
  }
  puts "$label clusters: [llength $clusters]"
  return $clusters
}

# a cluster's cells and its two tie nets, named spare_cNN_KIND and
# spare_cNN_tie_hi and _lo, unplaced
proc create_cluster {prefix} {
  global spare_mix tie_masters tie_pins
  set block [ord::get_db_block]
  set db [ord::get_db]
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
  return [list $members [dict values $ties]]
}

# each cluster's square, region, point, cells, area and the furthest that a
# spare landed from its point; returns the count and area of all spares
proc write_cluster_report {path cluster_of spares} {
  set file [open $path w]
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
  return [list $spare_count $spare_area]
}
