Release 1.1: make signoff from a clean clone
=============================================

This is the release run of release 1.1: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ff11b8b, with an empty
build folder on the cache disk and a copy of the locked limits beside the
clone, so that ``lock`` is judged. Commit ff11b8b is run 20's design with the
top's inserted-scan reason reworded. It started at 20:15:46 UTC and ended at
22:28:20 UTC, 132.6 minutes.

The release did not run alone. The register ECO of release 1.2 was developed
beside it: openroad runs of up to 4 threads from 20:26 to 22:09, a bench and
mutant run on 2 threads from about 20:25 to 21:30, and the ECO's sign-off run
on 8 threads from 22:16, beside the own checks and the hand-off. The stage
times below may carry some of that load.

Stage wall times
----------------

The stages in the order of ``make signoff``. The partition's sign-off and
flat timing ran beside other stages, as ``make signoff`` runs them, so they
add nothing to the total.

=========================================== ======== ========= =========== ========
Stage                                       Minutes  Threads   Start (UTC) Run 19
=========================================== ======== ========= =========== ========
partition synthesis                         0.9      1         20:15:47    1.0
partition floorplan to placement            1.0      8         20:16:43    0.9
partition tree and repair                   2.9      4         20:17:42    3.2
partition global route                      3.2      4         20:20:34    3.3
partition detailed route                    14.7     4         20:23:45    15.1
partition fill, final, views                1.2      4         20:38:28    1.2
partition sign-off, beside the top          16.5     3         20:39:40    15.8
top synthesis                               1.4      1         20:39:41    1.0
top floorplan to placement                  4.7      8         20:41:05    2.9
top tree, scan order, repair, hold          5.1      6         20:45:46    5.0
top global route and hold repair            8.0      6         20:50:50    8.6
top route stage                             25.7     12        20:58:51    25.5
top extraction                              0.4      6         21:24:33    0.5
top ECO stage                               25.6     6         21:24:56    26.8
top extraction and threshold swap           1.0      6         21:50:31    1.5
top fill, final, GDS, pictures              1.4      6         21:51:33    1.5
top sign-off run                            21.1     11        21:52:59    22.2
flat timing, beside the top's sign-off      13.1     4 x 1     21:53:00    13.3
other own checks                            8.4      1 to 2    22:14:12    9.0
hand-off and its seen-to-fail checks        5.7      1         22:22:36    7.2
=========================================== ======== ========= =========== ========

The partition's sign-off time is that of its longest check (mutants, 991 s),
since its log is printed only once the top is built. The top's stitch gave
the routes of run 20 (5, 5, 4, 4, 2, 2, 1 and 1 repeaters on the eight
chains), and the route stage's passes gave run 20's markers: 12,964, 1,971,
1,575, 50, 10, 6, 6 and 0.

The ECO stage trimmed ``u_beam0`` and ``u_beam1`` to RVT clock drivers as in
run 20 (latest top register 589.7 ps at SS). It then added 27 cells, resized
1 and routed 54 nets again, against run 20's 25, 1 and 51, stopped once with
DRT-1231 on ``u_tracker/net4319`` as run 20 did, and routed to 0 violations on
its second attempt. The threshold swap after it found no path under 10 ps and
swapped nothing. The difference of two cells from run 20, whose top reused
run 19's stages up to global placement, was not traced. Every sign-off figure
below equals run 20's within 0.1 ps or 0.2 um2.

Sign-off
--------

Both levels' runs are ``--release`` runs with their own ``--out``.

========================= ============================== ====================================
Level                     Verdict                        Checks
========================= ============================== ====================================
``beam_partition``        SIGNOFF PASS                   29 passed; N/A frozen, antenna,
                                                         rebuilt, levels, faults
``precoder``              SIGNOFF PASS                   30 passed; N/A frozen, antenna,
                                                         rebuilt, faults
========================= ============================== ====================================

No check failed and ``signoff/pending`` was empty at ff11b8b. The N/A lines give their
reasons: "the configuration freezes nothing", "the kit has no antenna
rules", "no [[rebuilt]] view is listed", "no [[fault]] is listed for this
run", and for the partition's ``levels`` "no macro is a hardened block with a
gds and no netlist". The top's ``rtl`` passed (6 of 6 items, 687 s), with the
note "compared only with scan_en = 0, u_beam*/scan_in[0] = 0", and its
``levels`` found the partition's report saying PASS. ``record`` passed on 17
figures at each level against the rows of run 19 (partition) and run 20
(top), so no row is renewed.

The top's figures: setup +10.2 ps at SS and hold +5.8 ps at FF with the
partitions timed by their views, 31,310 synthesized cells, 33,215 placed,
5,265.9 um2 of cell area, 299,420 um of wire, 274.5 mW on the workload (est.),
IR drop 1.158% (est.), 23,457 timed endpoints, ``clock_skew_ns`` 138.2 ps (no
bar, the top's own sinks). Coverage 99.6% of lines and 99.5% of branches,
mutants 100% and 85% of control. The partition's: +50.3 ps, +5.4 ps,
2,608.6 um2, 31.1 mW (est.), IR drop 0.63% (est.), 100% of lines and branches,
mutants 90% and 85% of control.

The worst paths in the functional mode:

====================== ===================================================== =========================================== ========
Level, check           From                                                  To                                          Slack
====================== ===================================================== =========================================== ========
top, setup at SS       ``u_registers/depol_position[0]``                     ``u_tracker/read_data[21]``                 +10.2 ps
top, hold at FF        ``u_engine/cw_data[51]``                              ``u_writes/write_data[51]``                 +5.8 ps
partition, setup at SS ``first_stage[5]``                                    ``u_accumulator/accumulator_q[91]``         +50.3 ps
partition, hold at FF  ``g_multiplier[1].u_multiplier/imaginary_rows_q[35]`` ``scan_out[3]`` (output port)               +5.4 ps
====================== ===================================================== =========================================== ========

Flat timing and the port table
------------------------------

``make flat-timing`` on both levels' final netlists and parasitics, four
``sta`` runs of one thread beside the top's sign-off. Every run passes, with
run 20's figures:

========= ========================== ===================== =======================
Mode      SS                         FF                    Insertion, skew (SS)
========= ========================== ===================== =======================
func      setup +10.2 ps, hold +7.6  hold +5.8 ps, setup   589.2 ps (595), skew
          ps                         +184.8 ps             92.0 ps (100)
shift     setup +4,260.7 ps, hold    hold +5.8 ps, setup
          +7.6 ps                    +4,554.0 ps
========= ========================== ===================== =======================

``doc/port_table.rst`` is generated again from this run's flat timing
(``scripts/port_table.py``): 185 pins, all with a revised budget, none
outside it, worst setup slack 162.9 ps and worst hold slack 77.8 ps. Its
figures equal run 20's.

Own checks
----------

Every own check passed, and every seen-to-fail check failed on its spoiled
input as it must:

================================ ================================================================
Check                            Result
================================ ================================================================
``figures-partition``            clean; SLVT 0.17% of cells (0.13% of cell area)
``figures-top``                  clean; SLVT 0.49% of cells (0.41% of cell area), channels
                                 3.048 um, spine 10.044 um, south band 55.50%
``four-state``                   FOUR-STATE PASS, 406 cycles after an 8-cycle reset, no output
                                 unknown
``scan-shift-partition``         SCAN SHIFT PASS, 4 chains, 1,544 flops
``scan-shift-top``               SCAN SHIFT PASS, 8 chains, 19,261 flops, 2,664 cycles
``scan-inert-partition``, top    SCAN INERT PASS, 1,544 and 6,909 scan flops
``bumps-check``                  the configuration lists the generated sources (26 VDD, 26 VSS)
``flat-timing-fails``            missing SPEF, unknown cell, unextracted instance and clock
                                 resistance each failed with its own message
``figures-fails``,               each failed on its spoiled copy
``four-state-fails``,
``scan-shift-fails``,
``scan-inert-fails``,
``bumps-fails``,
``handoff-views-fails``,
``handoff-list-fails``
================================ ================================================================

Hand-off
--------

``make handoff`` wrote 26 files into ``build/handoff`` and its
``revision.txt`` reads ``revision ff11b8b``, so the release clone stayed
clean through the whole run. The listing's tail::

  precoder/precoder.gds                           118,313,112
  precoder/precoder.lef                                35,435
  precoder/precoder.v                               6,615,971
  precoder/precoder_pg.v                            7,612,763
  precoder/precoder_SS.lib                            183,559
  precoder/precoder_TT.lib                            183,370
  precoder/precoder_FF.lib                            183,210
  precoder/precoder_rc_nominal.spef                70,789,679
  precoder/precoder.func.sdc                          558,545
  precoder/precoder.shift.sdc                          89,857
  precoder/precoder_scan_chains.txt                       462
  precoder/precoder_scan_order.txt                    324,305
  hand-off: 26 files in build/handoff, revision ff11b8b

The final pictures in ``doc/images`` are this run's (``build/pictures``).

What was not run
----------------

- The release run judges 202 of the top's 1,008 DRC windows and 36 of the
  partition's 112, as the ``drc`` notes say, and does not judge 211,223 and
  9,273 markers in 17 and 14 rule classes that stock blocks also break.
- The hand-off views were read back and listed, but no tool of the chip's
  integration read them.
