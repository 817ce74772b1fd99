proc clock_network_cells {block {ports {clk_hbm clk_soc pclk scan_clk}}} {
  set tree [dict create]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|fakeregfile)} [[$inst getMaster] getName]] \
        || [dict exists $tree [$inst getName]]} {
        continue
      }
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}
