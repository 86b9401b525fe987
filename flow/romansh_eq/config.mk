FLOW_LEVELS += romansh_eq
romansh_eq_rtl ?= $(filter-out $(wildcard rtl/eq_tile*.sv),$(sort $(wildcard rtl/*.sv)))
romansh_eq_blackbox_rtl ?= $(eq_tile_rtl)
romansh_eq_sdc ?= constraints/romansh_eq.sdc

# bump feed points for the drop analysis
.PHONY: romansh_eq-bumps
romansh_eq-bumps: $(BUILD_ROOT)/romansh_eq/bumps.toml
$(BUILD_ROOT)/romansh_eq/bumps.toml: $(BUILD_ROOT)/romansh_eq/3_pdn.odb flow/romansh_eq/bumps.tcl flow/romansh_eq/config.tcl
	@echo "romansh_eq: bumps"
	@env FLOW_LEVEL=romansh_eq FLOW_BUILD=$(BUILD_ROOT)/romansh_eq openroad -threads $(THREADS) -no_splash -exit \
	  flow/romansh_eq/bumps.tcl > $(BUILD_ROOT)/romansh_eq/bumps.log 2>&1 \
	  || (tail -20 $(BUILD_ROOT)/romansh_eq/bumps.log; exit 1)
