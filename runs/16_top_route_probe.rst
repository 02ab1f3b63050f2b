Top route time: where the detailed route is held
=================================================

Runs 12, 14 and 15 each ended in the top's detailed route, and run 15's took
over four hours on 12 threads. This run looks for the region that holds the
router, from the route stage's own input, and tries three changes at its
cause on the first passes, of which one is taken into the route stage. No
clean-clone build ran in it. The route stage with that change was started on
run 15's route-stage input at the end of the run (see the last section); the
post-route ECO stage, the top's sign-off, flat timing and the port table are
not recorded here.

What ran
--------

All runs here are scratch copies on the cache disk, with their own build
folders; none of them fed the repository's build.

=================== ====================================================== =========
Name                What                                                   Threads
=================== ====================================================== =========
baseline probe      run 15's route-stage input (``5_1_hold`` of commit     8
                    9eeffab), the route stage's global route, then the
                    detailed route with markers after every pass
usage               the same global route in a GUI session, heatmaps of    2
                    usage by layer, placement density and pins by region
padding trial       run 15's scan netlist (``3_1_scan``) placed again with  6, then 7
                    one site of padding (see below), to the tree and hold
                    stage, then probed
root-rule trial     the baseline probe with the tree builder's rule taken  8
                    off its 166 root nets (``trials/root_ndr_off.tcl``)
region trial        the baseline probe with a global-route adjustment of   7
                    0.5 on M2 to M5 over the tracker's block
=================== ====================================================== =========

The probe is ``make route-probe`` (``flow/precoder/route_probe.tcl``; the
baseline ran an equivalent copy that also wrote the guides), the usage is
``make route-usage`` (``scripts/route_usage.tcl``), and the marker map is
``make marker-map`` (``scripts/marker_map.tcl``, which stops on any line of a
marker report that it cannot parse, seen on a spoiled report).

The router does not write markers after its first pass (iteration 0): the
first report is after the second pass.

The router's result does not depend on the thread count
--------------------------------------------------------

On 8 threads the baseline probe's global route read as run 15's (+3.2 ps at
SS, hold -6.9 / -5.3 ps at SS / FF, 366,062 um, no overflow), and its first
two passes left exactly run 15's markers, type by type and layer by layer:

====== =========== ======================== ========================
Pass   Markers     Run 15, 12 threads       Baseline probe, 8 threads
====== =========== ======================== ========================
0      13,834      25 min 6 s, CPU 4 h 35   33 min 18 s, CPU 4 h 17
1      2,698       40 min 41 s, CPU 7 h 16  55 min 43 s, CPU 6 h 58
====== =========== ======================== ========================

The first passes are bound by work, not by a lone worker: 12 threads kept
about 11 cores busy, 8 threads about 7.6. The lone workers come later: run
15's passes 3 to 6 took 30 min or more each for 213, 114, 67 and 64 markers,
pass 5 at 46 min of CPU in 23 min. The Makefile's note that the route
repeats only at 12 threads was wrong and now says so. The baseline probe was
stopped 9 minutes into its third pass, to free its cores for the root-rule
trial, so the third pass's markers were not written.

Where the markers stand
-----------------------

.. image:: ../doc/images/precoder_route_markers.png
   :height: 600

The picture (``make marker-map``, 0.5 um a pixel) shows the die with the
partitions light grey, the macros dark grey, the top's cells as pale blue
dots and the markers after the second pass in yellow. Of its 2,698 markers:

=============================== ========
Region                          Markers
=============================== ========
south band beside the spine     2,222
south band under the spine      233
spine beside row 0              58
spine beside row 1              38
spine beside row 2              25
spine beside row 3              121
spine in a row channel          1
=============================== ========

Nine in ten stand in the south band, and 1,186 (44%) in one block of it,
x 45 to 60 um and y 20 to 60 um, west of the spine. Its four hottest 10 um
bins hold 376, 237, 200 and 138 markers; 396 to 454 of the 461 to 530 cells in
each are the depolarization tracker's. The markers there are on every layer
from M1 to M7 (in the hottest bin: 46 M3 and 17 M5 spacing, 42 M2 and 39 M4
end-of-line keep-out, 17 to 19 shorts on each of M2 to M4, 30 cut-spacing
markers on V3 to V6), so the router runs out of room on all layers at once,
not at the pins alone. The nets named in that block's markers are the
tracker's own (1,401 of 2,269 mentions), the roots of the trees behind the
tracker's clock gates (``clknet_0_u_tracker/g_state[k].state_clk`` and the
read, reading and subtracting clocks: 241) and their other tree nets (139),
the supplies (143) and other clock nets (62, most of them delay buffers).

The global route's plan (usage against capacity by gcell, from ``make
route-usage``; gcells over partitions and macros read as full; the band's
split at x 37 and 123 um, between the macros' halos, was read from the same
heatmaps):

====================================== ====== ======= =========
Region and layer                       Mean   p90     At 100%
====================================== ====== ======= =========
south band, x 37 to 123 um, M2         77.0%  100%    3,578
south band, x 37 to 123 um, M3         65.5%  94%     1,108
south band beside it, M2               45.3%  71%     247
south band beside it, M3               35.0%  56%     35
south band under the spine, M2         79.5%  100%    432
spine beside rows 1 to 3, M3           76%    94%     183-373
spine beside rows 1 to 3, M5           64-71% 83-100% 103-418
====================================== ====== ======= =========

Placement is as uneven: the band's cells stand packed between x 37 and 123 um
of the die's 158 um, at 70 to 88% in 10 um bins and about 19 pins a square
micron (up to 2,000 pins in a 10 um bin), while strips of 15 to 20 um
between them and the macros stay nearly empty. Of the band's 5 um bins, 29
are above 85% and 13 above 90% (``make density-picture``); run 13, whose route
took 1 h 53 min on 6 threads, had none above 85%.

The candidates, by these figures:

* The south band's cell and pin density under the tracker: ruled in. The
  block west of the spine holds 44% of the markers and is the tracker's.
* The spine's south end where row 3's station meets the band: a lesser hot
  spot (121 markers beside row 3, 233 under the spine), not the holding one.
* The partition pins at the spine's edges: ruled out (25 to 58 markers beside
  rows 0 to 2).
* The clock trunk's double-spacing rule: the trunk runs in the spine and its
  nets are not named in the hot block. The tree builder's own rule on each
  tree's root is: 166 roots carry double spacing, 72 of them behind the
  tracker's clock gates, in the hot block. Ruled in as a part of the cause.
* The lockup latches' delay chains: at most the 62 mentions of other clock
  nets in the hot block; a minor part.
* Macro pin access: ruled out (no hot bin beside the macros).
* Power-grid vias on the lower layers: the rails are named in 143 of the hot
  block's mentions, as neighbours of crowded wires; not a cause apart from
  the density.
* A global route that plans more than the detailed route can realize: ruled
  in. With the 0.25 adjustment the plan fills 3,578 M2 gcells of the band's
  middle to capacity, with no overflow reported.

What run 13 had there that run 15 did not cannot be measured, since no
database of run 13 is kept. Of the changes between them, bf3002f adds the
engine's one-hot copy registers, which fan out to the tracker's copy
multiplexer, and 8dcc468 cuts gate-driven clock leaves into clusters behind
buffers, which adds clock nets under the tracker's gates; both add wiring to
the hot block. Neither was measured apart.

Trials
------

Padding. Every top cell was placed with one site of padding on each side
(``global_placement -pad_left 1 -pad_right 1``) and the band's cells kept it
when legalised, so that the band would spread into its empty strips. The
padded area was 6,027 um2 against 5,130. Placed slack was +39.7 ps (run 15:
+43.6), after the tree's repair +10.6 ps (+12.9) with hold +6.1 / +5.8 ps at
SS / FF. The global route before its repair read -21.0 ps against -16.9 ps,
with 389,905 um of wire against 359,388 (+8.5%), and the repair stopped with
GRT-0183 (heap underflow in the 3-D maze route, net ``u_station3/net3321``).
The probe therefore ran from its tree-and-hold database, without the global
route stage's repair, so its timing is not comparable. Its first pass took
40 min 55 s on 7 threads and 4 h 38 min of CPU, against the baseline's
4 h 17 min, for 12,321 markers against 13,834: fewer markers, more work, 8.5%
more wire and 4 ps less slack. It was stopped after that pass and is not
taken into the flow.

Root rule off. The baseline probe with the tree builder's double-spacing rule
taken off its 166 root nets before the global route (the trunk keeps its own
rule). Its global route read +1.8 ps at SS (baseline +3.2), hold -7.0 /
-5.4 ps at SS / FF (-6.9 / -5.3), 365,204 um of wire. Its first pass took
19 min 1 s on 8 threads and 2 h 23 min of CPU, against the baseline's
33 min 18 s and 4 h 17 min, for 12,937 markers against 13,834; the upper
layers gained most (M5 spacing 9 against 75, M3 spacing 512 against 790).
The probe was stopped a minute into its second pass, since the route stage
itself now takes the rules off and its own run gives the later passes.

Region adjustment. The baseline probe with half the capacity of M2 to M5
taken over the tracker's block (x 43 to 72 um, y 7 to 61 um, the 5th to 95th
percentiles of its cells), against the quarter elsewhere
(``trials/tracker_region_adjustment.tcl``), so that the plan would send other
wires round the block. The global route did not converge: it was still
removing overflow in its 19th extra iteration after 25 minutes (the baseline
needed 4), since the tracker's own nets need that capacity. It was stopped
there, so no detailed pass ran; the block's demand is its own wiring, not
wires passing through.

Taken into the flow: the route stage (``5_2_route.tcl``, and the probe with
it) takes the tree builder's root rules off before its global route
(``clear_tree_root_rules`` in ``flow/precoder/settings.tcl``). The trunk's own
rule stays. The tree stage still builds the roots with the rule, so the
earlier stages' global routes estimate with it; building the tree without it
(``clock_tree_synthesis -apply_ndr none``) has not been tried. Padding is not
taken into the flow.

The route stage with the change
-------------------------------

The route stage of commit cb62193 (``make -f Makefile.flow
build/precoder/5_2_route.odb`` on 12 threads, a development build on run
15's route-stage input, which the change does not alter) started at 16:58
UTC, its detailed route at about 17:11. Its global route read as the trial's
(+1.8 ps at SS, hold -7.0 / -5.4 ps at SS / FF, 365,204 um), and its first
pass ended with the trial's 12,937 markers in 13 min 50 s and 2 h 31 min of
CPU, against run 15's 25 min 6 s and 4 h 35 min. The rest of the route was
still running when this record was written, and its end is not recorded.
The first minutes of its global route shared the machine with a clean-clone
CI run.

Not done
--------

* The head's top routed to 0 violations in 100 minutes or less on 12 threads:
  not shown; the route stage with the change had ended only its first pass
  when recorded. The tail passes that held run 15 (213 to 64 markers at 30
  minutes or more each) were not probed.
* The ECO stage on a routed top, its sign-off run, the misses by class, flat
  timing and the port table: not done, for want of a routed database.
* Each stage's wall time of a whole ``make signoff`` with the fix: not
  estimated beyond run 15's figures.
