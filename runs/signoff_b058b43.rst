Sign-off of the frozen RTL at b058b43
=====================================

`make signoff SIGNOFF_ARGS=--record` ran on a clean clone at b058b43, the RTL
freeze, with an empty HOME. It rebuilt the block from synthesis to the merged
GDS and ran the sign-off command over both modes (func and shift) at ss, tt
and ff with extracted parasitics. The command ended::

  SIGNOFF PASS lungfish_ura: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`record` was not applicable because this run wrote runs/signoff.csv. The
project's own checks then ran: the clock report, the floorplan and scan
check, the withdrawn-memory check and the reset check passed, and the scan
shift check failed in its chain trace, which did not know the tree's
``bufinv_16`` cells and took 457 flops of chain 7 for another clock. With the
trace fixed at 7a2214a the same netlist passes: eight
chains of 1,408 and 1,409 flops, 2,882 shifts, no wrong bit and no X. The
whole run took about 40 minutes, DRC 30 of them.

Report lines by class
---------------------

Setup and hold (slack, 45 items), worst of each scene in ns:

=====  =========  =========  =========  =========  =========  =========
Mode   ss setup   ss hold    tt setup   tt hold    ff setup   ff hold
=====  =========  =========  =========  =========  =========  =========
func   +1.575     +0.387     +2.981     +0.147     +3.433     +0.061
shift  +11.859    +0.387     +12.516    +0.147     +12.788    +0.061
=====  =========  =========  =========  =========  =========  =========

Paths through the memories rest on their typical view at every corner (with
the constraints' derate), as the check notes.

Electrical (19 items): no pin over its limit. The worst slew at ss is
0.574 ns at ``u_descriptors.u_memory.u_macro/addr0[6]`` (at most 0.75, the
SDC's limit, which stands in for the memories' own 40 ps), the worst load
23.98 fF at a memory output (at most 27.56).

Clock trees (clocks, 16 items): port registers lie within 0.092 ns of
clk_core's mean arrival at ss (at most 0.5) and within 0.021 ns of pclk's (at
most 0.6); the worst clock slew at tt is 111 ps (at most 150). The project's
own report gives clk_core's flops 2.871 to 3.119 ns of insertion at ss
(spread 0.248 ns) and a worst clock-pin slew of 0.189 ns.

Crossings (11 items): no unlisted crossing in func mode. Two synchronizer
schemes, two qualified ones and one static one (the gap and hold settings,
changed only while every flow is off) are taken from the configuration;
shift mode is not searched.

Equivalence: equiv proves all 11,269 registers, 184 outputs and 570 memory
inputs of the final netlist equal to the synthesized one, and rtl the same
against the RTL, both with scan_en and test_mode at 0.

Placement (4 items): legal, every cell within 13.8 um of a tap (at most 15);
utilization 46.1% of the 5.580 mm2 core, 49,666 placed instances.

Routing (6 items) and antennas: no router violation, no open or short, no
antenna violation; 2.82 m of signal wire on met1 to met4 and none above.

Power: 123.2 mW on the workload at 75 MHz (memories 78.9 mW from the
configuration's 5 mW estimate a memory and their Liberty, clock 15.1 mW,
leakage 0.1 mW).

IR drop: 0.039% (0.71 mV) on each of VPWR and VGND, fed over the 78 and 79
met5 straps that are the block's supply pins, at that power.

DRC and LVS: 236 KLayout rules with no marker; LVS finds no open, short or
port fault. Neither looks inside the memories, and density was not checked.

Bench and function: 16 bench items, gatesim on the synthesized and final
netlists from three random starts and all ones (24 items), coverage 99.3% of
lines and 97.3% of branches, mutants 27 of 30 and 19 of 20.

Run again at 6a8f41f
--------------------

`make signoff` ran once more on a clean clone at 6a8f41f, which has the
trace fix and runs/signoff.csv, with the same RTL and layout scripts. It took
31 minutes and exited 0: the sign-off command gave
``SIGNOFF PASS lungfish_ura: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with every figure of the record within 2% of this run's,
and the clock report, the floorplan and scan check, the withdrawn-memory check
of the final netlist and GDS, the scan shift simulation and the reset check
all passed.
