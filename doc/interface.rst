Lungfish-URA interface specification
====================================

Lungfish-URA takes upstream segments from the burst receivers on its west
side, restores each service flow's segment order, parses the MAC frames out of
the reassembled byte stream and hands the BPI+ decryption pipeline on its east
side whole frames cut into clear beats and 8-byte (DES) or 16-byte (AES-128)
CBC blocks. This document gives everything that can be seen at the ports and
registers. The plan (Lungfish-URA design plan) explains how it is built.

This specification describes release 3.2, which this repository builds:
release 3.1 with two defects mended, so that a pointer field equal to the
segment's length is counted and a reset of ``pclk`` alone no longer changes
the gap and hold settings under a running core. The sections named after
earlier releases say where those releases differ. FLOWS is the number of
flows tracked: 64 in release 3.2, as in releases 3.0 and 3.1, and 48 in
earlier releases. Every figure below that depends on it says so.

Ports
-----

All east and west signals are synchronous to ``clk_core`` and all south APB
signals to ``pclk``. Every output of the east and west sides comes straight
from a register, and every input lands in a register.

======================  ====  =====  ==================================================
Port                    Dir   Width  Function
======================  ====  =====  ==================================================
``clk_core``            in    1      core clock, 75 MHz
``rst_core_n``          in    1      core reset, active low, asynchronous assertion
``seg_valid``           in    1      a word is offered
``seg_ready``           out   1      the block takes the offered word
``seg_sop``             in    1      first word of a segment
``seg_eop``             in    1      last word of a segment
``seg_data``            in    32     header or payload word
``seg_chan``            in    4      upstream channel of the segment
``seg_empty``           in    2      unused bytes of the last word
``blk_valid``           out   1      a beat is sent in this cycle
``blk_first``           out   1      first beat of a frame
``blk_last``            out   1      last beat of a frame
``blk_abort``           out   1      the frame ends here unfinished
``blk_clear``           out   1      the beat carries clear bytes
``blk_data``            out   128    beat bytes, byte 0 in bits 127:120
``blk_flow``            out   6      flow index of the beat
``blk_keyseq``          out   4      key sequence of the beat's frame
``blk_bytes``           out   5      valid bytes in the beat, 0 to 16
``blk_credit``          in    1      one beat buffer freed in the decryption pipeline
``pclk``                in    1      APB clock, 50 MHz, asynchronous to ``clk_core``
``presetn``             in    1      APB reset, active low, asynchronous assertion
``apb_psel``            in    1      APB select
``apb_penable``         in    1      APB enable
``apb_pwrite``          in    1      APB write
``apb_paddr``           in    12     APB byte address
``apb_pwdata``          in    32     APB write data
``apb_prdata``          out   32     APB read data
``apb_pready``          out   1      APB ready
``apb_pslverr``         out   1      APB error
``irq``                 out   1      interrupt, active high, level
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      scan test mode
``scan_in``             in    8      scan chain inputs
``scan_out``            out   8      scan chain outputs
======================  ====  =====  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Segment input
-------------

A word is transferred in each ``clk_core`` cycle in which ``seg_valid`` and
``seg_ready`` are both high. ``seg_ready`` comes from a register and may fall
at any time. ``seg_sop``, ``seg_eop``, ``seg_chan`` and ``seg_empty`` belong to
the word that is transferred with them.

A segment is a header of two words followed by 1 to 16 payload words. The
burst receivers hand over a whole segment between ``seg_sop`` and ``seg_eop``
and never interleave two segments. ``seg_chan`` must stay the same for all the
words of a segment.

Header word 0 is the word with ``seg_sop``.

=======  =================  ======================================================
Bits     Field              Meaning
=======  =================  ======================================================
31       PFV                the pointer field is valid
30       reserved           ignored
29:16    pointer field      byte offset, from the first payload byte, of the first
                            MAC frame header that starts in this segment
15:6     reserved           ignored
5:0      flow               flow index, 0 to FLOWS-1, resolved from the SID
=======  =================  ======================================================

Header word 1 follows it.

=======  =================  =====================================================
Bits     Field              Meaning
=======  =================  =====================================================
31:16    reserved           ignored
15:13    SID cluster        carried in the header, not used by this block
12:0     sequence           segment sequence number, modulo 8192
=======  =================  =====================================================

Payload bytes are in network order: byte 0 of a word is ``seg_data[31:24]``
and byte 3 is ``seg_data[7:0]``. On the word with ``seg_eop``, ``seg_empty``
gives the number of unused bytes at the end of the word (0 to 3), so a segment
of n payload words carries 4n - ``seg_empty`` bytes, 1 to 64. ``seg_empty`` is
ignored on other words.

Framing errors
~~~~~~~~~~~~~~

Each of these counts in ``FRAMING_ERRORS``, at most once for a word:

* A word without ``seg_sop`` while no segment is open is discarded.
* ``seg_sop`` inside an open segment is ignored and the word is taken as the
  next word of the open segment.
* A segment that ends on header word 0 or 1 is discarded before its sequence
  number is judged.
* Payload words after the 16th are discarded up to ``seg_eop``. The segment is
  kept with its first 64 bytes.
* ``seg_chan`` changes within a segment. The segment is kept.

A channel change counts once for the segment, on the word that first shows
it, and so does an overlong segment. A segment with both counts twice, or once
when both first show on the same word. A segment that ends on a header word
counts as a framing error only, and is not judged by the tracker.

A flow index of FLOWS or more is counted in ``DROP_REFUSED`` once both header
words have arrived, and the segment is discarded.

Reordering
----------

Each flow has an expected sequence number E, a window of the eight sequence
numbers E+1 to E+8 in which a segment can be held, and a gap timer. Sequence
numbers are compared modulo 8192 through the distance d = (S - E) mod 8192,
where S is the arriving segment's number. The tracker judges a segment when
header word 1 is taken, in this order:

===========================================  =========================================================
Case                                         Outcome
===========================================  =========================================================
flow disabled, or being flushed              discarded, ``DROP_REFUSED``
flow not synchronized                        passed on; E becomes S + 1; the segment is marked as a
                                             discontinuity
d = 0                                        passed on, followed by the held segments S+1, S+2 and so
                                             on up to the first missing one; E moves past them
1 <= d <= 8, segment d already held          discarded, ``DROP_LATE``
1 <= d <= 8, no hold context free            discarded, ``DROP_NO_CONTEXT``
1 <= d <= 8, slot-hold limit reached         discarded, ``DROP_HOLD_LIMIT``
1 <= d <= 8, otherwise                       held
9 <= d <= 4095                               discarded, ``DROP_FAR``
4096 <= d <= 8191 (behind, late, duplicate)  discarded, ``DROP_LATE``
===========================================  =========================================================

Every segment that is passed on or held counts in ``SEGMENTS_ACCEPTED``.

A flow becomes synchronized with its first segment after it is enabled, after a
core reset, or after a gap expiry that found nothing held.

Everything that the tracker passes on, expected segments and released held
segments alike, leaves in the order in which the tracker decided it. An
expected segment never overtakes the held segments released before it.

Gap timer
~~~~~~~~~

The gap timer of a flow is either stopped or running from a start time. It
runs in ticks of ``GAP_TICK`` core cycles.

* It starts when a segment is held or a segment is discarded as far ahead
  (``DROP_FAR``), unless it is already running. A running timer is never
  restarted by such a segment, so steady traffic after a long loss cannot keep
  a flow waiting.
* When the expected segment arrives, the timer restarts if segments are still
  held after the release, and stops otherwise.
* It expires when ``GAP_TIMEOUT`` ticks have passed. The expiry is seen no
  earlier than ``GAP_TIMEOUT`` ticks and no later than ``GAP_TIMEOUT`` + 1
  ticks plus 3 x FLOWS core cycles after the start. A flow does not expire
  while a segment of it is being received (one that is discarded, only until
  its header is judged), while a held segment's descriptor is not written
  yet, or, with segments held, while the release sequencer has no room. Such
  a wait moves the bound to 6 x FLOWS core cycles after the wait ends, where
  that is later.

On expiry, counted in ``GAP_EXPIRIES``:

* With segments held, E skips to the first held segment, which is released
  with the held segments that follow it without a gap. The first one released
  is marked as a discontinuity. The timer restarts if segments are still held,
  and stops otherwise.
* With nothing held, the flow becomes unsynchronized and the timer stops.

Slots and limits
~~~~~~~~~~~~~~~~

The payload buffer has 128 slots of 64 bytes. A held segment counts against
the slot-hold limit (``HOLD_LIMIT``, 110 after reset) from the moment it is
held until it enters the reader queue. Input stops (``seg_ready`` low) only at
a segment boundary when no slot is free or the release sequencer is full, and
a segment never stops inside its payload for a reason of the block's own.

There are 32 hold contexts of eight entries each. A flow takes one with its
first held segment and gives it back within 6 x FLOWS core cycles after it
holds nothing and every release from it has been read.

A held segment takes the entry given by its sequence number modulo 8. If an
earlier release from that entry has not been read yet, the new hold waits for
that read, and input stops at the next segment boundary until then. A segment
of one payload word whose entry has such a release waiting also stops the input
for one cycle after it, even when it is not held.

Disabling a flow
~~~~~~~~~~~~~~~~

When a flow's enable is cleared, the core flushes it. Held segments are
discarded and their slots and context freed, a frame that is open is ended as
an abort (see `Output beats`_), and the flow's reorder and frame state is
cleared. Segments that were passed on before the flush still leave first. A
segment of the flow that is being received when the enable falls is received
to its end and then flushed. The flush ends once every segment decided
before it has been parsed, and a stalled output therefore holds it. The flow
reads as busy until the flush has finished, and enabling it again takes effect
only then. The flow starts again unsynchronized, with no residual bytes and no
open frame.

MAC frames
----------

The payload bytes of a flow's segments, in sequence order, form a stream of MAC
frames. A frame starts with a six-byte header:

======  =========  ===========================================================
Byte    Field      Meaning
======  =========  ===========================================================
0       FC         bit 0 is EHDR_ON; the other bits are passed on unchanged
1       MAC_PARM   extended header length in bytes when EHDR_ON is set
2, 3    LEN        bytes after the header, most significant byte first
4, 5    HCS        passed on unchanged, not checked
======  =========  ===========================================================

The frame is 6 + LEN bytes long. With EHDR_ON set, the first MAC_PARM bytes
after the header are the extended header. Its first element is a BPI+ element
when the upper four bits of its first byte are 1 and MAC_PARM is at least 4:

======  ==================================================================
Byte    Meaning
======  ==================================================================
6       element type (bits 7:4, equal to 1) and element length (bits 3:0)
7       key sequence (bits 7:4) and version (bits 3:0)
8       E (bit 7), T (bit 6), SAID bits 13:8 (bits 5:0)
9       SAID bits 7:0
======  ==================================================================

A frame is encrypted when it has a BPI+ element with E set. Its first
6 + MAC_PARM + 12 bytes (header, extended header, destination and source
address) are clear and the rest is ciphertext. A frame without a BPI+ element,
or with E clear, is clear throughout. An encrypted frame whose SAID differs
from the flow's SAID is discarded whole and counted in ``SAID_MISMATCHES``. A
frame whose MAC_PARM exceeds LEN is passed on as a clear frame.

Pointer field and synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow's frame parser hunts after the flow is enabled or flushed, and after a
discontinuity. While it hunts, it discards bytes (``HUNT_BYTES``) up to the
byte that a valid pointer field names, and starts a frame there. A pointer
field of 64 or more, or beyond the segment's last byte, is counted in
``POINTER_ERRORS`` and taken as absent. A pointer field of 64 or more is
counted only for a segment that is passed on or held. One below 64 that lies
beyond the segment's last byte is counted when the frame parser reaches the
segment, and therefore not for a held segment that a flush discards.

A segment marked as a discontinuity ends the flow's open frame as an abort and
makes the parser hunt from that segment's own pointer field.

While the parser is in step, a valid pointer field must name the byte at which
the parser itself starts the next frame. If it names another byte, the open
frame is ended as an abort, the mismatch is counted in ``POINTER_ERRORS``, and
parsing restarts at the named byte.

A pointer field can also name a byte past the end of a frame, with bytes
between them that belong to no frame. The pointer names the first frame header
that starts in the segment, so nothing starts before it, and the frame that
ended there is whole. That frame leaves with ``blk_last`` and counts in
``FRAMES_OUT``. The parser takes the bytes after it as the start of a frame of
its own, and the pointer cuts that frame as any mismatch does. The cut frame
sends nothing if no beat of it has been formed and an abort beat otherwise,
and counts once in ``FRAMES_ABORTED``. The mismatch counts once in
``POINTER_ERRORS``. The frame that the pointer names then starts at the named
byte. For example, a segment whose first 9 bytes end a frame, with a
pointer field of 10, gives two frames out (the one ending at byte 8 and the
one starting at byte 10), one pointer error and one aborted frame.

Output beats
------------

Each frame leaves as one or more beats of one flow, in stream order.

* The clear bytes of a frame leave in clear beats (``blk_clear`` high) of 16
  bytes, the last one shorter.
* The ciphertext leaves in beats of one CBC block each: 8 bytes with DES and
  16 bytes with AES-128, as the flow's block size says. A DES block is carried
  in bytes 0 to 7 of the beat. The last beat of the ciphertext carries the
  bytes left over (1 to block size), which the decryption pipeline handles as
  the residual block.
* A clear beat and a cipher beat never share bytes, and a beat never holds
  bytes of two frames.
* ``blk_bytes`` gives the valid bytes from byte 0 on. Bytes past them are zero.
* ``blk_first`` marks the first beat of a frame and ``blk_last`` its last
  beat. A one-beat frame has both.
* A frame that ends unfinished (a discontinuity, a pointer mismatch, or a
  flush) after any beat of it has been formed, even one still queued in the
  block, is closed by an abort beat: ``blk_last`` and ``blk_abort`` high,
  ``blk_clear`` high and ``blk_bytes`` zero. Its partial block is discarded. A
  frame that ends so before any beat of it is formed sends nothing. Both count
  in ``FRAMES_ABORTED``. A frame that is already being discarded for a SAID
  mismatch sends nothing when it is cut, and is not counted again.
* ``blk_keyseq`` carries the frame's key sequence on every beat of an
  encrypted frame, the abort beat included. Clear frames carry the flow's current key sequence, or 0 if
  it has none yet.

Each completed frame counts in ``FRAMES_OUT`` and each beat in ``BEATS_OUT``.

Key sequence
~~~~~~~~~~~~

Each flow has a current key sequence, which the first encrypted frame after
the flow is enabled, or after a flush, sets. A flush clears it. An encrypted
frame with another key sequence waits at the block's output, with every beat
behind it, until no beat of its flow is left in the block's output queue (four
beats) or output register. Its key sequence then becomes the flow's current
one. Each such wait counts in ``KEYSEQ_HOLDS``. A frame that finds no such
beat does not wait and is not counted. A frame that sends no beat, because it
is cut before its first beat or discarded for its SAID, leaves the current key
sequence as it is. Decryption therefore sees a flow's key change only at a
frame boundary, after every frame under the old key has left.

Credits
~~~~~~~

The block holds a credit count, 6 after a core reset, one for each entry of
the decryption pipeline's six-beat input queue. A beat is sent only with a
credit, and each beat takes one. Each cycle with ``blk_credit`` high returns
one credit, usable from the second cycle after it. The count never exceeds 6.
In the cycle the counter acts it becomes the smaller of 6 and the count plus
the credits returned less the beats sent, so a credit returned while the count
is 6 and no beat is sent is lost. From release 3.1 on, a lost credit raises
the ERROR interrupt cause (`Release 3.1`_); release 3.0 and the releases
before it lose it silently. The decryption pipeline's credit logic must
be reset with ``rst_core_n``, so that both sides restart together.

Release 1.0 had 8 credits, for an input queue of eight beats.

Rates and latency
~~~~~~~~~~~~~~~~~

The block takes one input word in every cycle while credits last, and sends
one 16-byte block every four cycles on such a stream.

A contention-free cipher block is one of a segment that was expected when it
arrived, that found nothing ahead of it in the release sequencer or the reader
queue, and that found room in the output queue and a credit. Its latency is
counted from the input cycle of the word that completes the block to the cycle
in which its beat has ``blk_valid`` high. It is 8 cycles for most blocks, and
at most 11.

Registers
---------

The register file is an APB slave on ``pclk``. Addresses are byte addresses of
32-bit registers, and bits 1:0 are ignored. A register access takes one wait
state (``apb_pready`` high in the second cycle of the access phase). A counter
read keeps ``apb_pready`` low until the core has answered, at most 12 ``pclk``
cycles after the access phase starts, or that long after the end of a core
reset that the read meets.

==============  ===============  ======  ===========  ================================================
Address         Name             Access  Reset value  Function
==============  ===============  ======  ===========  ================================================
0x000           ID               RO      0x55524104   block identifier and version
0x004           GAP_TIMEOUT      RW      0x00000010   bits 6:0, gap timeout in ticks, 0 acts as 1
0x008           GAP_TICK         RW      0x00000400   bits 15:0, core cycles per tick, below 4 acts
                                                      as 4
0x00C           HOLD_LIMIT       RW      0x0000006E   bits 6:0, slot-hold limit, above 110 acts as 110
0x010           IRQ_STATUS       RW1C    0x00000000   bits 3:0, interrupt causes, write 1 to clear
0x014           IRQ_ENABLE       RW      0x00000000   bits 3:0, interrupt enables
0x400 + 4f      FLOW_CFG[f]      RW      0x00000000   flow f: SAID (13:0), AES (16), BUSY (30, RO),
                                                      ENABLE (31)
0x800 + 4i      COUNTER[i]       RO      0x00000000   event counter i, 32 bits, wraps
==============  ===============  ======  ===========  ================================================

ID holds the block identifier 0x555241 in bits 31:8 and the version in bits
7:0: 0x04 in releases 3.2 and 3.1, 0x03 in release 3.0, 0x02 in releases
1.1, 1.2 and 2.0, and 0x01 in release 1.0.

Unused bits read as 0. An access to an unmapped address, or a write to a
read-only register, gets ``apb_pslverr`` and changes nothing; a read then
returns 0. FLOW_CFG exists for f = 0 to FLOWS-1.

The core acts on its own copies of GAP_TIMEOUT, GAP_TICK and HOLD_LIMIT, which
it takes up only while every flow is disabled and not busy. A value written
while a flow is enabled or busy therefore acts once every flow is idle. The
three must be changed only while every flow is disabled and not busy.

Flow configuration
~~~~~~~~~~~~~~~~~~

AES selects 16-byte blocks when set and 8-byte (DES) blocks when clear. BUSY
reads 1 while the core's view of the flow's enable differs from ENABLE, while
the core holds the flow enabled, and while a flush is running. It also reads 1
for every flow in a read that completes on or before the fifth rising ``pclk``
edge after ``presetn`` rises.

A write to FLOW_CFG that leaves SAID and AES unchanged always succeeds, so
ENABLE can be set and cleared at any time. The core acts on an ENABLE change
within 3 ``clk_core`` cycles after the write completes, or, for a set that
meets a flush, once the flush has finished. A write that changes SAID or AES
while ENABLE or BUSY is set gets ``apb_pslverr`` and changes nothing. The core
takes its own copy of SAID and AES when it sees ENABLE rise, and a later reset
of ``pclk`` alone never changes that copy under a running frame.

Counters
~~~~~~~~

====  =====================  =========================================================
i     Name                   Counts
====  =====================  =========================================================
0     WORDS_IN               input words taken
1     SEGMENTS_ACCEPTED      segments passed on or held
2     DROP_REFUSED           segments of a disabled, flushing or unknown flow
3     DROP_LATE              segments behind the window, or already held
4     DROP_FAR               segments 9 to 4095 ahead
5     DROP_NO_CONTEXT        segments to hold with no context free
6     DROP_HOLD_LIMIT        segments to hold at the slot-hold limit
7     FRAMING_ERRORS         framing errors of the segment input
8     GAP_EXPIRIES           gap timer expiries
9     POINTER_ERRORS         pointer fields out of range or out of step
10    SAID_MISMATCHES        encrypted frames with another flow's SAID
11    FRAMES_OUT             frames sent whole
12    FRAMES_ABORTED         frames ended unfinished
13    BEATS_OUT              beats sent
14    KEYSEQ_HOLDS           key-sequence waits
15    HUNT_BYTES             bytes discarded while hunting
====  =====================  =========================================================

A counter read returns the count as of the cycle in which the core takes the
request, that is every event up to the cycle before. An event in that cycle
shows in the next read. Counters are cleared by a core reset only.

Interrupt
~~~~~~~~~

============  =====================================================================
Bit           Cause
============  =====================================================================
0             GAP: a gap timer expired
1             DROP: a segment was discarded for lack of a context or at the limit
2             ERROR: a framing error, a pointer error or a SAID mismatch; from
              release 3.1 on also a lost credit (`Release 3.1`_)
3             ABORT: a frame ended unfinished
============  =====================================================================

A cause sets its IRQ_STATUS bit within 16 ``pclk`` cycles after the event,
apart from the events near a reset of ``pclk`` that `Resets`_ names.
``irq`` is high while any status bit with its enable set is high. When an
event and a write that clears the same bit meet in one cycle, the bit stays
set.

Resets
------

``rst_core_n`` resets everything on ``clk_core``: the tracker and its
contexts, the payload free map, the reader, the aligner, the key-sequence
state, the output queue, the credit count and the counters. Memory contents
are not reset and are never read before they are written. ``presetn`` resets
the register file on ``pclk``. Both are asserted asynchronously and released
through a two-stage synchronizer in their own domain.

==============  ======================  =======================================================
Reset           Minimum length          Why
==============  ======================  =======================================================
``rst_core_n``  3 ``clk_core`` cycles   the register file's synchronizers must see the core's
                                        busy and enable fall (two ``pclk`` edges)
``presetn``     3 ``pclk`` cycles       the core's synchronizers must see every enable fall, so
                                        that every flow is flushed (four core edges)
==============  ======================  =======================================================

While ``rst_core_n`` is asserted, and until its synchronizer releases it,
``seg_ready`` and ``blk_valid`` are low and ``blk_credit`` is ignored. A
counter read that meets a core reset never hangs and returns a whole count,
taken either just before the reset or after it. After ``rst_core_n`` alone,
every flow that is enabled is taken up again unsynchronized and hunting, with
the SAID and AES in its FLOW_CFG. This is done before the first segment after
the reset is judged, and that segment is therefore judged as one of an enabled
flow.

While ``presetn`` is asserted, ``apb_pready``, ``apb_pslverr`` and ``irq`` are
low. A reset of ``pclk`` alone clears every ENABLE, so the core flushes every
flow, and returns every register to its reset value. Until every flush has
ended, the core goes on acting on the GAP_TIMEOUT, GAP_TICK and HOLD_LIMIT
that it took up before the reset, and it takes up the reset values then.
Events before and during it are not reported, and events in the first 6
``pclk`` cycles after ``presetn`` rises may not be. Neither reset alone raises
``irq``.

Everything above holds with ``test_mode`` low. While ``test_mode`` is high,
both synchronizers hold their resets inactive, so that scan controls every
flop. A low ``rst_core_n`` or ``presetn`` then resets nothing, and the block
carries on with its state after ``test_mode`` falls again.

Requests that meet
------------------

===============================================  ==============================================
Requests                                         Outcome
===============================================  ==============================================
a header and a gap expiry on one flow            the header is judged on the flow's state as it
                                                 is; an expiry in the same cycles is dropped
                                                 and found again on the next visit
a release and a new hold on one context entry    the new hold's descriptor is written after the
                                                 release has read the old one, and is read only
                                                 after it is written
back-to-back segments of one flow                the second is judged on the state that the
                                                 first left
a write to SAID or AES while the flow is busy    ``apb_pslverr``, nothing changes
a counter read during its increment              the increment shows in the next read
an interrupt event and its clear in one cycle    the status bit stays set
a credit return and a beat in one cycle          both count
an enable change during a flush                  takes effect after the flush
===============================================  ==============================================

The tracker's rules behind the first two rows, and the order of its row
port, release sequencer and descriptor memory, were model-checked; the rules
and the cases that the models found are in the Lungfish-URA reorder protocol
models document. Outside these, requests of different flows are independent and their order at
the output follows the order in which their segments were decided.

The 90 MHz grade
----------------

Release 2.0 is a faster grade of release 1.1 for chips that run the MAC core
at 90 MHz. Its function, ports and registers are those of release 1.1 (six
credits, ID 0x55524102). Only the timing below differs.

==============================  =====================  =====================
Item                            Releases 1.0 and 1.1   Release 2.0
==============================  =====================  =====================
``clk_core``                    75 MHz (13.333 ns)     90 MHz (11.111 ns)
``pclk``                        50 MHz                 50 MHz
west ports, outside the block   6.0 ns                 6.0 ns
east ports, outside the block   8.7 ns                 8.7 ns
``rst_core_n`` minimum          3 ``clk_core`` cycles  4 ``clk_core`` cycles
                                (40 ns)                (44.4 ns)
``GAP_TICK`` reset value        13.7 us                11.4 us
==============================  =====================  =====================

The reset still has to hold for two ``pclk`` edges, which takes four core
cycles at 90 MHz. ``GAP_TICK`` counts core cycles, so its reset value of
1,024 gives a shorter tick at 90 MHz. Software should write the value for its
clock at start-up, while every flow is disabled and idle, as for any change
of ``GAP_TICK``.

Release 1.2
-----------

Release 1.2 is release 1.1 with its clocks gated to save power. Its
function, ports, registers and port timing are those of release 1.1 (six
credits, ID 0x55524102, ``clk_core`` at 75 MHz), and nothing changes at the
ports. While ``scan_en`` is high every clock gate is open, so scan shift is
as in release 1.1.

Inside the block each port of the ten memories has its own clock gate, and
the register groups of the reader, east interface, descriptors, counters,
payload control and intake load through gates of their own. The memories
follow one rule, which the implementation must keep:

* A memory port's clock runs in every cycle in which the port is selected
  and in the cycle after it. Every access is thus followed by a rising edge
  that samples the chip select high, before that port's clock may stop.
* The flop that holds a port's gate open for that cycle resets to open, so
  a core reset that comes in the middle of an access also ends with such an
  edge.

The macro turns a port's wordline on while its clock is low and its
registered chip select is set, and precharges the bitlines only while the
clock is high. A port whose clock stopped right after an access would stay
on its last row, and a write on the other port into that row would fight
it. Words 0 and 8 of a payload slot share a row of their bank, so this case
occurs in normal operation. An assertion in the memory wrapper checks the
rule in every testbench run.

Release 3.0
-----------

Release 3.0 is release 1.2 for chips that bond more service flows. FLOWS is
64, the top of the accepted range, and every other part of release 1.2's
function, clock gating and port timing stays as it is (six credits,
``clk_core`` at 75 MHz). No port changes, because ``blk_flow`` and the flow
field of the segment header already have six bits.

ID reads 0x55524103 (version 3).

With 64 flows every value of the six-bit flow field is a flow, so no segment
is refused for its flow index. ``DROP_REFUSED`` still counts segments of a
disabled or flushing flow. The register map takes the part of its flow region
that was reserved:

==============  ===============  ======  ===========  ================================================
Address         Name             Access  Reset value  Function
==============  ===============  ======  ===========  ================================================
0x000           ID               RO      0x55524103   block identifier and version
0x400 + 4f      FLOW_CFG[f]      RW      0x00000000   flow f = 0 to 63, at 0x400 to 0x4FC
0x500 to 0x7FC  none                                  unmapped, ``apb_pslverr``
==============  ===============  ======  ===========  ================================================

With 64 flows an expiry is seen no later than ``GAP_TIMEOUT`` + 1 ticks plus
192 core cycles after the start, or 384 core cycles after a wait that holds it
back (`Gap timer`_) ends, where that is later. At the reset values (16 ticks
of 1,024 cycles) the first bound is 17,600 cycles, 235 us at 75 MHz.

Rates and latency are those of release 1.2. The sustained workload of the
testbench still drives 48 of the flows, so its figures are measured on 48
flows.

Release 3.1
-----------

Release 3.1 is release 3.0 with lost credits reported. Rate, latency, ports,
register map, counters and port timing stay those of release 3.0, and so does
everything that this section does not name. It is made as a change of release
3.0's wiring alone (Lungfish-URA design plan, The metal-only ECO (release
3.1)).

ID reads 0x55524104 (version 4). Release 3.0 read 0x55524103.

A credit is lost in the cycle in which the count acts on a returned credit
(the cycle after ``blk_credit`` is high, `Credits`_) while the count is 6 and
no beat is sent in that cycle. The count stays at 6, as in release 3.0, and
the loss now raises the ERROR interrupt cause, IRQ_STATUS bit 2, beside
framing errors, pointer errors and SAID mismatches. A credit returned in a
cycle in which a beat is sent at a count of 6 is not lost: the beat takes it,
the count stays at 6, and nothing is raised. Each lost credit is an event of
the cause, and lost credits in consecutive cycles are events in consecutive
cycles.

The cause is handled as the other causes are (`Interrupt`_). It reaches
IRQ_STATUS bit 2 one ``clk_core`` cycle later than a framing error in the same
cycle would. ``irq`` follows the bit and its enable, and writing 1 to the bit
clears it. Events that come while the bit is set, or while an earlier ERROR
event is still on its way to it, leave it set and are not counted apart. No
counter counts lost credits.

A credit returned while ``rst_core_n`` is asserted, or before its
synchronizer releases it, is ignored (`Resets`_) and is not lost. The count is
6 after a core reset, so a credit returned after the release and before any
beat is sent is lost and raises ERROR. A core reset alone leaves IRQ_STATUS as
it is. A reset of ``pclk`` alone clears IRQ_STATUS, and a lost credit near
it is reported or not as any cause's event is (`Resets`_).

Only a credit returned at the ceiling is seen. A correct decryption pipeline
returns one credit for each beat that it takes and never loses one, so it
never raises the cause. A pipeline that returns a credit twice while the count
is below 6 raises the count unseen: the count then exceeds the free entries of
its six-beat input queue, and a seventh beat can reach that queue. The block
does not detect this.
