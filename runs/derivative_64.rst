Release 3.0, the 64-flow derivative: first full pass and closure
================================================================

Release 3.0 is release 1.2 with ``FLOWS`` at 64 and ID 0x55524103, laid out
afresh on an outline of its own with spare cells (``make LOW_POWER=1
FLOWS=64``, build folder ``build/f64``). This record follows its first pass
from RTL to a first sign-off, and then its closure to release.

Release 1.2's clock tree
------------------------

Release 1.2 added 52 clock gates to ``clk_core``: 20 at the memory ports and
32 on register groups. Its tree then ended at 18 levels instead of 11, and
the mean flop insertion at ss rose from 2.69 to 3.99 ns. We rebuilt the tree
stage on release 1.2's own placement and read it level by level before
building the derivative's tree.

The gated subtrees are no slower than before. What grew is the tree above
them. The tree builder keeps every clock gate whole: it builds the subtree
behind each gate first, then treats the gate as one sink carrying that
subtree's delay, and balances the rest of the tree to it. Release 1.0's 192
row gates already worked this way (1 to 45 flops each, spread over up to
950 um, up to 4 levels below the gate). The group gates of release 1.2 are
larger (up to 480 flops over 640 um, 4 levels below) and took 2,809 of the
5,313 flops that were free. With three quarters of the clock pins behind
gates of fixed delay, the builder met its skew bound by delaying the whole
upper tree. Every gate is reached about five levels lower than in release
1.0, and the 2,524 free flops sit at 13 to 18 levels to line up with the
gated ones.

=====================================  ==============  ==============
Tree stage estimate at ss, clk_core    Release 1.0     Release 1.2
=====================================  ==============  ==============
deepest level                          11              18
mean flop insertion                    2.69 ns         3.99 ns
free flops, levels                     5,313 at 8-9    2,524 at 13-18
flops behind row gates (192)           4,896           4,896
flops behind group gates (32)          none            2,809
levels above a row gate (mean)         5-8 (6.5)       9-14 (11.7)
clock arrival at the row gates         1.53-2.34 ns    2.74-3.65 ns
gate to flops, mean (worst gate)       0.77 ns (1.20)  0.73-0.79 ns (1.27)
=====================================  ==============  ==============

Three rebuilds of release 1.2's tree on its own placement confirm the cause.
With the builder allowed to copy register gates out to the clusters of their
flops, the tree came out at 8 to 11 levels and 2.82 ns. Leaving the group
gates out gave 3.34 ns. Telling the builder to ignore the delay behind the
gates gave 2.71 ns, with the free flops 1.2 ns early, far outside the skew
bound. Release 1.0's placement gives 2.69 ns with release 1.2's script, so
the placement is not the cause.

RTL and function
----------------

``eco/release_3_0.patch`` sets ``FLOWS`` to 64 in the package and the ID to
0x55524103 in the register file and in the bench's model. No port changes.
The interface specification has a part "Release 3.0" with the ID, the flow
region of the register map (FLOW_CFG at 0x400 to 0x4FC) and the gap timer's
bound at 64 flows (192 cycles a scanner visit).

The locked bench, model and cell models run at 64 flows and pass all twelve
runs (``make LOW_POWER=1 FLOWS=64 function-derivative``, 4 min 33 s on the
machine's cores). The sign-off figure ``rtl_simulation_s`` is 7.46 s for all
runs together, inside the bench's 40 s. The sustained workload still drives
48 flows, so its figures (1,000 words a kcycle, latency 9 cycles) are
measured on 48 flows. Coverage is 99.5% of lines and 98.5% of branches, and
the mutant check catches 29 of 30 and 18 of 20 in control logic (bars 26 and
14). The survivors are 17 and 92, known from the earlier releases, and 109
(bit 0 of the constant in ``restore_started + 3'd1``, in the aligner's
restore counter). The bench is locked, so 109 stands as a known weakness.

First synthesis
---------------

Synthesis at 64 flows (``make LOW_POWER=1 FLOWS=64 synth``, at 03308b1) gives
39,968 cells and 13,296 flops, against the plan's estimate of about 39,700
cells and 13,380 registers, and well under the locked ceiling of 81,400. The
flops by unit below (release 1.2 at 48 flows, release 3.0 at 64) include
the ten memories in the totals.

===================  ========  ============  ========  ============  ======
Unit                 1.2       1.2           3.0       3.0           Cells
                     cells     registers     cells     registers     added
===================  ========  ============  ========  ============  ======
aligner              10,217    3,303         12,442    4,023         +2,225
tracker              4,638     2,102         6,136     2,742         +1,498
register file        4,148     1,995         5,294     2,603         +1,146
key sequencer        2,776     708           2,971     788           +195
descriptors          3,108     627           3,193     627           +85
reader               2,991     790           2,937     790           -54
counters             2,129     566           2,073     566           -56
payload              1,603     251           1,609     251           +6
east                 1,437     748           1,426     748           -11
intake               315       164           312       164           -3
top and resets       1,677     4             1,575     4             -102
total                35,039    11,258        39,968    13,306        +4,929
===================  ========  ============  ========  ============  ======

The added cells are the per-flow rows, as planned: aligner, register file and
its core copies, tracker and key sequencer.

Outline
-------

``flow/floorplan.tcl`` derives the derivative's outline from its synthesis by
release 1.0's rule. The logic takes 0.4965 mm2. Scan twins add 6.26 um2 a
flop (0.0832 mm2), the tree and repair a tenth of the logic (0.0497 mm2) and
the spare groups 0.010 mm2, so 0.6394 mm2 of cells. With 1.9071 mm2 of
memories and taps at 1.075% of the core, the core at 45% is
2.5465 / (0.45 - 0.01075) = 5.797 mm2. The width stays 2,599.92 um for the
payload rows, so the core is 820 rows (2,230.40 um) tall:

==========  ============================  ==========
            size                          area
==========  ============================  ==========
core        2,599.92 x 2,230.40 um        5.799 mm2
die         2,620.16 x 2,252.16 um        5.901 mm2
aspect      1.17 (at most 1.3)
==========  ============================  ==========

The macros are found by query and placed by release 1.0's script, which
counts from the core's edges, so the bank rows keep their 65 um outer
channels and the central channel takes the 84 um of added height. The pins
keep release 1.0's sides and order, spread along the new edges by the same
script, and the frozen check of the sign-off configuration holds ports and
pin order against release 1.0.

Spare cells
-----------

Spare groups are inserted after global placement (``flow/spares.tcl``). Each
group holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a 2:1
mux, an XOR2 and two ``sdfrtp_2`` flops, all of drive 2, and a tie cell that
holds every logic input and each flop's D low. The flops are scan flops on
the port clock of their domain, with RESET_B on the domain's synchronized
reset and SCE on ``scan_en``, and the stitcher takes them into the nearest
chain. The thirteen groups nearest the register file have their flops on
``pclk``. Groups and ties are locked and kept from repair.

The groups stand on a staggered lattice with a pitch set by a reach of 140
um, over the area that placement fills, the macro pins, ports and long
wires. Greedy groups fill what the lattice leaves, and groups that only
double others are removed. This gave 103 groups, not the plan's 70. The
plan's count assumes a lattice over open area, but the 60 to 65 um channels
beside and between the banks need groups of their own. With a reach of 150
um the same method gave 93 groups and a placed reach of 160.5 um, and with
160 um 88 groups and 186.7 um, both over the bound, so we kept 140 um.

``make LOW_POWER=1 FLOWS=64 spare-reach`` (``scripts/spare_reach.py``) reads
the placed DEF:

===============================  ================================
groups                           103 (90 clk_core, 13 pclk)
spare cells                      1,339 with the ties, 2.61% of 51,367
largest distance to a group      141.5 um (bound 150 um)
99th percentile                  132.3 um
===============================  ================================

The figure leaves out the 166 buffers that repair puts on the spares' own
reset, scan enable and scan wiring; counted in, one of them stands 236.7 um
from a group. The script also fails a group that lacks a cell kind and a
spare flop on the wrong clock, reset or tie. It failed on three damaged
copies of the placed DEF: groups 40 to 49 removed (242.0 um), a flop's reset
moved to ``rst_core_n`` with another's D taken off its tie (two faults), and
one XOR removed.

Before anything else, the first routed layout with spares was run through
the sign-off checks that see them (``signoff run signoff/lungfish_ura_64.toml
--only structure,equiv,rtl,crossings,constrained`` in its own folder):

::

    PASS  structure    7 of 7 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  crossings    11 of 11 items passed, 57 s
    PASS  rtl          6 of 6 items passed, 80 s
    PASS  constrained  19 of 19 items passed, 319 s

No finding fell on a spare, so the configuration lists none. The structure
check reports no constant output or unread input for them, and an
``[[allow]]`` entry for ``spare_*`` fails as one that matches no finding.

Placed timing
-------------

At ss with scan flops, clock gates, 5% OCV and the locked uncertainty, with
ideal clocks (``make LOW_POWER=1 FLOWS=64 timing-place``), the placed design
has +0.926 ns of setup slack and +0.172 ns of hold. The worst path is the
aligner's ``next_flow`` select among 64 flows (70 cells). No path needs an
RTL change, so the latency stays at release 1.2's 9 cycles.

============================  ===========  ==========================================
Endpoints                     Setup slack  Worst path
============================  ===========  ==========================================
aligner ``next_flow``         +0.926 ns    ``work_mode[0]`` to ``next_flow[21]``
key sequencer                 +1.654 ns    residual memory ``dout1`` to ``buffer``
payload read                  +2.570 ns    bank 4 ``dout1`` to ``read_data``
tracker                       +2.878 ns    ``cfg_gap_tick`` to ``tick_count``
tracker rows (64-row RMW)     +4.341 ns    ``cfg_hold_limit`` to ``g_row[20].row_value``
aligner rows                  +4.466 ns    ``held_count`` to ``g_row[31].row_state``
============================  ===========  ==========================================

Placed utilization is 45.4% with the spare groups, and the eight chains hold
1,687 and 1,688 flops.

Clock tree
----------

The derivative's tree stage differs from release 1.2's in its own branch
only, so releases 1.0, 1.1, 2.0 and 1.2 rebuild to byte-identical
databases. The builder may copy register gates out to the clusters of their
flops, leaf clusters hold up to 40 sinks within 150 um, and the spare flops
are taken off the builder's tree and hung afterwards on branches of the free
tree, each with a tap and a driver sized for the flops' mean arrival. On the
derivative's placement the stage estimate of mean flop insertion at ss is:

============================================  ======  =============
Tree stage at ss, clk_core                    Levels  Mean insertion
============================================  ======  =============
with gate copies, clusters of 30 in 100 um     14      3.77 ns
with gate copies, clusters of 40 in 150 um     13      3.57 ns
gates copied by hand to clusters of 150 um     19      4.13 ns
only the aligner's row gates copied by hand    11      4.25 ns
============================================  ======  =============

This misses the target of 3.2 ns by about 0.37 ns. The builder copies the
group gates and most row gates, but not the 64 aligner row gates (45 flops
each, spread over 300 to 600 um), which take up to 1.5 ns from gate to
flops. Copying them by hand made the tree above the copies deeper. An
earlier derivative placement gave 3.26 ns with the same script, so the
figure also moves with small placement changes.

First full pass
---------------

The first full pass (``make LOW_POWER=1 FLOWS=64 signoff SIGNOFF_ARGS=-j12``
at 71884ef) ran every stage from synthesis to GDS in under four minutes and
then the sign-off command with every check. Global routing ended with no
overflow in its final congestion report. After the repair on the global
routes one gcell edge stood one track over its adjusted capacity, with free
tracks, at the residual memory's south-east corner (the tightest area,
114%), and detailed routing ended with no violation. The sign-off command
failed two classes:

=============  ==============================================  ===============================================
Check          Finding                                         Cause and fix
=============  ==============================================  ===============================================
electrical     12 pins over the 0.75 ns slew limit at ss,      four spare branches from leaves near the middle
               worst 0.945 ns at ``clk_spare_driver_82/A``     to groups along the north edge, 1.2 to 1.6 mm of
                                                               wire from one tap; such a branch now gets a
                                                               clock buffer every 400 um
record         no row for ``lungfish_ura_64``                  a new configuration; the second run wrote it
                                                               with ``--record``
=============  ==============================================  ===============================================

Of the project's own checks the memory skew report did not run, because its
reference build of release 1.1 saw the derivative's setting; the make file
now clears it there. Every other own check passed.

The repeaters raised the workload power from 65.67 to 66.14 mW, over the
goal of 66.0. The spare branches took 3.05 mW of it, since each switches its
tap, driver and long wire in every cycle. A group within 150 um of a leaf
cell of the free tree now hangs on that leaf's flop net instead, where the
slew there stays within 160 ps at ss (11 of 90 groups). Without that slew
bound 36 groups moved and 38 clock pins reached 255 ps at tt, over the
150 ps limit, once routed.

The second pass (07b5dd2, ``make LOW_POWER=1 FLOWS=64 signoff
SIGNOFF_ARGS="--record -j 12"``) signed off with every check:

::

    PASS  electrical   19 of 19 items passed, 399 s
    PASS  slack        45 of 45 items passed, 405 s
    PASS  power        4 of 4 items passed, 508 s
    PASS  clocks       16 of 16 items passed, 527 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lungfish_ura_64: 30 passed; not applicable: rebuilt, levels, faults, record

=======================================  ==============================================
Figure (second pass)                     Value
=======================================  ==============================================
setup, worst of every mode and corner    +1.939 ns at ss
hold                                     +0.045 ns at ff
``power_mw``                             65.91 mW (goal at most 66.0)
``macro_power_mw``                       25.91 mW (goal at most 27.0)
clock, sequential, combinational         17.98, 13.78 and 8.24 mW
spare groups' share of the power         2.84 mW in the branches, 0.70 in the cells
mean clk_core flop insertion at ss       3.48 ns (clock report), 3.54 ns (sign-off)
payload read at ss                       10.771 of its 10.9 ns
utilization                              45.4% placed, 46.2% routed
sign-off IR, strap-end IR at 5 mW        0.172%, 0.311% on ``VPWR``
cells                                    39,948 logic, 55,926 placed
scan                                     8 chains of 1,687 and 1,688, shift clean
=======================================  ==============================================

The project's checks passed on the second pass (scan shift, four-state reset
check, clock report, worst paths, port clocks, pins, floorplan, withdrawn
memory, strap-end IR, spare reach, views), except the memory skew report.
Four of the 20 memory clock pins lie 0.205 to 0.250 ns at ss from release
1.1's skews to their port registers, over the 0.2 ns bound: both ports of
bank 4, the write port of bank 2 and the read port of the residual memory.
The branches are sized at the tree stage for release 1.1's skews, and the
spare flops are hung on the tree after that, which moves the loads under
them. Sign-off slack and clocks pass on those ports. The miss and the clock insertion stand as rows of
``tb/pending``.

We tried two more layouts against the memory skew miss, and kept neither.
With the spare flops hung before the memory branches are sized, so that the
sizing sees the tree's final loads, the report passed at every corner
(0.192 ns at most at ss), but the workload power rose to 66.38 mW, because
the branches then took other starts and larger taps. With that order and
``clkbuf_4`` in place of ``clkbuf_8`` for the spare taps and repeaters, the
power came back to 65.92 mW, but 15 clock pins broke the 0.75 ns slew limit
(0.98 ns at ``clk_spare_repeater_62_1``). Both were judged with ``signoff
run --only slack,electrical,clocks,power`` in folders of their own. The
layout of 07b5dd2, which signs off, was rebuilt from its commit to the same
DEF and GDS.

The worst setup path of the routed layout is the core reset's recovery
into ``spare_101_flop0`` at the north-east edge, through 40 cells of the
spares' reset net (+1.788 ns in ``make LOW_POWER=1 FLOWS=64 worst-paths``).

The spare flops are not balanced with the tree. Those on branches lie
-0.47 to +1.61 ns from the flops' mean at ss, so an ECO that uses one must
time its paths with that arrival.

.. image:: ../doc/figures/derivative_64_spares.png

The routed layout of the second pass with the spare groups (``python
scripts/layout_picture.py --spares``): groups with ``clk_core`` flops black,
with ``pclk`` flops red. The placement by unit is in
``doc/figures/derivative_64_placement.png``.

RTL freeze
----------

No report of the first full pass asks for an RTL change. Placed timing
leaves +0.926 ns on the aligner's ``next_flow`` select and +4.34 ns on the
tracker's row read-modify-write, the routed layout signs off, and the bench,
coverage and mutant checks pass on the patch as it stands. The derivative's
RTL is frozen at ``eco/release_3_0.patch`` of 03308b1, on top of release
1.1's and release 1.2's patches. A later change to it needs a reason from a
report, a review or a failing test.

The outline that the freeze fixes is the die of 2,620.16 by 2,252.16 um
(5,901,020 um2) with its core of 2,599.92 by 2,230.40 um (5,798,862 um2).

Closing release 3.0
-------------------

The aligner's row gates
~~~~~~~~~~~~~~~~~~~~~~~

On the first pass's tree the builder made 132 copies of the 440 clock gates
(``CTS-0908``), and of the aligner's 64 row gates it copied one, row 0's. We
compared, on that placement, the gates it copied with those it left whole:

============================  =========================  =========================
Unit's gates                  copied (gates, flops,      left whole (gates, flops,
                              spread, gate to centre)    spread, gate to centre)
============================  =========================  =========================
aligner rows                  1, 45, 866 um, 470 um      63, 45, 873 um, 438 um
tracker rows                  8, 37, 667 um, 138 um      56, 37, 637 um, 157 um
register file copies          16, 15, 133 um, 233 um     48, 15, 108 um, 217 um
key sequencer rows            11, 5, 64 um, 37 um        53, 5, 38 um, 21 um
============================  =========================  =========================

Copied and whole gates of one unit do not differ in flop count, spread or
the gate's distance from its flops, and the enable of every aligner row gate
had 3.5 ns or more of setup slack at the tree stage, so the enable's timing
does not forbid a copy either. The builder's log names no rule for a gate it
keeps whole, and none shows in its inputs. What sets the aligner's gates
apart is where they stand: global placement puts each by its enable logic in
the middle of the aligner, 345 to 504 um from the centre of its 45 flops,
which spread over 670 to 1,090 um, the widest rows of the block. A gate left
whole then carries a subtree of its own, 1.6 levels deep on average and up
to 1.5 ns at ss from gate to flops, and the builder reaches these gates
first (from 2.06 ns; ``CTS-0927``: a gate is reached 1.52 ns before the
last register) and balances every other branch to the slowest of them.

The hand copies of the first pass stood at the centres of their flops'
clusters, 9 to 11 um from their flops, with nothing below them. What made
them slower was the builder's choice of a common latency: with all 440
gates copied to clusters of 150 um it reached the copies at 3.71 ns instead
of 2.69 ns, through 13.7 levels instead of 8.7, and the free flops with them
(15.5 levels, 4.17 ns), so the whole tree ended later although every gated
subtree had become shorter. That latency does not follow the copies' size.
On the same placement, copying at the tree stage gave:

===============================================  ===============================
Gates copied at the tree stage, clusters of      Mean clk_core flop insertion,
                                                 tree stage estimate at ss
===============================================  ===============================
none (the builder's own copies)                  3.55 ns
all wide gates, 200 um                           2.95 ns
all wide gates, 300 um                           4.14 ns
the aligner's 64 row gates, 200 um               3.24 ns
the aligner's 64 row gates, 300 um               4.06 ns
===============================================  ===============================

The copies' own delay falls in every case (0 to 0.6 levels below a gate);
the common latency moves by 0.8 to 1.2 ns between clusters of 200 and 300 um
with the same flops. The cause of the slow hand copies is therefore the
latency the builder chooses for the whole tree, which the copies change in
no direction that the placement lets us foresee, not the copies' own
delay.

The three attempts at the insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================================  ===========================  ===========================
Attempt                                              Tree stage, mean at ss       Routed or global route
===================================================  ===========================  ===========================
1. the builder's gate copies, clusters of 40 in      3.57 ns                      3.48 ns routed (first pass)
   150 um (first pass)
2. gates copied by hand at the tree stage, clusters  4.13 ns (all gates),         not routed
   of 150 um (first pass)                            4.25 ns (aligner's only)
3. the aligner's 64 row gates split in the netlist   3.86 ns, against 3.61 ns     3.96 ns on the global routes,
   before detailed placement, 329 copies in          without the split            against 3.70 ns without
   clusters of 200 um (``ROW_GATE_SPLIT=1``)
===================================================  ===========================  ===========================

The third attempt works at the cause found above, before the tree: each
copy stands at its flops from detailed placement on, and shares the gate's
clock, enable and test enable. Its final netlist passed the sign-off's
equivalence check against the RTL (``signoff run signoff/lungfish_ura_64.toml
-D build=build/f64-split --only equiv``). The builder then made
1,205 copies more of the other gates, and chose a later latency for the
whole tree again (``make LOW_POWER=1 FLOWS=64 ROW_GATE_SPLIT=1 route``, in
``build/f64-split``; the figures are the tree stage's log and the clock
report on the global routes' parasitics). It is not kept: the split stays in
``flow/row_gate_split.tcl``, off unless ``ROW_GATE_SPLIT=1`` is given. The
released layout has a mean ``clk_core`` flop insertion of 3.54 ns at ss,
against the target of 3.2 ns, and the miss stands in ``tb/pending`` with
this cause.

Spare clock gates
~~~~~~~~~~~~~~~~~

Each spare group farther than 150 um from a leaf cell of the free tree, or
whose flops would lie over 0.15 ns from the mean there, now hangs behind a
spare clock gate: an ``sdlclkp`` named ``spare_NN_gate`` on a net of the free
``clk_core`` tree, its functional enable (GATE) tied low by a tie cell of its
own (``spare_NN_gate_tie``), its test enable (SCE) on ``scan_en``, driving
the group's ``clkbuf_8`` tap, which drives the branch wire as before. In the
functional mode the tap, the wire, the repeaters, the driver and the flops
are still; in scan shift the gate is open and the flops shift with their
chain. The groups are placed as before, 80 of the 90 ``clk_core`` groups are
gated and 10 hang on a leaf's flop net, and the 13 ``pclk`` groups stay on
the ``pclk`` tree. The spare flops stay in the chains, and no chain starts
or ends on one.

============================================  =================  =================
Workload power, sign-off                      first pass         spare gates
============================================  =================  =================
spare branches (taps, drivers, repeaters)     2.84 mW            0.00 mW
spare gates                                   none               0.16 mW
spare group cells                             0.70 mW            0.13 mW
``power_mw``                                  65.91 mW           62.68 mW
============================================  =================  =================

The first layout with the gates went through structure, equiv, crossings,
constrained and clocks in a folder of its own before anything else. Every
check passed but constrained, which found 30 scan data pins unconstrained in
both modes, each after a gated spare flop. The timer takes a clock gate's
enable from GATE alone and does not see SCE, so with GATE tied low it held
every gated spare flop unclocked, in scan shift too. The connection is the
plan's (GATE tied low until an ECO moves it to the tie's high output), so
the timing model is stated instead: ``constraints/lungfish_ura_64_spares.sdc``,
read in both modes of the derivative, sets the gates' GATE pins to 1 by case
analysis. That is true in scan shift, where SCE is high, and in the
functional mode it times the spare flops as an ECO that uses them would,
which adds paths and removes none. With it every one of the ten checks
passed on the next layout (``signoff run --only
structure,equiv,crossings,constrained,clocks,slack,electrical,power,sdc,exceptions``).

Spare flop arrival and memory skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gated branch is built at the tree stage for the flops' mean at ss and
ff: the starts are the nearest leaf's input net and the nets of the same
parity up to ten levels above it, the groups farthest from a leaf choose
first, and the start, the gate (``sdlclkp_1`` to ``_4``) and the driver
(``clkbuf_2`` to ``_8``) are chosen together. The memory branches are sized
after the spare branches are hung, so that the sizing sees the tree's final
loads (E2); two memory branches may share a start, and each may start up to
four levels higher than its nearest leaf. At the tree stage every memory pin
came within 0.079 ns of release 1.1's skews, inside the aim of 0.12 ns, and
every spare group within 0.26 ns of the mean.

The first layout with the gates showed what the estimates miss. Routed, the
gated branches came out 0.07 to 0.35 ns earlier against the mean than the
tree stage had estimated, the more so the longer the branch (0.07 ns on
average under 200 um, 0.21 ns over 1.2 mm), and three groups lay 0.30 to
0.38 ns early at ss. The memory branches, long too, moved the same way.
The global routes' estimate is closer but not close: the read branch of
bank 0 came out with 257 ohm and 0.121 pF once routed against 620 ohm and
0.148 pF on the global routes. Three fixes followed, each judged on the
next layout:

* The route stage sizes each gated spare branch (gate, driver and
  repeaters) and each memory branch (tap and gate) again on the global
  routes, and gives an early spare branch a clock delay cell beside its
  driver. The memory branches are sized in two passes, since branches
  share tree nets.
* The route stage restored the wrong sizes after a rejected delay cell:
  one memory branch was left at the last size tried, 0.286 ns off against
  the 0.120 ns that its search had found. Fixed; the stage now reports the
  gaps again after every branch is sized and after its repair.
* A branch ECO on the routed database (``flow/branch_eco.tcl``, a stage of
  its own between routing and the final views) extracts the layout at ss
  and ff, gives each memory branch left over 0.12 ns off release 1.1's
  skews, and each gated spare branch left over 0.15 ns from the mean, while
  early, a clock buffer or delay cell (``clkbuf_1`` or ``_2``, or
  ``clkdlybuf4s15`` to ``s50``): ahead of the memory port's gate, beside it,
  or between the spare driver and its flops. No other cell moves, only the
  changed nets are routed again, and a read port's delay is held to keep the
  payload read within its budget with 50 ps in hand. On the released layout
  it added 7 delay cells ahead of memory gates and 14 after spare drivers.

=============================================  ===============  ===============  ==============  ========
Layout (project checks, extracted, at ss)      spare flops      memory skew,     payload read    power
                                               from the mean    worst pin
=============================================  ===============  ===============  ==============  ========
first pass, free-running branches (07b5dd2)    -0.47 to +1.61   0.250 (4 over)   10.771 ns       65.91
spare gates, tree stage choice                 -0.38 to +0.14   not measured     not measured    62.68
sizing on the global routes                    -0.25 to +0.17   0.320 (3 over)   10.764 ns       62.64
two passes, sizes restored                     -0.24 to +0.19   0.233 (2 over)   10.744 ns       62.65
branch ECO                                     -0.14 to +0.19   0.176            10.925 ns       62.68
branch ECO, read budget held (released)        -0.14 to +0.19   0.176            10.744 ns       62.68
=============================================  ===============  ===============  ==============  ========

The memory skew of the second layout was not measured against release 1.1:
a make that cleared ``FLOWS`` for release 1.1's reference build had left it
empty in the environment, and release 1.0's floorplan, which tested only
whether ``FLOWS`` was set, took the derivative's outline, so the reference
was another layout. The floorplan now takes release 1.0's outline unless
``FLOWS`` is 64, and release 1.0's and 1.1's databases rebuilt from the
fixed scripts equal the release run of 49fee01 byte for byte. On the
released layout the skews on the global routes, before detailed routing,
were at most 0.142 ns at ss (``make LOW_POWER=1 FLOWS=64 memory-skew-global``).

The released layout
~~~~~~~~~~~~~~~~~~~

The sign-off run that renewed release 3.0's record rows (``make
LOW_POWER=1 FLOWS=64 signoff SIGNOFF_ARGS=--record`` at b44ea13, the code
of 6ecce55 with the port clock report's fix) signed off the closed layout
and every project check passed (clock report, worst paths, port clocks,
pins, floorplan and scan, withdrawn memory, scan shift, reset check, views,
strap-end IR, memory skew routed and on the global routes, spare reach):

::

    PASS  slack        45 of 45 items passed, 307 s
    PASS  power        4 of 4 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 417 s
    PASS  constrained  19 of 19 items passed, 417 s
    PASS  lvs          10 of 10 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lungfish_ura_64: 30 passed; not applicable: rebuilt, levels, faults, record

=======================================  ==============================================
Figure (released layout)                 Value
=======================================  ==============================================
setup, worst of every mode and corner    +2.041 ns at ss
hold                                     +0.044 ns at ff
``power_mw``, ``macro_power_mw``         62.68 and 25.91 mW (goals 66.0 and 27.0)
clock, sequential, combinational         15.31, 13.21 and 8.24 mW
mean clk_core flop insertion at ss       3.541 ns (clock report), 3.594 ns (sign-off)
spare flops from their clock's mean      -0.138 to +0.186 ns at ss, -0.065 to +0.052 ns at ff
memory skew, worst pin                   0.176 ns at ss, 0.065 at tt, 0.047 at ff
payload read at ss                       10.744 of its 10.9 ns
utilization                              45.4% placed, 46.3% routed
sign-off IR, strap-end IR at 5 mW        0.165%, 0.306% on ``VPWR``
scan                                     8 chains of 1,687 and 1,688, shift clean
=======================================  ==============================================

.. image:: ../doc/figures/derivative_64_spares.png

The released layout with the spare groups (``python scripts/layout_picture.py
--spares``): groups with ``clk_core`` flops black, with ``pclk`` flops red,
and each spare clock gate blue with a line to its group. The long lines from
the middle to the north edge are the branches that carry repeaters.

The release run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 18a066c, with an
empty HOME, rebuilt all five releases from synthesis and signed off each
with the release bars, in 174 minutes. Its summary lines:

::

    SIGNOFF PASS lungfish_ura: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS lungfish_ura_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lungfish_ura_90mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lungfish_ura_low_power: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lungfish_ura_64: 31 passed; not applicable: rebuilt, levels, faults

Release 3.0's report, with the record check that the record run left out:

::

    PASS  slack        45 of 45 items passed, 325 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  power        4 of 4 items passed, 494 s
    PASS  lvs          10 of 10 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Its figures equal the record run's: setup +2.041 ns, hold +0.044 ns,
``power_mw`` 62.675, die 5,901,019.5 um2, 3,435,633 um of wire, 0 router
and 0 DRC violations. Every project check of each release passed; those of
release 3.0 read again the released layout's figures of the table above
(mean insertion 3.541 ns at ss, spare flops -0.138 to +0.186 ns at ss and
-0.065 to +0.052 ns at ff, memory skew 0.176, 0.065 and 0.047 ns routed and
0.142 ns at ss on the global routes, payload read slack 2.589 ns at ss,
strap-end IR 0.306%, 3,440 shifts clean, spare reach 141.5 um with 80
gates checked). The log holds no failed check and no error from make; the
exit status itself was not kept.

The 34 stage databases and GDS files of releases 1.0, 1.1, 2.0 and 1.2
(floorplan, placement, tree, global route, route and final, and the kit's
memory GDS copies) were compared with ``cmp`` against those that ``make
gds``, ``make ECO=1 gds``, ``make GRADE=90mhz gds`` and ``make LOW_POWER=1
gds`` built on the same day from a clean clone of 49fee01, release 1.2's
commit: all 34 are equal byte for byte.

Open
----

* Mean clk_core flop insertion at ss is 3.54 ns against the target of
  3.2 ns, after three attempts (above); a row of ``tb/pending``.
* 103 spare groups where the plan counted about 70 (above).
* Survivor 109 of the mutant check is new at 64 flows; the bench is locked.
* The routed design keeps one gcell edge one track over its adjusted
  capacity after the repair on the global routes.
* The memory and spare branches close only with the branch ECO's delay
  cells: the estimates before routing miss the long clock wires, and the ECO
  can mend only branches that come out early.
