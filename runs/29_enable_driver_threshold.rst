A clean build of commit 22fe146 and the register ECO's scan enable driver
==========================================================================

This run starts on a machine whose build folder was empty: the folders of
runs 26 to 28 were gone. It has two parts. The first is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 22fe146, which rebuilt
both levels and the register ECO from the committed files. The second runs
the register ECO again in the checkout, on that build's top, for the ECO's
one open row that is the design's own, ``precoder_eco:electrical``. The
machine has 15 cores and 47 GB. Its stages ran faster than on the machine of
runs 26 to 28: the ECO's detailed route took 13 minutes, not about 50.

The clean build of commit 22fe146
---------------------------------

The clone lay in a folder with no ``../shared`` beside it, so every sign-off
run of this build gave ``lock`` as N/A ("there is no ../shared/lock, so
nothing was compared"). ``signoff lock``, run from the checkout on the same
commit's files, gave ``LOCK PASS``. The build ran from 15:49:39 to 18:42:29
UTC, 172.8 minutes, with nothing else beside it until 17:36.

================================= =========== ===================
Stage                             Ended (UTC) Result
================================= =========== ===================
partition to GDS                  16:11:58    ``6_final.gds``
partition views, each corner      16:12:09    ``beam_partition_SS.lib`` last
partition sign-off (3 threads)    16:27:25    SIGNOFF PASS
top synthesis to placement        16:15:54    ``3_4_place.odb``
top tree and hold                 16:25:16    ``5_1_grt.odb``
top route                         16:51:15    ``5_2_route.odb``
top post-route ECO                17:14:44    ``5_3_eco.odb``
top to GDS                        17:16:58    ``6_final.gds``
top sign-off (11 threads)         17:35:15    SIGNOFF FAIL, ``rtl``
register ECO to GDS               18:11:06    ``6_final.gds``
register ECO's sign-off           18:31:52    SIGNOFF FAIL, ``rtl`` and ``electrical``
================================= =========== ===================

The verdicts, with ``--release``, under which a pending row opens nothing:

.. code-block:: text

   SIGNOFF PASS beam_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL precoder (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL precoder_eco (not signed off): 28 passed; failed: rtl, electrical; not applicable: lock, antenna, rebuilt, faults

The top's ``rtl`` gave "1638 of 6871 registers' next states differ from the
RTL" and the ECO's "1638 of 6888", the figures of the ``tool:`` rows, with
signoff 1.6d. The ECO's ``electrical`` gave the row's 31 pins and 0.3405 ns.
``record`` passed on all three, so the figures are those of run 27 within 2%:
the partition +50.3 ps of setup at SS and +5.4 ps of hold at FF, the top
+8.6 ps and +6.1 ps, the ECO +8.0 ps and +6.1 ps. The top's
``eco-start-check`` passed: its routed database before fill has run 27's
cells, nets and wires by digest (``eco/release_1.3.digest``), so the build
repeats run 27's top exactly on this machine. Both final pictures are byte
for byte those in ``doc/images/``.

Flat timing of the two levels, as ``make signoff`` runs it:

.. code-block:: text

   func SS: setup WNS 12.3 ps, TNS 0.0 ps, 0 violating endpoints
   func SS: hold WNS 12.9 ps, TNS 0.0 ps, 0 violating endpoints
   clock insertion 589.4 ps (limit 595.0), skew 84.4 ps over registers (limit 100.0)
   func FF: hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   scan_en setup in the shift mode at SS: worst slack 3892.3 ps over 19400 of 19400 enables
   scan_en hold in the shift mode at SS: worst slack 81.0 ps over 19400 of 19400 enables
   scan_en hold in the shift mode at FF: worst slack 52.8 ps over 19400 of 19400 enables
   port table: 185 pins, 185 with a revised budget, worst setup slack 170.9 ps, worst hold slack 70.9 ps, 0 outside their budget

Every own check passed, each seen-to-fail check failed on its spoiled input
as it must, and the hand-off of both levels and of the ECO was written. The
target failed only for the three sign-off verdicts (``make rc 2``).

The new flops' scan enable
--------------------------

The ECO joins its seventeen new scan flops to the SE net of the chain flop
nearest them, ``net4717``, which ``place4717`` (``BUFx5_ASAP7_75t_L``) drives
beside the register port. Runs 27 and 28 tried three other enables for them,
and each stopped in the ECO's detailed route. Two further ways were weighed
in this run by the ECO's global route, with the parasitics estimated from it
(``estimate_parasitics -global_routing``), in a session of the ECO script
stopped there:

==================================== ===================== =====================
Enable of the new flops              Worst SE slew at SS   Note
==================================== ===================== =====================
``net4717``, ``BUFx5`` LVT (head)    314.0 ps              340.5 ps extracted
``net4717``, ``BUFx6f`` LVT          282.6 ps              does not fit in place
``net4717``, ``BUFx8`` LVT           248.8 ps              does not fit in place
``net4717``, ``BUFx5`` SLVT          287.2 ps              same outline and pins
``net96``, the feed of ``place4717`` 68.5 ps               branch back to 133.7 ps
==================================== ===================== =====================

No larger buffer fits: the sites to the right of ``place4717`` are taken, so
a larger cell would move it or its neighbour, and the ECO's goals allow no
moved cell. The feed, ``net96``, is the ``scan_en`` input buffer's net
(``input96``, ``BUFx12_ASAP7_75t_R``, 7 pins before the ECO).

The feed of the enable buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flops on ``net96`` (24 pins with them) left ``net4717`` with its
released pins and wires, and routed ``net96`` again: 122 cells added and 169
nets routed again, as with the head's script. The detailed route went 576,
178, 157 and 17 violations in its first passes and stopped at the fourth,
the first "guides tiles" pass, with DRT-1231 on
``u_engine/p_register[1][23]$_DFFE_PP_/SE`` (``net4598``), as the three
attempts of runs 27 and 28 did. The second attempt, with that net's wires
off, came down from 453 to 18 violations and stood there to its last pass:
17 M2 shorts among the new cells (x 63 to 69 um, y 9 to 19 um), one of them
on ``net96``, and a recheck at x 92.9 um, y 8.05 um, at the pin of the stop.
The trial was taken back and is in no commit.

The driver's threshold
~~~~~~~~~~~~~~~~~~~~~~

``eco/1_eco.tcl`` now keeps the head's enable and route, and after the route
swaps the enable net's driver for the super-low-threshold cell of the same
name, whose outline and pin shapes it checks to be the same, so that every
wire stays. On the head's ECO of this build (``make eco-final`` in the
clean clone) a timing session with its extracted parasitics at SS gave, for
the worst SE pin of ``net4717``:

============================ ============= =============================
``place4717``                Slew, SS      Driver delay at FF, rise/fall
============================ ============= =============================
``BUFx5_ASAP7_75t_L``        340.5 ps      24.97 / 23.95 ps
``BUFx5_ASAP7_75t_SL``       318.6 ps      21.85 / 21.08 ps
``BUFx5_ASAP7_75t_R``        382.5 ps      30.20 / 28.71 ps
============================ ============= =============================

``make eco-final`` with the changed script (18:19 to 18:42 UTC, 6 threads)
routed as the head's script does, 614, 219, 172, 25 and 0 violations in 13
minutes, and ended:

.. code-block:: text

   ECO: 122 cells added, 0 resized, 0 moved, 0 removed, 169 nets routed again
   scan enable driver place4717 on net4717 (71 pins): BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL

A timing session on its extracted result gave 318.6 ps at
``u_registers/stream_errors[11]$_SDFFE_PP0P_/SE`` and no SE pin of the top
over 320 ps. The margin is 1.4 ps.

The ECO's sign-off
------------------

The changed ECO's sign-off ran in the checkout, whose build folder held the
clean build's partition and top by link and the ECO's own folder. Its first
run (``make signoff-eco SIGNOFF_RUN_THREADS=8``, 18:44 to 19:08 UTC),
with the ``precoder_eco:electrical`` row out of the pending list, passed
``electrical`` and failed two checks for a cause outside the ECO:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 78 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail beam_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 25.504, recorded as 274.54 (within 5.49)
   SIGNOFF FAIL precoder_eco (not signed off): 28 passed; failed: levels, record; open: rtl; not applicable: antenna, rebuilt, faults

The partition's sign-off had run in the clone's build folder, not under the
checkout's ``build/signoff``, so ``levels`` found no run of the partition's
own, and the power left out the eight partitions' share. The partition's
sign-off was run in the checkout (``make signoff-partition``, 14 threads,
19:14 to 19:20 UTC: SIGNOFF PASS, 29 passed, ``lock`` among them), and the
ECO's and the top's sign-off runs followed side by side on 7 threads each
(19:20 to 19:50 UTC):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst u_registers/stream_errors[11]$_SDFFE_PP0P_/SE 0.3186 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed, 854 s
           fail registers: 1638 of 6888 registers' next states differ from the RTL: row0_write_valid, ...
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN precoder_eco (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, faults

   SIGNOFF OPEN precoder (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults

``electrical`` gives 0.3186 ns at SS in both modes, 0.2929 ns at TT and
0.2924 ns at FF, at the same pin. The ECO's figures are those of the clean
build's ECO: setup +8.0 ps at SS, hold +6.1 ps at FF, 5,292.5 um2 of cell
area, 274.65 mW. ``frozen`` passes on all seven items and ``goals`` on all
eight (122 cells added, 169 nets routed again, none moved or removed).

The ECO's own checks on this build (``make -k`` of the ECO's list but flat
timing, 18:58 to 19:03 UTC) all passed, ``eco-start-check`` among them. Its
flat timing (``make flat-timing-eco``, 18:44 to 19:00 UTC, beside the first
sign-off run) passes in both modes at both corners:

.. code-block:: text

   func SS: setup WNS 12.3 ps, TNS 0.0 ps, 0 violating endpoints
   func SS: hold WNS 13.0 ps, TNS 0.0 ps, 0 violating endpoints
   clock insertion 589.8 ps (limit 595.0), skew 84.7 ps over registers (limit 100.0)
   func FF: hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   scan_en setup in the shift mode at SS: worst slack 3891.6 ps over 19417 of 19417 enables
   scan_en hold in the shift mode at SS: worst slack 67.5 ps over 19417 of 19417 enables
   scan_en hold in the shift mode at FF: worst slack 47.5 ps over 19417 of 19417 enables
   port table: 185 pins, 185 with a revised budget, worst setup slack 170.9 ps, worst hold slack 70.9 ps, 0 outside their budget

The hand-off of the ECO (``make handoff-eco``, 19:08 to 19:13 UTC) was
written from commit a350bc1, which holds the changed script, with the
checkout clean.

CI
--

The clean-clone ``.ci/run`` passed on commit 0827266 in 14 min 57 s, with
nothing beside it. The commits after it change the README and this record
only.

What is open
------------

* ``precoder:rtl`` and ``precoder_eco:rtl`` (``tool:``): tried again in
  this run, 1638 of 6871 and 1638 of 6888 registers, as before. The
  comparison on the synthesis databases stands in.
* Release 1.3. The clean build of this run was a release run of commit
  22fe146, whose ECO script was the one before the threshold swap; no release
  run can pass while the ``tool:`` rows stand.
* ``electrical`` on the ECO passes with 1.4 ps of slew to spare at SS. A
  change that lengthens the new flops' enable wires, or adds load to that
  net, would open it again.
