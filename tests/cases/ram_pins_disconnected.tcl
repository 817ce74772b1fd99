# A bad input for the RAM path slack check: a routed layout with every
# signal pin of its macros taken off its net, and parasitics extracted from
# that copy, so that the SPEF matches it and only the RAM paths are gone.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(CHECK_DB)
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr opened
    }
  }
}
if {!$opened} {
  error "no macro pin on a net in $::env(CHECK_DB)"
}
puts "$opened macro pins taken off their nets"

set out_dir $::env(RAM_OPEN_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/bongora_rsd.spef
write_db $out_dir/bongora_rsd.odb
