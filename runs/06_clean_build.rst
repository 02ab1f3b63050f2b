Both levels from a clean checkout
=================================

We placed both levels from a clean checkout of the current RTL, the way CI and
``make`` build them: ``.ci/run`` (model, function checks, the partition
through placement with its checks, early sign-off runs), then ``make -f
Makefile.flow top-place``.

The first clean run failed the partition's floorplan check:

.. code-block:: text

   FAIL aspect 2.017 outside 1.5 2.0
   Error: check_floorplan.tcl, 268 floorplan check (floorplan): 1 failures

The core had been aimed at 2:1, and the die's margins (2.16 um top and bottom,
0.54 um at the sides) push the die past it. The core now aims at 1.9:1.

========================== ========================= =========================
Figure                     Partition                 Top
========================== ========================= =========================
die (um)                   71.280 x 135.000          158.004 x 623.430
utilization                55.99% at the floorplan   26.1% outside partitions
cells placed               17,497                    30,673
SLVT share                 0%                        3.3%
placed WNS, TNS at SS      +132.6, 0 ps              -12.0, -76.3 ps
global-route overflow      0                         0
========================== ========================= =========================

The top's worst paths are in the tracker: the subtraction of the update and
the state registers both take the beam multiplexer, whose select is decided
in the same cycle. Registering the select, or the multiplexer's output,
removes it. That is the next RTL change for this unit.

The partition's own views for the top came from its placed database, so the
top's figures do not yet include the partition's clock insertion.
