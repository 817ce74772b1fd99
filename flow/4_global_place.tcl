source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

load_stage 3_scan_swap
read_timing
if {[check_unconstrained]} {
  error "unconstrained endpoints"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# tie cells, one a load
repair_tie_fanout

global_placement -timing_driven -density $place_density

report_stage_timing 4_global_place
report_design_area

save_stage 4_global_place
