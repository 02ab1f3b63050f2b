Top clock tree, second attempt, and the RTL changes it called for
=================================================================

Run 08 gave 690 ps of insertion, leaves from 447 to 663 ps and 3,820 hold
buffers. This pass rebuilt the top on the clean partition of run 09 and
changed the tree, the scan stitching and three pieces of RTL, each for a
path that the runs showed. Figures are at SS with the placement estimate
unless a line says otherwise.

Clock tree
----------

* Trunk. The first trunk (a repeater and a tap per row, each tap loaded with
  the row's drivers and heads) cost 72 ps a row. A chain of repeaters that
  carries nothing else, with a tap per band hanging on it, cost 25 ps a stage
  at 46 um and 35 ps at 69 um, so 0.54 and 0.51 ps/um; the row 0 partition
  pin came at 375 and then 344 to 349 ps, against 442. The trunk nets keep
  double spacing but the normal width, so that the routed wire is the one the
  estimate assumed. At global route the estimate of the first trunk agreed
  with the placement estimate within 5 ps (M4 and M5 guides).
* Balance. In run 08 the south band's registers took 13 delay buffers in one
  chain and its clock gates five more in another, both after the root, so a
  path inside the band saw 5% OCV on about 1 ns of unshared clock (-127 ps at
  the tree). Each band's delay now stands ahead of its tap, where every path
  inside the band shares it; then heads, partitions and each top-level clock
  gate are brought to the same target, then the early leaves. Legalising
  moved arrivals by tens of ps (flops 540 to 589 ps before, 495 to 596 ps
  after), so a second round after legalising adds delay to whatever came
  early.
* Result before the second round: flops from 495 to 596 ps (mean 549 ps),
  partitions' port registers 550 to 564 ps, 303 delay buffers against 1,513.

Scan
----

Each top chain now runs through its partition's four chains, then a lockup
latch, then its share of the top's flops. Latches placed beside the capturing
flop but clocked from the launching band had clock leaves running across bands
(177 ps of slew); beside the launching side their clocks are local, and their
outputs reach the capturing flop half a cycle after the falling edge. That
half cycle is timed in the functional mode too: the SDFH Liberty's SI checks
carry conditions on scan_en, but OpenSTA times them with scan_en held at 0,
and a 350 um route from a row 1 partition to the engine read -235 ps. A setup
exception tried in the flow for these routes was therefore dropped. Instead
the chains take each band's strips in turn, so a chain crosses from one band
into the next once at most (44 latches before, where strips straddled band
edges), and a latch's route longer than 60 um gets repeaters along it. With
the latch still beside the launching side, the half-cycle step kept routes of
up to 350 um (a row 1 partition to the engine) and read -124.8 ps after
repair. The latch now stands beside the capturing flop, so the long route has
the whole cycle, and takes its clock from the launching band by a spur of
buffers of its own, hung after the tree.

The flat timing run on the first trunk's global route (development inputs,
not a sign-off figure) showed the same kind of path from the top's scan_in
ports into the partitions' SI pins, -65 ps.

RTL
---

================================ ============================================ ==================
Change                           Path it answered                             Placed WNS after
================================ ============================================ ==================
one-hot beam select registers    address to tracker multiplexer, -12.0 ps     -1.1 ps
one-hot element count            count fanout of 58 and 43, -34.2 ps at grt   -46.2 ps (new path)
update's own one-hot select      engine state through the copy grant, -46.2   -5.1 ps on data
================================ ============================================ ==================

The second change alone made the copy grant's path through the shared
multiplexer the worst, although the grant excludes the update; the third takes
the update off that multiplexer.
