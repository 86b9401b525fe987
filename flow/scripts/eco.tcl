# Timing ECO on the routed database: repair on extracted parasitics, reroute what changed

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

# Extraction drops the router's patches from the database it runs on, so each one runs in a
# session of its own on a copy of the database as it stands. The layers' resistance comes from
# the platform's RC settings, as in the other stages, which need a Liberty's units.
proc extract_corners {spef} {
  set checkpoint $::build/6_eco_extract.odb
  write_db $checkpoint
  set script $::build/6_eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $checkpoint"
  puts $channel "read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]"
  puts $channel "source $::platform/setRC.tcl"
  puts $channel "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -threads [thread_count] -no_splash -exit $script > $spef.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

load_design $build/6_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# net names
# A net named like an instance reads as that instance's pin in a SPEF, as in the final stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# clock routing rules
# The tree's nets lose their non-default rule (double spacing), which leaves their wires as they
# are. With it the router found no legal way into the clock buffers' pins beside the rails
# among finished routes and stood at 1,050 markers (record "Release 1.1").
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# parasitics as routed
extract_corners $build/6_eco_routed.spef
set before [corner_figures]
puts "routed: $before"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/6_eco_electrical_before.rpt

# cells as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# parasitics of the nets that repair changes
# A net that repair splits or loads anew has no extracted parasitics. Left alone it is timed on
# wire-load models (EST-0027), which strung weak repeaters on long tile-port nets in run
# top_third_route. Every net is estimated from placement, and the extraction is read over that,
# so only the nets that repair touches are timed on their Steiner estimate. The global-route
# estimate cannot serve here, since the routed database lacks guides to some pins (RSZ-0074).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/6_eco_routed.spef
}

# repair
# Slew and capacitance first, with a margin for the estimated nets (eco_electrical_margin).
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
source_hook eco_clock
# Setup repair removes no buffer. Removing one merges its two nets' routes, and on a routed
# database without guides to every pin that stopped the stage at its first move (GRT-0703).
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $place_repair_passes -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Cells that repair did not touch are locked, so that legalization moves only new and resized ones.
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
# The router keeps a net's old wires unless they are destroyed, so every net on a new, resized or
# moved cell is routed again.
set changed {}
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

# detailed route
# A pin without an access point (DRT-1231) can stop the router on a net that was not touched.
# That net loses its wires too, and the router runs again. The error carries only its code, so
# the pin is read from the router's output.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -file $build/6_eco_drt.log [list detailed_route -output_drc $build/6_eco_drc.rpt \
    -verbose 1 -droute_end_iter $route_passes]} message]} {
    break
  }
  set channel [open $build/6_eco_drt.log]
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
  puts "eco: DRT-1231 on [$net getName], routed again whole"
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
  error "the patched design has open nets"
}
write_db $build/6_eco.odb

# parasitics as patched
extract_corners $build/6_eco_patched.spef
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/6_eco_electrical_after.rpt
report_stage 6_eco [dict create drc $drc changed_nets [dict size $changed]]
