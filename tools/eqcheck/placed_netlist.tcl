# laypnr -exit tools/eqcheck/placed_netlist.tcl, with PLACED_DB and PLACED_NETLIST set
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# The chains end on scan_out, which the RTL ties low, so this copy of the
# netlist loses those ports, as the reference does.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "expected 16 scan_out ports, found $removed"
}

# taps, fill and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
