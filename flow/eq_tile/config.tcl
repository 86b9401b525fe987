# eq_tile flow settings

# synthesis
set top eq_tile
set clock_period_ps 903.3

# floorplan
# The outline follows from the scan-inserted netlist at 62% until it is fixed at RTL freeze.
set core_utilization 62
set aspect_ratio 1.0
set core_margin 1.08

# scan
set scan_chains {clk {0 1 2 3}}

# routing
set max_routing_layer M5

# placement
set place_density 0.70
set place_setup_margin 0
set place_repair_passes 5

# clock tree
# Hold is repaired to 6 ps, because hold inside a tile reads 4 to 6 ps worse in flat timing at the top
# than in the tile alone.
set cts_setup_margin 5
set cts_hold_margin 6
