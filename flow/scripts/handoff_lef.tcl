# Hand-off abstract of one level: supply straps above its signal layers as pins, the rest blocked

source flow/scripts/setup.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
set output $::env(HANDOFF_OUTPUT)

# supply pins
# Above the level's top signal layer the block carries only its supply straps, which the level
# above joins from its own straps or bumps. Every such strap becomes a pin, in place of the
# stubs that the grid leaves at the outline.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $signal_top} {
        continue
      }
      set layer [$box getTechLayer]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict set supply_layers [$layer getName] 1
    }
  }
  $pin setPlacementStatus FIRM
}
set supply_layers [dict keys $supply_layers]

# clock ports
foreach name {clk cfg_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    $bterm setSigType CLOCK
  }
}

# abstract
# Every layer that the level uses is blocked whole, except the supply layers, where the straps
# stand as drawn and the level above may route between them.
set file $output/$top.lef
write_abstract_lef -bloat_occupied_layers $file
set channel [open $file]
set text [read $channel]
close $channel
set start [string first "\n  OBS" $text]
set blockages [string range $text $start end]
foreach layer $supply_layers {
  regsub "\n\\s*LAYER $layer ;\n\\s*RECT \[^\n\]*;" $blockages {} blockages
}
set channel [open $file w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$blockages
close $channel
puts "$file: supply pins on [join $supply_layers {, }]"
