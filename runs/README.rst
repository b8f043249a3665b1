Runs
====

Each row is one run of the flow or of the sign-off command. Slacks are in ns
at ss, 1.60 V, 100 C (setup) and ff, 1.95 V, -40 C (hold); area is the core.
A record of each run that decided something sits beside this table.

==========================  =======  ================  ======  =====  ======  =========  =====  ==========
Run                         Commit   Stage reached     WNS     TNS    Hold    Overflow   DRC    Core mm2
==========================  =======  ================  ======  =====  ======  =========  =====  ==========
first synthesis, FLOWS 64   c5ecdab  synthesis         -15.8   n/a    n/a     n/a        n/a    n/a
placement, FLOWS 64         8441697  global placement  +0.795  0.000  +0.174  0 (trial)  n/a    5.806
placement, FLOWS 64 (CI)    b0ae3b7  global placement  +0.274  0.000  +0.163  n/a        n/a    5.806
placement, FLOWS 64 (CI)    e87450b  global placement  +0.537  0.000  +0.161  n/a        n/a    5.806
placement, trial 48         f086fc6  global placement  +1.374  0.000  +0.152  n/a        n/a    5.580
routed, trial 48, run 1     416a32b  GDS               +1.956  0.000  +0.023  0          0      5.580
routed, trial 48, run 5     416a32b  GDS               +2.084  0.000  +0.043  0          0      5.580
routed, FLOWS 48, sign-off  caa5ec3  GDS               +1.532  0.000  +0.038  1          0      5.580
routed, FLOWS 48            dba0e69  GDS               +1.506  0.000  +0.041  1          n/a    5.580
sign-off, RTL freeze        b058b43  GDS               +1.575  0.000  +0.061  1          0      5.580
make signoff, clean clone   6a8f41f  GDS               +1.575  0.000  +0.061  1          0      5.580
make signoff, clean clone   14ade90  GDS               +1.905  0.000  +0.023  2          0      5.580
release 1.0, clean clone    006b386  GDS               +1.905  0.000  +0.023  2          0      5.580
sign-off, 1.0, new limits   84752ab  GDS               +1.905  0.000  +0.023  2          0      5.580
ECO 1.1, first trial        0a49455  GDS (ECO)         +1.905  0.000  +0.023  n/a        n/a    5.580
ECO 1.1, sign-off           5743ac6  GDS (ECO)         +1.905  0.000  +0.023  n/a        0      5.580
release 1.1, clean clone    5488a42  GDS and ECO       +1.905  0.000  +0.023  2          0      5.580
grade budget on 1.1, 90MHz  84a74bd  GDS (timed)       -0.200  -1.30  n/a     n/a        n/a    5.580
90 MHz grade, 1st layout    977b1dc  GDS               +0.308  0.000  +0.030  n/a        n/a    5.580
90 MHz grade, 2nd layout    f90f83c  GDS               +0.454  0.000  +0.012  1          0      5.580
90 MHz grade, sign-off      ddae62d  GDS               +0.467  0.000  +0.035  6          0      5.580
release 2.0, clean clone    f67052a  GDS, ECO, grade   +0.467  0.000  +0.035  6          0      5.580
release 1.2, 1st layout     7fcdc7d  GDS               +1.641  0.000  +0.032  1          n/a    5.580
release 1.2, 3rd layout     49fee01  GDS               +1.932  0.000  +0.028  2          n/a    5.580
release 1.2, clean clone    49fee01  all four          +1.932  0.000  +0.028  2          0      5.580
3.0, placement              1bd9b2b  placement         +0.926  0.000  +0.172  n/a        n/a    5.799
3.0, first full pass        71884ef  GDS               +1.728  0.000  +0.024  1          0      5.799
3.0, second pass, sign-off  07b5dd2  GDS               +1.939  0.000  +0.045  1          0      5.799
3.0, closed, record run     b44ea13  GDS, branch ECO   +2.041  0.000  +0.044  1          0      5.799
release 3.0, clean clone    18a066c  all five          +2.041  0.000  +0.044  1          0      5.799
3.1 metal ECO, record run   d9fcfce  GDS, metal ECO    +2.041  0.000  +0.044  n/a        0      5.799
release 3.1, clean clone    b5f848f  all six           +2.041  0.000  +0.044  n/a        0      5.799
3.2 run 1, flow figures     10360ad  GDS               +1.006  0.000  +0.031  n/a        0      5.792
3.2 run 4                   de78e51  GDS, branch ECO   +1.478  0.000  +0.039  n/a        0      5.792
3.2 run 8, flow figures     f47c957  GDS, ECO rounds   +0.768  0.000  +0.039  n/a        0      5.792
3.2 run 11, flow figures    ef879e2  GDS, ECO rounds   +0.928  0.000  +0.015  n/a        0      5.799
3.2 sign-off, record run    9a615d8  GDS, ECO rounds   +1.073  0.000  +0.020  n/a        0      5.799
3.2 run 17, record run      81a7385  GDS, ECO rounds   +1.096  0.000  +0.040  n/a        0      5.799
==========================  =======  ================  ======  =====  ======  =========  =====  ==========

The synthesis slack is before any repair, with a 64-way row-write fan-out
left unbuffered, and is not a timing figure of the design (see
first_synthesis.rst). Hold at placement is at the slow corner with ideal
clocks. Routed slacks are the sign-off command's. Overflow is the count in
gcell edges that the global router printed before its last extra pass, not
its final figure. The final congestion reports of release 1.0 as built now
and of the grade, read again from their logs, show no overflow on any layer.
The logs of earlier rows were not kept.

Records:

* first_synthesis.rst: cells by unit and the choice of FLOWS.
* routed_trial_48.rst: the first routed layout and its timing sign-off items.
* first_signoff_48.rst: the first sign-off of the committed package, its
  failures by class and their fixes.
* rtl_freeze.rst: the RTL freeze, the last RTL changes and their reasons, and
  the outline.
* signoff_b058b43.rst: the sign-off of the frozen RTL, by class.
* own_check_faults.rst: the faults of the project's own checks and the run
  that saw each one caught.
* apb_side_placement.rst: where the register file is placed and why, two
  fence trials, and the worst paths of the signed-off layout.
* unused_logic.rst: the skid buffer and the reader's segment length taken
  out, with coverage, mutants and cells before and after.
* release_1_0.rst: the release run, its figures before and after, the worst
  paths and the report lines by class.
* signoff.csv: the sign-off figures that the record check holds later runs
  to, written by ``make signoff SIGNOFF_ARGS=--record`` at 14ade90; release
  3.0's rows by its closed layout at b44ea13.
* low_power.rst: release 1.2: the power budget of release 1.1, the clock
  gates, the three layouts, power by unit and kind before and after, and
  the sign-off.
* grade_90mhz.rst: the 90 MHz grade: the budget on release 1.1's database,
  three layouts with their cause and fix, the worst paths per mode and corner
  and the sign-off report by class.
* derivative_64.rst: release 3.0, the 64-flow derivative: the cause of
  release 1.2's deep tree, synthesis by unit, the outline, the spare groups
  and their reach, placed timing, the tree, the first full pass and its
  fixes, the RTL freeze, and the closure: the cause of the aligner's whole
  row gates, the three insertion attempts, the spare clock gates, the spare
  arrival and memory skew through five layouts, and the released layout.
* release_3_2.rst: release 3.2: the two RTL defects, their mends and
  tests, the fold of the earlier releases' patches into the RTL, the
  seventeen layouts with the clock branch changes that each one led to,
  and the signed-off layout.
* eco_1_1.rst: the release 1.1 ECO on release 1.0's database: the gate
  change, the nets routed again, the frozen check and its goals, timing
  before and after, and the sign-off of both releases with the new limits.
