FLOW_LEVELS += eq_tile
eq_tile_rtl ?= rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_clock_gate.sv $(sort $(wildcard rtl/eq_tile*.sv))
eq_tile_sdc ?= constraints/eq_tile.sdc
