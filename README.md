# FUMITORY-MDET

FUMITORY-MDET is the joint 2x2 line-of-sight MIMO detector of a dual-antenna
backhaul modem, built for sky130_fd_sc_hd at 75 MHz. It takes complex T/2
samples from two antennas, separates the two streams with a fractionally
spaced 2x2 equalizer adapted by quantized-error LMS, removes the phase noise of
each transmit oscillator with a decision-directed loop, and turns every symbol
pair into 5-bit LLRs with a max-log detector that refreshes the QR factors of
the residual channel every 64 symbols. Eight 256x32 SRAM macros hold two
codeword buffers that send the LLRs in code-bit order to the LDPC decoder.
Software configures the block over AHB-Lite. The block is one flat level,
`mdet`, built with three candidate evaluators (43 cycles a symbol).

![Routed layout](doc/images/mdet_routed.png)

The picture (`make picture_routed`) shows the routed design of commit
`c36771a`, the release build (the same layout as `00a39a9`): the eight macros in the north and south rows,
the band of logic between them, the equalizer in the west region with the
register block at its south end, and the core_clk pin in the north middle
channel.

## Targets and results

The block is **signed off**: `make signoff` on a clean checkout of commit
`c36771a` gave `SIGNOFF PASS mdet: 29 passed`, recorded its figures in
`runs/signoff.csv`, and all eight of the project's own checks beside
sign-off passed (record "Closing run with the second detector case" in
`runs/`). `signoff/pending` is empty. The figures below come from that run.
`doc/release_notes.rst` describes release 1.1.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | +0.705 ns worst slack, both modes, every corner | met |
| Hold at ss, tt and ff | 50 ps uncertainty | +0.066 ns worst (shift, ff), +0.107 ns (func, ff) | met |
| hclk, scan_clk | 20 ns, 40 ns in shift mode | met in both modes at every corner | met |
| core_clk insertion delay | at most 3.5 ns at ss | 3.418 ns (latest sink, own script), 3.065 ns mean | met |
| core_clk skew | at most 0.6 ns at ss | 0.316 ns (own script) | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns in the constraints | no pin over | met |
| Clock pin slew | at most 150 ps at tt | 138.2 ps | met |
| Throughput | at most 43 cycles a symbol | 43 (`FIGURE cycles_per_symbol 43`, workload run) | met |
| Size | 65,475 cells planned (first synthesis), 76,000 ceiling | 65,475 cells synthesized, 0.628 mm2; 77,543 placed with scan, clock tree and repair | met |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | met |
| Outline | die at most 3,181,200 um2, width over height 1.8 to 2.2 | die 2,511.48 x 1,266.64 um (3,181,141 um2), 1.98 | met |
| Routing layers | signals met1 to met4, met5 power | met1 to met4, 0 router violations, 0 antenna faults | met |
| DRC and LVS | the kit's decks | 0 markers, LVS clean (SRAM as a black box) | met |
| Static IR drop | at most 3% per rail, 6 mW per SRAM | 0.037% (0.67 mV), every met5 strap fed at its pins | met |
| Power on the workload | | 121.8 mW, 59.6 mW of it in the macros (estimate: typical SRAM view) | |
| LLR stream against the IHP reference | bit-identical on the workload | 2,048 of 2,048 words equal, routed sky130 against IHP synthesis, in four and two states | met |
| Bench, coverage, mutants | sign-off's bars | 12 runs pass, 99.3% lines, 98.2% branches, 100% and 90% of mutants | met |
| Single-gate changes in the detector (own check) | every drawn change caught | 24 of 24 (workload 19, detector 23) | met |

## What is closed and what is open

The RTL is frozen at commit `5e16bbc`: 0.628 mm2 of synthesized standard
cells with three evaluators, which the plan's 45% utilization turns into a
core of 2,491 by 1,246 um and a die of 2,511 by 1,267 um (3.18 mm2).

Closed: the specification and the bit-exact model, the RTL with both kit
wrappers, the twelve-run self-checking bench at three and four evaluators,
the constraints for the functional and shift modes, synthesis for sky130 and
the IHP reference with its timing report, the floorplan, power grid, scan
chains, the core_clk distribution with leaf clock gates, routing, GDS, the
hand-off views (`make views`), the LLR comparison with the IHP reference,
and sign-off. The block is one level, so flat timing across a hierarchy does
not apply.

Open: power and every path through an SRAM rest on the macro's typical view
and are estimates. Two control mutants in the channel tracker survive,
because no legal input reaches them. The drawn comparator change in the bit
minimums is caught by one LLR word only, through a near-tie that the second
detector case's channel gives rather than one that is placed.

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, KLayout,
Verilator, Python 3, and the `signoff` command, which is the project's
sign-off. The team's synthesis, layout, simulation and equivalence tools are
named in `tools/`, whose README gives their versions and the step each one
runs.

| Command | What it does |
|---|---|
| `make ci` | the checks that every landing runs, ending in `N passed, N failed` |
| `make synth` | synthesis into `build/mdet/synth.v` |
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

`build/` is where every result goes; it may be a link to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table, the test plan and the release notes.
