Faults of the project's own checks
==================================

The checks that `make signoff` runs after the sign-off command (the scan
shift simulation, the reset check, the floorplan and scan check, the clock
report and the withdrawn-memory check) now each have a ``[[fault]]`` in
signoff/lungfish_ura.toml. The sign-off command copies the project and its
build, runs each fault's command on the clean copy, plants the case from
``tests/cases/`` in a copy and runs the command again. A fault counts only
when the clean run passes and the damaged run fails with the text it names.

We ran the check on the layout signed off at 6a8f41f (build/flow as that run
left it), from e35ab6b with the fault cases added::

  signoff run signoff/lungfish_ura.toml -D build=build/flow --only faults --out build/so-faults

It passed 8 of 8 faults in 44 s, and again in 45 s. The faults run side by
side, so each run used about 2 minutes of processor time.

=====================  ======================================  ==========================  ====================================================
Fault                  Damage                                  Command                     Printed on the damaged copy
=====================  ======================================  ==========================  ====================================================
scan_inputs_swapped    SCD of two chain 3 flops swapped        make scan-shift             700 scan flops in no chain
scan_enable_tied       SCE of one chain 5 flop tied low        make scan-shift             scan shift: the simulation failed
lockup_bypassed        lockup latch of chain 0 bypassed        make scan-shift             ... goes from pclk to clk_core without a lockup latch
reset_tied             RESET_B of the blk_first flop tied 1    make reset-check            reset check: X, Z or a wrong level on a control output
macro_moved            payload bank 3 moved 30 um east         check_floorplan.py          its E face has used pins and a channel of 30.26 um
withdrawn_in_netlist   bank 7 of placed.v on the 512x32 macro  check_withdrawn_macro.py    placed.v: 1 references to ``sky130_sram_2kbyte_...``
withdrawn_in_gds       512x32 cell placed in the final GDS     check_withdrawn_macro.py    lungfish_ura.gds: 1 references to ``sky130_sram_2kbyte_...``
clock_slew_limit       0.3 ns clock-path slew limit in SDC     make clock-report           clock pins over the slew limit in mode func at ss
=====================  ======================================  ==========================  ====================================================

The floorplan check and the withdrawn-memory check run as scripts with the
arguments of their make targets, because those targets first recheck every
stage of the flow back to the kit copy. The clock report runs through make
with its signature held (``-o`` and ``-W``), so that the patched constraints
do not start a new synthesis in the copy.

The moved bank also puts 148 cells into its keep-out, which the floorplan
check lists as well::

  FAULT macro u_payload.g_bank\[3\].u_bank.u_macro: its E face has used pins and a channel of 30.26 um
  FAULT cell TAP_TAPCELL_ROW_618_5_47474 lies in the keep-out of u_payload.g_bank\[3\].u_bank.u_macro
  check_floorplan: 149 faults

The withdrawn-memory check printed::

  check_withdrawn_macro: build/flow/place/placed.v: 1 references to sky130_sram_2kbyte_1rw1r_32x512_8, first: sky130_sram_2kbyte_1rw1r_32x512_8 \u_payload.g_bank[7].u_bank.u_macro  (.din0({net1972,
  check_withdrawn_macro: build/flow/final/lungfish_ura.gds: 1 references to sky130_sram_2kbyte_1rw1r_32x512_8, first: sky130_sram_2kbyte_1rw1r_32x512_8

What stays unchecked
--------------------

The clock report fails only on a clock-path slew limit of the constraints,
and the constraints set none. A weak or broken clock branch alone therefore
passes the report, and only the sign-off command's clocks check (slew at
most 150 ps at tt) judges the tree. The fault adds a limit that the built
tree misses (clk_core reaches 0.411 ns at ss) instead of damaging the tree.

Checks added with release 1.1
-----------------------------

Three more checks came with release 1.1. The faults of the first two were
caught by the faults check of the runs at 5743ac6
(13 of 13 in ``signoff/lungfish_ura.toml``, 1 of 1 in
``signoff/lungfish_ura_eco.toml``):

===================  =====================================  ================================  ==========================================
Fault                Damage                                 Check                             Message
===================  =====================================  ================================  ==========================================
strap_ends_missing   VPWR's met5 straps taken out of the    ``scripts/strap_end_sources.py``  supply net VPWR has 79200 stripes but none
                     final DEF                                                                on met5
eco_patch_stale      release 1.0's ``ura_pkg.sv`` changed   ``make eco-source``               eco/release_1_1.patch does not apply to
                     under the ECO patch's context                                            the copy
===================  =====================================  ================================  ==========================================

The third, the ECO stage (``eco/eco.tcl``), stops when a query finds no
cell or more than one, when a credit flop is not of the type it expects, or
when the credit update of the new gates differs from the patched RTL. Its
fault ``eco_credit_flop_type`` in ``signoff/lungfish_ura_eco.toml`` damages
the copy's release 1.0 final database in a layout session
(``tests/cases/credit_flop_swapped.tcl``, run by ``make layout-case``).
Credit bit 1 keeps its name, place and nets but moves from the reset type to
the set type. The command runs the ECO stage alone, with ``-o`` and ``-W`` on
its signature, since make would otherwise rebuild release 1.0 in the copy
first, as its constraints have changed since that build::

  signoff run signoff/lungfish_ura_eco.toml -D build=build/eco -D sources=signoff/no_layout.toml --only faults --out build/so-faults-eco

  PASS  faults       2 of 2 items passed, 27 s

The ``-D sources`` setting stands in for the strap-end feed points, which
only a final DEF of the ECO gives and the faults check does not read. On the
clean copy the stage ran to the end::

  eco: credit update equals the RTL in 64 of 64 cases (reset 6, send decision u_east._0013_)
  eco: 21 nets routed again

and on the damaged copy it stopped at its first query::

  credit_flop_swapped: u_east.credits\[1\]$_DFFE_PP0P_ is now a sky130_fd_sc_hd__sdfstp_1
  eco: u_east.credits\[1\]$_DFFE_PP0P_ is a sky130_fd_sc_hd__sdfstp_1, not a sky130_fd_sc_hd__sdfrtp_1

====================  ================================  =========  ==========================================
Fault                 Damage                            Check      Message
====================  ================================  =========  ==========================================
eco_credit_flop_type  credit bit 1 of release 1.0's     ECO stage  ``u_east.credits\[1\]$_DFFE_PP0P_`` is a
                      final database on a set flop                 sky130_fd_sc_hd__sdfstp_1, not a
                                                                   sky130_fd_sc_hd__sdfrtp_1
====================  ================================  =========  ==========================================

The fault's copy needs release 1.0's final database, which its ``needs``
lists. The stop on a credit update that differs has no fault entry. It was
seen on a copy of the stage that moved both loads of the old compare (the
ECO record, Credit update check).

Checks added with release 3.0's closure
---------------------------------------

Each new check of the derivative's closure was run once by hand on a
damaged copy of the derivative's placed or routed DEF, and failed as
it should; these runs are not among the sign-off command's faults, since the
derivative's configuration lists none.

=================================  ==================================  ======================================  =============================================
Check                              Damage                              Command                                 Message
=================================  ==================================  ======================================  =============================================
spare reach, spare gate            the gate's tie renamed in the       spare_reach.py with --routed (exit 1)   spare_05_gate: GATE is not tied low by
connections                        routed DEF (a foreign tie)                                                  spare_05_gate_tie
floorplan and scan, no chain       chain 0's first flop renamed to a   check_floorplan.py (exit 1)             chain 0 starts on spare flop spare_999_flop0
starting or ending on a spare      spare flop in the placed DEF
spare table                        a group's line taken out of the     spare_table.py (exit 1)                 spare_05 has no arrival in a clock report
                                   clock report at ff
clock report, spare arrival        none: the first layout with spare   make clock-report (LOW_POWER=1          3 spare groups with a flop over 0.3 ns from
                                   gates, three groups 0.30 to 0.38    FLOWS=64)                               the mean in mode func at ss_100C_1v60
                                   ns early
=================================  ==================================  ======================================  =============================================
