# Top clock distribution, built ahead of the tree builder
#
# clk enters at the south middle of the spine. A trunk of clock buffers runs from the pin up
# the spine to the row channel, and from there four branches of equal depth reach 32 taps:
# a binary tree along each of the south strip, the row channel and the north strip (eight
# taps each, at the middles of eighths of the core's width) and one up and down the spine
# (eight taps, at the middles of eighths of its height). Every branch passes the same
# number of buffers, none drives more than trunk_segment of wire, and the trunk's nets are
# clock nets that drive buffers only, so global routing keeps them on M4 and above.
#
# Each tap drives the tile gates nearest to it directly and the top's registers near it
# through a pad of clock buffers. The tree builder then builds a small tree below each
# pad (tap_*_regs) and below each copy of a gated group's gate, and cts_post sets each
# pad so that the registers are clocked when the tiles' registers are: a tile gate's clock
# plus the gate and the tile's own insertion.
#
# The SRAMs' clock pins are taken off the net here and hang on the register tree once it
# is built, since the tree builder would put them on a macro tree of their own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_buffer]
set gate_count 0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock buffer at (x, y) um driven by input; returns its output net.
proc clock_buffer_at {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_o]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# Buffers from (x0, y0) to (x1, y1), one at the end of each piece of at most trunk_segment um
# and at least count of them; returns the net at (x1, y1).
proc trunk_run {name x0 y0 x1 y1 input count} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max($count, int(ceil($length / $::trunk_segment)))}]
  set net $input
  for {set i 1} {$i <= $pieces} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($pieces)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($pieces)}]
    set net [clock_buffer_at ${name}_$i $x $y $net]
  }
  return $net
}

# Binary tree from (x, y) over a line of the given span along axis x or y, levels deep;
# returns its taps as {net x y}.
proc line_tree {name x y span axis levels input} {
  if {$levels == 0} {
    return [list [list $input $x $y]]
  }
  set taps {}
  foreach side {0 1} {
    set offset [expr {($side ? 1 : -1) * $span / 4.0}]
    set cx [expr {$axis eq "x" ? $x + $offset : $x}]
    set cy [expr {$axis eq "y" ? $y + $offset : $y}]
    set net [trunk_run ${name}$side $x $y $cx $cy $input 1]
    lappend taps {*}[line_tree ${name}$side $cx $cy [expr {$span / 2.0}] $axis [expr {$levels - 1}] $net]
  }
  return $taps
}

# die regions by query: tile rows, the spine between the tile columns, the strips
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_tile"} {
    lappend tiles $inst
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set tile_ys [lsort -unique -real [lmap inst $tiles {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
set tile_height [expr {[[[lindex $tiles 0] getBBox] getDY] / double($dbu)}]
set south_tile_y0 [lindex $tile_ys 0]
set north_tile_y0 [lindex $tile_ys end]
set die_mid [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set west_edge 0
set east_edge $core_x1
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $die_mid} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set south_y [expr {($core_y0 + $south_tile_y0) / 2.0}]
set channel_y [expr {($south_tile_y0 + $tile_height + $north_tile_y0) / 2.0}]
set north_y [expr {($north_tile_y0 + $tile_height + $core_y1) / 2.0}]
puts [format "clock trunk: spine at x %.2f, south strip at y %.2f, row channel at %.2f, north strip at %.2f" \
  $spine_x $south_y $channel_y $north_y]

# sinks on the port's net
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set tile_gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend sram_clock_pins $iterm
    continue
  }
  if {[string match ICG* $master]} {
    set tile_gate 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "eq_tile"} {
        set tile_gate 1
      }
    }
    if {$tile_gate} {
      lappend tile_gates $inst
      continue
    }
  }
  lappend sinks $iterm
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# trunk
set trunk_nets {}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [clock_buffer_at clock_trunk_root $port_x $south_y $clock_net]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_root]} {
    $iterm disconnect
  }
}
set center [trunk_run clock_trunk_up $spine_x $south_y $spine_x $channel_y $root 2]

# branches: two buffers from the centre to each tree's root, then three levels
set levels 3
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set taps {}
foreach {branch y} [list south $south_y channel $channel_y north $north_y] {
  set net [trunk_run clock_$branch $spine_x $channel_y $spine_x $y $center 2]
  lappend taps {*}[line_tree clock_${branch}_ [expr {$core_x0 + $width / 2.0}] $y $width x $levels $net]
}
# The spine's tree spans less wire than the strips', so its branch gets the extra buffer that
# the strips spend on their 124 um first level.
set net [trunk_run clock_spine $spine_x $channel_y $spine_x $channel_y $center 3]
lappend taps {*}[line_tree clock_spine_ $spine_x [expr {$core_y0 + $height / 2.0}] $height y $levels $net]

# sinks to their nearest tap
proc nearest_tap {x y} {
  set best -1
  set index 0
  foreach tap $::taps {
    lassign $tap net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Tile gates hang on their tap's net itself, ahead of the pad.
foreach gate $tile_gates {
  set iterm [$gate findITerm CLK]
  set tile_pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "eq_tile"} {
      set tile_pin $load
    }
  }
  lassign [iterm_xy $tile_pin] x y
  set tap [nearest_tap $x $y]
  $iterm disconnect
  $iterm connect [lindex $taps $tap 0]
  dict lappend tap_gates $tap $gate
}

# registers and gates of gated groups by tap
set tap_sinks {}
foreach iterm $sinks {
  lassign [iterm_xy $iterm] x y
  dict lappend tap_sinks [nearest_tap $x $y] $iterm
}

# pads: each tap with registers gets pad_buffers clock buffers at the tap, whose output net
# tap_N_regs is the tree builder's root there
set tap_reg_nets {}
proc reg_net {tap} {
  if {![dict exists $::tap_reg_nets $tap]} {
    lassign [lindex $::taps $tap] net x y
    for {set i 0} {$i < $::pad_buffers} {incr i} {
      set net [clock_buffer_at tap_${tap}_pad_$i $x $y $net]
    }
    $net rename tap_${tap}_regs
    dict set ::tap_reg_nets $tap $net
  }
  return [dict get $::tap_reg_nets $tap]
}

# A gate whose registers lie around several taps is copied once for each of them, each copy
# beside its registers and clocked from their tap.
proc gate_copy {gate tap loads} {
  set block [ord::get_db_block]
  incr ::gate_count
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$tap]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_tap$tap]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set xs {}
  set ys {}
  foreach load $loads {
    $load disconnect
    $load connect $net
    lassign [iterm_xy $load] x y
    lappend xs $x
    lappend ys $y
  }
  $copy setLocation [um [mean $xs]] [um [mean $ys]]
  $copy setPlacementStatus PLACED
  return $copy
}

dict for {tap iterms} $tap_sinks {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[cell_kind [[$inst getMaster] getName]] ne "clock_gate"} {
      $iterm connect [reg_net $tap]
      continue
    }
    # a gated group: its registers by tap
    set by_tap {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [iterm_xy $load] x y
      dict lappend by_tap [nearest_tap $x $y] $load
    }
    set own [expr {[dict exists $by_tap $tap] ? $tap : [lindex [dict keys $by_tap] 0]}]
    dict for {load_tap loads} $by_tap {
      if {$load_tap == $own} continue
      set copy [gate_copy $inst $load_tap $loads]
      [$copy findITerm CLK] connect [reg_net $load_tap]
    }
    [$inst findITerm CLK] connect [reg_net $own]
  }
}
puts "clock trunk: [llength $trunk_nets] trunk buffers, [llength $taps] taps, [llength $tile_gates] tile gates,\
 [dict size $tap_reg_nets] register pads of $pad_buffers buffers, $gate_count gate copies"

# The tile gates drive the tiles' clock pins directly, so they are taken up from x1.
set tile_gate_master [[ord::get_db] findMaster $tile_gate_cell]
foreach gate $tile_gates {
  $gate swapMaster $tile_gate_master
}

# The tree builder works below the pads and every gate but the tile gates, and on cfg_clk.
set cts_nets [lmap net [dict values $tap_reg_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] eq "clock_gate" && $inst ni $tile_gates} {
    lappend cts_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend cts_nets [[[$block findBTerm cfg_clk] getNet] getName]
set cts_args [list -clk_nets [lsort -unique $cts_nets]]
detailed_placement
