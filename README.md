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
`08e9840`: the eight macros in the north and south rows, the band of logic
between them, the equalizer in the west region with the register block at
its south end, and the core_clk pin in the north middle channel.

## Targets and results

The block is **not signed off**. The last whole sign-off run, on a clean
build of commit `08e9840`, passed 27 checks, left electrical (four pins) and
record open, and failed clocks only on a pending row that it made stale,
which is now removed. The project's clock report fails the insertion limit.
Every open item stands in `signoff/pending` with its figure. Figures come
from that run (record "Sign-off after the scan enable tree" in `runs/`).

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup | 13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | +0.659 ns worst slack, both modes, every corner | met |
| Hold at ss and ff | 50 ps uncertainty | +0.094 ns worst (shift, ff), +0.105 ns (func, ff) | met |
| hclk, scan_clk | 20 ns, 40 ns in shift mode | met in both modes at every corner | met |
| core_clk insertion delay | at most 3.5 ns at ss | 3.677 ns (latest sink), 3.202 ns mean | open |
| core_clk skew | at most 0.6 ns at ss | 0.556 ns (own script), 0.530 ns (sign-off's figure) | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns in the constraints | 4 pins over at ss (0.833 ns), the constant ports hreadyout and hresp | open |
| Clock pin slew | at most 150 ps at tt | 145.5 ps | met |
| Throughput | at most 43 cycles a symbol | 43 (`FIGURE cycles_per_symbol 43`, workload run) | met |
| Size | 38,000 cells planned, 76,000 ceiling | 65,475 cells synthesized, 0.628 mm2; 75,549 placed | within the ceiling, 1.7 times the plan |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | met |
| Outline | about twice as wide as tall | core 2,491 x 1,246 um, die 2,511 x 1,267 um (3.18 mm2) | met |
| Routing layers | signals met1 to met4, met5 power | met1 to met4, 0 router violations, 0 antenna faults | met |
| DRC and LVS | the kit's decks | 0 markers, LVS clean | met |
| Static IR drop | at most 3% per rail, 6 mW per SRAM | 0.037% (0.67 mV), every met5 strap fed at its pins | met |
| Power on the workload | | 117.1 mW, 59.6 mW of it in the macros (estimate: typical SRAM view) | |
| LLR stream against the IHP reference | bit-identical on the workload | 2,048 of 2,048 words equal, routed sky130 against IHP synthesis | met |
| Bench, coverage, mutants | sign-off's bars | 12 runs pass, 99.3% lines, 98.2% branches, 96.7% and 90% of mutants | met |

## What is closed and what is open

The RTL is frozen at commit `5e16bbc`: 0.628 mm2 of synthesized standard
cells with three evaluators, which the plan's 45% utilization turns into a
core of 2,491 by 1,246 um and a die of 2,511 by 1,267 um (3.18 mm2). Later
RTL changes need a reason from a report, a review or a failing test.

Closed: the specification and the bit-exact model, the RTL with both kit
wrappers, the twelve-run self-checking bench at three and four evaluators,
the constraints for the functional and shift modes, synthesis for sky130 and
the IHP reference, the floorplan, power grid, scan chains, clock trees,
routing, GDS and hand-off views, and the LLR comparison with the IHP
reference. The block is one level, so flat timing across a hierarchy does not
apply.

Open: the core_clk tree's insertion delay, the slew of the two constant AHB
outputs, the recorded figures of a whole run, and so sign-off. The cell count is about 1.7 times the plan.
Power and every path through an SRAM rest on the macro's typical view and
are estimates.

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
| `make finish gds views` | clock trees, routing, fill, GDS and the hand-off views |
| `make signoff` | every result from a clean checkout, then sign-off and the project's own checks |
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |

`build/` is where every result goes; it may be a link to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table and the test plan.
