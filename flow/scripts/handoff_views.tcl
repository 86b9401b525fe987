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

# timing model
# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $output/${top}_$corner.lib

# early timing model
# The model gives every output the latest arrival of its clock-to-output paths, for early and
# late analysis alike. Minimum analysis takes the cells' smaller input capacitance and the faster
# edges that follow, so the earliest arrival at a decision output is about 40 ps sooner at SS, and
# hold at the receiving register would pass that much too easily. The early view holds the
# earliest arrivals, measured here without derates at the level's port load and taken off the
# latest view's delay tables.
unset_timing_derate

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
