# Hand-off views for chip integration, built from both levels' final databases

HANDOFF_BUILD ?= $(BUILD_ROOT)/handoff
HANDOFF_TILE_SOURCE ?= $(BUILD_ROOT)/eq_tile
HANDOFF_TOP_SOURCE ?= $(BUILD_ROOT)/romansh_eq
HANDOFF_THREADS ?= $(THREADS)

handoff_source_eq_tile = $(HANDOFF_TILE_SOURCE)
handoff_source_romansh_eq = $(HANDOFF_TOP_SOURCE)
handoff_corners := slow fast
handoff_modes := func shift
handoff_tile_views := $(HANDOFF_BUILD)/eq_tile/eq_tile.lef \
  $(foreach corner,$(handoff_corners),$(HANDOFF_BUILD)/eq_tile/eq_tile_$(corner).lib)
# The top is modelled on the tile's hand-off views, which its settings find beside its own folder.
handoff_macro_views_eq_tile :=
handoff_macro_views_romansh_eq := $(handoff_tile_views)
handoff_signoff_sdc := /opt/signoff/sdc.tcl

# level, file name in the hand-off, file name in the source folder
define handoff_copy_rules
$(HANDOFF_BUILD)/.stamp/$(2): FORCE
	$$(call stamp,$$@,$$(handoff_source_$(1))/$(3))

$(HANDOFF_BUILD)/$(1)/$(2): $(HANDOFF_BUILD)/.stamp/$(2)
	@mkdir -p $$(dir $$@)
	cp $$(handoff_source_$(1))/$(3) $$@
endef

# level, corner: one openroad session writes the Liberty model and its early twin
define handoff_views_rules
$(HANDOFF_BUILD)/.stamp/$(1)_$(2): $$(handoff_macro_views_$(1)) FORCE
	$$(call stamp,$$@,$$(handoff_source_$(1))/6_final.odb $$(handoff_source_$(1))/6_final.spef \
	  flow/scripts/handoff_views.tcl $(openroad_common) flow/$(1)/config.tcl constraints/$(1).sdc \
	  $(handoff_signoff_sdc) $$(handoff_macro_views_$(1)))

$(HANDOFF_BUILD)/$(1)/$(1)_$(2).lib: $(HANDOFF_BUILD)/.stamp/$(1)_$(2)
	@echo "handoff: $(1) Liberty, $(2)"
	@mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/log
	@env FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_SDC=constraints/$(1).sdc FLOW_CORNER=$(2) \
	  HANDOFF_SOURCE=$$(handoff_source_$(1)) HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$(1) \
	  openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_BUILD)/log/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_BUILD)/log/$(1)_$(2).log; exit 1)

$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_early.lib: $(HANDOFF_BUILD)/$(1)/$(1)_$(2).lib ;
endef

# level, mode: the mode's constraints with their port budgets resolved
define handoff_sdc_rules
$(HANDOFF_BUILD)/.stamp/$(1)_$(2)_sdc: $$(handoff_macro_views_$(1)) FORCE
	$$(call stamp,$$@,$$(handoff_source_$(1))/6_final.odb $$(handoff_source_$(1))/6_final.spef \
	  flow/scripts/handoff_sdc.tcl $(openroad_common) flow/$(1)/config.tcl constraints/$(1).sdc \
	  constraints/$(1).$(2).sdc $(handoff_signoff_sdc) $$(handoff_macro_views_$(1)))

$(HANDOFF_BUILD)/$(1)/$(1).$(2).sdc: $(HANDOFF_BUILD)/.stamp/$(1)_$(2)_sdc
	@echo "handoff: $(1) constraints, $(2)"
	@mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/log
	@env FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_SDC=constraints/$(1).sdc HANDOFF_MODE=$(2) \
	  HANDOFF_SOURCE=$$(handoff_source_$(1)) HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$(1) \
	  openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_BUILD)/log/$(1)_$(2)_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_BUILD)/log/$(1)_$(2)_sdc.log; exit 1)
endef

define handoff_level_rules
$(call handoff_copy_rules,$(1),$(1).gds,6_final.gds)
$(call handoff_copy_rules,$(1),$(1).v,6_final.v)
$(call handoff_copy_rules,$(1),$(1).spef,6_final.spef)

$(HANDOFF_BUILD)/.stamp/$(1)_lef: $$(handoff_macro_views_$(1)) FORCE
	$$(call stamp,$$@,$$(handoff_source_$(1))/6_final.odb flow/scripts/handoff_lef.tcl $(openroad_common) \
	  flow/$(1)/config.tcl $$(handoff_macro_views_$(1)))

$(HANDOFF_BUILD)/$(1)/$(1).lef: $(HANDOFF_BUILD)/.stamp/$(1)_lef
	@echo "handoff: $(1) LEF"
	@mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/log
	@env FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) HANDOFF_SOURCE=$$(handoff_source_$(1)) \
	  HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$(1) openroad -threads 1 -no_splash -exit flow/scripts/handoff_lef.tcl \
	  > $(HANDOFF_BUILD)/log/$(1)_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_BUILD)/log/$(1)_lef.log; exit 1)

handoff_files_$(1) := $(foreach name,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner)_early.lib) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc),$(HANDOFF_BUILD)/$(1)/$(name))
endef

$(foreach level,eq_tile romansh_eq,$(eval $(call handoff_level_rules,$(level))) \
  $(foreach corner,$(handoff_corners),$(eval $(call handoff_views_rules,$(level),$(corner)))) \
  $(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

.PHONY: handoff handoff-tile handoff-top
handoff-tile: $(handoff_files_eq_tile)
handoff-top: $(handoff_files_romansh_eq)

handoff: handoff-tile handoff-top
	@cd $(HANDOFF_BUILD) && sha256sum eq_tile/* romansh_eq/* > SHA256SUMS
	@echo "handoff: $(HANDOFF_BUILD) from $(HANDOFF_TILE_SOURCE) and $(HANDOFF_TOP_SOURCE)"

# pin edges of the top's LEF against the interface document
HANDOFF_LEF ?= $(HANDOFF_BUILD)/romansh_eq/romansh_eq.lef

.PHONY: handoff-pins handoff-pins-bad
handoff-pins: $(HANDOFF_LEF)
	@tests/checks/handoff_pins.py --lef $(HANDOFF_LEF) --interface doc/interface.rst

# dec_valid moved to the south edge must fail on that pin.
handoff-pins-bad: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_BUILD)/bad
	@awk -v pin=dec_valid -f tests/cases/handoff_pins/move_to_south.awk $(HANDOFF_LEF) \
	  > $(HANDOFF_BUILD)/bad/romansh_eq.lef || { echo "FAIL handoff-pins-bad: no bad LEF"; exit 1; }
	@tests/checks/expect_fail.sh handoff-pins-bad "dec_valid on the south edge" \
	  tests/checks/handoff_pins.py --lef $(HANDOFF_BUILD)/bad/romansh_eq.lef --interface doc/interface.rst

# the top's timing model against flat timing of the same netlists, one sta session a corner
HANDOFF_TILE_NETLIST ?= $(HANDOFF_TILE_SOURCE)/6_final.v
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE_SOURCE)/6_final.spef
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_SOURCE)/6_final.v
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_SOURCE)/6_final.spef
handoff_liberty_corners := SS:slow FF:fast

.PHONY: handoff-liberty
handoff-liberty: $(foreach corner,$(handoff_corners),$(HANDOFF_BUILD)/romansh_eq/romansh_eq_$(corner).lib)
	@mkdir -p $(HANDOFF_BUILD)/liberty_check
	@cp tests/checks/handoff_liberty.tcl $(HANDOFF_BUILD)/liberty_check/handoff_liberty.tcl
	@status=0; for pair in $(handoff_liberty_corners); do \
	  corner=$${pair%%:*}; view=$${pair##*:}; \
	  env HANDOFF_CORNER=$$corner HANDOFF_RESULTS=$(HANDOFF_BUILD)/liberty_check/flat_$$corner.txt \
	    HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF) \
	    HANDOFF_TILE_NETLIST=$(HANDOFF_TILE_NETLIST) HANDOFF_TILE_SPEF=$(HANDOFF_TILE_SPEF) \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_BUILD)/liberty_check/handoff_liberty.tcl \
	    > $(HANDOFF_BUILD)/liberty_check/flat_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_BUILD)/liberty_check/flat_$$corner.log; echo "FAIL handoff-liberty: sta stopped at $$corner"; exit 1; }; \
	  tests/checks/handoff_liberty.py --liberty $(HANDOFF_BUILD)/romansh_eq/romansh_eq_$$view.lib \
	    --early-liberty $(HANDOFF_BUILD)/romansh_eq/romansh_eq_$${view}_early.lib \
	    --flat $(HANDOFF_BUILD)/liberty_check/flat_$$corner.txt \
	    --table $(HANDOFF_BUILD)/liberty_check/differences_$$corner.tsv || status=1; \
	done; exit $$status

# power of the three states on the final netlists, split by kind
POWER_RESULTS_BUILD ?= $(HANDOFF_BUILD)/power
POWER_RESULTS_MODEL ?= $(HANDOFF_BUILD)/power_model
# the bench, RTL and vectors that give the activity: the repository's, or release 1.1's patched copy
POWER_RESULTS_SOURCE ?= .

.PHONY: power-results
power-results:
	@THREADS=$(HANDOFF_THREADS) tests/checks/handoff_power.sh --top-netlist $(HANDOFF_TOP_NETLIST) \
	  --top-spef $(HANDOFF_TOP_SPEF) --tile-netlist $(HANDOFF_TILE_NETLIST) --tile-spef $(HANDOFF_TILE_SPEF) \
	  --source $(POWER_RESULTS_SOURCE) \
	  --build $(POWER_RESULTS_BUILD) --model $(POWER_RESULTS_MODEL)
