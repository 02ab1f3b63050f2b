Scan chains enter each partition from its own row, and the top is recorded
===========================================================================

Run 17 left one partition port outside its budget: ``u_beam0/scan_in[0]`` in
the shift mode, 871.4 ps outside the partition against 740 ps, because top
chain ``k`` ran from the ``scan_in[k]`` pin on the south edge straight to
``u_beam(k)``, and the north row lies about 500 um away. This run changes the
top's stitching so that every chain first takes a station flop beside its
partition, builds the top of that flow with ``make signoff``'s own stages and
thread counts on the partition that a clean clone rebuilds, signs both levels
off in one build folder and records the top's figures.

What ran
--------

One build folder on the cache disk (``build`` linked to it), commit 2ca205e
for the stages up to the route and commit ec3c6ee from the ECO stage on.

=================== ====================================================== =========
Name                What                                                   Threads
=================== ====================================================== =========
partition           run 15's partition build (commit 9eeffab), copied:      --
                    no partition input has changed since, and two
                    independent builds of it (runs 14 and 15) gave the
                    same DEF and netlist byte for byte
top, to placement   run 15's synthesis, floorplan, grid, scan swap and      --
                    global placement, copied: their inputs are unchanged
                    but for a comment in the top's constraints
top, stitch on      ``make`` of every top stage from ``3_3_scan_stitch``     6 to 12
                    through the GDS, the route on 12
partition sign-off  ``make signoff-partition SIGNOFF_RUN_THREADS=3``,       3
                    beside the top's ECO and final stages
top sign-off        ``signoff run signoff/precoder.toml --record``, its     11
                    own ``--out``
flat timing         ``make flat-timing`` beside the top's sign-off          4 x 1
own checks          scan shift, four-state, figures, bumps                  1 to 2
ECO trial           the ECO stage with every unchanged net held as a        3
                    special net, on run 17's routed top
=================== ====================================================== =========

Scan chains
-----------

``flow/precoder/3_3_scan_stitch.tcl`` now picks, for each chain ``k``, the top
flop of the partition's own clock band that lies nearest to
``u_beam(k)/scan_in[0]`` and leaves it out of the stitch of the rest. The
port's buffered net moves from the partition pin to that flop's scan input,
with a repeater every 60 um from the port buffer on, and the flop's output
drives the partition pin. The partitions' pins and edges, the budgets and the
chain lengths are unchanged (863 or 864 of the top's flops a chain). The
stage runs after global placement and moves no cell, and the placement that
follows is as run 15's: hold at the tree stage -56.5 / -35.2 ps before repair
against -56.5 / -35.2, setup +13.1 ps against +12.9 ps.

::

  Chain 0 enters u_beam0 from u_station0/gather_data\[37\]$_DFF_P_, 8.6 um from its scan_in[0]
  Chain 1 enters u_beam1 from u_station0/gather_set\[0\]$_SDFF_PN0_, 11.7 um from its scan_in[0]
  Chain 2 enters u_beam2 from u_station0/beat_data\[1\]$_DFF_P_, 1.5 um from its scan_in[0]
  Chain 3 enters u_beam3 from u_station1/gather_data\[24\]$_DFF_P_, 4.4 um from its scan_in[0]
  Chain 4 enters u_beam4 from u_station1/write_valid\[4\]$_SDFF_PN0_, 2.5 um from its scan_in[0]
  Chain 5 enters u_beam5 from u_station2/gather_data\[3\]$_DFF_P_, 3.8 um from its scan_in[0]
  Chain 6 enters u_beam6 from u_station3/write_valid\[6\]$_SDFF_PN0_, 2.6 um from its scan_in[0]
  Chain 7 enters u_beam7 from u_station3/write_data\[62\]$_DFF_P_, 1.1 um from its scan_in[0]

The long routes from the south edge now end at those flops' scan inputs,
which the functional mode does not time for setup and the shift mode times
at 10 ns. They took 38 more repeaters (68 in all, 30 before).

Judged at the route stage's global route (``make flat-timing-development``
on ``5_1_hold``, development figures only):

=============================== ================= ===========================
Figure                          Run 17 (final)    Run 18, global route
=============================== ================= ===========================
worst partition scan input      871.4 ps          151.5 ps (``u_beam6``,
outside, shift SS               (``u_beam0``,     ``scan_in[2]``, inside the
                                ``scan_in[0]``)   partition's own chains);
                                                  ``scan_in[0]`` 99.0 to
                                                  146.5 ps
port table, pins outside        1 of 185          0 of 185
insertion, skew (func SS)       587.9, 99.1 ps    585.7, 93.9 ps
hold, shift FF                  +6.1 ps           -14.6 ps (3 input port
                                                  paths, see below)
=============================== ================= ===========================

The three hold misses are ``s_axis_tdata`` into ``u_input``, the input paths
that the route and the ECO stage repair in every build, not scan paths.

The route
---------

The route stage took 55 min 2 s on 12 threads (00:42 to 01:37 UTC, the
threads pinned to 12 cores while the trials used the other three), its
detailed route 45 min 12 s and 7 h 46 min of CPU, to 0 violations. The
global route read +0.7 ps of setup at SS and +5.6 / +4.2 ps of hold at SS /
FF. The final wire is 299,384 um with 388,994 vias.

====== =========== ============ ========== ==============================
Pass   Markers     Wall         CPU        Run 17, 8 threads
====== =========== ============ ========== ==============================
0      12,881      12 min 24 s  2 h 13     12,937; 16 min 34 s
1      1,999       14 min 32 s  2 h 39     2,133; 23 min 22 s
2      1,645       8 min 28 s   1 h 27     1,527; 14 min 56 s
3      62          4 min 47 s   46 min     52; 6 min 9 s
4      7           1 min 6 s    2 min      9; 52 s
5      7           9 s          17 s       8; 17 s
6      0           3 min 42 s   39 min     8, then 0 in pass 7
====== =========== ============ ========== ==============================

Route time (0 violations in 100 minutes on 12 threads): met, 45 minutes.

The ECO and the threshold swap
------------------------------

The ECO stage (``make top-eco`` after extraction, 6 threads) ran from 01:39 to
02:32 UTC, 52.7 minutes, 43 min 25 s of it the detailed route of the whole
top (pin access 6 min 23 s, then passes of 114, 43, 34, 2, 2 and 0 markers;
the first two 17 min 13 s and 16 min 42 s). It added 18 cells (15 hold
buffers, 2 setup buffers, 1 slew buffer), resized 2 and routed 39 nets again.
Its scan-route measure, now from the partition clock pin's rising edge, read
63.2 to 107.9 ps outside the partitions on ``scan_in[0]`` and at most 275.8
ps on the partitions' inner chains, so it limited none.

The extracted result came out 6.2 ps short of the repair's estimate (+0.4
against +6.6 ps at SS). The ECO times a net that it changes by its placement
estimate, and the worst path (the tracker's ``reading`` to ``read_data[3]``)
runs through such nets. A new stage, ``5_4_vt``, extracts the ECO's result as
the final stage does and gives each cell on a path with less than 10 ps of
setup slack at SS the same cell one threshold lower (regular to low, low to
super-low). The masters share their outline and pins, so no wire changes, and
a swap that takes hold below 5 ps is undone (none was). It took 1 min 45 s.

============================ =============== ==================
Timing                       SS              FF
============================ =============== ==================
routed, extracted            setup -9.6 ps   setup +190.4 ps,
                             (TNS -118.2),   hold +0.7 ps
                             hold +8.4 ps
after repair (estimate for   setup +6.6 ps,  setup +190.4 ps,
changed nets)                hold +8.4 ps    hold +6.3 ps
ECO result, extracted        setup +0.4 ps,  setup +190.0 ps,
                             hold +8.3 ps    hold +6.3 ps
after the swap (87 cells),   setup +11.3 ps, setup +190.0 ps,
final (``6_final``)          hold +8.3 ps    hold +6.3 ps
============================ =============== ==================

The first build of the final stages read the ECO's database directly and
gave the +0.4 ps above; the swap stage was then added (commit 5f1b01a) and
the fill, final and GDS stages ran again on its database.


Routing only the ECO's nets
---------------------------

The ECO stage's detailed route passes over the whole top (run 17: 56 of its
65 minutes, for 51 nets). A trial on run 17's routed top held every net that
the repair did not change as a special net, its wire copied as special
wiring (33,503 nets, 765,693 shapes, 32 s) and its guides set aside, so that
only the 51 changed nets were left to route, and gave each held net its wire
back afterwards. Holding and releasing with no route between them gave the
same DEF byte for byte. The router then routes the changed nets alone, but
two of its steps still cover the whole die, whatever the number of nets:

- Pin access runs over all 10,434 row groups (6 to 12 minutes on 3
  threads). With ``-no_pin_access`` the router stops on an assertion, since
  the new cells have no stored access points.
- Its first pass visits every region of the die (16 min 12 s on 3 threads
  for the 51 nets, against 18 min 40 s on 6 for every net in run 17), its
  workers busy loading the fixed shapes.

After the first pass the trial's later passes were short (1 min 53 s for
three), but a pass on the stubborn tiles took 10 min 53 s and 20 GB and left
3 markers, and the trial was stopped after 47 minutes without a database.
``detailed_route`` of this OpenROAD has no option that limits its work to
some nets or to a region, so the ECO stage keeps its plain route of the
whole top. The method was not taken.

Sign-off
--------

The partition's sign-off ran in the same build folder beside the top's ECO
and final stages (``make signoff-partition SIGNOFF_RUN_THREADS=3``, 28 min 21
s): SIGNOFF PASS, 29 checks passed. The bench assertions of commit ae60565
came after it, and the partition's run was repeated with them once the top's
had ended (``make signoff-partition SIGNOFF_RUN_THREADS=8``, 14 min 18 s): SIGNOFF PASS, 29 checks passed, the mutants check at 28 of 30 and 20 of 20.

The top's run is ``make signoff-top SIGNOFF_RUN_THREADS=11
SIGNOFF_FLAGS=--record``, its own ``--out``. The first, on the final build
before commit 3989734, failed ``routing`` (20,470 M2 minimum-area and 4,371
corner spacing faults, "no wire has a patch: extract_parasitics drops
them"), ``lvs`` (3 M2 shapes of the database missing from the GDS), ``equiv``
and ``rtl``, and was stopped after 18 minutes. The threshold swap had written
its database after extracting it; it now reads the ECO's parasitics from an
extraction session of its own. ``equiv`` and ``rtl`` found the partitions'
first scan inputs different from the synthesized netlist's and the RTL's
(``fail macros: 8 of 1230 macro inputs differ``), since both connect them to
the ``scan_in`` ports; both comparisons now hold those pins, which the partition reads only with
``scan_en`` high (commit c4e8486). The second run on the rebuilt final stages
took 38 min 8 s on 11 threads and ended **SIGNOFF FAIL**, 28 checks passed:

- ``FAIL rtl 5 of 6``: ``fail registers: 1639 of 6869 registers' next
  states differ from the RTL: row0_write_valid, u_engine.accumulator_imag[43],
  u_engine.accumulator_real[43], u_engine.u_multiplier.imag_saved[0][0] ...``
- ``FAIL record 0 of 1``: ``fail pending/*: nothing fails under the pending
  row precoder:record: remove the row``, with "15 figures were written to
  runs/signoff.csv, not compared". The run wrote the top's row although it
  failed; the row is not committed (see below), so ``record`` stays open.

Every other check passed, ``levels`` with the partition's run in the same
folder and ``drc`` on 202 of the die's 1,008 windows (211,125 markers in 17
rule classes that stock blocks also break, not judged). Its figures:

==================================== ==========================================
Figure                               Run 18 (run 17)
==================================== ==========================================
setup slack, func SS                 +4.4 ps (+5.8 ps)
hold slack                           +4.7 ps (+6.1 ps at FF)
cell area (top)                      5,258.5 um2 (5,255.5)
wire                                 299,416 um (299,365)
power, workload                      274.5 mW, each partition counted with
                                     the 31.1 mW of its own run (run 17: 25.35
                                     mW, the top's cells and macros alone) (est.)
==================================== ==========================================

The RTL comparison
------------------

Run 17's final netlist passes ``rtl`` with this commit's configuration and
RTL (``--only rtl`` on its database, 187 s), so the failure comes with this
build. Runs of ``--only rtl`` on databases of this build, each with its own
``--out``:

================================================== ===============
Database                                           rtl
================================================== ===============
final, as built                                    fails, 1,639
final, partitions' first scan inputs back on the   fails, 1,639
ports' nets
final, a buffer of its own before each partition's fails, 1,639
first scan input
ECO stage, before the threshold swap               fails, 1,639
stitch stage                                       fails, 1,639
stitch stage, new chain heads' scan inputs open    fails, 1,639
stitch stage, a lockup latch before each head      fails, 1,637
stitch stage, partitions' inputs back on the ports fails, 1,639
run 15's stitch stage                              passes
placement, tree and scan order stages              fail, 1,639
placement stage, heads' scan inputs open and the   fails, 1,639
partitions' inputs back on the ports
placement stage, a lockup latch before each head   fails, 1,637
================================================== ===============

A netlist of this build's stitch stage and one of run 15's, both written from
their databases, differ in no instance's connection but the scan inputs
(``SI``), the scan repeaters and the partitions' first scan inputs: the
functional logic is the same, and the comparison holds ``scan_en`` low, where
no flop reads ``SI``. Run 14 bisected the same kind of failure (1,641
registers, no counterexample) to scan-only cells as well, four lockup latches
on gated clock leaves, and found the stitch stage failing the comparison even
in a build whose later stages passed, so the stitch-stage rows above weigh
less than the later ones; from the placement stage on, run 14's build passed. Here every latch stands on an ungated leaf (4 moved
by the tree stage, none by the ECO). We have not found why the comparison
tells the final netlists apart; ``rtl`` stays failed and listed in
``signoff/pending`` with these figures.
The change is not reverted here: undoing it costs a whole top build (about 3
hours), which did not fit the session, and the port budget it mends would
fail again.

Flat timing and the port table
------------------------------

``make flat-timing`` on both levels' final netlists and parasitics (four
``sta`` runs of one thread) took 19 min 18 s, part of it beside the top's
sign-off run. Every run passes:

========= ================ =================== ===================
Mode      SS               FF                  Insertion, skew (SS)
========= ================ =================== ===================
func      setup +11.3 ps,  hold +6.3 ps        588.3 ps (limit 595),
          hold +6.1 ps                         skew 95.0 ps (limit
                                               100)
shift     setup +4,281.5   hold +6.3 ps
          ps, hold +8.3 ps
========= ================ =================== ===================

The port table (``doc/port_table.rst``, generated by ``scripts/port_table.py``
from these runs): 185 pins, worst setup slack 183.4 ps, worst hold slack 72.1
ps, **none outside its budget**. ``scan_in[0]`` in the shift mode now stands
at most 141.1 ps outside its partition (``u_beam1``) against 740 ps (run 17:
871.4 ps outside ``u_beam0``), and the partitions' inner chain inputs at most
151.0 ps (``scan_in[2]``, ``u_beam6``). ``port_budgets`` leaves
``signoff/pending``.

Own checks
----------

On the same final build, ``make -k`` of every own check but flat timing, as
``make signoff`` runs them (15 min 25 s in all, after the final stages had been rebuilt once more as described below):

- scan shift: SCAN SHIFT PASS at both levels, the partition's 4 chains of 386
  flops and the top's 8 chains of 2,407 or 2,408 (19,261 flops, 2,664 cycles,
  12 lockup latches); the chains of 2,407 invert. The spoiled netlist failed,
  as it must (chain 2 broken at flop 193).
- four-state: FOUR-STATE PASS over 406 cycles after reset; the spoiled RTL
  failed (``reg_irq`` unknown), as it must.
- figures: both levels clean; every spoiled figure failed.
- bumps: passed, and failed on a moved source point, as it must.
- flat timing's spoiled inputs: each of the four spoiled inputs failed with its own message, as it must (missing parasitics, an unknown cell, an unextracted instance, and a clock resistance that gave 371.3 ps of skew).

Mutant survivors
----------------

Assertions on the pins of the clock gate cells, the coefficient macros and the
top's ports now stand in an extra bench at both levels
(``tb/bench_internal_checks.sv``, commit ae60565), because the design's own
bench may not reach inside the design and the mutants check renames every
other internal net. They catch four survivors of the last draw that show
inside the block (top 101, the write buffer's ``hold_valid`` of ``u_beam5``,
and partition 2, 90 and 92, clock gates left open or closed) in every run, and
partition 102 in the two runs that reset a partition with a beat in flight.
Each assertion was seen to fail on a copy of the RTL with the mutant's change
made by hand. With them the mutants check catches 30 of 30 and 18 of 20 at the
top (17 of 20 before) and 28 of 30 and 20 of 20 in the partition (27 and 17
before), in runs of ``--only lock,design,bench,coverage,mutants`` on the
bench of commit ae60565; the top's sign-off run above passed ``mutants`` with
it. Four mutants that were proved equivalent or set aside before are now
caught and so stay in the draw, which lowers the share caught by the design's
own bench alone, the one that counts at a release, to 93.3% and 80% at the
top and 90% and 80% in the partition, all above the bars of 85% and 70%. The
survivors left (top 102 and 106, partition 3 and 5) change no cell or macro
pin, and keep their written reasons in ``doc/verification.rst``.

Stage wall times
----------------

=========================================== ========= ========== =========
Stage                                       Minutes   Threads    Run
=========================================== ========= ========== =========
partition, synthesis to views               59        4 to 8     15
top synthesis                               2.6       8          15
top floorplan, grid, scan swap, global      4.1       8          15
placement
top stitch to global route and hold repair  24.8      6 to 8     18
top route stage                             55.0      12         18
top extraction                              0.7       6          18
top ECO stage                               52.7      6          18
top extraction and threshold swap           2.6       6          18
top fill, final, GDS, pictures              2.4       6          18
partition sign-off, beside the top          28.4      3          18
top sign-off run                            38.1      11         18
flat timing, beside the top's sign-off      19.3      4 x 1      18
other own checks                            15.4      1 to 2     18
hand-off                                    11.0      1          18
=========================================== ========= ========== =========

In the order of ``make signoff``, with the partition's sign-off and flat
timing beside other stages, the stages come to 59 + 2.6 + 4.1 + 24.8 + 55.0 +
0.7 + 52.7 + 2.6 + 2.6 + 38.1 + 15.4 + 11.0 = 268.6 minutes, about 4 h 29 min
against the target of 4 h 30. Three of the figures are run 15's, not this
build's, and the route and ECO stages ran beside other work, so the sum is not
a measured ``make signoff``; ``signoff_time`` stays in ``signoff/pending``
until the release run measures one. The route stage, the ECO stage (43 of its
53 minutes in the detailed route of the whole top) and the top's sign-off run
hold most of it. The hand-off now writes the netlists with supplies and the
top's timing views, and took 11 minutes (run 15: 4.4).

What failed or went unchecked
-----------------------------

- ``rtl`` fails on the final top (see above), so the top is not signed off and
  its figures are not recorded. The recording run wrote the top's row into
  ``runs/signoff.csv`` although it failed; the row is left out of the
  commit.
- The partition build and the top's stages up to global placement were copied
  from run 15's build, not rebuilt: their inputs have not changed (the top's
  constraints by a comment only) and two earlier builds of the partition gave
  the same DEF and netlist. Their times are run 15's.
- The route stage ran with the trials' processes on three other cores, and the
  ECO stage and the partition's sign-off side by side, so those wall times
  may carry some load.
- The route of only the ECO's nets was tried on run 17's top and not taken.
- The first attempt at the own checks ran after an edit of the swap stage
  that was not kept (flops left out of the swap), and ``make``, which follows
  dates, rebuilt the swap, fill and final stages from it (86 cells swapped).
  That attempt and a hand-off run were stopped, the edit dropped and the final
  stages rebuilt from the committed script (87 cells, the same figures) before
  both ran again. The top's sign-off run and flat timing had run on the
  committed version before.
- No clean-clone ``make signoff`` ran: that is the release run's.

