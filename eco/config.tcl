# Settings of the histogram-hold ECO on the routed top

# Hold is repaired on the new logic with this margin (ps). The frozen top met hold at FF by
# 3.6 ps at sign-off, and a new register loads its neighbours' clock nets a little.
set eco_function_hold_margin 10

# paths reported before and after the ECO: the top's worst hold path at FF in release 1.0 ends
# in the histogram engine that the patch changes
set eco_watch_paths {
  {adc_valid {u_histogram.valid\[0\]$_SDFF_PN0_/D}}
}

# New registers join the scan chains of this clock, ahead of their nearest chain flop.
set eco_scan_clock clk

# buffer between a frozen output and the copied cones
set eco_leaf_buffer BUFx4f_ASAP7_75t_L
