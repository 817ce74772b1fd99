# A bad input for the portrait floorplan check: the placed derivative with
# an M5 supply strap drawn along each ram's pin edge, where a grid at the
# wrong offset would put one.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $flow_dir/6_detail_place.odb
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set width [um_to_dbu 0.12]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set straps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  odb::dbSBox_create $swire $m5 $x [$box yMin] [expr {$x + $width}] [$box yMax] STRIPE
  incr straps
}
puts "$straps M5 straps along the ram pin edges"
write_db $::env(BAD_GRID_OUT)
