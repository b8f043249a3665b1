Unreached skid buffer and unread segment length
===============================================

The sign-off command's coverage at the frozen RTL (b058b43) showed that the
intake's one-word skid buffer never held a word in any of the twelve bench
runs. Both arms that only a loaded skid takes were never reached::

  rtl/ura_intake.sv:226  ura_intake  else       if (!skid_valid) begin
  rtl/ura_intake.sv:232  ura_intake  cond_then  in_sop <= skid_valid ? skid_sop : seg_sop;
  rtl/ura_intake.sv:240  ura_intake  else       if (!skid_valid) begin
  rtl/ura_intake.sv:246  ura_intake  cond_then  in_data <= skid_valid ? skid_data : seg_data;

The same holds for ``in_eop``, ``in_chan`` and ``in_empty`` (lines 233, 247
and 248), and the hold arm of the input register (``if (in_free)``, lines 230
and 245) was never taken either. So ``skid_valid`` stayed low in every cycle.
A header word 0 is only let in when ``seg_ready``, decided a cycle ahead,
has found a free slot and a sequencer entry for it, so the port never
delivers a word behind a held one. The reader's ``rdw_seg_bytes`` went to an
aligner input that nothing read.

We removed the skid buffer and ``rdw_seg_bytes`` with its tag field. The
input register is now the landing register, and ``seg_ready`` is still a
register, computed as before without the skid term.

Results
-------

Coverage and mutants are from ``signoff run ... --only
lock,design,bench,coverage,mutants`` on the frozen RTL and on the change.
Cells and registers are synthesis's own count (``results.rpt``); the count
before is the sign-off size check's at b058b43.

=========================  ================  ================
Figure                     Frozen RTL        Without skid
=========================  ================  ================
Cells after synthesis      36,861            36,356
Registers                  11,269            11,228
Lines covered              99.9% (1,523 of   99.9% (1,511 of
                           1,525)            1,513)
Branches covered           97.6% (649 of     98.6% (642 of
                           665)              651)
Mutants, all               28 of 30          27 of 30
Mutants, control           19 of 20          19 of 20
Bench runs passing         12 of 12          12 of 12
=========================  ================  ================

The 41 registers are the skid's valid, start and end flags, data, channel
and empty field, so synthesis had already trimmed the seven length bits of
the reader's output tag. The count by unit before the change was not
rebuilt, so the other cells of the 505 were not traced to a unit.

The landing checks (``make ci-flow``) pass on the change: placed setup slack
+1.033 ns and hold +0.167 ns at ss with ideal clocks, payload read path
+2.638 ns, scan chains of 1,403 and 1,404 flops, and the placed netlist
proved equal to the RTL. The function part of ``make ci`` is the sign-off
run above.

What stays open
---------------

* Mutant 29 (``u_descriptors.entries`` never reset) was proved equivalent at
  b058b43 and is now a survivor: the sign-off command's proof ran out of its
  CPU limit. It drops the all-modules figure from 28 to 27 of 30, still over
  the bar of 26.
* An equivalence run of the changed RTL against the frozen RTL
  (``tools/rtl_equivalence.sh``, two threads, 30 minute budget) ended
  undecided after 1,278 s. It found no run in which the two part, but that is
  not a proof, so the skid's absence rests on the coverage and on the
  ``seg_ready`` argument above.
* ``make signoff`` and the layout from clock tree to GDS were not run.
