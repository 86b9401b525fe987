# Routing: global route with repair, antenna check, detailed route and fill

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

load_design $build/5_cts.odb

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build/6_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
source_hook route_gr
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $place_repair_passes
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# antennas
# The ASAP7 technology LEF has no antenna rules, so the check can only confirm that.
set antenna_nets [check_antennas -report_file $build/6_antenna.rpt]

# detailed route
detailed_route -output_drc $build/6_route_drc.rpt -verbose 1 -droute_end_iter $route_passes
set drc [drt::detailed_route_num_drvs]

# fill and supplies
# A filler must match the implants of the cells beside it, so every Vt gets its own.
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
  error "the routed design has open nets"
}

write_db $build/6_route.odb
report_stage 6_route [dict create overflow [marker_count $build/6_congestion_repair.rpt] \
  antenna_nets $antenna_nets drc $drc]
