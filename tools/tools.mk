# Commands of the synthesis, layout and equivalence tools (tools/README.rst)

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT_THREADS = 4
LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
EQUIVALENCE = tools/equivalence.sh

# two-state testbench runs (make bench)
BENCH = tools/bench_two_state.sh

# options of the layout tool's own, which the layout scripts take from here
export LAYOUT_HOOKS = tools/layout.tcl

# scan shift simulation and four-state reset check of the final netlist
SCAN_SHIFT_CHECK = tools/scan_shift.sh $(BUILD)/checks/scan_shift $(FINAL).v $(BUILD)/place/chains.txt $(SCAN_CHAINS) $(SCAN_BALANCE_PCT)
RESET_CHECK = tools/reset_check.sh $(BUILD)/checks/reset_check $(FINAL).v

# every bench run in the four-state simulator
bench-sim:
	tools/bench.sh $(BENCH_DIR)-sim $(BENCH_DESIGN)
