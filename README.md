# Lungfish-URA

Lungfish-URA is the upstream segment reassembly and BPI+ block aligner of the
CMTS MAC chip. It takes the segments of 16 bonded DOCSIS 3.0 upstream channels
from the burst receivers (west), restores each service flow's segment order,
and hands the BPI+ decryption pipeline (east) whole frames as clear beats and
8-byte DES or 16-byte AES-128 CBC blocks. It is one flat sky130hd block,
`lungfish_ura`, at 75 MHz, tracking 48 flows, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros: eight payload banks, the
descriptor memory and the residual memory. The 512x32 macro of the earlier
plan is withdrawn from the kit and is not used.

![Routed layout: macros in grey, cells coloured by unit](doc/figures/placement.png)

Cells of the routed layout of release 1.0 by unit (drawn by
`scripts/layout_picture.py`): tracker green, intake red, descriptors blue,
payload orange, reader purple, aligner cyan, key sequencer magenta, east lime,
register file brown, counters teal. The eight payload banks stand in two rows
facing the central channel, with the descriptor memory (west) and the
residual memory (east) in it.

![Routed layout: flops coloured by clock domain](doc/figures/clock_domains.png)

The same layout by clock domain (`scripts/layout_picture.py --clocks`):
`clk_core` flops blue (10,209), `pclk` flops red (1,020), other cells light
grey. The `pclk` registers sit beside their `clk_core` copies, west of the
aligner, and only the APB port registers are drawn towards the APB pins in
the south-west (runs/apb_side_placement.rst).

## Release 1.0

Release 1.0 is commit 006b386. On a clean clone at that commit,
`make signoff SIGNOFF_ARGS=--release` rebuilt the block from synthesis to
GDS, built the hand-off views, ran the sign-off command with the release
bars (SIGNOFF PASS, 31 checks with the release bars) and then every project check of the block and its views.
The record is runs/release_1_0.rst, with the report lines by class. What
stays open is listed at the end; `signoff/pending` is empty.

## Targets and results

Figures come from the release run at 006b386 (make signoff with the release
bars on a clean clone), unless the row names another run. `make signoff` on a
clean clone at 14ade90, with the same RTL and layout scripts, gave the same
layout and figures. The sign-off command's report lines are kept in
runs/release_1_0.rst.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Input rate, sustained workload | at least 1,000 words per 1,000 cycles | 1,000 | bench `workload`, sign-off goal | met |
| Block latency, sustained run: from the input cycle of the word that completes a cipher block of an in-sequence segment to that block's `blk_valid`, without contention | at most 11 cycles | 9 cycles, the worst of the run's contention-free cipher blocks | bench `workload`, sign-off goal `block_latency_max_cycles` | met |
| Short-segment rate (R10) | 1,000 words per 1,000 cycles | 1,000 | bench `short` | met |
| Cells | about 36,000 (FLOWS 40 to 64 to come nearest); the sign-off size check's ceiling is set at 72,000, twice the plan, since synthesis settings alone move the count by half | 36,336 at FLOWS 48 (buffers and ties aside) | sign-off size | met |
| Setup at ss, 1.60 V, 100 C, after placement | within 5% of the period (-0.67 ns) | +1.033 ns | CI at 14ade90 | met |
| Setup and hold, routed, both modes, every corner | no negative slack | setup +1.905 ns at ss (residual memory `dout1` to the key sequencer), hold +0.023 ns at ff (`apb_pwdata[8]` to its register, set by the pclk branch) | sign-off slack | met |
| Payload read path (R14) | positive slack, 10.9 ns budget | +2.560 ns at ss, 10.77 ns used (flow's extraction) | `make worst-paths` | met (typical-only memory view: estimate) |
| Slew, capacitance, fanout | Liberty and SDC limits | all pass | sign-off electrical | met |
| Clock trees | port registers within 0.5 ns of the mean arrival | within 0.108 ns (clk_core) and 0.095 ns (pclk) at ss; clock slew 119 ps at tt (at most 150); flops' insertion spread 0.281 ns at ss | sign-off clocks, `make clock-report` | met |
| Utilization and aspect | 45%, aspect at most 1.3 | 45.3% placed, 45.9% routed; core aspect 1.21; die 5,680,088 um2 (goal at most 5,680,100) | floorplan check, sign-off placement and goals | met |
| Scan chains | 8, balanced within 10% | 8 chains of 1,403 to 1,404 flops (0.1%), shift simulation clean over 2,872 shifts | floorplan check, `make scan-shift` | met |
| No unknown control output after reset | none | no X on 9 control outputs over 1,760 clk_core and 1,173 pclk cycles, both resets and each alone | `make reset-check` | met |
| Routing | signals met1 to met4, grid met4/met5, no violation | 0 router violations, 0 antenna violations, nothing but the grid above met4 | sign-off routing, antenna | met |
| Static IR drop | within 3% per rail | 0.039% (VPWR) and 0.038% (VGND), fed over the met5 straps, which are the block's supply pins; 0.45% estimated with the straps fed only at their ends | sign-off ir, `make ir-edge` | met |
| Power | reported | 121.7 mW on the workload, 78.9 mW of it the memories' estimate | sign-off power | reported |
| DRC and LVS | clean | no DRC marker (236 rules and the density rules), no LVS fault (memories not checked inside) | sign-off drc, lvs | met |
| Equivalence | placed and final netlists equal to the RTL | proved | CI, sign-off equiv and rtl | met |
| Mutants | 26 of 30 over all modules, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants | met |
| Coverage | 90% lines and branches | 100% lines, 98.9% branches | sign-off coverage | met |
| No reference to `sky130_sram_2kbyte_1rw1r_32x512_8` | none in netlist or GDS | none in the synthesized, placed and final netlists (read as text) or in the final GDS (cell names through KLayout) | `scripts/check_withdrawn_macro.py`, `scripts/check_gds.py` on the hand-off GDS | met |
| Hand-off views | routed GDS, netlist, LEF abstract, timing model of the east and west ports | all built, each passes its own check; the models' arcs within 47 ps (1.1%) of static timing | `make views` | met |
| Own checks seen to fail | each project check fails on a bad input | 12 of 12 faults caught (scan shift, reset check, floorplan, clock report, withdrawn memory, four view checks) | sign-off faults | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars | `make signoff SIGNOFF_ARGS=--release` at 006b386 | met |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, pipeline, clocking, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, segment and frame formats, beats, registers, counters, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test or run behind each |
| [doc/models.rst](doc/models.rst) | the Murphi models of reorder and release, and what they decided |
| [doc/integration.rst](doc/integration.rst) | for the chip's top level: outline, pins, supplies and IR drop, clocks, resets, scan, power, the two results |
| [runs/](runs/) | the table of runs, the RTL freeze with its outline, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then synthesis, floorplan and global placement with the flow's own
checks, the equivalence check of the placed netlist against the RTL, the
early sign-off on the placed DEF, the floorplan and scan check, and the check
that the withdrawn memory is in no netlist. It took 6.0 minutes at b3239cc.

`make signoff` rebuilds the block from synthesis to GDS and runs the sign-off
command on it, then the project's own checks: the clock tree report at every
corner and mode, the floorplan and scan check, the withdrawn-memory check of
the final netlist and GDS, the scan shift simulation through all eight chains
and the four-state reset check, and it builds and checks the hand-off views.
It took 28 minutes at 14ade90.

The sign-off command's faults check puts each case of `tests/cases/` (a
damaged netlist, DEF or GDS, or a constraint that the layout misses) into a
copy of the build and sees the matching own check fail
([runs/own_check_faults.rst](runs/own_check_faults.rst)).

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching |
| `make timing-place` | timing of the placed design at ss, 1.60 V, 100 C |
| `make gds` | clock trees, routing, final views and the merged GDS |
| `make views` | the hand-off views below, each with its own check (`make views-check` checks them alone) |
| `make clock-report` | insertion, spread and slew of both clock trees at every corner and mode |
| `make worst-paths` | worst setup at ss and hold at ff per mode, with the payload read and the port paths against their budgets |
| `make port-clocks`, `make pin-table` | clock insertion at the port registers and memory clock pins per corner, and the pins by side |
| `make ir-edge` | static IR drop with the met5 straps fed only at their ends, from the last sign-off run's power (an estimate) |
| `make scan-shift`, `make reset-check` | the two gate-level simulations of the final netlist |
| `make bench`, `make bench-sim` | every bench run, two-state and four-state |
| `make model` | the two Murphi models of reorder and release (outside CI) |

`build/` holds all results; make it a link to a local disk.

## Hand-off views

`make views` writes the views for chip integration into `build/flow/views/`
from the final layout, and checks each one. `make signoff` runs it too.

| View | File | Check |
|---|---|---|
| Layout | `lungfish_ura.gds` | one top cell of the die's size, no withdrawn memory (`scripts/check_gds.py`) |
| LEF abstract | `lungfish_ura.lef` | size, pin names, sides and layers as in the final DEF, VPWR and VGND as the met5 straps, met1 to met4 blocked (`scripts/check_lef.py`) |
| Timing models, functional mode | `lungfish_ura_<corner>.lib` for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | setup at `seg_data[0]`, `seg_valid` and `blk_credit` and clock-to-output at `seg_ready`, `blk_valid` and `blk_data[127]` within 20 ps or 2% of static timing of the final netlist (`scripts/check_liberty.py`) |
| Netlists | `lungfish_ura.v`, and `lungfish_ura_power.v` with supply pins and taps | none of their own; written from the same database as the final netlist, which the sign-off command proves equal to the RTL |
| Parasitics | `lungfish_ura_<corner>.spef` | none of their own; copies of the flow's, with which the Liberty and SDC checks time the final netlist |
| Constraints | `lungfish_ura_func.sdc`, `lungfish_ura_shift.sdc` | the same worst setup and hold slack as the flow's constraints in each mode at each corner (`scripts/check_sdc_slack.py`) |

Each model is written in a session with only its own corner loaded, from the
functional constraints without the clock ports' driving cells, so the clocks
arrive ideal at the ports. Its delay arcs leave out the 5% derates, which the
top's own derates then cover, and its setup checks keep them. Clock
uncertainty is left to the top. The constraints are plain SDC written by the
timer, with the port budgets referred to the register that lies nearest the
clock tree's mean arrival at all three corners. Read with one corner alone,
the flow's constraints may pick another register, and then give a worst slack
up to 7 ps away from the hand-off file's (6.4 ps for setup at ff on the
layout of 6a8f41f). Each check has a fault in
`signoff/lungfish_ura.toml` that damages its view and must make it fail.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off), a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a four-state simulator, an equivalence checker,
OpenROAD, Verilator, Yosys, KLayout and rumur. The tools, their versions and
which one runs each step are listed in [tools/README.rst](tools/README.rst).

## Open items and known weaknesses

- The memories have a typical timing view only, so every path through them,
  the payload read path among them, is an estimate at ss and ff, and their
  power (5 mW each at 75 MHz) is an estimate too. DRC and LVS do not look
  inside them. Metal density is judged by the kit's density deck, which
  bounds each metal from above over the whole die and has no minimum and no
  windows, so minimum density is left to the chip's fill.
- Hold at the fast corner has 23 ps to spare (61 ps before the skid buffer
  was removed), on `apb_pwdata[8]` into its register. The data path is three
  cells, and the capture flop's pclk leaf arrives late against the mean
  arrival that the port's zero minimum input delay is measured from, so the
  clock branch sets it, not routing. No ECO was run to widen it.
- Survivor 18 (unreset first stage of the enable synchronizer) can show at
  a port in principle: if ENABLE is cleared within a core cycle of the core
  reset's release, BUSY stays high a few cycles longer. The specification
  leaves that case to the clocks' phase, so no bench case holds it.
- The clock report fails only on a clock-path slew limit, and the
  constraints set none, so the sign-off command's clocks check (150 ps at tt)
  is what judges the tree's slew.
- The strap-end IR estimate comes from the layout tool's solver, which read
  about 3.7 times the sign-off figure with the same full feed, so it is an
  upper estimate of the effect of the feed.
- The hand-off SDC is compared with the flow's constraints with all three
  corners loaded at once. Read one corner at a time, the flow's port budgets
  can take another reference register, and the two differ by up to 6.4 ps.
- The Liberty models give no arcs for `scan_en`, `test_mode` and the unread
  APB inputs, and the model writer drops the crossing constraints between
  the two clocks. Only the clk_core ports named in the table are compared
  with static timing.
- The IR figure is for this block alone, fed at its met5 straps. The chip's
  own drop to those straps comes on top.
- Mutants that survive, within the bars, are argued in the design review
  (Surviving mutants): a row clock gate on the inverted clock, an unreset
  first stage of the enable synchronizer, a restore that reloads the SAID
  every cycle, and an unreset sequencer entry array. Their equivalence runs
  against the frozen RTL found no port that differs but proved nothing
  either. The entry array was proved equivalent by the sign-off command at
  b058b43; since the skid buffer went, its proof runs out of time
  (runs/unused_logic.rst).
- `frames:pointer_past_end` once saw FRAMES_OUT rise by 6 over 6 cuts. Its
  filler bytes were pushed onto the flow's byte stream from the case itself,
  and in the simulator that lost the 9 or 10 bytes still queued of the frame
  before them. The pointer then cut that frame while it was open, and no
  pointer ever lay past a frame end. The stream now adds the filler itself,
  and the case sees two frames out a cut, as the specification now states.
- The desync branch of the aligner stays excluded from coverage, and an
  assertion on it fails every bench run in which it rises. In the intake,
  the landing register's hold arm is never taken, since in every run a word
  moves on in the cycle after it lands. The zero arms of the per-flow read
  guards are not reached, since the intake refuses flow indices past the
  last flow.
- The reset check judges the beat fields only with `blk_valid` and
  `apb_prdata` only on a completed read, which is our reading of the
  specification; `blk_data` is X while idle.
- A counter read that meets a core reset may return the count from just
  before the reset, as the specification says.
- The bench decides contention for the latency figure from the ports, with an
  estimate of the reader's occupancy, and checks KEYSEQ_HOLDS and counter
  reads in traffic against bounds rather than exact values.
