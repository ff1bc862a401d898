# FUMITORY-MDET

FUMITORY-MDET is the joint 2x2 line-of-sight MIMO detector of a dual-antenna
backhaul modem, built for sky130_fd_sc_hd at 75 MHz. It takes complex T/2
samples from two antennas, separates the two streams with a fractionally
spaced 2x2 equalizer adapted by quantized-error LMS, removes the phase noise of
each transmit oscillator with a decision-directed loop, and turns every symbol
pair into 5-bit LLRs with a max-log detector that refreshes the QR factors of
the residual channel every 64 symbols. SRAM macros hold two codeword
buffers that send the LLRs in code-bit order to the LDPC decoder. Software
configures the block over AHB-Lite. The block is one flat level, built from
the same RTL in three levels: `mdet`, the released block with three
candidate evaluators (43 cycles a symbol) and eight 256x32 macros;
`mdet_e4`, the full-rate grade with four evaluators (32 cycles a symbol), a
drop-in with the same ports, pins and die; and `mdet_m4`, the compact
derivative of `mdet` with four 512x32 macros in a die 16% smaller, with the
same ports and interface edges but its own pin positions.

![Routed layout of mdet_m4](doc/images/mdet_m4_routed.png)

The picture (`make picture_routed LEVEL=mdet_m4`) shows the routed
`mdet_m4` of the closing build of release 1.4, commit `b147e69`, whose
layout release 1.4.1 keeps: the four
macros flush with the north and south edges, aligned east with one channel
in each row, the west region with the equalizer and the detector, the band
with the bit minimums and the buffer, and the core_clk pin on the north
edge above the west region. The routed `mdet` and `mdet_e4` are in
`doc/images/mdet_routed.png` and `doc/images/mdet_e4_routed.png`, the
placements with the spare cells marked in `doc/images/*_spares.png`, and the
congestion map of the derivative's first global route in
`doc/images/mdet_m4_congestion.png`.

## Targets and results

Release 1.4.1 is the signed-off release of all three levels (tag `v1.4.1`).
`make signoff SIGNOFF_FLAGS=--record` with `LEVEL=mdet`, `mdet_e4` and
`mdet_m4` on clean checkouts of its build commit `f1788be` gave `SIGNOFF
PASS` (29 checks each), and all seven of the project's own checks beside
sign-off passed on every level (record "Closing runs of release 1.4.1" in
`runs/`). The table gives those figures. The main branch has moved on to
release 1.5, which gates clocks to cut the workload power and is not
released yet, so the table does not describe the branch's head. Its closing
runs, from commit `8b88d14`, and what is left open are in the next section;
`runs/signoff.csv` holds their figures.
`doc/release_notes.rst` describes each release.

| Target | Specification | `mdet` | `mdet_e4` | `mdet_m4` | Status |
|---|---|---|---|---|---|
| core_clk setup | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | +0.527 ns | +0.577 ns | +0.497 ns | met |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.099 ns (shift, ff) | +0.125 ns (shift, ff) | +0.125 ns (ff) | met |
| hclk, scan_clk | 20 ns, 40 ns in shift mode | met | met | met | met |
| core_clk insertion delay (clock report) | at most 3.5 ns at ss | 3.162 ns | 3.162 ns | 2.970 ns | met |
| core_clk skew (clock report) | at most 0.6 ns at ss | 0.231 ns | 0.280 ns | 0.212 ns | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns in the constraints | no pin over | no pin over | no pin over | met |
| Clock pin slew | at most 150 ps at tt | 118.6 ps | 126.5 ps | 129.0 ps | met |
| Port budgets | west 5.3 ns, east 6.7 ns, south 9 ns | met | met | met | met |
| Throughput | `mdet`, `mdet_m4` at most 43, `mdet_e4` at most 32 cycles a symbol | 43 | 32 (2.34 Mbaud a stream) | 43 | met |
| Size | 76,000 synthesized cells at most | 65,475 (0.628 mm2), 78,349 placed | 70,506 (0.674 mm2), 84,607 placed | 64,755 (0.624 mm2), 73,162 placed | met |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | 48.3% in the released outline | 44.9% | `mdet_e4` not met: the grade keeps the released die |
| Outline | die at most 3,181,200 um2 (`mdet_m4`: 2,750,000), width over height 1.8 to 2.2 | 2,511.48 x 1,266.64 um, 1.98 | the same die | 2,385.90 x 1,122.48 um (2,678,125 um2), 2.13 | met |
| Routing layers | signals met1 to met4, met5 power | 0 router violations, 0 antenna faults | 0, 0 | 0, 0 | met |
| DRC and LVS | the kit's decks | 0 markers, LVS clean (SRAM as a black box) | 0 markers, LVS clean | 0 markers, LVS clean | met |
| Static IR drop | at most 3% per rail, 6 mW per SRAM (`mdet_m4`: 9 mW) | 0.037% | 0.037% | 0.053% | met |
| Power on the workload (sign-off's `power_mw`) | from release 1.5: 109.2, 115.4 and 92.5 mW at most | 121.6 mW (estimate: typical SRAM view) | 129.3 mW (estimate) | 104.6 mW (estimate), 44.4 mW in the macros, 17.1 mW clock | over, the target is release 1.5's |
| LLR stream against `mdet`'s IHP reference (`mdet_e4`: its own) | bit-identical on the workload | 2,048 of 2,048 words, four and two states | 2,048 of 2,048 words | 2,048 of 2,048 words | met |
| Bench, coverage, mutants | sign-off's bars | 99.3% lines, 98.2% branches, 100% and 90% of mutants | 99.3%, 98.7%, 96.7% and 90% | 99.3%, 98.2%, 100% and 90% | met |
| Single-gate changes in the detector (own check) | every drawn change caught; one caught only by scan capture must be proved redundant | 24 of 24 (bench runs 24) | 24 of 24 (bench runs 22, the two others proved redundant on the routed netlist) | 24 of 24 (bench runs 24) | met |
| Spare cells | about 1 to 2% of the synthesized area | 82 groups, 9,337 um2, 1.49% | the same groups, 1.38% | 82 groups on the level's own grid | met |
| Metal-only change (drawn) | frozen, equiv, routing, antenna, DRC, LVS, slack, electrical, clocks, views | all pass but frozen li1 (open, tool: 43 pads inside the pins), 0 cells added, removed or moved, views written | not tried | not tried | met on `mdet`, li1 by the own mask check |

The grade starts at 48.3% utilization instead of the statement of work's
45%, because it keeps the released outline so that it can take the
released block's place. The derivative's west region, which holds the
equalizer and all of the detector but its bit minimums, routed clean at
0.695 density of its rows, so it has little room for a later change of
logic there (record "Compact derivative: floorplan split and first routed
layout").

### Release 1.5, in progress

Release 1.5 recovers power in every level and keeps each level's die,
macro placements and regions, and the pins of `mdet` and `mdet_e4`, so that
it can replace release 1.4.1 as it stands. The target is sign-off's `power_mw` on the locked workload at most
109.2 mW for `mdet`, 115.4 mW for `mdet_e4` and 92.5 mW for `mdet_m4`, a
fifth less standard-cell power than release 1.4.1 with the macro power that
the limits count unchanged. Three changes make it, each in the plan's
section Power:

- Each SRAM macro is clocked through a gate whose enable is its select. A
  bank is selected in about one cycle of a hundred, and the macro's view
  charges the same energy for every clock edge, so this takes 11.4 mW off
  `mdet` and 8.1 mW off `mdet_m4`.
- 76 clock gates clock 2,387 flip-flops of the channel tracker, the two
  phase trackers and the QR unit only in the cycles that load them
  (`make hold_share` measures each bank's load share).
- The clock tree's leaves are sized to their load.

Each level keeps its released core, fence sizes and die, and `mdet` and
`mdet_e4` keep their released pin positions. `mdet_m4` places its own pins:
with the released positions, global placement of the gated netlist leaves
78 cells outside their fences, which the floorplan check fails. The clock
tree's leaves hold at most 20 clock pins, and the clock tree step repairs
hold before setup as well as after.

`make signoff SIGNOFF_FLAGS=--record` on clean checkouts of commit
`8b88d14` (record "Closing runs of release 1.5 with every drawn gate change
caught or proved") gave these figures. Power is sign-off's on the typical
corner, with the macros on their typical view, so it is an estimate.

| Figure | `mdet` | `mdet_e4` | `mdet_m4` |
|---|---|---|---|
| Sign-off verdict | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| `power_mw` (target) | 100.01 mW (109.2) | 109.45 mW (115.4) | 87.74 mW (92.5) |
| Setup at ss, worst hold | +0.600 ns, +0.098 ns | +0.699 ns, +0.101 ns | +0.626 ns, +0.115 ns |
| Insertion delay, skew (clock report) | 3.287 ns, 0.241 ns | 3.243 ns, 0.256 ns | 3.040 ns, 0.224 ns |
| Sign-off's skew figure (scan_clk, shift) | 0.229 ns | 0.280 ns | 0.235 ns |
| Single-gate changes (own check) | 23 of 24 by bench runs, one proved redundant | 24 of 24 by bench runs | 23 of 24 by bench runs, one proved redundant |
| Own checks | 7 of 7 | 7 of 7 | 7 of 7 |

The first closing runs (commit `9b6d8ad`, record "First closing runs of
release 1.5") put the standard cells' power 12% to 16% under release 1.4.1
and the macros' typical-view power at 0.20 to 0.24 mW, against 8.36 to
11.58 mW in release 1.4.1. Sign-off's own skew figure is the spread of
scan_clk in shift mode, not the limit's core_clk figure, which the clock
report gives.

Release 1.5 is not released: `signoff run --release` for each level, the
drop-in comparison with release 1.4.1, the metal-only change drawn again on
the new layout of `mdet` and the power report of the new builds have not
been run.

Sign-off takes much of a machine's memory. In the first closing runs the sign-off of
`mdet_e4` reached 22.3 GiB (PSS of all its processes, `scripts/peak_memory.py`)
about 22 minutes in, and with three sign-offs and the own checks of three
levels side by side on a 47 GB machine the kernel ended one of them. Run
at most two levels' `make signoff` at once on such a machine, and give a
third 24 GB more.

## What is closed and what is open

The RTL is frozen at commit `5e16bbc`: 0.628 mm2 of synthesized standard
cells with three evaluators, which the plan's 45% utilization turns into a
core of 2,491 by 1,246 um and a die of 2,511 by 1,267 um (3.18 mm2). The
grade changes only the macro that sets the evaluator count. The derivative
adds only the preprocessor macro `MDET_SRAM_WORDS`, which picks the macro
depth and the new wrapper `mdet_sram_512x32`; without it the RTL elaborates
as released, and release 1.4 keeps the synthesized netlists of release 1.2
byte for byte. Release 1.5 lifts the freeze for the clock gates alone
(commits `18a926e` and `a0cab1e`), and keeps the released cores and fences,
so the synthesized area fell to 0.618 mm2 in `mdet` while the die
stays.

Closed: the specification and the bit-exact model, the RTL with the kit
wrappers, the twelve-run self-checking bench at three and four evaluators
and with either macro depth, the constraints for the functional and shift
modes, synthesis for sky130 and the IHP reference with its timing reports,
the floorplans, power grids, scan chains, 82 groups of spare cells in each
level, the core_clk distribution with leaf clock gates, routing, GDS, the
hand-off views of the three levels (`make views LEVEL=...`), the LLR
comparison with the IHP reference, sign-off of the three levels, the
single-gate change check with its scan capture run and its list of
proved-redundant changes, and a drawn metal-only change on `mdet` with its
hand-off views (`make eco_metal LEVEL=mdet`: 27 spare cells reconnected, no
cell added, removed or moved; record "Metal-only change: interrupt gap").
The drawn change is not part of the released function. Each level is flat,
so flat timing across a hierarchy does not apply.

Open in release 1.5: `signoff run --release` for each level, the drop-in
comparison, the metal-only change drawn again on the new layout of `mdet`,
the power report of the new builds, and the released pin positions of
`mdet_m4`. A new mutant survives in every level: the clock into one phase
tracker gate inverted, which moves a register's load half a cycle earlier
with the same data, so no cycle-level test can see it (the bars are met).

Open: sign-off's frozen check of the metal-only change counts the li1 pad
of each mcon via at a place where the release had none as a li1 change (43
on the drawn change), because it compares routed shapes and not the merged
mask; every pad lies inside its cell pin's li1. 27 of them are on spare
outputs, which had no via, and the rest are vias that the router moves to
make way. This stands in `signoff/pending` as a fault of the command, after
three attempts to meet it (record "Metal-only change: li1 pads of the frozen
check"), and the change's own mask check, which compares the merged li1 and
licon masks and every cell instance with the release's, stands in for it.
Power and every path through an SRAM rest on the macros' typical views and
are estimates; the integration notes give what characterized macros must
meet. Two control mutants in the channel tracker survive in every level,
because no legal input reaches them, and on `mdet_e4` a third, a repeated
QPSK candidate of evaluator 3 that changes no output, which a unit test
catches instead. The IHP reference misses recovery by 4.14 ns on its
unbuffered core reset net, since it is not laid out. Metal-only changes of
`mdet_e4` and `mdet_m4` have no sign-off configuration yet.

The single-gate change check runs, at 43 cycles a symbol, the workload and
detector runs and five directed cases: `detector_strong`, `detector_edges`,
`detector_weak` (in the modchange run, because it changes the
constellation between adjacent pairs), `detector_margins` (slicer products
near a threshold at another reciprocal, and LLR differences on one bit of
the clamp) and `detector_faint` (close running minimums through a weak
channel). Each case reaches changes that the runs before it missed
(verification plan, Gate changes). On the routed netlists of `8b88d14`
the bench runs catch 23 of 24 changes of `mdet` and of `mdet_m4`, and the
change left on each is proved redundant on its netlist. The case
`detector_weak` showed that a QPSK pair right after any other pair finishes
its minimums one cycle after the earlier pair's LLR hold ends, so the output
hold count has no cycle to spare there. The design meets it, and a hold
count two cycles too long would drop LLRs.

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, Yosys with SymbiYosys and Yices (for the proofs), Python 3, and
the `signoff` command, which is the project's
sign-off. The team's synthesis, layout, simulation and equivalence tools are
named in `tools/`, whose README gives their versions and the step each one
runs.

| Command | What it does |
|---|---|
| `make ci` | the checks that every landing runs: the model tests once, then the three levels, each ending in `N passed, N failed` |
| `make ci-level` | one level's landing checks, with the model tests unless `CI_MODEL_TESTS=ran` says that they already ran |
| `make model_tests` | the model tests, which are the same for every level |
| `make synth` | synthesis into `build/LEVEL/synth.v` |
| `make ihp` | the IHP reference synthesis |
| `make place` | floorplan, detailed placement and the spare cells |
| `make finish gds views` | clock trees, routing, fill, GDS and the hand-off views (`make handoff` is the same as `views`) |
| `make ihp_report` | timing of the IHP reference at IHP's slow corner |
| `make compare_ihp` | the LLR stream of the IHP reference against the routed netlist |
| `make gate_faults` | single-gate changes in the detector netlist against the bench runs and a scan capture run |
| `make formal_lanes` | proof that two sorting-network muxes see equal data at four evaluators (`formal_lanes_netlist`: on the routed netlists, and that the listed changes of those cells are redundant) |
| `make formal_unused_lane` | proof that the fourth sorted lane at three evaluators holds the unused lane (`formal_unused_lane_netlist`: that the changes listed for the level with it are redundant on its routed netlist) |
| `make formal_tie_lane_netlist` | proof on the routed netlist that each change listed with it for the level, in stage 2 or 3 of the sort, gives every register beyond those stages the same next state |
| `make signoff` | every result from a clean checkout, then sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make power_report` | the workload's power on the routed layout, by class, clock tree level and unit, with sign-off's parasitics at the typical corner |
| `make eco_metal` | the drawn metal-only change in `eco/` on the routed `mdet`, its sign-off and its hand-off views |
| `make congestion_map` | the congestion map of the global route and the nets across the band's mouth |
| `make sram_budget` | what a characterized SRAM view must meet on the routed layout |
| `make hold_share` | the load share of every clock-gated register bank on the workload, and the clock power its gate saves, priced from the sign-off folder `RELEASED` |
| `make spares_picture` | the placement picture with the spare cells marked |
| `scripts/peak_memory.py --out FILE -- COMMAND` | runs a command in its own process group and reports the peak of the total memory of its processes (PSS, sampled every 2 s) |

Every command takes `LEVEL=mdet` (the default), `LEVEL=mdet_e4` or
`LEVEL=mdet_m4`, which chooses the build folder `build/LEVEL` and the sign-off configuration
`signoff/LEVEL.toml`. `build/` is where every result goes; it may be a link
to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table, the test plan and the release notes. CI
(`.ci/run`, `make ci`) runs the model tests once, since neither the model
nor the case files depend on the level, and then, for each of the three
levels, the unit harnesses, sign-off's lock, design, bench, coverage and
mutant checks, the four-state run, the flow through the spare cell stage with the
floorplan check, scan shift, equivalence, early sign-off and the drawn
change's directed test on the patched RTL, and the RTL proof of `make
formal_lanes` for `mdet_e4`. For `mdet_m4` that is the S = 43 case set
with the 512-word bench model and its floorplan, and the RTL proof of
`make formal_unused_lane`. The layout of the change
is built only by `make eco_metal`, and routing and sign-off only by `make
signoff`. The model tests take about 6 minutes, most of that in
regenerating every case and comparing it byte for byte. A clean run of
`.ci/run` on `d9fd686` passed the model tests once and 9, 10 and 10 steps
on the three levels in 36 minutes at the default `THREADS=8`. Before, with
the model tests on every level, a clean run on `5fb77b7` took 72 minutes
beside the closing runs.
