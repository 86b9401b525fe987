# Floorplan: scan flops, outline, tracks, pins and taps

source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
source flow/scripts/report.tcl

load_design $build/1_synth.v

# scan flops ahead of sizing the core, whose utilization counts them
scan_replace

# outline and rows
if {[llength $die_area]} {
  initialize_floorplan -site $site -die_area $die_area -core_space $core_margin
} else {
  initialize_floorplan -site $site -utilization $core_utilization -aspect_ratio $aspect_ratio \
    -core_space $core_margin
}
source $platform/openRoad/make_tracks.tcl

# pins, macros and blockages
source_hook floorplan

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

write_db $build/2_floorplan.odb
report_stage 2_floorplan
