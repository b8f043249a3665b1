Routed trial at FLOWS = 48
==========================

The first routed layout took the RTL of commit 416a32b with FLOWS set to 48
in a copy of the package, and the committed flow (clock trees, repair after
the tree, routing, fill, final views, GDS). The sign-off command's timing
groups were then run on it alone (``--only slack,electrical,clocks``), four
times, each after a change of the layout.

====  ======================================  =====  =====  ==========================================
Run   Change                                  Setup  Hold   Failing items
====  ======================================  =====  =====  ==========================================
1     tree slew aim 200 ps, no port buffers   1.956  0.023  clock pin slew 150.15 ps at tt (limit 150);
                                                            a scan data pin at 0.82 ns (limit 0.75);
                                                            44 ports meeting logic without a buffer
2     slew aim 170 ps, port buffers           2.261  0.005  the test_mode net at 2.47 ns (repair left
                                                            constant nets without a slew limit)
3     case analysis off during repair,        1.916  0.038  a scan data pin at 0.76 ns
      repair on the global routes
4     repeaters on nets over 1 mm             2.077  0.089  none; 798 hold buffers at global route
5     hold repair only on ends that miss      2.084  0.043  none
====  ======================================  =====  =====  ==========================================

Setup is the worst slack at ss, 1.60 V, 100 C and hold at ff, 1.95 V, -40 C,
in ns, as the sign-off command measured them. Overflow, router violations and
antenna faults were 0 after every run.

On run 5 the sign-off command passed every check of its timing and layout
groups (placement, grid, antenna, macros, parasitics, electrical, corners,
slack, power, ir, constrained, clocks, exceptions, sdc, routing: 15 checks),
and, in a run of their own on the same DEF and GDS, drc and lvs. Figures of
that run:

======================================  ==================
Figure                                  Value
======================================  ==================
insertion delay at ss, clk_core / pclk  2.666 / 2.672 ns
clock skew                              0.316 ns
port-register skew                      0.190 ns (limit 0.5)
clock pin slew at tt                    125 ps (limit 150)
utilization                             45.9%
cells, cell area                        49,387, 0.592 mm2
wire length                             2.785 m
power (workload run)                    121 mW, of which macros 79 mW
static IR drop                          0.04%
======================================  ==================

The IR drop was taken with the grid fed over all its top straps, the command's
default, which reads low; real feed points are not given yet. Not run on this
layout: the function and logic groups, and the project's own scan shift
simulation and four-state reset check. An equivalence run of the FLOWS = 48
placed netlist against its RTL ended undecided after 14 minutes, where the
FLOWS = 64 netlist is proved in 14 seconds. The layout is of FLOWS = 48, which
the committed package does not set yet, so these figures describe a trial and
not the committed design.
