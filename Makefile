# Lungfish-URA

include flow/config.mk
include tools/tools.mk

BUILD = build/flow
PYTHON_EXE ?= python3
KIT_DIR = $(BUILD)/kit
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

# Release 1.1 is an ECO on the routed database of release 1.0. With ECO=1 the
# targets below work in its own build folder, on a patched copy of the RTL and
# bench, and with its own sign-off configuration.
RELEASE_1_0 = build/flow
ECO_PATCH = eco/release_1_1.patch
ifdef ECO
BUILD = build/eco
KIT_DIR = $(RELEASE_1_0)/kit
ECO_SOURCE = $(BUILD)/src
SOURCE_PATCHES = $(ECO_PATCH)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
endif

# Release 2.0, the 90 MHz grade: release 1.1's function synthesized and laid
# out afresh with clk_core at 11.111 ns. GRADE=90mhz selects its build folder,
# its copy of the RTL and bench (release 1.1's patch, then the grade's own if
# there is one) whose design description gives clk_core 11.111 ns, the period
# of the constraints, and its sign-off configuration. Nothing else differs.
GRADE_PATCH = eco/grade_90mhz.patch
ifdef GRADE
ifneq ($(GRADE),90mhz)
$(error GRADE=$(GRADE) is not a grade of this design; the one grade is 90mhz)
endif
ifdef ECO
$(error ECO and GRADE select different releases; give one)
endif
BUILD = build/g90
KIT_DIR = $(RELEASE_1_0)/kit
ECO_SOURCE = $(BUILD)/src
SOURCE_PATCHES = $(ECO_PATCH) $(wildcard $(GRADE_PATCH))
SOURCE_ARGS = --clock clk_core=$(GRADE_PERIOD_NS)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(GRADE).toml
CORE_PERIOD_NS = $(GRADE_PERIOD_NS)
EAST_TARGET_NS = 1.8
export CORE_PERIOD_NS
endif
# Release 1.2, the low-power build: release 1.1's function at 75 MHz with
# clock gates at the memory ports and on the register groups of the units
# that had none, laid out afresh on release 1.0's floorplan. LOW_POWER=1
# selects its build folder, its copy of the RTL and bench (release 1.1's
# patch, then its own), and its sign-off configuration. Its layout stages
# see LOW_POWER in the environment, for the placement of the memory gates.
LOW_POWER_PATCH = eco/release_1_2.patch
ifdef LOW_POWER
ifneq ($(LOW_POWER),1)
$(error LOW_POWER=$(LOW_POWER) is not a setting of this design; give LOW_POWER=1)
endif
ifneq ($(ECO)$(GRADE),)
$(error LOW_POWER, ECO and GRADE select different releases; give one)
endif
BUILD = build/lp
KIT_DIR = $(RELEASE_1_0)/kit
ECO_SOURCE = $(BUILD)/src
SOURCE_PATCHES = $(ECO_PATCH) $(LOW_POWER_PATCH)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_low_power.toml
export LOW_POWER
endif
# Release 3.0, the 64-flow derivative: release 1.2 with FLOWS at 64, laid out
# afresh on an outline of its own with spare cells. It takes every setting of
# release 1.2's layout, so it is built with LOW_POWER=1 FLOWS=64, and its
# layout stages see both in the environment.
DERIVATIVE_PATCH = eco/release_3_0.patch
ifdef FLOWS
ifneq ($(FLOWS),64)
$(error FLOWS=$(FLOWS) is not a derivative of this design; the one derivative is FLOWS=64)
endif
ifndef LOW_POWER
$(error the 64-flow derivative takes release 1.2's settings; give LOW_POWER=1 FLOWS=64)
endif
BUILD = build/f64
ECO_SOURCE = $(BUILD)/src
SOURCE_PATCHES = $(ECO_PATCH) $(LOW_POWER_PATCH) $(DERIVATIVE_PATCH)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_64.toml
export FLOWS
# The split of the aligner's row gates before detailed placement, an attempt
# at the tree's insertion that release 3.0 does not keep (run record of the
# derivative), builds in a folder of its own with ROW_GATE_SPLIT=1.
ifdef ROW_GATE_SPLIT
BUILD = build/f64-split
export ROW_GATE_SPLIT
endif
endif
# Release 3.1: a lost credit raises the ERROR interrupt cause and the ID
# reads version 4, as a metal-only ECO on release 3.0's final database. It is
# built with LOW_POWER=1 FLOWS=64 METAL_ECO=1 in its own folder, on a copy of
# the RTL and bench with release 3.0's patches and its own.
METAL_ECO_PATCH = eco/release_3_1.patch
ifdef METAL_ECO
ifneq ($(METAL_ECO),1)
$(error METAL_ECO=$(METAL_ECO) is not a setting of this design; give METAL_ECO=1)
endif
ifneq ($(FLOWS),64)
$(error release 3.1 is an ECO on release 3.0; give LOW_POWER=1 FLOWS=64 METAL_ECO=1)
endif
ifdef ROW_GATE_SPLIT
$(error ROW_GATE_SPLIT is an attempt on release 3.0's layout, not a setting of release 3.1)
endif
RELEASE_3_0 = build/f64
BUILD = build/m31
SOURCE_PATCHES = $(ECO_PATCH) $(LOW_POWER_PATCH) $(DERIVATIVE_PATCH) $(METAL_ECO_PATCH)
RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_64_eco.toml
METAL_ECO_DB = $(BUILD)/metal_eco/route.odb
SPARES_USED = $(BUILD)/metal_eco/spares_used.txt
export METAL_ECO
endif
# the east port aim of the grade, for the stages that place and repair only
STAGE_AIMS = $(if $(EAST_TARGET_NS),EAST_TARGET_NS=$(EAST_TARGET_NS))
# release 1.2's payload read budget, for the repair after the tree and on the
# global routes
PAYLOAD_READ_NS = 10.9
REPAIR_AIMS = $(STAGE_AIMS) $(if $(LOW_POWER),PAYLOAD_READ_NS=$(PAYLOAD_READ_NS))
GRADE_PERIOD_NS = 11.111
ifndef RTL_FILES
RTL_FILES := $(DESIGN_FILES)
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
PLACED_DEF = $(if $(METAL_ECO),$(RELEASE_3_0),$(BUILD))/place/placed.def
PLACED_NETLIST = $(BUILD)/place/placed.v
CTS_DB = $(BUILD)/cts/cts.odb
ROUTE_DB = $(BUILD)/route/route.odb
FINAL = $(BUILD)/final/$(DESIGN_NAME)
FINAL_VIEWS = $(FINAL).odb $(FINAL).def $(FINAL).v $(foreach corner,$(CORNERS),$(FINAL)_$(corner).spef)
FINAL_GDS = $(FINAL).gds

.PHONY: metal-eco masks metal-eco-report function-metal-eco ci-release-3-1 memory-skew-global spare-table branch-eco ci-release-1-0 ci-release-1-1 ci-release-2-0 ci-release-1-2 ci-release-3-0 function-release-1-0 eco eco-source eco-endpoints layout-case function-eco function-grade function-low-power function-derivative spare-reach grade-budget power-budget unit-equivalence setup synth floorplan place timing-place ci-flow ci function bench model \
  cts route final gds clock-report worst-paths pin-table port-clocks memory-skew ir-edge scan-shift reset-check signoff FORCE \
  views views-check views-check-lef views-check-liberty views-check-sdc views-check-gds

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
	@echo "CORE_PERIOD_NS=$(CORE_PERIOD_NS) EAST_TARGET_NS=$(EAST_TARGET_NS)$(if $(LOW_POWER), LOW_POWER=$(LOW_POWER) PAYLOAD_READ_NS=$(PAYLOAD_READ_NS))$(if $(FLOWS), FLOWS=$(FLOWS))$(if $(ROW_GATE_SPLIT), ROW_GATE_SPLIT=$(ROW_GATE_SPLIT))" > $@.new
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
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) NETLIST=$(NETLIST) $(STAGE_AIMS) $(LAYOUT) flow/floorplan.tcl)

# global placement, scan chains, repair and legalization
$(BUILD)/signatures/place.sha: $(FLOORPLAN_DB) flow/config.mk flow/kit.tcl flow/place.tcl \
  flow/scan_stitch.tcl $(if $(LOW_POWER),flow/memory_gates.tcl) $(if $(FLOWS),flow/spares.tcl)$(if $(ROW_GATE_SPLIT), flow/row_gate_split.tcl) $(CONSTRAINTS) FORCE
	$(sign)
$(PLACE_DB) $(BUILD)/place/placed.def $(PLACED_NETLIST) &: $(BUILD)/signatures/place.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) FLOORPLAN_DB=$(FLOORPLAN_DB) $(STAGE_AIMS) $(LAYOUT) flow/place.tcl)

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

# reach of the derivative's spare groups from every placed cell, and its
# spare clock gates in the routed layout
ifndef METAL_ECO
$(BUILD)/checks/spare_reach.ok: $(PLACED_DEF) $(FINAL).def scripts/spare_reach.py
	@mkdir -p $(@D)
	@python3 scripts/spare_reach.py $(PLACED_DEF) --routed $(FINAL).def > $(@D)/spare_reach.log; status=$$?; cat $(@D)/spare_reach.log; exit $$status
	@touch $@
else
# Release 3.1 has no placed DEF of its own: the groups, their ties and reach
# are read from the ECO's final DEF, where the cells that the ECO used must be
# wired as its list says.
$(BUILD)/checks/spare_reach.ok: $(FINAL).def $(SPARES_USED) scripts/spare_reach.py
	@mkdir -p $(@D)
	@python3 scripts/spare_reach.py $(FINAL).def --routed $(FINAL).def --used $(SPARES_USED) > $(@D)/spare_reach.log; \
	  status=$$?; cat $(@D)/spare_reach.log; exit $$status
	@touch $@
endif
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
$(BUILD)/signatures/early.sha: $(PLACED_DEF) $(CONSTRAINTS) design.json $(if $(ECO_SOURCE),$(ECO_SOURCE)/design.json) \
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
  $(if $(LOW_POWER),flow/memory_ports.tcl flow/memory_skew_release_1_1.txt) $(CONSTRAINTS) FORCE
	$(sign)
$(CTS_DB): $(BUILD)/signatures/cts.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) PLACE_DB=$(PLACE_DB) $(REPAIR_AIMS) $(LAYOUT) flow/cts.tcl)
	@grep '^cts ' $(@D)/log.txt

# The patched copy of the RTL and bench of release 1.1 and of the grade
ifdef ECO_SOURCE
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
$(BUILD)/signatures/eco_source.sha: $(SOURCE_PATCHES) design.json scripts/eco_source.py $(DESIGN_FILES) $(BENCH_SOURCES) FORCE
	$(sign)
$(RTL_FILES) $(ECO_SOURCE)/design.json &: $(BUILD)/signatures/eco_source.sha
	python3 scripts/eco_source.py $(SOURCE_PATCHES) $(ECO_SOURCE) $(SOURCE_ARGS)
endif

ifndef ECO
# global routing, antennas and detailed routing
$(BUILD)/signatures/route.sha: $(CTS_DB) flow/config.mk flow/kit.tcl flow/route.tcl $(if $(FLOWS),flow/global_branches.tcl) $(CONSTRAINTS) FORCE
	$(sign)
$(ROUTE_DB): $(BUILD)/signatures/route.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) CTS_DB=$(CTS_DB) $(REPAIR_AIMS) $(LAYOUT) flow/route.tcl)
	@grep '^global route \|Number of violations\|Found .* violations' $(@D)/log.txt | tail -8
else
# Release 1.1: the ECO on release 1.0's final database in place of the stages
# up to routing
START_DB = $(RELEASE_1_0)/final/$(DESIGN_NAME).odb
$(START_DB) $(RELEASE_1_0)/place/chains.txt: FORCE
	$(MAKE) --no-print-directory ECO= $@

$(BUILD)/signatures/eco.sha: $(START_DB) eco/eco.tcl flow/config.mk flow/kit.tcl $(CONSTRAINTS) FORCE
	$(sign)
$(ROUTE_DB): $(BUILD)/signatures/eco.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) START_DB=$(START_DB) $(LAYOUT) eco/eco.tcl)
	@grep '^eco: \|Number of violations' $(@D)/log.txt

# The ECO keeps every scan flop in its chain, so the chain record is 1.0's.
$(BUILD)/place/chains.txt: $(RELEASE_1_0)/place/chains.txt
	@mkdir -p $(@D)
	cp $< $@
scan-shift: $(BUILD)/place/chains.txt

# slack at the registers that the ECO changed or feeds anew, in both releases
eco-endpoints: $(FINAL_VIEWS)
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/eco_endpoints_*.txt
	@for release in $(RELEASE_1_0) $(BUILD); do for corner in $(WORST_PATH_CORNERS); do \
	  report=$(BUILD)/checks/eco_endpoints_$$(basename $$release).txt; \
	  DB=$$release/final/$(DESIGN_NAME).odb MODE=func CORNER=$$corner SPEF=$$release/final/$(DESIGN_NAME)_$$corner.spef \
	    REPORT=$$report $(LAYOUT) scripts/eco_endpoints.tcl > $(BUILD)/checks/eco_endpoints.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/eco_endpoints.log; exit 1; }; \
	done; done
	@for report in $(BUILD)/checks/eco_endpoints_*.txt; do echo "$$report"; cat $$report; done
endif

# Release 3.1: the metal-only ECO on release 3.0's final database in place of
# the stages up to the branch ECO. It writes the database that the final stage
# takes, and the list of the spare cells that it used with their connections.
ifdef METAL_ECO
START_DB = $(RELEASE_3_0)/final/$(DESIGN_NAME).odb
START_DEF = $(RELEASE_3_0)/final/$(DESIGN_NAME).def
RELEASE_3_0_GDS = $(RELEASE_3_0)/final/$(DESIGN_NAME).gds
$(START_DB) $(START_DEF) $(RELEASE_3_0_GDS) $(RELEASE_3_0)/place/chains.txt $(RELEASE_3_0)/place/placed.def: FORCE
	$(MAKE) --no-print-directory METAL_ECO= $@

METAL_ECO_DIR = $(BUILD)/metal_eco
METAL_ECO_SCRIPTS = eco/release_3_1.tcl eco/release_3_1_route.tcl eco/release_3_1_finish.tcl scripts/splice_routes.py
$(BUILD)/signatures/metal_eco.sha: $(START_DB) $(METAL_ECO_SCRIPTS) $(wildcard eco/release_3_1_release.txt) flow/kit.tcl \
  $(CONSTRAINTS) FORCE
	$(sign)
$(METAL_ECO_DB) $(SPARES_USED) &: $(BUILD)/signatures/metal_eco.sha
	$(call run_stage,$(METAL_ECO_DIR)/log.txt,FLOW_OUT=$(METAL_ECO_DIR) START_DB=$(START_DB) $(LAYOUT) eco/release_3_1.tcl)
	@grep '^metal eco: ' $(METAL_ECO_DIR)/log.txt
	$(call run_stage,$(METAL_ECO_DIR)/route.log,FLOW_OUT=$(METAL_ECO_DIR) PATCHED_DEF=$(METAL_ECO_DIR)/patched.def \
	  CHANGED_NETS=$(METAL_ECO_DIR)/changed_nets.txt BRANCHES=$(METAL_ECO_DIR)/branches.txt \
	  RELEASE=$(wildcard eco/release_3_1_release.txt) $(LAYOUT) eco/release_3_1_route.tcl)
	@grep '^metal eco route: \|Number of violations' $(METAL_ECO_DIR)/route.log | tail -4
	python3 scripts/splice_routes.py $(METAL_ECO_DIR)/patched.def $(METAL_ECO_DIR)/routed_changes.def \
	  $(METAL_ECO_DIR)/spliced.def --nets $(METAL_ECO_DIR)/changed_nets.txt --branches $(METAL_ECO_DIR)/branches.txt
	$(call run_stage,$(METAL_ECO_DIR)/finish.log,FLOW_OUT=$(METAL_ECO_DIR) SPLICED_DEF=$(METAL_ECO_DIR)/spliced.def \
	  CHANGED_NETS=$(METAL_ECO_DIR)/changed_nets.txt $(LAYOUT) eco/release_3_1_finish.tcl)
	@grep '^metal eco: ' $(METAL_ECO_DIR)/finish.log
metal-eco: $(METAL_ECO_DB)

# The ECO keeps every scan flop in its chain and every cell in its place, so
# the chain record and the placed floorplan are release 3.0's.
$(BUILD)/place/chains.txt: $(RELEASE_3_0)/place/chains.txt
	@mkdir -p $(@D)
	cp $< $@
scan-shift: $(BUILD)/place/chains.txt

# The masks below mcon: the merged li1 of both GDS files must be equal. The
# other layers' differences are counted for the record.
$(BUILD)/checks/masks.ok: $(FINAL_GDS) $(RELEASE_3_0_GDS) scripts/mask_xor.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/mask_xor.py $(RELEASE_3_0_GDS) $(FINAL_GDS) --same li1 \
	  --report mcon met1 via met2 via2 met3 via3 met4 via4 met5 > $(@D)/masks.txt; status=$$?; cat $(@D)/masks.txt; exit $$status
	@touch $@
masks: $(BUILD)/checks/masks.ok

# Slew, load and wire of the changed nets and timing of the new paths, in
# both releases at ss and ff, one corner a session, for the run record
metal-eco-report: $(FINAL_VIEWS) $(SPARES_USED) scripts/metal_eco_report.tcl
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/metal_eco_*.txt
	@for release in $(RELEASE_3_0) $(BUILD); do for corner in $(WORST_PATH_CORNERS); do \
	  report=$(BUILD)/checks/metal_eco_$$(basename $$release)_$$corner.txt; \
	  DB=$$release/final/$(DESIGN_NAME).odb CORNER=$$corner SPEF=$$release/final/$(DESIGN_NAME)_$$corner.spef \
	    NETS=$(METAL_ECO_DIR)/changed_nets.txt REPORT=$$report $(LAYOUT) scripts/metal_eco_report.tcl \
	    > $$report.log 2>&1 || { tail -5 $$report.log; exit 1; }; \
	  echo "$$report"; cat $$report; \
	done; done
endif

# The derivative's branch ECO on the routed database: delay cells for the
# memory and spare branches that the extracted wires leave early
ifdef FLOWS
BRANCH_ECO_DB = $(BUILD)/branch_eco/route.odb
$(BUILD)/signatures/branch_eco.sha: $(ROUTE_DB) flow/kit.tcl flow/branch_eco.tcl flow/memory_ports.tcl \
  flow/memory_skew_release_1_1.txt $(CONSTRAINTS) FORCE
	$(sign)
$(BRANCH_ECO_DB): $(BUILD)/signatures/branch_eco.sha
	$(call run_stage,$(@D)/log.txt,FLOW_OUT=$(@D) ROUTE_DB=$(ROUTE_DB) $(LAYOUT) flow/branch_eco.tcl)
	@grep '^branch eco: .*at most\|Number of violations' $(@D)/log.txt | tail -3
branch-eco: $(BRANCH_ECO_DB)
endif
FINAL_SOURCE_DB = $(if $(METAL_ECO),$(METAL_ECO_DB),$(if $(FLOWS),$(BRANCH_ECO_DB),$(ROUTE_DB)))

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

# The 90 MHz grade's budget: a final layout (release 1.1's with ECO=1) timed
# at ss with the grade's period, every endpoint under 0.3 ns listed
grade-budget: $(FINAL_VIEWS)
	@mkdir -p $(BUILD)/checks
	$(call run_stage,$(BUILD)/checks/grade_budget.log,CORE_PERIOD_NS=$(GRADE_PERIOD_NS) DB=$(FINAL).odb \
	  SPEF=$(FINAL)_ss_100C_1v60.spef REPORT=$(BUILD)/checks/grade_budget.txt $(LAYOUT) scripts/grade_budget.tcl)
	@grep '^#' $(BUILD)/checks/grade_budget.txt
	@sed -n '/^## worst slack by kind/,$$p' $(BUILD)/checks/grade_budget.txt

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
# corner a session, against release 1.1's final layout at the same corner,
# with the payload read. MEMORY_SKEW_REFERENCE names another build's final
# views of release 1.1.
ifdef LOW_POWER
RELEASE_1_1_FINAL = build/eco/final/$(DESIGN_NAME)
MEMORY_SKEW_REFERENCE ?= $(RELEASE_1_1_FINAL)
MEMORY_SKEW_VIEWS = $(MEMORY_SKEW_REFERENCE).odb $(foreach corner,$(CORNERS),$(MEMORY_SKEW_REFERENCE)_$(corner).spef)
ifeq ($(MEMORY_SKEW_REFERENCE),$(RELEASE_1_1_FINAL))
$(MEMORY_SKEW_VIEWS) &: FORCE
	$(MAKE) --no-print-directory LOW_POWER= FLOWS= METAL_ECO= ECO=1 final
endif
$(BUILD)/signatures/memory_skew.sha: $(FINAL_VIEWS) $(MEMORY_SKEW_VIEWS) scripts/memory_skew.tcl flow/memory_ports.tcl \
  $(CONSTRAINTS) FORCE
	$(sign)
$(BUILD)/checks/memory_skew.ok: $(BUILD)/signatures/memory_skew.sha
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; for corner in $(CORNERS); do \
	  reference=$(@D)/memory_skew_release_1_1_$$corner; \
	  DB=$(MEMORY_SKEW_REFERENCE).odb CORNER=$$corner SPEF=$(MEMORY_SKEW_REFERENCE)_$$corner.spef REPORT=$$reference.txt \
	    $(LAYOUT) scripts/memory_skew.tcl > $$reference.log 2>&1 || { tail -5 $$reference.log; status=1; continue; }; \
	  DB=$(FINAL).odb CORNER=$$corner SPEF=$(FINAL)_$$corner.spef REFERENCE=$$reference.txt REPORT=$(@D)/memory_skew_$$corner.txt \
	    $(LAYOUT) scripts/memory_skew.tcl > $(@D)/memory_skew_$$corner.log 2>&1 || { tail -5 $(@D)/memory_skew_$$corner.log; status=1; }; \
	  cat $(@D)/memory_skew_$$corner.txt; \
	done; exit $$status
	@touch $@
memory-skew: $(BUILD)/checks/memory_skew.ok

# The derivative's memory skews on the global routes, before detailed routing,
# at the corners that the route stage times
ifdef FLOWS
GLOBAL_ROUTE_CORNERS = ss_100C_1v60 ff_n40C_1v95
$(BUILD)/route/global_route.odb: $(ROUTE_DB) ;
$(BUILD)/checks/memory_skew_global.ok: $(BUILD)/route/global_route.odb $(MEMORY_SKEW_VIEWS) scripts/memory_skew.tcl \
  flow/memory_ports.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@rm -f $@
	@status=0; for corner in $(GLOBAL_ROUTE_CORNERS); do \
	  reference=$(@D)/memory_skew_global_release_1_1_$$corner; \
	  DB=$(MEMORY_SKEW_REFERENCE).odb CORNER=$$corner SPEF=$(MEMORY_SKEW_REFERENCE)_$$corner.spef REPORT=$$reference.txt \
	    $(LAYOUT) scripts/memory_skew.tcl > $$reference.log 2>&1 || { tail -5 $$reference.log; status=1; continue; }; \
	  DB=$(BUILD)/route/global_route.odb CORNER=$$corner SPEF=$(BUILD)/route/global_route_func_$$corner.spef \
	    REFERENCE=$$reference.txt REPORT=$(@D)/memory_skew_global_$$corner.txt \
	    $(LAYOUT) scripts/memory_skew.tcl > $(@D)/memory_skew_global_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/memory_skew_global_$$corner.log; status=1; }; \
	  cat $(@D)/memory_skew_global_$$corner.txt; \
	done; exit $$status
	@touch $@
memory-skew-global: $(BUILD)/checks/memory_skew_global.ok
endif
else
memory-skew:
	@echo "memory-skew: the memory clock gates are in release 1.2 only; give LOW_POWER=1"; exit 1
endif

# Static IR drop with the met5 straps fed only at their ends, an estimate for
# the chip's grid. It takes the workload power of each instance from a sign-off
# run's power table; IR_POWER names another run's.
IR_POWER ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/power/instances.tsv
# Added to each memory's own Liberty power (2.9 mW), as power.macro_mw of the
# sign-off limits is, to make up the 5 mW estimate. The 90 MHz grade sets each
# memory to the 6 mW estimate at that clock instead.
MEMORY_POWER_ESTIMATE_MW = 2.1
MEMORY_POWER = MACRO_ESTIMATE_MW=$(MEMORY_POWER_ESTIMATE_MW)
ifdef GRADE
MEMORY_POWER = MACRO_TOTAL_MW=6
endif
# Release 1.2's gated memories take 2.1 to 2.7 mW each as signed off, so its
# estimate sets each memory to the 5 mW of the specification.
ifdef LOW_POWER
MEMORY_POWER = MACRO_TOTAL_MW=5
endif
ir-edge: $(FINAL).odb scripts/ir_edge.tcl
	@rm -rf $(BUILD)/checks/ir_edge
	$(call run_stage,$(BUILD)/checks/ir_edge.log,DB=$(FINAL).odb POWER=$(IR_POWER) OUT=$(BUILD)/checks/ir_edge \
	  $(MEMORY_POWER) $(LAYOUT) scripts/ir_edge.tcl)
	@cat $(BUILD)/checks/ir_edge/ir_edge.txt

# Sequential proofs of release 1.2's changed units against release 1.1, on
# copies made from the patches as they stand. Each proof has its own time
# limit (BUDGET_S, 1800 s), and the table is in build/unit-proof/units/summary.txt.
UNIT_PROOF_DIR = build/unit-proof
unit-equivalence:
	python3 scripts/eco_source.py $(ECO_PATCH) $(UNIT_PROOF_DIR)/release_1_1
	python3 scripts/eco_source.py $(ECO_PATCH) $(LOW_POWER_PATCH) $(UNIT_PROOF_DIR)/release_1_2
	$(UNIT_EQUIVALENCE) $(UNIT_PROOF_DIR)/units $(UNIT_PROOF_DIR)/release_1_1 $(UNIT_PROOF_DIR)/release_1_2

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

# Release 1.0 is signed off first, then the ECO of release 1.1 is built on its
# database and signed off with its own configuration, then release 2.0,
# release 1.2 and release 3.0, each in its own build folder. The ECO leaves
# the floorplan as it was, which its frozen check holds, so the floorplan
# check runs on every release but release 1.1.
OWN_CHECKS = $(BUILD)/checks/clocks.ok $(BUILD)/checks/worst_paths.ok $(BUILD)/checks/port_clocks.ok \
  $(BUILD)/checks/pins.txt $(if $(ECO),,$(BUILD)/checks/floorplan.ok) $(BUILD)/checks/withdrawn_final.ok \
  scan-shift reset-check views ir-edge $(if $(LOW_POWER),$(BUILD)/checks/memory_skew.ok) \
  $(if $(LOW_POWER),$(if $(FLOWS),$(BUILD)/checks/spare_reach.ok,unit-equivalence)) \
  $(if $(FLOWS),$(if $(METAL_ECO),$(BUILD)/checks/masks.ok,$(BUILD)/checks/memory_skew_global.ok))
signoff: $(NETLIST) $(FINAL_GDS) $(VIEWS) $(STRAP_END_SOURCES) $(if $(ECO_SOURCE),$(ECO_SOURCE)/design.json)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	$(if $(ECO)$(GRADE)$(LOW_POWER),,$(MAKE) --no-print-directory ECO=1 signoff || status=1;) \
	$(if $(ECO)$(GRADE)$(LOW_POWER),,$(MAKE) --no-print-directory GRADE=90mhz signoff || status=1;) \
	$(if $(ECO)$(GRADE)$(LOW_POWER),,$(MAKE) --no-print-directory LOW_POWER=1 signoff || status=1;) \
	$(if $(ECO)$(GRADE)$(LOW_POWER),,$(MAKE) --no-print-directory LOW_POWER=1 FLOWS=64 signoff || status=1;) \
	$(if $(ECO)$(GRADE)$(LOW_POWER),,$(MAKE) --no-print-directory LOW_POWER=1 FLOWS=64 METAL_ECO=1 signoff || status=1;) \
	exit $$status

# release 1.1: the patched copy's synthesis, which only the equivalence
# checks read, and the ECO's final database and GDS
eco:
	$(MAKE) --no-print-directory ECO=1 synth gds

eco-source:
	$(MAKE) --no-print-directory ECO=1 build/eco/src/design.json

# landing checks: the function checks of the sign-off command on every
# release, and the flow of releases 1.0, 2.0, 1.2 and 3.0 to placement with
# early sign-off. The releases run side by side, each on SIGNOFF_JOBS cores
# for the sign-off command and its layout stages on their usual thread count,
# after the kit copy that they share.
SIGNOFF_JOBS =
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
CI_RELEASES = ci-release-1-0 ci-release-1-1 ci-release-2-0 ci-release-1-2 ci-release-3-0 ci-release-3-1
ci: setup
	$(MAKE) --no-print-directory -j 6 --output-sync=recurse SIGNOFF_JOBS=3 $(CI_RELEASES)

ci-release-1-0:
	$(MAKE) --no-print-directory -j 1 function-release-1-0 ci-flow
ci-release-1-1:
	$(MAKE) --no-print-directory -j 1 ECO=1 function-eco
ci-release-2-0:
	$(MAKE) --no-print-directory -j 1 GRADE=90mhz function-grade ci-flow
ci-release-1-2:
	$(MAKE) --no-print-directory -j 1 LOW_POWER=1 function-low-power ci-flow
ci-release-3-0:
	$(MAKE) --no-print-directory -j 1 LOW_POWER=1 FLOWS=64 function-derivative ci-flow
ci-release-3-1:
	$(MAKE) --no-print-directory -j 1 LOW_POWER=1 FLOWS=64 METAL_ECO=1 function-metal-eco

function: function-release-1-0
	$(MAKE) --no-print-directory ECO=1 function-eco
	$(MAKE) --no-print-directory GRADE=90mhz function-grade
	$(MAKE) --no-print-directory LOW_POWER=1 function-low-power
	$(MAKE) --no-print-directory LOW_POWER=1 FLOWS=64 function-derivative
	$(MAKE) --no-print-directory LOW_POWER=1 FLOWS=64 METAL_ECO=1 function-metal-eco

function-release-1-0:
	signoff run signoff/$(DESIGN_NAME).toml -D sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
	  $(SIGNOFF_CORES) --out build/signoff-function

# the function checks of release 1.1 (ECO=1), of the grade (GRADE=90mhz), of
# release 1.2 (LOW_POWER=1), of release 3.0 (LOW_POWER=1 FLOWS=64) or of
# release 3.1 (LOW_POWER=1 FLOWS=64 METAL_ECO=1)
function-eco function-grade function-low-power function-derivative function-metal-eco: $(ECO_SOURCE)/design.json
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D sources=signoff/no_layout.toml --only lock,design,bench,coverage,mutants \
	  $(SIGNOFF_CORES) --out build/signoff-function-$(notdir $(BUILD))

# every bench run in the simulator, two-state, for work on the RTL. The
# sources, runs and clk_core's period come from the design description of
# the release that make builds.
BENCH_DESIGN = $(if $(ECO_SOURCE),$(ECO_SOURCE)/design.json,design.json)
BENCH_DIR = $(if $(ECO_SOURCE),$(BUILD)/bench,build/bench)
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
