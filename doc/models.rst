Lungfish-URA reorder protocol models
====================================

We checked the reorder protocol with two Murphi models before writing the
tracker RTL. ``reorder_messages.m`` takes one message at a time: headers of any
flow and sequence number, segment ends, descriptor writes, gap expiries,
context returns, enable changes, flushes, release sequencer steps and reader
steps. ``tracker_pipeline.m`` takes one clock cycle at a time. It has the row
port (row copy taken with header word 0, write-back with header word 1), the
scanner, the release sequencer with its read stage and output FIFO, the
descriptor memory with its read and write timing, the release-pending masks,
the slot-hold count and the payload free map with its registered pick.

Both models check the same properties. A slot is freed only by its owner and
only once, and a context belongs to one flow at a time. A descriptor is read
only after it was written and is never overwritten before it was read. The
reader gets the payload that was written for the slot, each flow's segments
leave in sequence unless marked as a discontinuity, and the first segment after
synchronization is marked. No state is stuck before every segment has left and
every slot is free.

``make -C model`` builds both with rumur and runs them. These are the figures
of the last run (4 threads).

==================  =============================================  ==========  ========
Model               Size                                           States      Time
==================  =============================================  ==========  ========
reorder_messages    2 flows, window 2, sequence modulo 8,          12,775,255  135 s
                    2 contexts, 3 slots, hold limit 2, 7 headers,
                    2 disables
tracker_pipeline    2 flows, window 2, sequence modulo 8,          4,115,863   168 s
                    2 contexts, 3 slots, hold limit 2, 4 one-word
                    segments, 1 disable, sequencer of 3 entries
==================  =============================================  ==========  ========

What each model leaves out is listed at its top. Neither has tick arithmetic,
so an expiry may happen at any time while a timer runs.

Decisions
---------

These are the rules that the models forced or confirmed. Each was checked by
removing it and running the model again (see Counterexamples).

#. A hold onto a context entry whose release has not been read yet keeps its
   descriptor write waiting until that read. The write goes out in the cycle
   after the read at the earliest, so the memory never sees a read and a write
   of one word in one cycle.

#. While such a write waits, ``seq_room`` stays low. Otherwise the next header
   can be the expected segment that releases the waiting hold, and the
   sequencer reads the old descriptor. There is also only one hold record.

#. The scanner does not expire or flush a flow whose held descriptor is not
   written yet. It also skips a flow whose segment is being received, as the
   specification says, although the models show that this second rule is not
   needed for ownership or order.

#. A scanner visit reads a row in one cycle and writes it back in the next.
   The write-back is dropped, and the visit repeated, when header word 0 is in
   that cycle or when a header is open (from header word 0 up to and including
   header word 1). Dropping it only in the cycle of word 0 is not enough,
   because a header can pause between its two words.

#. The scanner may read in the cycle of header word 1, and it then takes the
   row that the header writes back in that cycle. Without this bypass an
   expiry releases segments that the header has just released. With back-to-back
   one-word segments this is also the only read that leads to a write-back, so
   the scanner needs it to make progress.

#. A context returns to the pool only through the scanner, when the flow's
   window is empty and the context has no release pending. The header path
   never returns one. The message model shows that the per-entry write wait
   alone already keeps the descriptors right if a context returns early. We keep
   the mask rule so that one flow's unread releases never stall another flow's
   holds.

#. The registered context pick may lag the pool by a cycle, since contexts are
   taken only by headers, at least three cycles apart.

#. The free slot offered in the cycle after header word 1 must not be the slot
   that this header takes. With one free slot, a one-word segment followed at
   once by another header otherwise reaches header word 1 with no slot. The
   payload unit or the intake must provide this.

#. Everything goes to the reader through the sequencer. A direct segment goes
   straight into the output FIFO only when the sequencer and its read stage are
   empty. A direct segment that bypasses the sequencer overtakes released
   segments (case R1 of the design review).

#. The scanner pushes an entry only when one entry stays free. The pipeline
   model then shows that admitting a header whenever one entry is free is
   enough, for an intake that samples its room no earlier than the cycle
   before header word 0. The RTL takes header word 0 on ``header_room`` (one
   entry free, no hold write waiting). The port decides two cycles earlier, on
   ``seq_room``, which asks for two free entries, because the entry of the
   segment ahead or a scanner push may land in between.

#. Releases after a skip carry ``rel_disc`` on their first segment, and so does
   the first segment after (re)synchronization.

#. A far-ahead segment starts the gap timer unless it runs, and never restarts
   it. An expiry with nothing held makes the flow unsynchronized.

#. A flush queues DISCARD items for the held segments, then a FLUSH token. It
   waits for the flow's segment being received and for its descriptor write.
   The context stays with the row until its releases have been read, and the
   scanner then returns it like any other.

These decisions are in the RTL only, not in the models:

* An expiry needs more than ``GAP_TIMEOUT`` ticks of the tick counter since
  the start, so at least ``GAP_TIMEOUT`` whole ticks have passed.
* A running timer whose age reaches 128 ticks while it cannot expire (blocked
  flow, or no sequencer entry free) gets its start moved so that its age stays
  at 128. Its expiry is then not lost when the 8-bit tick count wraps.
* The bound on the expiry time in the specification, Gap timer, holds from the
  moment the flow stops being blocked. Each blocked visit adds up to one more
  scanner pass of 3 x FLOWS cycles.
* When a direct segment's segment end comes in the cycle in which it leaves the
  sequencer, its length is passed on with it. ``rel_length_known`` is low only
  when the segment end comes later.

Counterexamples
---------------

Each case below is what a model found with one rule removed. The stimulus is
given at the ports for the full design (window of 8). Unless a case says
otherwise, ``GAP_TICK`` is 4, ``GAP_TIMEOUT`` is 2, the reader is always ready
and segments have one payload word. E is the flow's expected sequence number.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Rule removed
     - What failed
     - Bench case
   * - Context returns without waiting for its pending releases (decision 6)
     - A context returns to the pool with an unread descriptor.
     - Flow 3: 100 (E becomes 101), 102 (held), 101 (releases 102) while the
       reader is stalled. Flow 4: 200, then 206 in the same entry. 102 and 206
       each leave once with their own slot.
   * - Hold write does not wait for the pending read (decision 1)
     - The descriptor of 102 is overwritten before it is read.
     - Reader stalled with three items of other flows ahead. Flow 3: 100, 102
       (held), wait for the expiry (skip to 102), then 110 (d = 7, same entry
       as 102). Release the reader after 300 cycles. 102 leaves marked, then
       103 to 110 leave in order once they are sent.
   * - Expiry before the held descriptor is written (decision 3)
     - A release is read before its descriptor is written.
     - ``GAP_TIMEOUT`` 1. Flow 3: 100, then 102 with 16 payload words, so the
       timer runs out during its payload. The expiry comes after 102's end and
       releases 102 marked.
   * - Far-ahead segment does not start the timer (R8)
     - A flow with a far-ahead drop has no running timer and waits forever.
     - ``GAP_TICK`` 16, ``GAP_TIMEOUT`` 4. Flow 8: 0, 1, then 11 to 199 every 7
       cycles. Exactly one expiry comes within 5 ticks plus 3 x FLOWS cycles of
       11, and the next segment passes marked.
   * - Expiry release not marked (decision 11)
     - 102 follows 100 unmarked.
     - Flow 7: 100, 102, no 101. 102 leaves with ``rel_disc``.
   * - Direct segment bypasses the sequencer (decision 9, R1)
     - A later segment of a flow overtakes an earlier one.
     - Flow 3: 39, 41 to 45 (16 words each), 40 (one word), 46 at once. Again
       with 41 to 48 held and 49 following 40. Both with the reader always
       ready and with random ``rel_ready``. Order 39 to 46 (49).
   * - Scanner write-back not dropped in the cycle of header word 0 (decision 4, R5)
     - The header's write-back from its stale copy gives the flow back a
       context that the scanner has just returned.
     - Flow 7: 100, 102 (held), 101 sent k cycles after 102, for k = 0 to
       119, one run each. Each run ends with 100 to 103 in order, or with 100,
       102 (marked), 103 and 101 dropped as late. Slots and contexts are all
       free at the end.
   * - Scanner write-back while a header is open (decision 4)
     - 102 is released twice.
     - Flow 7: 100, 102, then 101 with ``seg_valid`` low for 1 to 3 cycles
       between its header words, timed so that the timer runs out in the
       pause. 101 is judged on the row as it was, and the expiry comes on a
       later visit if at all.
   * - Scanner read without the header bypass (decision 5)
     - The scanner releases 102 again after the header of 101 released it.
     - As the previous case without the pause, header word 1 of 101 in the
       cycle in which the scanner reads flow 7 (covered by the sweep of k).
   * - ``seq_room`` ignores a waiting hold write (decision 2)
     - The next header releases the waiting hold, and the old entry is read.
     - Reader stalled. Flows 12, 13, 15: 500, 600, 200. Flow 11: 100, 102, 101,
       110 (waits for the read of 102). Flow 15: 202 is not taken while 110
       waits. After 300 cycles release the reader and send 103 to 109, then
       201. Flow 11 leaves 100 to 110, flow 15 leaves 200 to 202.
   * - Free slot offered at header word 1 + 1 includes the slot just taken (decision 8)
     - An accepted segment finds no free slot at header word 1.
     - One free slot. Two one-word segments back to back. The second one's
       header word 0 waits until a slot is freed.

Two rules gave no counterexample at these sizes when removed: the scanner
leaving one sequencer entry free, and the scanner skipping a flow whose
segment is being received. The RTL keeps both.
