# Power of romansh_eq in one state at TT, split into internal, switching and leakage (sta -exit)

set platform $::env(FLOW_HOME)/platforms/asap7
set results [open $::env(POWER_RESULTS) w]

# The cell views put timing groups on some output pins, which the timer ignores.
suppress_msg 1212

# TT libraries, one view of each group and Vt, as the power-state check reads them
set libs {}
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_*.lib*]] {
    set group [lindex [split [file tail $lib] _] 1]_$vt
    if {![dict exists $libs $group]} {
      dict set libs $group $lib
    }
  }
}
foreach lib [dict values $libs] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# netlists and parasitics
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_TILE_NETLIST)
link_design romansh_eq

set tiles [get_cells u_tile_*]
set macros [get_cells -filter "ref_name == fakeram7_256x32"]
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# constraints and activity
read_sdc constraints/romansh_eq.func.sdc
set_propagated_clock [all_clocks]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# design_power and instance_power give internal, switching, leakage and total in W. The
# design's macro group follows its sequential, combinational and clock groups.
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
puts $results "design [lrange $design 0 3]"
puts $results "macros [llength $macros] [lrange $design 16 19]"
foreach tile $tiles {
  puts $results "tile [get_full_name $tile] [lrange [sta::instance_power $tile $scene] 0 3]"
}
close $results
