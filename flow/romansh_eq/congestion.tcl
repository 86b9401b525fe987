# Global-route congestion of the placed top, for judging the floorplan before the clock tree

source flow/scripts/setup.tcl
load_design $build/4_place.odb

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $build/4_place_congestion.rpt

# overflow by floorplan region
# Boxes of the report are counted where their centre lies: over a tile, in the spine, in the
# strips and channels, or elsewhere in the core.
set block [ord::get_db_block]
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_tile"} {
    lappend regions tile [$inst getBBox]
  }
}
# The router writes the report only when some edge overflows.
set counts {}
if {![file exists $build/4_place_congestion.rpt]} {
  puts "congestion boxes by region: none"
  return
}
set file [open $build/4_place_congestion.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where channel
  foreach {kind box} $regions {
    if {$x * 1000 >= [$box xMin] && $x * 1000 <= [$box xMax] && $y * 1000 >= [$box yMin] && $y * 1000 <= [$box yMax]} {
      set where $kind
    }
  }
  dict incr counts $where
}
close $file
puts "congestion boxes by region: $counts"
