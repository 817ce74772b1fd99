source [file join [file dirname [info script]] clock_cells.tcl]

if {[catch {
  foreach name {CELL_DB CELL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {![file exists $::env(CELL_DB)]} {
    error "missing database $::env(CELL_DB)"
  }
  read_db $::env(CELL_DB)
  set block [ord::get_db_block]
  set tree [clock_network_cells $block]

  set stream [open $::env(CELL_OUT) w]
  puts $stream "# written by scripts/cell_masters.tcl from $::env(CELL_DB)"
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    puts $stream [format "%s\t%s\t%d" [$inst getName] $master [dict exists $tree [$inst getName]]]
    incr count
  }
  close $stream
  puts "cell masters: $count cells, [dict size $tree] on clock nets, written to $::env(CELL_OUT)"
} message]} {
  puts "FAIL cell masters: $message"
  exit 1
}
exit 0
