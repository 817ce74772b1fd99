source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

load_stage 4_global_place

set block [ord::get_db_block]

# clock gate or source that clocks a flop, back through repeaters
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  if {$driver eq ""} {
    return [$net getName]
  }
  return [$driver getName]
}

# scan flops by location and clock group
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    error "[$inst getName] is a scan flop but must stay out of the chains"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![driven_from $enable scan_en]} {
    error "SE of [$inst getName] is not on scan_en"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_group $inst]]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chain_count} {
  error "$flop_count scan flops for $scan_chain_count chains"
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# repeaters and tie cells left with no load go, back along their inputs
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# Chains take equal shares of the flops in vertical strips from west to
# east, or in horizontal strips from south to north where the settings say
# so. Within its strip a chain takes one clock group after another, up and
# down in turn, because in shift mode a link between two root gates carries
# the whole skew between them. Stitched by location alone, such links took
# about 110 hold buffers at the clock tree stage.
if {[info exists scan_strip_axis] && $scan_strip_axis eq "y"} {
  set across 2
  set along 1
} else {
  set across 1
  set along 2
}
set flops [lsort -integer -index $across $flops]
set chains {}
set group_links 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members {}
  foreach flop [lrange $flops $first $last] {
    dict lappend members [lindex $flop 3] $flop
  }
  set groups {}
  dict for {group list} $members {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $list {lindex $flop $along}]] / double([llength $list])}]
    lappend groups [list $group $mean]
  }
  set order {}
  set upward 1
  foreach entry [lsort -real -index 1 $groups] {
    set list [dict get $members [lindex $entry 0]]
    if {$upward} {
      lappend order {*}[lsort -integer -index $along $list]
    } else {
      lappend order {*}[lsort -integer -decreasing -index $along $list]
    }
    set upward [expr {!$upward}]
  }
  incr group_links [expr {[llength $groups] - 1}]
  lappend chains $order
}
puts "links between clock groups: $group_links"

# stitch
set order_file [open $flow_dir/scan_chains.tsv w]
puts $order_file "# Names are as in the netlist, without escapes. Each SDFH stage shifts out QN and so inverts."
puts $order_file "chain\tposition\tinstance"
puts "scan chains: chain, flops, wire between flops (um)"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set position 0
  set wire 0
  set last_xy {}
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    set parked [$scan_input getNet]
    $scan_input connect $previous
    if {$parked ne "NULL"} {
      remove_unloaded $parked
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net scan_chain_${chain}_$position]
      $output connect $previous
    }
    if {[llength $last_xy]} {
      set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
    puts $order_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # no chain may end on a synchronizer's first stage
  if {[scan_excluded [$inst getName]]} {
    error "chain $chain ends on [$inst getName]"
  }

  # The chain's last QN takes over scan_out, through the port's buffer where
  # synthesis left one on the tied-off output.
  set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  set buffer ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer ne ""} {
    set buffer_input [$buffer findITerm A]
    set tied [$buffer_input getNet]
    $buffer_input connect $previous
    remove_unloaded $tied
  } else {
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_unloaded $old
    }
  }
  lappend lengths $position
  puts [format "  %2d %5d %8.1f" $chain $position [dbu_to_um $wire]]
}
close $order_file
puts "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $flop_count flops"

save_stage 5_scan_stitch
