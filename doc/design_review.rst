Design review
=============

The plan in :doc:`plan` was reviewed before design work began. Each finding
below was shown with a concrete failing case, and the plan was fixed for
every one of them. Findings R1 to R11 come from the review of the first
plan. Findings S1 to S6 come from a second review of the fixed plan. C1 to
C5 come from the review of the core_clk distribution, given with the plan
and the clock tree script before its first routed run. L1 to L4 are
findings on the work after the first full pass. A
finding is high when the LLR stream goes wrong, the block hangs, or the
layout cannot be completed, and medium otherwise.

The last column names the testbench run, model test, script or layout run
that covers the finding. :doc:`verification` describes each run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The tap update was timed from slot n (cycle 39 + 12a + k). With
       NUM_EVAL = 3 (S = 43), or at S = 32 when symbol n+1 starts 9 or more
       cycles late, tap (0,0) is written at cycle 41 and read by slot n+1 at
       cycle 43. Symbol n+1 then filters with updated taps and the LLRs no
       longer match the model.
     - The update from e_n runs in slot n+1, timed from that slot's own
       start, after the slot has read each tap for filtering.
     - Bench run jitter (late symbols) compared bit for bit with the model,
       the whole bench at NUM_EVAL = 3 (sign-off of ``mdet``) and at NUM_EVAL = 4 (sign-off of ``mdet_e4``), and
       the equalizer unit test with late and early symbols.
   * - R2
     - high
     - The evaluators are busy in every cycle, so symbol n-1 still reads R
       and 1/r11 until about cycle 40 of slot n while Q^H z of symbol n
       starts at cycle 32. No single swap cycle keeps both symbols on one
       set, so one pair in every 64 mixed the old Q with the new R, which
       is 12 wrong LLRs eight times in a 64-QAM codeword.
     - Two banks of Q, R and 1/r11. Each symbol carries its bank bit from
       Q^H z through the evaluators, and the QR unit writes a bank only
       after its last reader has left.
     - Bench run workload over 16 QR refreshes on a changing channel, and
       the detector unit test across many refreshes with gaps in the symbol
       indices.
   * - R3
     - high
     - The evaluator steps compared the sliced point with u, the first
       layer's term divided by r11. With r11 = 2, r12 = 1, r22 = 0.5 and
       y1' = y2' = 0.6, the exact metrics favour x2 = -1 by 1.20 while the
       listed steps favour +1 by 0.60, so the LLR sign flips.
     - The metric is abs(y2' - r22 x2)^2 + abs(y1' - r12 x2 - r11 x1)^2, with
       r11 x1 formed by shift and add.
     - Model test against exhaustive max-log on random channels
       (``tests/model/test_maxlog.py``, which must fail without the r11 x1
       term) and the bit-exact comparison of every bench run.
   * - R4
     - medium
     - With 16 ring entries, the window of symbol n (12 samples) and
       symbols n+1 and n+2 (4 samples) fill the ring while the update from
       symbol n still reads it. The slack was about half a symbol, and a
       symbol arriving 20 cycles early overran.
     - 20 entries for each antenna (800 flip-flops), with the input rule
       of at least 8 cycles between samples.
     - Bench run jitter, with symbols early by exactly the slack and by one
       sample more.
   * - R5
     - high
     - A dropped symbol shifted the packer by its LLRs, so every later
       codeword was off the transmitter's frame until software re-enabled
       the block.
     - A skipped symbol is written as zero LLRs, so codewords keep their
       length and alignment. The overrun status and counter are set.
     - Bench run jitter checks the zero LLRs at each skipped symbol and
       ``llr_last`` at every codeword end.
   * - R6
     - high
     - hresetn passed through a synchronizer, so the slave stayed in reset
       for 2 to 3 hclk cycles after the port rose. A NONSEQ write in the
       first cycle after the release completed with OKAY and was lost.
     - hresetn is released synchronously by the system and resets the hclk
       registers directly. It is timed as an AHB input, and only its copy
       into core_clk is synchronized.
     - Bench run ahb_reset, with a write and a read-back in the first hclk
       cycle after hresetn rises.
   * - R7
     - high
     - With toggle handshakes, hresetn 20 ns after APPLY cleared the request
       toggle and the held data before the core took them, so the core
       loaded the reset configuration in mid-traffic. core_rst_n alone made
       the core apply a request again or ignore it, depending on the parity
       of a count.
     - Four-phase request and acknowledge, each reset to 0 in its own
       domain, with held data that has no reset. A receiver that leaves
       reset with a request pending takes it again.
     - Bench run apply_resets (each reset alone and both, at minimum
       length, placed throughout an APPLY handshake) and the unit test of
       the registers and crossings.
   * - R8
     - high
     - An APPLY that landed at cycle 45 of a slot changed modulation and
       step sizes in mid-symbol, so a codeword ended inside a pair. The
       landing cycle depended on synchronizer resolution, which the model
       cannot reproduce.
     - The core holds a received configuration as pending and loads it at
       the next codeword boundary, or at once while disabled. STATUS
       records the codeword from which it applies.
     - Bench run modchange, bit for bit against the model, with
       STATUS.APPLIED_CODEWORD checked.
   * - R9
     - high
     - The west region (201 um wide, 0.231 mm2) held the delay lines, taps,
       lanes and the register block at 63% after synthesis, 79% after scan
       and about 88% at the end, where 74% does not route on met1 to met4.
       The band stood at 45%, and the utilization counted the closed
       channels as open.
     - Utilization counts only the area open to standard cells. The core
       grows to about 2,375 by 1,190 um, the west region to about 275 um,
       and the register block moves to its south end beside the band.
     - Per-region density after global placement in the floorplan check,
       and the congestion of the first global route in the run records.
   * - R10
     - high
     - The stage budget took 0.6 ns for clock to output and setup and no
       skew. sdfxtp at ss takes 0.79 + 0.46 ns and 0.6 ns of skew is
       allowed, so a stage of nine adders (10.8 ns, 11.34 ns derated)
       misses by 0.3 to 0.4 ns before wires.
     - 10.4 ns of logic a stage, that is, eight full-adder or mux4 levels.
     - Placed timing at ss with scan flip-flops, clock gates, 5% OCV and
       0.4 ns uncertainty in the first full-size placement, then sign-off
       timing.
   * - R11
     - high
     - The pins of port 1 (``csb1``, ``clk1``, ``addr1``) lie on the macros'
       top and right edges, which R0 and MX place on the core edge. The die
       had no margin, so their tie-off nets had no legal route inside it.
     - The die is the core plus 10 um on every side, without rows, and the
       ties are routed in that margin.
     - The first routed layout, with no open or pin-access fault on port 1
       nets, and the floorplan check of the margin.
   * - S1
     - high
     - From reset the taps hold no useful value, and decision-directed LMS
       alone cannot acquire two streams, because its first decisions are
       mostly wrong.
     - Software loads the initial taps through TAP_INDEX, TAP_RE, TAP_IM and
       CTRL.TAP_WRITE while the datapath is disabled. A tap write while it
       is enabled is dropped.
     - Every bench case loads its taps before the enable. The model test of
       bit errors against the transmitted bits (``tests/model/test_ber.py``)
       and bench run registers, whose 48 tap writes while enabled must be
       dropped.
   * - S2
     - high
     - Configurations were loaded only at codeword boundaries. When the
       samples stop in mid-codeword no boundary comes, so the datapath
       could not be disabled and the partly filled buffer never drained.
     - A disable is loaded at once if no slot is running, else at the end of
       the running slot. The partial codeword is discarded, complete ones
       drain, and STATUS.CORE_ENABLED shows the core's state.
     - Bench run qam16, which stops the samples in codeword 0, disables and
       enables the datapath and replays the case from its start.
   * - S3
     - high
     - An overrun let new samples overwrite ring entries that a running tap
       update still read, so the update used samples of a later symbol.
     - The skip is decided at slot start, when the first sample of symbol
       n+2 has already been written, and the pending update is dropped when
       the following symbol is skipped. With at least 8 cycles between
       samples, at most four samples arrive before the update's last read,
       so sample 2n-12 is still in the 20-entry ring.
     - Bench run jitter, with symbols early by the slack and by one sample
       more, and the equalizer unit test with bursts at 8-cycle spacing.
   * - S4
     - high
     - Codeword alignment failed when a pair does not carry twelve LLRs. A
       skipped pair written as twelve zeros shifted the frame at 16-QAM or
       in mixed modulations, and a configuration loaded at a codeword
       boundary inside a pair split that pair between two modulations.
     - A skipped pair writes b0 + b1 zero LLRs of its own modulation. A
       configuration loads only where a codeword boundary and a pair
       boundary meet.
     - Bench runs mixed (10 LLRs a pair), jitter and modchange, the buffer
       unit test with skipped pairs of every modulation, and the equalizer
       unit test with loads at codeword boundaries inside and outside pairs.
   * - S5
     - high
     - The symbol at which a new QR took effect depended on when the QR
       unit finished relative to the symbol arrivals, so it moved with
       jitter and the model could not predict it.
     - The channel estimate is copied at the first update by a symbol
       whose index is at least 64k, and its QR is used from symbol
       64k + 32. The QR takes 101 cycles. Assertions check that it stays
       within 360 cycles and that no symbol reads a bank while it is
       written.
     - Bench runs workload and jitter, and the detector unit test with
       gaps in the symbol indices and between symbols.
   * - S6
     - medium
     - The core's configuration after core_rst_n alone was not defined, so
       software could not tell whether the core ran, nor with which
       configuration.
     - A core reset returns the core configuration to disabled, and
       STATUS.CORE_ENABLED shows it. Software loads the taps and applies
       the configuration again.
     - Bench run core_reset, which checks STATUS after the reset and
       replays the case in full.

The review also checked and found sound the phase loop latency, the
evaluator throughput with three and four evaluators, exact max-log for both
streams once R3 was fixed, the buffer size and the word interleaver, the
drain time against the fill time, the half-cycle SRAM read, the facing of
port 0, the edge pin counts, the port budgets with registers at the edges,
the reset minimum length, scan in shift mode and static IR with the grid fed
from met5.


Clock distribution
------------------

The distribution of :doc:`plan` (Clock distribution) was reviewed after the
trials at the clock tree step and before its first routed run, on the
database of that step. The reviewer worked the latest sink, the slew at a
far leaf, hold at ff between gated and free registers and between the
copies of one gate, scan_clk through the same muxes, and equivalence, power
and placement of the leaf gates. Skew, hold at ff (+0.121 ns), the slew
proxy (0.22 ns at ss gave at most 139 ps at tt on the real pins), the port
budgets and the test enable of every leaf gate were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The trees were built only below the trunk and the bus mux, so
       scan_clk's two branches were no longer balanced. In shift mode the
       236 registers of the hclk tree came at 1.85 ns against a scan_clk
       mean of 4.18 ns at ss, 2.33 ns from the mean where ports allow
       1.2 ns, and hold repair needed 360 buffers.
     - Delay cells ahead of the bus mux's scan input bring the mean of the
       bus registers within 0.25 ns of the core registers on scan_clk.
       Functional hclk does not pass them. The first routed run showed that
       setup repair had then rebuffered the net from the scan_clk port to
       the muxes and left the bus registers 1.16 ns from the mean, so that
       path is kept after the balance.
     - Sign-off clocks items port_skew/shift at ss, tt and ff, in the run
       record of the closing sign-off run, and the "scan clock" lines of the
       clock tree log.
   * - C2
     - medium
     - The slew mend ran before macro buffering, repair and the last
       legalization, which moved and added cells. 36 register clock pins
       were over 0.22 ns at ss in the saved database, and the worst pin was
       149.6 ps at tt before routing.
     - The mend runs after repair and the last legalization, and the stage
       fails if any register clock pin is left over 0.20 ns at ss. At
       0.22 ns the first routed run had seven hclk pins at 150.9 ps.
     - Sign-off clocks items slew/func and slew/shift at tt, and the
       stage's own count in the clock tree log.
   * - C3
     - low
     - The plan said that every leaf gate is sdlclkp_4, but the tree
       builder sizes gates by load and left 124 of 909 as sdlclkp_1.
       Halving by count also left 115 gates with one register. The gates
       take 20,007 um2 against 1,757 um2 for 78 gates, and the clock power
       at tt rose by about a quarter (1.3% of the total).
     - The plan now says that the builder sizes leaf gates by load, and
       the mend takes a gate back to sdlclkp_4 when its registers see too
       much slew. The area and power are accepted, since no limit is near.
     - Sign-off electrical and power in the closing run; the leaf gate
       count in the clock tree log.
   * - C4
     - low
     - The macro clock step checked the tolerance on the early side only,
       so banks 1 and 5 ended 0.094 and 0.087 ns after the mean, past the
       0.08 ns tolerance.
     - A buffer that would overshoot the tolerance on the late side is
       left out, judged by the delay that the last buffer at that pin
       added.
     - The "macro clock" lines of the clock tree log, and sign-off's hold
       and setup into the macros.
   * - C5
     - low
     - The clock tree step quoted figures from its own session, while a
       reload of the saved database read the latest sink 0.034 ns later.
     - The plan quotes the step's figures as taken in its session, and the
       limit is judged on the routed layout with sign-off's parasitics by
       the project's clock report.
     - ``make clock_report`` in the own checks of the closing run.


Findings on the landed work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - Scripts outside tools/ passed the simulator's own options (top
       module, timing checks off, threads, build folder, warnings), so a
       change of simulator meant edits all over the repository.
     - tools/simulate.sh takes project words (top, output folder, jobs,
       parameters, defines, random start) and holds every option of the
       simulator and of its Verilator interface. The IHP comparison, the
       four-state run, the scan shift, the four-evaluator bench and the
       unit harnesses call only it. The placement seed option moved into
       the hook file.
     - Each script was run again on the same netlists with the same passes
       and logs; the own checks of the closing run.
   * - L2
     - medium
     - Three single-gate changes in the sky130 bit minimums and one in an
       evaluator left the workload's LLR stream unchanged, and sign-off's
       mutants left three survivors.
     - The bench run detector plays three codewords built from the model so
       that every bit's minimum is won by each evaluator and by the sliced
       layer, both orderings decide, metrics tie, LLRs saturate at both
       ends, for each modulation. Run ahb_reset checks the resets in scan
       mode. On the routed netlist of release 1.0 three drawn changes were
       still missed; a second case (ill-conditioned channel with a negative
       r12, LLR shift 0) and modulation changes placed on sequence number 1
       reach them. Two mutants in the channel tracker stay, because no legal
       input reaches them (:doc:`verification`).
     - Bench run detector, ``make gate_faults`` (24 of 24 drawn changes
       caught on the routed netlist of ``00a39a9`` with both cases,
       runs/bench_01_gate_changes.rst) and sign-off mutants (30 of 30
       and 18 of 20).
   * - L3
     - low
     - The IHP comparison document reported a run on the placed netlist at
       an older commit and said that the routed netlist was not compared,
       while the README reported a pass on the routed netlist.
     - The document gives the comparison on the routed netlist of the
       closing run, in both simulation modes, with its commit, netlists,
       word counts and time.
     - ``make compare_ihp`` in the own checks of the closing run.
   * - L4
     - low
     - The specification still planned 38,000 cells, while the first
       synthesis gave 65,475 cells, 11,447 registers and 0.628 mm2 with
       three evaluators.
     - The plan's unit table now plans the first synthesis, with the first
       estimate beside it and the reason for each difference. The design
       was neither padded nor cut.
     - The README's size row against the corrected plan and the 76,000
       ceiling.

Full-rate grade mdet_e4
-----------------------

The plan's section on the grade was reviewed by a reviewer who had not
written it and had only the statement of work and the plan. The review
worked the latest core_clk sink, the congestion around the bit minimums, the
placed utilization, the half-cycle SRAM reads and hold at ff across the new
evaluator, and stopped at five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The latest sinks are gated registers at the west end behind
       ``sdlclkp_4``, the kit's largest clock gate. A merged group of 9 to
       10 registers over 150 um adds about 11 fF and 0.04 ns to its gate,
       the trunk (``clkbuf_16``) and the mux (``mux2_8``) cannot be sized
       up for added load, and an aim of 3.35 ns at the tree step plus the
       released block's rise of 0.135 ns to the routed figure reaches
       3.485 ns before any merge. The plan's "few picoseconds" counted
       only wire delay.
     - Merged groups keep the rule of every group (8 registers within
       100 um). The clock tree step fails when its latest core_clk sink
       at ss is later than 3.30 ns. The plan says that the added sinks
       must not reach the trunk.
     - The tree step of every layout run; the project's clock report on
       the routed grade (runs/clock_02_grade.rst).
   * - G2
     - medium
     - Ten clock pins are 16.6 fF, and a routed group of ten over 150 um
       gives ``sdlclkp_4`` about 0.24 ns of slew at ss, over the 0.20 ns
       at which the slew step twins a leaf after repair. The twins undo
       the merge and move clock arrivals after hold repair.
     - As G1: the merge keeps the 8-register, 100 um rule. A trial with
       10 registers within 150 um twinned 26 merged gates and moved the
       latest sink from 3.226 to 3.306 ns; with the rule, 3 gates were
       twinned.
     - runs/clock_02_grade.rst; sign-off's clock-pin slew at tt and hold
       at ff on the grade.
   * - G3
     - medium
     - The grade keeps the released outline, so it starts at 48.3%
       against the statement of work's 45%.
     - None in the outline: the grade is a drop-in and keeps the released
       die by the plan. The departure is stated in the plan and in the
       README's targets, and the floorplan check holds the grade to the
       released core and reports its utilization.
     - ``make check_floorplan LEVEL=mdet_e4``; the README's targets.
   * - G4
     - medium
     - The band's area did not follow from the floorplan, and its density
       was compared with the final 68% that routes clean at the stage of
       global placement. Carried to the end, the band reaches about 0.68.
     - The plan gives the band as 2,099 x 430.76 um (0.904 mm2) and
       expects 0.65 to 0.68 at the end, with a density limit for the band
       as the first fix if its middle overflows.
     - The region reports after each stage and the global route's
       congestion of the grade (runs/clock_02_grade.rst and
       runs/signoff_06_grade.rst).
   * - G5
     - low
     - Figures that did not recompute: 702 flip-flops added in all, not
       692; the other units differ from the trial by 0.6%, not under 0.5%;
       53.7% after scan; the throughput section called the trial the first
       synthesis; the clock table and the scan section kept the estimate's
       6,900 flip-flops and 990 a chain.
     - Corrected in the plan. The chains hold 1,600 or 1,601 flip-flops
       (1,700 or 1,701 in the grade), 64 us and 68 us a shift.
     - The synthesis records (runs/synth_02_grade.rst) and the chain
       listings of both builds.

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - low
     - The released distribution has 909 leaf gates, 115 of them driving a
       single register, about 20,000 um2 and 2.0 mW of the gates' own power.
     - In ``mdet_e4`` a group of one or two registers joins the nearest
       group of the same gate within 8 registers and 100 um. ``mdet`` keeps
       its distribution, so that it rebuilds as released.
     - runs/clock_02_grade.rst: leaf gates, their area, clock power and
       the latest sink before and after.
   * - F2
     - low
     - The flow's extraction after routing guessed the via resistances,
       while the hand-off views and sign-off take the kit's, so the flow's
       slack and the views rested on different parasitics.
     - One procedure sets the kit's nominal via resistances before every
       extraction of the flow and of the views. It runs after each stage's
       database is saved, so layouts do not change.
     - On the routed ``mdet``: setup at ss +0.392 to +0.397 ns, hold at ff
       +0.107 ns either way, shift hold at ss +0.326 to +0.331 ns
       (runs/signoff_06_grade.rst).
   * - F3
     - low
     - tb/models/sky130_cells.f and tb/models/ihp_cells.f held the
       simulator's -D and -v lines.
     - The lists name files only. The simulator front end in tools/ reads
       them as cell libraries with ``cells=@LIST`` and adds the models'
       macros, and it refuses an option in a list.
     - Every own check and unit harness of the closing runs, which all
       build through the front end.
   * - F4
     - low
     - The hand-off Liberty leaves out the constraints' exceptions: the
       bounds between core_clk and hclk and the bound and hold exception on
       ``core_rst_n``.
     - The integration notes say what each model leaves out and how chip
       integration constrains ``core_rst_n``. The crossing bounds lie
       inside the block and need nothing at the chip.
     - :doc:`integration`, What the timing models leave out.

Spare cells and metal-only changes
----------------------------------

The plan's section on spare cells was reviewed before the first layout with
spares by a reviewer who had not written it and had only the statement of
work and the plan. The review worked a spare flip-flop clocked from the
nearest leaf, a change net across the band by the bit minimums, the tree
builder with the spares present and the grade's drop-in outline, and
stopped at five faults. The plan was then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The plan let a bench run fail on the changed netlist "by design", had
       no directed test of the change, and took as its frozen start a
       rebuilt database, so a rebuild that moved one cell would still pass.
     - The change's own sign-off runs frozen, equivalence against the
       synthesis of the patched RTL, routing, antennas, DRC, LVS, timing,
       the electrical limits and the clocks, which must all pass. The bench
       is locked with the released function and runs unchanged; the record
       lists the runs that see the change. The change carries a directed
       test of its own, and its record compares the start's checksum with
       the release's.
     - runs/eco_01_irq_gap.rst.
   * - S2
     - high
     - The spare flip-flops are plain ``dfrtp_1`` cells outside the scan
       chains, so a fix that uses one adds a register that scan neither
       controls nor observes, against full scan. The cell type is on the
       base layers and cannot change after the masks.
     - None in the layout: the spares stay outside the chains, as this
       release requires, so the chains keep their lengths and order. The
       plan states the loss (one register a spare used) and that a fix must
       bring its own patterns where test coverage matters. Scan spares
       stitched into the chains are the way to remove it in a later
       release.
     - The floorplan check counts the spare flip-flops outside the chains
       and fails on one inside; the scan shift simulation through every
       chain.
   * - S3
     - medium
     - A change net from a spare ``nand2_1`` in the band's north part to a
       spare flip-flop in its south part is 324 um of met4, an antenna ratio
       of about 4,100 against 2,776. Met4 has no jumper above it, and a
       diode is a base-layer cell.
     - A change takes the group nearest to its loads, so that its nets stay
       short, and ends a long net on a spare ``inv_2``. The plan gives the
       met4 length that a spare input takes (about 220 um), and the change's
       antenna check fails it on any fault.
     - Antenna check in the sign-off of the metal-only change
       (runs/eco_01_irq_gap.rst).
   * - S4
     - medium
     - The plan judged only ``mdet`` at placement against the 70% region
       limit, claimed the same places for both levels although the control
       groups follow each level's placement, and the west grid's east column
       straddles the west fence.
     - The plan gives the density of each area of both levels after
       placement, after the spare stage and after routing (grade's band
       64.9% routed). The control groups are stated to follow the units.
       Spares inside a fence join its region; the floorplan check holds
       every region's members inside its box.
     - The floorplan check of both levels in CI; runs/place_02_spares.rst.
   * - S5
     - medium
     - The crossings had only hclk spares beside them, so a fix on their
       core side needed a core_clk flip-flop 124 to 166 um away. The plan
       gave 160 core_clk spares (there are 152 of 160) and about 0.1 mW of
       clock power (0.55 to 0.7 mW with wires), and the clock section
       aimed the tree step at 3.35 ns while the step fails above 3.30 ns.
     - Two core_clk groups stand by the crossings (82 groups, 156 on
       core_clk, 8 on hclk). The clock power is measured. The routed figure
       is aimed at 3.35 ns and the step fails above 3.30 ns, and the tree
       step of both levels is recorded with the margin it keeps.
     - runs/clock_03_spares.rst: tree step and routed clock report of both
       levels, clock power of ``mdet`` before and after.

Checked and found sound by the review: the group's mix, areas and shares;
the grid spacing and the distance to the trunk; the choice of sinks from the
start over wiring a leaf in the change (a leaf would reach 0.195 to 0.215 ns
of slew and delay its 20 to 30 registers by 19 to 35 ps at ss, with no twin
possible in metal); the tie cells' load; the list of masks.

Findings on release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - Every path through a macro rests on its typical view with a 10%
       derate. The kit's typical 100 C view of the older 1RW+1R 32x256
       macro gives 5.9 to 7.8 ns from clock to read data, which would not
       fit half a period, and nothing told chip integration what a
       characterized macro must meet.
     - ``make sram_budget`` times each corner in a session of its own on
       the routed layout with sign-off's parasitics and gives the largest
       clock to read data and input setup at ss, and the largest input hold
       and least clock to read data at ff, that the macro may have. The
       integration notes give them for both levels (``mdet``: 4.485 ns,
       8.66 ns, 0.147 ns, no bound). The derate stays, because the plan has
       no founded figure for another.
     - :doc:`integration`, SRAM figures; the script fails on a wrong or
       missing parasitics file, a corner without its library or an
       unrouted layout.
   * - H2
     - low
     - ``make compare_ihp`` took a hand-set CASE_SET of the other level
       without complaint.
     - The script counts the evaluators of the sky130 netlist and refuses
       a case set whose cycles a symbol differ. With CASE_SET=s32 on
       ``mdet``: ``case set s32 is for 32 cycles a symbol, but
       build/mdet/final.v has 3 evaluators, 43 cycles a symbol`` and FAIL.
     - ``make compare_ihp`` in the own checks of both levels.
   * - H3
     - medium
     - The clock tree step's aim (3.30 ns) was 0.017 ns above ``mdet``'s
       figure at that step (3.283 ns), so a small change of placement could
       fail the step or the routed limit.
     - The fences come down at the start of the step, which took the
       step's latest sink to 3.134 ns in ``mdet`` and 3.111 ns in the grade
       (0.166 and 0.189 ns of margin) and the routed figure to 3.162 ns in
       both, within the aim of 3.35 ns.
     - The tree step of every layout run; runs/clock_03_spares.rst.

Compact derivative mdet_m4
--------------------------

The plan's section on the compact derivative was reviewed before design
work by a reviewer who had not written it and had the statement of work,
the plan, the drafted limits and the released implementation to read. The
review showed four faults, and the plan was fixed for each as the table
says. The covering runs are named here, and their results stand in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - Making the number of macros a buffer a parameter needs a generate
       loop, which renames ``u_sob.u_bank4.u_sram.u_macro`` into a
       ``g_bank[4]`` scope in the flat netlist. The released ``synth.v`` of
       both levels and ``mdet``'s closing ``final.def``, the start of the
       metal-only change, then change, and the SRAM pin pattern in the
       settings that every level includes matches nothing. A wildcard over
       the sky130 wrappers also brings the new wrapper into the released
       synthesis.
     - The preprocessor macro ``MDET_SRAM_WORDS`` chooses the macro depth,
       and without it the RTL elaborates as released. The released
       synthesis does not read ``mdet_sram_512x32``. A change to a file
       that the released levels read lands only when their recorded
       checksums hold.
     - The checksums of both released ``synth.v`` and of ``mdet``'s closing
       ``final.def`` against release 1.3.1, in the run record of the
       closing runs of release 1.4.
   * - D2
     - high
     - The constraints name ``sky130_sram_1kbyte_1rw1r_32x256_8`` for every
       sky130 level and derate it by 10%. On the derivative that cell is
       not loaded, the timer reports it as not found and the stage fails.
       Without the command the 512-word macro would be timed without its
       derate. The kit set-up writes only the 256-word views and the
       Liberty copy without the 0.04 ns slew limit of the address and mask
       pins, which the 512-word view also has.
     - The constraints take the macro's name from the linked design and
       derate it. The kit set-up writes the views and Liberty copies of
       both macros, and each level reads its own.
     - The derivative's placed and routed timing reports, which list the
       derate on its macro arcs; sign-off's sdc and slack checks of all
       three levels.
   * - D3
     - medium
     - Three evaluators and the bit minimums (about 0.2 mm2 of cells,
       0.235 mm2 placed) in the band's west half (713 by 292 um, 0.208
       mm2) load it past 100%. With the channel tracker and QR in the west
       region, their 330 to 640 bits of broadcast to the evaluators cross
       the 312 um mouth between the west macros and take about three
       quarters of its met3 tracks.
     - The evaluators stand in the west region beside the tracker's banks,
       so only their 69 output nets and the bit minimums' control cross
       into the band. The band takes the bit minimums and the buffer.
     - Region densities after global placement from the floorplan check,
       and the congestion map and mouth usage of the first global route,
       in runs/.
   * - D4
     - low
     - The flow's aspect is the core's. A core 1.8 times as wide as it is
       tall gives a die of 2,188.10 by 1,225.84 um, an aspect of 1.785,
       under the goal's 1.8.
     - The aspect in the plan is the die's, from 1.8 to 2.2, which allows
       a core from about 1.82 to 2.22.
     - Sign-off's die aspect goal.

Checked and found sound by the review: the macros' area and the outline
arithmetic (a die of about 2,305 by 1,166 um, 2.69 mm2, under the goal of
2.75 mm2); the edges and layers of the pins of both ports, and the port 1
ties in the margin and the channels; the address mapping and the ping-pong
with one access a macro a cycle; the read bus of four inputs; the
half-cycle read (about 4.4 ns of slack on the derated typical view) and
its hold; clock branches of about 2.0 to 2.1 mm against 3.5 ns; 9 mW a
macro, which is stricter than 6 mW, and the static IR drop; the limits
against those of the released level; the locked bench, which names no
SRAM hierarchy. Not checked by the review: global routing, the spare and
scan scripts with two macros a row, the antenna rules of the macro pins,
and whether the IHP comparison script takes a level with four macros.

Review of the derivative's section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section of :doc:`plan` on the derivative, written from the level's
first synthesis, was then reviewed by a reviewer who had not written it and
read only the statement of work, the plan and the kit's views. The review
worked the densities of the band and the west region, the routing across
the band's mouth, the clock from the chosen root to the farthest macro and
the half-cycle read, and was to stop at five faults that it could show. It
showed three. The first routed layout of the level (record
:doc:`../runs/place_03_compact`) came after the review and is what the
last column gives.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - The west region holds 543,196 um2 of cells at synthesis (0.54 of
       its rows). The released level grew by 1.37 times from synthesis to
       the routed layout, which gives 0.74 routed, where 74% once failed to
       route on met1 to met4. No outline within the die and aspect goals
       brings the region under 0.65 with this split.
     - The plan states the density of each region at every stage, as
       measured, and keeps the split, because the first routed layout
       closed with 0 router violations at 0.695 in the west region (cells
       and taps, fill left out). The region check after global placement
       (0.617) cannot show this growth, so the routed figure is recorded.
       The west region has little room left for a later change.
     - Region densities of the floorplan check after global and detailed
       placement, the routed density and the router's violation count in
       the run record.
   * - M2
     - medium
     - The section counts 69 evaluator outputs and some control across the
       mouth. The west macros' left-edge pins (``csb0``, ``web0`` and
       ``addr0[8:2]``, 18 nets) are driven from the buffer in the band, and
       the scan pins in the south channel bring 15 to 19 nets, the clock
       another, and configuration and status 10 to 20 more, about 115 to
       130 in all.
     - The section lists the nets that cross by class and corrects the
       sentence that had the west macros addressed from the west region.
       The scan pins stay in the south channel, because the measured use of
       the mouth is under half of its horizontal tracks.
     - The nets across the mouth and their tracks on met1 and met3 from the
       congestion map of the first global route.
   * - M3
     - low
     - The section builds spares "as for ``mdet``". On that grid (12 by 4
       points in the band, 2 by 8 in the west part) the west part, with 87%
       of the cells, gets 16 of 64 groups about 470 by 134 um apart, and a
       cell can stand 244 um from the nearest group.
     - The section gives the level's grid: 6 by 8 points in the west part
       and 8 by 2 in the band, with the same groups around the control
       units, 82 groups in all, and says that the trunk clearance applies to
       the trunk above the west region.
     - The floorplan check's spare-cell section on the placed layout.

Checked and found sound by this review: the outline arithmetic (utilization
44.86%, die 2,678,125 um2 at an aspect of 2.126); the macro pin table
against the kit's LEF; the clock, with about 560 um from the pin to the
trunk and 1,314 um from the trunk to the east macros' ``clk0``, shorter than
the released level's longest branch; the east macros clocked up the channel
without crossing a macro; the half-cycle read, 0.38 to 0.53 ns on the
typical view, 0.58 ns derated, about 4.4 ns of slack; the 9 mW a macro and
the static drop. The review also noted, without a failing case, that a 10%
derate is small against the standard cells' factor of about two from tt to
ss, which would leave about 3.9 ns of slack with the macro read at 1.11 ns,
and that the clock mux stands inside the west fence's box. The mux is moved
to the pin only after the tree stage has taken the fences down. Not checked
by the review: the RTL, scripts and layouts, hold at the fast corner, scan
chains and crossings.

Findings on the power plan of release 1.5
-----------------------------------------

The Power section of :doc:`plan` was reviewed by a reviewer who had not
written it, against the statement of work, the rest of the plan and the
RTL of the macro gates and the register gates. The review worked the
clock tree with smaller leaves, every new gate's enable against the two
loop latencies, reset, configuration writes and the change between scan
shift and functional mode, hold at ff across a new gate, and the saving
against the estimate, and was to stop at five faults that it could show.
It showed five, all medium. Its figures come from routed trials of
``mdet`` and ``mdet_m4`` with the macro gates and the register gates on the
released tree builder, from the kit's Liberty and from a short run of the
kit's macro model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The tree's estimate priced ``clkbuf_4`` and ``clkbuf_8`` leaves at a
       third to a half of a ``clkbuf_16``. In place of the released leaf
       ``clkbuf_leaf_335__0515_`` (22 pins, 71 fF) a ``clkbuf_8`` gives
       0.210 ns and a ``clkbuf_4`` 0.344 ns at ss, both over the 0.19 ns
       aim, so the builder never picks them for such a leaf. At 40
       flip-flop pins only ``clkinv_16`` meets the aim.
     - The plan gives the load that each leaf cell drives within the aim
       and its internal power, and the tree's saving as about 1 mW a
       level, from inverter leaves and smaller clusters.
     - The tree step's cells by size and the power report by tree level of
       each closing build.
   * - P2
     - medium
     - Clusters are bounded by pin count, and a leaf gate's clock pin is
       4.3 fF against 1.8 fF for a flip-flop. A cluster of 40 leaf-gate
       pins with a leaf's wire is about 229 fF, which no allowed cell
       drives within the aim (``clkinv_16`` 0.250 ns at ss, 157 ps at tt).
     - The slow-leaf mend after repair takes such a leaf to the next size
       and then splits it, and the step fails on any clock pin left over
       0.20 ns at ss. The plan says so.
     - The tree step's mend log, and sign-off's clock-pin slew at tt in
       the closing runs.
   * - P3
     - medium
     - Sign-off's ``clock_skew_ns`` rose from 0.202 ns (release 1.4.1) to
       0.562 ns on the trial of ``mdet`` with register gates, 38 ps under
       0.6 ns. It is the spread of scan_clk in shift mode at ss: the bus
       registers at a mean of 3.952 ns and the core registers at 4.410 ns,
       up to 4.509 ns at a newly gated register. The core_clk spread in
       functional mode stays 0.201 ns, and the plan named neither figure.
     - The limit applies to core_clk in functional mode, which the project's
       clock report measures, and the plan's limits table and the README
       now take insertion delay and skew from that report for every level,
       with sign-off's shift-mode figure given beside it in the run
       records. The shift-mode spread stays within the 1.2 ns of the
       shift-mode port budgets.
     - The clock report and sign-off's clocks check of each closing run.
   * - P4
     - medium
     - The plan gave about 2 uW of clock-pin power for each free-running
       flip-flop. Release 1.4.1's sign-off power gives a median of 2.99 uW
       for ``sdfxtp_1`` and 3.54 uW for ``sdfrtp_1``, which the register
       section then used, so the first figure understated the target of
       the register gates by a third.
     - The plan gives 3.0 and 3.5 uW in both places, with the run that
       they come from.
     - ``make hold_share``, which prices the held edges from sign-off's
       power.
   * - P5
     - medium
     - The plan said that a gated cycle leaves the read data as an
       unselected edge does. The kit's model of the macro makes ``dout0``
       unknown one time unit after every rising ``clk0``, selected or not:
       a read of 0x12345678 shows all X two ns after the next, unselected,
       edge. The bench models hold ``dout0``, so a later change that used
       read data across a later edge would pass the bench.
     - The plan states that read data is valid from the falling edge of
       the read cycle until the macro's next rising edge and that nothing
       may use it later. The bench models are locked, so the note stands
       in the plan and not in the models.
     - A run of the buffer's unit harness with an SRAM model that makes
       ``dout0`` unknown after every rising edge. It passes at both macro
       depths. A capture one cycle late fails it, and fails the runs on the
       bench model too, because the reader reads each macro twice in a row.

Checked and found sound by this review: the enable of every new gate
against the load condition that it replaces, which is the same but for the
rotator products and sums, which now load only at the edges whose results
are used; the phase loop and tap update latencies; the restart by
``dp_start``, the asynchronous resets and the configuration fields taken
at ``z_valid`` and ``y_valid``; shift through every gate with ``scan_en``
as test enable and the first capture edge; the half-cycle read (4.659 ns of
slack at ss on the trial) and the macro's pulse width. The saving of the
register gates was 7.49 mW on the ``mdet`` trial against 5.86 mW
estimated, and ``mdet_m4`` went from 104.59 to 87.60 mW with both gates.
Not shown, with what would show it: the insertion delay of the resized
tree (its tree step), whether an unselected edge costs a real macro as
much as its typical view says (a transistor-level run of the macro's clock
path), hold at ff across a new gate (sign-off's hold on the resized tree)
and the enable setup of a gate fed from another gated register (a gating
check report on the resized tree). The review did not run coverage,
mutants, equivalence, the four-state and scan capture benches, or timing
sessions of its own, and ``mdet_e4`` had no trial.
