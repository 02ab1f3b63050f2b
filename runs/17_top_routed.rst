Top routed to the end, the post-route ECO and the top's sign-off
================================================================

Run 16 found that the top's detailed route is held in the south band, in the
tracker's block west of the spine, and took the tree builder's root rules off
in the route stage. This run routes the head's top to the end with that
change, tries four ways of spreading the tracker's block at placement, runs
the post-route ECO stage on the routed top, puts it into ``make signoff``, and
signs the top off. No clean-clone ``make signoff`` ran in it (that is the
release run's).

What ran
--------

All builds here are scratch copies on the cache disk, each with its own build
folder. Run 15's build (commit 9eeffab) gave every stage input: the scripts
of the stages up to ``5_1_hold`` have not changed since, so its ``5_1_hold``
is the head's route-stage input (run 16).

=================== ====================================================== =========
Name                What                                                   Threads
=================== ====================================================== =========
route               the route stage of commit 64138ff (the head, with a    8
                    marker report after every pass) on run 15's
                    ``5_1_hold``
ECO                 ``make top-eco`` (extraction, then the ECO stage) on   6
                    that route's database
final               ``make top-final`` with the fill stage reading the     6
                    ECO's database (commit of this record)
sign-off            ``signoff run signoff/precoder.toml`` on that final    6
                    build, its own ``--out``
flat timing         ``make flat-timing`` on the final netlists             4 x 1
partition sign-off  ``signoff run signoff/beam_partition.toml`` in the     6
                    same build, then the top's ``--only levels``
scan shift          ``make scan-shift-top`` on the final netlists          1
trial A             routability-driven global placement                    8
trial B             one site of padding each side of the tracker's cells   8, then 2
                    in every legalisation
trial C             the band's cells placed again at a density of 0.65      8
                    with the core above the band blocked
trial D             the tree built without root rules (``-apply_ndr        2, route 8
                    none``), then the route stage
=================== ====================================================== =========

The placement stages of the trials ran on the flow's 8 threads, their later
stages on the count given.

The route
---------

The route stage (``flow/precoder/5_2_route.tcl``) took 77 min 45 s on 8
threads, from 18:14 to 19:32 UTC: its global route and pin access about 10
minutes, its detailed route 67 min 21 s and 8 h 7 min of CPU, to 0
violations. The global route read +1.8 ps of setup at SS, hold -7.0 / -5.4 ps
at SS / FF, 365,204 um. The final wire is 299,313 um with 388,427 vias.

====== =========== ============ ========== =================================
Pass   Markers     Wall         CPU        Run 16 baseline, 8 threads
====== =========== ============ ========== =================================
0      12,937      16 min 34 s  2 h 4      13,834; 33 min 18 s, CPU 4 h 17
1      2,133       23 min 22 s  2 h 55     2,698; 55 min 43 s, CPU 6 h 58
2      1,527       14 min 56 s  1 h 45     not run
3      52          6 min 9 s    43 min
4      9           52 s         3 min
5      8           17 s         31 s
6      8           11 s         27 s
7      0           4 min 54 s   36 min
====== =========== ============ ========== =================================

The marker counts are the router's own (DRT-0199), and its per-pass reports
hold as many markers. Run 15 had needed over 210 minutes on 12 threads and
had not finished.

Where the last passes' markers stood: the map below is
``scripts/marker_map.tcl`` run on the route's reports of passes 1 to 6
(``MARKER_DATABASE`` the route's ``5_1_hold``, ``MARKER_REPORTS`` the six
reports), cropped to the south band. Yellow marks a place that had markers
in pass 1 only, orange up to pass 2, red later. Of pass 3's 52 markers, 47
stood in the south band beside the spine; of pass 6's 8, 7 did, 3 of them in
the tracker's block (x 40-50, y 50-60 um, M3 end-of-line and spacing), 2 in
the engine's cells east of the spine (x 80-90, y 30-40 um), and one on the
spine beside row 2.

.. image:: ../doc/images/precoder_route_markers_run17.png

Route time (target: 0 violations in 100 minutes on 12 threads): met. The
detailed route took 67 min 21 s on 8 threads, which is inside the target
without scaling; run 16's ratio of the first pass on 12 threads to 8 (13 min
50 s against 19 min 1 s, 0.73) would give about 49 minutes, and this run's
own first pass against run 16's 12-thread run (13 min 50 s against 16 min 34
s, 0.84) about 56 minutes. Neither scaled figure was measured.

Spreading the tracker's block
-----------------------------

Each trial was judged at the route stage's global route (``scripts/route_usage.tcl``,
which repeats it, with the root rules off, and reports its timing and usage
by region) and by the density of the band in 5 um bins
(``scripts/density_map.tcl``) on the trial's ``5_1_hold``. The baseline is
the same two scripts on run 15's ``5_1_hold``. The usage script does not
repeat the route stage's pin access, so its timing differs from the route
stage's by up to 2.6 ps (baseline: +1.9 ps, hold -5.0 / -2.8 ps, against
the route stage's +1.8 ps, -7.0 / -5.4 ps).

=============== ========= ============ ============ ========== ===============
Build           Setup SS  Hold SS/FF   M2 at 100%   Bins over  Hold buffers at
                                       beside spine 85%        global route
=============== ========= ============ ============ ========== ===============
baseline        +1.9 ps   -5.0 / -2.8  3,446        29         64
B, padding      +5.9 ps   +4.9 / -1.7  3,563        23         49
D, no root rule +2.1 ps   +7.7 / -1.1  3,515        29         60
=============== ========= ============ ============ ========== ===============

M3 beside the spine at 100%: baseline 1,107, B 1,188, D 1,078.

- **A, routability-driven placement** (``-routability_driven`` with the
  timing mode and the route stage's layer adjustment of 0.25). The placer's
  own congestion estimate read 1.07 at first and 1.045 at the end, and it
  stopped short of its target ("could not reach target"), and it inflated only 13 to
  36 um2 of cells (0.2 to 0.7%). The band's density came out as the
  baseline's (8 bins over 85% after placement in both, 121 against 125 nearly
  empty bins). Stopped after placement: the estimate does not see the
  block's demand, so the mode does not spread it.
- **B, padding on the tracker's cells only.** The global placer takes no
  padding for single cells (set for the tracker's cells, its movable area
  was unchanged), so the padding acts at legalisation only (7,145 to 7,245
  cells in each stage). It moved the cells locally (10,692 um of total
  displacement against 9,491) and the band's hot bins fell from 29 to 23,
  but the global route filled M2 on 3% more gcells beside the spine, so the
  demand did not leave the block. Not routed, not taken.
- **C, a lower density for the band.** After the normal placement every cell
  above the band was held, the core above it blocked, and the band's cells
  placed again at 0.65. The placer did not converge (5,000 iterations,
  GPL-1010), left about 5,100 engine cells (run 15: 1,352) and 1,400 tracker
  cells (run 15: none) above the band despite the blockage, and read -28.5 ns. A placement region for the
  band's units is no way round: the placer treats a group's region as
  blocked to every other cell (the top's fixed area rose by 8,346 um2) and
  counts no macro inside it. Stopped after placement, not taken.
- **D, the tree without root rules.** The earlier stages' global routes then
  plan what the route stage routes. Hold came out better at the route
  stage's global route (+7.6 / -1.3 ps against -7.0 / -5.4; setup +2.5 ps,
  365,259 um), but the detailed route needed more CPU for the same markers:
  pass 0 12,721 markers in 20 min 12 s and 2 h 32 min of CPU (head: 12,937,
  16 min 34 s, 2 h 4), pass 1 2,098 in 24 min 46 s and 3 h 7 min (head:
  2,133, 23 min 22 s, 2 h 55), pass 2 1,523 in 15 min 10 s and 1 h 50 min
  (head: 1,527, 14 min 56 s, 1 h 45), pass 3 57 in 6 min 38 s and 46 min
  (head: 52, 6 min 9 s, 43 min); it routed to 0 violations in 70 min 46 s
  and 8 h 39 min of CPU (head: 67 min 21 s, 8 h 7 min), and its route stage
  took 83 min 0 s (head: 77 min 45 s). It ran beside the ECO stage and the
  sign-off run (6 threads each) where the head's route ran beside the trials
  (2 to 8 threads), so part of the difference may be load; it is not taken, since it did not
  route in less CPU.

None of the four routes in less CPU without losing timing, so the flow's
placement is unchanged. The route time is met without it.

Stage wall times
----------------

========================================= ============== ========== =====
Stage                                     Minutes        Threads    Run
========================================= ============== ========== =====
partition, synthesis to views             59             4 to 8     15
top synthesis                             2.6            8          15
top floorplan, grid, placement            5.1            8          15
top tree, repair, hold                    11.0           6          15
top global route and hold repair          23.5           6          15
top route stage                           77.7           8          17
top extraction                            0.7            6          17
top ECO stage                             65.1           6          17
top fill, final, GDS                      4.5            6          17
top sign-off run                          80.7           6          17
========================================= ============== ========== =====

A whole ``make signoff`` from an empty build, estimated from the stages above, with
the route stage on 12 threads scaled from its 8-thread time (about 66
minutes), the partition's sign-off (34 min 21 s on 8 threads in run 14's
release run, 18 min 47 s on 6 threads here) now beside the top's stages, flat timing (24 min 53 s here) and
the hand-off (4 min 23 s in run 15), come to about 59 + 42 + 66 + 66 + 5 +
81 + 25 + 4 = 348 minutes, about 5 h 50 min, before the other own checks (not
timed here). The target of 4 h 30 min is **not met**. The largest parts are
the top's route stage, the ECO stage, whose detailed route passes over the
whole top again (its first two passes 43 minutes, for 51 nets), and the top's
sign-off run (its DRC 81 minutes into the run, on 6 threads). Starting the
top's synthesis, floorplan and placement beside the partition's route was not
tried: the top's floorplan reads the partition's abstract, which is written
from the routed partition. The partition's sign-off now runs on 3 threads
beside the top's stages (``make signoff``), which takes its 34 minutes off
the critical path if it ends within the top's stages; that is not yet
measured.

The ECO
-------

``make top-eco`` ran from 19:50 to 20:56 UTC: extraction 45 s, the ECO stage
65 min, most of it the detailed route of the whole top (5 passes: 182, 46,
51, 2 and 0 markers; the first two 18 min 40 s and 24 min 5 s).

============================ =============== ==================
Timing                       SS              FF
============================ =============== ==================
routed, extracted            setup -2.4 ps   setup +193.9 ps
                             (TNS -15.6),    hold -2.0 ps
                             hold -4.8 ps
after repair (estimate for   setup +6.4 ps,  setup +193.9 ps,
changed nets)                hold +9.9 ps    hold +6.1 ps
final, extracted             setup +6.2 ps,  setup +193.4 ps,
(``6_final``)                hold +9.8 ps    hold +6.1 ps
============================ =============== ==================

Slew: 3 pins over the limit before repair (worst ``input99/Y``, 328.2 ps
against 320 ps at SS), none after. It added 25 cells (22 hold buffers, 2
setup buffers, 1 slew buffer), resized 1, removed none, and routed 51 nets
again; no lockup latch moved (the tree stage already places them), and no
scan route was limited (the longest, ``u_beam0/scan_in[0]``, stands 362.2 ps
outside the partition against 725 ps). The detailed route ended with 0
violations, and no DRT-1231 retry was needed. The fill stage now reads the
ECO's database, so ``make signoff`` runs it (``Makefile.flow``).

Sign-off of the top
-------------------

``signoff run signoff/precoder.toml -j 6`` on the final build took 80 min 44
s and ended **SIGNOFF FAIL**: 24 checks passed; ``rtl``, ``slack``,
``clocks`` and ``electrical`` failed only on their pending rows ("nothing
fails under the pending row ...: remove the row"), ``levels`` failed and
``record`` stayed open. The tool's lines:

- ``FAIL slack 36 of 37``: ``fail pending/*: nothing fails under the pending row precoder:slack: remove the row``
- ``FAIL electrical 13 of 14``: the same for ``precoder:electrical``
- ``FAIL clocks 10 of 11``: the same for ``precoder:clocks``
- ``FAIL rtl 6 of 7``: the same for ``precoder:rtl``
- ``FAIL levels 0 of 1``: ``fail beam_partition: no run of its own has
  judged this GDS``: the development build had no partition sign-off run in
  its build folder (``make signoff`` runs it first). A partition run on the
  same GDS then ran in the same build (``signoff run
  signoff/beam_partition.toml -j 6``, 18 min 47 s): SIGNOFF PASS, 29
  checks passed. With it, ``signoff run signoff/precoder.toml --only
  levels`` (its own ``--out``) gave ``PASS levels 1 of 1`` (SIGNOFF
  PARTIAL, as ``--only`` must).
- ``OPEN record``: ``runs/signoff.csv has no row for precoder``.

The four pending rows are removed (commit 66ad7a9). On this layout, with the
partition's run in the same build, only ``record`` is left open: it needs a
whole run with ``--record``, which follows in the release run. The top's whole
run was not repeated after the rows were removed. The figures:

==================================== ==========================================
Figure                               Run 17 (run 13)
==================================== ==========================================
setup slack, func SS                 +5.8 ps (-33.8 ps)
hold slack, func FF / SS             +6.1 / +9.8 ps (+2.1 ps at FF)
setup slack, shift SS                +4,266.2 ps
placed cells (top), cell area        33,186, 5,255.5 um2
wire, vias                           299,365 um, 388,646
router violations, DRC violations    0, 0 (deck on 202 of 1,008 windows; 211,296
                                     markers in 17 rules that stock blocks also
                                     break, not judged)
static IR drop                       1.12% (7.83 mV) (1.16%)
power, workload                      25.35 mW, macros 12.42 mW (est.)
clock slew                           37.9 ps (62.9 ps on 5 pins)
clock latency, skew (top registers)  511.2 ps, 135.2 ps; port skew 28.1 ps
==================================== ==========================================

``mutants`` passed with three control survivors named by the tool (101 in
``partition_write_buffer.sv``, 102 in ``update_engine.sv``, 106 in
``spine_output.sv``); they are not judged here against
``doc/verification.rst``'s list.

Flat timing and the port table
------------------------------

``make flat-timing`` on the final netlists and parasitics of both levels (four
``sta`` runs of one thread side by side) took 24 min 53 s; the functional run
at SS, which also writes the port paths, took 1,164 s, the others about 250
s. Every run passes:

========= ================ =================== ===================
Mode      SS               FF                  Insertion, skew (SS)
========= ================ =================== ===================
func      setup +6.2 ps,   hold +6.1 ps        587.9 ps (limit 595),
          hold +6.2 ps                         skew 99.1 ps over
                                               19,273 register and
                                               latch pins (limit
                                               100)
shift     setup +4,266.2   hold +6.1 ps
          ps, hold +9.8 ps
========= ================ =================== ===================

The top's own registers and the twelve lockup latches arrive at 499.9 to
587.9 ps, the partitions' registers at 488.8 to 561.1 ps (u_beam0 earliest,
u_beam7 latest), so the skew is within 0.9 ps of its limit. Run 13 read
584.5 ps and 281.4 ps of skew with the latches.

The port table (``doc/port_table.rst``, generated by ``scripts/port_table.py``
from these runs): 185 pins, worst setup slack 191.1 ps, worst hold slack 76.4
ps, and 1 pin outside its budget: ``scan_in[0]`` in the shift mode, 871.4 ps
outside ``u_beam0`` against 740 ps (run 13: 740.5 ps). Its route runs from
the top's ``scan_in[0]`` on the south edge to the partition in the far row.

The ECO stage is meant to limit such routes, and limited none: it counts a
route from its partition's clock pin, and took the later of that pin's two
edges, the falling one half a period after the rising one, so every route
read about 440 ps shorter (``u_beam0/scan_in[0]``: 362.2 ps). With the rising
edge alone (and a margin of 85 ps for the 40 ps by which that measure reads
short of flat timing's), a trial of the ECO stage read 830.9 ps on
``u_beam0/scan_in[0]`` and 753.4 ps on ``u_beam1/scan_in[0]`` and limited
both, but its repair did not meet the limits (-175.9 ps before repair,
-296.4 ps at SS after it), so the trial was stopped before its route and the
correction is not in the flow. The miss stays in ``signoff/pending``; its
cause is the chain order, which sends top chain 0 into the farthest
partition first.

What was not done
-----------------

- The scan shift check on the top's final netlist (``make scan-shift-top``,
  5 min 36 s) passed: SCAN SHIFT PASS, 8 chains of 2,407 or 2,408 flops,
  19,261 in all, through the twelve lockup latches (three each on chains 0
  and 1, one on each other chain). The other own checks (figures, four-state, bumps and
  the checks seen to fail) were not run on this final build.
- The trials' figures at the route stage's global route come from the usage
  script, which leaves out pin access.
- The ECO stage's detailed route passes over the whole top; a route of only
  the changed nets was not tried.
- No clean-clone ``make signoff`` ran: the release run is the next step.
