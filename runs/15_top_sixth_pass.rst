Top, sixth pass: clean build and post-route ECO
================================================

Run 15 is a ``make signoff`` on a clean clone of commit 9eeffab, with an empty
build folder on the cache disk and the locked limits beside the clone, so that
the ``lock`` check is judged. It carries every fix of run 14 (the copy select,
the latch clocks, gate-driven leaves cut like buffer leaves, and the lockup
latches off gated leaves) and routes the top on 12 threads. Nothing heavy ran
beside it while the top routed.

Wall time
---------

The partition and the top's stages to global route took the same figures as
in run 14, stage by stage, since the scripts and thread counts are the same.

=================================== ============= ===========
Stage                               Ended (UTC)   Minutes
=================================== ============= ===========
start                               04:13:30
partition synthesis to placement    04:16:54      3.4
partition tree and repair           04:24:08      7.2
partition global route              04:32:38      8.5
partition detailed route (4 thr.)   05:09:16      36.6
partition final, GDS, three views   05:12:36      3.3
top synthesis                       05:15:12      2.6
top floorplan, grid, placement      05:20:15      5.1
top tree, repair, hold              05:31:14      11.0
top global route and hold repair    05:54:45      23.5
top detailed route (12 thr.)        unfinished    over 210
=================================== ============= ===========

The partition's three timing views are byte for byte those of run 14, so the
partition is run 14's signed-off build again. The top's figures to global
route repeat run 14's exactly:

============================== ============ =========================
Top stage                      Run 15       Note
============================== ============ =========================
placement, ideal clocks        +43.6 ps
after the tree, before repair  -40.7 ps
after setup repair             +12.9 ps     hold +6.9 ps SS, +5.9 FF
fresh global route, SS         +1.9 ps      hold -6.5 ps SS, -6.2 FF
route stage's global route, SS +3.2 ps      hold -6.9 ps SS, -5.3 FF
============================== ============ =========================

The twelve lockup latches stand between 541.2 and 573.1 ps at the placement
estimate, inside the registers' 528.8 to 580.2 ps (skew 51.4 ps), and four
of them take the nearest ungated leaf. The partitions' clock pins stand at
341.1 to 350.9 ps, and their port registers at 547.1 to 556.9 ps.

Detailed route
--------------

The router's passes on 12 threads, against run 14's on 6:

====== ============= ============= =========
Pass   Run 15        About (min)   Run 14
====== ============= ============= =========
0      13,834        24            14,370
1      2,698         41            2,912
2      2,186         37            2,120
3      213           34            259
4      114           32            --
5      67            16            --
====== ============= ============= =========

Twelve threads did not shorten the passes much: after the first minutes of
each pass the load fell to one or two cores, while a single worker cleared
the last congested region. At 09:24 UTC, 3 h 30 min into the
route, its sixth pass stood at 67 violations and 20% on one core, so the top
had no routed database when this record was written. The top's final
figures, its sign-off run, the own checks and the hand-off of this run are
therefore not recorded here, and the run goes on after the record.

Post-route ECO stage
--------------------

The stage (``flow/precoder/5_3_extract.tcl`` and ``5_3_eco.tcl``) reads the
routed top, extracts it in a session of its own and repairs slew, setup at SS
and hold at both corners with the extracted parasitics of every unchanged net,
under an incremental global route. Unchanged cells are locked while new and
resized ones are legalized, every net whose pins or cells changed loses its
wires, and only those nets are routed again. When the router stops with
DRT-1231 on a net that was not touched, the nets named in the message lose
their wires too and the route is run again, up to three times. The stage
writes its database and SDC, and the fill and final stages read it.

The stage also limits the scan routes into the partitions. The shift mode
allows a partition's scan input 740 ps outside the partition, from its mean
clock arrival, but the functional constraints make those setup checks false,
so no repair shortens the routes from the ``scan_in`` ports (run 13: 740.5
ps). A route over 725 ps gets a path delay limit at its partition pin that
asks for the excess. The limit replaces the period of the partition view's
setup check at the pin, so one correction by the slack that the first limit
gives sets the required time. On run 14's database at the placement
estimate, with a 300 ps margin to make the step act, it gave::

    u_beam0/scan_in[0]       limit  1225.5 ps, slack   -1.9 ps
    u_beam1/scan_in[0]       limit  1225.1 ps, slack   -6.0 ps

that is, slacks equal to minus the excess. The route to ``u_beam1/scan_in[0]``
is one net of 654.5 ps behind a single ``BUFx4`` input buffer at that
estimate. The stage has not run on a routed
database, because none was finished, so it is available as ``make top-eco``
but is not part of ``make signoff``. Its first run is on a copy of this run's
routed database, beside the run's own sign-off.


Hand-off
--------

``make handoff`` now writes an abstract, three Liberty views, a netlist with
supplies and plain SDC for both levels, 26 files, each view a make target of
its own (commit fcc83e2). On run 14's partition and a placed top of run 14
used as a stand-in, ``make -j 2 handoff`` wrote all 26 files in 4 min 23 s.
The partition's abstract and views were byte for byte those of the flow. Its
plain SDC gave the same statements as sign-off's own SS constraints and the
same slack on every port (functional setup +50.29 ps, hold +34.99 ps at SS),
and a changed port delay failed the read-back. The top's timing model took
41 s and 0.72 GB at SS on the stand-in. The shift mode of the plain SDC could
be compared only by its clocks and worst slack, since OpenSTA disables the
clock gates' clock arc with the test enable held at 1 (see the integration
notes). No top figure of the stand-in is a result of the design.

Not done
--------

- The top's final database, its sign-off and flat timing, the port table, the
  setup classes at the extracted wires and the hand-off of run 15.
- The ECO stage on a routed database, and its place in ``make signoff``.
- The copy registers' clock offset (run 14), left for the ECO stage to close.
- The shift-mode hold across the four latches on ungated leaves, which flat
  timing of a final database shows.
