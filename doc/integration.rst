Lungfish-URA integration notes
==============================

Lungfish-URA is delivered as one flat hard block, ``lungfish_ura``, on
sky130hd, in release 1.1. It holds about 36,300 cells and ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` memories, runs ``clk_core`` at 75 MHz
and the APB on its own ``pclk``, and takes segments on its west edge and
sends blocks from its east edge. These notes give what the chip's top level
needs to place it, feed it, clock it, reset it and test it. The behaviour at
the ports is the Lungfish-URA interface specification's.

Release 1.1 sends beats against 6 credits, for a decryption pipeline whose
input queue holds six beats, and its ID register reads 0x55524102. It is an
ECO on release 1.0's routed database (eight credits, ID 0x55524101): three
flops changed type and three gates were added, and no other cell moved, so
the outline, pins, supplies, clock trees, scan chains and timing below hold
for both releases. The ECO and its figures are recorded in runs/eco_1_1.rst.
Release 2.0 is the same function at 90 MHz, laid out afresh on the same
outline and pins (`The 90 MHz grade`_).

Every figure names the run it comes from. Unless a table says otherwise, that
is ``make signoff`` at 14ade90 on a clean clone. Its RTL is the one frozen at
b058b43 with the intake's unused skid buffer and the reader's unused segment
length removed and two assertions added. The run built the layout from that
RTL and ran the sign-off command and the scripts named with each table on
that layout. The sign-off command failed that run at its faults check alone,
and the port clock script failed too (see `Where the figures come from`_).
The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
at 006b386 (release 1.0), rebuilt the same layout and passed every check,
faults and views included. Every figure of its sign-off report equals that
of the run at 14ade90, so the figures below are the release's too.

Power and IR drop come from later runs of the sign-off command, at 84752ab
on release 1.0's layout and at 5743ac6 on release 1.1's. The limits now add
2.1 mW to each memory's own 2.9 mW, where they had added 5 mW, and the ir
check is fed at the ends of the met5 straps (see `Supplies`_ and `Power`_).

Outline
-------

The block is a rectangle with its origin at the lower left corner of the die.
The core, which holds the rows and the memories, is inset by 10.12 um on the
west and east and by 10.88 um on the south and north.

=====================  ==========================================================
Box                    Corners in um
=====================  ==========================================================
Die                    (0, 0) to (2620.16, 2167.84), 5.680 mm2
Core (rows)            (10.12, 10.88) to (2610.04, 2156.96), 2599.92 x 2146.08
=====================  ==========================================================

The block uses met1 to met4 for its signals and for its met4 straps, over the
whole core. Nothing of the chip may be routed over the block on met1 to met4.
On met5 the block has its own supply straps across the whole core, and the
chip may place nothing else there. The sign-off routing check found no signal
wire above met4 and no wire outside the die (make signoff at 14ade90).

Pins
----

The signal pins are at the die edge. West and east pins are met3 rectangles of
0.80 x 0.30 um at a pitch of 2.04 um, and south pins are met2 rectangles of
0.14 x 0.485 um at a pitch of 2.30 um. Places are pin centres, in um along the
edge from the die origin (y on the west and east edges, x on the south edge).
In every bus bit 0 has the highest place and the bits run down from it in
order. The north edge has no pin.

The budget is the constraints' external delay, the share of the period that
the chip may use outside the block. It counts from the block's mean register
clock arrival (see `Clocks`_). The minimum external delay is 0 ns on every
port. The constraints drive the inputs from a ``sky130_fd_sc_hd__buf_4``,
the clocks from a ``sky130_fd_sc_hd__clkbuf_8``, and load each output with
20 fF.

=====  =======================================  ===  =====  =====  ==================  =============================
Side   Ports                                    Dir  Width  Layer  Place               Budget
=====  =======================================  ===  =====  =====  ==================  =============================
west   ``clk_core``                             in   1      met3   964.58              clock, 13.333 ns
west   ``rst_core_n``                           in   1      met3   966.62              asynchronous, see `Resets`_
west   ``seg_eop``, ``seg_ready`` (out),        in   1      met3   968.66 to 974.78    6.0 ns of ``clk_core``
       ``seg_sop``, ``seg_valid``
west   ``seg_chan``                             in   4      met3   976.82 to 982.94    6.0 ns
west   ``seg_data``                             in   32     met3   984.98 to 1048.22   6.0 ns
west   ``seg_empty``                            in   2      met3   1050.26, 1052.30    6.0 ns
east   ``blk_abort``, ``blk_clear``,            out  1      met3   764.66 to 774.86    8.7 ns of ``clk_core``
       ``blk_credit`` (in), ``blk_first``,
       ``blk_last``, ``blk_valid``
east   ``blk_bytes``                            out  5      met3   776.90 to 785.06    8.7 ns
east   ``blk_data``                             out  128    met3   787.10 to 1046.18   8.7 ns
east   ``blk_flow``                             out  6      met3   1048.22 to 1058.42  8.7 ns
east   ``blk_keyseq``                           out  4      met3   1060.46 to 1066.58  8.7 ns
south  ``apb_penable``, ``apb_pready`` (out),   in   1      met2   206.31 to 215.51    10.0 ns of ``pclk``
       ``apb_psel``, ``apb_pslverr`` (out),
       ``apb_pwrite``
south  ``apb_paddr``                            in   12     met2   217.81 to 243.11    10.0 ns
south  ``apb_prdata``                           out  32     met2   245.41 to 316.71    10.0 ns
south  ``apb_pwdata``                           in   32     met2   319.01 to 390.31    10.0 ns
south  ``irq``                                  out  1      met2   392.61              10.0 ns
south  ``pclk``                                 in   1      met2   394.91              clock, 20.0 ns
south  ``presetn``                              in   1      met2   397.21              asynchronous, see `Resets`_
south  ``scan_en``                              in   1      met2   399.51              static in each mode
south  ``scan_in``                              in   8      met2   401.81 to 417.91    10.0 ns of the shift clock
south  ``scan_out``                             out  8      met2   420.21 to 436.31    10.0 ns of the shift clock
south  ``test_mode``                            in   1      met2   438.61              static in each mode
=====  =======================================  ===  =====  =====  ==================  =============================

The places come from the final DEF (``make pin-table``) and the budgets from
the constraints, which follow the plan's port table. In the functional mode
the scan ports also get 6.0 ns of ``clk_core``, so that every endpoint keeps a
constraint. While shifting, every signal port gets 10.0 ns of the 40 ns shift
period on each side. The sign-off timing check met every budget with +1.905 ns
of setup at ss and +0.023 ns of hold at ff (make signoff at 14ade90).

The hold figure is an APB input on the south edge. The worst hold path at ff
runs from ``apb_pwdata[8]`` to ``u_regfile.wdata_q[8]`` with +0.023 ns in the
sign-off. Its data path is three cells of 0.139 ns with almost no wire, and
the capture flop's ``pclk`` branch arrives 0.085 ns after the mean arrival
from which the port's zero minimum input delay counts (``make worst-paths``,
which reads +0.042 ns on the same path with the layout tool's timer). The
late clock branch sets the margin, not the routing. With 23 ps left, the chip
must keep the APB inputs stable until the block's mean ``pclk`` arrival, as
the zero minimum delay assumes.

Supplies
--------

The block has two supply nets, ``VPWR`` at 1.80 V and ``VGND``. Their pins are
the met5 straps, 1.60 um wide, which run east to west across the whole core
from x = 10.12 to x = 2610.04 um. The two nets alternate every 13.60 um, so
each net has a pitch of 27.20 um (``flow/grid.tcl``).

==========  ======  ========================================
Net         Straps  Strap centres, y in um
==========  ======  ========================================
``VGND``    79      24.48, 51.68, and so on to 2146.08
``VPWR``    78      38.08, 65.28, and so on to 2132.48
==========  ======  ========================================

Below met5, the block has met4 straps at a pitch of 27.14 um and the met1
rails of the rows, and the memories' rings are joined to met5 by their own
grid. The chip must join every met5 strap of both nets. Because met5 is the
top metal of sky130, the chip's grid can reach a strap only in line with it,
that is at its west and east ends, 10.12 um inside the die edge. Each strap
should be joined at both ends, since the second estimate below assumes that.

Static IR drop on the workload, at 92.7 mW and 1.80 V:

======================================  ===============  ===============  ==============================================
Feed                                    ``VPWR``         ``VGND``         Run
======================================  ===============  ===============  ==============================================
met5 strap ends at the west and east    4.01 mV, 0.223%  4.09 mV, 0.227%  sign-off ir check at 84752ab (1.0) and
edges, 314 points                                                         5743ac6 (1.1), the same to the digit
the same points, layout tool's solver   5.83 mV, 0.324%  5.74 mV, 0.319%  ``make ir-edge`` on both layouts (estimate)
every met5 strap along its length       0.45 mV, 0.025%  0.43 mV, 0.024%  a sign-off ir run on release 1.0's layout with
                                                                          the strap pins as the feed, for comparison
======================================  ===============  ===============  ==============================================

The first figure is the one that is signed off. The sign-off configuration
feeds each net at both ends of every one of its met5 straps, half a strap
width in from the end (156 points on ``VPWR``, 158 on ``VGND``), which is
where the chip's grid can join them. ``scripts/strap_end_sources.py`` writes
the points from the final DEF before each sign-off run. The worst point is at
the middle of the south row of payload banks (x = 1230, y = 278 um), the
place farthest from both edges. The layout tool's own power-grid analysis of
the same feed reads about 1.4 times as much. The last row treats every strap
as held at the supply over its whole length, which no chip grid achieves; it
was the signed-off figure of release 1.0 (0.039% at 121.7 mW, make signoff
at 14ade90). All are estimates because the memories' power is (see
`Power`_). The chip's own drop to the strap ends adds to each figure. The
specification allows 3% per rail for the block, and the levels of a
hierarchy share that limit.

Clocks
------

Both clocks enter as ports and have their own trees inside the block. The
chip's tree must deliver ``clk_core`` so that the block's registers see it at
the same time as the chip's registers on the west and east ports. The port
budgets count from the mean clock arrival of all of the block's flops of that
clock (the constraints' ``at_mean_arrival``), so that mean is the insertion
delay that the chip's tree balances against. The same holds for ``pclk`` and
the APB registers on the south side.

Insertion delay from the clock port, in ns, as mean (earliest to latest), in
the functional mode with extracted parasitics, one corner per session of the
layout tool (``make port-clocks`` with the script of 006b386, on the layout of
make signoff at 14ade90):

=======================  =======================  =======================  =======================
Clock pins               ss, 1.60 V, 100 C        tt, 1.80 V, 25 C         ff, 1.95 V, -40 C
=======================  =======================  =======================  =======================
``clk_core``, all flops  2.636 (2.519 to 2.800)   1.448 (1.378 to 1.550)   0.969 (0.915 to 1.039)
west port registers      2.650 (2.605 to 2.660)   1.448 (1.433 to 1.454)   0.968 (0.959 to 0.972)
east port registers      2.646 (2.584 to 2.684)   1.454 (1.442 to 1.476)   0.972 (0.965 to 0.986)
memory ``clk0`` (write)  2.751 (2.580 to 3.053)   1.519 (1.416 to 1.690)   1.014 (0.943 to 1.123)
memory ``clk1`` (read)   2.630 (2.536 to 2.789)   1.450 (1.386 to 1.546)   0.969 (0.923 to 1.032)
``pclk``, all flops      2.662 (2.642 to 2.709)   1.463 (1.434 to 1.476)   0.986 (0.958 to 0.996)
south port registers     2.663 (2.642 to 2.709)   1.463 (1.434 to 1.476)   0.986 (0.958 to 0.996)
=======================  =======================  =======================  =======================

There are 10,209 ``clk_core`` flops and latches, 44 west and 149 east port
registers, 1,019 ``pclk`` flops and 905 south port registers (the APB's write
path reaches most of the register file). The ten memories each have a write
and a read clock pin. Their skew to the flops is inside the block's own timing
and needs nothing from the chip.

The sign-off clock check measures the same trees with its own timer. Its mean
``clk_core`` arrival was 2.686, 1.501 and 1.011 ns at ss, tt and ff, with all
208 port registers within 0.108 ns of it (at most 0.5). Its mean ``pclk``
arrival was 2.733, 1.522 and 1.026 ns, with all 905 port registers within
0.095 ns (at most 0.6). These means are up to 0.07 ns later than the layout
tool's, which is small against the budgets. The worst clock slew at tt was
119 ps (at most 150). All of these come from make signoff at 14ade90.

``pclk`` (50 MHz) is asynchronous to ``clk_core``, and every crossing between
them goes through a synchronizer or is held stable behind one. The chip needs
no phase relation between the two clocks and should not balance them against
each other in the functional mode. In the shift mode both ports must be driven
from the one 25 MHz test clock with the same delay, because the sign-off timed
them as one clock arriving at both ports together (see `Scan`_).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain. Each can be asserted alone
or with the other.

==============  ======================  ==========================================  ===========================================
Reset           Minimum length          What it does alone                          First access after release
==============  ======================  ==========================================  ===========================================
``rst_core_n``  3 ``clk_core`` cycles   Resets everything on ``clk_core``:          A word may be offered in the first cycle.
                                        tracker, free map, reader, aligner, key     It is taken once ``seg_ready`` rises,
                                        sequences, output queue, the credit count   after the synchronizer releases the
                                        (back to 6) and the counters. Every         core. ``blk_valid`` stays low until then
                                        enabled flow starts again unsynchronized    and ``blk_credit`` is ignored.
                                        and hunting, with its FLOW_CFG settings.
``presetn``     3 ``pclk`` cycles       Returns every register to its reset value   An APB access may start in the first
                                        and clears every ENABLE, so the core        ``pclk`` cycle. FLOW_CFG reads BUSY for
                                        flushes every flow. Segments passed on      every flow in a read that completes by
                                        before the flush still leave. The core      the fifth rising ``pclk`` edge after
                                        keeps the gap and hold settings that it     ``presetn`` rises, and an ENABLE takes
                                        took up until the flushes end.              effect when BUSY falls.
==============  ======================  ==========================================  ===========================================

Each minimum lets the other domain's synchronizers see the reset's effect:
two ``pclk`` edges for ``rst_core_n`` and four ``clk_core`` edges for
``presetn``. While ``rst_core_n`` is low, ``seg_ready`` and
``blk_valid`` are low, and while ``presetn`` is low, ``apb_pready``,
``apb_pslverr`` and ``irq`` are low. Neither reset alone raises ``irq``. The
decryption pipeline's credit logic must be reset with ``rst_core_n``, so that
both ends restart with 6 credits (8 in release 1.0). While ``test_mode`` is high, the
synchronizers hold both resets inactive and a low reset port resets nothing.

What was simulated:

* The four-state reset check (``make reset-check``, the gate-level testbench
  ``tb/gate/reset_check_tb.sv``) runs the final netlist from an unknown state.
  It asserts both resets together for their minimum length, then
  ``rst_core_n`` alone and ``presetn`` alone, with the inputs idle and no
  access. No control output (``seg_ready``, ``blk_valid``, ``blk_first``,
  ``blk_last``, ``blk_abort``, ``blk_clear``, ``apb_pready``,
  ``apb_pslverr``, ``irq``) was unknown, or high where it must be low, over
  1,760 ``clk_core`` and 1,173 ``pclk`` cycles (make signoff at 14ade90).
  ``blk_data`` is unknown while ``blk_valid`` is low.
* The accesses after each reset are bench cases. ``core_reset`` offers a word
  and a segment header in the first cycle after a core reset in mid-traffic
  and in each cycle of the enable and interrupt crossings. ``apb_reset`` reads
  ID in the first ``pclk`` cycle after release and resets in each cycle of a
  counter read. ``both_resets`` covers the two together. The sign-off ran
  these on the RTL and, from three random start states and all ones, on the
  synthesized and final netlists (make signoff at 14ade90).

Scan
----

Scan is full, with eight chains stitched by placement. Shift mode has
``scan_en`` and ``test_mode`` high and both clocks driven from one tester clock
at 25 MHz (``constraints/lungfish_ura_shift.sdc``). ``scan_en`` selects the
scan input of every flop and enables every clock gate. ``test_mode`` holds the
reset synchronizers' outputs inactive, so that scan controls every flop. In
the functional mode both are held low.

=====  ===============  ================  =====  =================================
Chain  Input            Output            Flops  Clocks along the chain
=====  ===============  ================  =====  =================================
0      ``scan_in[0]``   ``scan_out[0]``   1,403  1,019 ``pclk``, lockup latch, 384
                                                 ``clk_core``
1      ``scan_in[1]``   ``scan_out[1]``   1,403  ``clk_core``
2      ``scan_in[2]``   ``scan_out[2]``   1,403  ``clk_core``
3      ``scan_in[3]``   ``scan_out[3]``   1,403  ``clk_core``
4      ``scan_in[4]``   ``scan_out[4]``   1,404  ``clk_core``
5      ``scan_in[5]``   ``scan_out[5]``   1,404  ``clk_core``
6      ``scan_in[6]``   ``scan_out[6]``   1,404  ``clk_core``
7      ``scan_in[7]``   ``scan_out[7]``   1,404  ``clk_core``
=====  ===============  ================  =====  =================================

The chains hold all 11,228 flops (``place/chains.txt`` of the final layout).
Chain 0 starts on the ``pclk`` flops and passes to ``clk_core`` through one
lockup latch (``scan_lockup_0``, a ``sky130_fd_sc_hd__dlxtn_1`` that is open
while ``pclk`` is low), so that the one step between the trees keeps its hold
time. The shift simulation (``make scan-shift``) shifted 2,872 bits through
all eight chains of the final netlist with no wrong bit and no unknown, and
the sign-off timed the shift mode with +13.005 ns of setup at ss and
+0.023 ns of hold at ff, the latter on the same ``apb_pwdata[8]`` path as in
the functional mode (both make signoff at 14ade90).

Power
-----

Power on the sustained workload (bench run ``workload``, 88.2 us) at tt,
1.80 V, 25 C, from the sign-off power check with the run's activity, at
5743ac6 on release 1.1 (release 1.0 at 84752ab gives 92.73 mW as well):

==========================  ========  =============================================
Part                        mW        Note
==========================  ========  =============================================
Memories                    49.9      estimate: 5 mW each, the specification's
                                      figure, of which their Liberty gives 2.9 mW
                                      and the limits add 2.1 mW
Clock trees                 14.3
Other cells                 28.5      internal and switching, without glitches
Leakage                     0.1
Total                       92.7      estimate, since the memories are; about
                                      52 mA a rail
==========================  ========  =============================================

Release 1.0 was signed off at 121.7 mW, when the limits added 5 mW to each
memory on top of its Liberty figure and so counted 7.9 mW a memory against
the specification's 5 mW.

The activity comes from a simulation without cell delays, so glitch power is
left out.

Views
-----

``make ECO=1 views`` writes the views that the chip's flow reads into
``build/eco/views/``, from release 1.1's final layout, and checks each of
them. ``make views`` does the same for release 1.0 into
``build/flow/views/``, and ``make signoff`` builds and checks both. The two
releases' views differ only in the changed cells and their wires. The timing models and parasitics are written
for the corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

=============  ==============================  ================================================
View           Files                           What its check compares
=============  ==============================  ================================================
Layout         ``lungfish_ura.gds``            Top cell and its size against the final DEF, and
                                               no cell of the withdrawn 512x32 memory
LEF abstract   ``lungfish_ura.lef``            Die size and every signal pin's name, layer,
                                               side and shape against the final DEF, ``VPWR``
                                               and ``VGND`` as the met5 straps, and blockages
                                               on met1 to met4
Timing models  ``lungfish_ura_<corner>.lib``,  Setup at ``seg_data[0]``, ``seg_valid`` and
               functional mode, one a corner   ``blk_credit`` and clock to output at
                                               ``seg_ready``, ``blk_valid`` and
                                               ``blk_data[127]``, rise and fall, against static
                                               timing of the final netlist with the hand-off
                                               constraints. Each must agree within 20 ps or 2%.
Netlists       ``lungfish_ura.v``, and         No check of their own. Both are written from the
               ``lungfish_ura_power.v`` with   final database, as the final netlist is.
               supply pins and tap cells
Parasitics     ``lungfish_ura_<corner>.spef``  No check of their own. They are copies of the
                                               flow's, which the model and constraint checks
                                               read.
Constraints    ``lungfish_ura_func.sdc``,      Worst setup and hold slack of the final netlist
               ``lungfish_ura_shift.sdc``      with these and with the flow's constraints, in
                                               each mode at each corner
=============  ==============================  ================================================

The models are written from the functional constraints without the clock
ports' driving cells, so the clocks arrive ideal at the ports and the chip's
tree adds its own insertion delay (see `Clocks`_). The hand-off constraints
are plain SDC written by the timer.

Every view check passed in make signoff at 14ade90:

=============  ==========================================================================
View           Result
=============  ==========================================================================
Layout         One top cell, ``lungfish_ura``, of 2620.16 x 2167.84 um with 400 cells,
               none of them the withdrawn memory
LEF abstract   Agrees with the final DEF at 2620.16 x 2167.84 um and on all 295 signal
               pins
Timing models  12 of 12 figures within the limit at each corner. Setup agrees within
               0.1 ps, and the largest difference is 46 ps on the rising
               clock-to-output of ``seg_ready`` at ss (1.1% of 4.05 ns).
Constraints    The same worst slack as the flow's constraints in both modes at all
               three corners (in the functional mode, +1.878 ns of setup at ss and
               +0.052 ns of hold at ff in the layout tool's timing)
=============  ==========================================================================

Each check also has a fault in the sign-off configuration that damages its
view and must make the check fail. In make signoff at 14ade90 the four view
faults ran before the views were built, so they proved nothing there. A
faults-only run of the sign-off command on the same build, with the views in
place and the configuration of 006b386, saw each of the four checks fail on
its fault.

Results
-------

Two results are asked of the block besides its sign-off.

======================================  =================  ========  ===============================================
Result                                  Limit              Measured  Run
======================================  =================  ========  ===============================================
Contention-free block latency           at most 11 cycles  9 cycles  bench run ``workload`` and the goal
                                                                     ``block_latency_max_cycles`` of the sign-off,
                                                                     make signoff at 14ade90
Withdrawn 512x32 memory in the final    none               none      ``scripts/check_withdrawn_macro.py`` (since
netlist or GDS                                                       6f8009e) in make signoff at 14ade90
======================================  =================  ========  ===============================================

The latency of a cipher block counts from the input cycle of the word that
completes the block to the cycle in which its beat has ``blk_valid`` high. It
is measured only on blocks without contention: the segment was expected on
arrival, found nothing ahead of it in the release sequencer or the reader
queue, and found room in the output queue and a credit. The testbench decides
that from the ports and its reference model, and counts a narrower set than
that definition: it also leaves out a block whose beat follows another beat in
the cycle before, one whose word came before the credit count last stood at
zero, and every block of a segment that a beat of an earlier segment left 8 or
more cycles after its first word. Over the definition's wider set the
specification gives 8 cycles for most blocks and at most 11. The sustained run
offers a word in every cycle on 16 channels, with DES and AES flows,
reordering, key changes and back-to-back segments, and took 1,000 words per
1,000 cycles. Of its 519 contention-free cipher blocks the worst took 9 cycles
(flow 39, segment 926, word in cycle 4,004, beat in cycle 4,013), against 8 in
the plan's pipeline. These come from the sign-off's own bench run of the case,
whose gate-level runs on the synthesized and final netlists passed as well.
Release 1.1's bench, with a partner of six entries that returns each credit in
the cycle after its beat, measured the same rate and 9 cycles (sign-off at
5743ac6).

The withdrawn 512x32 memory is taken out of the kit's copy before synthesis.
The check reads each netlist as text and each GDS through KLayout's cell list,
and fails on any name that contains ``sky130_sram_2kbyte_1rw1r_32x512_8`` or
on a file that it cannot read. CI runs it on the synthesized and placed
netlists (``withdrawn_netlist.ok``), and ``make signoff`` on the final netlist
and GDS (``withdrawn_final.ok``). At 14ade90 the run found no reference in
the final netlist or GDS, and the check of the hand-off GDS found no cell of
that memory either (see `Views`_).

The 90 MHz grade
----------------

Release 2.0 is release 1.1's function for a chip that runs ``clk_core`` at
90 MHz (11.111 ns), laid out afresh from its own synthesis. Its outline, pins,
pin order, memory places, supply grid and scan chains are release 1.0's, and
the sign-off's frozen check holds the first four to release 1.0's final DEF.
Everything else in these notes holds for it except what follows. Its figures
come from ``make GRADE=90mhz signoff SIGNOFF_ARGS=--record`` at ddae62d.

The neighbours keep their port delays in nanoseconds, so the block's share
of the east ports falls from 4.633 ns to 2.411 ns and of the west ports from
7.333 ns to 5.111 ns. The worst east output takes 1.650 ns of its 2.411 ns
(sign-off slack +0.761 ns at ss) and ``blk_credit`` 1.753 ns in the layout
tool's timing. The APB side is unchanged.

Insertion delay at 90 MHz from the clock port, in ns, as mean (earliest to
latest), as in `Clocks`_ (``make GRADE=90mhz port-clocks``):

=======================  =======================  =======================  =======================
Clock pins               ss, 1.60 V, 100 C        tt, 1.80 V, 25 C         ff, 1.95 V, -40 C
=======================  =======================  =======================  =======================
``clk_core``, all flops  2.686 (2.571 to 2.830)   1.480 (1.413 to 1.545)   0.989 (0.942 to 1.026)
west port registers      2.672 (2.638 to 2.680)   1.478 (1.461 to 1.482)   0.985 (0.969 to 0.988)
east port registers      2.667 (2.628 to 2.686)   1.488 (1.455 to 1.500)   1.003 (0.976 to 1.011)
memory ``clk0`` (write)  2.760 (2.551 to 3.108)   1.525 (1.402 to 1.718)   1.017 (0.930 to 1.139)
memory ``clk1`` (read)   2.624 (2.499 to 2.812)   1.444 (1.373 to 1.549)   0.963 (0.910 to 1.029)
``pclk``, all flops      2.623 (2.575 to 2.657)   1.448 (1.411 to 1.460)   0.976 (0.945 to 0.990)
south port registers     2.624 (2.575 to 2.657)   1.449 (1.411 to 1.460)   0.976 (0.945 to 0.989)
=======================  =======================  =======================  =======================

The sign-off clock check gave mean arrivals of 2.723, 1.520 and 1.019 ns for
``clk_core`` and 2.679, 1.495 and 1.008 ns for ``pclk`` at ss, tt and ff,
port registers within 0.153 ns of them, and 111 ps of clock slew at tt.

``rst_core_n`` must stay low for 4 ``clk_core`` cycles (44.4 ns), since it
still has to cover two ``pclk`` edges. ``GAP_TICK`` counts core cycles, so its
reset value of 1,024 gives 11.4 us at 90 MHz where it gave 13.7 us at 75 MHz.
Software must write the tick for its clock at start-up, while every flow is
disabled and idle, as every change of ``GAP_TICK`` requires.

Power on the sustained workload rises with the clock:

==========================  ========  =============================================
Part                        mW        Note
==========================  ========  =============================================
Memories, as signed off     55.6      estimate: the memories' Liberty gives
                                      3.46 mW each at 90 MHz and the limits add
                                      2.1 mW, 5.56 mW a memory
Clock trees                 16.1
Other cells                 33.6      internal and switching, without glitches
Leakage                     0.1
Total, as signed off        105.4     the sign-off power figure
Total, memories at 6 mW     109.8     the specification's 5 mW scaled to 90 MHz,
                                      which these notes take as the estimate
==========================  ========  =============================================

The sign-off power figure, 105.4 mW, and its ir check (0.262%, 4.72 mV, fed
at the strap ends) count 5.56 mW a memory, 0.44 mW short of the 6 mW
estimate. ``make GRADE=90mhz ir-edge`` sets each memory to 6 mW, 109.8 mW in
all, and gives 0.389% on ``VPWR`` (7.00 mV) and 0.382% on ``VGND`` (6.87 mV),
both at payload bank 5, within the 3% limit.

``make GRADE=90mhz views`` writes the grade's views into ``build/g90/views/``,
with the timing models at 90 MHz, one corner a session, and checks them as in
`Views`_. In the run at ddae62d every view check passed: the models' 12
figures agree with static timing within 17.1 ps at every corner, and the
hand-off constraints give the flow's worst slack in both modes at all three
corners.

Release 1.2
-----------

Release 1.2 is release 1.1's function at 75 MHz with gated clocks, laid out
afresh on release 1.0's outline, pins, pin order and memory places, and the
sign-off's frozen check holds the first four to release 1.0's final DEF.
Its ports, port timing and registers are release 1.1's, and everything else
in these notes holds for it except what follows. Its figures come from the
release run of 49fee01 (``make signoff SIGNOFF_ARGS=--release`` on a clean
clone) and from ``make LOW_POWER=1 port-clocks ir-edge memory-skew`` on the
same layout.

Each memory port's clock runs only in the cycle of an access and the cycle
after it. That rule belongs to the block (see the interface specification,
Release 1.2), and nothing outside it depends on it, but a chip-level ECO
must not touch the twenty memory gates or their branches: each gate stands
at its memory's clock pin, fed by one long branch of the tree.

The tree is deeper than release 1.1's. Insertion delay from the clock port,
in ns, as mean (earliest to latest):

=======================  =======================  =======================  =======================
Clock pins               ss, 1.60 V, 100 C        tt, 1.80 V, 25 C         ff, 1.95 V, -40 C
=======================  =======================  =======================  =======================
``clk_core``, all flops  3.846 (3.579 to 3.986)   2.107 (1.963 to 2.196)   1.403 (1.303 to 1.461)
west port registers      3.802 (3.755 to 3.813)   2.088 (2.059 to 2.094)   1.396 (1.374 to 1.400)
east port registers      3.799 (3.779 to 3.831)   2.078 (2.065 to 2.101)   1.387 (1.377 to 1.402)
memory ``clk0`` (write)  4.010 (3.801 to 4.178)   2.214 (2.091 to 2.310)   1.477 (1.389 to 1.535)
memory ``clk1`` (read)   3.888 (3.751 to 4.075)   2.140 (2.057 to 2.243)   1.428 (1.371 to 1.486)
``pclk``, all flops      3.876 (3.855 to 3.900)   2.147 (2.134 to 2.161)   1.452 (1.442 to 1.465)
south port registers     3.877 (3.855 to 3.900)   2.148 (2.134 to 2.161)   1.452 (1.442 to 1.465)
=======================  =======================  =======================  =======================

The port budgets count from these arrivals, as for the other releases, so
the neighbours see the same port timing. The sign-off clock check gave port
registers within 0.218 ns of the mean at ss and 113 ps of clock slew at tt.

Power on the sustained workload, as signed off, is 57.3 mW:

==========================  ========  =============================================
Part                        mW        Note
==========================  ========  =============================================
Memories, Liberty           4.9       each port's clock runs in 1% to 26% of cycles
Memories, limits            21.0      the locked 2.1 mW a memory
Clock trees                 11.5
Registers and logic         19.9      internal, switching and leakage, without
                                      glitches
Total, as signed off        57.3      the sign-off power figure
==========================  ========  =============================================

The gated memories take 2.1 to 2.7 mW each in that figure, about half of the
5 mW that the specification fixes for IR analysis. The strap-end estimate
(``make LOW_POWER=1 ir-edge``) therefore sets every memory to 5 mW, 81.4 mW
in all, and gives 0.302% on ``VPWR`` (5.44 mV) and 0.296% on ``VGND``
(5.33 mV), both at payload bank 5, within the 3% limit. That estimate is
release 1.2's IR result, and the sign-off ir figure stands beside it in the
README.

``make LOW_POWER=1 views`` writes release 1.2's views into
``build/lp/views/``, one timing model a corner, and checks them as in
`Views`_.

Release 3.0
-----------

Release 3.0 is release 1.2's function and clock gating tracking 64 flows,
with ID 0x55524103 (interface specification, Release 3.0), for a chip that
bonds more service flows. Its ports and their order are release 1.0's, and
the sign-off's frozen check holds both to release 1.0's final DEF, but it is
laid out afresh on an outline of its own, so the pins stand at new places
along the same sides. Everything else in these notes holds for it as for
release 1.2, except what follows. Release 3.0 is commit 18a066c, whose
release run (``make signoff SIGNOFF_ARGS=--release`` on a clean clone)
signed it off with the release bars. Its figures come from the sign-off run
that renewed its record rows (``make LOW_POWER=1 FLOWS=64 signoff
SIGNOFF_ARGS=--record`` at b44ea13, SIGNOFF PASS), whose figures the release
run gave again, and from ``make LOW_POWER=1 FLOWS=64 port-clocks ir-edge
memory-skew clock-report spare-table`` on the same layout; ``make LOW_POWER=1 FLOWS=64 views`` writes
its views into ``build/f64/views/``, one timing model a corner, and checks
them as in `Views`_. The hand-off constraints of both modes carry the case
analysis on the spare gates' enables that `Spare cells`_ explains.

The die is 2,620.16 by 2,252.16 um (5,901,020 um2), with the core 10.12 um
inside it on the west and east and 10.88 um on the south and north
(2,599.92 by 2,230.40 um, 820 rows). The memories keep release 1.0's
arrangement: four payload banks in each of the north and south rows, the
descriptor memory in the west band and the residual memory in the east,
with the added height in the central channel between the bank rows.
``make LOW_POWER=1 FLOWS=64 pin-table`` writes every pin's place into
``build/f64/checks/pins.txt``.

Insertion delay from the clock port, in ns, as mean (earliest to latest):

=======================  =======================  =======================  =======================
Clock pins               ss, 1.60 V, 100 C        tt, 1.80 V, 25 C         ff, 1.95 V, -40 C
=======================  =======================  =======================  =======================
``clk_core``, all flops  3.541 (3.343 to 3.768)   1.932 (1.833 to 2.038)   1.265 (1.201 to 1.312)
west port registers      3.606 (3.457 to 3.658)   1.966 (1.893 to 1.999)   1.285 (1.249 to 1.307)
east port registers      3.439 (3.406 to 3.490)   1.891 (1.870 to 1.915)   1.240 (1.225 to 1.262)
memory ``clk0`` (write)  3.718 (3.466 to 4.064)   2.035 (1.908 to 2.213)   1.330 (1.244 to 1.443)
memory ``clk1`` (read)   3.553 (3.343 to 3.750)   1.943 (1.819 to 2.052)   1.272 (1.197 to 1.342)
``pclk``, all flops      3.406 (3.355 to 3.441)   1.892 (1.871 to 1.906)   1.267 (1.245 to 1.281)
south port registers     3.407 (3.355 to 3.441)   1.892 (1.871 to 1.906)   1.267 (1.245 to 1.281)
=======================  =======================  =======================  =======================

The ``clk_core`` flops arrive about 0.3 ns earlier than release 1.2's at ss,
but 0.34 ns later than the derivative's target of 3.2 ns, which stays open
(README, Open items). The spare flops are left out of these means; they
lie within 0.3 ns of them (`Spare cells`_).

Power on the sustained workload, as signed off, is 62.7 mW:

==========================  ========  =============================================
Part                        mW        Note
==========================  ========  =============================================
Memories, Liberty           4.9       each port's clock runs in 1% to 26% of cycles
Memories, limits            21.0      the locked 2.1 mW a memory
Clock trees                 13.9      the free trees and the memory branches
Clock gates, gated trees    1.4       the spare gates 0.16 mW of it; the spare
                                      branches behind them are still
Registers and logic         21.5      internal, switching and leakage, without
                                      glitches
Total, as signed off        62.7      the sign-off power figure
==========================  ========  =============================================

The strap-end IR estimate at 5 mW a memory (``make LOW_POWER=1 FLOWS=64
ir-edge``) gives 0.306% on ``VPWR`` (5.50 mV) and 0.299% on ``VGND`` (5.38 mV), both at payload bank 5, within the 3% limit; the sign-off ir figure stands
beside it in the README.

Spare cells
~~~~~~~~~~~

Release 3.0 has 103 spare groups for later metal-only ECOs, named
``spare_NN_*``, on a staggered lattice over the placed area so that every
placed cell has a group within 150 um (141.5 um at most). Each group holds
two ``sdfrtp_2`` scan flops (``flop0``, ``flop1``), an ``xor2_2``, a
``mux2_2``, two ``nand2_2``, two ``nor2_2``, an ``a21oi_2``, an
``o21ai_2``, two ``inv_2`` and a ``conb_1`` tie, whose low output ties every
logic input and both flops' D. Each spare flop is clocked from its domain's
port clock, resets with that domain's synchronized reset, and sits in the
nearest scan chain; no chain starts or ends on one. Thirteen groups, beside
the register file, are on ``pclk``; the others on ``clk_core``.

Of the 90 ``clk_core`` groups, 10 hang on a leaf net of the free tree. The
other 80 are clocked through a spare clock gate, ``spare_NN_gate``
(``sdlclkp``), which stands on a net of the free tree and drives the
group's branch: a ``clkbuf_8`` tap, ``clkbuf_8`` repeaters where the branch
is long, a driver among the flops, and on 14 branches a delay cell between
the driver and the flops. The gate's GATE pin is tied low by a tie cell of
its own, ``spare_NN_gate_tie``, and its SCE pin is on ``scan_en``: in the
functional mode the branch and its flops stand still, and in scan shift they
shift with their chains. The timer takes a clock gate's enable from GATE
alone, so the constraints of both modes set the gates' GATE pins to 1 by
case analysis; the functional mode then times the spare flops as an ECO that
uses them would.

Every spare flop's clock lies within 0.3 ns of its clock's mean flop
arrival at ss, tt and ff (the clock report fails a group that does not),
so a flop that an ECO takes into use times like its neighbours. The table
gives each group's centre, its clock, where its clock comes from, and its
flops' arrival against the mean at ss and ff in the functional mode.

.. include:: spare_groups.rst

A metal-only ECO that uses a gated group's flop moves the gate's GATE pin
from its tie's low output to the same tie's high output, so that the branch
runs in the functional mode. A load enable for the new flop is built beside
it from its own group's ``mux2_2`` (the flop's Q back to one input), never
wired back to the gate, which can stand over a millimetre away. The bound on
a spare gate's load is the constraints' 0.75 ns slew at ss, not the cells'
capacitance limit: a spare ``inv_2`` reaches it at about 0.10 pF, a
``nand2_2`` at about 0.09 pF, a ``nor2_2`` at 0.086 pF and a spare flop's Q
at about 0.10 pF, while 500 um of ``met3`` with a pin is about 0.11 pF. A
long wire therefore goes in hops of at most about 350 um, each driven by a
single ``inv_2``, with a flop's Q and every ``nand2_2`` or ``nor2_2`` driving
only a local load, and each stage's slew read from the ECO's own extraction
before it is kept. A net that an ECO taps keeps its wire and gains a branch,
and a weak driver's wire is carried to a far gate through a local buffer of
spare gates. The memory and spare branches' taps, gates, repeaters, drivers and
delay cells, like the twenty memory gates and the seven delay cells ahead of
memory gates, must not be touched otherwise.

Release 3.1
-----------

Release 3.1 is release 3.0 with a lost credit raising the ERROR interrupt
cause and ID 0x55524104 (interface specification, Release 3.1). It is a
metal-only ECO on release 3.0's final database: ports, pins, outline, every
cell, fill and tap, the clock tree and the supply grid are release 3.0's,
and so are these notes but for what follows. Its hand-off views come from
``build/m31`` (``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 views``).

The change uses 23 spare cells in 10 groups. ``spare_36`` beside the east
unit builds the loss term from the saturation gate of the credit count,
``credit_return`` and a buffer copy of the send decision, registers it in
``spare_36_flop0`` and drives the first of eight ``inv_2`` stages that carry
it west through ``spare_35`` to ``spare_30``. ``spare_29`` ORs it into the
ERROR cause's pending logic in the register file. ``spare_36_gate``'s GATE is
now on its tie's high output, so that branch runs in the functional mode and
its case analysis is the truth there. The ID's read data bits 0 to 2 pass
through the ``mux2_2`` of ``spare_18``, ``spare_29`` and ``spare_19``, the two
far ones fed through a ``nor2_2`` and an ``inv_2`` of ``spare_18``. The run
record of release 3.1 lists each cell with its connections.

Near the east unit ``spare_44``, ``spare_50`` and ``spare_25`` are untouched,
``spare_36`` keeps its second flop (now clocked), xor, mux, nand1, nor1,
aoi, oai and inv1, and ``spare_35`` all but inv0. Near the register file
``spare_28`` is untouched, ``spare_29`` keeps its flops, xor, nand0, nand1,
nor0, aoi and oai, ``spare_18`` its flops, xor, nand0, nand1, aoi and oai,
and ``spare_19`` all but its mux; its tie's high output is in use, so another
constant 1 there shares that net.

The masks that change are ``mcon``, ``met1``, ``via``, ``met2``, ``via2``
and ``met3``. ``li1`` (merged), ``via3``, ``met4``, ``via4``, ``met5`` and
every layer below are release 3.0's, by an XOR of both GDS files.

===========================================  ==============  ==============
Figure                                       Release 3.0     Release 3.1
===========================================  ==============  ==============
Setup slack at ss, hold slack at ff          +2.041, +0.044  +2.041, +0.044
Loss term into its flop, setup at ss, ns                     +6.324
The flop to the cause registers, ss, ns                      +6.718
New flop's hold at ff, ns                                    +0.339
ERROR cause registers' hold at ff, ns        +0.214          +0.286
Worst changed net's slew at ss, ns                           0.638
``power_mw``, ``macro_power_mw``             62.68, 25.91    62.69, 25.91
Mean ``clk_core`` flop insertion at ss, ns   3.541           3.542
===========================================  ==============  ==============

Release 3.2
-----------

Release 3.2 is release 3.1's function with two RTL defects mended, laid
out afresh (interface specification, Registers, Resets, and Pointer field
and synchronization). Its die, core and every pin shape are release 3.0's
and 3.1's (its final DEF's pins equal release 3.1's as text), and so are
the supply grid and the macro places. Its spare groups follow release
3.0's plan, a staggered grid over the area that placement fills, which
gives 99 groups here (release 3.0: 103). Every
cell place, the clock tree and the routing are its own, so the spare cells
that release 3.1 used are spare again. Its hand-off views come from
``build/flow`` (``make views``).

Two behaviours change at the ports. A pointer field equal to the
segment's length now counts in ``POINTER_ERRORS`` and raises ERROR. After a
reset of ``pclk`` alone the core keeps the GAP_TIMEOUT, GAP_TICK and
HOLD_LIMIT that it took up until every flush has ended, and then takes up
the reset values, so software that writes them after such a reset does so
while every flow is disabled and idle, as before. The ID reads 0x55524104,
as in release 3.1.

Release 3.2's figures come from ``make signoff SIGNOFF_ARGS="--record -j 8"``
at 81a7385 (SIGNOFF PASS) and the project's own checks in that run. Two
targets of the project stay open, the mean insertion below and the memory
skews on the global routes before the branch ECO (README, Open items).

=============================================  ==============  ==============
Figure                                         Release 3.1     Release 3.2
=============================================  ==============  ==============
Setup slack at ss, hold slack at ff, ns        +2.041, +0.044  +1.096, +0.040
``power_mw``, ``macro_power_mw``               62.69, 25.91    63.67, 25.91
Mean ``clk_core`` flop insertion at ss, ns     3.542           3.549
Memory pins over 0.2 ns off release 1.1's      0               0
Spare groups over 0.3 ns off the mean at ss    0               0
Payload read at ss, of 10.9 ns                 10.744          10.847
Cells of the first synthesis                   39,958          39,346
=============================================  ==============  ==============

What was not checked
--------------------

* Minimum metal density. The flow inserts no metal fill. The kit's density
  deck, which the sign-off runs on the block's GDS, bounds each metal only from
  above over the whole die and passed (the drc check of make signoff at
  14ade90), so the chip's fill must cover the block's area.
* The inside of the memories. DRC and LVS take the kit's memories as black
  boxes and check only their edges and the wires to them.
* Memory timing at ss and ff. The kit gives the memories a typical timing view
  only, which serves every corner with a 10% derate. Every path into or out of
  a memory, the payload read path among them, is therefore an estimate at ss
  and ff.
* The capture mode (``scan_en`` low with ``test_mode`` high) was not timed,
  and no test patterns were generated.
* The skew between the ``clk_core`` and ``pclk`` ports in the shift mode was
  not varied. The sign-off assumed none.

Where the figures come from
---------------------------

====================================  =============================================================
Figures                               Command and file
====================================  =============================================================
Outline, pins                         ``make pin-table``: build/flow/checks/pins.txt
Supply straps                         ``flow/grid.tcl``; pins of the final DEF
IR drop, strap ends                   ``make signoff``: the ir check in the sign-off report
IR drop, strap ends, layout tool      ``make ir-edge``: build/flow/checks/ir_edge/ir_edge.txt
Insertion delays                      ``make port-clocks``: build/flow/checks/port_clocks_CORNER.txt
Port skew, clock slew                 ``make signoff``: the clocks check in the sign-off report
Reset check, scan shift               ``make reset-check``, ``make scan-shift``
Chains                                ``make place``: build/flow/place/chains.txt
Power                                 ``make signoff``: the power check in the sign-off report
Block latency                         ``make signoff``: bench run ``workload`` in the sign-off report
Worst hold path                       ``make worst-paths``: build/flow/checks/worst_paths_MODE_CORNER.txt
Views and their checks                ``make views``: build/flow/views/ and its checks/ folder
Withdrawn memory                      ``make signoff``: build/flow/checks/withdrawn_final.ok
Releases 1.0 to 3.1                   the targets of commit 1b61b1e (``ECO=1``, ``GRADE=90mhz``, ``LOW_POWER=1``, and ``FLOWS=64``)
Spare groups                          ``make spare-table``: doc/spare_groups.rst
====================================  =============================================================

In make signoff at 14ade90 the sign-off command failed at its faults check
alone. The four faults of the views ran before ``make signoff`` built the
views, and the scan fault expected a message that the chain trace no longer
prints. The port clock script stopped there on a hold-repair delay cell that
it took for a register (``input11682``). All three were fixed at 006b386. The
insertion delays in `Clocks`_ come from ``make port-clocks`` with that fixed
script on the unchanged layout of the run, and every other figure of these
notes comes from the run itself.

``make ir-edge`` takes the per-instance power table of a sign-off run
(``IR_POWER``, by default that of the last ``make signoff`` in the same
checkout) and fails when the table, the layout or a part of either is
missing.
