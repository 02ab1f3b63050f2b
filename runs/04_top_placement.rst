Top placement
=============

The top was placed on its floorplan (``make -f Makefile.flow top-place``, 8
threads) against partition views taken from the placed partition.

========================== ============================================
Item                       Result
========================== ============================================
die                        154.764 x 632.880 um
partitions                 x 2.700 (west, R0) and 82.404 (east, MY)
spine, channels            10.044 um, 3.000 um between rows
south band                 62.37 um
own cells                  30,443 (6,732 scan flops, 71 clock gates)
utilization                26.0% of the area outside partitions and macros
scan                       8 chains of the top's own flops, 841 or 842 each
global-route estimate      0 overflow
========================== ============================================

The first views gave the partition's clock pin a clock-tree path of 1,733.9
ps, from the delay through its clock gates, while the arcs had been timed with
an ideal clock. The top subtracted it, so every partition output seemed to
arrive 1.6 ns early and input hold needs read -1,742 ps. The abstract stage
now zeroes that path for a database from before the clock tree.

One tie cell drove 58 constant inputs of ``u_station3`` with a 489 ps slew,
because synthesis keeps the hierarchy. The placement stage now gives each
load its own tie cell.

The scan inputs failed by 120 ps at a 444.4 ps budget, because ``scan_in``
runs from the south edge to partitions up to 560 um away. A false path was
tried first and left 40 endpoints unconstrained, so the budget of the scan
ports is now 222.2 ps.

========================== =========== =========
Point                      WNS (ps)    TNS (ps)
========================== =========== =========
after global placement     -208        --
after repair_timing        0.0         0
legalized                  -0.9        -1.9
========================== =========== =========

The worst path is the tracker's beam multiplexer, whose select comes from
the register port's address decode or the engine's copy request and whose
output feeds the update, the readback rounding and the copy in the same
cycle. Hold at FF reads -9.4 ps with ideal clocks, only at the engine macros'
``wd_in`` pins. Not run: the clock tree, routing and IR drop.
