# Moves smp_valid in a copy of the placed tile from the south edge to the north edge

read_db $::env(MOVE_PIN_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set x [expr {([$die xMin] + [$die dx] / 4) / double($dbu)}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name smp_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary

write_db $::env(MOVE_PIN_OUT)
