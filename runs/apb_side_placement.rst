Placement of the register file's pclk side
==========================================

The routed layout at b058b43 has the register file in the central channel,
south of the reader queue and west of the aligner, about 1 mm from the APB
pins in the south-west. The plan had put it in the west band under those
pins. We drew the layout by clock domain (``scripts/layout_picture.py
--clocks``, doc/figures/clock_domains.png) and traced the connections of the
1,020 ``pclk`` flops in the final DEF.

Of those flops, 768 are per-flow settings (SAID 672, AES 48, enable 48). Each
SAID and AES bit feeds exactly one ``clk_core`` copy in the register file, and
the 720 copies feed the aligner's flow select directly (709 nets join the
register file and the aligner). The APB side is 82 signals, and only its port
registers are drawn towards the pins: all 10 address, 14 of the 18 write-data
and 14 of the 32 read-data registers sit under the pins, the rest beside the
settings. The placer therefore puts the settings next to their copies and the
aligner, which is what the data flow asks for, and the plan was corrected to
say so.

Two fences were tried on the same netlist, with the committed flow otherwise
unchanged (4 threads a run). Neither was kept.

=======================================  ==========  ========  =========  ===========  ================  ======  ==========
Layout                                   Placed      Repair    Placement  Global       Global route      Router  Final
                                         HPWL (m)    buffers   WNS        wirelength   overflow (edges)  DRC     setup/hold
=======================================  ==========  ========  =========  ===========  ================  ======  ==========
signed-off (no fence)                    2.289       541       -0.080     3.903 m      0                 0       1.415/0.051
every ``pclk`` register of the register  2.649       745       -0.077     4.418 m      952, failed       n/a     n/a
file fenced under the APB pins
the 64 APB port registers fenced         2.339       473       +0.393     3.966 m      0                 0       0.959/0.075
under the APB pins
=======================================  ==========  ========  =========  ===========  ================  ======  ==========

Placement WNS is at ss with ideal clocks after ``make timing-place``. The
final slacks are the flow's own (ss setup, ff hold, ns), and utilization was
45.7 to 45.8% after placement in every run. The full fence failed global routing
because 1,864 nets had to cross its edge next to the south-west payload bank.
The port-register fence routed, but its worst APB path got worse, since
``apb_penable`` still reaches the settings and the read-data registers
through the read mux beside them.

APB port paths from ``make worst-paths`` (the flow's parasitics, slack in ns):

=====================  =======================  ==============================
Path                   Signed-off, ss / ff      Port-register fence, ss / ff
=====================  =======================  ==============================
input setup            4.152 / 7.880            3.772 / 7.733
input hold             0.401 / 0.084            0.357 / 0.077
output setup           6.904 / 8.680            7.545 / 8.901
output hold            1.377 / 0.412            1.184 / 0.327
=====================  =======================  ==============================

The layout is unchanged, so these figures and doc/figures/placement.png are
still those of the signed-off layout. The changed comments in the floorplan
and clock tree scripts rebuilt both stages to the same databases. The
sign-off command's ``slack``, ``electrical`` and ``clocks`` groups passed on
it again (setup 1.575 ns, hold 0.061 ns).

Worst paths
-----------

``make worst-paths`` prints, for each mode at ss and ff, the worst setup and
hold paths, the payload read, and the APB and east ports. It uses the flow's
own extraction, which reads a few ps apart from the sign-off command's (hold
0.064 against 0.061 ns, setup 1.415 against 1.575 ns). The report gives wire
delay only as the increment into each input pin, so the load of a wire counts
as the delay of the cell that drives it.

The 61 ps of hold at ff lie on ``seg_data[24]`` into
``u_intake.skid_data[24]``. The data path is an input buffer and an a22o
(0.21 ns, 9 ps of it wire), and the capture flop's leaf is 0.14 ns later than
the mean clock arrival that the input delay is measured from. This path is set
by the clock branch and not by routing. The payload read at ss takes 11.117
of the 13.333 ns (slack 2.216 ns), against the architecture's estimate of
10.9 ns. ``blk_data`` uses 2.251 ns and ``blk_credit`` 1.993 ns of the 4.633
ns inside the block. Shift mode gives the east ports no delays, so they are
reported in the functional mode only.

Not run: the rest of the sign-off command, and the scan shift and reset
checks, on the trial layouts.
