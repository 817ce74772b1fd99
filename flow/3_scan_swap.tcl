source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

load_stage 2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# The flow's own scan replacement crashes on this kit, so each flop is
# rebuilt as its scan twin under the same name and nets. SI is parked on the
# flop's own QN until the chains are stitched, so no data pin stays untimed.
set swapped {}
set kept_out {}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_name $inst]
  if {$scan_name eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      if {[scan_excluded [$inst getName]]} {
        lappend kept_out "[$inst getName] [$master getName]"
      } else {
        lappend other "[$inst getName] [$master getName]"
      }
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  dict incr swapped "[$master getName] -> $scan_name"
}
global_connect

puts "scan swap:"
dict for {pair count} $swapped {
  puts [format "  %5d %s" $count $pair]
}
puts [format "  %5d flops kept out of the chains (synchronizers, clock mux control)" [llength $kept_out]]
puts [format "  %5d other flops left as they are (asynchronous reset or no scan twin)" [llength $other]]
set report [open $flow_dir/reports/3_scan_swap.rpt w]
puts $report "kept out of the chains"
puts $report [join $kept_out \n]
puts $report "\nleft as they are"
puts $report [join $other \n]
close $report

save_stage 3_scan_swap
