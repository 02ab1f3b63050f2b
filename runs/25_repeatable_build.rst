Repeatable build: the top's mirroring in a stage of its own
============================================================

Release 1.2 (run 24) rebuilt the top from a clean clone and got a database
other than release 1.1's, so the register ECO started from a base that was
never released (specification, register ECO). This run looked for every step
of the build that does not repeat, fixed the one it found, showed two builds of
the fixed flow to agree at every saved stage, and built and signed off both
levels and the ECO on that base.

Two release builds compared
---------------------------

``make repeat-digests`` lists every database, netlist, SPEF and view that a
build saves (``scripts/stage_digests.sh``). On the builds of runs 21 and 24,
whose flow scripts are the same, the partition agrees at every stage, views
included. The top agrees up to the setup repair (``4_2_repair``) and differs
from the hold stage on:

======================== ==================================================
Top stage                Run 24 against run 21
======================== ==================================================
``4_3_hold``             four cells in another orientation, same places,
                         nets and wires
``5_1_grt``              one repair buffer (``place4157``) in LVT, not SLVT
``5_1_hold`` and later   cells, nets and wires differ
======================== ==================================================

Every stage run again
---------------------

``make repeat-stages`` ran each stage of both levels once more from the
input that run 24 saved for it, on the stage's own thread count, each in a
folder of its own, from 06:54 to 07:48 UTC beside other runs (the probes
below, and from 07:19 the two builds further down). The flow scripts of the
base are those of run 24 (commit 41bd007, unchanged until this run's fix).

============================= ========= ============= ============================
Stages                        Threads   Minutes       Result
============================= ========= ============= ============================
partition synthesis           8         0.9           repeats
partition ``2_1`` to ``3_4``  8         1.1           repeats
partition ``4_1`` to final    4         23.0          repeats
partition views               4         0.7           repeats
top synthesis                 8         1.1           repeats
top ``2_1`` to ``3_4``        8         2.8           repeats
top tree to setup repair      6         4.1           repeats
top ``4_3_hold``              6         1.2           **differs** (cell orientations)
top ``5_1_grt``, ``5_1_hold`` 6         11.1          repeats
top ``5_2_route``             12        24.0          repeats
top extractions               6         0.8           repeats
top ``5_3_eco``               6         24.3          repeats (28 cells added, as in run 24)
top ``5_4_vt``, fill, final   6         2.0           repeats
============================= ========= ============= ============================

The date lines of the SPEF and of the ECO stage's SDC are left out of the
comparison. Runs 20 and 21 added 25 and 27 cells at the top's ECO stage
because their inputs differ. On one input the stage repeats.

The hold stage
--------------

The top's hold stage repairs hold at both corners, legalizes the new buffers
and then mirrors cells to shorten wires (``optimize_mirroring``), all in one
session. Run from run 24's ``4_2_repair.odb`` with its script unchanged, it
gave a different result nearly every time. Its hold buffers, their places and
every net were the same in all runs; only the orientations of six cells
changed:

* ``scan_route_11`` to ``scan_route_13``, the chain repeaters up the spine,
  which turn together,
* ``u_engine/_08970_``, an AOI21 of the engine,
* ``u_station3/_0972_`` and the flop ``u_station3/write_valid[0]``, which turn
  together.

Each turns between two orientations of equal wirelength. We ran the stage
with the obvious suspects held fixed:

======================================== ====== ======================================
Hold stage                               Runs   Cell digests (first 5 hex digits)
======================================== ====== ======================================
release runs (21, 24)                    2      cbd49, 328b5
as in the flow, 6 threads                2      67ef4, 2e774
as in the flow, no address randomization 4      cbd49, 66d5f, 328b5, 2e774
as in the flow (``make repeat-stages``)  1      abbb3
whole stage on 1 thread                  2      2e774, 2e774
hold repair on 1 thread, rest on 6       5      cbd49, cbd49, abbb3, abbb3, 38842
legalization and mirroring on 1 thread   2      67ef4, cbd49
without the mirroring                    2      95c46, 95c46
mirroring alone, on that saved database  3      cbd49, cbd49, cbd49
======================================== ====== ======================================

The hold repair and legalization repeat. The mirroring repeats only when it
runs on a database read from disk. In the session that has just legalized
the hold buffers its choice between equal orientations varies, whatever the
thread count or address layout, so the state that decides it lies inside the
tool and no setting of the stage reaches it. Four more runs of the mirroring
alone on that database, and five of a legalization and mirroring on run 24's
saved hold database, each gave one result as well.

Fix
---

The mirroring has a stage of its own, ``4_4_mirror``, which reads the hold
stage's saved, legalized database, mirrors, and reports timing. The hold
stage ends with its legalization (commit b7b1c31).

We measured what the mirroring gains before moving it, on the same input:

======================== ============= ============ ============ ============
At the hold stage        HPWL (um)     Setup SS     Hold SS      Hold FF
======================== ============= ============ ============ ============
without mirroring        267,373.8     +11.4 ps     +7.4 ps      +5.4 ps
mirroring in the stage   263,880.9     +12.9 ps     +6.9 ps      +5.9 ps
``4_4_mirror``           263,879.8     +12.9 ps     +6.9 ps      +5.9 ps
======================== ============= ============ ============ ============

The first and last rows are this run's, on run 24's input. The middle row is
run 24's own hold stage (run 21's ended at 263,879.8 um). The mirroring saves 3,494 um (1.3%) and 1.5 ps of setup at this stage, and
the new stage keeps all of it. Its result is cell for cell that of release
1.1's hold stage (run 21, cell digest cbd49ff3). The next stage's legalization
sets every standard cell back to its row's orientation, so no mirrored
standard cell reaches the final database of either level.

Two builds of the fixed flow
----------------------------

Two builds of commit b7b1c31 ran side by side, each from an empty build
folder: build A as ``make signoff`` (the development build below), build B
as the same make targets through the top's ``5_4_vt``. They shared the
machine with each other, with a CI check from 07:49 to 08:07, with the last
stages of the runs above and with a repeat of the new stages, so the
route stages ran with 24 threads asked of 15 cores.

=========================== ============= ============= =================
Build                       Partition     Top to        Stages equal
                            (UTC)         ``5_4_vt``    to the other
=========================== ============= ============= =================
A (``make signoff``)        07:19 - 07:46 07:46 - 09:05 all
B                           07:28 - 07:56 07:56 - 09:16 all
=========================== ============= ============= =================

``make repeat-digests`` on both: the partition's 13 databases, netlists,
SPEF, DEF, abstract and three Liberty views agree in all 47 digests, and the
top's 17 databases from synthesis to ``5_4_vt``, with its synthesis netlist, two SPEF
files and the ECO stage's SDC, agree in all 55. ``make repeat-stages`` on
build A's hold and mirroring stages repeated both.

Build A is release 1.1's build. Against run 21, every digest of both levels
is equal, from synthesis to the final database, DEF, netlist and SPEF, except
the hold stage's, which now saves the legalized database before mirroring;
``4_4_mirror`` equals run 21's hold stage. The route repeated run 21's
markers and the ECO stage added 27 cells and resized 1, as in run 21.
``make eco-start-digest`` on build A's ``5_4_vt`` wrote
``eco/release_1.3.digest`` (commit eae85fc), whose three lines equal those
of ``eco/release_1.1.digest``.

Development build and sign-off
------------------------------

Build A is ``make signoff`` on commit b7b1c31, with ``eco/release_1.3.digest``
added at commit eae85fc while it ran (its checkout was moved to that commit
before the ECO's checks; no build input changed). It started at 07:19 and
ended at 10:43 UTC (3 h 25 min), with build B, the CI check and the repeats
beside it.

=============================== ============ ============ ============
Figure                          Run 21       Run 24       Run 25
=============================== ============ ============ ============
partition verdict               PASS (29)    PASS (29)    PASS (29)
partition setup, SS             +50.3 ps     +50.3 ps     +50.3 ps
partition hold, FF              +5.4 ps      +5.4 ps      +5.4 ps
top verdict                     PASS (30)    PASS (30)    PASS (30)
top setup, SS                   +10.2 ps     +8.8 ps      +10.2 ps
top hold, FF                    +5.8 ps      +5.6 ps      +5.8 ps
top cell area                   5,265.9 um2  5,265.7 um2  5,265.9 um2
flat setup / hold               +10.2 /      +10.6 /      +10.2 /
                                +5.8 ps      +5.6 ps      +5.8 ps
flat insertion, skew            589.2,       590.3,       589.2,
                                92.0 ps      92.9 ps      92.0 ps
=============================== ============ ============ ============

Both levels' ``record`` checks passed (17 of 17), so ``runs/signoff.csv``
stands. Every own check passed.

The register ECO on this base:

=============================== ============== ============== ============
Figure                          Run 24,        Run 24, on     Run 25
                                rebuilt top    run 21's top
=============================== ============== ============== ============
verdict                         FAIL (29)      OPEN (30)      OPEN (30)
open or failed                  rtl, goals     rtl            rtl
cells added, moved, removed     125, 0, 0      125, 0, 0      125, 0, 0
nets routed again (300)         271            274            274
frozen table                    7 of 7         7 of 7         7 of 7
setup SS, hold FF               +10.1, +6.3 ps +10.1, +5.9 ps +10.1, +5.9 ps
flat insertion, skew            590.9, 93.5 ps 589.5, 92.4 ps 589.5, 92.4 ps
=============================== ============== ============== ============

The ECO's ``rtl`` check failed as before, with "1637 of 6886 registers' next
states differ from the RTL", under its ``tool:`` row; it was run again here
with signoff 1.6d. Every own check of the ECO passed: ``eco-start-check``
(the start has the release 1.3 base's cells, nets and wires) with its
seen-to-fail twin on the ECO's own database, ``eco-rtl-synth`` with its twin,
flat timing (+10.1 / +5.9 ps in func, 0 of 185 partition pins outside their
budgets), scan shift (8 chains, 19,278 flops), scan-inert, four-state and
figures. Both hand-offs wrote 26 files and name revision eae85fc.

What was not run
----------------

* Release 1.3 itself, a clean-clone release run of this flow with nothing
  beside it, was not run in this session.
* The GDS files were not compared, since they carry the time they were
  written. Both come from DEF files that are equal.
* Build B stopped at ``5_4_vt`` and was not signed off.
