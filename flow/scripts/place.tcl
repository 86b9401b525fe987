# Placement: global placement, scan chains, electrical and timing repair, legalization

source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
source flow/scripts/report.tcl

load_design $build/3_pdn.odb

# global placement
# The placer keeps none of its own buffering, so that the scan enable still reaches its pins directly
# when its tree is built below.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

# scan chains and enable tree by location
scan_stitch
scan_enable_tree

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Every endpoint must be constrained and every port must have its budget.
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "the placed design is not fully constrained"
}

write_db $build/4_place.odb
write_verilog $build/4_place.v
report_stage 4_place
