# FUMITORY-MDET

FUMITORY-MDET is the joint 2x2 line-of-sight MIMO detector of a dual-antenna
backhaul modem, built for sky130_fd_sc_hd at 75 MHz. It takes complex T/2
samples from two antennas, separates the two streams with a fractionally
spaced 2x2 equalizer adapted by quantized-error LMS, removes the phase noise of
each transmit oscillator with a decision-directed loop, and turns every symbol
pair into 5-bit LLRs with a max-log detector that refreshes the QR factors of
the residual channel every 64 symbols. Eight 256x32 SRAM macros hold two
codeword buffers that send the LLRs in code-bit order to the LDPC decoder.
Software configures the block over AHB-Lite. The block is one flat level
in two grades built from the same RTL: `mdet`, the released block with three
candidate evaluators (43 cycles a symbol), and `mdet_e4`, the full-rate
grade with four (32 cycles a symbol), a drop-in with the same ports, pins
and die.

![Routed layout](doc/images/mdet_routed.png)

The picture (`make picture_routed`) shows the routed `mdet` of the closing
build of release 1.3, commit `c563c1a`: the eight macros in the north and
south rows, the band of logic between them, the equalizer in the west
region with the register block at its south end, and the core_clk pin in
the north middle channel. The routed `mdet_e4` of the same commit is in
`doc/images/mdet_e4_routed.png`, and the placements with the spare cells
marked in `doc/images/mdet_spares.png` and `doc/images/mdet_e4_spares.png`.

## Targets and results

Both levels are **signed off**. `make signoff LEVEL=mdet` and
`make signoff LEVEL=mdet_e4` on clean checkouts of commit `59eb6b5`, the
build commit of release 1.3.1, gave `SIGNOFF PASS mdet: 29 passed` and
`SIGNOFF PASS mdet_e4: 29 passed`, and all seven of the project's own
checks beside sign-off passed for each level. Their layouts are those of
release 1.3 (commit `c563c1a`): the same `final.def` and the same recorded
figures in `runs/signoff.csv`. `signoff run --release` on the same builds
passed for both, 30 checks each. The figures below come from those runs
(records "Sign-off with spare cells and release 1.3" and "Gate changes by
scan capture and release 1.3.1" in `runs/`); later commits change
documents, the proofs' scripts and the format of the change's report,
none of them an input of the level builds. `doc/release_notes.rst` describes both releases.

| Target | Specification | `mdet` | `mdet_e4` | Status |
|---|---|---|---|---|
| core_clk setup | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | +0.527 ns | +0.577 ns | met |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.099 ns (shift, ff) | +0.125 ns (shift, ff) | met |
| hclk, scan_clk | 20 ns, 40 ns in shift mode | met | met | met |
| core_clk insertion delay | at most 3.5 ns at ss | 3.162 ns (own script) | 3.162 ns (own script) | met |
| core_clk skew | at most 0.6 ns at ss | 0.231 ns | 0.280 ns | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns in the constraints | no pin over | no pin over | met |
| Clock pin slew | at most 150 ps at tt | 118.6 ps | 126.5 ps | met |
| Port budgets | west 5.3 ns, east 6.7 ns, south 9 ns | met | met | met |
| Throughput | `mdet` at most 43, `mdet_e4` at most 32 cycles a symbol | 43 | 32 (2.34 Mbaud a stream) | met |
| Size | 76,000 synthesized cells at most | 65,475 (0.628 mm2), 78,349 placed | 70,506 (0.674 mm2), 84,607 placed | met |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | 48.3% in the released outline | `mdet_e4` not met: the grade keeps the released die |
| Outline | die at most 3,181,200 um2, width over height 1.8 to 2.2 | 2,511.48 x 1,266.64 um, 1.98 | the same die | met |
| Routing layers | signals met1 to met4, met5 power | 0 router violations, 0 antenna faults | 0, 0 | met |
| DRC and LVS | the kit's decks | 0 markers, LVS clean (SRAM as a black box) | 0 markers, LVS clean | met |
| Static IR drop | at most 3% per rail, 6 mW per SRAM | 0.037% | 0.037% | met |
| Power on the workload | | 121.6 mW (estimate: typical SRAM view) | 129.3 mW (estimate) | |
| LLR stream against the IHP reference | bit-identical on the workload | 2,048 of 2,048 words, four and two states | 2,048 of 2,048 words | met |
| Bench, coverage, mutants | sign-off's bars | 99.3% lines, 98.2% branches, 100% and 90% of mutants | 99.3%, 98.7%, 96.7% and 90% | met |
| Single-gate changes in the detector (own check) | every drawn change caught | 24 of 24 (bench runs 24) | 24 of 24 (bench runs 22, scan capture 20) | met; the two changes that only the scan run catches are proved redundant in operation |
| Spare cells | about 1 to 2% of the synthesized area | 82 groups, 9,337 um2, 1.49% | the same groups, 1.38% | met |
| Metal-only change (drawn) | frozen, equiv, routing, antenna, DRC, LVS, slack, electrical, clocks | all pass but frozen li1 (open, tool), 0 cells added, removed or moved | not tried | met on `mdet`, li1 by the own mask check |

The grade starts at 48.3% utilization instead of the statement of work's
45%, because it keeps the released outline so that it can take the
released block's place. It routed clean on met1 to met4 with all other
targets met. The routed core_clk insertion delay is also within the aim of
3.35 ns that leaves room for a later change of placement.

## What is closed and what is open

The RTL is frozen at commit `5e16bbc`: 0.628 mm2 of synthesized standard
cells with three evaluators, which the plan's 45% utilization turns into a
core of 2,491 by 1,246 um and a die of 2,511 by 1,267 um (3.18 mm2). The
grade changes only the macro that sets the evaluator count. Release 1.3
keeps the synthesized netlists of release 1.2 byte for byte.

Closed: the specification and the bit-exact model, the RTL with both kit
wrappers, the twelve-run self-checking bench at three and four evaluators,
the constraints for the functional and shift modes, synthesis for sky130 and
the IHP reference of both levels with their timing reports, the floorplan,
power grid, scan chains, 82 groups of spare cells in both levels, the
core_clk distribution with leaf clock gates, routing, GDS, the hand-off
views of both levels (`make views`, `make views LEVEL=mdet_e4`), the LLR
comparison with the IHP reference, sign-off of both levels, the
single-gate change check with its scan capture run, and a drawn metal-only
change on `mdet` (`make eco_metal LEVEL=mdet`: 27 spare cells reconnected,
no cell added, removed or moved; record "Metal-only change: interrupt
gap"). The drawn change is not part of the released function. Each level
is flat, so flat timing across a hierarchy does not apply.

Open: sign-off's frozen check of the metal-only change counts the li1 pad
of each new mcon via as a li1 change (52 on the drawn change), because it
compares routed shapes and not the merged mask; the pads lie inside the
cells' li1 pins. This stands in `signoff/pending` as a fault of the
command, and the change's own mask check, which compares the merged li1 and
licon masks and every cell instance with the release's, stands in for it.
Power and every path through an SRAM rest on the macro's typical view and
are estimates; the integration notes give what a characterized macro must
meet. Two control mutants in the channel tracker survive in both levels,
because no legal input reaches them, and on `mdet_e4` a third, a repeated
QPSK candidate of evaluator 3 that changes no output, which a unit test
catches instead. On `mdet_e4` two of the drawn single-gate changes are
caught by the scan capture run only: they are proved redundant in
functional operation at four evaluators, so no bench run can show them. The
IHP reference misses recovery by 4.14 ns on its unbuffered core reset net in
both levels, since it is not laid out. A metal-only change of `mdet_e4` has
no sign-off configuration yet.

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, Yosys with SymbiYosys and Yices (for the proofs), Python 3, and
the `signoff` command, which is the project's
sign-off. The team's synthesis, layout, simulation and equivalence tools are
named in `tools/`, whose README gives their versions and the step each one
runs.

| Command | What it does |
|---|---|
| `make ci` | the checks that every landing runs, for both levels, each ending in `N passed, N failed` |
| `make synth` | synthesis into `build/mdet/synth.v` (`LEVEL=mdet_e4`: `build/mdet_e4/synth.v`) |
| `make ihp` | the IHP reference synthesis |
| `make place` | floorplan, detailed placement and the spare cells |
| `make finish gds views` | clock trees, routing, fill, GDS and the hand-off views (`make handoff` is the same as `views`) |
| `make ihp_report` | timing of the IHP reference at IHP's slow corner |
| `make compare_ihp` | the LLR stream of the IHP reference against the routed netlist |
| `make gate_faults` | single-gate changes in the detector netlist against the bench runs and a scan capture run |
| `make formal_lanes` | proof that two sorting-network muxes see equal data at four evaluators (`formal_lanes_netlist`: on both routed netlists) |
| `make signoff` | every result from a clean checkout, then sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make eco_metal` | the drawn metal-only change in `eco/` on the routed `mdet`, then its sign-off |
| `make sram_budget` | what a characterized SRAM view must meet on the routed layout |
| `make spares_picture` | the placement picture with the spare cells marked |

Every command takes `LEVEL=mdet` (the default) or `LEVEL=mdet_e4`, which
chooses the build folder `build/LEVEL` and the sign-off configuration
`signoff/LEVEL.toml`. `build/` is where every result goes; it may be a link
to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table, the test plan and the release notes. CI
(`.ci/run`, `make ci`) runs the flow for both levels through the spare cell
stage and the floorplan check, the drawn change's directed test on the
patched RTL, and the RTL proof of `make formal_lanes` for `mdet_e4`; the
layout of the change is built only by `make eco_metal`, and routing and
sign-off only by `make signoff`.
