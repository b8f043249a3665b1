First synthesis and the choice of FLOWS
=======================================

The first synthesis of the whole RTL (commit c5ecdab, ``make synth``, slow
corner ss, 1.60 V, 100 C, registers kept as written, hierarchy kept by name)
counted cells and registers by unit at FLOWS = 64, 48 and 40. The figures are
before scan, clock tree, repair and taps. The plan's estimate was about 36,400
cells at FLOWS = 64.

================  ========  =========  ========  =========  ========  =========
Unit              FLOWS 64             FLOWS 48             FLOWS 40
----------------  -------------------  -------------------  -------------------
\                 cells     registers  cells     registers  cells     registers
================  ========  =========  ========  =========  ========  =========
aligner           12,105    4,028      10,091    3,301      9,652     2,948
tracker           6,057     2,742      4,989     2,102      4,279     1,782
regfile           5,381     2,603      4,160     1,995      3,582     1,691
descriptors       3,479     632        3,419     624        3,485     632
reader            3,089     842        3,027     790        3,326     842
keyseq            2,781     788        2,677     708        2,519     668
east              2,620     748        2,620     748        2,599     748
counters          2,109     566        2,077     566        2,070     566
payload           1,521     249        1,499     235        1,519     249
intake            450       206        462       205        463       206
top and resets    1,116     4          998       4          1,173     4
total             40,708    13,408     36,019    11,278     34,667    10,336
================  ========  =========  ========  =========  ========  =========

Every unit but the aligner came out near its estimate. The aligner is about
3,000 cells over, because its per-flow row (frame bytes left, parse state,
encrypted flag, key sequence, residual count, hunting) is 45 bits rather than
the 32 of the estimate, and the prefetch queue and restore engine that keep
back-to-back segments off the residual memory add about 1,000 cells.

FLOWS = 48 comes nearest the planned 36,000 cells (36,019), so the package
sets FLOWS to 48. The function is the same at every FLOWS: the sizes that do
not depend on it (payload, descriptors, reader, east, counters) stay as they
are, and the output rate does not depend on it.

The estimate of this synthesis also showed the tracker's scanner update as the
deepest logic (about 12.4 ns before the row write fan-out, at ideal wires),
which the placed timing must confirm before the RTL is changed.
