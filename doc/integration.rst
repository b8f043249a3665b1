Lungfish-URA integration notes
==============================

Lungfish-URA is delivered as one flat hard block, ``lungfish_ura``, on
sky130hd. It holds about 36,900 cells and ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` memories, runs ``clk_core`` at 75 MHz
and the APB on its own ``pclk``, and takes segments on its west edge and
sends blocks from its east edge. These notes give what the chip's top level
needs to place it, feed it, clock it, reset it and test it. The behaviour at
the ports is the Lungfish-URA interface specification's.

Every figure names the run it comes from. Unless a table says otherwise, that
is the layout built and signed off by ``make signoff`` at 6a8f41f, on the RTL
frozen at b058b43, and the scripts named with each table, run on that same
layout. The last section lists the command behind each figure, so that they
can be taken again from the release run.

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
wire above met4 and no wire outside the die (make signoff at 6a8f41f).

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
period on each side. The sign-off timing check met every budget with +1.575 ns
of setup at ss and +0.061 ns of hold at ff (make signoff at 6a8f41f).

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

Static IR drop on the workload, at 123.2 mW and 1.80 V:

======================================  ===============  ===============  ===========================================
Feed                                    ``VPWR``         ``VGND``         Run
======================================  ===============  ===============  ===========================================
every met5 strap along its length       0.71 mV, 0.039%  0.68 mV, 0.038%  sign-off ir check, make signoff at 6a8f41f
met5 strap ends at the west and east    8.33 mV, 0.463%  8.35 mV, 0.464%  ``make ir-edge`` on that layout (estimate)
edges only (estimate)
======================================  ===============  ===============  ===========================================

The first figure is the one that was signed off. It treats every strap as held
at the supply over its whole length, which no chip grid achieves. The second
is the layout tool's power-grid analysis with one source at each end of every
strap (156 on ``VPWR``, 158 on ``VGND``), the kit's nominal layer and via
resistances and the power of each instance from the sign-off power check. Its
worst point is at the middle of the south row of payload banks (x = 1230,
y = 278 um), the place farthest from both edges. The two figures come from
different solvers, so their ratio is not the effect of the feed alone. Both
are estimates because the memories' power is (see `Power`_). The chip's own
drop to the strap ends adds to either figure. The specification allows 3% per
rail for the block, and the levels of a hierarchy share that limit.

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
layout tool (``make port-clocks`` on the layout of make signoff at 6a8f41f):

=======================  =======================  =======================  =======================
Clock pins               ss, 1.60 V, 100 C        tt, 1.80 V, 25 C         ff, 1.95 V, -40 C
=======================  =======================  =======================  =======================
``clk_core``, all flops  2.990 (2.871 to 3.119)   1.643 (1.584 to 1.706)   1.099 (1.056 to 1.144)
west port registers      3.047 (3.009 to 3.054)   1.684 (1.660 to 1.689)   1.132 (1.109 to 1.136)
east port registers      2.942 (2.927 to 2.974)   1.626 (1.613 to 1.650)   1.089 (1.082 to 1.109)
memory ``clk0`` (write)  3.128 (2.920 to 3.350)   1.726 (1.603 to 1.850)   1.154 (1.070 to 1.227)
memory ``clk1`` (read)   2.994 (2.876 to 3.220)   1.651 (1.589 to 1.787)   1.105 (1.066 to 1.195)
``pclk``, all flops      2.878 (2.844 to 2.891)   1.605 (1.586 to 1.612)   1.091 (1.072 to 1.095)
south port registers     2.879 (2.844 to 2.891)   1.605 (1.586 to 1.612)   1.091 (1.072 to 1.095)
=======================  =======================  =======================  =======================

There are 10,250 ``clk_core`` flops and latches, 85 west and 149 east port
registers, 1,019 ``pclk`` flops and 905 south port registers (the APB's write
path reaches most of the register file). The ten memories each have a write
and a read clock pin. Their skew to the flops is inside the block's own timing
and needs nothing from the chip.

The sign-off clock check measures the same trees with its own timer. Its mean
``clk_core`` arrival was 3.050, 1.700 and 1.143 ns at ss, tt and ff, with all
249 port registers within 0.092 ns of it (at most 0.5). Its mean ``pclk``
arrival was 2.967, 1.676 and 1.139 ns, with all 905 port registers within
0.021 ns (at most 0.6). These means are up to 0.09 ns later than the layout
tool's, which is small against the budgets. The worst clock slew at tt was
111 ps (at most 150). All of these come from make signoff at 6a8f41f.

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
                                        (back to 8) and the counters. Every         core. ``blk_valid`` stays low until then
                                        enabled flow starts again unsynchronized    and ``blk_credit`` is ignored.
                                        and hunting, with its FLOW_CFG settings.
``presetn``     3 ``pclk`` cycles       Returns every register to its reset value   An APB access may start in the first
                                        and clears every ENABLE, so the core        ``pclk`` cycle. FLOW_CFG reads BUSY for
                                        flushes every flow. Segments passed on      every flow in the first two cycles, and
                                        before the flush still leave.               an ENABLE takes effect when BUSY falls.
==============  ======================  ==========================================  ===========================================

Each minimum lets the other domain's synchronizers see the reset's effect:
two ``pclk`` edges for ``rst_core_n`` and four ``clk_core`` edges for
``presetn``. While ``rst_core_n`` is low, ``seg_ready`` and
``blk_valid`` are low, and while ``presetn`` is low, ``apb_pready``,
``apb_pslverr`` and ``irq`` are low. Neither reset alone raises ``irq``. The
decryption pipeline's credit logic must be reset with ``rst_core_n``, so that
both ends restart with 8 credits. While ``test_mode`` is high, the
synchronizers hold both resets inactive and a low reset port resets nothing.

What was simulated:

* The four-state reset check (``make reset-check``, the gate-level testbench
  ``tb/gate/reset_check_tb.sv``) runs the final netlist from an unknown state.
  It asserts both resets together for their minimum length, then
  ``rst_core_n`` alone and ``presetn`` alone, with the inputs idle and no
  access. No control output (``seg_ready``, ``blk_valid``, ``blk_first``,
  ``blk_last``, ``blk_abort``, ``blk_clear``, ``apb_pready``,
  ``apb_pslverr``, ``irq``) was unknown, or high where it must be low, over
  1,760 ``clk_core`` and 1,173 ``pclk`` cycles (make signoff at 6a8f41f).
  ``blk_data`` is unknown while ``blk_valid`` is low.
* The accesses after each reset are bench cases. ``core_reset`` offers a word
  and a segment header in the first cycle after a core reset in mid-traffic
  and in each cycle of the enable and interrupt crossings. ``apb_reset`` reads
  ID in the first ``pclk`` cycle after release and resets in each cycle of a
  counter read. ``both_resets`` covers the two together. The sign-off ran
  these on the RTL and, from three random start states and all ones, on the
  synthesized and final netlists (make signoff at 6a8f41f).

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
0      ``scan_in[0]``   ``scan_out[0]``   1,408  1,019 ``pclk``, lockup latch, 389
                                                 ``clk_core``
1      ``scan_in[1]``   ``scan_out[1]``   1,408  ``clk_core``
2      ``scan_in[2]``   ``scan_out[2]``   1,408  ``clk_core``
3      ``scan_in[3]``   ``scan_out[3]``   1,409  ``clk_core``
4      ``scan_in[4]``   ``scan_out[4]``   1,409  ``clk_core``
5      ``scan_in[5]``   ``scan_out[5]``   1,409  ``clk_core``
6      ``scan_in[6]``   ``scan_out[6]``   1,409  ``clk_core``
7      ``scan_in[7]``   ``scan_out[7]``   1,409  ``clk_core``
=====  ===============  ================  =====  =================================

The chains hold all 11,269 flops (``place/chains.txt`` of the final layout).
Chain 0 starts on the ``pclk`` flops and passes to ``clk_core`` through one
lockup latch (``scan_lockup_0``, a ``sky130_fd_sc_hd__dlxtn_1`` that is open
while ``pclk`` is low), so that the one step between the trees keeps its hold
time. The shift simulation (``make scan-shift``) shifted 2,882 bits through
all eight chains of the final netlist with no wrong bit and no unknown, and
the sign-off timed the shift mode with +11.859 ns of setup at ss and
+0.061 ns of hold at ff (both make signoff at 6a8f41f).

Power
-----

Power on the sustained workload (bench run ``workload``, 88.2 us) at tt,
1.80 V, 25 C, from the sign-off power check with the run's activity, make
signoff at 6a8f41f:

==========================  ========  =============================================
Part                        mW        Note
==========================  ========  =============================================
Memories                    78.9      estimate: 2.9 mW each from their Liberty plus
                                      5 mW each, the specification's estimate
Clock trees                 15.1
Other cells                 29.1      internal and switching, without glitches
Leakage                     0.1
Total                       123.2     estimate, since the memories are; about 68 mA
                                      a rail
==========================  ========  =============================================

The activity comes from a simulation without cell delays, so glitch power is
left out.

Results
-------

Two results are asked of the block besides its sign-off.

======================================  =================  ========  ===============================================
Result                                  Limit              Measured  Run
======================================  =================  ========  ===============================================
Contention-free block latency           at most 11 cycles  9 cycles  bench run ``workload`` of ``make bench`` at
                                                                     e35ab6b (RTL of b058b43), and the sign-off goal
                                                                     ``block_latency_max_cycles`` of make signoff
                                                                     at 6a8f41f
Withdrawn 512x32 memory in the final    none               none      ``scripts/check_withdrawn_macro.py`` (since
netlist or GDS                                                       6f8009e) in make signoff at 6a8f41f
======================================  =================  ========  ===============================================

The latency of a cipher block counts from the input cycle of the word that
completes the block to the cycle in which its beat has ``blk_valid`` high. It
is measured only on blocks without contention: the segment was expected on
arrival, found nothing ahead of it in the release sequencer or the reader
queue, and found room in the output queue and a credit. The testbench decides
that from the ports and its reference model. The sustained run offers a word
in every cycle on 16 channels, with DES and AES flows, reordering, key changes
and back-to-back segments, and took 1,000 words per 1,000 cycles. Of its 519
contention-free cipher blocks the worst took 9 cycles (flow 39, segment 926,
word in cycle 4,004, beat in cycle 4,013), against 8 in the plan's pipeline.
The sign-off's bench run gave the same figure (goal
``block_latency_max_cycles``, 9), and its gate-level runs of the case passed.

The withdrawn 512x32 memory is taken out of the kit's copy before synthesis.
The check reads each netlist as text and each GDS through KLayout's cell list,
and fails on any name that contains ``sky130_sram_2kbyte_1rw1r_32x512_8`` or
on a file that it cannot read. CI runs it on the synthesized and placed
netlists (``withdrawn_netlist.ok``), and ``make signoff`` on the final netlist
and GDS (``withdrawn_final.ok``). At 6a8f41f the sign-off run found no
reference in the final netlist or GDS, and neither did a second run of the
script on the same two files for these notes.

What was not checked
--------------------

* Minimum metal density. The flow inserts no metal fill. The kit's density
  deck, which the sign-off runs on the block's GDS, bounds each metal only from
  above over the whole die and passed (a trial run of the drc check with the
  density rules at 6a8f41f, 25 minutes), so the chip's fill must cover the
  block's area.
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
IR drop, every strap fed              ``make signoff``: the ir check in the sign-off report
IR drop, strap ends                   ``make ir-edge``: build/flow/checks/ir_edge/ir_edge.txt
Insertion delays                      ``make port-clocks``: build/flow/checks/port_clocks_CORNER.txt
Port skew, clock slew                 ``make signoff``: the clocks check in the sign-off report
Reset check, scan shift               ``make reset-check``, ``make scan-shift``
Chains                                ``make place``: build/flow/place/chains.txt
Power                                 ``make signoff``: the power check in the sign-off report
Block latency                         ``make bench``: build/bench/workload.log
Withdrawn memory                      ``make signoff``: build/flow/checks/withdrawn_final.ok
====================================  =============================================================

``make ir-edge`` takes the per-instance power table of a sign-off run
(``IR_POWER``, by default that of the last ``make signoff`` in the same
checkout) and fails when the table, the layout or a part of either is
missing.
