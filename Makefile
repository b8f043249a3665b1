# Lungfish-URA

include flow/config.mk
include tools/tools.mk

BUILD = build/flow
KIT_DIR = $(BUILD)/kit
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
CONSTRAINTS = $(wildcard constraints/*.sdc)
KIT_VIEWS = $(KIT_DIR)/sram/macros.txt \
  $(KIT_DIR)/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(KIT_DIR)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

export PLATFORM_DIR KIT_DIR MACRO_HALO_UM SCAN_CHAINS SIGNAL_LAYERS CLOCK_LAYERS
export TMPDIR = /tmp

NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DB = $(BUILD)/floorplan/floorplan.odb
PLACE_DB = $(BUILD)/place/place.odb
PLACED_DEF = $(BUILD)/place/placed.def
PLACED_NETLIST = $(BUILD)/place/placed.v

.PHONY: setup synth floorplan place timing-place ci-flow FORCE

setup: $(KIT_VIEWS)
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
timing-place: $(BUILD)/timing/summary.txt
ci-flow: $(BUILD)/timing/summary.txt $(BUILD)/checks/func.ok $(BUILD)/checks/shift.ok $(BUILD)/checks/floorplan.ok \
  $(BUILD)/checks/equivalence.ok $(BUILD)/checks/early.ok

# Each stage depends on a signature of its inputs' content, which is rewritten
# only when the content changes, so a touched but unchanged file rebuilds nothing.
define sign
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its log (first argument) and shows the log's end when it fails.
define run_stage
	@mkdir -p $(dir $(1))
	@rm -f $@
	@echo "$(1)"
	@$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# kit copy without the withdrawn memory
$(BUILD)/signatures/setup.sha: flow/setup_kit.sh FORCE
	$(sign)
$(KIT_VIEWS) &: $(BUILD)/signatures/setup.sha
	flow/setup_kit.sh $(KIT_DIR)

# synthesis
$(BUILD)/signatures/synth.sha: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(KIT_VIEWS) FORCE
	$(sign)
$(NETLIST): $(BUILD)/signatures/synth.sha
	$(call run_stage,$(@D)/log.txt,$(SYNTHESIS) $(@D) $(KIT_DIR) $(SDC_FUNC) $(RTL_FILES))

# floorplan, power grid, pins and scan flops
$(BUILD)/signatures/floorplan.sha: $(NETLIST) flow/config.mk flow/kit.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(FLOORPLAN_DB): $(BUILD)/signatures/floorplan.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl)

# global placement, scan chains, repair and legalization
$(BUILD)/signatures/place.sha: $(FLOORPLAN_DB) flow/config.mk flow/kit.tcl flow/place.tcl \
  flow/scan_stitch.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(BUILD)/signatures/place.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) FLOORPLAN_DB=$(FLOORPLAN_DB) $(LAYOUT) flow/place.tcl)

# timing after placement
$(BUILD)/signatures/timing.sha: $(PLACE_DB) flow/kit.tcl flow/timing.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/timing/summary.txt: $(BUILD)/signatures/timing.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) PLACE_DB=$(PLACE_DB) $(LAYOUT) flow/timing.tcl)
	@cat $@

# checks of the placed design in each mode: constraints, macros, supplies
$(BUILD)/signatures/checks.sha: $(PLACE_DB) flow/kit.tcl flow/checks.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/%.ok: $(BUILD)/signatures/checks.sha
	$(call run_stage,$(@D)/$*.log,MODE=$* PLACE_DB=$(PLACE_DB) $(LAYOUT) flow/checks.tcl)
	@touch $@

# floorplan and scan targets
$(BUILD)/signatures/floorplan_targets.sha: $(PLACED_DEF) scripts/check_floorplan.py flow/config.mk $(KIT_VIEWS) FORCE
	$(sign)
$(BUILD)/checks/floorplan.ok: $(BUILD)/signatures/floorplan_targets.sha
	@mkdir -p $(@D)
	python3 scripts/check_floorplan.py $(PLACED_DEF) | tee $(@D)/floorplan.log
	@touch $@

# equivalence of the placed netlist with the RTL
$(BUILD)/signatures/equivalence.sha: $(PLACED_NETLIST) $(RTL_FILES) tools/equivalence.sh FORCE
	$(sign)
$(BUILD)/checks/equivalence.ok: $(BUILD)/signatures/equivalence.sha
	$(call run_stage,$(@D)/equivalence.log,$(EQUIVALENCE) $(BUILD)/equivalence $(PLACED_NETLIST) $(BUILD)/synth/stages $(KIT_DIR) $(RTL_FILES))
	@touch $@

# early sign-off: constraints and taps on the placed design
$(BUILD)/signatures/early.sha: $(PLACED_DEF) $(CONSTRAINTS) design.json $(wildcard signoff/*.toml) FORCE
	$(sign)
$(BUILD)/checks/early.ok: $(BUILD)/signatures/early.sha
	@mkdir -p $(@D)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out $(BUILD)/early
	@touch $@

FORCE:
