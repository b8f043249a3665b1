# Commands of the synthesis, layout and equivalence tools (tools/README.rst)

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT_THREADS = 4
LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
EQUIVALENCE = tools/equivalence.sh

# options of the layout tool's own, which the layout scripts take from here
export LAYOUT_HOOKS = tools/layout.tcl
