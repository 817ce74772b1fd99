source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set backend_dir $::env(BACKEND_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

# one corner a session, so that each view has its own corner's delays
read_db $backend_dir/11_eco.odb
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_spef $backend_dir/11_eco.spef

set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name bongora_rsd_$corner $handoff_dir/bongora_rsd_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef $handoff_dir/bongora_rsd.lef
  write_verilog $handoff_dir/bongora_rsd.v
}
