# clock balance on global-route parasitics
source flow/romansh_eq/route_balance.tcl
# insert_buffer legalizes each buffer with the detailed placer, which must have run in this
# session first (it stops on SIGFPE otherwise).
detailed_placement
balance_report "before balance" slow
balance_report "before balance" fast
if {[balance_clock $route_balance_step]} {
  detailed_placement
}

# electrical repair with a margin
# Run before the stage's own repair_design, on the same global-route parasitics, so that the
# router's detours stay within the limits (route_electrical_margin in config.tcl).
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/6_route_electrical_gr.rpt

# setup repair with a margin
# The stage's own repair that follows runs without one (route_setup_margin in config.tcl).
repair_timing -setup -setup_margin $route_setup_margin -max_passes $place_repair_passes
