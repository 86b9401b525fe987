# Useful skew for the last setup misses, timed on the fixed database's own extraction

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

# Extraction drops the router's patches from the database it runs on, so it runs in a session of
# its own on a copy.
proc extract_corners {spef} {
  set checkpoint $::build/6_skew_extract.odb
  write_db $checkpoint
  set script $::build/6_skew_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $checkpoint"
  puts $channel "read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]"
  puts $channel "source $::platform/setRC.tcl"
  puts $channel "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -threads [thread_count] -no_splash -exit $script > $spef.log 2>@1
}

load_design $build/6_fix.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# parasitics as fixed
extract_corners $build/6_skew_fixed.spef
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/6_skew_fixed.spef
}
puts "fixed: [corner_figures]"

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# slew and capacitance
# insert_buffer and repair_design legalize with the detailed placer, which must run first.
detailed_placement
# The fix stage's sizing moves cells, and a net that it routes again can come out longer than the
# net that its own slew repair saw. One (70 um to ten loads) reached 351 ps at SS in run
# release_1_1, so the fixed extraction is repaired here as well.
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/6_skew_electrical.rpt
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# clock buffers ahead of late endpoints
# A register whose input misses setup gets clock buffers on its own clock pin, one at a time, as
# long as the paths it launches keep the setup margin and its input keeps the hold margin at FF.
# Wire delay on the routed paths into these registers is what sizing could not remove.
# Paths launched in a tile read about 11 ps worse in flat timing than on the tile's view
# (u_tile_2/cand_out[30] to u_map_compose.prefix[2][10] in run release_1_1: +7.4 ps on the
# views, -3.2 ps flat), so their endpoints keep a larger margin. Paths from the input ports read
# about 13 ps worse in flat timing than at sign-off, because flat timing takes a tile register,
# later than the top's, as the ports' reference (adc_valid to g_tile_gate[3].enable_q in the
# clean build of commit 39d9a6d: +14.1 ps here, +10.9 ps at sign-off, -1.7 ps flat), so theirs
# keep a larger one still.
set tile_output_setup_margin 15.0
set input_port_setup_margin 20.0
set skewed 0
# Path objects do not survive a netlist change, so the endpoints are named first.
set endpoint_margins {}
foreach path [find_timing_paths -path_delay max -slack_max $input_port_setup_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  set margin $eco_setup_margin
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    set margin $input_port_setup_margin
  } else {
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne "" && [[[sta::sta_to_db_inst $start_cell] getMaster] getName] in $synth_blackboxes} {
      set margin $tile_output_setup_margin
    }
  }
  if {[get_property $path slack] < $margin} {
    dict set endpoint_margins [get_full_name [get_property $path endpoint]] $margin
  }
}
dict for {endpoint_name margin} $endpoint_margins {
  set endpoint [get_pins $endpoint_name]
  set register [get_cells -quiet -of_objects $endpoint]
  if {$register eq "" || [get_full_name $endpoint] ne "[get_full_name $register]/D"} {
    puts "skew: [get_full_name $endpoint] is no register input, left alone"
    continue
  }
  set clock_pin [get_pins [get_full_name $register]/CLK]
  for {set count 0} {$count < 4 && [get_property $endpoint slack_max] < $margin} {incr count} {
    insert_buffer -load_pins $clock_pin -buffer_cell $clock_buffer -buffer_name skew_buffer -net_name skew_clock
    set launched [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction==output"] {
      get_property $pin slack_max}]]
    if {$launched < $eco_setup_margin || [get_property $endpoint slack_min] < $eco_hold_margin} {
      puts "skew: [get_full_name $register] stops at [expr {$count + 1}] buffers on its launched paths or its hold"
      incr count
      break
    }
  }
  incr skewed $count
  puts [format "skew: %s, %d clock buffers, setup slack %.1f ps" [get_full_name $register] $count \
    [get_property $endpoint slack_max]]
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# hold at the tiles' inputs
# Flat timing of run top_fourth_route read 12.7 ps less hold at u_tile_2/smp_data[21] at FF than
# the tile's view gives (-0.8 ps against +11.9 ps). Every tile input below this margin on the
# views gets hold buffers ahead of its pin, as long as its setup keeps the setup margin.
set tile_input_hold_margin 20.0
set tile_inputs {}
foreach path [find_timing_paths -path_delay min -slack_max $tile_input_hold_margin -group_path_count 5000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
  if {[get_property $pin direction] eq "input" && $master in $synth_blackboxes} {
    lappend tile_inputs [get_full_name $pin]
  }
}

# Only the tiles' inputs get this margin, since it stands for their views. A buffer that takes an
# input's setup below the setup margin is taken out again, so the input keeps the hold it has
# rather than miss setup. In run release_1_1 an SRAM input kept such a buffer and missed setup by
# 12.1 ps.
set tile_hold_buffers 0
set unbuffered {}
foreach pin_name $tile_inputs {
  set pin [get_pins $pin_name]
  for {set count 0} {$count < 3 && [get_property $pin slack_min] < $tile_input_hold_margin} {incr count} {
    insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name tile_hold -net_name tile_hold_net
    if {[get_property $pin slack_max] < $eco_setup_margin} {
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      if {[llength $buffer] != 1 || ![string match tile_hold* [get_full_name $buffer]]} {
        error "skew: no hold buffer drives $pin_name"
      }
      remove_buffers $buffer
      lappend unbuffered $pin_name
      puts "skew: $pin_name stops at $count hold buffers on its setup"
      break
    }
    incr tile_hold_buffers
  }
}
puts "skew: [llength $tile_inputs] tile inputs under $tile_input_hold_margin ps of hold, $tile_hold_buffers hold buffers"
puts "skewed: [corner_figures]"

# Cells that this stage did not touch are locked, so that legalization moves only new ones.
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# changed nets
# The net of an input whose hold buffer was taken out again is routed again as well.
set changed {}
foreach pin_name $unbuffered {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "skew: [dict size $changed] nets routed again"
global_route -end_incremental

# detailed route
# A pin without an access point (DRT-1231) can stop the router on a net that was not touched.
# That net loses its wires too, and the router runs again. The error carries only its code, so
# the pin is read from the router's output.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -file $build/6_skew_drt.log [list detailed_route -output_drc $build/6_skew_drc.rpt \
    -verbose 1 -droute_end_iter $route_passes]} message]} {
    break
  }
  set channel [open $build/6_skew_drt.log]
  set output [read $channel]
  close $channel
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error $message
  }
  set net [$iterm getNet]
  puts "skew: DRT-1231 on [$net getName], routed again whole"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drc [drt::detailed_route_num_drvs]

# fill and supplies
set fillers {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "the skewed design has open nets"
}
write_db $build/6_skew.odb
report_stage 6_skew [dict create drc $drc changed_nets [dict size $changed] clock_buffers $skewed \
  tile_hold_buffers $tile_hold_buffers]
