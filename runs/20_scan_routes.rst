Scan chains enter the partitions straight from their pins
=========================================================

Run 19 (release 1.0) failed ``rtl`` at the top: "1639 of 6869 registers'
next states differ from the RTL". Its probes tied the verdict to the eight
station flops that headed the top's chains since run 18, whose scan inputs
came from the ``scan_in`` ports. Run 17's netlist, in which each
``scan_in[k]`` drove ``u_beam(k)/scan_in[0]`` directly, passed the
comparison and missed only the shift budget of the north rows' first scan
input (``u_beam0``, 871.4 ps outside against 740), because that route was one
long net behind a single buffer. This run takes run 17's topology back with
repeated routes, judges it at the route stage's global route and with the
comparison on early databases, and builds the top to GDS and sign-off with
``make signoff``'s own stages and thread counts.

What ran
--------

One build folder on the cache disk (``build`` linked to it).

=================== ========================================================= =========
Name                What                                                      Threads
=================== ========================================================= =========
partition           run 19's partition build, copied: no partition input      --
                    has changed since but a comment in its constraints
top, to placement   run 19's synthesis, floorplan, grid, scan swap and        --
                    global placement, copied: their inputs are unchanged
                    but for a comment in the top's constraints
top, stitch on      ``make top-place top-cts top-final`` from                 6 to 12
                    ``3_3_scan_stitch``, twice (see below), the route on 12
early gates         ``make rtl-stage`` on the placement, hold-repair and      1
                    route-stage databases
development timing  ``make flat-timing-development`` on ``5_1_hold``          4 x 1
top sign-off        ``make signoff-top SIGNOFF_FLAGS=--record``, twice        11
flat timing         ``make flat-timing`` beside each sign-off run             4 x 1
=================== ========================================================= =========

The stitch
----------

``flow/precoder/3_3_scan_stitch.tcl`` no longer picks a station flop for each
chain. ``scan_in[k]`` drives ``u_beam(k)/scan_in[0]`` as the RTL connects it,
and the top's own flops follow the partition's lockup latch as before (863
or 864 a chain, the same lengths). The port buffer is moved beside its port
and the route runs to the spine, up the spine and across to the partition
pin, with repeaters at equal steps placed by the stitch and legalised by the
next stage. The pins, their edges and the chain lengths are unchanged.

The first build used the latch routes' repeater, ``BUFx4`` every 60 um. Its
global route read the longest route far over budget, about 60 ps a stage on
M2 and M3:

::

  shift SS, port table: scan_in[0] outside 902.7 ps in u_beam1 against 740.0
  scan_in[1] (in)                     777.4
  input98/Y (BUFx4_ASAP7_75t_L)       819.1
  scan_repeater_9/Y ... _17/Y         880.8 ... 1379.6   (9 stages)
  u_beam1/scan_in[0]                  1390.1

That build was stopped in its route stage. Trials on its hold-repair
database with placement estimates, each chain of ``u_beam1`` rebuilt in
memory, gave the slack at the partition's first flop against ``BUFx4``
every 60 um (8,934.0 ps):

============================== ============ ===================
Repeater, step                 Repeaters    Slack change
============================== ============ ===================
``BUFx4``, 100 um              5            +82.6 ps
``BUFx12``, 120 um             4            +161.5 ps
``BUFx16f``, 150 um            3            +181.6 ps
``BUFx16f``, 100 um, port      5            +211.4 ps
buffer ``BUFx16f`` too
``BUFx16f``, 120 um, port      4            +214.9 ps
buffer ``BUFx16f`` too
``BUFx24``, 130 um, port       4            +177.2 ps
buffer ``BUFx16f`` too
============================== ============ ===================

The stitch now uses ``BUFx16f_ASAP7_75t_L`` every 100 um with the port buffer
swapped to the same cell: 24 repeaters, from 5 on the 562 um routes to the
north row down to 1 on the 149 um routes to the south row. The second build
ran from the stitch on. The same path at its global route:

::

  input98/Y (BUFx16f_ASAP7_75t_L)     808.7
  scan_route_5/Y ... _9/Y             862.9 ... 1122.1   (5 stages)
  u_beam1/scan_in[0]                  1144.5

Judged at the route stage's global route (``make flat-timing-development``
on ``5_1_hold``, development figures only):

=============================== ================= ==================== ====================
Figure                          Run 19 (final)    BUFx4, 60 um, global BUFx16f, 100 um,
                                                  route                global route
=============================== ================= ==================== ====================
worst ``scan_in[0]`` outside,   141.1 ps (from a  902.7 ps             659.3 ps (``u_beam1``)
shift SS (budget 740)           station flop)     (``u_beam1``)
port table, pins outside        0 of 185          1 of 185             0 of 185
insertion, skew (func SS)       588.3, 95.0 ps    --                   586.7, 95.5 ps
hold, shift FF                  +6.3 ps           -15.8 ps             -15.6 ps
=============================== ================= ==================== ====================

The hold misses at this stage are ``s_axis_tdata`` into ``u_input``, the
input paths that the route and the ECO stage repair in every build (run 18
read -14.6 ps there). The scan inputs' hold in the shift mode at FF stood 37.6
to 196.6 ps outside their partitions.

The comparison as an early gate
-------------------------------

``make rtl-stage`` (``scripts/rtl_stage.sh``) runs ``signoff run --only rtl``
on an earlier stage's top database, in a copy of the checkout with its own
output folder. On this build:

========================================= ======================== =========
Database                                  rtl                      Time
========================================= ======================== =========
placement (``3_4_place``), BUFx4 routes   PASS, 6 of 6 items       110 s
hold repair (``5_1_hold``), BUFx4 routes  PASS, 6 of 6 items       96 s
hold repair (``5_1_hold``)                PASS, 6 of 6 items       86 s
route stage (``5_2_route``)               PASS, 6 of 6 items       90 s
final (sign-off run below)                PASS, 6 of 6 items       654 s
========================================= ======================== =========

Run 18 failed on every one of these stages with the station flops. With the
ports wired to the partition pins again, the comparison passes, so
``precoder:rtl`` leaves ``signoff/pending``. ``scan-inert`` stays an own
check.

The route
---------

The route stage took 24 min (16:10 to 16:34 UTC on 12 threads), its
detailed route 18 min 56 s and 3 h 12 min of CPU, to 0 violations. Its global
route read +1.5 ps of setup at SS and -7.5 / -5.8 ps of hold at SS / FF (the
input paths above).

====== =========== ============ ==========
Pass   Markers     Wall         Run 19
====== =========== ============ ==========
0      12,964      5 min 30 s   12,881
1      1,971       6 min 21 s   1,999
2      1,575       3 min 34 s   1,645
3      50          2 min 1 s    62
4      10          23 s         7
5      6           5 s          7
6      6           5 s          --
7      0           53 s         0
====== =========== ============ ==========

The ECO stage and the partition clock trim
-------------------------------------------

The first run of the ECO stage stopped in its detailed route with DRT-1231
(``u_tracker/g_state\[30\].element\[18\]$_DFF_P_/SE`` without an access
point). The stage already retried such a stop, but found no net to free,
since the Tcl error carries the message's id alone. It now takes the pin from
the router's log line (commit ecfa9e2), frees ``u_tracker/net4319`` and routes
again. On the first final database the ECO added 25 cells, resized 1, routed
51 nets again, and its extracted result read +10.1 ps at SS and +5.8 ps of
hold at FF, so the threshold swap changed no cell.

The top's sign-off on that database (``--record``, 22 min on 11 threads)
gave **SIGNOFF PASS**, 29 checks passed, ``rtl`` among them. Flat timing,
beside it, failed one figure:

::

  clock insertion 589.2 ps (limit 595.0), skew 101.3 ps over registers (limit 100.0)
  FAIL: clock skew 101.3 ps exceeds 100.0 ps

The earliest sinks were ``u_beam1``'s registers at 487.9 ps (run 19: 493.3).
The trunk is placed as in run 19 and the tree stage read the same partition
pin arrivals, but the routed trunk net from ``clkbuf_trunk_1`` to
``clkbuf_trunk_2`` now takes 29.4 ps where run 19's took 34.8, so every
partition north of the south row is clocked about 5 ps earlier. The tree
stage balances on placement estimates, and the north row's routed pin
arrival lies about 38 ps before its estimate, so run 19's 5 ps of skew margin was
routing chance.

The ECO stage now trims the partition clocks on the extracted database before
its repair: the top's latest register at SS (589.7 ps in this session) less a
partition's earliest register (its clock pin plus 185.4 ps, which flat timing
gives on every instance) must stay within 94 ps. A partition that misses it
gets its clock driver ``clkbuf_partition_u_beamK`` in a higher threshold, one
step at a time. The three ``BUFx16f`` flavours share outline and pins, so no
wire changes. Here ``u_beam0`` and ``u_beam1`` went from SLVT to RVT (LVT
was not enough), their clock pins from 303.6 and 302.4 ps to 312.6 and 311.4
ps. The estimator then needs the parasitics read again (EST-0104 stopped the
repair otherwise).

The ECO stage with the trim ran again on the same routed database (18:36 to
19:00 UTC). Its repair did what it did before (25 cells added, 1 resized, 51
nets routed again, the same DRT-1231 stop and second route to 0 violations),
and the threshold swap again changed no cell. Flat timing and the top's
sign-off then ran side by side on the new final database.

Sign-off, flat timing and own checks
------------------------------------

``make signoff-top SIGNOFF_RUN_THREADS=11 SIGNOFF_FLAGS=--record`` (19:04 to
19:25 UTC) ended **SIGNOFF PASS precoder: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record**. ``signoff/pending`` is empty for this run,
and ``record`` wrote the top's 15 figures to ``runs/signoff.csv``, since five
of them moved beyond the record's 2% (setup slack 4.4 to 10.1 ps, hold slack
4.7 to 5.8 ps, among them). The partition's sign-off is run 19's, in the
same build folder, and ``levels`` passed with it.

==================================== ================ ======================
Figure                               Run 19 (release) Run 20
==================================== ================ ======================
setup slack, func SS (sign-off)      +4.4 ps          +10.1 ps
hold slack, FF (sign-off)            +4.7 ps          +5.8 ps
flat setup SS, hold FF               +11.3, +6.3 ps   +10.1, +5.8 ps
flat shift setup SS, hold FF         +4,281.5,        +4,260.7, +5.8 ps
                                     +6.3 ps
insertion, skew (flat, SS)           588.3, 95.0 ps   589.2, 92.0 ps
partition registers, flat SS         493.3 to         497.6 to 561.5 ps
                                     559.2 ps
``clock_skew_ns`` (sign-off, no bar) 132.0 ps         138.2 ps
worst ``scan_in[0]`` outside, shift  141.1 ps (after  671.7 ps (``u_beam1``)
SS (budget 740)                      a station flop)
port table                           0 of 185 outside 0 of 185 outside, worst
                                                      setup 162.9 ps, hold
                                                      77.8 ps
cell area (top)                      5,258.5 um2      5,265.7 um2
wire                                 299,416 um       299,414 um
IR drop (est.)                       1.16%            1.16%
power, workload (est.)               274.5 mW         274.5 mW
SLVT share (top)                     0.70% of cells   0.49% of cells
``rtl``                              fails, 1,639     passes
==================================== ================ ======================

The first scan inputs now read 343.0 to 671.7 ps outside their partitions at
SS in the shift mode, from the south row to the north, and 39.3 to 209.4 ps
of hold outside them at FF. ``doc/port_table.rst`` is regenerated from this
run's flat timing.

On the same build, ``make scan-shift-top`` passed (SHIFT PASS, 8 chains of
2,407 or 2,408 flops, 2,664 cycles), ``make scan-inert-top`` passed (6,909
scan flops, 8 scan inputs) and ``make figures-top`` was clean (SLVT 163 of
33,213 cells). ``make handoff`` ran on this build with the hand-off changes
of this series (Liberty views with supply pins and the die area, one SPEF a
level for the single extraction model, pictures and revision kept out of the
checkout). It wrote 26 files in 2 min 18 s on three jobs, and its view and
list checks failed on their spoiled copies as they must. It ran before the
trim's commit, so its revision reads ``ecfa9e2-dirty``. The listing's tail:

::

  precoder/precoder_SS.lib                            183,559
  precoder/precoder_TT.lib                            183,370
  precoder/precoder_FF.lib                            183,210
  precoder/precoder_rc_nominal.spef                70,786,171
  precoder/precoder.func.sdc                          558,545
  precoder/precoder.shift.sdc                          89,857
  precoder/precoder_scan_chains.txt                       462
  precoder/precoder_scan_order.txt                    324,305
  hand-off: 26 files in build/handoff, revision ecfa9e2-dirty

Stage wall times
----------------

=========================================== ========= ========== =========
Stage                                       Minutes   Threads    Run 19
=========================================== ========= ========== =========
top stitch and placement                    0.4       8          2.9 with
                                                                 placement
top tree, scan order, repair, hold          4.9       6          5.0
top global route and hold repair            8.6       6          8.6
top route stage                             23.7      12         25.5
top extraction                              0.4       6          0.5
top ECO stage, with the trim and the        24.4      6          26.8
second detailed route
top extraction and threshold swap           1.1       6          1.5
top fill, final, GDS                        1.2       6          1.5
top sign-off run                            21.0      11         22.2
flat timing, beside the sign-off            12.0      4 x 1      13.3
=========================================== ========= ========== =========

The top's stages from the stitch on took 64.7 minutes, against 72.3 in run
19, so ``make signoff`` should stay near run 19's 2 h 16 min.

What failed or went unchecked
-----------------------------

- No clean-clone ``make signoff --release`` of these commits has run. That is
  release 1.1's run.
- The partition build and the top's stages up to global placement were copied
  from run 19's build, whose inputs differ from this series only by comments.
- The trim takes the partition's earliest register as its clock pin plus
  185.4 ps, a constant read from this run's flat timing. A partition rebuilt
  with another tree needs it measured again.
- Flat timing counts the lockup latches at their rising edge, where they close
  and their checks apply. At their late falling edge the skew would read
  about 143 ps (traced on run 19's top).
- The first ECO run without the trim gave the flat skew miss above, and the
  first build with ``BUFx4`` repeaters was stopped in its route stage. Both
  are kept in this record.
- The four-state run, the partition's own checks and the spoiled-input checks
  ran in CI and in run 19, not on this build.
- The stitch stage's report line reads "1 repeaters" for the south row.
