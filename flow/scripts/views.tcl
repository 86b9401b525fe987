# Views for the level above: Liberty at one corner a session, and the abstract

set corner $::env(FLOW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set ::timing_views 1
source flow/scripts/setup.tcl

load_design $build/6_final.odb
read_spef $build/6_final.spef

# timing model
# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

# abstract
# Below the top supply layer the tile is blocked whole. The top routes across it above that layer,
# so the supply straps there are kept as drawn, as pins, instead of the solid blockage that the
# writer gives every occupied layer.
if {$corner eq "slow"} {
  set supply [[[lindex [[lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set file $build/$top.lef
  write_abstract_lef -bloat_occupied_layers $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS" $text]
  set blockages [string range $text $start end]
  regsub "\n\\s*LAYER $supply ;\n\\s*RECT \[^\n\]*;" $blockages {} blockages
  set channel [open $file w]
  puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$blockages
  close $channel
}
