Top to GDS, first pass
======================

The top was taken from its placement through the clock tree of run 10, setup
and hold repair, global and detailed routing, fill and the final database
(``make -f Makefile.flow top-cts top-final``, 8 threads to placement and 6
after), on the RTL of commit fb9414e and the scripts of commit b559dd0, with
the partition of run 09. This is the first, dirty pass that the plan asks
for: it shows the misses, and it was not iterated.

============================================ =====================
Figure                                       value
============================================ =====================
placed WNS, TNS (ideal clock)                -5.1 ps, -5.3 ps
flops' clock arrival, SS, placement estimate 536.0 to 601.4 ps
partitions' port registers (pin + view)      548 to 556 ps
lockup latches, spur buffers                 12, 30
delay buffers in the tree                    about 270
setup after repair at the tree, SS           +0.3 ps
hold after repair at the tree, SS and FF     +5.7 ps, +5.4 ps
hold buffers                                 3,817
global route, before repair (SS)             -484.6 ps, TNS -14,218 ps
global route, after repair and re-route      -175.4 ps, TNS -2,928 ps; hold -30.0 ps
global route overflow                        0
============================================ =====================

At global route the worst paths run through a few buffers that placement left
far from their loads. One, ``u_engine/u_multiplier/place3889``, stands in the
spine at row 3 (83, 146 um) and drives five gates of the engine's multiplier
in the south band (112, 53 um); the global route took it over 370 um of M2
and M3, 60.7 fF, and the next gate took 578 ps. Repair at global route with
both corners loaded made no progress in several minutes, as after the tree,
and the incremental global route stopped with GRT-0228 (an edge usage of
65535) once repair began. Setup is therefore repaired at SS alone at global
route, and the nets are routed again in full after it. Hold is not repaired
again there, which leaves -30 ps.

The detailed route and the sign-off figures follow below.
