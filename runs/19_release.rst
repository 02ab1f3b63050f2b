Release 1.0: make signoff from a clean clone
=============================================

This is the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 9bd0b09, with an empty
build folder on the cache disk and a copy of the locked limits beside the
clone, so that ``lock`` is judged. It ran alone on the machine until the
top's route stage had ended. It started at 08:54:57 UTC and ended at
11:11:17 UTC (136 min 20 s by ``time``, 807 min of user CPU).

An earlier attempt on the same commit passed ``--release --record`` to both
levels' runs. The command refuses the pair ("CI and releases compare figures
with the record; write it in a run of your own"), so the top's recording run
is a run of its own here (see Sign-off), and the README's command is
``SIGNOFF_FLAGS=--release`` alone. That attempt was then ended by a restart
of the machine before its top had been signed off, and nothing of it is used.

Stage wall times
----------------

The stages in the order of ``make signoff``. The partition's sign-off and
flat timing ran beside other stages, as ``make signoff`` runs them, so they
add nothing to the total.

=========================================== ======== ========= =========== ===========
Stage                                       Minutes  Threads   Start (UTC) Run 18
=========================================== ======== ========= =========== ===========
partition synthesis                         1.0      1         08:54:57    (run 15: 59
partition floorplan to placement            0.9      8         08:55:54    for the
partition tree and repair                   3.2      4         08:56:51    partition's
partition global route                      3.3      4         09:00:04    build)
partition detailed route                    15.1     4         09:03:23
partition fill, final, views                1.2      4         09:18:26
partition sign-off, beside the top          15.8     3         09:19:34    28.4
top synthesis                               1.0      1         09:19:34    2.6 (15)
top floorplan to placement                  2.9      8         09:20:35    4.1 (15)
top tree, scan order, repair, hold          5.0      6         09:23:30    24.8 with
top global route and hold repair            8.6      6         09:28:27    the next
top route stage                             25.5     12        09:37:02    55.0
top extraction                              0.5      6         10:02:30    0.7
top ECO stage                               26.8     6         10:02:58    52.7
top extraction and threshold swap           1.5      6         10:29:47    2.6
top fill, final, GDS, pictures              1.5      6         10:31:17    2.4
top sign-off run                            22.2     11        10:32:50    38.1
flat timing, beside the top's sign-off      13.3     4 x 1     10:32:50    19.3
other own checks                            9.0      1 to 2    10:55:09    15.4
hand-off                                    7.2      1         11:04:06    11.0
=========================================== ======== ========= =========== ===========

``make signoff`` took 2 h 16 min (136.3 minutes) against the target of 4 h 30, so
``signoff_time`` leaves ``signoff/pending``. Every stage gave the same
figures as run 18 (the same route markers pass by pass, 12,881, 1,999, 1,645,
62, 7, 7 and 0, the same ECO of 18 cells and 39 nets, the same 87 cells
swapped), in about half of run 18's time, on a machine that was new for
this session. Nothing else ran up to the end of the top's route stage. Then
five single-threaded probes of the comparison (see below) ran beside the
ECO stage from 10:04 to 10:12, and two more beside the top's sign-off and
flat timing from 10:48 to 10:50, so those stages' times may carry a little
of their load. The "(15)" figures of the last column are run 15's, which
run 18 reused.

Sign-off
--------

Both levels' runs are ``--release`` runs with their own ``--out``.

========================= ============================== ====================================
Level                     Verdict                        Checks
========================= ============================== ====================================
``beam_partition``        SIGNOFF PASS                   29 passed; N/A frozen, antenna,
                                                         rebuilt, levels, faults
``precoder``              SIGNOFF FAIL                   28 passed; failed rtl and record;
                                                         N/A frozen, antenna, rebuilt, faults
========================= ============================== ====================================

The top's failing lines::

  FAIL  rtl          5 of 6 items passed, 674 s
          fail registers: 1639 of 6869 registers' next states differ from the RTL:
          row0_write_valid, u_engine.accumulator_imag[43], u_engine.accumulator_real[43],
          u_engine.u_multiplier.imag_saved[0][0], u_engine.u_multiplier.imag_saved[0][10]
          and 1634 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for precoder: run once with --record,
          and commit it

Both were on the pending list, which a release does not accept, and the
pending list named run 18 for ``rtl``. The N/A lines give their reasons:
"the configuration freezes nothing", "the kit has no antenna rules", "no
[[rebuilt]] view is listed", "no [[fault]] is listed for this run", and for
the partition's ``levels`` "no macro is a hardened block with a gds and no
netlist".

The top's figures: setup +4.4 ps at SS and hold +4.7 ps at FF with the
partitions timed by their views, 31,310 synthesized cells, 5,258.5 um2 of
cell area, 299,420 um of wire, 274.5 mW on the workload (est.), IR drop
1.158% on VDD and 1.156% on VSS (est.), 23,457 timed endpoints. The
partition's: +50.3 ps, +5.4 ps, 2,608.6 um2, 31.1 mW (est.), IR drop 0.62%
and 0.63% (est.), and ``record`` passed on all 17 of its figures.

The worst paths in the functional mode:

====================== ===================================================== =================================== ========
Level, check           From                                                  To                                  Slack
====================== ===================================================== =================================== ========
top, setup at SS       ``rst_n`` (input port)                                ``u_registers/reg_rdata[1]``        +4.4 ps
top, hold at FF        ``s_axis_tdata[38]`` (input port)                     ``u_input/beat_data[38]``           +4.7 ps
partition, setup at SS ``first_stage[5]``                                    ``u_accumulator/accumulator_q[91]`` +50.3 ps
partition, hold at FF  ``g_multiplier[1].u_multiplier/imaginary_rows_q[35]`` ``scan_out[3]`` (output port)       +5.4 ps
====================== ===================================================== =================================== ========

The command refuses ``--record`` in a release, so the top's row was written
by ``signoff run signoff/precoder.toml --record -j 12`` on the release
build, started beside the last minutes of the hand-off (11:07 to 11:30 UTC,
23 min 8 s), and committed. That
run gave the release run's verdicts on every check, wrote 15 figures for the
top and failed ``record`` only with "nothing fails under the pending row
precoder:record: remove the row", so the row is removed.

The RTL comparison
------------------

Run 18 left ``rtl`` failing with the cause not found. Its record shows that
the comparison tells run 18's stitched netlist from run 15's, while the two
differ only in scan wiring. Between the two, 89 scan inputs are connected
differently. Probes on run 18's stitch-stage database, each giving a group of
those pins their run 15 connection and running ``signoff run --only rtl`` on
the copy, split them:

================================================ ===========================
Pins given their run 15 connection               rtl, registers
================================================ ===========================
all 89                                           pass
the eight chain heads' SI                        pass
the eight partitions' first scan inputs          fail, 1,639
the other 73                                     fail, 1,639
================================================ ===========================

So the verdict turns on the chain heads' scan inputs. Run 18 feeds each head's
SI from its ``scan_in`` port through the port buffer and the scan
repeaters. In run 15's netlist the same eight flops sat inside their chains
and took SI from another flop's output. Both are
scan-only wires: an SDFH flop's next state is D's while SE is low (``(!D *
!SE) + (!D * !SI) + (SE * !SI)`` for IQN), and the comparison holds
``scan_en`` low. Those probes ran on run 18's build, which is no longer on
disk, so they are not repeated. The same question is put to this build with
``make scan-head-probe`` (``scripts/scan_head_probe.sh``), which
moves the heads' SI to each head's own output in a copy of a top database and
runs the comparison on it:

=================================================== ==========================
Copy of the release build's top                     rtl, registers
=================================================== ==========================
route stage, unchanged                              1,639 fail
route stage, all eight heads moved                  pass
route stage, only ``u_station1/write_valid[4]``     1,641 fail
route stage, all heads but that one moved           1,640 fail
route stage, only ``u_station3/write_valid[6]``     1,641 fail
route stage, unchanged, partition pins not held     1,639 fail, and the 8
                                                    partition scan inputs
final, as signed off                                1,639 fail
final, all eight heads moved                        pass
final, all heads but ``u_station3/write_data[62]``  1,640 fail
=================================================== ==========================

A run with all eight heads moved ends with only "nothing fails under the
pending row precoder:rtl". No single head carries the failure: any head left
on its port brings it back, with ``row0_write_valid`` shown different in every
case. The partition's own chain heads take SI from its ``scan_in`` ports in
the same way and its comparison passes, and taking away the hold on the
partitions' first scan inputs changes nothing in the registers' count.

The new own check ``scan-inert`` (``scripts/scan_inert.tcl``) shows on the
final databases that no scan wire can act while ``scan_en`` is low: every
scan flop takes SE from ``scan_en`` through buffers alone, ``scan_en``
reaches only scan enables, and the scan inputs, lockup latches and partition
scan outputs reach only scan inputs. It fails on a copy with one SE moved to
a functional net and on one with a scan input wired to a D pin.

We take this as a fault of the command: its verdict on the functional
logic changes with wires that the functional mode cannot use, on a netlist
that ``equiv`` passes against its own synthesis. ``precoder:rtl`` stays in
``signoff/pending``, now with a reason that starts with ``tool:``, and
``scan-inert`` with the comparison on the moved copy stand in. The design is
not changed to suit the comparison.

Flat timing and the port table
------------------------------

``make flat-timing`` on both levels' final netlists and parasitics, four
``sta`` runs of one thread beside the top's sign-off, 13.3 minutes. Every run
passes, with the figures of run 18:

========= ========================== ===================== =======================
Mode      SS                         FF                    Insertion, skew (SS)
========= ========================== ===================== =======================
func      setup +11.3 ps, hold +6.1  hold +6.3 ps, setup   588.3 ps (595), skew
          ps                         +179.6 ps             95.0 ps (100)
shift     setup +4,281.5 ps, hold    hold +6.3 ps
          +8.3 ps
========= ========================== ===================== =======================

The port table, generated from these runs into ``doc/port_table.rst``: 185
pins, 185 with a revised budget, worst setup slack 183.4 ps, worst hold slack
72.1 ps, none outside its budget.

Own checks
----------

On the same build, as ``make signoff`` runs them:

- figures: both levels clean (SLVT 0.13% and 0.60% of cell area, the
  partition at 59.1% with its macros, channels 3.048 um, spine 10.044 um),
  and each spoiled figure failed.
- four-state: FOUR-STATE PASS, 406 cycles after an 8-cycle reset, no output
  unknown; the RTL without the sticky bits' reset failed, as it must.
- scan shift: SCAN SHIFT PASS at both levels, 4 chains of 386 flops in the
  partition and 8 of 2,407 or 2,408 at the top (19,261 flops, 2,664 cycles);
  the broken chain failed, as it must.
- bumps: the configuration lists the generated sources; a moved point
  failed, as it must.
- flat timing's spoiled inputs: each of the four failed with its own message.
- scan-inert, which came after commit 9bd0b09 and so ran by hand on this
  build after the run (logs in the build folder's ``checks/``): SCAN INERT PASS on both final databases (1,544 scan flops and 8
  clock gates in the partition; 6,909 scan flops, 73 clock gates, 8 partition
  pins, 12 lockup latches and 32 partition scan outputs at the top), and
  SCAN INERT FAIL on the top with one SE moved to a functional net and with
  ``scan_in[0]`` wired to a D pin.

Hand-off
--------

``make handoff``, the last step of ``make signoff``, wrote both levels'
views from the release run's final databases in 7.2 minutes, one openroad
process a view. Every SDC read back in ``sta`` matched its original
constraints. Its listing::

  beam_partition/beam_partition.gds                34,095,548
  beam_partition/beam_partition.lef                    31,390
  beam_partition/beam_partition.v                   4,458,953
  beam_partition/beam_partition_pg.v                5,054,795
  beam_partition/beam_partition_SS.lib                134,840
  beam_partition/beam_partition_TT.lib                134,478
  beam_partition/beam_partition_FF.lib                134,581
  beam_partition/beam_partition_SS.spef            29,649,660
  beam_partition/beam_partition.func.sdc               92,721
  beam_partition/beam_partition.shift.sdc              92,725
  beam_partition/beam_partition_scan_chains.txt           148
  precoder/precoder.gds                           118,537,626
  precoder/precoder.lef                                35,435
  precoder/precoder.v                               6,616,969
  precoder/precoder_pg.v                            7,613,791
  precoder/precoder_SS.lib                            170,516
  precoder/precoder_TT.lib                            170,328
  precoder/precoder_FF.lib                            170,171
  precoder/precoder_SS.spef                        70,836,048
  precoder/precoder.func.sdc                          558,961
  precoder/precoder.shift.sdc                          90,273
  precoder/precoder_scan_chains.txt                       566
  hand-off: 26 files in build/handoff

The TT and FF parasitics of each level (same size as SS, since ASAP7 has one
set of extraction rules) are left out of the excerpt. The final budgets are
the partition's port delays in ``beam_partition.func.sdc`` and
``beam_partition.shift.sdc``, and ``doc/port_table.rst`` gives them before
and after revision with their flat slack.

After the review of the release, the hand-off also carries that port table
and each level's chains in shift order (``LEVEL_scan_order.txt``). ``make
handoff`` of the later commit on this run's databases wrote all 29 files in
2 min 47 s on four jobs, the partition's scan order at 80,041 bytes and the
top's at 324,305. The other files are as above, but for the SDC headers, which name the later revision.

What failed or went unchecked
-----------------------------

- ``rtl`` fails at the top, a fault of the command as far as the probes
  show (see The RTL comparison). The top is not signed off.
- ``record`` failed in the release because the top had no row. The row was
  written by a run of its own on the same build, started beside the last
  minutes of the hand-off, so no release run has passed ``record`` at the
  top yet.
- ``rtl`` leaves the delivered top unproved against its RTL by sign-off.
  ``equiv`` against its own synthesis, ``gatesim``, ``scan-inert`` and the
  probes cover it instead, and calling the failure a fault of the command is
  our judgement from the probes.
- The hand-off's SDC headers name the revision of the checkout that runs
  ``make handoff``, and ``pictures-final`` rewrites the committed pictures,
  so the release clone's hand-off names ``9bd0b09-dirty``. The Liberty views
  give the cells' area as the block's area and list ``VDD`` and ``VSS`` as
  signal pins. These were noticed in the review and left as they are.
- ``scan-inert`` is not part of commit 9bd0b09's ``make signoff``. It ran by
  hand on the release build, as did the probes of the comparison.
- The probes that split the 89 scan inputs ran on run 18's stitch-stage
  database, which is no longer on disk, and their scripts were not kept.
  Only the route-stage and final probes above ran on this build.
- DRC ran on 202 of the top's 1,008 windows and 36 of the partition's 112,
  as the command draws them; 211,125 and 9,273 markers in rule classes that
  stock blocks also break were not judged. Antennas are not applicable in
  ASAP7.
- Figures through the ``fakeram_256x64`` model (macro paths, power, IR drop)
  are estimates.
