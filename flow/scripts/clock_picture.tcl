# Top clock distribution as shapes for picture.py: group, kind, box in um

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(PICTURE_SHAPES) w]

proc put_box {group kind box} {
  puts $::output [format "%s %s %.3f %.3f %.3f %.3f" $group $kind \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# routed segments of a net, without vias
proc put_net {group net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        put_box $group wire $shape
      }
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# floorplan: die and macros
put_box floorplan die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    put_box floorplan macro [$inst getBBox]
  }
}

# trunk: the buffers that cts_pre places from the clk pin to the taps
set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|south|channel|north|spine)_} [$inst getName]]} {
    lappend trunk $inst
  }
}

# A tap is a trunk buffer whose output drives no other trunk buffer.
set taps {}
foreach inst $trunk {
  set tap 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] in $trunk} {
      set tap 0
    }
  }
  if {$tap} {
    lappend taps $inst
  }
}
if {![llength $taps]} {
  error "no clock trunk buffers in $::env(PICTURE_DB)"
}
put_net trunk [[$block findBTerm clk] getNet]
foreach inst $trunk {
  if {$inst ni $taps} {
    put_net trunk [[$inst findITerm Y] getNet]
    put_box trunk cell [$inst getBBox]
  }
}
foreach inst $taps {
  put_net tap [[$inst findITerm Y] getNet]
  put_box tap cell [$inst getBBox]
}

# tile gates: clock gates that drive a tile's clock pin, with the balance buffers up to their tap
set tap_nets [lmap inst $taps {[$inst findITerm Y] getNet}]
set tile_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set tile_pin 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eq_tile"} {
      set tile_pin 1
    }
  }
  if {!$tile_pin} continue
  incr tile_gates
  put_net gate $gated
  put_box gate cell [$inst getBBox]
  set net [[$inst findITerm CLK] getNet]
  while {$net ni $tap_nets} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "tile gate [$inst getName]: no tap above [$net getName]"
    }
    put_net gate $net
    put_box gate buffer [$driver getBBox]
    set net [[$driver findITerm A] getNet]
  }
}
close $output
if {!$tile_gates} {
  error "no tile gates in $::env(PICTURE_DB)"
}
puts "clock picture: [llength $trunk] trunk buffers, [llength $taps] taps, $tile_gates tile gates"
