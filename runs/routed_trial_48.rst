Routed trial at FLOWS = 48
==========================

The first routed layout took the RTL of commit 416a32b with FLOWS set to 48
in a copy of the package, and the committed flow (clock trees, repair after
the tree, routing, fill, final views, GDS). The sign-off command's timing
groups were then run on it alone (``--only slack,electrical,clocks``), four
times, each after a change of the layout.

====  ==========================================================
Run   Failing items
====  ==========================================================
1     clock pin slew 150.15 ps at tt (3 of 11,269 pins, limit
      150); one scan data pin (SCD) at 0.82 ns against the 0.75 ns
      limit; 44 ports that meet logic without a buffer
2     11 pins over the slew limit after antenna repair, the worst
      2.47 ns at an antenna diode's net
3     one SCD pin at 0.76 ns
4     none
====  ==========================================================

The layout changes between runs are in the stage scripts as committed
(flow/cts.tcl, flow/route.tcl, flow/final.tcl at commit 5d064bd).

Run 4 passed slack (45 items), electrical (19) and clocks (16). The final
report of the flow gave, per scene:

=====================  =========  ========
Scene                  Setup ns   Hold ns
=====================  =========  ========
func, ss_100C_1v60     +2.056     +0.432
func, ff_n40C_1v95     +3.610     +0.069
shift, ss_100C_1v60    +13.091    +0.411
shift, ff_n40C_1v95    +13.225    +0.048
=====================  =========  ========

Detailed routing ended with no violations, and antenna repair cleared the
432 antenna faults of the first global route. Not run on this layout: the
layout, decks and function groups, power and IR drop, and the project's own
scan shift simulation and four-state reset check. The layout is of FLOWS = 48,
which the committed package does not set yet, so these figures describe a
trial and not the committed design.
