# eq_tile pins
#
# The tiles form a ring: east along the south row, west along the north row. North-row tiles are
# copies mirrored about the vertical axis, so one layout serves both rows if the link enters on the
# west edge and leaves on the east edge. Samples come up from the die's south edge, so smp_ pins are
# on the south edge in both rows. The spine lies west of some tiles and east of others, and those
# edges carry the link, so coefficients, state and the returned maps, candidates, gradients and picks
# use the north edge. It faces the north strip in the north row and the channel between the rows in
# the south row, and both lead to the spine and to the decision select. clk enters in the middle of
# the north edge, where the top places the tile's root clock gate, with the inputs to its west and
# the outputs to its east.

proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2}]

# clock
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle [expr {[$die dy] / double($dbu)}]] \
  -pin_size {0.024 0.288} -force_to_die_boundary

# samples
set_io_pin_constraint -region bottom:* -group -order -pin_names [port_names smp_valid smp_data*]

# link, each output level with the input of the same bit
set link_in [port_names link_in*]
set_io_pin_constraint -region left:* -group -order -pin_names $link_in
set pairs {}
foreach name $link_in {
  lappend pairs $name [string map {_in _out} $name]
}
set_io_pin_constraint -mirrored_pins $pairs

# controls and results
set west [format "top:%.2f-%.2f" 2.0 [expr {$middle - 1.0}]]
set east [format "top:%.2f-%.2f" [expr {$middle + 1.0}] [expr {$width - 2.0}]]
set_io_pin_constraint -region $west -pin_names \
  [port_names rst_n scan_en scan_in* state_valid state_in* pick_lane* coef_reduced* coef_level* coef_dfe* coef_taps*]
set_io_pin_constraint -region $east -pin_names \
  [port_names map_out* cand_out* grad_out* pick_error* pick_level* scan_out*]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 0.144
