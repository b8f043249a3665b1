RTL freeze
==========

The RTL is frozen at commit b058b43, with FLOWS = 48. From here on the
outline below is fixed, and any change to rtl/ needs a reason from a report,
a review finding or a failing test, named in its commit.

The last changes before the freeze, each with the report or test behind it:

=========  ==================================================  ======================================
Commit     Change                                              Reason
=========  ==================================================  ======================================
caa5ec3    FLOWS 64 to 48                                      first synthesis (first_synthesis.rst)
fc4fa6f    sequencer entry and pending arrays packed           rtl check: 1,858 registers unpaired
dfd83c4    per-flow reads give zeros past the last flow        equivalence undecided after 22 minutes
b058b43    clear split before the clear cut                    bench frames:clear_split
b058b43    header word 0 taken on one free sequencer entry     bench limits:flush_stop
b058b43    a waiting hold looked up at header word 1           bench limits:hold_stop
=========  ==================================================  ======================================

Changes after the freeze
-----------------------

Three RTL changes came after the freeze, each with its reason. None moves
the outline.

=========  ==================================================  ======================================
Commit     Change                                              Reason
=========  ==================================================  ======================================
f6ec0b0    intake skid buffer and reader segment length out    coverage: skid never loaded, length
                                                               never read (unused_logic.rst)
441d594    immediate assertion on the aligner's desync         coverage exclusion of the desync branch
441d594    immediate assertion on a word lost at the landing   skid buffer removed; its case is now
           register                                            an assertion in every bench run
=========  ==================================================  ======================================

After them synthesis gives 36,356 cells, 11,228 of them registers.

Outline
-------

The frozen netlist has 36,861 cells after synthesis, 11,269 of them
registers (the sign-off command's count at b058b43). The outline is the one
derived in the floorplan script for 45% utilization at FLOWS = 48: 0.604 mm2
of cells with scan, taps, tree and repair beside 1.907 mm2 of memories, over
0.45.

=================  ==========================================
Core               2,599.92 x 2,146.08 um (5,652 sites x 789 rows)
Die                2,620.16 x 2,167.84 um
Die area           5,680,087.7 um2 (5.680 mm2)
Core aspect        1.21 (at most 1.3)
Utilization        45.4% placed (floorplan check); 46.1% routed
                   (sign-off placement check at b058b43)
=================  ==========================================

The width is set by the payload rows: four banks of 479.78 um with three
60 um channels and 60 um clear of the east edge, and a west band for the
intake, tracker and register file. The height gives the rest of the area, so
the core is as near square as the rows allow.
