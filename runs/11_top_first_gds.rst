Top to GDS, first pass
======================

The top was taken from its placement through the clock tree of run 10, setup
and hold repair, global and detailed routing, fill and the final database
(``make -f Makefile.flow top-cts top-final``, 8 threads to placement and 6
after), on the RTL of commit fb9414e and the scripts of commit b559dd0 (with
the fill of the commit after it), with the partition of run 09. This is the first, dirty pass that the plan asks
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

Detailed route, fill and final
------------------------------

The detailed route ended with 0 violations after five iterations (14,447,
1,967, 1,446, 30, then 0), in 72 minutes on 6 threads with 14 GB at its peak,
397,433 vias. Fill first stopped on rows that took the RVT implant (DPL-0050
with LVT fillers alone) and then used fillers of every flavour, as the
partition does. The final report with extracted parasitics reads setup
-155.2 ps at SS (TNS -2,640.8 ps) and hold -8.7 ps at FF (TNS -69.6 ps).

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and parasitics, 4 runs
side by side on one thread each, about 12 minutes:

==================== ========================================================
Run                  Result
==================== ========================================================
func SS              setup -155.2 ps, TNS -2,674.2 ps, 47 endpoints
func FF              hold -8.7 ps, TNS -73.5 ps, 44 endpoints
shift SS             setup +4,291.2 ps
shift FF             hold -8.7 ps, 44 endpoints
clock, SS, func      all registers and latches 499.3 to 773.5 ps (skew 274.2 ps)
==================== ========================================================

The script counts the 12 lockup latches with the registers, and their spurs
bring four of them to 644 to 774 ps. Without them, from an OpenROAD query of
the top's extracted database and the flat run's partition figures, the top's
flops arrive between 530.1 and 607.7 ps (``u_engine/detail[1]``) and the
partitions' registers between 515.7 and 565.4 ps: insertion 607.7 ps against
595, skew 92.0 ps against 100. The script's check fails on both figures as it
stands.

The port table (``11_port_table.rst``, 185 pins) has 56 pins whose outside
share exceeds the budget, 53 of them in hold: the result outputs into the
gather stations (down to -42.5 ps outside against 0) and the scan outputs
between a partition's chains. The setup misses are ``res_valid`` (452.1 ps
against 444.4), ``scan_out[3]`` (456.6) and ``scan_in[0]`` in the shift mode
(711.8, with 9 us of slack there). The budgets were not revised in this pass.

Sign-off
--------

``signoff run signoff/precoder.toml -j 8`` on this database (about 30 min,
drc 27 min of it):

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, grid, parasitics,
         corners, coverage, equiv, macros, bench, exceptions, constrained, sdc,
         routing, power, lvs, gatesim, mutants, drc, goals
   FAIL  electrical   7 of 13: 6 pins over 320 ps of slew, worst
                      u_engine/u_multiplier/wire10414/A at 450 ps
   FAIL  clocks       7 of 10: clock-pin slew 98.1 ps at TT (at most 60) at
                      u_writes/write_data[56]; port skew 45.3 ps at FF (44.4)
   FAIL  ir           drop 5.22% on VDD, 4.72% on VSS (at most 2%)
   FAIL  rtl          2,071 of 5,552 registers' next states differ in the
                      random comparison; 1,206 RTL registers have no partner
   FAIL  levels       the partition's PASS predates rtl/depol_tracker.sv
   ERROR record       no row for precoder in runs/signoff.csv
   open  slack        setup -155.2 ps at SS, hold -8.7 ps at FF (pending)
   SIGNOFF FAIL precoder: 23 passed; failed: rtl, ir, clocks, electrical,
   levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Power on the workload is 275.2 mW (est.), 260.9 mW of it the partitions' and
macros'. Sign-off's clock skew of 342.8 ps counts the top's own registers with
the lockup latches. Each miss stands in
``signoff/pending``. The top's SLVT share at the end is 6.53% of cells, its
own logic 29.4% of the area outside partitions and macros, the channels
3.048 um and the spine 10.044 um (``make figures-top``).
