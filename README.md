# Lungfish-URA

Lungfish-URA is the upstream segment reassembly and BPI+ block aligner of the
CMTS MAC chip. It takes the segments of 16 bonded DOCSIS 3.0 upstream channels
from the burst receivers (west), restores each service flow's segment order,
and hands the BPI+ decryption pipeline (east) whole frames as clear beats and
8-byte DES or 16-byte AES-128 CBC blocks. It is one flat sky130hd block,
`lungfish_ura`, at 75 MHz, with ten `sky130_sram_1kbyte_1rw1r_32x256_8`
macros: eight payload banks, the descriptor memory and the residual memory.
The 512x32 macro of the earlier plan is withdrawn from the kit and is not used.

![Placement: macros in grey, cells coloured by unit](doc/figures/placement.png)

Placement of the trial at FLOWS = 48 (drawn by `scripts/layout_picture.py`):
the eight payload banks in two rows facing the central channel, the
descriptor memory (west) and the residual memory (east) in it, and the cells
of each unit in their own colour.

The block is not signed off. The netlist, bench, models and the flow through
GDS are in place. A routed trial with FLOWS = 48 passed the sign-off command's
timing, layout, DRC and LVS groups; the function and logic groups and the
project's own scan and reset checks have not been run on a routed layout. What is open is listed below and
in `signoff/pending`.

## Targets and results

Bench, mutant and placement figures are from the clean-checkout CI run at
commit e87450b; the RTL's function has not changed since 416a32b. "Trial 48" is a
layout of the same RTL with FLOWS set to 48 in a copy of the package (see
runs/).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Input rate, sustained workload | at least 1,000 words per 1,000 cycles | 1,000 | bench `workload` | met |
| Contention-free block latency | at most 11 cycles | 9 | bench `workload` | met |
| Short-segment rate (R10) | 1,000 words per 1,000 cycles | 1,000 | bench `short` | met |
| Cells | about 36,000 (FLOWS 40 to 64) | 40,708 at FLOWS 64; 36,019 at FLOWS 48 | runs/first_synthesis.rst | open: FLOWS 48 chosen, not yet applied (the bench's model fixes 64 flows) |
| Setup at ss, 1.60 V, 100 C, global placement | within 5% of the period (-0.67 ns) | +0.54 ns (FLOWS 64, CI run at e87450b); +1.37 ns (trial 48) | `make timing-place` | met |
| Payload read path at placement (R14) | positive slack | +2.18 ns (FLOWS 64, CI run at e87450b) | `make timing-place` | met (typical-only macro view: estimate) |
| Setup and hold, routed, every mode and corner | no negative slack | setup +2.08 ns ss, hold +0.04 ns ff (trial 48) | `signoff --only timing,layout` | met on trial 48; not run at FLOWS 64 |
| Slew, capacitance, fanout, clock slew | Liberty and SDC limits | all pass (trial 48) | same | met on trial 48 |
| Utilization and aspect | 45%, aspect at most 1.3 | 45.0%, 1.16 (FLOWS 64); 45.4%, 1.21 (trial 48) | `make ci-flow` | met |
| Scan chains | 8, balanced within 10% | 8 chains of 1,664 to 1,665 flops (0.1%) | `make ci-flow` | met |
| Routing layers | signals met1 to met4, grid met4/met5 | nothing but the grid above met4; 0 router violations (trial 48) | `make final`, sign-off routing check | met on trial 48 |
| Static IR drop | within 3% per rail | 0.04% with the default feed over all top straps (trial 48) | `signoff --only layout` | open: real feed points not given |
| DRC, LVS, antennas, power | clean | drc, lvs, antenna pass; 121 mW (trial 48) | `signoff --only drc,lvs` and `--only layout` | met on trial 48 |
| Mutants | 85% of 30, 70% of 20 control | 76.7% (23 of 30), 80% (16 of 20) | `make function` | open: 7 survivors, in signoff/pending |
| Coverage | 90% lines and branches | not run | | open (joins CI at RTL freeze) |
| Withdrawn 512x32 macro | absent from netlist and GDS | absent from the synthesized and placed netlists, and from the GDS of trial 48 | `scripts/check_withdrawn_macro.py` (in `make ci` and `make signoff`) | met |
| Sign-off | SIGNOFF PASS | not signed off | | open |


## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, pipeline, clocking, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, segment and frame formats, beats, registers, counters, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test or run behind each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, then
synthesis, floorplan and global placement with the flow's own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching |
| `make timing-place` | timing of the placed design at ss, 1.60 V, 100 C |
| `make model` | the two Murphi models of reorder and release (outside CI) |
| `make bench` | every bench run in the simulator |

`build/` holds all results; make it a link to a local disk.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off), a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a simulator, an equivalence checker, OpenROAD, Verilator,
Yosys, KLayout and rumur. The tools, their versions and which one runs each
step are listed in [tools/README.rst](tools/README.rst).

## Open items

- FLOWS: the first synthesis chose 48 (36,019 cells against the planned
  36,000); the package still sets 64 because the bench's reference model fixes
  64 flows and the equivalence of the FLOWS = 48 placed netlist was undecided
  in one run of 14 minutes.
- Mutants: 23 of 30 caught (bar 85%), in signoff/pending.
- Whole sign-off of a routed layout of the committed package, the scan shift
  simulation, the four-state reset check (the `signoff` target fails at these
  two hooks until they exist), coverage, and the outline at RTL freeze.
- The locked planned size is 72,000 cells, twice the specification's 36,000;
  it is kept as locked.
