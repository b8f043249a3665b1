Release 1.0
===========

Release 1.0 is commit 006b386. It carries the RTL of the freeze with the
changes listed in rtl_freeze.rst (the intake's skid buffer and the reader's
unused segment length removed, two assertions added), the outline goal in
the limits, the hand-off views with their checks, and faults for every
project check.

`make signoff SIGNOFF_ARGS=--release` ran on a clean clone at 006b386. It
rebuilt the block from synthesis to GDS, built the hand-off views, ran the
sign-off command with the release bars, and then every project check. The
command ended::

  SIGNOFF PASS lungfish_ura: 31 passed; not applicable: frozen, rebuilt, levels

with the release bars applied, the faults check catching all 12 faults and
the record check holding every figure within 2% of runs/signoff.csv. Every
project check then passed, the views and their checks among them, and
`make` exited 0 after 33 minutes (DRC 27 of them). Every figure of the
report equals that of the run at 14ade90 below; only the simulator's time
differs.

`make signoff SIGNOFF_ARGS=--record` had run on a clean clone at 14ade90,
with the same RTL and layout scripts, and wrote runs/signoff.csv. There the
sign-off command failed only at its faults check: the four view faults
found no views, because the views were built after the command ran, and the
scan fault's expected text named the old chain trace. The port clock script
failed too, since it took the hold repair's delay cells for registers. All
three were fixed at 006b386. The layout, the figures and every other check
of that run are the ones below.

Before and after
----------------

==============================  ===========================  ===========================
Figure                          make signoff at 6a8f41f      Release 1.0
==============================  ===========================  ===========================
Synthesized cells               36,861                       36,346 (36,336 logic)
Registers                       11,269                       11,228
Setup, ss                       +1.575 ns                    +1.905 ns
Hold, ff                        +0.061 ns                    +0.023 ns
Utilization, routed             46.1%                        45.9%
Signal wire                     2.82 m                       2.74 m
Power on the workload           123.2 mW                     121.7 mW
IR drop, VPWR / VGND            0.039% / 0.039%              0.039% / 0.038%
Clock port skew, ss             0.092 ns (clk_core)          0.108 ns (clk_core)
Coverage, lines / branches      99.9% / 97.6%                100% / 98.9%
Mutants, all / control          28 of 30 / 19 of 20          27 of 30 / 19 of 20
Faults of own checks            none listed                  12 of 12 caught
==============================  ===========================  ===========================

Worst paths
-----------

From `make worst-paths` on the final layout (the flow's own extraction,
which reads setup about 30 ps under the sign-off command's), one corner a
session, func mode:

* Worst setup at ss: +1.878 ns, ``u_aligner.u_residual.u_macro/dout1[21]``
  to ``u_keyseq.buffer[27]``. Eleven cells take 3.63 ns and wire 0.02 ns,
  with the capture clock 0.30 ns early. Cells dominate, the largest an
  a221o at 0.58 ns. The path starts at a memory output, so it rests on the
  memory's typical view.
* Worst hold at ff: +0.042 ns (sign-off +0.023 ns), ``apb_pwdata[8]`` to
  ``u_regfile.wdata_q[8]``. The data path is three cells of 0.139 ns with
  no wire to speak of. The capture flop's pclk leaf arrives 0.085 ns after
  the mean arrival that the input's zero minimum delay is measured from, so
  the clock branch sets this path, not routing.
* Payload read at ss: +2.560 ns, bank 4 ``dout1[9]`` to
  ``u_payload.read_data[9]``. It takes 10.77 of the 13.333 ns, inside the
  architecture's 10.9 ns.
* ``blk_data`` out at ss: +2.437 ns, 2.20 of the 4.633 ns inside the block.
  ``blk_credit`` in at ss: +2.795 ns, 1.84 of 4.633 ns. At ff the holds are
  +0.216 ns and +0.056 ns.
* Shift mode: the worst setup is the ``rst_core_n`` recovery under its
  maximum delay (+13.02 ns at ss), and the worst hold at ff is the same
  ``apb_pwdata`` path as in func. The scan input ``scan_in[0]`` into
  ``u_regfile.address_q[9]`` holds by +0.038 ns at ff.

Report lines by class
---------------------

Slack (45 items)::

  setup/func/ss_100C_1v60 | 1.9053 ns, u_aligner.u_residual.u_macro/dout1[21] to u_keyseq.buffer[27]$_DFFE_PP_/D
  hold/func/ff_n40C_1v95  | 0.022968 ns, apb_pwdata[8] to u_regfile.wdata_q[8]$_DFF_P_/D
  output_setup/func/ss    | 2.5455 ns, u_east.blk_flow[4]$_DFFE_PP0P_/Q to blk_flow[4]
  removal/func/ff         | 0.14736 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to u_tracker.g_row[35].row_value[10]$_DFF_PP0_/RESET_B
  setup/shift/ss          | 15.239 ns

Electrical (19 items): no pin over its limit; worst slew at ss 0.607 ns at
``u_descriptors.u_memory.u_macro/addr0[1]`` (at most 0.75, the SDC's limit
for the listed memory pins), worst load 22.81 fF (at most 27.56).

Clocks (16 items): port registers within 0.108 ns of clk_core's mean
arrival at ss (at most 0.5) and 0.095 ns of pclk's (at most 0.6); clock slew
118.8 ps at tt (at most 150).

Placement, routing, antenna: legal, every cell within 13.8 um of a tap,
49,662 signal nets with no open, short or rule violation, nothing above
met4, no antenna violation.

Power and IR: 121.7 mW on the workload (memories 78.9 mW, an estimate);
0.707 mV on VPWR and 0.679 mV on VGND, fed over the met5 straps. With the
straps fed only at their ends, the layout tool's solver gives 8.16 mV and
8.09 mV (0.45%), an estimate (`make ir-edge`).

DRC and LVS: 236 rules and the kit's density rules with no marker; 486,868
instances, 49,766 nets and 297 ports compared with no fault. The memories
are black boxes to both.

Equivalence: all 11,228 registers, 184 outputs and 570 memory inputs of the
final netlist proved equal to the synthesized one and to the RTL, with
scan_en and test_mode at 0. Gatesim: all 12 bench runs pass on both
netlists from three random starts and from all ones.

Project checks: clock report at every mode and corner, worst paths, port
clocks, pin table, floorplan and scan check (45.3% placed, chains of 1,403
and 1,404 flops), withdrawn memory in the final netlist and GDS, scan shift
(2,872 shifts, no wrong bit), reset check (1,760 clk_core and 1,173 pclk
cycles, no X), the four view checks (LEF against the DEF, Liberty within
47 ps or 1.1% of static timing, hand-off SDC equal to the flow's slack, GDS
with one top cell and no withdrawn memory) and the strap-end IR estimate.

Not checked
-----------

The memories' insides, their timing at ss and ff (typical view only), the
capture mode, and minimum metal density (the kit's deck bounds density from
above only).
