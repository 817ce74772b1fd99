source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(CHECK_THREADS)

# When presetn asserts with pclk running, u_apb_reset's second stage falls
# and feeds two races into clk_core: its own link to u_apb_reset_in_core,
# and the pclk half's reset of the request toggle on the next pclk edge,
# which reaches u_request_sync. The core half must see the reset first, or
# it takes the toggle's fall as a request. Both start at the same edge of
# the second stage's output, so each leg is measured from there. The
# toggle's output is taken to change at the earliest at its D pin's arrival
# less its hold time, with no clock-to-output delay, and the sum of its legs
# is set against the link.
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_all_timing
read_spef $::env(CHECK_SPEF)

proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "FAIL bridge reset order: [llength $pin] pins match $name"
  }
  return $pin
}

# arrival at each point of the first path, by pin name
proc path_arrivals {paths} {
  if {![llength $paths]} {
    return {}
  }
  set arrivals {}
  foreach point [get_property [lindex $paths 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

proc leg {from to side scene} {
  set arrivals [path_arrivals [find_timing_paths -through [pin_named $from] -to [pin_named $to] \
    -path_delay $side -scenes $scene]]
  if {![dict exists $arrivals $from] || ![dict exists $arrivals $to]} {
    error "FAIL bridge reset order: no $side path from $from to $to in $scene"
  }
  return [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
}

proc hold_time {pin scene} {
  tee -quiet -variable report "report_checks -to [get_full_name [pin_named $pin]] -path_delay min -scenes $scene"
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $report -> hold]} {
    error "FAIL bridge reset order: no library hold time at $pin in $scene"
  }
  return $hold
}

set reset_output {u_apb_reset.stage2$_DFF_PN0_/QN}
set reset_link {u_apb_reset_in_core.stage1$_DFF_PN0_/D}
set toggle {u_apb_bridge.request_toggle$_DFFE_PP_}
# The synchronizer's first stage is named after its register type: with a
# reset up to ECO 2's synthesis, without one in the netlists synthesized
# from ECO 2's RTL.
set request_sync [get_full_name [pin_named {u_apb_bridge.u_request_sync.stage1$_DFF_P*/D}]]

# Shift times every leg on one clock with no crossing exception, and the
# cells and wires are those of functional use, so its scenes give the legs
# at each corner.
set failures 0
puts [format "%-6s %10s %12s %10s %12s %10s %8s" corner "link max" "to toggle D" "hold" "toggle out" "toggle" margin]
foreach corner {slow fast} {
  set scene shift_$corner
  set link [leg $reset_output $reset_link max $scene]
  set to_toggle [leg $reset_output $toggle/D min $scene]
  set toggle_hold [hold_time $toggle/D $scene]
  set toggle_to_sync [leg $toggle/QN $request_sync min $scene]
  set toggle_change [expr {$to_toggle - $toggle_hold + $toggle_to_sync}]
  set margin [expr {$toggle_change - $link}]
  puts [format "%-6s %10.1f %12.1f %10.1f %12.1f %10.1f %8.1f" $corner $link $to_toggle $toggle_hold \
    $toggle_to_sync $toggle_change $margin]
  if {$margin <= 0} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL bridge reset order: the toggle's reset can reach u_request_sync before the APB reset reaches u_apb_reset_in_core"
  exit 1
}
puts "PASS bridge reset order"
