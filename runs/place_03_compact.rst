Compact derivative: floorplan split and first routed layout
===========================================================

The derivative ``mdet_m4`` was brought up from its first synthesis (64,755
cells, 623,812 um2, four 512-word macros) with two macros a row, aligned
east, and judged at the first global route of each trial. Runs A to C ran
on the working tree of commit ``f1626aa`` with the settings given here.
Run D is commit ``5c58954``, the settings that the level keeps.

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - West fence
     - Core clock pin
     - Density after global placement, west / band
     - Global route
   * - A
     - 2,281.60 x 1,142.40 um (height 0.5 of the width)
     - equalizer, channel tracker, QR, issue and evaluators
     - x = 700 um
     - 0.661 / 0.244
     - failed: 36,492 tracks over on 14,965 gcell edges, 56.7% of the
       tracks used
   * - B
     - 2,365.78 x 1,101.60 um (0.465)
     - the equalizer and the whole detector but for the bit minimums
     - x = 640 um
     - 0.631 / 0.260
     - not run: 902 nets crossed the west part's edge after global
       placement
   * - C
     - as B
     - as B
     - x = 640 um
     - 0.617 / 0.234
     - 13 tracks over on 12 gcell edges, 44.4% used
   * - D
     - as B
     - as B
     - x = 555 um
     - 0.617 / 0.234
     - 7 tracks over on 6 gcell edges, 44.7% used, all within the
       reserved room

Run A ended at global routing with the router's own diagnosis::

    [WARNING GRT-1285] 1932 nets must cross the edge of the area from (0.0, 0.0) to
    (869.4, 1163.3) um, but at these settings the router counts 768 tracks across it

A count on the placed layout found 2,066 nets with pins on both sides of
the west part's edge, 1,146 of them driven from the band. Two causes made
them. The detector's own cells, among them the bank select of the channel
tracker, are named ``u_detector._NNNN_`` and matched none of the unit
patterns of the fence, and the fence's cone search skips named cells, so
they and the broadcast that they drive were placed in the empty band.
And the placer's timing repair left about 600 buffers (``rebuffer*``,
mostly ``inv_4``, ``buf_2`` and ``buf_4``) that belong to no region, and
spread them from the crowded west fence into the band.

Run B took the pattern ``u_detector.*`` for the fence and claimed the bit
minimums and the buffer for the band first, and widened the core to
raise the west part from 855 to 939 um. The detector's own cells then left
the band, but the placer's buffers did not, and 628 of the 902 crossing
nets were driven by them. Run C keeps no buffers of the placer's own
repair (``-keep_resize_below_overflow 0``), and the repair after placement
puts its buffers into the region they lie in. After global placement only
162 nets crossed, and the route closed. Run D moved the core clock pin to
x = 555 um, the centre of the 11,078 core_clk flip-flops and clock gates of
run C's placement (x = 554.7 um, y = 548.4 um).

Run D, first global route, before repair::

    [INFO GRT-9038] Overflow of the first routes: 15075 tracks on 7467 gcell edges, 1580 edges short of tracks.
    ...
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    met1            224379         90095           40.15%             0 /  0 /  0
    met2            263243        150007           56.98%             0 /  2 /  7
    met3            262420        113301           43.18%             0 /  0 /  0
    met4            182645         63695           34.87%             0 /  0 /  0
    Total           932687        417098           44.72%             0 /  2 /  7

The congestion map of this route is ``doc/images/mdet_m4_congestion.png``
(``make congestion_map LEVEL=mdet_m4``). It shows, for each gcell, the
share of the tracks of its edges that the routing guides cross. Guides are
wider than the routes, around pins above all, so the map overstates use
(it puts 14.1% of gcells over 100%, where the router itself finds 6 edges
over their adjusted capacity). It shows the west region and the bit
minimums at the band's west end as the busy areas and the band's east half
nearly empty. The mouth between the two west macros (x = 949.44 um, y =
427.42 to 695.94 um) takes 322 nets, 188 on met1 over 434 free tracks
(43%) and 163 on met3 over 355 (46%).

Region densities of run D, cells and taps over the rows of each box, fill
and decap left out:

.. list-table::
   :header-rows: 1

   * - Stage
     - West region
     - Register block
     - Band
   * - Floorplan (synthesized cells)
     - 0.54
     - 0.42
     - about 0.20
   * - Global placement
     - 0.617
     - 0.519
     - 0.234
   * - Detailed placement with spare cells
     - 0.631
     - 0.569
     - 0.250
   * - Routed
     - 0.695
     - 0.660
     - 0.282

Run D then routed with no violation and no antenna fault. Slack at the
stages, worst over both modes::

    timing detail_place: setup WNS 0.172 ns, TNS 0.000 ns
    clock aim: latest core_clk sink at 2.921 ns, within 3.300 ns
    timing global_route func_slow  setup WNS 0.445 TNS 0.000, hold WNS 0.597 TNS 0.000 ns
    detailed route: 0 violations and 0 antenna faults left
    timing final func_slow  setup WNS 0.400 TNS 0.000, hold WNS 0.506 TNS 0.000 ns
    timing final shift_fast setup WNS 12.602 TNS 0.000, hold WNS 0.092 TNS 0.000 ns

The routed west region stands at 0.695, near the 0.68 to 0.74 at which
the released level's trials stopped routing cleanly on met1 to met4, so a
later change that adds logic there has little room. The trials were not
repeated with other seeds.

The new checks were seen to fail on bad inputs. With ``CLOCK_PIN_X`` set
to 1,000 um, over the north-west macro, the floorplan check gives ``FAIL
pins north_channel: 2 on the top edge; misplaced: core_clk core_rst_n``.
With the region limit lowered to 0.60 it gives ``FAIL density west global
placement: ... 0.617, at most 0.60`` and the same for the placed layout.
The congestion map stops with ``congestion_map: FAIL, no guides`` on an
empty guide file.

Run D's first sign-off (``make signoff LEVEL=mdet_m4 THREADS=8`` on the
tree of commit ``9a4b206``, whose level inputs are those of ``5c58954``
with the macro arc report added) gave 29 checks passed and failed only the
record, which a run without ``--record`` cannot write::

    figures: bench_cycles_per_symbol=43 synth_cells=64755 die_area_um2=2.6781e+06
      core_area_um2=2.6061e+06 cell_area_um2=7.9312e+05 power_mw=104.59
      setup_slack_ns=0.49747 hold_slack_ns=0.12487 die_aspect=2.1256
    SIGNOFF FAIL mdet_m4 (not signed off): 29 passed; failed: record
