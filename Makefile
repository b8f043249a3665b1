# Lungfish-URA

include flow/config.mk
include tools/tools.mk

BUILD = build/flow
PYTHON_EXE ?= python3
KIT_DIR = $(BUILD)/kit
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_64.toml
RTL_FILES := $(DESIGN_FILES)

# The layout stages read the block's build settings (flow/config.mk) from the
# environment: the memory clock gates (LOW_POWER) and the 64 flows with their
# spare groups (FLOWS).
export LOW_POWER FLOWS

# The split of the aligner's row gates before detailed placement, an attempt
# at the tree's insertion that the layout does not keep, builds in a folder of
# its own with ROW_GATE_SPLIT=1.
ifdef ROW_GATE_SPLIT
BUILD = build/flow-split
export ROW_GATE_SPLIT
endif
# The constraints, and the settings that make passes to them and to the
# stages in the environment, which a stage's signature must see too
STAGE_ENVIRONMENT = $(BUILD)/signatures/environment.txt
CONSTRAINTS = $(wildcard constraints/*.sdc) $(STAGE_ENVIRONMENT)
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
CTS_DB = $(BUILD)/cts/cts.odb
ROUTE_DB = $(BUILD)/route/route.odb
FINAL = $(BUILD)/final/$(DESIGN_NAME)
FINAL_VIEWS = $(FINAL).odb $(FINAL).def $(FINAL).v $(foreach corner,$(CORNERS),$(FINAL)_$(corner).spef)
FINAL_GDS = $(FINAL).gds

.PHONY: setup synth floorplan place timing-place cts route branch-eco final gds ci-flow ci function bench bench-sim model \
  clock-report worst-paths pin-table port-clocks memory-skew memory-skew-global spare-reach spare-table ir-edge \
  scan-shift reset-check power-budget signoff layout-case FORCE views views-check views-check-lef views-check-liberty \
  views-check-sdc views-check-gds

setup: $(KIT_VIEWS)
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
timing-place: $(BUILD)/timing/summary.txt
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_VIEWS)
gds: $(FINAL_GDS)
clock-report: $(BUILD)/checks/clocks.ok
worst-paths: $(BUILD)/checks/worst_paths.ok
port-clocks: $(BUILD)/checks/port_clocks.ok
pin-table: $(BUILD)/checks/pins.txt
ci-flow: $(BUILD)/timing/summary.txt $(BUILD)/checks/func.ok $(BUILD)/checks/shift.ok $(BUILD)/checks/floorplan.ok \
  $(BUILD)/checks/equivalence.ok $(BUILD)/checks/early.ok $(BUILD)/checks/withdrawn_netlist.ok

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

$(STAGE_ENVIRONMENT): FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD_NS=$(CORE_PERIOD_NS) LOW_POWER=$(LOW_POWER) FLOWS=$(FLOWS)$(if $(ROW_GATE_SPLIT), ROW_GATE_SPLIT=$(ROW_GATE_SPLIT))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# kit copy without the withdrawn memory
$(dir $(KIT_DIR))signatures/setup.sha: flow/setup_kit.sh FORCE
	$(sign)
$(KIT_VIEWS) &: $(dir $(KIT_DIR))signatures/setup.sha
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
  flow/scan_stitch.tcl flow/memory_gates.tcl flow/spares.tcl$(if $(ROW_GATE_SPLIT), flow/row_gate_split.tcl) $(CONSTRAINTS) FORCE
	$(sign)
$(PLACE_DB) $(BUILD)/place/placed.def $(PLACED_NETLIST) &: $(BUILD)/signatures/place.sha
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

# reach of the spare groups from every placed cell, and the spare clock gates
# in the routed layout
$(BUILD)/checks/spare_reach.ok: $(PLACED_DEF) $(FINAL).def scripts/spare_reach.py
	@mkdir -p $(@D)
	@python3 scripts/spare_reach.py $(PLACED_DEF) --routed $(FINAL).def > $(@D)/spare_reach.log; status=$$?; cat $(@D)/spare_reach.log; exit $$status
	@touch $@
spare-reach: $(BUILD)/checks/spare_reach.ok

# The table of spare groups in the integration notes, from the final DEF and
# the clock reports
spare-table: $(BUILD)/checks/clocks.ok scripts/spare_table.py
	python3 scripts/spare_table.py $(FINAL).def $(BUILD)/checks/clocks_func_ss_100C_1v60.txt \
	  $(BUILD)/checks/clocks_func_ff_n40C_1v95.txt doc/spare_groups.rst

# equivalence of the placed netlist with the RTL
$(BUILD)/signatures/equivalence.sha: $(PLACED_NETLIST) $(RTL_FILES) tools/equivalence.sh FORCE
	$(sign)
$(BUILD)/checks/equivalence.ok: $(BUILD)/signatures/equivalence.sha
	$(call run_stage,$(@D)/equivalence.log,$(EQUIVALENCE) $(BUILD)/equivalence $(PLACED_NETLIST) $(BUILD)/synth/stages $(KIT_DIR) $(RTL_FILES))
	@touch $@

# the withdrawn 512x32 memory appears in no netlist and no GDS
$(BUILD)/checks/withdrawn_netlist.ok: $(NETLIST) $(PLACED_NETLIST) scripts/check_withdrawn_macro.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(NETLIST) $(PLACED_NETLIST)
	@touch $@
$(BUILD)/checks/withdrawn_final.ok: $(FINAL).v $(FINAL_GDS) scripts/check_withdrawn_macro.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(FINAL).v $(FINAL_GDS)
	@touch $@

# early sign-off: constraints and taps on the placed design
$(BUILD)/signatures/early.sha: $(PLACED_DEF) $(CONSTRAINTS) design.json \
  $(wildcard signoff/*.toml) FORCE
	$(sign)
$(BUILD)/checks/early.ok: $(BUILD)/signatures/early.sha
	@mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D sources=signoff/no_layout.toml --early $(PLACED_DEF) $(SIGNOFF_CORES) \
	  --out $(BUILD)/early
	@touch $@

# The stages from the clock tree on run on more threads; CI stops before them.
$(CTS_DB) $(ROUTE_DB) $(FINAL_VIEWS) $(BUILD)/checks/clocks.ok: LAYOUT_THREADS = 8

# clock trees, memory branches, pclk root delay, repair after the tree
$(BUILD)/signatures/cts.sha: $(PLACE_DB) flow/config.mk flow/kit.tcl flow/cts.tcl \
  flow/memory_ports.tcl flow/memory_skew_release_1_1.txt $(CONSTRAINTS) FORCE
	$(sign)
$(CTS_DB): $(BUILD)/signatures/cts.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) PLACE_DB=$(PLACE_DB) $(LAYOUT) flow/cts.tcl)
	@grep '^cts ' $(@D)/log.txt

# global routing, antennas and detailed routing
$(BUILD)/signatures/route.sha: $(CTS_DB) flow/config.mk flow/kit.tcl flow/route.tcl flow/global_branches.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(ROUTE_DB): $(BUILD)/signatures/route.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) CTS_DB=$(CTS_DB) $(LAYOUT) flow/route.tcl)
	@grep '^global route \|Number of violations\|Found .* violations' $(@D)/log.txt | tail -8

# The branch ECO on the routed database: delay cells, sizes and starts for the
# memory and spare branches that the extracted wires leave early or late,
# and the payload read. It runs in three rounds, each on the last one's
# routed database, since a round's changes and routing move the arrivals
# under the tree nets that the branches share; the third mends only the
# branches near or over their bounds.
BRANCH_ECO_DB = $(BUILD)/branch_eco/route.odb
BRANCH_ECO_2_DB = $(BUILD)/branch_eco_2/route.odb
BRANCH_ECO_INPUTS = flow/kit.tcl flow/branch_eco.tcl flow/memory_ports.tcl flow/memory_skew_release_1_1.txt $(CONSTRAINTS)
$(BUILD)/signatures/branch_eco.sha: $(ROUTE_DB) $(BRANCH_ECO_INPUTS) FORCE
	$(sign)
$(BRANCH_ECO_DB): $(BUILD)/signatures/branch_eco.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) ROUTE_DB=$(ROUTE_DB) ECO_ROUND=1 $(LAYOUT) flow/branch_eco.tcl)
	@grep '^branch eco round 1: .*at most\|payload read\|Number of violations' $(@D)/log.txt | tail -4
$(BUILD)/signatures/branch_eco_2.sha: $(BRANCH_ECO_DB) $(BRANCH_ECO_INPUTS) FORCE
	$(sign)
$(BRANCH_ECO_2_DB): $(BUILD)/signatures/branch_eco_2.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) ROUTE_DB=$(BRANCH_ECO_DB) ECO_ROUND=2 $(LAYOUT) flow/branch_eco.tcl)
	@grep '^branch eco round 2: .*at most\|payload read\|Number of violations' $(@D)/log.txt | tail -4
BRANCH_ECO_3_DB = $(BUILD)/branch_eco_3/route.odb
$(BUILD)/signatures/branch_eco_3.sha: $(BRANCH_ECO_2_DB) $(BRANCH_ECO_INPUTS) FORCE
	$(sign)
$(BRANCH_ECO_3_DB): $(BUILD)/signatures/branch_eco_3.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) ROUTE_DB=$(BRANCH_ECO_2_DB) ECO_ROUND=3 $(LAYOUT) flow/branch_eco.tcl)
	@grep '^branch eco round 3: .*at most\|payload read\|Number of violations' $(@D)/log.txt | tail -4
branch-eco: $(BRANCH_ECO_3_DB)
FINAL_SOURCE_DB = $(BRANCH_ECO_3_DB)

# fill, layer check, final views, parasitics of each corner and their timing
$(BUILD)/signatures/final.sha: $(FINAL_SOURCE_DB) flow/kit.tcl flow/final.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(FINAL_VIEWS) &: $(BUILD)/signatures/final.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) ROUTE_DB=$(FINAL_SOURCE_DB) $(LAYOUT) flow/final.tcl)
	@cat $(@D)/timing.txt

# GDS from the final DEF, the cells' layouts and the memory's
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(KIT_DIR)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT_DIR)/sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
$(BUILD)/signatures/gds.sha: $(FINAL).def scripts/merge_gds.py $(KIT_VIEWS) FORCE
	$(sign)
$(FINAL_GDS): $(BUILD)/signatures/gds.sha
	$(call run_stage,$(@D)/gds.log,python3 scripts/merge_gds.py $(FINAL).def $@ \
	  --tech $(PLATFORM_DIR)/$(PLATFORM).lyt --lef $(GDS_LEFS) --cells $(GDS_CELLS))
	@cat $(@D)/gds.log

# Hand-off views for chip integration
VIEWS_DIR = $(BUILD)/views
MODES = func shift
VIEW_INPUTS = $(FINAL).odb $(foreach corner,$(CORNERS),$(FINAL)_$(corner).spef)
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_NETLISTS = $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_power.v
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_MODELS = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEW_GDS = $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEWS = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_MODELS) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS)

# LEF abstract and netlists
$(BUILD)/signatures/abstract.sha: $(FINAL).odb flow/kit.tcl flow/abstract.tcl FORCE
	$(sign)
$(VIEW_LEF) $(VIEW_NETLISTS) &: $(BUILD)/signatures/abstract.sha
	$(call run_stage,$(VIEWS_DIR)/abstract.log,FINAL_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/abstract.tcl)

# constraints of each mode, as plain SDC
$(BUILD)/signatures/handoff_sdc.sha: $(VIEW_INPUTS) flow/kit.tcl flow/handoff_sdc.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(BUILD)/signatures/handoff_sdc.sha
	$(call run_stage,$(VIEWS_DIR)/sdc_$*.log,MODE=$* FINAL=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/handoff_sdc.tcl)

# timing model of the functional mode at each corner, one session a corner
$(BUILD)/signatures/timing_model.sha: $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc flow/kit.tcl flow/timing_model.tcl FORCE
	$(sign)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD)/signatures/timing_model.sha
	$(call run_stage,$(VIEWS_DIR)/model_$*.log,CORNER=$* FINAL=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/timing_model.tcl)

# GDS and parasitics as the flow wrote them
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/%.spef: $(BUILD)/final/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Each view's own check. They read the views as they stand and rebuild
# nothing, so a damaged view fails here.
VIEW_CHECKS = views-check-lef views-check-liberty views-check-sdc views-check-gds
views: $(VIEWS)
	@ls -l $(VIEWS)
	@$(MAKE) --no-print-directory views-check

views-check:
	@status=0; for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; exit $$status

views-check-lef:
	python3 scripts/check_lef.py $(VIEW_LEF) $(FINAL).def

views-check-gds:
	$(PYTHON_EXE) scripts/check_gds.py $(VIEW_GDS) $(FINAL).def

views-check-liberty:
	@mkdir -p $(VIEWS_DIR)/checks
	@status=0; for corner in $(CORNERS); do \
	  CORNER=$$corner FINAL=$(FINAL) SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc REPORT=$(VIEWS_DIR)/checks/liberty_$$corner.txt \
	    $(LAYOUT) scripts/liberty_timing.tcl > $(VIEWS_DIR)/checks/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/checks/liberty_$$corner.log; status=1; continue; }; \
	  python3 scripts/check_liberty.py $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(VIEWS_DIR)/checks/liberty_$$corner.txt || status=1; \
	done; exit $$status

views-check-sdc:
	@mkdir -p $(VIEWS_DIR)/checks
	@rm -f $(VIEWS_DIR)/checks/slack.txt
	@status=0; for mode in $(MODES); do \
	  for sdc in constraints/$(DESIGN_NAME)_$$mode.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc; do \
	    log=$(VIEWS_DIR)/checks/slack_$${mode}_$$(basename $$(dirname $$sdc)).log; \
	    MODE=$$mode SDC=$$sdc FINAL=$(FINAL) REPORT=$(VIEWS_DIR)/checks/slack.txt \
	      $(LAYOUT) scripts/sdc_slack.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	python3 scripts/check_sdc_slack.py $(VIEWS_DIR)/checks/slack.txt || status=1; exit $$status

# clock trees of the final layout in each mode at each corner
$(BUILD)/signatures/clocks.sha: $(FINAL_VIEWS) scripts/clock_report.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/clocks.ok: $(BUILD)/signatures/clocks.sha
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; for mode in func shift; do for corner in $(CORNERS); do \
	  DB=$(FINAL).odb MODE=$$mode CORNER=$$corner SPEF=$(FINAL)_$$corner.spef \
	    REPORT=$(@D)/clocks_$${mode}_$$corner.txt $(LAYOUT) scripts/clock_report.tcl \
	    > $(@D)/clocks_$${mode}_$$corner.log 2>&1 || { tail -5 $(@D)/clocks_$${mode}_$$corner.log; status=1; }; \
	  grep -h 'flops and latches\|clock pins\|spare groups [0-9]' $(@D)/clocks_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner:/"; \
	done; done; exit $$status
	@touch $@

# worst paths of the final layout in each mode, setup at the slow corner and
# hold at the fast one, with ports, payload read and budgets
WORST_PATH_CORNERS = ss_100C_1v60 ff_n40C_1v95
$(BUILD)/signatures/worst_paths.sha: $(FINAL_VIEWS) scripts/worst_paths.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/worst_paths.ok: $(BUILD)/signatures/worst_paths.sha
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; for mode in func shift; do for corner in $(WORST_PATH_CORNERS); do \
	  DB=$(FINAL).odb MODE=$$mode CORNER=$$corner SPEF=$(FINAL)_$$corner.spef \
	    REPORT=$(@D)/worst_paths_$${mode}_$$corner.txt $(LAYOUT) scripts/worst_paths.tcl \
	    > $(@D)/worst_paths_$${mode}_$$corner.log 2>&1 || { tail -5 $(@D)/worst_paths_$${mode}_$$corner.log; status=1; }; \
	  cat $(@D)/worst_paths_$${mode}_$$corner.txt; \
	done; done; exit $$status
	@touch $@

# pins of the final layout by side, for the integration notes
$(BUILD)/checks/pins.txt: $(FINAL).def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(FINAL).def > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# clock insertion at the port registers and memory clock pins, one corner a session
$(BUILD)/signatures/port_clocks.sha: $(FINAL_VIEWS) scripts/port_clocks.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/port_clocks.ok: $(BUILD)/signatures/port_clocks.sha
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(CORNERS); do \
	  DB=$(FINAL).odb CORNER=$$corner SPEF=$(FINAL)_$$corner.spef REPORT=$(@D)/port_clocks_$$corner.txt \
	    $(LAYOUT) scripts/port_clocks.tcl > $(@D)/port_clocks_$$corner.log 2>&1 || { tail -5 $(@D)/port_clocks_$$corner.log; exit 1; }; \
	  cat $(@D)/port_clocks_$$corner.txt; \
	done
	@touch $@

# Clock skew from each memory clock pin to the registers at its port, one
# corner a session, with the payload read, against release 1.1's final layout
# at the same corner. Release 1.1's reports are kept in flow/, written by the
# same script at release 1.1's commit (flow/memory_skew_release_1_1*.txt).
memory_skew_reference = flow/memory_skew_release_1_1$(if $(filter ss_%,$(1)),,_$(1)).txt
MEMORY_SKEW_REFERENCES = $(foreach corner,$(CORNERS),$(call memory_skew_reference,$(corner)))
$(BUILD)/signatures/memory_skew.sha: $(FINAL_VIEWS) $(MEMORY_SKEW_REFERENCES) scripts/memory_skew.tcl flow/memory_ports.tcl \
  $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/memory_skew.ok: $(BUILD)/signatures/memory_skew.sha
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; $(foreach corner,$(CORNERS), \
	  DB=$(FINAL).odb CORNER=$(corner) SPEF=$(FINAL)_$(corner).spef REFERENCE=$(call memory_skew_reference,$(corner)) \
	    REPORT=$(@D)/memory_skew_$(corner).txt $(LAYOUT) scripts/memory_skew.tcl > $(@D)/memory_skew_$(corner).log 2>&1 \
	    || { tail -5 $(@D)/memory_skew_$(corner).log; status=1; }; \
	  cat $(@D)/memory_skew_$(corner).txt;) \
	exit $$status
	@touch $@
memory-skew: $(BUILD)/checks/memory_skew.ok

# The memory skews on the global routes, before detailed routing, at the
# corners that the route stage times
GLOBAL_ROUTE_CORNERS = ss_100C_1v60 ff_n40C_1v95
$(BUILD)/route/global_route.odb: $(ROUTE_DB) ;
$(BUILD)/checks/memory_skew_global.ok: $(BUILD)/route/global_route.odb $(MEMORY_SKEW_REFERENCES) scripts/memory_skew.tcl \
  flow/memory_ports.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; $(foreach corner,$(GLOBAL_ROUTE_CORNERS), \
	  DB=$(BUILD)/route/global_route.odb CORNER=$(corner) SPEF=$(BUILD)/route/global_route_func_$(corner).spef \
	    REFERENCE=$(call memory_skew_reference,$(corner)) REPORT=$(@D)/memory_skew_global_$(corner).txt \
	    $(LAYOUT) scripts/memory_skew.tcl > $(@D)/memory_skew_global_$(corner).log 2>&1 \
	    || { tail -5 $(@D)/memory_skew_global_$(corner).log; status=1; }; \
	  cat $(@D)/memory_skew_global_$(corner).txt;) \
	exit $$status
	@touch $@
memory-skew-global: $(BUILD)/checks/memory_skew_global.ok

# Static IR drop with the met5 straps fed only at their ends, an estimate for
# the chip's grid. It takes the workload power of each instance from a sign-off
# run's power table; IR_POWER names another run's.
IR_POWER ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/power/instances.tsv
# The gated memories take 2.1 to 2.7 mW each as signed off, so the estimate
# sets each memory to the 5 mW of the specification.
MEMORY_POWER = MACRO_TOTAL_MW=5
ir-edge: $(FINAL).odb scripts/ir_edge.tcl
	@rm -rf $(BUILD)/checks/ir_edge
	$(call run_stage,$(BUILD)/checks/ir_edge.log,DB=$(FINAL).odb POWER=$(IR_POWER) OUT=$(BUILD)/checks/ir_edge \
	  $(MEMORY_POWER) $(LAYOUT) scripts/ir_edge.tcl)
	@cat $(BUILD)/checks/ir_edge/ir_edge.txt

# Power of the final layout by unit and kind, from a sign-off run's power
# table and workload activity; POWER_RUN names the run's folder.
POWER_RUN ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
power-budget: $(FINAL).v scripts/power_budget.py
	@mkdir -p $(BUILD)/checks
	python3 scripts/power_budget.py $(FINAL).v $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  --rst > $(BUILD)/checks/power_budget.txt
	@cat $(BUILD)/checks/power_budget.txt

# The scan shift simulation and the four-state reset check have targets of
# their own, with commands from tools/; without a command a sign-off run fails
# at them.
SCAN_SHIFT_CHECK ?=
RESET_CHECK ?=
scan-shift:
	@test -n "$(SCAN_SHIFT_CHECK)" || { echo "scan shift simulation: no command set"; exit 1; }
	$(SCAN_SHIFT_CHECK)
reset-check:
	@test -n "$(RESET_CHECK)" || { echo "four-state reset check: no command set"; exit 1; }
	$(RESET_CHECK)

# Whole sign-off: the flow from synthesis to GDS, the sign-off command, then
# the project's own checks. Every part runs, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
# Feed points of the sign-off ir check at both ends of every met5 strap, where
# the chip's grid joins them, from the final DEF
STRAP_END_SOURCES = $(BUILD)/signoff/strap_end_sources.toml
$(STRAP_END_SOURCES): $(FINAL).def scripts/strap_end_sources.py
	@mkdir -p $(@D)
	python3 scripts/strap_end_sources.py $(FINAL).def $@

OWN_CHECKS = $(BUILD)/checks/clocks.ok $(BUILD)/checks/worst_paths.ok $(BUILD)/checks/port_clocks.ok \
  $(BUILD)/checks/pins.txt $(BUILD)/checks/floorplan.ok $(BUILD)/checks/withdrawn_final.ok \
  scan-shift reset-check views ir-edge $(BUILD)/checks/memory_skew.ok $(BUILD)/checks/spare_reach.ok \
  $(BUILD)/checks/memory_skew_global.ok
signoff: $(NETLIST) $(FINAL_GDS) $(VIEWS) $(STRAP_END_SOURCES)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# landing checks: the function checks of the sign-off command, and the flow to
# placement with early sign-off, side by side after the kit copy. The sign-off
# command takes SIGNOFF_JOBS cores, and the layout stages their usual thread
# count.
SIGNOFF_JOBS =
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
ci: setup
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse SIGNOFF_JOBS=8 function ci-flow

function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
	  $(SIGNOFF_CORES) --out build/signoff-function

# every bench run in the simulator, two-state, for work on the RTL
BENCH_DESIGN = design.json
BENCH_DIR = build/bench
BENCH_RUNS =

bench: $(BENCH_DESIGN)
	$(BENCH) $(BENCH_DIR) $(BENCH_DESIGN) $(BENCH_RUNS)
bench-sim: $(BENCH_DESIGN)

# one layout session on a script of tests/cases/, for the faults that damage
# a built database
layout-case:
	@test -n "$(CASE)" || { echo "layout-case: no CASE script given"; exit 1; }
	$(LAYOUT) $(CASE)

# Murphi models of the reorder protocol, outside CI
model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

FORCE:
