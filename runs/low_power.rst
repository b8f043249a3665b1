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
carry 5.60 mW. They all come from timing-driven global placement: its repair
passes added 11% of cell area (``GPL-0107`` in the placement log) and the
placer keeps what they add below its default overflow. The repair of slew
and load after placement added only 467 more. By the power of each buffer:

* 952 buffers of over 2 uW each carry 3.97 mW. They sit on long nets that
  switch in most cycles. The intake's write data goes to all eight banks,
  up to 2 mm apart, and its 32 bits take 322 buffers and 1.55 mW. The
  eight-way select of the read data, and the key sequencer's and the
  tracker's wide fan-outs, take most of the rest.
* 6,340 buffers of under 0.2 uW each carry 0.15 mW together, on nets that
  rarely switch.

The first group drives long, busy wires, whose own capacitance switches
whether or not they are buffered, so fewer repeaters would save little. The
second costs area, not power. No repair setting is changed for power, and the sign-off
margins stay as locked (0.4 ns of uncertainty, 5% OCV).
