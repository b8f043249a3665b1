Release 2.0: the 90 MHz grade
=============================

Release 2.0 is release 1.1's function (six credits, ID 0x55524102) for a chip
that runs ``clk_core`` at 90 MHz. It is synthesized and laid out afresh at
11.111 ns on release 1.0's outline, pins and macro places. ``make
GRADE=90mhz ...`` builds it in ``build/g90`` from release 1.1's patched copy
of the RTL and bench, whose design description gives ``clk_core`` 11.111 ns.
The constraints take the period from ``CORE_PERIOD_NS``, and the crossing and
reset bounds, one core period each, follow it.

Budget
------

Before any layout of the grade we timed release 1.1's routed database at ss,
1.60 V, 100 C with the grade's constraints (``scripts/grade_budget.tcl`` at
84a74bd; ``make ECO=1 grade-budget`` gave the same list at 2ebf9ff on the
rebuilt database). Setup, recovery and clock-gate
enables were all timed, with release 1.1's parasitics, clock tree, scan flops,
5% OCV and 0.4 ns of uncertainty.

Thirteen endpoints went negative, all in the aligner and all from one start
point, ``u_aligner.hold_start[0]``:

==================================  ========  =====
Endpoint (D pin of)                 Slack ns  Cells
==================================  ========  =====
``u_aligner.next_flow[19]``         -0.200    41
``u_aligner.next_flow[20]``         -0.185    41
``u_aligner.next_flow[18]``         -0.151    38
``u_aligner.next_flow[21]``         -0.145    41
``u_aligner.next_flow[22]``         -0.140    41
``u_aligner.next_flow[14]``         -0.129    40
``u_aligner.next_flow[30]``         -0.114    43
``u_aligner.next_flow[12]``         -0.088    40
``u_aligner.next_count[3]``         -0.069    42
``u_aligner.next_flow[46]``         -0.065    38
``u_aligner.next_flow[31]``         -0.006    43
``u_aligner.next_flow[15]``         -0.006    41
``u_aligner.next_flow[23]``         -0.005    42
==================================  ========  =====

The path runs from the hold register's start offset through the parse
stage's item selection and the count of announced segments to the queue of
next flows. It is 40 cells of about 0.25 ns each and carries 10.2 ns of
logic, with no long wire and no cell over 0.95 ns. Another 114 endpoints lay
within 0.3 ns of zero: 46 in the aligner on the same cone, 42 in the
descriptor entries (``u_descriptors.entry_read`` to ``entries``), 6 in the
tracker's row values and 20 east outputs. The worst of each other kind was:

=======================  ========  ================================================
Kind of endpoint         Slack ns  Worst endpoint
=======================  ========  ================================================
reset recovery           +0.637    ``u_descriptors.entries[86]`` from the core reset
                                   synchronizer
clock-gate enable        +0.502    ``u_tracker.g_row[9].u_gate`` from
                                   ``u_tracker.scan_row[4]``
memory input             +2.477    ``u_aligner.u_residual`` ``addr1[2]``
east output              +0.186    ``blk_flow[4]``, 2.225 ns of the 2.411 inside
west output              +2.863    ``seg_ready``
=======================  ========  ================================================

None of the thirteen is short by more than the 0.2 ns that a synthesis aimed
at 11.111 ns, rather than at 13.333 ns, and the layout's repair usually
recover on a cone of forty small cells. No row write, clock gate or reset
recovery went negative, and no memory read. We therefore laid the grade out
from release 1.1's RTL unchanged and kept an RTL change for a path that the
layout could not close. No such path was found, so the grade has no patch of
its own and no unit proof.

Layout
------

Synthesis at 11.111 ns gave 37,058 cells, 700 more than release 1.1's, and
the placed design read +0.583 ns of setup at ss (``make GRADE=90mhz
timing-place``, scan flops, clock gates, 5% OCV and the uncertainty in, ideal
clocks). The whole flow, release 1.0's scripts on release 1.0's floorplan,
took under three minutes to GDS.

The first layout (977b1dc) closed every internal path and met timing at
sign-off (``signoff run ... --only slack,electrical,sdc,clocks``: setup
+0.308 ns, hold +0.030 ns). Its east ports did not meet the plan's aim. The
worst output, ``blk_keyseq[1]``, used 1.976 of the 2.411 ns inside the block:
clock to Q of an ``sdfrtp_1`` (0.78 ns), a repair buffer that also fed the
flop's own hold mux (0.31 ns), and the port buffer (0.25 ns). The output
registers already sat within 140 um of the east pins, so placement was not
the cause. The repair had simply stopped at the constraints' budget. On the
input side, hold repair had put a ``clkdlybuf4s50_1`` on ``blk_credit``, which
cost 0.76 ns of its setup and left 2.072 ns used.

The grade's layout stages therefore aim the east ports at 1.8 ns by moving
their port delays out by the difference (``EAST_TARGET_NS`` in
``flow/kit.tcl``). The committed constraints, the hand-off constraints and
sign-off keep 8.7 ns. The second layout (f90f83c) brought the east outputs to
1.78 ns and ``blk_credit`` to 1.68 ns, but two things went wrong:

* The aim reached every session that read the constraints, and with it the
  hand-off SDC, which came out with 9.311 ns on the east ports. The views'
  SDC check caught it (3 of 6 scenes differed from the flow's constraints).
  The aim is now passed only to the floorplan, placement, tree and routing
  stages.
* Without the delay cell, ``blk_credit``'s hold at ff kept 12 ps at sign-off,
  against 47 ps in the flow's own timing. Sign-off's mean-arrival register
  for the port budgets arrived 0.04 ns before the flow's, so the flow
  overrated that path. Its hold repair now allows 0.05 ns more at that port.

The third layout (61e103a) is the one signed off. The same DEF came out of
two builds of it.

==============================  ============  ============  ============
Figure                          1st, 977b1dc  2nd, f90f83c  3rd, 61e103a
==============================  ============  ============  ============
setup at ss, sign-off           +0.308 ns     +0.454 ns     +0.467 ns
hold at ff, sign-off            +0.030 ns     +0.012 ns     +0.035 ns
worst east output, layout tool  1.976 ns      1.781 ns      1.785 ns
``blk_credit``, layout tool     2.072 ns      1.681 ns      1.753 ns
placed utilization              45.5%         45.5%         45.5%
==============================  ============  ============  ============

The east figures are the time used of the 2.411 ns inside the block, timed
by ``scripts/grade_budget.tcl`` and ``make worst-paths`` on the layout tool's
parasitics. Sign-off, which extracts its own, gives the third layout's worst
east output +0.761 ns of slack, which is 1.650 ns used.

Global routing of the third layout ended with no overflow. Its final
congestion report in ``build/g90/route/log.txt`` gives 0 on every layer,
against 12.7% of the tracks used. The figure of 6 gcell edges that was
recorded earlier is the count that the global router printed before its
fourth and last extra pass, which cleared them. Release 1.0's route has the
same pattern (2 edges before the last pass, none in the final report). The
router's tightest area is (1697, 869) to (1725, 897) um, at 115% of what
detailed routing can fill, with 0.3% of the die over 100%. It is the
south-west corner of the residual memory, where the faces of its port pins
meet, as at release 1.0's middle memories. Detailed routing ended with 0
violations there.

Worst paths
-----------

Sign-off slack of the third layout (``make GRADE=90mhz signoff
SIGNOFF_ARGS=--record`` at ddae62d):

=========  ============  =========  ===================================================
Mode       Corner        Slack ns   Path
=========  ============  =========  ===================================================
func       ss setup      +0.467     ``u_tracker.scan_flow[5]`` to
                                    ``u_descriptors.entries[3]``, 35 cells
func       ss output     +0.761     ``u_east.blk_flow[1]`` to ``blk_flow[1]``
func       tt setup      +1.330     ``blk_credit`` to ``u_east.credit_return``
func       ff setup      +1.577     ``u_east.blk_flow[1]`` to ``blk_flow[1]``
func       ss hold       +0.257     ``apb_pwdata[11]`` to ``u_regfile.wdata_q[11]``
func       tt hold       +0.097     ``apb_pwdata[11]`` to ``u_regfile.wdata_q[11]``
func       ff hold       +0.035     ``apb_pwdata[11]`` to ``u_regfile.wdata_q[11]``
shift      ss setup      +10.840    ``rst_core_n`` to the core reset synchronizer
shift      ff hold       +0.035     as in func
=========  ============  =========  ===================================================

The payload read takes 9.64 ns of its 9.79 ns budget at ss (+1.475 ns of
slack) and the memory reads have +1.41 ns at their inputs. Reset recovery has
+3.14 ns and the clock-gate enables +1.24 ns.

Sign-off report
---------------

The sign-off command's report of that run, by class of check:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  frozen       4 of 4 items passed
    PASS  corners      12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        4 of 4 items passed
    figures: period_ns=11.111 setup_slack_ns=0.466805 hold_slack_ns=0.034787
    SIGNOFF PASS lungfish_ura_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Mutants: 27 of 30 (3 more proved equivalent) and 18 of 20, against 28 and
19 for release 1.1 at 75 MHz. At 90 MHz the unchanged bench also leaves
mutants 4 and 103, which it catches at 75 MHz (see the design review, The
90 MHz grade's survivors). Coverage is 100% of lines and 98.9% of branches.
Every project check passed in the same make run: the clock report, worst
paths, port clocks, pin table, the withdrawn memory, the scan shift over
2,872 shifts in 8 chains, the four-state reset check, the strap-end IR
estimate and every view with its check. The floorplan and scan check was up
to date from an earlier build of the same placed DEF (45.5%, 8 chains of
1,403 to 1,404 flops).

.. image:: ../doc/figures/grade_90mhz.png

Cells of the grade's routed layout by unit, drawn as for release 1.0
(``scripts/layout_picture.py``). The units sit where they sat in release
1.0, with the aligner (cyan) a little wider.

Release run
-----------

On a clean clone at f67052a, ``make signoff SIGNOFF_ARGS=--release`` built
and signed off releases 1.0, 1.1 and the grade in one run of 100 minutes, and
every project check and view check of the three passed. The grade's part
ended::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lungfish_ura_90mhz: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 gave ``SIGNOFF PASS lungfish_ura: 31 passed`` and release 1.1
``SIGNOFF PASS lungfish_ura_eco: 32 passed`` in the same run, with their
record checks, so their figures did not move with the grade's settings.

Not done
--------

No RTL change was needed, so no unit proof was run. The locked bench's core
reset cases hold ``rst_core_n`` for 3 core cycles, 33.3 ns at 90 MHz, below
the grade's minimum of 4 cycles (44.4 ns). They pass, but no case applies
the minimum itself, and the item stays open in ``tb/pending``.
