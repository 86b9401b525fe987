# Hand-off timing views of one level at one corner: the Liberty model and its early twin

set corner $::env(FLOW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set ::timing_views 1
source flow/scripts/setup.tcl

set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)

# constraints
# A driver on a clock port would be counted into every arc of the model, while the chip's own
# tree drives that port. Clock ports get none, and data inputs keep the level's driver.
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set ports [lmap port [get_ports -quiet [lindex $args end]] {
    expr {$port in $data_ports ? $port : [continue]}
  }]
  if {[llength $ports]} {
    level_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
load_design $source/6_final.odb
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell

read_spef $source/6_final.spef

# The top drives each tile's clock pin from a tile gate, never with an ideal edge. Without a
# transition the view put the tile's registers 3 to 6 ps early at FF, which shortened every hold
# requirement at the inputs by as much. The views take the median transition at the twelve clk
# pins of the release 1.0 top (22.7 to 48.1 ps at SS, 12.8 to 28.5 ps at FF), since a slower
# edge would make the clock-to-output arcs of the other tiles late and hide hold at their
# receivers.
if {$level eq "eq_tile"} {
  set_input_transition [dict get {slow 26.1 fast 13.7} $corner] [get_ports clk]
}

# timing model
# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $output/${top}_$corner.lib

# The rest is measured as the model is written, without derates.
unset_timing_derate

# clock insertion
# write_timing_model picks each clock's earliest and latest register by its latency with the
# blocks' own insertion (their models' clock tree paths) counted, but writes only the delay up to
# the chosen pin. At the top that pin is a tile's clock pin, so the tile's own tree was left out.
# The clock tree paths are written again with the whole latency of the same registers.
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  sta::with_output_to_variable report [list report_clock_latency -clock $name -include_internal_latency -digits 5]
  set pair ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge end_edge]} {
      set pair $source_edge,$end_edge
    } elseif {$pair ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
      dict set insertion $port $pair [list min $early max $late]
      puts "$name insertion $pair: $early to $late"
    }
  }
}

set channel [open $output/${top}_$corner.lib]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set sense ""
set side ""
set found 0
set patched 0
set model_lines {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing_sense : (\w+)} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path} $line -> side]} {
  } elseif {[regexp {^\s*timing\(} $line]} {
    set side ""
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> end_edge]} {
    set source_edge [expr {$sense eq "negative_unate" ? [dict get {rise fall fall rise} $end_edge] : $end_edge}]
  } elseif {$side ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    incr found
    if {[dict exists $insertion $pin $source_edge,$end_edge]} {
      set line $head[format %.5f [dict get $insertion $pin $source_edge,$end_edge $side]]$tail
      incr patched
    }
  }
  lappend model_lines $line
}
if {!$found || $patched != $found} {
  error "clock tree paths: $patched of $found values rewritten"
}
set channel [open $output/${top}_$corner.lib w]
puts $channel [join $model_lines \n]
close $channel

# early timing model
# The model gives every output the latest arrival of its clock-to-output paths, for early and
# late analysis alike. Minimum analysis takes the cells' smaller input capacitance and the faster
# edges that follow, so the earliest arrival at a decision output is about 40 ps sooner at SS, and
# hold at the receiving register would pass that much too easily. The early view holds the
# earliest arrivals, measured here without derates at the level's port load and taken off the
# latest view's delay tables.

proc end_arrival {side edge port} {
  set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

# clk and cfg_clk share no period, and every path between them is bounded by the constraints.
suppress_message STA 1010
set shifts {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [end_arrival max $edge $port]
    set early [end_arrival min $edge $port]
    if {$late ne "" && $early ne ""} {
      dict set shifts [get_full_name $port] $edge [expr {$early - $late}]
    }
  }
}

set channel [open $output/${top}_$corner.lib]
set lines [split [read -nonewline $channel] \n]
close $channel
set early_lines {}
set pin ""
set kind ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*library \(} $line]} {
    set line "library (${top}_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> kind]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(values|index_1)\(} $line]} {
    set edge ""
  } elseif {$kind eq "rising_edge" && $edge ne "" && [dict exists $shifts $pin $edge]
            && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set shift [dict get $shifts $pin $edge]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line $head$numbers$tail
  }
  lappend early_lines $line
}
set channel [open $output/${top}_${corner}_early.lib w]
puts $channel [join $early_lines \n]
close $channel
