First sign-off of the routed layout at FLOWS 48
===============================================

The package was switched to FLOWS = 48 at caa5ec3, and that commit was laid
out to GDS with `make gds` (synthesis to merged GDS in about 5 minutes at 4
and 8 threads). The sign-off command then ran every check but coverage and
mutants, which were run apart, on that layout:
``signoff run signoff/lungfish_ura.toml --only lock,design,bench,gatesim,logic,layout,decks,timing,project``
(about 45 minutes, DRC 27 of them). Twenty-three checks passed and four
failed. The failures, by class, and what was done about each:

==============  =====================================================  ==========
Class           Report line                                            Fix
==============  =====================================================  ==========
equivalence     rtl: 1858 of 10908 registers' next states differ;      fc4fa6f
                365 registers of each side have no partner
                (``u_descriptors.entries[156]`` against
                ``u_descriptors.entries[0][0]``)
electrical      slew/func/ss_100C_1v60: 8 pins over; worst             fc4fa6f,
                clk_memory_tap_8/A 1.084 ns (at most 0.75)             dba0e69
clock tree      port_skew/func/ss_100C_1v60/clk_core: 0.861 ns (at     fc4fa6f,
                most 0.5), u_payload.read_select[0] at 3.563, mean     dba0e69
                2.702
record          runs/signoff.csv has no row for lungfish_ura           open
==============  =====================================================  ==========

The rtl check pairs registers by name. Synthesis names the bits of an
unpacked array of structures by element and bit, while the RTL reader flattens
it, so the release sequencer's entry FIFO and its pending masks had no
partners, and everything they feed was left unproved. Both arrays are now
packed, with the same indexing, and the names agree.

The slew and the port skew had one cause. The clock stage hangs each memory
clock pin on a branch tapped from the register tree, at the tree net nearest
the pin. The six pins of the two middle memories and a bank all chose one net,
driven by a clkbuf_1, which then reached 1.08 ns of slew and made the flops
below it arrive 0.86 ns late. A tap already on a net now counts as 500 um
more distance, so the taps spread.

The next layout, with the guarded per-flow reads of dfd83c4 as well, showed a
new electrical failure: 298 pins over at ss, the worst 3.26 ns, all on the
scan enable's tree. Case analysis holds scan_en constant in both modes, so the
repair on the global routes passed its nets by while routing made one branch
longer. That repair now takes the case analysis off, as the one before the
clock tree did (3b7ecc4).

Results of the checks that failed, on the layout of dba0e69 (electrical,
slack and clocks run again; rtl from the run on dfd83c4):

==========================  ==============  ==============
Item                        caa5ec3         dba0e69
==========================  ==============  ==============
rtl                         1,858 differ    pass
worst slew at ss            1.084 ns        pass (at most 0.75)
port skew, clk_core, ss     0.861 ns        pass (at most 0.5)
setup slack, ss             +1.532 ns       +1.506 ns
hold slack, ff              +0.038 ns       +0.041 ns
==========================  ==============  ==============

Passed at caa5ec3 and not run again on the later layouts: drc (0 violations),
lvs, power (120.7 mW on the workload), ir (0.04%, fed over the met5 straps,
which are the block's supply pins), gatesim (24 runs on the synthesized and
the final netlist). The memories have a typical view only, so every path
through them is an estimate, as the slack check notes. DRC does not look
inside the memories, and density was not checked.
