source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
set start $::env(SPARE_START)
file mkdir $backend_dir/reports

source [file join [file dirname [info script]] spare_cells.tcl]

read_db $start.odb
set ::clock_tree_built 1
read_all_timing
set_routing_layers -signal [join $signal_layers -] -clock M5-M6

set block [ord::get_db_block]
set clusters [spare_clusters 15_spare]

remove_fillers
global_route -start_incremental

# spares, legalized with every other cell locked
set cluster_of {}
set spares {}
set is_spare [dict create]
set index 0
foreach cluster $clusters {
  lassign $cluster px py region column row
  set prefix [format "spare_c%02d" $index]
  lassign [create_cluster $prefix] members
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
lassign [write_cluster_report $backend_dir/reports/15_spare.clusters.tsv $cluster_of $spares] spare_count spare_area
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
