# Scan flops, clock gate test enables and chains, edited in the database

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_pin_net {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan chain head $name is missing"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ _} $name]]
    $iterm connect $net
  }
  return $net
}

# Tie cells and buffers left without a load after rewiring are removed. The RTL ties the scan
# outputs low, and the buffer that drove the port before stitching would otherwise stay on a net
# of the port's name as a second driver.
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          odb::dbInst_destroy $inst
          incr removed
          break
        }
      }
    }
  }
}

# Swap every plain flop for its scan twin and tie SE of flops and clock gates to the scan enable.
# The flop's master cannot be swapped in place, since the pins differ, so a twin takes its name and nets.
# The tool's own scan_replace crashes on ASAP7.
proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $::scan_enable]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([^_]+)(_ASAP7_.*)$} $master -> kind suffix]} continue
    if {[dict exists $::scan_flops $kind]} {
      set twin [$db findMaster [dict get $::scan_flops $kind]$suffix]
      set name [$inst getName]
      set scan [odb::dbInst_create $block $twin ${name}_scan]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      odb::dbInst_destroy $inst
      $scan rename $name
      [$scan findITerm SE] connect $enable
      incr swapped
    } elseif {[string match $::scan_clock_gate $kind]} {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $enable
      incr gates
    }
  }
  remove_unloaded_ties
  puts "scan: $swapped flops swapped, $gates clock gates enabled by $::scan_enable"
}

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Chains are cut from one serpentine through the core, in strips of ten rows, so that each chain
# covers a band of the tile and all chains of a clock hold the same number of flops within one.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain_file [open $::build/scan_chains.txt w]
  foreach {clock chains} $::scan_chains {
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[clock_source [$inst findITerm CLK]] ne $clock} continue
      lassign [$inst getLocation] x y
      set band [expr {$y / $strip}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend flops [list $band $key [$inst getName] $inst]
    }
    # lsort is stable, so the second sort keeps the serpentine order within a strip
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set chain_count [llength $chains]
    set first 0
    for {set i 0} {$i < $chain_count} {incr i} {
      set last [expr {($i + 1) * $count / $chain_count - 1}]
      set chain [lrange $flops $first $last]
      set first [expr {$last + 1}]

      # A chain must not end on a synchronizer's first stage.
      set tail [lindex $chain end 2]
      foreach pattern $::scan_sync_first {
        if {[string match $pattern $tail]} {
          set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
          break
        }
      }

      set index [lindex $chains $i]
      if {[dict exists $::scan_chain_heads $index]} {
        set net [scan_pin_net [dict get $::scan_chain_heads $index]]
      } else {
        set net [scan_port_net $::scan_in\[$index\]]
      }
      foreach flop $chain {
        set inst [lindex $flop 3]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $net
        }
      }
      set out [$block findBTerm $::scan_out\[$index\]]
      $out disconnect
      $out connect $net

      puts $chain_file "chain $index $clock [llength $chain]"
      foreach flop $chain {
        puts $chain_file "  [lindex $flop 2]"
      }
      puts "scan: chain $index on $clock with [llength $chain] flops"
    }
  }
  close $chain_file
  remove_unloaded_ties
}

# The scan enable reaches every flop and clock gate, and repair_design alone strings its buffers into
# one long chain (832 ps to the last pin on eq_tile). Build a two-level tree first: one buffer for each
# cell of a grid that holds about 32 loads, and one for each two by two block of those cells.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $::scan_enable] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set side [expr {max(2, 2 * int(ceil(sqrt([llength $loads] / 32.0) / 2)))}]
  set step_x [expr {[$core dx] / double($side)}]
  set step_y [expr {[$core dy] / double($side)}]
  set dbu [$block getDbUnitsPerMicron]

  set leaves {}
  foreach load $loads {
    lassign $load pin x y
    set column [expr {min($side - 1, int(($x - [$core xMin]) / $step_x))}]
    set row [expr {min($side - 1, int(($y - [$core yMin]) / $step_y))}]
    dict lappend leaves [list $column $row] $pin
  }

  set blocks {}
  dict for {cell pins} $leaves {
    lassign $cell column row
    set center [list [expr {([$core xMin] + ($column + 0.5) * $step_x) / $dbu}] \
                     [expr {([$core yMin] + ($row + 0.5) * $step_y) / $dbu}]]
    set buffer [insert_buffer -net $::scan_enable -load_pins $pins -buffer_cell $::scan_enable_buffer \
      -location $center -buffer_name scan_enable_leaf -net_name scan_enable_leaf]
    dict lappend blocks [list [expr {$column / 2}] [expr {$row / 2}]] \
      [get_pins -of_objects $buffer -filter "direction == input"]
  }

  dict for {cell pins} $blocks {
    lassign $cell column row
    set center [list [expr {([$core xMin] + (2 * $column + 1) * $step_x) / $dbu}] \
                     [expr {([$core yMin] + (2 * $row + 1) * $step_y) / $dbu}]]
    insert_buffer -net $::scan_enable -load_pins $pins -buffer_cell $::scan_enable_buffer \
      -location $center -buffer_name scan_enable_branch -net_name scan_enable_branch
  }
  puts "scan: enable tree of [dict size $blocks] branches and [dict size $leaves] leaves for [llength $loads] pins"
}
