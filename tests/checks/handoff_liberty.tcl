# Flat timing of the top's ports under the conditions of its timing model (sta -exit)

set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set results [open $::env(HANDOFF_RESULTS) w]

suppress_msg 1212

# libraries, one view of each group and Vt as the flow reads them
source flow/scripts/defaults.tcl
set libs {}
foreach vt $vt_list {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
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

# netlists
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design romansh_eq

# conditions of the model
# The model is written with no uncertainty, derate or port delay, with the clocks propagated from
# their ports at zero source latency and the flow's driver on every data input. Loads and
# drivers are set ahead of the parasitics, which a later load would leave stale.
set periods {clk 903.3 cfg_clk 8000.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set groups {
  input clk {adc_valid adc_data[*]}
  input cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  output clk {dec_valid dec_data[*]}
  output cfg_clk {cfg_ack cfg_rdata[*]}
}
foreach {direction clock pattern} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $pattern]
  } else {
    set_output_delay 0 -clock $clock [get_ports $pattern]
  }
}

# parasitics
read_spef $::env(HANDOFF_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == eq_tile" *] {
  read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# With no port delay and no uncertainty, an input's setup margin to the clock pin is the period
# less its setup slack and its hold margin the negative hold slack. An output's latest arrival is
# the period less its setup slack and its earliest arrival its hold slack.
proc port_figures {} {
  foreach {direction clock pattern} $::groups {
    set period [dict get $::periods $clock]
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set late [worst_slack -path_delay max -${edge}_from $port -to [get_clocks $clock]]
          set early [worst_slack -path_delay min -${edge}_from $port -to [get_clocks $clock]]
        } else {
          set late [worst_slack -path_delay max -${edge}_to $port]
          set early [worst_slack -path_delay min -${edge}_to $port]
        }
        if {$late eq "" || $early eq ""} {
          puts $::results "unconstrained $name $edge"
          continue
        }
        set late [expr {$period - $late}]
        set early [expr {$direction eq "input" ? -$early : $early}]
        puts $::results [format "%s %s %s %s %.2f %.2f" $direction $name $clock $edge $late $early]
      }
    }
  }
}

puts $results "corner $corner"
port_figures

# The same figures with the block's 5% derates, which the model leaves out, show the share of
# on-chip variation inside the block that the chip's own derates on the model do not cover. Only
# the worst port of each group is asked for, since each query now pays for reconvergence.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach {direction clock pattern} $groups {
  set period [dict get $periods $clock]
  set ports [get_ports $pattern]
  if {$direction eq "input"} {
    set late [worst_slack -path_delay max -from $ports -to [get_clocks $clock]]
    set early [worst_slack -path_delay min -from $ports -to [get_clocks $clock]]
  } else {
    set late [worst_slack -path_delay max -to $ports]
    set early [worst_slack -path_delay min -to $ports]
  }
  set late [expr {$period - $late}]
  set early [expr {$direction eq "input" ? -$early : $early}]
  puts $results [format "derated %s %s %s %.2f %.2f" $direction [lindex $pattern 0] $clock $late $early]
}
close $results
