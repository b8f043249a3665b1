Release 1.1 ECO: six credits and ID version 2
=============================================

The decryption pipeline's input queue holds six beats in release 1.1, so the
block's credit count restarts at 6 after a core reset and never rises above
6. The ID register reads 0x55524102. Release 1.0 had 8 credits and read
0x55524101. The change is made as an ECO on release 1.0's final database,
which `make` still builds from the unchanged RTL and layout scripts.

How it is built
---------------

``eco/release_1_1.patch`` holds the RTL, model and bench changes.
``scripts/eco_source.py`` copies release 1.0's design and bench files to
``build/eco/src``, applies the patch there and writes a ``design.json`` with
the copied paths. Synthesis of that copy, with release 1.0's script, gives the
netlist that the equivalence check compares the ECO with. It is not laid out.

``eco/eco.tcl`` is the ECO stage (``make eco``, or ``make ECO=1 route``). It
reads ``build/flow/final/lungfish_ura.odb``, removes the fill, starts
incremental global routing and then finds the changed logic by query:

* the credit count's flops, as the drivers of ``u_east.credits[0]`` to
  ``[3]``, each checked to be the expected reset or set type;
* the ceiling compare, as the one gate on ``u_east.credits[3]`` whose output
  is 0 exactly at a count of 8, found by evaluating the Liberty functions of
  the cells for all 16 counts;
* the increment on a returned credit, as the one load of that compare that
  also reads ``u_east.credit_return``;
* the ID read term, as the one net into the data gates of read data bits 17,
  20, 22, 24, 26 and 28 (1 in both IDs, driven by nothing else) and into none
  of bits 19, 21, 23, 25, 27 and 29 (0 in both), followed back through its
  buffer to its gate.

Every query stops the stage when it finds no match or more than one. The
stage then makes the change, places the new cells with every other cell
locked, deletes the wires of each net whose pins changed or moved, finishes
incremental global routing, routes in detail and checks antennas. The final
stage of release 1.0 (``flow/final.tcl``) puts the fill back and writes the
database, DEF, netlist, parasitics and timing. In the rebuild at 61e103a
the ECO stage took about ten seconds on 8 threads and the final stage about
fifteen, by the dates of their logs, and both DEFs came out equal to the
signed-off ones.

The gate change
---------------

The 1.0 netlist shares the compare with 8 between the increment and the next
value of bit 3, where it also serves the decrement from 8. Only the
increment takes the new compare with 6, and the decrement keeps the old one.

=======  ==================================================  =========  ===============
Change   Cell                                                Type       Place, um
=======  ==================================================  =========  ===============
added    ``u_east.credits[1]$_DFFE_PP1P_``                   sdfstp_1   2589.34, 753.44
added    ``u_east.credits[2]$_DFFE_PP1P_``                   sdfstp_1   2592.10, 758.88
added    ``u_east.credits[3]$_DFFE_PP0P_``                   sdfrtp_1   2578.30, 777.92
added    ``eco_credits_ceiling_compare`` (count != 6)        nand4bb_1  2583.36, 775.20
added    ``eco_id_version_0`` (bit 0 cleared on an ID read)  and2b_1    854.22, 500.48
added    ``eco_id_version_1`` (bit 1 set on an ID read)      or2_1      856.98, 497.76
removed  ``u_east.credits[1]$_DFFE_PP0P_``                   sdfrtp_1   2589.34, 753.44
removed  ``u_east.credits[2]$_DFFE_PP0P_``                   sdfrtp_1   2592.10, 758.88
removed  ``u_east.credits[3]$_DFFE_PP1P_``                   sdfstp_1   2578.30, 777.92
=======  ==================================================  =========  ===============

The new flops take the names that synthesis gives the patched RTL, which
name a flop after its reset value. They keep their places, their scan chain
positions and their clock leaf. The compare moved 5.4 um from the increment
gate to the nearest free sites, and the two ID gates 2.7 um from their
registers. No cell was resized or moved, and no cell of release 1.0 other
than the three flops was removed.

Credit update check
-------------------

Once the new gates are in, the stage checks the credit update. It
evaluates the next value of the count through the Liberty functions of the
cells for every case of its inputs (four count bits, the returned credit and
the send decision, 64 cases) and compares each with the patched RTL, in
which a sent beat spends a credit unless one returns in the same cycle, and
a returned credit raises the count only below 6. It also reads the reset
value, 6, from the types of the four flops. A case that differs stops the
stage with a list of the cases. The send decision is taken as the one net
that decides every next-value bit together with the count and the returned
credit (``u_east._0013_``, behind two buffers and an inverter), and its
level for no send is the one it settles at with a count of 0 and no returned
credit, whatever the queue holds. On release 1.0's final database::

  eco: u_east._3713_/B moved from u_east._1837_ to the compare with 6
  eco: credit update equals the RTL in 64 of 64 cases (reset 6, send decision u_east._0013_)

A copy of the stage that moved both loads of the old compare to the new one
stopped at this step, as a count of 8 that sends without a return went to
15::

  eco: the credit update differs from the RTL in 1 of 64 cases:
  count 8, return 0, send 1: gates give 15, RTL 7

The step only reads the database. The stage was run on the same copy of
release 1.0's final database before and after the step was added, with
``make ECO=1 LAYOUT_THREADS=4 -o build/flow/final/lungfish_ura.odb
build/eco/route/route.odb``, and a DEF was written from each routed
database. All four results were equal byte for byte:

====================  ============  ============
File                  Before        After
====================  ============  ============
``route.odb``         6215e9a339    6215e9a339
DEF of ``route.odb``  fe0b294698    fe0b294698
``cells.txt``         4b8b93b55b    4b8b93b55b
``nets.txt``          47a5e96b4e    47a5e96b4e
====================  ============  ============

The hashes are SHA-1. Each run took about 16 s on 4 threads. The sign-off
command's equiv and rtl checks then proved the routed result (below).

Nets routed again
-----------------

The stage deleted and rerouted the wires of 21 nets: the data, output, scan
data, scan enable, clock leaf and reset nets of the three flops, the count's
bit 0, the new compare's output, the old compare's output (one load fewer),
and the ID read term and the old and new data nets of read data bits 0 and 1.
The detailed router also rerouted one neighbour, ``net2759`` (a scan data net
between two ``blk_data`` flops beside the compare), to clear a marker of its
first pass, so the frozen check counts 22.

The goal of at most 21 nets was set from the gate change before the first
trial. That trial took the ID read term after its buffer, 170 um west of the
ID registers, and the router moved four neighbours along that branch (25 in
all) and put two new loads on a net whose slew then read 0.7502 ns against
0.75 ns at ss. The term is now taken at its gate beside the registers, and
the goal allows the four neighbours that the trial showed (at most 25).

Frozen check
------------

``signoff run signoff/lungfish_ura_eco.toml --only frozen,goals``:
ports, netlist scope, pins, pin order, outline, placement and clock tree
passed against ``build/flow/final/lungfish_ura.def``, with the six flop
names under ``frozen.except``::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 3 changes
        note: clock_tree: frozen.except allows 6 changes

==================  =====  ========
Figure              Goal   Measured
==================  =====  ========
cells_added         6      6
cells_removed       3      3
cells_resized              0
cells_moved                0
nets_rerouted       25     22
router_violations          0
==================  =====  ========

Timing before and after
-----------------------

Sign-off slack in ns, release 1.0 (sign-off run at 84752ab on the layout of
006b386) and the ECO (``--only slack`` on the ECO's layout):

=====  ============  ==============  ==============  ==============  ==============
Mode   Corner        Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
=====  ============  ==============  ==============  ==============  ==============
func   ss_100C_1v60  +1.905          +1.905          +0.138          +0.137
func   tt_025C_1v80  +3.352          +3.352          +0.050          +0.050
func   ff_n40C_1v95  +3.655          +3.655          +0.023          +0.023
shift  ss_100C_1v60  +13.005         +13.005         +0.138          +0.137
shift  tt_025C_1v80  +13.136         +13.136         +0.050          +0.050
shift  ff_n40C_1v95  +13.193         +13.193         +0.023          +0.023
=====  ============  ==============  ==============  ==============  ==============

The worst paths are release 1.0's: setup from the residual memory's
``dout1[21]`` to the key sequencer, and hold from ``apb_pwdata[8]`` into its
register. At the changed registers (``make ECO=1 eco-endpoints``, func mode,
the flow's extraction):

==================  ============  =============  =============
Registers           Check         Release 1.0    Release 1.1
==================  ============  =============  =============
credit count        setup, ss     +5.046         +5.070
credit count        hold, ff      +0.330         +0.338
ID read data        setup, ss     +17.901        +17.366
ID read data        hold, ff      +0.342         +0.409
==================  ============  =============  =============

``blk_credit`` lands in ``u_east.credit_return``, which the ECO leaves alone.
From ``make ECO=1 worst-paths`` at ss::

  blk_credit in setup: slack 2.790 ns, blk_credit -> u_east.credit_return$_DFF_PP0_/D
    takes 1.843 of the 4.633 ns inside the block (budget 4.6 ns)

against 2.795 ns and 1.838 ns in release 1.0. The 5 ps come from the clock
leaf of the swapped flops, which was routed again. The count then acts on
the returned credit through the new compare with 5.070 ns to spare.

Sign-off
--------

``signoff run signoff/lungfish_ura_eco.toml --record`` at 5743ac6, on the
ECO's layout, with the patched copy's bench, coverage and mutants::

  PASS  equiv        6 of 6 items passed, 217 s
  PASS  rtl          6 of 6 items passed, 474 s
  PASS  frozen       7 of 7 items passed, 367 s
  PASS  coverage     5 of 5 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 621 s
  PASS  ir           2 of 2 items passed, 750 s
        note: static, with ideal supplies: VGND at the 158 points of power.sources; VPWR at the 156 points of power.sources
  PASS  lvs          10 of 10 items passed, 1074 s
  PASS  drc          3 of 3 items passed, 1921 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 4 s
  SIGNOFF PASS lungfish_ura_eco: 31 passed; not applicable: rebuilt, levels, record

equiv compared the ECO's final netlist with the patched copy's synthesis
(36,309 cells), and rtl with the patched RTL, both in functional mode. DRC
ran the kit's 236 rules and its density rules with no marker, and LVS
compared 486,868 instances and 49,766 nets with no fault. The record check
wrote the figures to runs/signoff.csv. Every project check then passed on the
ECO's layout (``make ECO=1`` clock report, worst paths, port clocks, pin
table, withdrawn memory, scan shift over 2,872 shifts, reset check, views and
their checks, strap-end IR estimate).

==============================  ===========================  ===========================
Figure                          Release 1.0 (84752ab)        Release 1.1 (5743ac6)
==============================  ===========================  ===========================
Bench rate, latency             1,000, 9 cycles              1,000, 9 cycles
Coverage, lines / branches      100% / 98.9%                 100% / 98.9%
Mutants, all / control          27 of 30 / 19 of 20          28 of 30 / 19 of 20
Setup, ss / hold, ff            +1.905 / +0.023 ns           +1.905 / +0.023 ns
Signal wire                     2,740,068 um                 2,740,160 um
Vias                            455,802                      455,832
Power on the workload           92.73 mW                     92.73 mW
IR drop, strap ends             0.223% / 0.227%              0.223% / 0.227%
DRC markers, LVS faults         0, 0                         0, 0
==============================  ===========================  ===========================

Release 1.0's column comes from the sign-off command at 84752ab on the
release 1.0 layout, with the memory setting of the new limits (2.1 mW added
a memory) and the strap-end feed. Its faults check failed in that run, since
the build folder with both releases passed 3 GB and the faults' copies lacked
the large files. With ``needs`` listed for each fault, a run of the faults
check alone at 5743ac6 caught all 13.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone at 5488a42 built and
signed off both releases, with every project check and the views of both,
and exited 0 after 67 minutes. The sign-off command ended::

  SIGNOFF PASS lungfish_ura: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS lungfish_ura_eco: 32 passed; not applicable: rebuilt, levels

The record check of each held every figure within 2% of runs/signoff.csv,
and the ECO's frozen figures were again 6 cells added, 3 removed and 22 nets
rerouted. A first release run at ceda48d passed release 1.0 and then stopped
at release 1.1's size and equiv checks, because ``make signoff`` did not yet
build the patched copy's synthesis in a clean clone; 5488a42 adds it.

Pictures
--------

.. image:: ../doc/figures/eco_1.png

The east unit's credit flops and the compare (black), with the wires of the
rerouted nets (met1 blue, met2 red, met3 green, met4 orange) and the other
cells grey, x 2553 to 2617 um, y 728 to 803 um.

.. image:: ../doc/figures/eco_2.png

The two ID gates beside read data bits 0 and 1 of the register file, x 829 to
882 um, y 473 to 525 um. Both drawn by ``scripts/eco_picture.py`` from the
ECO's final DEF.
