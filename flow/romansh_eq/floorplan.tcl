# Tile array, spine, strips and pins of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Smallest coordinate from start on, counted from origin in whole steps, that puts a pin
# shape offset by pin_offset on the track pitch. pin_offset is the distance from the macro
# origin to its pins as placed, so that mirrored macros land on the tracks too. A macro
# whose size is off the site grid may have no such place on it, and then goes to the
# nearest place on the manufacturing grid.
proc on_grid {start origin step pitch pin_offset} {
  set value [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
  for {set tries 0} {$tries < $pitch} {incr tries} {
    if {($value + $pin_offset) % $pitch == 0} {
      return $value
    }
    incr value $step
  }
  set value $start
  while {($value + $pin_offset) % $pitch != 0} {
    incr value
  }
  return $value
}

# macros by query
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    eq_tile { lappend tiles $inst }
    fakeram7_256x32 { lappend srams $inst }
  }
}
if {[llength $tiles] != 12 || [llength $srams] != 4} {
  error "expected 12 eq_tile and 4 fakeram7_256x32 instances, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# grids
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [$found getWidth]
    set row_height [$found getHeight]
  }
}
set x_pitch [dbu 0.048]
set y_pitch [dbu 0.048]
set track_offset [dbu 0.012]
set margin [dbu $core_margin]

# columns, west to east
# The north row is mirrored about the vertical axis. A pin at x in the tile then lies at
# width - x, so the tile origin takes another offset to keep its pins on the M5 tracks.
set x [expr {$margin + [dbu $west_margin]}]
set columns {}
set mirrored_columns {}
foreach column {0 1 2 3 4 5} {
  if {$column == 3} {
    set x [expr {$x - [dbu $column_channel] + [dbu $spine_width]}]
  }
  set south_x [on_grid $x $margin $site_width $x_pitch 0]
  set north_x [on_grid $south_x $margin $site_width $x_pitch [expr {$tile_width - 2 * $track_offset}]]
  lappend columns $south_x
  lappend mirrored_columns $north_x
  set x [expr {$south_x + $tile_width + [dbu $column_channel]}]
}
set spine_x0 [expr {max([lindex $columns 2], [lindex $mirrored_columns 2]) + $tile_width}]
set spine_x1 [expr {min([lindex $columns 3], [lindex $mirrored_columns 3])}]
set core_x1 [expr {[lindex $mirrored_columns 5] + $tile_width + [dbu $east_margin]}]
set core_x1 [expr {$margin + (($core_x1 - $margin + $site_width - 1) / $site_width) * $site_width}]

# rows, south to north
set south_y [on_grid [expr {$margin + [dbu $south_strip]}] $margin $row_height $y_pitch 0]
set north_y [on_grid [expr {$south_y + $tile_height + [dbu $row_channel]}] $margin $row_height $y_pitch 0]
set core_y1 [expr {$north_y + $tile_height + [dbu $north_strip]}]
set core_y1 [expr {$margin + (($core_y1 - $margin + $row_height - 1) / $row_height) * $row_height}]

# outline
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
  -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
    [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl

# tiles in ring order
# Samples run east along the south row and west along the north row, so that every link
# hop is one column channel or the spine, and the wrap register sits in the spine.
set south_row {9 10 11 0 1 2}
set north_row {8 7 6 5 4 3}
foreach column {0 1 2 3 4 5} {
  set south [$block findInst u_tile_[lindex $south_row $column]]
  set north [$block findInst u_tile_[lindex $north_row $column]]
  $south setOrient R0
  $south setLocation [lindex $columns $column] $south_y
  $south setPlacementStatus FIRM
  $north setOrient MY
  $north setLocation [lindex $mirrored_columns $column] $north_y
  $north setPlacementStatus FIRM
}

# SRAMs in the spine
# Two facing columns against the spine's sides, with the pin edges turned to its centre
# and the control pins of each pair towards the middle band.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set middle [expr {($south_y + $tile_height + $north_y) / 2}]
set band [expr {[dbu $spine_band] / 2}]
set halo [dbu $tap_halo]
set west_x [on_grid [expr {$spine_x0 + $halo}] $margin $site_width 1 0]
set east_x [expr {$spine_x1 - $halo - $sram_width}]
set east_x [expr {$margin + (($east_x - $margin) / $site_width) * $site_width}]
set lower_y [expr {$middle - $band - $sram_height}]
set lower_y [on_grid [expr {$lower_y - $row_height}] $margin $row_height $y_pitch 0]
set upper_y [on_grid [expr {$middle + $band}] $margin $row_height $y_pitch [expr {$sram_height - 2 * $track_offset}]]
set places [list \
  [list $west_x $lower_y MY] [list $east_x $lower_y R0] \
  [list $west_x $upper_y R180] [list $east_x $upper_y MX]]
foreach sram $srams place $places {
  lassign $place sram_x sram_y orient
  $sram setOrient $orient
  $sram setLocation $sram_x $sram_y
  $sram setPlacementStatus FIRM
}

# pins
# Each column's sample pins lie under it on the south edge, and its decision pins above it
# on the north edge. Lane j of tile i is adc_data[7j+6:7j] and dec_data[2j+1:2j] with
# j = 4i to 4i+3.
proc pin_names {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc span {x0 x1} {
  return "[expr {$x0 / double($::dbu)}]-[expr {$x1 / double($::dbu)}]"
}

foreach column {0 1 2 3 4 5} {
  set x0 [expr {min([lindex $columns $column], [lindex $mirrored_columns $column])}]
  set x1 [expr {max([lindex $columns $column], [lindex $mirrored_columns $column]) + $tile_width}]
  set samples {}
  set decisions {}
  foreach tile [list [lindex $south_row $column] [lindex $north_row $column]] {
    lappend samples {*}[pin_names adc_data [expr {$tile * 28}] 28]
    lappend decisions {*}[pin_names dec_data [expr {$tile * 8}] 8]
  }
  set_io_pin_constraint -pin_names $samples -region bottom:[span $x0 $x1] -group -order
  set_io_pin_constraint -pin_names $decisions -region top:[span $x0 $x1] -group -order
}

set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
set quarter [expr {($spine_x1 - $spine_x0) / 4}]
set_io_pin_constraint -pin_names {clk adc_valid} -region \
  bottom:[span [expr {$spine_middle - $quarter}] [expr {$spine_middle + $quarter}]] -group -order
set_io_pin_constraint -pin_names {dec_valid} -region \
  top:[span [expr {$spine_middle - $quarter}] [expr {$spine_middle + $quarter}]]

set west_pins {rst_n cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack scan_en}
lappend west_pins {*}[pin_names cfg_addr 0 12] {*}[pin_names cfg_wdata 0 32] {*}[pin_names cfg_rdata 0 32]
lappend west_pins {*}[pin_names scan_in 0 9] {*}[pin_names scan_out 0 9]
set_io_pin_constraint -pin_names $west_pins -region left:* -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
