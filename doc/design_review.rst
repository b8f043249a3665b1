Lungfish-URA design review
==========================

The plan was reviewed against the requirements alone, by readers who worked
concrete cases through it: ordinary operation, limits and errors, and timing
budgets. Every finding below was shown with its failing case, and the plan was
changed to the fix. Bench cases are named as run and case (``reorder`` run,
``r1_five_held`` case); a run is started with ``+test=NAME`` and a single case
with ``+case=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A flow expects 40 and holds 41 to 45. Segment 40 (one word) goes to the
       reader at once while the descriptors of 41 to 45 are read one a cycle.
       Segment 46, decided three cycles later, enters the reader queue before
       43 to 45.
     - One in-order release sequencer carries expected segments and releases
       alike.
     - Murphi pipeline model and its cases in the ``findings`` run;
       ``reorder``: ``r1_five_held``, ``r1_eight_held``
   * - R2
     - serious
     - A context returns to the pool when its bitmap empties, while entries of
       its release are still unread. Another flow takes it and overwrites an
       entry, so a segment leaves with the wrong slot and slots are lost or
       freed twice.
     - Release-pending mask per context; the context is freed only when bitmap
       and mask are empty; a hold onto a pending entry waits for its read.
     - Murphi message and pipeline models; ``reorder``: ``r2_context_reuse``;
       the bench's slot accounting check in every run
   * - R3
     - serious
     - Back-to-back segments of one flow with 15 bytes left in an AES block:
       save and restore through the residual memory put ``blk_valid`` at cycle
       12, over the limit of 11.
     - Current flow's state in registers, two-entry save buffer, restore from
       them when the flow matches.
     - ``workload`` (back-to-back segments with partial blocks,
       ``block_latency_max_cycles``); ``reorder``: ``back_to_back``
   * - R4
     - serious
     - Per-flow beat counts behind one-row clock gates lose an update when one
       flow's beat enters the output queue as another's leaves, and the next
       key change waits forever.
     - No per-flow counts: the frame's flow is compared with the output queue
       and register. Gap timers are start times visited by a scanner.
     - ``frames``: ``r4_key_changes``; ``reorder``: ``r4_expiries_together``
   * - R5
     - serious
     - The header of the expected segment has read its row when the gap timer
       expires; the write-back of the stale copy restores the old state and a
       held segment is released twice.
     - Expiries use the header's row port through the scanner, and the
       scanner's write-back is cancelled when a header reads in that cycle.
     - Murphi pipeline model and its cases in the ``findings`` run;
       ``gap``: ``c5_header_meets_expiry``
   * - R6
     - serious
     - ``presetn`` alone resets the block-size bit under a running AES frame; a
       disable followed at once by a block-size write slips past a busy status
       that lags by the synchronizers.
     - Core copy of SAID and block size loaded when the synchronized enable
       rises; PSLVERR while ENABLE or BUSY is set, and BUSY also while the
       core's view of the enable differs.
     - ``apb_reset``: ``apb_reset_mid_traffic``; ``flush``:
       ``r6_disable_mid_traffic``, ``c3_flush_open_frame``
   * - R7
     - serious
     - Banks flush with the east edge leave ``csb1`` and ``addr1[3:1]`` on the
       core boundary, where no wire can reach them.
     - A channel of at least 60 um on every macro face with a used pin; the
       banks stand 60 um inside the east edge.
     - Floorplan check in CI; routing, DRC and LVS of the sign-off command on
       the routed layout (runs/first_signoff_48.rst); the floorplan check's
       fault ``macro_moved``, which the sign-off command's faults check sees
       fail
   * - R8
     - serious
     - Nine or more lost segments leave every later one too far ahead, nothing
       held and no timer running, so the flow is dead for 8,183 segments. A
       core reset alone with flows enabled leaves the same state.
     - Synchronized bit per flow; far-ahead segments start the gap timer; an
       expiry with nothing held unsynchronizes the flow.
     - Murphi message model; ``gap``: ``c2_far_loss_resync``;
       ``core_reset``: ``core_reset_mid_traffic``
   * - R9
     - minor
     - 112 held and 16 in the reader queue fill all 128 slots, so the expected
       segment finds none and input stops.
     - A segment counts as held until it enters the reader queue; default limit
       110.
     - ``limits``: ``r9_hold_limit``, ``hold_limit_register``
   * - R10
     - minor
     - One-word segments of alternating flows need four residual writes and
       reads each, capping input at 750 words per 1,000 cycles.
     - Byte count in flops, only changed words written, save buffer bypass.
     - ``short`` (``short_segment_words_per_kcycle``)
   * - R11
     - minor
     - A counter read through the handshake takes at least 67 ns, which one
       APB wait state does not cover.
     - ``apb_pready`` stays low until the acknowledge for counter addresses.
     - ``counters``: ``r11_reads_in_traffic``
   * - R12
     - minor
     - The descriptor needs 33 bits.
     - Store sequence bits 12:3 only; the address gives the rest.
     - ``reorder``: ``r12_wrap_and_pointers``
   * - R13
     - minor
     - The unit estimates did not add up.
     - Corrected table, replaced by the first synthesis.
     - First synthesis cell count by unit (runs/)
   * - R14
     - minor
     - The farthest ``dout1`` is about 1.47 mm from the bank mux, 1.1 ns at
       ss; no hd cell meets the macros' 40 ps input slew limit.
     - Budget updated; a driver at each macro pin and the pins listed with the
       reason.
     - Placed timing of the payload read path at ss (runs/); slack and
       electrical checks of the sign-off command on the routed layout; the
       routed read path in ``make worst-paths`` (10.77 of 13.333 ns at ss in
       release 1.0)
   * - R15
     - minor
     - The worst latency over a run with reordering counts blocks waiting
       behind released backlogs.
     - The figure counts contention-free blocks only, as the interface
       specification defines them.
     - ``workload`` (``block_latency_max_cycles``)
   * - R16
     - minor
     - After ``rst_core_n`` alone, credits for beats sent before the reset
       come back and overfill the count.
     - The decryption pipeline's credit logic shares ``rst_core_n``; the count
       saturates at 8.
     - ``core_reset``: ``core_reset_mid_traffic``; ``limits``: ``credits``
   * - R17
     - minor
     - Toggle-based interrupt crossings raise a false event after either reset
       alone.
     - Four-phase handshakes per cause; IRQ_ENABLE resets to 0.
     - ``core_reset``: ``core_reset_irq_crossing``; ``apb_reset``:
       ``apb_reset_irq_crossing``

Second review
-------------

A second reading of the plan found six more cases. Each held for the plan as
it stood, and each changed the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A segment of an AES frame is lost after the frame's first beat has
       left. After the gap expiry the aligner merges the next segment's bytes
       into the old partial block, and decryption sees a frame with bytes
       missing or a new first beat without a last one.
     - The first segment after a skip is marked as a discontinuity. The
       aligner ends the open frame with an abort beat (``blk_abort``) and hunts
       for the next pointer.
     - ``reorder``: ``c1_loss_in_frame``
   * - S2
     - serious
     - After nine or more lost segments, steady far-ahead traffic restarts the
       gap timer with every segment, so it never expires.
     - A timer-running bit per row. Only a stopped timer starts; it stops on
       expiry or when the expected segment leaves nothing held.
     - ``gap``: ``c2_far_loss_resync``
   * - S3
     - serious
     - A flow disabled in mid-frame either stays busy forever or, enabled
       again, releases its old held segment and old residual bytes into the new
       stream.
     - The flush frees held slots and the context, aborts the open frame,
       clears the flow's state, and holds BUSY until it has finished.
     - ``flush``: ``c3_flush_open_frame``, ``enable_during_flush``
   * - S4
     - serious
     - A gap expiry releases a held segment whose descriptor is not written
       yet, because the segment is still arriving.
     - The scanner does not expire a flow whose segment is being received or
       whose held descriptor is not written.
     - ``gap``: ``c4_held_during_expiry``
   * - S5
     - serious
     - The scanner's write-back and a header's read of the same row in
       adjacent cycles update the row from two copies.
     - The scanner's write-back is cancelled when a header reads in that
       cycle, and repeats on the next visit.
     - Murphi pipeline model; ``gap``: ``c5_header_meets_expiry``
   * - S6
     - serious
     - A core reset alone clears a toggle acknowledge, which either completes
       a counter read with a bad word or hangs the APB bus, depending on the
       number of earlier reads.
     - Four-phase level handshake with a held data word.
     - ``counters``: ``c6_core_reset_in_counter_read``

Release 1.1
-----------

Release 1.1 cuts the credit count from 8 to 6. Of the findings above it
meets R16, whose fix saturates the count at the credit figure, and one bench
case that was sized for eight credits.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - minor
     - With six entries in the decryption pipeline's queue, credits for beats
       sent before a ``rst_core_n`` alone come back after it and would take
       the count to 8, overflowing the queue.
     - The count restarts at 6 and saturates at 6, so such a credit is lost,
       as the interface specification says.
     - ``core_reset``, ``counters`` and ``both_resets``: a census of exactly
       six beats and a waiting seventh after every core reset;
       ``limits``: ``credits`` (twelve credits returned at a count of 6);
       the partner's overflow assertion in every run
   * - E1
     - minor
     - ``frames``: ``keyseq_wait`` sent a 200-byte frame under the old key,
       sized so that its last beats were still inside the output when the
       new key's first beat arrived. With 6 credits the output stops earlier,
       no beat of the flow is inside, no wait happens, and the case saw
       KEYSEQ_HOLDS rise by 0 instead of 1.
     - The bench sizes the frame from the credit figure (16 x CREDITS + 72
       bytes), which gives the same layout of beats with either figure.
     - ``frames``: ``keyseq_wait``

The 90 MHz grade
----------------

The plan for the 90 MHz grade (release 2.0) was reviewed against the
requirements and the implemented block, looking for failures in operation,
at limits and mode changes, and against the budgets. These are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A full-cycle path loses 2.222 ns at 11.111 ns and a memory read only
       1.111 ns. Release 1.0's worst path is a memory read at +1.905 ns, so
       a full-cycle path with between +1.905 and +2.222 ns fails, and the
       plan had no figure for them.
     - Release 1.1's routed database is timed at ss with the grade's
       constraints first, every negative endpoint is listed, and any RTL
       change is decided from that list.
     - runs/grade_90mhz.rst, Budget: 13 endpoints of one aligner cone, worst
       -0.200 ns; the grade's layout closes them without an RTL change
       (sign-off slack check of the grade)
   * - G2
     - serious
     - The patched copy's design description gives ``clk_core`` 13.333 ns,
       so the bench, coverage, mutants, gate-level runs and the power
       workload of the grade would run at 75 MHz, and the 1.8:1 clock ratio
       would never be simulated.
     - The grade has its own description with ``clk_core`` at 11.111 ns,
       named by its sign-off configuration.
     - The grade's design, bench and gatesim checks at 11.111 ns, with every
       bench run (enable and busy, counter reads, each reset alone) against
       ``pclk`` at 50 MHz; ``make GRADE=90mhz bench``
   * - G3
     - serious
     - A retimed RTL patch cannot pass the register-matched equivalence
       check, and a whole-block RTL-to-RTL proof gave no verdict before.
     - A retiming is proved on the changed unit alone against its release
       1.1 version, with depth and time limit stated; every patch also
       passes the bench, coverage and mutants at 11.111 ns.
     - No patch was needed (runs/grade_90mhz.rst), so the grade's RTL is
       release 1.1's and its equiv and rtl checks compare the netlists with
       it directly
   * - G4
     - minor
     - ``rst_core_n``'s minimum of 3 ``clk_core`` cycles is 40 ns at 75 MHz
       but 33.3 ns at 90 MHz, which may cover only one ``pclk`` edge.
     - The grade's minimum is 4 cycles (44.4 ns), in its part of the
       interface specification.
     - Interface specification, The 90 MHz grade. The bench's core reset
       cases still hold the reset for 3 cycles (33.3 ns at 90 MHz), and the
       bench is locked, so that check is open (tb/pending)
   * - G5
     - minor
     - ``GAP_TICK`` must change with the clock, but it can be written only
       while every flow is disabled and idle.
     - Software sets it for the clock at start-up.
     - Integration notes, The 90 MHz grade; interface specification
   * - G6
     - minor
     - The locked 2.1 mW a memory plus its Liberty figure gives about 5.6 mW
       a memory at 90 MHz, not the scaled 6 mW.
     - The README says which figure its power row reports; the notes and
       the strap-end IR estimate use 6 mW.
     - README, Release 2.0; integration notes, The 90 MHz grade;
       ``make GRADE=90mhz ir-edge``
   * - G7
     - minor
     - The floorplan check allows at most 46% placed utilization on the
       fixed outline, and release 1.0 placed at 45.3%, so the grade can add
       only about 39,000 um2 of cells.
     - Budget stated in the plan.
     - Floorplan check of the grade: 45.5%

The low-power build
-------------------

The plan for release 1.2 was reviewed in one round against the requirements,
the whole plan and the kit's memory circuit, looking for failures in
operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The macro registers its chip select on the rising edge, turns a
       port's wordline on while its clock is low and that register is set,
       and precharges only while the clock is high. A gate that closes right
       after an access holds the clock low, so the port stays on its last
       row. Words 0 and 8 of a slot share a row of bank 0: port 1 reads
       word 0 in cycle 4 and parks there, and the write of word 8 in cycle
       11 fights the open wordline. No Liberty arc or bench model shows it.
     - Each port's gate stays open for one cycle after every access, with
       one flop a port that resets to open. The rule is in the interface
       specification (Release 1.2), and the power goals allow for the
       doubled edges.
     - The assertion in ``ura_sram_256x32`` in every bench run; it failed
       the ``workload`` and ``short`` runs with the keep-open term removed.
       The wrapper's proof against release 1.1 (``make LOW_POWER=1
       unit-equivalence``)
   * - P2
     - minor
     - The sign-off ir check sees the gated memories at 2.1 to 2.7 mW
       each, about half of the 5 mW that the specification fixes for IR.
     - The strap-end estimate at 5 mW a memory is release 1.2's IR result;
       the sign-off figure stands beside it.
     - ``make LOW_POWER=1 ir-edge`` and the README's IR row
   * - P3
     - minor
     - With the macro as a black box its clock pins differ between the
       releases, so the wrapper's proof fails at once, and the kit's model
       (delays, X) cannot stand in.
     - The proof uses the project's own small model of the macro
       (``tests/proof/``) and states what it leaves out.
     - The proof summary of ``make LOW_POWER=1 unit-equivalence``
   * - P4
     - minor
     - An ``sdlclkp_1`` allows 0.099 pF and rises in about 1.7 ns into
       0.113 pF at ss, so a gate left by global placement at the tap end of
       a 1 mm branch breaks its slew and the memory's insertion. Global
       placement put the gates up to 846 um from their pins.
     - The placement stage of release 1.2 moves each memory gate onto its
       pin, and the tree stage ends each branch at its gate.
     - The tree stage's stop for a gate over 25 um from its pin; sign-off
       clocks and electrical; the gates' loads of 8 to 9 fF in ``make
       LOW_POWER=1 memory-skew``
   * - P5
     - minor
     - A bound of 0.2 ns on the memory pins' insertion against release
       1.1's is an absolute figure of another layout: a tree 0.3 ns earlier
       at the capture flops moves the residual read by 0.5 ns while the pin
       still complies.
     - The bound is the skew from each memory clock pin to the registers
       that launch its inputs and capture its data, within 0.2 ns of
       release 1.1's.
     - ``make LOW_POWER=1 memory-skew`` beside release 1.1's layout, which
       fails on a database with one branch's tap shrunk

The 64-flow derivative
----------------------

The plan for release 3.0 was reviewed in one round against the requirements
and the plan, for spare cells, the low-power settings, the locked limits and
the spare count.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - A later ECO adds a sticky drop flag in the tracker on a spare
       ``dfrtp`` whose reset and scan pins are tied off. After
       ``rst_core_n`` alone the flag keeps its value, the flop is on no
       chain, and an ECO in the register file on a ``clk_core`` spare
       crosses from ``pclk`` without a synchronizer.
     - Spare flops are ``sdfrtp_2`` on the port clock of their domain, with
       RESET_B on the domain's synchronized reset, D tied low and SCE on
       ``scan_en``, stitched into the nearest chain. The thirteen groups
       nearest the register file are on ``pclk``.
     - ``make LOW_POWER=1 FLOWS=64 spare-reach`` checks each spare flop's
       clock, reset and tie; the floorplan check counts every scan flop in
       a chain; scan shift simulation and the four-state reset check on the
       final netlist; sign-off crossings and structure on the first layout
       with spares (runs/derivative_64.rst)
   * - D2
     - serious
     - Release 1.2's memory gate placement is keyed on ``LOW_POWER=1``. A
       derivative keyed on ``FLOWS=64`` alone lacks the memory gates or
       leaves them to global placement, where an ``sdlclkp_1`` at the tap
       end of a 1 mm branch breaks its slew.
     - The derivative is built with ``LOW_POWER=1 FLOWS=64`` and the make
       file refuses ``FLOWS=64`` alone. Its own settings (spares, tree) are
       keyed on both.
     - Sign-off power, clocks and electrical of the derivative; the
       placement log's line on the 20 memory gates moved to their pins
   * - D3
     - serious
     - The plan listed the locked file without the rate and latency goals and
       left the die goal in the project's configuration, where it could move
       after freeze without the lock check seeing it.
     - The locked 64-flow limits carry both workload goals. The outline
       joins that locked file as a die goal at the derivative's RTL freeze.
     - Sign-off lock and goals of the derivative
   * - D4
     - minor
     - 1% of 39,700 cells is about 33 groups, which reach only about 212 um,
       and groups spread by logic leave the outer channels farthest out.
     - Groups on a staggered lattice over the placed area, outer channels
       included. The channels beside the banks needed more groups than the
       plan's 70: 103 groups (2.6% of the cells) reach every placed cell
       within 141.5 um.
     - The spare reach figure of ``make LOW_POWER=1 FLOWS=64 spare-reach``
       on the placed database

The cell ceiling of the 64-flow limits stays at 81,400, twice the first
synthesis count at 64 flows, by the rule that gave 72,000 at 48 flows.

Closing release 3.0
-------------------

The plan's part on closing release 3.0 (spare clock gates, the order of the
memory branch sizing and the insertion attempt) was reviewed in one round
against the requirements, the plan and the first full pass's record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - An ECO adds a one-cycle copy of a tracker bit on a spare flop of a
       north-edge group, whose clock arrives about 1.9 ns after the flops'
       mean at ss and 0.7 ns at ff; a short path of clock to output and one
       spare gate then misses hold at ff by about 0.5 ns, and a metal-only
       ECO can pad it only with spare cells.
     - A gated spare branch costs no functional power, so it is built for
       timing: its start, gate and driver are chosen at the tree stage for
       the flops' mean at ss and ff, sized again on the global routes, and
       given a delay cell by the branch ECO where the routed wires leave it
       early. Every spare flop lies within 0.3 ns of its clock's mean at
       ss, tt and ff, and the clock report fails a group that does not.
     - ``make LOW_POWER=1 FLOWS=64 clock-report`` (each group's arrival in
       each mode at every corner); the spare table of the integration
       notes (``make LOW_POWER=1 FLOWS=64 spare-table``)
   * - E2
     - medium
     - The memory skew passed at 0.192 ns on one layout, 8 ps inside its
       bound, and the hang order alone moved the worst pin by 58 ps; the
       tree stage sizes on placement estimates, and routed branches came out
       up to 10% faster.
     - The spare branches are hung before the memory branches are sized.
       The tree stage reached 0.079 ns against the aim of 0.12 ns; the route
       stage sizes the memory branches again on the global routes, and the
       branch ECO on the extracted routed layout gives an early branch a
       delay cell, within the payload read's budget.
     - Memory skew report on the global routes (``make LOW_POWER=1 FLOWS=64
       memory-skew-global``) and on the routed layout (``memory-skew``) at
       every corner; the tree stage's log
   * - E3
     - medium
     - A scan-enabled gate placed after the ``clkbuf_8`` tap drives a 1.2 to
       1.6 mm branch wire; ``sdlclkp_4`` is weaker than ``clkbuf_4``, whose
       trial put 15 clock pins over the 0.75 ns limit.
     - The gate stands on the tree net ahead of the tap, beside the tree
       cell, so the tap still drives the wire, and the wire stops in the
       functional mode too.
     - Sign-off electrical and clocks; the clock report's slew at every
       clock pin in both modes; the spare reach check, which fails a gate
       that does not drive one ``clkbuf_8`` alone
   * - E4
     - low
     - An ECO wires a local load enable back to a spare gate 1.3 to 1.6 mm
       away, about 0.2 to 0.3 pF, beyond what a spare ``nand2_2`` may drive
       at ss.
     - The ECO rule: the gate's enable moves to its own tie's high output,
       and a load enable is built beside the flop from its group's mux.
     - Integration notes, Release 3.0 (the rule); the metal-only ECO of a
       later release
   * - E5
     - low
     - A chain that starts on a late spare flop puts the scan input's port
       register off the tree's skew.
     - No chain starts or ends on a spare flop: the stitch moves a spare
       flop off a chain's first place, and its data tied low keeps it off
       the last.
     - The floorplan check, which fails a chain that starts or ends on a
       spare flop (seen to fail on a DEF whose first flop of chain 0 was
       renamed to a spare)

Release 3.1
-----------

The plan's metal-only ECO for release 3.1 (a lost credit raises ERROR, ID
version 4) was reviewed in one round against the requirements, the plan,
release 3.0's layout and release 1.1's ECO record, before the change was
made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The plan allowed 500 um hops on the 1.3 mm wire west, taking 0.2 pF
       as a spare gate's bound. The binding limit is the constraints' 0.75
       ns slew: at ss an ``inv_2`` reaches it at about 0.104 pF, a
       ``nand2_2`` at 0.091 pF and a spare flop's Q at 0.101 pF, and a 500
       um hop is about 0.112 pF (0.80 to 0.92 ns). A metal-only ECO cannot
       upsize.
     - Hops of at most about 350 um, each driven by one ``inv_2``, in an
       even count of stages; the flop's Q and every ``nand2_2`` or
       ``nor2_2`` drive only local loads; each stage's slew is read from
       the ECO's own extraction before the layout is kept; the integration
       notes' ECO rule is corrected.
     - Sign-off electrical on the ECO; the ECO stage's slew table of every
       changed net at ss (run record of release 3.1)
   * - F2
     - serious
     - A frozen layer list with ``li1`` fails: a new ``mcon`` via on a pin
       that had no wire (a used gate's output, the opened tie's high
       output) counts as an ``li1`` shape in the DEF, though its enclosure
       lies inside the pin and the merged mask is unchanged.
     - The frozen check's layers name ``via4`` and ``met5``, base layers
       keep cells and fill, and the ``li1`` mask is shown unchanged by an
       XOR of the merged ``li1`` of both GDS files.
     - Sign-off frozen on the ECO; ``make LOW_POWER=1 FLOWS=64 METAL_ECO=1
       masks``, seen to fail on a GDS with one ``li1`` shape added (fault
       ``li1_shape_added``)
   * - F3
     - medium
     - The spare reach check runs on every derivative build, so on the ECO
       it reports the used flop's D and the opened gate's GATE as not tied
       low, and it reads a placed DEF that the ECO never writes.
     - The ECO writes a list of the spare cells it used with their new
       connections; the check reads the ECO's final DEF, takes those cells
       as listed, and fails a used cell wired otherwise and any other spare
       input off its tie.
     - Spare reach on the ECO's final DEF, seen to fail on a used cell
       wired against the list (fault ``spare_used_miswired``)
   * - F4
     - medium
     - Tapping the four count bits loads drive-1 flops that reach 0.75 ns
       at 0.052 to 0.057 pF, and a group up to 141.5 um away adds 0.03 to
       0.04 pF to each. Release 1.1's ECO took a net of this unit to 0.7502
       ns with two added loads.
     - Three taps: ``credit_return``, send, and the gate of the increment's
       saturation, which tells whether the count is 6 while a credit
       returns and no beat leaves (synthesis folded the compare into it).
       The send tap is its strongest buffer copy. The ECO stage checks the
       term against the RTL in all 64 cases of count, return and send.
     - Sign-off electrical and equiv on the ECO; the ECO stage's log
   * - F5
     - medium
     - With every neighbour held and the rerouted nets fixed at the named
       ones, a router marker that only a neighbour's move clears stays a
       violation. The wire passes release 3.0's most crowded area, and
       release 1.1's ECO needed a neighbour moved.
     - Neighbours are held where the router can do without them; the
       routing session lists the held nets beside each marker it leaves,
       and those released are named with the reason in the ECO's release
       list. The goal allows the named nets plus ten.
     - Sign-off routing, frozen figures and goals on the ECO
   * - F6
     - low
     - Only a credit at the ceiling is seen. A credit returned twice below 6
       raises the count unseen, and a seventh beat can then reach a
       six-entry queue.
     - The interface specification states what is detected and what is
       not.
     - Interface specification, Credits and Release 3.1
   * - F7
     - medium
     - Synthesis folded ``irq_event[2]`` into the pending logic, so the old
       net is the intake's error flop's Q, which also drives the next chain
       flop's scan input. Moving every load of it puts the OR into the
       chain, so a 1 in the new flop corrupts scan shift; equivalence holds
       ``scan_en`` low and cannot see it.
     - Only the functional inputs of the pending logic's gates move; the
       scan input and every other load stay on the old net.
     - Scan shift simulation through every chain of the ECO's netlist
       (``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 scan-shift``)
   * - F8
     - medium
     - Read data bits 0 and 1 share the region-0 decode with GAP_TIMEOUT and
       the other registers. A tie-off inside that decode makes an ID read
       return ``gap_timeout[0]``, so ID reads 0x55524105 after software
       writes 0x11, and equivalence fails.
     - A spare ``mux2_2`` in front of each read data register's D pin for
       bits 0 to 2, selected by the ID read term's net, gives 0, 0 and 1.
       Only one group stands beside the registers, so the two far muxes
       take the old data through a local ``nor2_2`` and ``inv_2`` of that
       group.
     - Equiv on the ECO; the ``findings`` run, case ``id_after_writes``

Surviving mutants
-----------------

At b058b43 the sign-off command's mutant check leaves three survivors, and a
fourth since the skid buffer was removed. None of them changes a port in any
case that the specification defines, so we answer each with an argument rather
than a bench case. The first three are kept as patches under ``tests/mutants/`` and
compared with the unmutated RTL by the equivalence checker, from both resets
unless the patch says otherwise. The results are in the table at the end of
this section.

Row 38 of the aligner's frame rows on the inverted clock (mutant 16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row then takes its data at the falling edge in the middle of the write
cycle instead of at the rising edge that ends it. The data is the same,
because the working context or ``FRAME_HUNT`` is held for the whole cycle.
The row is read only into the restore register at a restore start and into
the flush registers in a flush's first phase, and neither happens in a write
cycle: a restore cannot start during a swap or while a flush token is at the
parse stage, and the row is written only in the flush's second phase. A row
written half a cycle early is therefore never read before the rising edge
after which it would have held the same value anyway.

Enable synchronizer's first stage without reset (mutant 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both resets the first stage samples the enables while ``presetn`` holds
them at 0, so nothing changes. After ``rst_core_n`` alone it holds the
enables that are set when the core reset is released, and the core takes an
enabled flow up one ``clk_core`` cycle earlier. A segment cannot reach the
tracker that early, because ``seg_ready`` rises two cycles after the release
at the earliest and header word 1 is taken two cycles later still. The
equivalence run shows the earlier take-up inside the block, as a memory read
address that differs in the 22nd step of its trace. BUSY reads 1 while ENABLE is
set, whatever the core's view. The one difference that a port can show needs
ENABLE to be cleared within a core cycle of the reset's release: the mutant
then takes the flow up for a cycle and flushes it, and BUSY stays high a few
cycles longer. Whether the core sees an enable that falls during its own
reset release depends on the phase of ``pclk`` against ``clk_core``, which
the specification leaves open, so no bench case can hold the block to either
outcome.

Restore SAID loaded in every cycle (mutant 92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restore register's SAID then follows the desired flow in every cycle
instead of being loaded at a restore start. It is read in two places: it is
copied into the working context at a swap, and it stands for the incoming
flow's SAID while no segment is open. Both need a valid restore of the head
flow, and the head flow is then the desired flow. A restore is cleared by a
swap and by a flush of its flow, and a new desired flow starts a new restore
unless the working flow, a swap, a flush token or a late residual read is in
the way. The core copy of a flow's SAID changes only when its enable rises,
which waits for the flow's flush. So the SAID that is loaded in each cycle is
the one loaded at the restore start whenever it is read, unless one of the
blocked cases above points the desired flow elsewhere for a cycle while the
restore stays valid, and a swap to the restored flow follows at once. We did
not find such a sequence, and the equivalence run below did not settle it
either way.

Sequencer entries without reset (mutant 29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release sequencer's entry array then starts from whatever it holds. An
entry is read only at the head and only while ``entry_count`` is not zero,
and ``entry_count``, ``entry_read`` and ``entry_write`` are still reset. A
push writes every field of the entry it takes, and it wins over the segment
end update of the same cycle, so a stale entry is overwritten before it is
ever counted. Only the descriptor memory's read address follows the head
entry while the array is empty, and that read is not used. The sign-off
command proved this mutant equivalent at b058b43 in 0.2 s. Once the skid
buffer was removed its proof ran out of its time limit, so the mutant now
counts as a survivor. We did not run our own equivalence job on it.

Equivalence runs
~~~~~~~~~~~~~~~~

Each run compares the RTL frozen at b058b43 with the same RTL and one patch
of ``tests/mutants/`` (``tools/mutant_equivalence.sh``), on two threads. Exit
0 would be a proof, 1 is a difference and 2 is no answer within the budget.
An undecided run proves nothing, so the arguments above stand on their own
for now.

==========================  ==================  ==========  =====  ==========================================
Patch                       Unit and reset      Budget (s)  Exit   Result
==========================  ==================  ==========  =====  ==========================================
row_gate_inverted_clock     block, both resets  900         2      undecided after 783 s; the search made
                                                                   row registers differ, but no port showed it
row_gate_inverted_clock     aligner alone,      840         2      undecided after 665 s; no run was found in
                            ``rst_n``                              which the two parted
enable_sync_stage1_unreset  block,              900         1      a difference after 83 s, at the read
                            ``rst_core_n``                         address of a memory's second port in frame
                            alone                                  22, so an enabled flow is indeed taken up
                                                                   earlier; no port was shown to differ, and
                                                                   the ports were left undecided
restore_said_every_cycle    block, both resets  900         2      undecided after 740 s; no run was found in
                                                                   which the designs part
fault_seg_ready_high        block, both resets  600         1      a difference at ``seg_ready`` after 68 s,
                                                                   as it must be (``seg_ready`` held high)
==========================  ==================  ==========  =====  ==========================================

The 90 MHz grade's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the unchanged bench at 11.111 ns against ``pclk`` at 20 ns.
Its mutant check (sign-off at ddae62d) draws the same mutants as release 1.1
and leaves 16, 18 and 92, as above, and two more that the bench catches at
75 MHz. The bench is locked for the grade, so neither can get a better case
there, and both stand as known weaknesses of the bench at 90 MHz.

Mutant 4 leaves ``u_regfile.counter_request`` without reset. From a start of
all ones the request then stands at 1 after the power-on reset while the
core's acknowledge is reset to 0, and the core answers this phantom request
once its reset is released. At 75 MHz every one of the twelve runs fails on
it. At 90 MHz none does. The likeliest reason is that the faster core answers
before the bench's first counter read, where at 75 MHz the answer meets that
read, but we did not trace it. We repeated the twelve runs at 90 MHz with bench
seeds 1 to 5 and with start states of zeros, ones and random values (seeds 1
to 3 of the simulator): none failed. A case that reads a counter at once
after a power-on reset would catch it at either clock.

Mutant 103 holds ``u_aligner.hold_valid`` at 0 where it selects the item's
discontinuity flag, so the parse stage takes the flag of the word read from
the memory instead of the one in the hold register. The ``gap`` run catches
it at 75 MHz. At 90 MHz the APB writes that set the gap take more core cycles,
so the segments fall differently on the hold register. The ``gap`` run with
bench seeds 2 and 4 fails at 90 MHz (18 and 19 errors), and seeds 1, 3 and 5
pass. The bench's own plusargs run seed 1.
