Release 3.2: two RTL defects mended, laid out afresh
=====================================================

Two defects were found in the RTL that every earlier release is built from.
Both are mended in the RTL itself, and the block is laid out afresh from it,
because the second mend adds 30 core flops, which no metal-only ECO on
release 3.0's database could take. The layout is release 3.0's outline,
pins, spare-group plan and layout settings, with release 3.1's function
(the lost-credit ERROR cause and ID 0x55524104) now in ``rtl/`` and ``tb/``.

The defects
-----------

**A pointer field equal to the segment's length went uncounted.** While the
parser was in step, the parse stage took a pointer that names the byte right
after a frame's end as the next frame's start (``match_at_end`` in
``rtl/ura_aligner.sv``). When a frame ends on the segment's last byte, that
byte lies past the segment, but the compare still matched, the pending
pointer was cleared and ``pointer_missed`` never fired. For every length
from 6 to 63 the frame left whole, ``POINTER_ERRORS`` did not move and the
ERROR cause was not raised (interface specification, Pointer field and
synchronization). The match now excludes a pointer equal to the segment's
length on its last word, so the pointer stays pending and is counted. The
sum of word base and frame end could wrap at 64; it is now a 7-bit
difference of the pointer and the word base, compared with the frame end.
No output data changes, since the next frame starts at the next segment's
byte 0 either way.

The first form of the mend put the compares after the frame end, which
comes late in the parse stage. Synthesis then put its latest path there
(``hold_valid`` to ``merge_emit_bytes``, 0.03 ns to spare by its estimate)
and gave 41,357 cells. Both terms are now formed from the word's own fields
ahead of the frame end, and only a 3-bit compare with the frame end remains
late: 0.09 ns to spare and 39,366 cells.

**A reset of pclk alone changed GAP_TIMEOUT, GAP_TICK and HOLD_LIMIT under
the running core.** The three settings reached the tracker from ``pclk``
flops that ``presetn`` clears, with no synchronizer, on the rule that
software changes them only while every flow is idle. A ``pclk`` reset in
traffic breaks that rule: for about three core cycles after ``presetn``
falls the flows are still enabled, and a header or an expiry judged then
sees a value that is changing, which can split one decision across the
registers that capture it. The register file now keeps core copies of the
three, loaded only while the synchronized enables, the core's view of them,
the cycle after it falls and the flushes show every flow idle
(``settings_load`` in ``rtl/ura_regfile.sv``). The ``pclk`` side keeps only
the written values, so the flop count is unchanged (30 ``pclk`` flops fewer,
30 core flops more), and the tracker's own clamps now act. The crossing is
a qualified one in the sign-off configuration, the comment at the head of
the crossing constraints says so, and the coverage exclusion of the
tracker's hold-limit clamp, which values above 110 now reach, is gone.

Tests
-----

Each test was run on the RTL before its mend (the other mend in place) and
after it, with ``make bench``.

============================  ==========  ==========================================  ============
Case (run)                    Defect      Before the mend                             After
============================  ==========  ==========================================  ============
``pointer_at_end`` (frames)   pointer     BENCH FAIL, 119 errors                      BENCH PASS
``apb_reset_settings``        settings    BENCH FAIL, 24 errors                       BENCH PASS
(apb_reset)
============================  ==========  ==========================================  ============

From the failing runs::

    ERROR cycle 11797: pointer_at_end, pointer 6 on 6 bytes in step: POINTER_ERRORS rose by 0, expected 1
    ERROR cycle 11803: pointer_at_end, pointer 6 on 6 bytes in step: ERROR cause reads 0, expected 1
    BENCH FAIL: 119 errors in frames
    ERROR cycle 10663: 6 headers that met the APB reset, each to be judged on the state before it or refused, counted SEGMENTS_ACCEPTED +1 DROP_REFUSED +5
    ERROR cycle 10664: apb_reset_settings: presetn 1.0 ns before the edge 0 cycles after the first probe's header word 1
    BENCH FAIL: 24 errors in apb_reset

``pointer_at_end`` sends one segment of every length from 6 to 63 with a
pointer equal to its length, in step and while hunting, and the pointers
beside it (one less, one inside the segment naming the next frame, one more,
and one naming the end of a frame that ends in the next segment).
``apb_reset_settings`` writes HOLD_LIMIT 16, holds 16 segments and asserts
``presetn`` alone at twelve places around the clk_core edge that judges an
in-window header; each header judged before the flush must count as
DROP_HOLD_LIMIT or DROP_REFUSED, never be held, and after the flushes the
reset values act. The model now judges holds and expiries on the core's own
copies.

The sign-off mutant check then left a survivor in the new logic: the load
condition of the copy of GAP_TIMEOUT stuck at 1 (survivor 103). Two more
cases in the ``apb_reset`` run catch it and its GAP_TICK sibling:
``apb_reset_timeout`` starts a gap timer in all 64 flows (DROP_FAR) at
GAP_TIMEOUT 120 and GAP_TICK 4 and asserts ``presetn`` alone when the timers
are past 16 ticks; ``apb_reset_tick`` does the same within one tick of 2048
cycles. No expiry may follow. With each mutant made by hand, ``apb_reset``
fails (5 errors each), and the HOLD_LIMIT sibling fails
``apb_reset_settings``.

Layout
------

The first layout of the mended RTL took release 3.0's scripts as they
stood, and its clock branches missed in ways that release 3.0's tree had not
shown. Each run below changed only what the one before it showed, and each
change is a commit of its own.

====  =======  ================================================  ===========================================================
Run   Commit   Change                                            Result
====  =======  ================================================  ===========================================================
1     10360ad  the mended RTL on release 3.0's scripts           routed clean, setup +1.006 ns (flow); slew 1.26 ns at bank
                                                                 0's write gate, 4 spare groups late, memory skews off
2     b435650  the pointer compares ahead of the frame end       tree 0.6 ns shallower (2.96 ns); 19 spare groups up to
                                                                 +0.76 ns, bank 0's write gate slew 1.53 ns
3     91dbb76  eight spare gates a tree net; memory branches     stopped at the tree stage: the farthest groups came 0.8 to
               held to 0.5 ns of slew on the global routes       1.1 ns late from their highest start
4     de78e51  spare starts up to the root                       setup +1.478, hold +0.039 ns (sign-off), electrical pass,
                                                                 spares within 0.19 ns; 4 memory pins 0.22 to 0.26 ns off,
                                                                 payload read 11.172 ns against 10.9
5     (trial)  branch ECO on run 4: sizes of late memory         6 pins to 0.105 to 0.120 ns; the read's repair did nothing;
               branches, payload read repair                     legalization failed on a resized tap
6     0b1656a  the stages' payload maximum delay from the        payload read 9.703 ns, but 12 of 20 memory pins over 0.2 ns
               falling edge; the ECO's resized cells legalized   (0.268) before the ECO, 0.256 ns at worst after it
7     4d0e48e  payload read left to the ECO; a late memory       payload read 10.772 ns, every memory pin but bank 6's
               branch may move its tap up the tree               write port (0.261 ns) within 0.2
8     f47c957  the branch ECO in two rounds                      memory skews pass at every corner, payload read 10.741 ns;
                                                                 spare_49 +0.305 ns
9     291e683  late spare branches resized in the ECO            stopped: a route-stage delay cell on spare_49's branch
10    3068da0  that delay cell among the sizes                   stopped: the outline was found one row lower than
                                                                 release 3.0's
11    ef879e2  release 3.0's outline of 820 rows                 memory read ports 0.3 to 0.45 ns off, 9 spare groups late,
                                                                 21 pins at 0.855 ns of slew on a tree net with eight
                                                                 spare gates
12    9a615d8  branch ECO: spare taps kept at clkbuf_8, no size  first record run: electrical failed on 11 pins of a
               over 0.5 ns of slew, a stronger driver for a      ``scan_en`` branch (0.781 ns); bank 2's read port 0.440 ns
               loaded start net, a slew repair in each round     off; spare_67 +0.312 ns
13    (trial)  the ECO's slew repair with the case analysis      electrical passed; 7 memory pins over 0.2 ns (0.339 ns),
               off; a delay cell ahead of a late memory tap;     all early, because four spare gates and a delay cell moved
               a late spare gate's start up the tree             onto one buf_6 net made the read registers 0.56 ns later;
                                                                 9 hold ends at ff, -0.031 ns; spare_67 +0.310 ns
14    (trial)  a tap or gate moves only onto a net with a cell   electrical and slack passed (hold +0.030 ns), spare
               within 40 um                                      groups within +0.259 ns; bank 2's read port 0.321 ns off
15    (trial)  hold repair in each round; the delay cell ahead   bank 2 within 0.2 ns; banks 1 and 6's read ports 0.234 ns
               of a tap beside the start's driver                off; hold +0.040 ns
16    (trial)  a third round, for the branches near or over      bank 2's read port 0.227 ns off; spare groups within
               their bounds                                      +0.247 ns
17    f68e3ab  the delay cell ahead of a tap sized up to         the layout below
               clkbuf_8
====  =======  ================================================  ===========================================================

Runs 1 to 10 ran on an outline that the floorplan derived from each
synthesis, and the mended RTL's smaller synthesis (39,366 cells against
release 3.0's 39,968) gave 819 rows where release 3.0 had 820: a die 2.72
um lower, with 194 of the 297 pin shapes moved. Release 3.0's outline is
fixed since its freeze, so run 11 keeps its 820 rows, and its die, core and
every pin shape equal release 3.1's final DEF (compared as text). Its
placement differs from run 8's, and three targets of the project that run 8
had met or nearly met are open on it.

The stages' maximum delay on the payload read had taken the 10.9 ns budget,
which counts from the rising edge, as the delay from the launching edge,
which is the memory's falling one, so it never held the read. With half a
period taken off (run 6) the stages repaired the read, but the memory
branches, sized around the repaired paths, came out further off. The read
is now repaired by the branch ECO alone, on the extracted wires.

The branch ECO's last changes
-----------------------------

The first record run (run 12, at 9a615d8) passed 28 checks and failed two::

    FAIL  electrical   17 of 19 items passed, 412 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst u_payload.g_bank[4].u_bank.u_write_gate.u_gate/SCE 0.7807 ns (at most 0.75), ANTENNA_156/DIODE 0.7807 ns (at most 0.75)
    ERROR faults       11 of 13 items passed, 160 s
            error clock_slew_limit: the command fails without the fault: Error: clock_report.tcl, 203 clock_report: 1 spare groups with a flop over 0.3 ns from the mean in mode func at ss_100C_1v60
            error reset_tied: the fault's build failed, which is no catch ...: no instance u_east.blk_first$_DFFE_PP0P_ in the netlist
    SIGNOFF FAIL lungfish_ura_64 (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, rebuilt, levels, record

The reset fault's script named its flop as release 1.0's synthesis had, and
now finds it by its register's name. Runs 13 to 17 ran the branch ECO and
the final stage again on run 12's routed database. Each changed what the
one before it showed:

* The 11 pins lie on one branch of ``scan_en``: an inv_1 whose wire carries
  two antenna diodes of the route stage. Case analysis holds ``scan_en``
  constant in both modes, so the timer gave the net no slew (0.005 ns), and
  the repair passed it by even with ``-case_ports``. With the case analysis
  taken off, the ECO's own extraction reads 0.710 ns there, against the
  sign-off's 0.781. The ECO's slew repair now takes the case analysis off,
  as the tree and route stages' repairs do, with a margin of 20%.
  Electrical passed on runs 13, 14, 15 and 17, the layouts on which it was
  run.
* Bank 2's read port stood 0.440 ns late. Its clkbuf_16 tap drives 860 um
  to the read gate. A trial of the ECO's second round, on run 12's
  database after its first round, found three things. A smaller tap broke
  the ECO's 0.5 ns slew bound. The tap one level up, at 0.345 ns, broke it
  too. Two levels up, the tap came 0.477 ns early. A delay cell may now go ahead of the tap, sized up to
  clkbuf_8. It goes beside the start's driver, so it takes the long wire
  (runs 15 and 17).
* spare_67's gate hung on a buf_1 with five loads, which took 0.45 ns, and
  no size of its branch brought it nearer. A late spare gate may now move
  its clock input up to three levels up the tree.
* Run 13 showed what the ECO's timer does not see. Once a net's pins
  change, its extracted values are dropped, so the wire to a moved load is
  not timed. Four spare gates and a delay cell went onto one buf_6 net, and
  once extracted the payload's read registers under it were 0.56 ns later.
  Seven memory pins came out early, and 9 ends missed hold at ff by up to
  31 ps. A moved load now goes only onto a net that has a cell within
  40 um of it (run 14). Each round now repairs hold on its extracted
  wires (run 15).
* The rounds still misjudge their own moves by up to 0.15 ns. Bank 1's
  read port was judged 0.170 ns off at the end of round 2 and read 0.322 ns
  at the start of round 3. A third round now mends only the branches near
  or over their bounds (memory pins over 0.18 ns, spare groups over
  0.25 ns). In run 17 it brought every memory pin within 0.2 ns.

The layout
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` at 81a7385, on the layout that
f68e3ab's scripts build, ran the sign-off run that renewed the block's rows
of ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 1362 s
    PASS  slack        45 of 45 items passed, 1364 s
    PASS  clocks       16 of 16 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2936 s
    PASS  faults       13 of 13 items passed, 90 s
    figures: ... synth_cells=39356 ... power_mw=63.666 period_ns=13.333 setup_slack_ns=1.0957 hold_slack_ns=0.040061 ...
    SIGNOFF PASS lungfish_ura_64: 30 passed; not applicable: frozen, rebuilt, levels, record

=============================================  ==============  ==============
Figure                                         Release 3.1     Release 3.2
=============================================  ==============  ==============
Cells of the first synthesis                   39,958          39,346
Setup slack at ss, hold slack at ff, ns        +2.041, +0.044  +1.096, +0.040
``power_mw``, ``macro_power_mw``               62.69, 25.91    63.67, 25.91
IR drop at the strap ends                      0.165%          0.173%
Mean ``clk_core`` flop insertion at ss, ns     3.542           3.549
Memory pins over 0.2 ns off release 1.1's      0               0 (0.184 ns at worst)
Spare groups over 0.3 ns off the mean at ss    0               0 (+0.256 ns at worst)
Payload read at ss, of 10.9 ns                 10.744          10.847
Spare groups                                   103             99
Mutants caught, all and control                29/30, 18/20    29/30, 19/20
=============================================  ==============  ==============

The same make then ran the project's own checks on the same layout, and all
passed but one. They are worst paths, port clocks, pin table, floorplan,
the withdrawn-memory check, scan (8 chains of 1,686 and 1,687, 3,438 shifts
clean), the reset check, the hand-off views and their checks, ``make
ir-edge`` (0.312% on VPWR and 0.306% on VGND with 5 mW a memory), the
routed memory skew report at ss, tt and ff, and the spare reach. The clock
report passed too, with spare groups from -0.123 to +0.256 ns at ss. The
memory skew report on the global routes, before the branch ECO, fails as
before: 10 pins over 0.2 ns (0.443 ns) and the payload read at 11.258 ns.
That item stands in ``tb/pending``, and so does the mean insertion (3.549
ns against 3.2).

A run with the release bars on the same layout (``signoff run
signoff/lungfish_ura_64.toml --release -j 8``, after the record run had
renewed the rows) read ``SIGNOFF PASS lungfish_ura_64: 31 passed; not
applicable: frozen, rebuilt, levels``, with the record check's 20 figures
equal to the rows.

A run of the slack, electrical and faults checks on the same layout,
before ``make views`` had rebuilt the views, errored on the two faults of
the views. Those checks failed without their faults, on the stale views.
After ``make views`` the record run caught 13 of 13.
