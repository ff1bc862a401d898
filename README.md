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
build of commit `79198d6`, the same layout as releases 1.0 and 1.1: the
eight macros in the north and south rows, the band of logic between them,
the equalizer in the west region with the register block at its south end,
and the core_clk pin in the north middle channel. The routed `mdet_e4` of
the same commit is in `doc/images/mdet_e4_routed.png`.

## Targets and results

Both levels are **signed off**. `make signoff LEVEL=mdet` and
`make signoff LEVEL=mdet_e4` on clean checkouts of commit `79198d6` gave
`SIGNOFF PASS mdet: 29 passed` and `SIGNOFF PASS mdet_e4: 29 passed`,
recorded their figures in `runs/signoff.csv`, and all seven of the
project's own checks beside sign-off passed for each level (record "Sign-off
of the full-rate grade and release 1.2" in `runs/`). `signoff run --release`
on the same builds passed for both, 30 checks each with the records. `signoff/pending` is
empty. The figures below come from those runs. `doc/release_notes.rst`
describes release 1.2.

| Target | Specification | `mdet` | `mdet_e4` | Status |
|---|---|---|---|---|
| core_clk setup | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | +0.705 ns | +0.715 ns | met |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.066 ns (shift, ff) | +0.093 ns (shift, ff) | met |
| hclk, scan_clk | 20 ns, 40 ns in shift mode | met | met | met |
| core_clk insertion delay | at most 3.5 ns at ss | 3.418 ns (own script) | 3.040 ns (own script) | met |
| core_clk skew | at most 0.6 ns at ss | 0.316 ns | 0.274 ns | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns in the constraints | no pin over | no pin over | met |
| Clock pin slew | at most 150 ps at tt | 138.2 ps | 137.8 ps | met |
| Port budgets | west 5.3 ns, east 6.7 ns, south 9 ns | met | met | met |
| Throughput | `mdet` at most 43, `mdet_e4` at most 32 cycles a symbol | 43 | 32 (2.34 Mbaud a stream) | met |
| Size | 76,000 synthesized cells at most | 65,475 (0.628 mm2), 77,543 placed | 70,506 (0.674 mm2), 83,444 placed | met |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | 48.3% in the released outline | `mdet_e4` not met: the grade keeps the released die |
| Outline | die at most 3,181,200 um2, width over height 1.8 to 2.2 | 2,511.48 x 1,266.64 um, 1.98 | the same die | met |
| Routing layers | signals met1 to met4, met5 power | 0 router violations, 0 antenna faults | 0, 0 | met |
| DRC and LVS | the kit's decks | 0 markers, LVS clean (SRAM as a black box) | 0 markers, LVS clean | met |
| Static IR drop | at most 3% per rail, 6 mW per SRAM | 0.037% | 0.037% | met |
| Power on the workload | | 121.8 mW (estimate: typical SRAM view) | 130.4 mW (estimate) | |
| LLR stream against the IHP reference | bit-identical on the workload | 2,048 of 2,048 words, four and two states | 2,048 of 2,048 words | met |
| Bench, coverage, mutants | sign-off's bars | 99.3% lines, 98.2% branches, 100% and 90% of mutants | 99.3%, 98.7%, 96.7% and 90% | met |
| Single-gate changes in the detector (own check) | every drawn change caught | 24 of 24 | 24 of 24 | met |

The grade starts at 48.3% utilization instead of the statement of work's
45%, because it keeps the released outline so that it can take the
released block's place. It routed clean on met1 to met4 with all other
targets met.

## What is closed and what is open

The RTL is frozen at commit `5e16bbc`: 0.628 mm2 of synthesized standard
cells with three evaluators, which the plan's 45% utilization turns into a
core of 2,491 by 1,246 um and a die of 2,511 by 1,267 um (3.18 mm2). The
grade changes only the macro that sets the evaluator count.

Closed: the specification and the bit-exact model, the RTL with both kit
wrappers, the twelve-run self-checking bench at three and four evaluators,
the constraints for the functional and shift modes, synthesis for sky130 and
the IHP reference of both levels with their timing reports, the floorplan,
power grid, scan chains, the core_clk distribution with leaf clock gates,
routing, GDS, the hand-off views of both levels (`make views`,
`make views LEVEL=mdet_e4`), the LLR comparison with the IHP reference, and
sign-off of both levels. Each level is flat, so flat timing across a
hierarchy does not apply.

Open: power and every path through an SRAM rest on the macro's typical view
and are estimates. Two control mutants in the channel tracker survive in
both levels, because no legal input reaches them, and on `mdet_e4` a third,
a repeated QPSK candidate of evaluator 3 that changes no output, which a
unit test catches instead. The drawn comparator change in the bit minimums
of `mdet` is caught by one LLR word only, through a near-tie that the second
detector case's channel gives rather than one that is placed. The IHP
reference misses recovery by 4.14 ns on its unbuffered core reset net in
both levels, since it is not laid out.

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, Python 3, and the `signoff` command, which is the project's
sign-off. The team's synthesis, layout, simulation and equivalence tools are
named in `tools/`, whose README gives their versions and the step each one
runs.

| Command | What it does |
|---|---|
| `make ci` | the checks that every landing runs, for both levels, each ending in `N passed, N failed` |
| `make synth` | synthesis into `build/mdet/synth.v` (`LEVEL=mdet_e4`: `build/mdet_e4/synth.v`) |
| `make ihp` | the IHP reference synthesis |
| `make place` | floorplan to detailed placement |
| `make finish gds views` | clock trees, routing, fill, GDS and the hand-off views (`make handoff` is the same as `views`) |
| `make ihp_report` | timing of the IHP reference at IHP's slow corner |
| `make compare_ihp` | the LLR stream of the IHP reference against the routed netlist |
| `make gate_faults` | single-gate changes in the detector netlist against the bench |
| `make signoff` | every result from a clean checkout, then sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |

Every command takes `LEVEL=mdet` (the default) or `LEVEL=mdet_e4`, which
chooses the build folder `build/LEVEL` and the sign-off configuration
`signoff/LEVEL.toml`. `build/` is where every result goes; it may be a link
to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table, the test plan and the release notes.
