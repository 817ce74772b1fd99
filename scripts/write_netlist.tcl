if {[catch {
  set database $::env(CHECK_DB)
  set netlist $::env(CHECK_NETLIST)
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database

  # taps, fill and decaps carry no logic
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
} message]} {
  puts "FAIL netlist: $message"
  exit 1
}
exit 0
