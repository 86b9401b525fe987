# Clock balance on routed parasitics, for global routing and the timing ECO
#
# On global-route parasitics the row channel's taps came out 40 to 80 ps later than the other
# taps, and the decision gates' copies 90 ps earlier, where the tree stage's estimate had them
# within 20 ps (run top_third_route). Each group of registers and each tile is delayed by clock
# buffers until it meets the latest of them at SS. A tile's registers sit its view's insertion
# behind its clock pin, and a tile is delayed ahead of its gate.

proc balance_insertion {corner} {
  set lib [lindex [dict get [list slow $::block_libs fast $::fast_block_libs] $corner] 0]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc balance_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return {}
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# the tap register net or the gate that a clock net hangs below
proc balance_group_of {net} {
  while {$net ne "NULL"} {
    if {[string match tap_*_regs [$net getName]]} {
      return [list tap [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set kind [cell_kind [[$driver getMaster] getName]]
    if {$kind eq "clock_gate"} {
      return [list gate [$driver getName]]
    }
    if {$kind ni {buffer inverter}} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# {kind name} -> {mean arrival at SS, pins to delay}
proc balance_groups {corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set times {}
  foreach inst [$block getInsts] {
    if {[cell_kind [[$inst getMaster] getName]] ne "flop"} continue
    set group [balance_group_of [[$inst findITerm CLK] getNet]]
    if {$group eq ""} continue
    set arrival [balance_arrival [$inst getName]/CLK $corner]
    if {$arrival ne ""} {
      dict lappend times $group $arrival
    }
  }
  set groups {}
  dict for {group values} $times {
    lassign $group kind name
    if {$kind eq "gate"} {
      # Only gates that hang on a tap's registers are delayed. Gates below other gates move with them.
      set clock_net [[[$block findInst $name] findITerm CLK] getNet]
      if {[lindex [balance_group_of $clock_net] 0] ne "tap"} continue
      set pins [list $name/CLK]
    } else {
      set pins {}
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] || [cell_kind [[[$iterm getInst] getMaster] getName]] eq "clock_gate"} continue
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    dict set groups $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $pins]
  }
  set insertion [balance_insertion $corner]
  foreach pin [get_pins u_tile_*/clk] {
    set name [get_full_name $pin]
    set gate [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    dict set groups [list tile $name] [list [expr {[balance_arrival $name $corner] + $insertion}] [list $gate/CLK]]
  }
  return $groups
}

proc balance_report {label corner} {
  set means {}
  set tiles {}
  dict for {group value} [balance_groups $corner] {
    if {[lindex $group 0] eq "tile"} {
      lappend tiles [lindex $value 0]
    } else {
      lappend means [lindex $value 0]
    }
  }
  puts [format "%s at %s: register groups %.1f to %.1f ps, tiles' registers %.1f to %.1f ps" $label $corner \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}

# Every group gets round((latest - mean) / step) buffers at once, since the parasitics of the new
# nets are not known until the next routing.
proc balance_clock {step} {
  set groups [balance_groups slow]
  set latest [tcl::mathfunc::max {*}[lmap value [dict values $groups] {lindex $value 0}]]
  set added 0
  dict for {group value} $groups {
    lassign $value mean pins
    set count [expr {int(round(($latest - $mean) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins [lmap pin $pins {get_pins $pin}] -buffer_cell $::clock_buffer \
        -buffer_name clock_balance -net_name clock_balance
    }
    incr added $count
  }
  puts [format "clock balance: %d groups to %.1f ps at SS, %d buffers" [dict size $groups] $latest $added]
  return $added
}
