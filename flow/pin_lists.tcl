# signal ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# bus bits in index order, buses in the order given
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach name [ports_matching [list $pattern]] {
      set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0}]
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
