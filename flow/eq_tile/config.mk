FLOW_LEVELS += eq_tile
eq_tile_rtl ?= rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_clock_gate.sv $(sort $(wildcard rtl/eq_tile*.sv))
eq_tile_sdc ?= constraints/eq_tile.sdc

# thread count of every stage, as in the build of record
eq_tile_threads = 8
