# Worst setup slack of the top's interfaces, read from a placed or later checkpoint

source flow/scripts/setup.tcl
load_design $build/$::env(FLOW_PATHS_SOURCE).odb
estimate_parasitics -placement

set tiles [get_cells u_tile_*]
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]

# groups by data flow
group_path -name samples -from [get_ports {adc_valid adc_data[*]}]
group_path -name decisions -to [get_ports {dec_valid dec_data[*]}]
group_path -name tile_to_tile -through [get_pins u_tile_*/link_out*] -through [get_pins u_tile_*/link_in*]
group_path -name wrap -through [get_pins u_tile_11/link_out*]
group_path -name wrap_to_tile -through [get_pins u_tile_0/link_in*]
group_path -name maps -through [get_pins u_tile_*/map_out*]
group_path -name candidates -through [get_pins u_tile_*/cand_out*]
group_path -name gradients -through [get_pins u_tile_*/grad_out*]
group_path -name picks -through [get_pins {u_tile_*/pick_error* u_tile_*/pick_level*}]
group_path -name coefficients -through [get_pins u_tile_*/coef_*]
group_path -name tile_controls -through [get_pins {u_tile_*/smp_* u_tile_*/state_* u_tile_*/pick_lane* u_tile_*/rst_n}]
group_path -name sram_in -to [get_pins -of_objects $srams -filter "direction == input"]
group_path -name sram_out -from [get_pins -of_objects $srams -filter "direction == output"]
group_path -name cfg -from [get_clocks cfg_clk]
group_path -name to_cfg -to [get_clocks cfg_clk]

set out [open $build/$::env(FLOW_PATHS_SOURCE)_paths.rpt w]
puts $out [format "%-16s %10s %10s" group worst_ps tns_ps]
foreach group {samples decisions tile_to_tile wrap wrap_to_tile maps candidates gradients picks
               coefficients tile_controls sram_in sram_out cfg to_cfg clk} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-16s %10s %10s" $group - -]
  } else {
    puts $out [format "%-16s %10.1f %10.1f" $group $worst $total]
  }
}
close $out
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $build/$::env(FLOW_PATHS_SOURCE)_paths.rpt
