Release 1.2, the low-power build
================================

Release 1.2 is release 1.1's function at 75 MHz with clock gates at the ten
memories' ports and on the register groups of the units that had none. This
record starts from release 1.1's sign-off power and follows each change to
its cause.

Budget
------

Release 1.1's sign-off power on the sustained workload is 92.73 mW (the
release 2.0 run, ``make signoff`` at f67052a). The table splits the power of
its cells by unit and kind, from that run's power table, its workload
activity and the final netlist (``make ECO=1 power-budget``, which runs
``scripts/power_budget.py``). A register is gated when a clock gate is at
the root of its clock net. Repair buffers are the layout's buffers of data
nets, counted with the unit of the cell that drives them. The 21.0 mW that
the sign-off limits add for the memories (2.1 mW each) is not in the table.

=================  ======  ===============  ================  ===========  ================  ======  ==============  ======
unit               memory  registers, free  registers, gated  clock gates  gated clock tree  logic   repair buffers  total
=================  ======  ===============  ================  ===========  ================  ======  ==============  ======
u_payload           23.10             0.82                                                     0.10            0.86   24.87
u_aligner            2.89             3.79              0.08         0.10              0.01    1.06            0.64    8.55
u_descriptors        2.89             2.20                                                     0.05            0.03    5.17
u_regfile                             3.30              0.00         0.10              0.00    0.00            0.01    3.42
u_intake                              0.67                                                     0.04            2.55    3.27
u_east                                2.30                                                     0.09            0.21    2.59
u_reader                              2.44                                                     0.06            0.07    2.57
u_keyseq                              1.50              0.02         0.10              0.00    0.29            0.60    2.52
u_counters                            1.99                                                     0.01            0.01    2.02
u_tracker                             1.15              0.13         0.10              0.01    0.21            0.41    2.01
top                                   0.00                                                     0.34            0.53    0.87
=================  ======  ===============  ================  ===========  ================  ======  ==============  ======

The clk_core and pclk trees above the gates take 13.10 mW in 1,027 cells,
and the twenty memory branches 0.76 mW in 40 cells. All cells together come
to 71.73 mW, and with the 21.0 mW of the limits to the 92.73 mW signed off.

A free register costs about 3.5 uW for its own clock pin and internal
nodes, and about 2 uW more in the tree above it. The 4,896 registers that
are already behind gates (the aligner's and key sequencer's rows, the
tracker's rows and the register file's copies) take 0.23 mW between them,
because their gates open in few cycles. The six units without gates hold
3,119 free registers and 10.4 mW of register power. These are the reader
(790), the east interface (748), the descriptors (624), the counters (566),
the payload control (227) and the intake (164).

Each memory takes 2.88 mW in its Liberty view, 9.59 pJ on every rising and
falling edge of each port's clock, whatever its chip select is. On the
workload the ports are selected in these shares of cycles:

=========================  ====  ========
memory                     port  selected
=========================  ====  ========
u_payload.g_bank[0]        0, 1  12.8%
u_payload.g_bank[1]        0, 1  11.8%
u_payload.g_bank[2]        0, 1  10.9%
u_payload.g_bank[3]        0, 1   9.9%
u_payload.g_bank[4]        0, 1   8.9%
u_payload.g_bank[5]        0, 1   7.9%
u_payload.g_bank[6]        0, 1   7.1%
u_payload.g_bank[7]        0, 1   6.2%
u_aligner.u_residual       0      9.1%
u_aligner.u_residual       1      8.5%
u_descriptors.u_memory     0, 1   0.5%
=========================  ====  ========

A gate that is open in the cycle of an access and the one after it runs a
port's clock in at most twice these shares, which brings the memories'
Liberty power from 28.8 mW to about 4.9 mW.

Repair buffers
~~~~~~~~~~~~~~

The layout of release 1.1 holds 9,422 buffers named ``rebuffer``, which
carry 5.60 mW. They come from timing-driven global placement: its repair
passes added 11% of cell area (``GPL-0107`` in the placement log), the
placer keeps what they add below its default overflow, and the placed
netlist already holds 9,515 of them. The repair after the tree then removed
1,925 buffers and put in 1,628, and the repair of slew and load after
placement added 467 of its own. By the power of each buffer:

* 952 buffers of over 2 uW each carry 3.97 mW. They sit on long nets that
  switch in most cycles. The intake's write data goes to all eight banks,
  up to 2 mm apart, and its 32 bits take 322 buffers and 1.55 mW. The
  eight-way select of the read data, and the key sequencer's and the
  tracker's wide fan-outs, take most of the rest.
* 6,340 buffers of under 0.2 uW each carry 0.15 mW together, on nets that
  rarely switch.

The first group drives long, busy wires, whose own capacitance switches
whether or not they are buffered, so fewer repeaters would save little. The
second costs area, not power. No repair setting is changed for power, and
the sign-off margins stay as locked (0.4 ns of uncertainty, 5% OCV).

Changes
-------

Memory ports. Each port of ``ura_sram_256x32`` gets its own
``ura_clock_gate``, open in the cycle of an access and in the cycle after it,
so that every access is followed by an edge that samples the chip select
high. The keep-open flop of each port resets to open. An assertion in the
wrapper watches the gated clocks themselves and fails a bench run when a
port's clock stops after an access. With the keep-open term taken out of the
enable, the ``workload`` and ``short`` runs failed on it at once.

Register groups. The load rate of every register group of the six ungated
units was counted over the twelve bench runs. A group that loads in a
minority of cycles went behind a gate opened by its load condition, about
eight flops or more to a gate, and its load multiplexer went away:

================  ======  =====  ==========================================================
unit              flops   gated  gates and their groups (share of workload cycles open)
================  ======  =====  ==========================================================
reader            790     731    queue (14.2%), current segment (13.7%), pointers (4.6%),
                                 held words (4.5%)
east interface    748     735    four queue entries (0% on the workload), output beat (24.0%)
descriptors       624     609    pending masks (0.9%), hold record and length (0.5%), four
                                 entries (1.9%), stage item (0.5%), three output items (7.6%)
counters          566     544    high halves (0%), three traffic counts (1.6% to 24.0%),
                                 twelve event counts on one gate (0%), held word (0.2%)
payload control   227     136    free map and count (14.4%)
intake            164     54     header, open slot, segment end, live slot (7.6% each)
================  ======  =====  ==========================================================

Groups that load in most cycles stay on the free clock: the words-in
counter (90.9%), the intake's landing register, the reader's current word
and the payload's read select and data. The payload map's gate is also open
in reset, because a two-state simulation starts with the core reset low and
no falling edge, and the map would miss its reset to all ones. Synthesis gave
35,039 cells (release 1.1: 36,319) with 11,248 registers, none added or
renamed, and 244 ``sdlclkp_1`` gates (192 in release 1.1).

Layouts
-------

Global placement put the memory gates beside their enable logic, up to
846 um from the pins, where an ``sdlclkp_1`` (0.099 pF) could not drive the
branch. The placement stage of release 1.2 therefore moves each memory gate
onto its macro pin (``flow/memory_gates.tcl``), and the tree stage takes the
gates' clock inputs off ``clk_core`` in place of the macro pins, so that
every memory branch ends at its gate. The gate is about 0.15 ns slower than
the driver it replaces, so each branch may also start from the two nearest
free tree nets of the same parity within 500 um more than the nearest leaf.
Releases 1.0 and 2.0 give byte-identical tree databases with the new stage.

Placed, with scan flops, clock gates, 5% OCV and the uncertainty in and the
clocks ideal, release 1.2 read +0.569 ns of setup at ss, on the aligner's
``next_flow`` cone, against +1.033 ns for release 1.0 and a payload read
slack of +2.417 ns (``make LOW_POWER=1 timing-place`` in the CI run of
49fee01). Placed utilization is 45.2%, with eight chains of 1,406 flops.

Three layouts were made on release 1.0's floorplan, all with release 1.0's
repair settings and the locked sign-off margins:

1. Tap, start and gate (``sdlclkp`` 1, 2 or 4) sized for the pin's arrival
   nearest the flops' mean at ss. Every power target was met, but the
   payload read took 10.961 ns against its budget of 10.9 ns (sign-off
   slack +2.372 ns), through a ``buf_2`` of 0.475 ns on bank 4's read data.
2. The tree and routing stages of release 1.2 hold the paths from the
   banks' read data pins to the read data register to 10.9 ns with a
   maximum delay (``PAYLOAD_READ_NS``), which only their repair sees. The
   read came to 10.877 ns, but the write port of bank 1 then ended 0.215 ns
   off release 1.1's skew to its launch registers once routed. Its pin was
   0.24 ns later than the flops' mean, as in the first layout, and its
   registers a little earlier.
3. Each branch is sized for release 1.1's skews between its pin and the
   registers at its port (``flow/memory_skew_release_1_1.txt``, written by
   the skew report from release 1.1's layout) instead of the mean. This
   layout is the one signed off.

==========================================  ============  ============  ============
Figure                                      1st           2nd           3rd
==========================================  ============  ============  ============
setup at ss, sign-off                       +1.641 ns     not run       +1.932 ns
hold at ff, sign-off                        +0.032 ns     not run       +0.028 ns
payload read at ss, of 13.333 ns            10.961 ns     10.877 ns     10.754 ns
largest memory skew change at ss            0.184 ns      0.215 ns      0.168 ns
``power_mw``                                57.58 mW      not run       57.31 mW
==========================================  ============  ============  ============

The read and skew figures are those of ``make LOW_POWER=1 memory-skew`` on
the final parasitics. The first layout's global route ended with one gcell
edge over in its final congestion report, the third's with none, and both
routed in detail with no violation. At tt and ff the third layout's skews
stay within 0.107 and 0.086 ns of release 1.1's.

The tree came out deeper than release 1.1's: the flops' mean arrival at ss is
3.99 ns against 2.69, and by the placement estimate even the earliest clock
gate's input is reached at 2.54 ns (1.47 ns in release 1.0), with 18 levels
against 11. A layout with the memory gates alone gave a mean of 3.47 ns, and
one without the placement rule about the same, so this is the tree
builder's answer to the new sinks, not the branch rule. Timing closes with
it, since the port budgets follow the tree, and the clock tree above the
gates takes 3.3 mW less than release 1.1's.

Power
-----

Sign-off power of the third layout (``signoff run
signoff/lungfish_ura_low_power.toml -D build=build/lp --only ... --record``,
whose figures are the record of 49fee01), by sign-off class and by kind
(``make LOW_POWER=1 power-budget``):

==========================================  ===========  ===========  ===========
Figure, mW                                  release 1.1  release 1.2  target
==========================================  ===========  ===========  ===========
``power_mw``                                92.73        57.31        66.0
``macro_power_mw``                          49.87        25.91        27.0
clock                                       14.28        11.50
sequential                                  20.41        11.94
combinational                               8.17         7.97
clock + sequential + combinational          42.86        31.40        38.6
==========================================  ===========  ===========  ===========

=====================  ===========  ===========  ===========  ===========
Kind                   1.1 cells    1.1 mW       1.2 cells    1.2 mW
=====================  ===========  ===========  ===========  ===========
memories, Liberty      10           28.88        10           4.90
memories, limits       10           21.00        10           21.00
free registers         6,333        20.17        3,544        11.13
gated registers        4,896        0.23         7,705        0.80
clock gates            192          0.40         244          0.53
clock tree             1,027        13.10        842          9.82
memory branches        40           0.76         20           0.87
gated clock trees      1,243        0.02         1,459        0.27
logic                  25,122       2.25         23,864       2.23
repair buffers         10,136       5.92         10,192       5.73
=====================  ===========  ===========  ===========  ===========

The memory ports now run their clocks in 1.1% (descriptors) to 25.9%
(bank 0, port 0) of cycles, a little over twice their select shares, and the
memories' Liberty power fell from 28.88 to 4.90 mW. The six gated units went
from 14.5 to 6.3 mW together, memories aside, and two fifths of what is
left is the intake's repair buffers on the write data. The units that
already had gates (aligner rows, key sequencer, tracker, register file) are
as they were, and so are the repair buffers, whose power follows the busy
write and read data buses. By unit:

=================  ======  ===============  ================  ===========  ================  ======  ==============  ======
unit               memory  registers, free  registers, gated  clock gates  gated clock tree  logic   repair buffers  total
=================  ======  ===============  ================  ===========  ================  ======  ==============  ======
u_payload            4.47             0.46              0.06         0.05              0.03    0.13            0.84    6.05
u_aligner            0.39             3.79              0.08         0.10              0.01    0.97            0.63    5.98
u_regfile                             3.30              0.00         0.10              0.00    0.01            0.01    3.41
u_intake                              0.50              0.02         0.01              0.01    0.05            2.49    3.08
u_keyseq                              1.49              0.02         0.10              0.00    0.33            0.62    2.55
u_tracker                             1.16              0.13         0.10              0.01    0.19            0.42    2.01
top                                   0.00                                                     0.36            0.51    0.87
u_reader                              0.23              0.26         0.01              0.12    0.06            0.07    0.75
u_east                                0.05              0.16         0.01              0.05    0.06            0.10    0.43
u_descriptors        0.04             0.06              0.05         0.03              0.03    0.05            0.04    0.30
u_counters                            0.08              0.02         0.02              0.01    0.02            0.00    0.16
=================  ======  ===============  ================  ===========  ================  ======  ==============  ======

The first layout met every power target, so no other attempt at power was
needed. The memory skew report failed as intended on a copy of an earlier
layout's database (memory gates alone) with bank 0's read tap shrunk from
``clkbuf_16`` to ``clkbuf_1`` (its skew moved 1.604 ns and the payload read
went over budget), and on a copy of the constraints with a 0.12 ns slew
limit, which put every memory gate over it. The tree stage stopped as
intended on a placement without the gate rule, where a gate stood 185 um
from its pin.

Unit proofs
-----------

``make unit-equivalence`` proves each unit that the patch changes against its
release 1.1 version, from a core reset with ``scan_en`` and ``test_mode`` at
0 (tests/proof/README.rst gives the methods and what the macro model leaves
out). On the patch of c46aaee it took 91 s:

===================  ===============================================  =========================  ======  ======
Unit                 Method                                           Depth                      Limit   Time
===================  ===============================================  =========================  ======  ======
``ura_sram_256x32``  k-induction on the macro model                   unbounded, 20 steps        1800 s  21 s
``ura_intake``       equivalence, gates read as enables               unbounded                  1800 s  1 s
``ura_descriptors``  equivalence, wrapper as a black box; its pins    unbounded; k = 2           1800 s  3 s
``ura_payload``      equivalence, wrapper as a black box; its pins    unbounded; k = 2           1800 s  3 s
``ura_reader``       equivalence, gates read as enables               unbounded                  1800 s  2 s
``ura_aligner``      equivalence, wrapper as a black box; its pins    unbounded; k = 2           1800 s  7 s
``ura_east``         equivalence, gates read as enables               unbounded                  1800 s  1 s
``ura_counters``     equivalence, gates read as enables               unbounded                  1800 s  1 s
``lungfish_ura``     equivalence, wrapper as a black box; its pins    unbounded; k = 2           1800 s  52 s
===================  ===============================================  =========================  ======  ======

All thirteen proofs passed. The script failed, as it must, on three bad
copies: a wrapper whose keep-open flop was left out (the k-induction found
the clock rule broken at its first step), a counter gate opened on the load
alone (the equivalence checker, ``counter_data[16]``) and a bank whose
``rst_n`` was tied high (the pin proof). The equivalence checker found no
relation between the two wrappers' registers, since a stopped port keeps a
stale address in the macro, and ended with no answer, so the wrapper is
proved by k-induction instead. The top-level comparison alone took 1,273 s
and gave no answer on the bad counter gate, where the counters' own proof
found it in 31 s, so the units are proved one by one.

Worst paths
-----------

Sign-off slack of the third layout (the release run of 49fee01):

=========  ============  =========  ===================================================
Mode       Corner        Slack ns   Path
=========  ============  =========  ===================================================
func       ss setup      +1.932     ``u_aligner.u_residual.u_macro/dout1[3]`` to
                                    ``u_keyseq.buffer[228]``
func       ss output     +2.609     ``u_east.blk_flow[1]`` to ``blk_flow[1]``
func       tt setup      +3.325     ``blk_credit`` to ``u_east.credit_return``
func       ff setup      +3.667     ``blk_credit`` to ``u_east.credit_return``
func       ss hold       +0.326     ``apb_paddr[6]`` to ``u_regfile.address_q[6]``
func       tt hold       +0.129     ``apb_paddr[6]`` to ``u_regfile.address_q[6]``
func       ff hold       +0.054     ``seg_data[14]`` to ``u_intake.in_data[14]``
func       ss recovery   +4.421     core reset synchronizer to the key rows
func       ff removal    +0.644     core reset synchronizer to ``u_descriptors.pending``
shift      ss setup      +15.266    as in func
shift      ff hold       +0.028     ``u_regfile.core_busy[3]`` to its busy synchronizer
=========  ============  =========  ===================================================

The worst setup path is release 1.1's, the residual memory's read into the
key sequencer's buffer (+1.905 ns there). The worst hold is a crossing from
``clk_core`` to ``pclk`` in the shift mode, where the tester drives both
clocks from one source. The pclk root's delay buffers (11 against release
1.1's 2) bring pclk's flops to clk_core's mean arrival there. The payload
read uses 10.754 of its 10.9 ns at ss in the flow's timing on the final
parasitics.

Sign-off
--------

Release 1.2 is commit 49fee01. On a clean clone at that commit, with an empty
HOME, ``make signoff SIGNOFF_ARGS=--release`` rebuilt and signed off releases
1.0, 1.1, 2.0 and 1.2 and ran every project check and view of each, and
``make`` exited 0 after 112 minutes. The sign-off command's report of
release 1.2 in that run, by class of check:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  grid         7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lungfish_ura_low_power: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the record of the third layout (power 57.31 mW, setup
+1.932 ns, hold +0.028 ns), and the ir check read 0.159% (2.86 mV) with the
gated memories' own power. In the same run the project's checks gave 45.2%
placed utilization with eight chains of 1,406 flops, a clean shift over
2,876 shifts, a clean four-state reset check, 0.302% of strap-end drop at
5 mW a memory, memory skews within 0.168 ns of release 1.1's, and all
thirteen unit proofs.

Layout picture
--------------

Memory port gates in black at their pins, the other clock gates in red and
each memory branch from its tap to its gate in blue
(``scripts/layout_picture.py --gates`` on the third layout):

.. image:: ../doc/figures/low_power.png
