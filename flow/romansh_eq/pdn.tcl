# Power grid of the top and its bump feed points

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and lower straps, as in the tile
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 is shared with signals, so its straps are kept to one pair every 10.8 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 mesh over the whole block
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 1.0 -extend_to_boundary

# vias
# Above M6 the default via arrays break the cut spacing rules, so each connection gets a
# cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 strap pins
# North tiles: the M5 straps stop one row height less than the halo short of the tiles (0.81 um),
# past the top rail of the channel's top row, so that rail keeps its straps and the router keeps
# clear of the sample pins on the tiles' edge. The M6 straps along that edge stay. The south row
# keeps the grid as it is.
set block [ord::get_db_block]
set row_height_um [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
define_pdn_grid -macro -name tiles_north -cells eq_tile -orient MY \
  -halo [list 0 [expr {$tap_halo - $row_height_um}] 0 0] -voltage_domains CORE
add_pdn_connect -grid tiles_north -layers {M6 M7} -cut_pitch 0.08
define_pdn_grid -macro -name tiles_south -cells eq_tile -orient R0 -voltage_domains CORE
add_pdn_connect -grid tiles_south -layers {M6 M7} -cut_pitch 0.08

# SRAMs, through their M4 rails
define_pdn_grid -macro -name srams -cells fakeram7_256x32 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
