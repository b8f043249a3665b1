Lungfish-URA design plan
========================

Lungfish-URA is the upstream segment reassembly and BPI+ block aligner of the
CMTS MAC chip. It serves 16 bonded DOCSIS 3.0 upstream channels: segments come
in from the burst receivers on the west side, each service flow's segments are
put back in sequence, and the BPI+ decryption pipeline on the east side gets
whole frames as clear beats and 8-byte (DES) or 16-byte (AES-128) CBC blocks.
It is one flat level, ``lungfish_ura``, on sky130hd at 75 MHz, with ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. What is seen at the ports and
registers is in the Lungfish-URA interface specification. This plan explains
how the block is built, and derives its sizes, floorplan and clocking.

Data flow
---------

A segment is two header words and 1 to 16 payload words, so it fits one
64-byte payload slot. The intake writes every accepted segment into a free
slot as it arrives, one word per cycle. The tracker judges the segment's
sequence number against its flow's expected one when header word 1 is taken.
The expected segment goes straight to the release sequencer and takes the held
segments that it releases along behind it. A segment one to eight ahead is
held and its descriptor stored. Everything else is dropped and counted.

Each west word lands in one register, and ``seg_ready`` is a register too. The
intake decides ``seg_ready`` a cycle ahead and lets a header word 0 in only
when a free slot and a sequencer entry will be waiting for it. The port
therefore never delivers a word while the landing register still holds one,
and input stops only between segments.

The release sequencer is the single in-order path into the reader queue, so an
expected segment never overtakes the releases decided before it. The reader
streams each released segment's words out of the payload banks, following the
writer word by word when the segment is still arriving. The aligner parses the
flow's MAC frames out of that byte stream, cuts clear beats and cipher blocks,
and carries the flow's partial block from one segment to the next. The
key-sequence unit holds back a frame under a new key until every beat of the
flow under the old key has left, and the east unit sends one beat per cycle
against credits.

Units
-----

Each unit is one module ``ura_<unit>``. FLOWS in ``ura_pkg`` sizes the per-flow
state. The figures come from the first synthesis (see runs/).

============  ===================================================================
Unit          Holds
============  ===================================================================
intake        landing register for the west words, ``seg_ready`` from a
              register, header parse, framing checks, payload write stage
tracker       per flow: expected sequence (13), window bitmap (8), gap start
              time (8), synchronized (1), timer running (1), hold context and
              valid (6); the expiry scanner; 32 hold contexts; slot-hold count
descriptors   descriptor memory control, release-pending masks, in-order release
              sequencer
payload       128-slot free map, bank write, bank read, eight-way bank mux
reader        reader queue of 16 segments, cut-through, residual prefetch request
aligner       per flow: frame bytes left, parse state, encrypted flag, key
              sequence, residual byte count; byte rotator, merge, block
              register, two-entry save buffer, residual memory
keyseq        per flow: current key sequence; flow compare against the output
              queue and output register
east          four-beat output queue, credit counter, output registers
regfile       APB slave on ``pclk``, per-flow SAID, AES and enable, the core's
              own copy of SAID and AES, interrupt, crossings
counters      sixteen 32-bit event counters on ``clk_core``
wrappers      ``ura_sram_256x32``, ``ura_clock_gate``, ``ura_sync``,
              ``ura_reset_sync``
============  ===================================================================

Each per-flow row of the tracker, aligner, key-sequence unit and the core
copies is written through one port, so at most one row of a unit changes in a
cycle, and each row sits behind its own clock gate. Gap timers are start times
compared with one free-running tick counter. The scanner visits one flow per
cycle and uses the tracker's row port only in cycles without a header.

Memories
--------

All ten macros sit behind ``ura_sram_256x32``. Port 0 only writes and port 1
only reads, so a writer and a reader never contend for a macro, and a word is
read no earlier than the cycle after its write.

===========  ======  ================================  ==========================================
Memory       Macros  Address                           Word
===========  ======  ================================  ==========================================
payload      8       bank = word[2:0],                 four payload bytes
                     address = {slot, word[3]}
descriptors  1       {hold context, sequence[2:0]}     slot, length, sequence[12:3], pointer flag
                                                       and offset (30 bits)
residual     1       {flow, word[1:0]}                 bytes 0 to 14 of the partial block
===========  ======  ================================  ==========================================

The sizes follow from the traffic. A segment carries at most 64 bytes, so the
8 KB payload buffer holds 128 slots. Eight 1 KB macros give that capacity, and
interleaving the words of a slot over the banks lets the writer and the reader
use different banks on most cycles. The descriptor memory holds 32 contexts of
eight entries, one for each sequence number in the window, so a context is a
flow's whole window. Storing only sequence bits 12:3 keeps the descriptor in
one word, because the address carries bits 2:0.

The slot-hold limit is 110 of the 128 slots. The reader queue needs 16, and one
more each for the segment being written and the segment being read, so an
expected segment always finds a slot.

Pipeline and latency
--------------------

Cycle 0 is the input cycle of the word that completes a cipher block of an
in-sequence segment.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      word on ``seg_data``, captured in the landing register
1      word classified; slot, bank and address registered
2      bank write on port 0
3      read address on port 1 of that bank
4      read data after the falling edge, eight-way mux, registered
5      byte rotator, registered
6      merge with the partial block; block complete
7      key-sequence check, output queue write
8      ``blk_valid`` from the output register
=====  ==========================================================

That is 8 cycles against the limit of 11. It holds for back-to-back segments of
one flow too, because the next segment merges with the partial block held in
the aligner's registers or save buffer and never waits for the residual memory.
The tracker reads a flow's row in the cycle after header word 0 and compares,
updates and writes it back in the cycle of word 1. The next segment of the
same flow reads the row three cycles later at the earliest, so no bypass is
needed.

Clocks, resets and modes
------------------------

============  ==========  =====================================  =======================
Clock         Port        Period                                 Domain
============  ==========  =====================================  =======================
``clk_core``  clk_core    13.333 ns (75 MHz), 40 ns in shift     everything but the APB
                                                                 register file
``pclk``      pclk        20 ns (50 MHz), asynchronous, 40 ns    APB register file and
                          in shift                               interrupt
============  ==========  =====================================  =======================

Both resets are asserted asynchronously and released through ``ura_reset_sync``
in their own domain. ``test_mode`` holds the synchronizers' outputs inactive so
that scan controls every flop.

The crossings are few and all qualified. Each flow's ENABLE reaches the core
through a two-flop synchronizer, and the core's busy status comes back the same
way. The core takes its own copy of SAID and AES when its view of the enable
rises, so a reset of ``pclk`` alone never changes them under a running frame.
Counter reads and interrupt causes use four-phase request and acknowledge
handshakes, which survive a reset of either side in any phase. Each crossing is
constrained by set_max_delay with -ignore_clock_latency and a hold false path.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high, both clocks driven at 25 MHz by the tester and timed as one). Scan is
full, with eight chains stitched by placement. A chain passes from one clock
domain to the other only through a lockup latch (``sky130_fd_sc_hd__dlxtn_1``),
and no chain ends on a synchronizer's first stage. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` with SCE on ``scan_en``.

Timing budgets
--------------

At ss, 1.60 V, 100 C, with 5% OCV and 0.4 ns setup uncertainty. The macros have
a typical timing view only, so each figure that rests on them is an estimate.

=======================  ===================================================  ===========
Path                     Budget                                               Total
=======================  ===================================================  ===========
payload read             falling edge 6.67, macro 0.53, wire from the         10.9 of
                         farthest ``dout1`` (about 1.47 mm) 1.1, eight-way    13.333 ns
                         mux 1.8, setup, OCV and uncertainty 0.8
tracker row update       row read registered a cycle early; compare 2.0,      6.8 of
                         window and select 1.5, write fan-out 1.5, flop 0.8,  13.333 ns
                         uncertainty and OCV 1.0
east output              flop 0.6, buffer and up to 200 um of wire 0.8,       2.0 of
                         uncertainty and OCV 0.6                              4.633 ns
west input               into the landing register                            1.5 of
                                                                              7.333 ns
=======================  ===================================================  ===========

The east ports leave 13.333 - 8.7 = 4.633 ns inside the block at each end, so
every east port is a register at the block's edge. The macros' Liberty view
limits address and mask slew to 40 ps, which no hd cell meets at ss. Each such
pin is driven from a cell placed at the pin, and the pins are listed as macro
pins whose limit no cell meets.

Floorplan
---------

The ten macros are 479.78 by 397.5 um each, 1.907 mm2 together. At 45%
utilization with about 0.5 mm2 of standard cells (scan flops, clock tree,
repair and taps included) the core is about 5.36 mm2, for example 2,600 by
2,060 um (aspect 1.26). The outline is recomputed from the first synthesis and
frozen at RTL freeze.

* Every macro face that carries a used pin faces a channel of at least 60 um.
  Port 1 has pins on three faces (``dout1``, ``clk1`` and ``addr1[0]`` north,
  ``csb1`` and ``addr1[3:1]`` east, ``addr1[7:4]`` south).
* The payload banks stand in two rows of four, 60 um inside the east edge of the
  core, with 60 um channels between them. The north row is mirrored (MX) and
  the south row upright (R0), so each bank's port-1 edge faces a central
  channel about 1,100 um tall. Port 0 faces outer channels of about 70 um along
  the north and south edges, where the write bus runs.
* A west band about 440 um wide holds the intake at the ``seg_*`` pins in the
  middle of the west edge and the tracker beside it. The APB pins stay on the
  south edge under this band.
* The central channel holds, from west to east, the descriptor macro, the
  reader queue with the register file south of it, the bank mux at the centre
  of gravity of the eight ``dout1`` edges, the aligner with the residual macro
  beside it, and the key-sequence unit, output queue and output registers
  against the ``blk_*`` pins in the middle of the east edge.
* The register file is placed west of the aligner, about 1 mm from the APB
  pins, because that is where its wires go. Each of the 720 SAID and AES bits
  on ``pclk`` feeds its own ``clk_core`` copy, and the copies reach the
  aligner's flow select on 720 wires, while the APB side has 82 signals. Only
  the APB port registers are pulled towards the pins. A fence that held the
  ``pclk`` registers under the pins made 1,864 nets leave the south-west
  corner, and global routing failed with 952 gcell edges over. The APB port
  paths meet their 10 ns with more than 4 ns to spare, so the long APB wires
  cost nothing (see runs/).
* The power grid is met4 and met5 straps over the whole core, met5 across the
  macros, with the macros' ``vccd1`` and ``vssd1`` reached by a macro grid. The
  met5 straps are the block's supply pins. Signals use met1 to met4.

Verification
------------

The reorder and release protocol is model-checked in Murphi before the tracker
RTL (``make model``). The top-level testbench is self-checking against a
transaction-level reference model written from the interface specification,
and one of its runs is the sustained workload that measures the input rate and
the contention-free block latency and gives the activity for power. The design
review table (Lungfish-URA design review) names the test or run behind every
finding.
