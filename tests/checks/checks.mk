# Project checks outside sign-off, included from the top Makefile

CHECKS_BUILD := build/checks
CHECK_TILE_NETLIST ?= build/eq_tile/4_place.v
CHECK_TOP_NETLIST ?= build/romansh_eq/4_place.v

.PHONY: checks checks-bad checks-bad-final
.PHONY: reset-xcheck reset-xcheck-bad
.PHONY: tile-gate-release tile-gate-release-bad
.PHONY: check-targets check-targets-tile check-targets-bad
.PHONY: gating-share gating-share-bad vt-share vt-share-bad

checks: bench-faults reset-xcheck tile-gate-release check-targets gating-share vt-share scan-shift flat-timing power-states

# Each bad-input target passes only when its check fails on the input kept in tests/cases.
# The first set needs only the placed tile, which CI builds. The second needs both levels'
# final netlists and parasitics.
checks-bad: bench-faults-bad reset-xcheck-bad tile-gate-release-bad check-targets-bad gating-share-bad vt-share-bad scan-shift-bad
checks-bad-final: flat-timing-bad power-states-bad

# four-state reset
reset-xcheck:
	@tests/checks/reset_xcheck.sh

reset-xcheck-bad:
	@tests/checks/expect_fail.sh reset-xcheck-bad "unknown control outputs" \
	  tests/checks/reset_xcheck.sh --build $(CHECKS_BUILD)/reset_xcheck_bad \
	  --sed tests/cases/reset_xcheck/valid_without_reset.sed

# tile root gates after the compute reset
tile-gate-release:
	@tests/checks/tile_gate_release.sh

tile-gate-release-bad:
	@tests/checks/expect_fail.sh tile-gate-release-bad "other than e\+2 and e\+3" \
	  tests/checks/tile_gate_release.sh --build $(CHECKS_BUILD)/tile_gate_release/bad_run \
	  --sed tests/cases/tile_gate_release/short_reset_hold.sed
	@tests/checks/expect_fail.sh tile-gate-release-bad "differs from the planned enable" \
	  tests/checks/tile_gate_release.sh --build $(CHECKS_BUILD)/tile_gate_release/bad_enable_run \
	  --sed tests/cases/tile_gate_release/enable_without_sample_valid.sed
	@tests/checks/expect_fail.sh tile-gate-release-bad "other than e\+2 and e\+3" \
	  tests/checks/tile_gate_release.sh --build $(CHECKS_BUILD)/tile_gate_release/bad_open_run \
	  --sed tests/cases/tile_gate_release/gate_open_always.sed

# floorplan and scan targets
check-targets:
	@tests/checks/check_targets.sh

check-targets-tile:
	@tests/checks/check_targets.sh --level eq_tile

check-targets-bad:
	@mkdir -p $(CHECKS_BUILD)/check_targets_bad
	@rm -f $(CHECKS_BUILD)/check_targets_bad/4_place.odb
	@MOVE_PIN_IN=build/eq_tile/4_place.odb MOVE_PIN_OUT=$(CHECKS_BUILD)/check_targets_bad/4_place.odb \
	  openroad -threads 1 -no_splash -exit tests/cases/check_targets/move_pin.tcl \
	  > $(CHECKS_BUILD)/check_targets_bad/move_pin.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/check_targets_bad/move_pin.log; echo "FAIL check-targets-bad: no bad database"; exit 1; }
	@tests/checks/expect_fail.sh check-targets-bad "pin_sides" \
	  tests/checks/check_targets.sh --level eq_tile --placed $(CHECKS_BUILD)/check_targets_bad/4_place.odb \
	  --floorplan build/eq_tile/2_floorplan.odb --build $(CHECKS_BUILD)/check_targets_bad

# clock gating and Vt mix, the whole block through the top's netlist
gating-share:
	@tests/checks/cell_share.py gating --top romansh_eq $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

gating-share-bad:
	@tests/checks/expect_fail.sh gating-share-bad "of flops gated" \
	  tests/checks/cell_share.py gating --top misses_targets tests/cases/cell_share/misses_targets.v

vt-share:
	@tests/checks/cell_share.py vt --top romansh_eq $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

vt-share-bad:
	@tests/checks/expect_fail.sh vt-share-bad "are SLVT" \
	  tests/checks/cell_share.py vt --top misses_targets tests/cases/cell_share/misses_targets.v
