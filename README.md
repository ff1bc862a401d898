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

![Placed layout](doc/images/mdet_placed.png)

The picture (`make picture`) shows the placed design of commit `ff59392`: the
eight macros in the north and south rows, the band of logic between them, and
the equalizer in the west region with the register block at its south end.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). The block
is **not signed off**: the clock tree, routing, GDS and the full sign-off run
have not been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk | 13.333 ns at ss_100C_1v60, 0.4 ns setup uncertainty, 5% OCV | +0.568 ns worst setup slack, TNS 0, ideal clocks | placement D, `ff59392` |
| hclk, scan_clk | 20 ns, 40 ns (shift) | hclk +5.44 ns at placement; shift mode not timed yet | placement D |
| Hold at ss and ff | 50 ps uncertainty | not run (no clock tree) | |
| core_clk insertion delay and skew | at most 3.5 ns and 0.6 ns | not run (no clock tree) | |
| Throughput | at most 43 cycles a symbol | 43 (`FIGURE cycles_per_symbol 43`) | bench, workload run, `5e16bbc` |
| Size | 38,000 cells planned, 76,000 ceiling | 65,475 cells, 0.628 mm2 | first synthesis, `5e16bbc` |
| Utilization at the floorplan | 45% of the area open to cells | 44.98% | placement D |
| Outline | about twice as wide as tall | core 2,491 x 1,246 um, die 2,511 x 1,267 um | placement D |
| Routing layers | signals met1 to met4, met5 power | set in the flow; not routed yet | |
| Static IR drop | at most 3% per rail, 6 mW per SRAM | not run | |
| LLR stream against the IHP reference | bit-identical on the workload | not run | |
| Bench, coverage, mutants | sign-off's bars | bench 17 of 17 items, coverage and mutants pass | `signoff run --only`, `ff59392` |

## What is closed and what is open

Closed: the specification and the bit-exact model, the full RTL with both kit
wrappers, the twelve-run self-checking bench (every LLR compared with the
model) at three and at four evaluators, the constraints for the functional and
shift modes, synthesis for sky130 and the IHP reference, the floorplan, power
grid, scan replacement and stitching, and a legal detailed placement whose
equivalence with the RTL is proved.

Open: the clock trees, routing, antenna repair, fill, the GDS, the hand-off
views, the full sign-off run in both modes at the slow and fast corners, the
LLR comparison of the IHP reference netlist with the sky130 netlist, and RTL
freeze. The cell count is about 1.7 times the plan.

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
| `make check_floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |

`build/` is where every result goes; it may be a link to a cache folder.

The documents are in `doc/`: the plan (the specification with its floorplan
and clocking), the interface, the unit specifications, the integration notes,
the port note, the review table and the test plan.
