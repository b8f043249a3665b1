# Commands of the synthesis, layout and equivalence tools (tools/README.rst)

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads 4
EQUIVALENCE = tools/equivalence.sh
