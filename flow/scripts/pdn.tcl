# Power grid

source flow/scripts/setup.tcl
source flow/scripts/report.tcl

load_design $build/2_floorplan.odb

# grid definition
source_hook pdn

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
report_stage 3_pdn
