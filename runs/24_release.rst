Release 1.2: make signoff with the register ECO
================================================

This is the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 41bd007, with an empty
build folder on the cache disk and a copy of the locked limits beside the
clone. Commit 41bd007 is release 1.1's design and scripts with the register
ECO of its third attempt (run 23). The run rebuilt both levels, signed them
off, ran the own checks and the hand-off, and then ran the ECO on the rebuilt
top with its sign-off, own checks and hand-off. It started at 02:35:06 UTC and
ended at 05:25:35 UTC, 170.5 minutes.

The release did not run alone. Run 23's ECO ran beside it on 6 threads until
02:51, a bench run on 2 threads at about 03:00, a CI check from 03:03 to
03:21, and the ECO on run 21's database (below) on 6 threads from 04:18 to
04:49.

Stage wall times
----------------

=========================================== ======== ========= =========== ========
Stage                                       Minutes  Threads   Start (UTC) Run 21
=========================================== ======== ========= =========== ========
partition synthesis                         1.0      1         02:35:06    0.9
partition floorplan to placement            1.0      8         02:36:03    1.0
partition tree and repair                   2.7      4         02:37:03    2.9
partition global route                      3.1      4         02:39:46    3.2
partition detailed route                    14.0     4         02:42:51    14.7
partition fill, final, views                1.2      4         02:56:52    1.2
partition sign-off, beside the top          14.8     3         02:58:01    16.5
top synthesis                               1.0      1         02:58:01    1.4
top floorplan to placement                  2.7      8         02:59:02    4.7
top tree, scan order, repair, hold          4.8      6         03:01:45    5.1
top global route and hold repair            8.1      6         03:06:32    8.0
top route stage                             21.6     12        03:14:39    25.7
top extraction                              0.4      6         03:36:17    0.4
top ECO stage                               20.1     6         03:36:40    25.6
top extraction and threshold swap           1.2      6         03:56:44    1.0
top fill, final, GDS, pictures              1.3      6         03:57:54    1.4
top sign-off run                            18.3     11        03:59:14    21.1
flat timing, beside the top's sign-off      10.6     4 x 1     03:59:14    13.1
other own checks                            7.0      1 to 2    04:17:37    8.4
hand-off and its seen-to-fail checks        5.4      1         04:24:39    5.7
register ECO (``eco/1_eco.tcl``)            19.8     6         04:30:02    --
ECO's extraction, swap, fill, final,        3.5      6         04:49:51    --
patched RTL's synthesis
ECO's sign-off run                          20.2     11        04:53:20    --
ECO's flat timing, beside its sign-off      --       4 x 1     04:53:20    --
ECO's own checks                            5.7      1         05:13:38    --
ECO's hand-off                              6.3      1         05:19:19    --
=========================================== ======== ========= =========== ========

The partition's sign-off time is that of its longest check (mutants, 886 s).
The partition's route repeated run 21's markers pass by pass (3,731, 345,
115, 1, 0), and every partition figure equals run 21's.

The rebuilt top is not release 1.1's
------------------------------------

The top's route stage gave 12,708 markers after its first pass, against run
21's 12,964, and the top's ECO stage added 28 cells and resized 3, against 27
and 1. The logs of both runs agree up to the hold stage after the clock tree
(``4_3_hold``), whose last detailed placement ended at an HPWL of 263,880.9 um
against 263,879.8 um. Its mirroring turned four cells otherwise
(``scan_route_11`` to ``scan_route_13`` and ``u_engine/_08970_``), each
between two orientations that the placer scores alike, and everything after
it followed.

The stage does not repeat itself. Run twice in a row on this run's
``4_2_repair.odb``, on 6 threads each and with nothing else heavy on the
machine, it gave an HPWL of 263,879.8 um and then 263,880.9 um, the four
cells turned as in run 21 and then as in this run, with 730 hold buffers
both times. The rebuild of release 1.1's database therefore depends on
chance at this step, and a rebuild cannot be relied on to reproduce it.

The ECO starts from the rebuilt top before fill (``5_4_vt``), so it ran on a
database that is not release 1.1's. Against run 21's, this start has 46,583
cells against 46,582: 69 cells with another master (threshold or size), 25
hold buffers in other places, 35 repair and hold buffers whose names run 21
lacks (and 34 the other way), and other wires on 19,632 of 33,612 nets.
``make eco-start-check``, added after this commit, fails on it:

::

  < cells 46582 d81b8837338af13a077cd6a450687f2cdda3a31e7998c6f5fd9af381971670e3
  < nets 33611 79300302755853260c27b709ab2ddd4cf6f18d9eafd22e1af9c218e19cae6ec5
  < wires 33611 ac5aa350f7ba70b32d819ae842538d3e249dd581c40e7b66e7cf260c92eb0e94
  ---
  > cells 46583 df3414f4a3a2c30793225e5c9b668d1274ceb7105313f7ab3c11c2b9edaa3a51
  > nets 33612 39ad564538f1839052905cabc3c9b8aacd5ffa068f5c16c71cf76ac000b5a6d6
  > wires 33612 941c03e548966c4e35c1472d79bdd2e1226f8ccf87a12c4c829d8c179be07def
  eco-start-check: /var/cache/caerleon-prc/rel33_build/precoder/5_4_vt.odb differs from release 1.1 (lines marked > above)

It stands in ``signoff/pending``. The frozen table below holds the ECO to the
rebuild it started from, not to release 1.1.

Sign-off of the two levels
--------------------------

========================= ============================== ====================================
Level                     Verdict                        Checks
========================= ============================== ====================================
``beam_partition``        SIGNOFF PASS                   29 passed; N/A frozen, antenna,
                                                         rebuilt, levels, faults
``precoder``              SIGNOFF PASS                   30 passed; N/A frozen, antenna,
                                                         rebuilt, faults
========================= ============================== ====================================

The top's figures: setup +8.8 ps at SS and hold +5.6 ps at FF with the
partitions timed by their views, 33,216 placed cells, 5,265.7 um2 of cell
area, 299,425 um of wire, 274.5 mW on the workload (est.), IR drop 1.158%
(est.), 23,457 timed endpoints. ``record`` passed on 17 figures at each level.
The partition's figures equal run 21's. Flat timing passed in both modes:
+10.6 / +5.6 ps in func, insertion 590.3 ps (595), skew 92.9 ps (100), and
the port table's 185 pins all within their budgets (worst 161.1 / 77.9 ps).

Every own check passed, and every seen-to-fail check failed on its spoiled
input as it must (figures, four-state, scan shift, scan-inert, bumps, flat
timing, hand-off views and list). The hand-off wrote 26 files into
``build/handoff``, with ``revision 41bd007``.

The register ECO
----------------

The ECO ran as in run 23 and gave nearly its figures:

::

  ECO: 125 cells added, 1 resized, 0 moved, 0 removed, 168 nets routed again
  double spacing lifted for the route on 11 nets clear of the ECO
  released wires given back to 11 of 11 nets whose rule was lifted

The route's markers fell 845, 195, 193, 22, 0. The 17 registers joined chain
6 between ``u_tracker/g_state[30].element[17]`` and ``[18]``, with 4 hold
buffers on the ECO's own nets. The release's threshold swap then moved 7
cells on paths under 10 ps to a lower threshold.

The ECO's sign-off, ``signoff/precoder_eco.toml --release``: SIGNOFF FAIL, 29
passed, ``rtl`` and ``goals`` failed, N/A antenna, rebuilt and faults.

::

  PASS  frozen       7 of 7 items passed, 142 s
          note: clock_tree: frozen.except allows 17 changes
  FAIL  rtl          5 of 6 items passed, 780 s
          fail registers: 1637 of 6886 registers' next states differ from the RTL
  FAIL  goals        8 of 9 items passed, 0 s
          fail pending/*: nothing fails under the pending row precoder_eco:goals: remove the row

The ECO met every goal: 125 cells added (200), 271 nets routed again (300),
0 moved and 0 removed. The goals check failed only on the row that
``signoff/pending`` still held at commit 41bd007 for run 22's miss, which a
later commit removes. ``rtl`` fails as in run 22, the ``tool:`` row. The
stand-in passed: ``make eco-rtl-synth`` (rtl on the patched RTL's synthesis,
6 of 6) and its seen-to-fail twin on the release's synthesis. ``equiv``
passed (6 of 6), ``bench`` 15 of 15 with the patched bench, ``gatesim`` 24
of 24, coverage, mutants (30 of 30 and 17 of 20 of control), ``lvs``, ``drc``
(202 of 1,008 windows) and ``record`` on 17 figures.

Before and after, on the release 1.2 run's own top:

============================= ================== ==================
Figure                        Top, run 24        ECO, run 24
============================= ================== ==================
placed cells                  33,216             33,341
cell area                     5,265.7 um2        5,281.5 um2
wire                          299,425 um         300,933 um
setup, SS (sign-off)          +8.8 ps            +10.1 ps
hold, FF (sign-off)           +5.6 ps            +6.3 ps
flat setup, SS                +10.6 ps           +10.1 ps
flat hold, FF                 +5.6 ps            +6.3 ps
insertion, flat, SS           590.3 ps           590.9 ps
skew, flat, SS                92.9 ps            93.5 ps
IR drop (est.)                1.158%             1.158%
power, workload (est.)        274.5 mW           274.5 mW
timed endpoints               23,457             23,508
``rst_n`` to ``reg_rdata``    +8.8 ps            +25.8 ps
============================= ================== ==================

The worst paths of the ECO's sign-off, functional mode:

====================== ============================================ ============================================ ========
Check                  From                                         To                                           Slack
====================== ============================================ ============================================ ========
setup at SS            ``u_registers/depol_position[0]``            ``u_tracker/read_data[21]``                  +10.1 ps
setup at SS, ECO       ``rst_n``                                    ``u_registers/reg_rdata[5]``                 +25.8 ps
hold at FF             ``u_engine/cw_data[50]``                     ``u_writes/write_data[50]``                  +6.3 ps
hold at FF, ECO        ``u_tracker/g_state[30].element[17]``        ``u_registers/stream_errors[2]`` (SI)        +12.6 ps
====================== ============================================ ============================================ ========

The ECO's own checks all passed: flat timing (+10.1 / +6.3 ps in func,
+4,265.9 / +6.3 ps in shift, insertion 590.9 ps, skew 93.5 ps, 0 of 185
partition pins outside their budgets), figures clean, four-state on the
patched RTL (406 cycles, no output unknown), scan shift (8 chains, 19,278
flops, chain 6 of 2,425 flops inverting), scan-inert (6,926 scan flops), and
``eco-rtl-synth`` with its twin. The ECO's hand-off wrote 26 files into
``build/handoff_eco``, with ``revision 41bd007``.

The ECO on release 1.1's own database
-------------------------------------

To show the ECO on the database that release 1.1 delivered, commit 8e0faa0's
``eco/1_eco.tcl`` ran on a copy of run 21's ``5_4_vt.odb`` with its
extraction and scan report, on 6 threads. It added 125 cells, resized 1 and
changed 168 nets itself, the route's markers fell 845, 190, 176, 25, 0, and
the lifted rules came back on 11 of 11 nets. ``signoff run --only
frozen,goals`` on its routed database, against run 21's, passed the frozen
table with 274 nets routed again.

Its start passes ``make eco-start-check``, since it is run 21's database. The
release's extraction, threshold swap (7 cells), fill and final stages then
ran by hand in that build, with run 21's partition and the patched RTL's
synthesis of this run, and the ECO's sign-off ran on the result without
``--release`` (commit 05efd59, 11 threads, 21 minutes):

::

  OPEN  rtl          5 of 6 items passed, 612 s
          fail registers: 1637 of 6886 registers' next states differ from the RTL
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF OPEN precoder_eco (not signed off): 30 passed; open: rtl; not applicable: antenna, rebuilt, faults

Every check but ``rtl`` passed, frozen and goals among them (125 cells
added, 8 resized, 0 moved or removed, 274 nets routed again). Setup is
+10.1 ps at SS (``u_registers/depol_position[0]`` to
``u_tracker/read_data[21]``), hold +5.9 ps at FF, ``rst_n`` to ``reg_rdata``
+28.7 ps, cell area 5,281.6 um2, mutants 30 of 30 and 18 of 20 of control.
The ECO's own checks then ran there by make and passed: ``eco-start-check``
(the start has release 1.1's cells, nets and wires), flat timing (+10.1 /
+5.9 ps in func, insertion 589.5 ps, skew 92.4 ps, 0 of 185 partition pins
outside their budgets), figures clean, four-state, scan shift (8 chains,
19,278 flops), scan-inert (6,926 scan flops) and ``eco-rtl-synth``. Its
seen-to-fail twin, which needs the release's synthesis, was not run there.
``make handoff-eco`` wrote 26 files, with ``revision 05efd59``.

What was not run
----------------

- ``make eco-start-check`` is not part of commit 41bd007. It ran by hand,
  with the targets of commit 78066bb, on this run's start (it fails) and on
  run 21's (it passes).
- The ECO's sign-off is not SIGNOFF PASS, so release 1.2 is not signed off.
  The two levels are. On release 1.1's own database the ECO's sign-off is
  open on the ``rtl`` row alone.
- The stage times carry the other work named above.
