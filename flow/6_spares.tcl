source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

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

set clusters [spare_clusters spares clear_of_blockages]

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
  lassign [create_cluster $prefix] members ties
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
  foreach net $ties {
    $net setDoNotTouch 1
  }
  lappend cluster_of $prefix [list $px $py $region $column $row]
  incr index
}
global_connect

# cluster report
lassign [write_cluster_report $flow_dir/reports/6_spares.clusters.tsv $cluster_of $spares] spare_count spare_area
puts [format "spares: %d cells in %d clusters, %.2f um2" $spare_count [llength $clusters] $spare_area]
