# Functional ECO on the routed top: the patched synthesis's cones copied in, placed and routed

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/report.tcl
source flow/scripts/eco_procs.tcl
source eco/config.tcl
source $::env(FLOW_ECO_CONES)
set frozen $::env(FLOW_CHECKPOINT)
set frozen_spef [file rootname $frozen].spef

load_design $frozen
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing as frozen
foreach corner $corners {
  read_spef -corner $corner $frozen_spef
}
set frozen_figures [corner_figures]
puts "frozen: $frozen_figures"
set watch_file $build/6_patch_watch.rpt
file delete $watch_file
set channel [open $watch_file w]
puts $channel "frozen: $frozen_figures"
close $channel
eco_report_watched $watch_file

# Fill leaves the rows, and global routing starts to track every net that the edits touch.
remove_fillers
global_route -start_incremental
set placed [eco_placement]

# the cones' leaves
# A leaf is a net of the frozen design: a register's or macro's output, or the net that an
# input port's buffer drives.
set nets {}
foreach leaf $eco_leaves {
  lassign $leaf bit kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: port $name is not in the frozen design"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [cell_kind [[[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: leaf $name is not in the frozen design"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net_$bit]
      $iterm connect $net
    }
  }
  dict set nets $bit $net
}

proc eco_net {bit} {
  if {![dict exists $::nets $bit]} {
    if {![string match n* $bit]} {
      error "eco: constant $bit on a copied pin"
    }
    dict set ::nets $bit [odb::dbNet_create $::block eco_net_[string range $bit 1 end]]
  }
  return [dict get $::nets $bit]
}

# new registers and clock gates
# Registers keep the patched synthesis's names. They become scan flops and join the chain of
# the nearest scan flop, and their clock comes from the tree net of the nearest register that
# shares their clock in the patched design.
set new_cells {}
set gate_index -1
foreach entry $eco_sequential {
  lassign $entry name master pins siblings
  if {[string match ICG* $master]} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_clock_gate_[incr gate_index]]
  } else {
    set scan_master [dict get $scan_flops [regsub {_ASAP7_75t_\w+$} $master {}]][regsub {^[^_]+} $master {}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  }
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  dict set new_cells [$inst getName] [list $inst $pins $siblings]
}

# combinational cells
set index 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_$index]
  if {$inst eq "NULL"} {
    error "eco: cannot create a $master"
  }
  incr index
  dict set new_cells [$inst getName] [list $inst $pins {}]
}

# connections of the new cells, clock and scan pins aside
dict for {name entry} $new_cells {
  lassign $entry inst pins
  foreach {pin bit} $pins {
    if {$pin in {CLK SE SI}} {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $bit]
  }
}

# changed endpoints
# The old net of each endpoint loses that pin, and keeps its driver.
set orphaned {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin bit how
  if {$how ne "changed"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the frozen design"
  }
  set iterm [$inst findITerm $pin]
  lappend orphaned [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $bit]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points {}

# leaf buffers
# A frozen register or SRAM output that feeds the copied cones drives one new buffer beside its
# pin, which then drives the cones. Without it the new loads and their long wires slowed frozen
# paths on the same nets by up to 62 ps at SS (first complete run of this stage).
set leaf_index 0
foreach leaf $eco_leaves {
  set net [dict get $nets [lindex $leaf 0]]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {![llength $loads] || $driver eq ""} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_leaf_buffer] eco_leaf_buffer_$leaf_index]
  set buffered [odb::dbNet_create $block eco_leaf_net_$leaf_index]
  incr leaf_index
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [iterm_point $driver] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set new_cells [$buffer getName] [list $buffer {} {}]
  dict set points [$buffer getName] [list $x $y]
}
puts "eco: $leaf_index leaf buffers"

# first places
# Each new cell starts at the mean of the frozen pins that it connects, and cells that reach only
# new cells take the mean of their neighbours, in a few rounds. Leaf buffers stand at their leaf.
set new_names [lsearch -all -inline -not [dict keys $new_cells] eco_leaf_buffer_*]
for {set round 0} {$round < 8} {incr round} {
  foreach name $new_names {
    set inst [lindex [dict get $new_cells $name] 0]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_cells [$other_inst getName]]} {
          if {[dict exists $points [$other_inst getName]]} {
            lassign [dict get $points [$other_inst getName]] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [iterm_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

dict for {name entry} $new_cells {
  if {![dict exists $points $name]} {
    error "eco: no place found for $name"
  }
  lassign [dict get $points $name] x y
  set inst [lindex $entry 0]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc nearest {insts x y} {
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# scan chains of the frozen design
set channel [open [file dirname $frozen]/scan_chains.txt]
set chain_text [read $channel]
close $channel
set chain_clock ""
set chain_flops {}
foreach line [split [string trimright $chain_text \n] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain chain_clock length]} {
    continue
  }
  if {$chain_clock eq $eco_scan_clock} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "eco: chain flop [string trim $line] is not in the frozen design"
    }
    lappend chain_flops $inst
  }
}

# clocks
# A new register behind a new clock gate takes that gate's output; every other new register or
# gate takes the tree net of its nearest sibling.
set chain_links {}
dict for {name entry} $new_cells {
  lassign $entry inst pins siblings
  if {![dict exists $pins CLK]} {
    continue
  }
  lassign [dict get $points $name] x y
  set clock_bit [dict get $pins CLK]
  if {[llength $siblings] == 0} {
    set net [eco_net $clock_bit]
  } else {
    set candidates {}
    foreach sibling $siblings {
      set sibling_inst [$block findInst $sibling]
      if {$sibling_inst ne "NULL"} {
        lappend candidates $sibling_inst
      }
    }
    if {![llength $candidates]} {
      error "eco: no clock sibling of $name is in the frozen design"
    }
    set sibling [nearest $candidates $x $y]
    set net [[$sibling findITerm CLK] getNet]
    puts "eco: $name clocked from [$net getName] beside [$sibling getName]"
  }
  [$inst findITerm CLK] connect $net

  # scan enable of a clock gate, and scan enable and chain of a register
  set neighbour [nearest $chain_flops $x $y]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  if {[$inst findITerm SI] ne "NULL"} {
    set si [$neighbour findITerm SI]
    set chain_net [$si getNet]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    lappend chain_links [list [$inst getName] [$neighbour getName]]
    puts "eco: $name joins the scan chain ahead of [$neighbour getName]"
  }
}

# scan chains: each new register stands ahead of its neighbour
set lines {}
set lengths {}
set current ""
foreach line [split [string trimright $chain_text \n] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    set current $chain
    dict set lengths $chain [list $clock $length]
    lappend lines [list head $chain]
    continue
  }
  set flop [string trim $line]
  foreach link $chain_links {
    lassign $link new_name neighbour_name
    if {$flop eq $neighbour_name} {
      lappend lines [list flop $new_name]
      dict set lengths $current [list $clock [expr {[lindex [dict get $lengths $current] 1] + 1}]]
    }
  }
  lappend lines [list flop [string trim $line]]
}
set channel [open $build/scan_chains.txt w]
foreach line $lines {
  lassign $line kind value
  if {$kind eq "head"} {
    puts $channel "chain $value [join [dict get $lengths $value]]"
  } else {
    puts $channel "  $value"
  }
}
close $channel

# legal places
# The new cells are placed in free sites with every frozen cell locked, and no frozen cell may move.
eco_legalize $placed
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && ![eco_unchanged $placed $inst]} {
    incr moved
    puts "eco: frozen cell [$inst getName] moved"
  }
}
if {$moved} {
  error "eco: $moved frozen cells moved"
}
set farthest 0
dict for {name entry} $new_cells {
  lassign [dict get $points $name] x y
  lassign [[lindex $entry 0] getLocation] ix iy
  set farthest [expr {max($farthest, abs($ix - $x) + abs($iy - $y))}]
}
puts "eco: [dict size $new_cells] cells placed, farthest [format %.1f [expr {$farthest / double($dbu)}]] um from its first place"

# route
set changed_nets [eco_changed_nets $placed $orphaned]
set drc [eco_reroute $changed_nets $build/6_patch_drc.rpt eco]
eco_fill
write_db $build/6_patch.odb
set channel [open $build/6_patch_cells.txt w]
puts $channel [join [dict keys $new_cells] \n]
close $channel

# timing on the patched extraction
eco_extract $build/6_patch_extract.odb $build/6_patch.spef
set routed_figures [corner_figures]
puts "routed: $routed_figures"
set channel [open $watch_file a]
puts $channel "\npatched: $routed_figures"
close $channel
eco_report_watched $watch_file
report_stage 6_patch [dict create drc $drc changed_nets [llength $changed_nets] new_cells [dict size $new_cells]]
