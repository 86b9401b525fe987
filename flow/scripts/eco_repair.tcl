# Timing repair of the functional ECO on its own extraction, then routing of what repair changed

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/report.tcl
source flow/scripts/eco_procs.tcl
source eco/config.tcl
source $::env(FLOW_ECO_CONES)

load_design $build/6_patch.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Fill leaves the rows, and global routing starts to track every net that the edits touch.
remove_fillers
global_route -start_incremental
set placed [eco_placement]

# what the ECO added
set channel [open $build/6_patch_cells.txt]
set added {}
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel

# scan chain balance
# The patch stage stitches each new register ahead of its nearest flop of the scan clock, which
# put both into one chain. The chains on a clock may differ by one flop at most, so a new register
# in a chain more than one flop longer than the shortest moves ahead of the nearest flop of a
# shortest chain.
set chains {}
set chain_order {}
set chain_of {}
set current ""
set channel [open $build/scan_chains.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    set current $chain
    lappend chain_order $chain
    dict set chains $chain [dict create clock $clock length $length flops {}]
    continue
  }
  set flop [string trim $line]
  dict with chains $current {
    lappend flops $flop
  }
  dict set chain_of $flop $current
}
close $channel

proc chain_lengths {chains clock} {
  set lengths {}
  dict for {chain entry} $chains {
    if {[dict get $entry clock] eq $clock} {
      dict set lengths $chain [dict get $entry length]
    }
  }
  return $lengths
}

set restitched {}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $chain_of $name]} {
    continue
  }
  set from [dict get $chain_of $name]
  set lengths [chain_lengths $chains $eco_scan_clock]
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  if {[dict get $lengths $from] <= $shortest + 1} {
    continue
  }

  # out of its chain: the next flop takes the register's scan input net again
  set si [$inst findITerm SI]
  set qn [$inst findITerm QN]
  set chain_net [$si getNet]
  set next ""
  foreach iterm [[$qn getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "repair: no scan successor of $name"
  }
  $next disconnect
  $next connect $chain_net
  $si disconnect

  # into a shortest chain, ahead of its nearest flop
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  dict for {chain length} $lengths {
    if {$length != $shortest} {
      continue
    }
    foreach flop [dict get $chains $chain flops] {
      set candidate [$block findInst $flop]
      if {[dict exists $added $flop]} {
        continue
      }
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
        set best_chain $chain
      }
    }
  }
  set target [$best findITerm SI]
  set target_net [$target getNet]
  $target disconnect
  $target connect [$qn getNet]
  $si connect $target_net
  lappend restitched $chain_net $target_net [$qn getNet]

  # chain list
  dict with chains $from {
    set flops [lsearch -all -inline -not -exact $flops $name]
    incr length -1
  }
  dict with chains $best_chain {
    set index [lsearch -exact $flops [$best getName]]
    set flops [linsert $flops $index $name]
    incr length
  }
  dict set chain_of $name $best_chain
  puts "repair: $name moves from chain $from to chain $best_chain, ahead of [$best getName]"
}
set channel [open $build/6_repair_chains.txt w]
foreach chain $chain_order {
  puts $channel "chain $chain [dict get $chains $chain clock] [dict get $chains $chain length]"
  foreach flop [dict get $chains $chain flops] {
    puts $channel "  $flop"
  }
}
close $channel

# clock of the new registers
# The patch stage clocks each new register from the tree net of its nearest sibling. A net that
# also clocks a tile gate's enable register is moved off: the extra wire delayed those registers,
# whose path to the gates' enables is the top's tightest (-41.9 ps at SS in the first repair run).
# Such a register takes the net of its nearest other sibling instead.
set eco_clock_avoid {g_tile_gate*enable_q*}
foreach entry $eco_sequential {
  lassign $entry name master pins siblings
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![llength $siblings]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set shares 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[string match $eco_clock_avoid [[$iterm getInst] getName]]} {
      set shares 1
    }
  }
  if {!$shares} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach sibling $siblings {
    set candidate [$block findInst $sibling]
    if {$candidate eq "NULL"} {
      continue
    }
    set net [[$candidate findITerm CLK] getNet]
    set avoided 0
    foreach iterm [$net getITerms] {
      if {[string match $eco_clock_avoid [[$iterm getInst] getName]]} {
        set avoided 1
        break
      }
    }
    if {$avoided} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "repair: no clock sibling of $name away from the tile gates' enable registers"
  }
  set old_net [$clock_pin getNet]
  set new_net [[$best findITerm CLK] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  lappend restitched $old_net $new_net
  puts "repair: $name clocked from [$new_net getName] beside [$best getName]"
}

# scan links of the new registers
# The frozen net that reaches a new register's scan input has a frozen driver, so hold repair
# cannot buffer it. Each new register takes its scan input through a buffer of its own.
set link_index 0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set chain_net [$si getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] eco_scan_buffer_$link_index]
  set link [odb::dbNet_create $block eco_scan_net_$link_index]
  incr link_index
  $si disconnect
  $si connect $link
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $link
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set added [$buffer getName] 1
  lappend restitched $chain_net $link
}

# parasitics as patched
# Every net is estimated from placement and the patch's extraction is read over that, so that
# only the nets changed here (those of the moved scan links first) are timed on their estimate.
estimate_parasitics -placement
eco_spef_without $build/6_patch.spef [lmap net $restitched {$net getName}] $build/6_repair_patched.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_repair_patched.spef
}
set before [corner_figures]
puts "patched: $before"
set watch_file $build/6_repair_watch.rpt
set channel [open $watch_file w]
puts $channel "patched: $before"
close $channel
eco_report_watched $watch_file

# Repair may size and buffer only what the ECO added. Nets that an added cell drives are free,
# and so are the frozen cells that load them (changed registers, SRAM enables, scan neighbours),
# since the resizer refuses to buffer a net ahead of an untouchable load. Flops and clock gates
# are kept from being resized instead.
set free_insts {}
set free_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
      dict set free_nets [$net getName] 1
      foreach load [$net getITerms] {
        dict set free_insts [[$load getInst] getName] 1
      }
      break
    }
  }
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![dict exists $free_insts [$inst getName]]} {
    lappend frozen_insts $inst
    $inst setDoNotTouch 1
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
    lappend frozen_nets $net
    $net setDoNotTouch 1
  }
}
set_dont_use [get_lib_cells {*/SDF* */DFF* */ICG*}]

# repair
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $place_repair_passes
repair_timing -hold -hold_margin $eco_function_hold_margin -setup_margin $eco_setup_margin
set repaired [corner_figures]
puts "repaired: $repaired"
eco_legalize $placed
foreach inst $frozen_insts {
  if {![eco_unchanged $placed $inst]} {
    error "repair: frozen cell [$inst getName] changed"
  }
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# route
set changed_nets [eco_changed_nets $placed $restitched]
set drc [eco_reroute $changed_nets $build/6_repair_drc.rpt repair]
eco_fill
write_db $build/6_repair.odb

# timing on the repaired extraction
eco_extract $build/6_repair_extract.odb $build/6_repair.spef
set routed [corner_figures]
puts "routed: $routed"
set channel [open $watch_file a]
puts $channel "\nrepaired and routed: $routed"
close $channel
eco_report_watched $watch_file
report_stage 6_repair [dict create drc $drc changed_nets [llength $changed_nets]]
