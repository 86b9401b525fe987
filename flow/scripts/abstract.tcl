# Abstract: the block's LEF and its timing view at one corner, for the level above

set corners $::env(FLOW_CORNER)
source flow/scripts/setup.tcl

read_db $build/$::env(FLOW_ABSTRACT_SOURCE).odb

# write_timing_model counts the clock port's driving cell into every arc, so the view is
# written from the constraints without set_driving_cell.
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

# Only the slow session writes the LEF. The power straps stay as drawn, so the level above
# can route across the block between them.
if {$corners eq "slow"} {
  write_abstract_lef $build/$top.lef
}
write_timing_model -library_name ${top}_$corners -cell_name $top $build/${top}_$corners.lib
