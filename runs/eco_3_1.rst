Release 3.1 ECO: lost credits raise ERROR, ID version 4
=======================================================

A credit that the decryption pipeline returns while the block's count is at
its ceiling of 6 and no beat leaves is lost, as before, and in release 3.1 it
also raises the ERROR interrupt cause. The ID reads 0x55524104. The change is
the first metal-only ECO on release 3.0's final database: every cell, fill
and tap keeps its master, place and orientation, and the change lives in
wires from ``mcon`` to ``met3``, between spare cells, their ties and the
existing logic. ``make`` still builds release 3.0 from its unchanged RTL and
layout scripts, and ``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 ...`` builds
release 3.1 on it in ``build/m31``.

How it is built
---------------

``eco/release_3_1.patch`` holds the RTL, model and bench change and is
applied after release 3.0's patches to a copy in ``build/m31/src``. The
patched copy's synthesis is the netlist that equiv compares the ECO with; it
is not laid out. The ECO stage (``make ... METAL_ECO=1 metal-eco``) runs
three layout sessions and a splice:

#. ``eco/release_3_1.tcl`` reads release 3.0's final database and finds the
   logic by query, each query stopping the stage on no match or more than
   one. It builds the change by moving pins between nets, checks the loss
   term and the ID against the RTL by evaluating the cells' Liberty
   functions, writes the list of spare cells used with their new
   connections (``spares_used.txt``) and a DEF with the changed nets
   unrouted. Nets that only gained loads keep their wires.
#. ``eco/release_3_1_route.tcl`` reads that DEF in a scratch session and
   turns every other net's wire into fixed special shapes, so that the
   router cannot move it. A net that kept its wire gets a block pin on that
   wire nearest its new loads, and the router draws only the branch. The
   router works on ``met1`` to ``met3``. Markers that it leaves stop the
   stage, with the held nets within 1 um of each; the nets named in
   ``eco/release_3_1_release.txt`` are left free.
#. ``scripts/splice_routes.py`` puts the routed nets' wiring into the DEF,
   adds each branch to its net's kept wiring, and reports every released
   neighbour as rerouted or unchanged.
#. ``eco/release_3_1_finish.tcl`` reads the spliced DEF, extracts it at ss
   and keeps the database only if every changed net is within the 0.75 ns
   slew limit.

Release 3.0's final stage then finds no gap to fill and writes the
database, DEF, netlist and parasitics, and the GDS is merged as for every
release. The stage takes under a minute on 4 threads.

The change
----------

The loss term is ``credit_return`` and no send and a count of 6. Synthesis
folded the compare of the count with 6 into the increment's saturation gate
``u_east._1320_`` (``a311o_1``), whose output ``u_east._0650_`` is the count
== 6 while a credit returns and no beat leaves. That net, ``credit_return``
and the send net are the three taps; the count bits are not tapped. The send
net's own driver is an ``inv_1``, and a first trial that tapped it reached
0.776 ns at ss, so the tap is its ``buf_16`` copy ``net12937``, which drives
the output clock gates' enables. In 64 of 64 cases of count, return and send
the term equals the RTL's.

Synthesis folded ``irq_event[2]`` into the pending logic of the register
file. The loss joins the intake's error flop output ``_2702_`` at the two
functional pins of that logic (``u_regfile._05023_/A2`` and
``u_regfile._05017_/C``); the next chain flop's scan input stays on
``_2702_`` (design review F7). The ID bits go through a ``mux2_2`` at each
read data register's D pin, selected by the ID read term ``net11363``. Only
one group, ``spare_18``, stands beside the read data registers, so the two
muxes farther away take the old data through a ``nor2_2`` (its other input
on the tie) and an ``inv_2`` of that group; a first trial without them took
bit 2's old data to 0.806 ns at ss on a 235 um wire from an ``a221o_1``.

.. list-table::
   :header-rows: 1
   :widths: 25 10 20 45

   * - Cell
     - Type
     - Place, um
     - New connections
   * - ``spare_36_nand0``
     - nand2_2
     - 2546.56, 712.64
     - A ``u_east.credit_return``, B ``u_east._0650_``, Y ``eco_credit_lost_n``
   * - ``spare_36_nor0``
     - nor2_2
     - 2551.16, 712.64
     - A ``eco_credit_lost_n``, B ``net12937`` (send), Y ``eco_credit_lost_d``
   * - ``spare_36_flop0``
     - sdfrtp_2
     - 2546.56, 707.20
     - D ``eco_credit_lost_d``; Q, clock, reset and scan as before
   * - ``spare_36_gate_tie``
     - conb_1
     - 2439.84, 780.64
     - HI ``spare_36_gate_tie_high``
   * - ``spare_36_gate``
     - sdlclkp_1
     - 2444.44, 780.64
     - GATE ``spare_36_gate_tie_high``
   * - ``spare_36_inv0``
     - inv_2
     - 2565.88, 709.92
     - A ``spare_36_flop0_q``, Y ``eco_credit_lost_wire_1``
   * - ``spare_35_inv0`` to ``spare_29_inv0``, 7 cells
     - inv_2
     - 2320.24 to 866.18, 709.92
     - each A the previous stage's wire, Y ``eco_credit_lost_wire_2`` to ``eco_credit_lost_wire_8``
   * - ``spare_29_nor1``
     - nor2_2
     - 859.28, 712.64
     - A ``_2702_``, B ``eco_credit_lost_wire_8``, Y ``eco_error_event_n``
   * - ``spare_29_inv1``
     - inv_2
     - 868.02, 712.64
     - A ``eco_error_event_n``, Y ``eco_error_event`` (the two pins of the pending logic)
   * - ``spare_18_mux``
     - mux2_2
     - 741.98, 500.48
     - A0 ``u_regfile._01146_``, S ``net11363``, X ``eco_id_version_d0``
   * - ``spare_18_nor0``
     - nor2_2
     - 732.78, 503.20
     - A ``u_regfile._01153_``, Y ``eco_id_data_n1``
   * - ``spare_18_inv0``
     - inv_2
     - 746.12, 500.48
     - A ``eco_id_data_n1``, Y ``eco_id_data1``
   * - ``spare_29_mux``
     - mux2_2
     - 861.12, 709.92
     - A0 ``eco_id_data1``, S ``net11363``, X ``eco_id_version_d1``
   * - ``spare_18_nor1``
     - nor2_2
     - 737.38, 503.20
     - A ``u_regfile._01159_``, Y ``eco_id_data_n2``
   * - ``spare_18_inv1``
     - inv_2
     - 746.12, 503.20
     - A ``eco_id_data_n2``, Y ``eco_id_data2``
   * - ``spare_19_tie``
     - conb_1
     - 979.34, 503.20
     - HI ``spare_19_tie_high``
   * - ``spare_19_mux``
     - mux2_2
     - 982.56, 500.48
     - A0 ``eco_id_data2``, A1 ``spare_19_tie_high``, S ``net11363``, X ``eco_id_version_d2``

That is 23 spare cells in 10 groups (spare_36, 35, 34, 33, 32, 31, 30, 29,
18 and 19), one flop and one opened clock gate. The read data registers of
bits 0 to 2 take ``eco_id_version_d0`` to ``d2`` on their D pins. The wire
west has seven hops between group centres of 245 to 342 um and eight
``inv_2`` stages, the last one local in ``spare_29``. The flop's Q drives
only its local inverter and, as before, the next chain flop's scan input.

What is left near the changed logic, in the groups whose centre lies within
350 um of the credit logic at (2490, 780) um (east) or of the register file's
pending logic and read data at (830, 600) um (registers), by the final DEF
and the list of used cells:

===========  ==============  ============  =========  ==============================================
Near         Group           Centre, um    Away, um   Used by release 3.1
===========  ==============  ============  =========  ==============================================
east         ``spare_36``    2556, 711     135        flop0, inv0, nand0, nor0; flop1 now clocked
east         ``spare_44``    2502, 918     150        none
east         ``spare_50``    2434, 921     196        none
east         ``spare_35``    2315, 711     244        inv0
east         ``spare_25``    2434, 502     334        none
registers    ``spare_29``    859, 711      140        inv0, inv1, mux, nor1
registers    ``spare_18``    737, 502      192        inv0, inv1, mux, nor0, nor1
registers    ``spare_19``    980, 502      249        mux, the tie's high output
registers    ``spare_28``    618, 711      324        none
===========  ==============  ============  =========  ==============================================

Routing
-------

The change names 41 nets: the three taps, the term's and the wire's new
nets, ``_2702_``, the ID bits' old and new data and their buffers, the ID
read term, and the used groups' tie nets (``spare_36_gate_low``, the opened
gate's old tie net, keeps only its driver and no wire). The nets that only
gained loads, ``u_east.credit_return``, ``u_east._0650_``, ``net12937``,
``spare_36_flop0_q`` and ``net11363``, keep their wires and gain a branch;
``net12937`` and ``net11363`` have ``met4`` pieces that a route below
``met4`` would have taken away, which a first trial did (20 ``via3`` and 9
``met4`` shapes changed in the XOR).

With every neighbour held, the router left three shorts on ``met1`` at
(743.9 to 744.8, 501.3) um, among ``eco_id_data1``, ``u_regfile._01146_``,
``net11363`` and ``spare_18_low``, at the pins of ``spare_18_mux`` and
``spare_18_inv0``. Three held nets lie within 1 um: ``net15352``,
``net1547`` and ``u_regfile._01207_``. ``net1547`` has ``met4`` and ``via3``
pieces and stays held; the other two are released. The router then cleared
every marker, rerouted ``u_regfile._01207_`` and left ``net15352`` as it
was. 42 nets are rerouted in all, against the goal of 51 set before the
change (41 named and ten neighbours).

The merged masks of release 3.0's and 3.1's GDS files, by
``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 masks`` (``scripts/mask_xor.py``):

======  ==========  =============
Layer   XOR shapes  XOR area, um2
======  ==========  =============
li1     0           0.000
mcon    68          1.863
met1    147         156.078
via     153         3.442
met2    156         264.562
via2    119         4.760
met3    68          955.979
via3    0           0.000
met4    0           0.000
via4    0           0.000
met5    0           0.000
======  ==========  =============

The ``li1`` mask is unchanged, and ``via3``, ``met4`` and the supply layers
too: the change costs the masks from ``mcon`` to ``met3``. The check fails on
a copy of the GDS with one ``li1`` shape added (fault ``li1_shape_added`` of
the sign-off configuration).

Slew, load and timing
---------------------

Every changed net's slew at ss is read from the ECO stage's own extraction
before the layout is kept (``build/m31/metal_eco/slew_ss_100C_1v60.txt``).
From ``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 metal-eco-report``, on both
releases' final parasitics at ss (the taps, the old data of the ID bits and
the highest new stages):

=============================  ========  =====================  =====================
Net                            Driver    3.0: wire um, pF, ns   3.1: wire um, pF, ns
=============================  ========  =====================  =====================
``u_east.credit_return``       sdfrtp_1  24.3, 0.0086, 0.143    133.4, 0.0268, 0.365
``u_east._0650_``              a311o_1   1.8, 0.0028, 0.094     130.8, 0.0255, 0.446
``net12937`` (send)            buf_16    451.7, 0.0937, 0.170   573.8, 0.1134, 0.197
``net11363`` (ID read)         inv_6     312.5, 0.0888, 0.280   828.8, 0.2024, 0.613
``_2702_``                     sdfrtp_1  37.8, 0.0142, 0.209    70.6, 0.0169, 0.242
``u_regfile._01146_``          a221o_1   18.5, 0.0060, 0.130    114.6, 0.0278, 0.440
``u_regfile._01153_``          a221o_1   8.5, 0.0037, 0.101     110.5, 0.0280, 0.442
``u_regfile._01159_``          a221o_1   14.4, 0.0048, 0.113    100.2, 0.0260, 0.413
``eco_credit_lost_wire_4``     inv_2                            342.2, 0.0884, 0.638
``eco_credit_lost_wire_5``     inv_2                            273.7, 0.0708, 0.516
``eco_id_version_d2``          mux2_2                           245.3, 0.0576, 0.479
``eco_id_data1``               inv_2                            343.5, 0.0666, 0.481
=============================  ========  =====================  =====================

The worst changed net is 0.638 ns at ss, within the 0.75 ns limit.

=========================================  ==============  ==============  ==============
Path (slack, ns)                           3.0 setup, ss   3.1 setup, ss   3.1 hold, ff
=========================================  ==============  ==============  ==============
loss term into ``spare_36_flop0``          none            +6.324          +0.339
``spare_36_flop0`` to the cause registers  none            +6.718          +1.166
credit count                               +5.625          +5.306          +0.379
ERROR cause registers                      +10.493         +6.718          +0.286
read data bits 0 to 2                      +17.953         +16.107         +0.613
=========================================  ==============  ==============  ==============

Release 3.0's hold at ff on the same groups: credit count +0.379, ERROR
cause registers +0.214, read data +0.352 ns.

The loss term arrives at 9.36 ns at ss (send settles late), and the wire
takes the flop's output to the pending logic by 8.94 ns. The used flop's
clock lies 0.056 ns before the ``clk_core`` flops' mean at ss and 0.005 ns
at ff, and every other spare flop within -0.139 to +0.185 ns at ss
(``make ... METAL_ECO=1 clock-report``).

Antenna ratios of the new wires, the partial side-area ratio nearest its
limit for each (``metal-eco-report``): the wire west's hops 440 to 771 of
2,778 on ``met3``, ``eco_id_data2`` 1,548 and ``eco_id_version_d2`` 1,535 of
2,778 on ``met3``, ``u_regfile._01146_`` 238 of 400 on ``met2``; ``net12937``
keeps 386 of 400 on ``met3`` from release 3.0's wire. No diode was added;
sign-off antenna passes.

Sign-off
--------

``make LOW_POWER=1 FLOWS=64 METAL_ECO=1 signoff SIGNOFF_ARGS=--record`` at
d9fcfce renewed release 3.1's rows of ``runs/signoff.csv`` and ran every
project check after the sign-off command. The command's lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lungfish_ura_64_eco: 31 passed; not applicable: rebuilt, levels, record
   figures: synth_cells=41077 die_area_um2=5.901e+06 power_mw=62.69 setup_slack_ns=2.0406 hold_slack_ns=0.044437

======================================  ==============  ==============
Figure                                  Release 3.0     Release 3.1
======================================  ==============  ==============
Setup slack, ss                         +2.041 ns       +2.041 ns
Hold slack, ff                          +0.044 ns       +0.044 ns
``power_mw``                            62.68           62.69
``macro_power_mw``                      25.91           25.91
Sign-off ir                             0.165%          0.165%
Strap-end IR at 5 mW a memory           0.306%          0.306%
Clock latency (sign-off)                3.594 ns        3.594 ns
Cells added, removed, moved, resized    none            0, 0, 0, 0
Nets rerouted                           none            42 (goal 51)
Mutants, control mutants                29/30, 18/20    29/30, 18/20
Coverage, lines and branches            99.5%, 98.5%    99.5%, 98.5%
======================================  ==============  ==============

The opened branch of ``spare_36`` (its gate, the branch's tap and driver and
both flops) takes 0.031 mW, summed from the run's power table
(``power/instances.tsv``); the 80 gated branches took 0.00 mW in release
3.0 with their gates shut. The new gates switch only on lost credits and ID
reads and take under 0.0001 mW each.

The gatesim check ran all twelve bench runs, the lost-credit cases of the
``findings`` run among them, on the patched copy's synthesis and on the
ECO's final netlist, each from three random start states and from all ones,
and every one passed.

The project checks all passed: the clock report (the used group 0.056 ns
before the mean at ss, every spare flop within -0.139 to +0.185 ns), worst
paths, port clocks, pins, the floorplan check on release 3.0's placed DEF,
the withdrawn memory in the final netlist and GDS, scan shift through all
eight chains (3,440 shifts), the four-state reset check, the views and their
checks, the strap-end IR (0.306% on ``VPWR``), the memory skew at every
corner against release 1.1's, the spare reach on the final DEF with the list
of used cells (23 cells and 49 pins as listed, every other spare input on its
tie, reach 141.5 um) and the mask XOR above.

The release run
---------------

On a clean clone at b5f848f with an empty HOME, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt all six releases from synthesis and signed
each off with the release bars in 223 minutes; make's exit status was
0. Release 3.1's line:

.. code-block:: text

   SIGNOFF PASS lungfish_ura_64_eco: 31 passed; not applicable: lock, rebuilt, levels

Releases 1.0 to 3.0 passed as well (30 or 31 checks each, record 20 of 20),
and every project check of all six passed. The run's 37 stage files of
releases 1.0 to 3.0 equal byte for byte those built the same day from a clean
clone of 18a066c, and its release 3.1 files (the ECO stage's DEF files and
database, the final database, DEF, netlist and GDS) equal the record run's.
The clone's folder had no view of the locked copies, so the lock checks were
not applicable in that run; each configuration's lock check passed on a
clean clone at 288c224.

What failed or was not checked
------------------------------

* The first trials, each stopped by the ECO stage itself: the send tap on
  ``u_east._0017_`` (0.776 ns), bit 2's old data unbuffered (0.806 ns),
  nets rerouted whole on ``met1`` to ``met3`` (``met4`` and ``via3``
  changed), and ``nand2_2`` cells with joined inputs as the buffers' first
  stage, which crowded ``spare_18``'s pins.
* The spec's "one ``clk_core`` cycle later than a framing error" is not
  checked by the bench, whose ``pclk`` sampling cannot resolve it; a lost
  credit and a clear of ERROR, or a framing error, in the same cycle are not
  tested.
* Lost credits in the first cycles after ``presetn``'s release are not
  tested: causes launched while the ``pclk`` side settles are dropped, and
  the model ignores lost credits for 40 core cycles after that release. The
  bench reads "a few ``pclk`` cycles" as at most 10 for ``irq`` to rise
  (5 measured), and takes the core reset's synchronizer as two edges.
* The mean ``clk_core`` flop insertion at ss is release 3.0's, 3.54 ns
  against 3.2 ns, and stays listed (``tb/pending``).
* The spare reach bound is judged on the final DEF without the clock tree's
  and repair's buffers and inverters, which came after the groups were
  placed.
