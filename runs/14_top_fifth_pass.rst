Top, fifth pass and release run
===============================

This pass takes the last misses of run 13 at their causes and rebuilds both
levels with ``make signoff`` from a clean clone of commit 8dcc468, with an
empty build folder. That run is the release run. The partition's scripts and
RTL are those of its signed-off build (run 13), and it came out the same.

Changes
-------

============================================== =============================== ==========
Miss in run 13                                 Change                          Commit
============================================== =============================== ==========
setup -33.8 ps, engine beam through a decode   four registered one-hot copies  bf3002f
and a 47-load select into the copy multiplexer of the beam, one per element
                                               position, sent by the engine
skew 281.4 ps with the eight latches at the    each such latch behind a chain  8dcc468
partitions' scan outputs clocked at the pin    of delay buffers as long as the
                                               partition's insertion delay
clock-pin slew 62.9 ps at TT on five registers leaves driven by a clock gate   8dcc468
behind one gate of u_station3                  are cut like buffer leaves
============================================== =============================== ==========

The bench gives the same figures with the new select (8, 15 and 6,239
cycles), with 100% line and branch coverage and the top's mutants at 30 of 30
and 17 of 20, the survivors as before.

The clock tree stage now reads::

    Lockup latches on their launching sinks' clock nets: 12, with 48 delay buffers behind partition pins
      scan_lockup_3_5              clock arrival  541.9 ps
      scan_lockup_0_1              clock arrival  567.3 ps

The twelve latches stand between 541.9 and 567.3 ps at the placement
estimate, inside the registers' 532.1 to 584.3 ps (run 13: the eight at the
partition pins near 303 ps). Flat figures after routing come from the release
run's own checks.

The rtl check
-------------

The ``rtl`` check was bisected over copies of this pass's stage databases,
each judged by ``signoff run --only rtl``:

================== ==================================
Stage              Registers
================== ==================================
3_1_scan           6,881 of 6,881 proved
3_2_place_global   6,881 of 6,881 proved
3_3_scan_stitch    1,698 of 6,869 differ
3_4_place          6,955 of 6,955 proved
4_1_cts            1,641 of 6,873 differ
later stages       1,641 of 6,873 differ, same points
================== ==================================

Two steps changed the netlist. From the clock tree on, four lockup latches
took the leaf of their launching flop, which lay behind a clock gate (the
write and beat clocks of ``u_station0`` to ``u_station2`` and the engine's
clock). Nothing else differs between 3_4_place and 4_1_cts but clock pins and
new clock cells. The latches feed scan inputs alone and the check holds
``scan_en`` low, yet it read them as changes of 1,641 registers' next states,
and wrote no counterexample. With the four latches on the nearest ungated
leaf, the check proves 6,955 of 6,955 on copies of 4_1_cts and 5_1_hold, and
gate-level simulation of the bench passes on the unchanged 4_1_cts (22 of 22
items). The ten RTL registers without a partner in run 13 (such as
``u_engine.u_multiplier.triple_y[23]``) are merged by synthesis and are
listed only once the proof breaks.

The scan stitch released ``scan_out[0]`` from the tie net that synthesis had
named after that port, so the stitched netlist read ``u_station3``'s tied
inputs as chain 0's output until placement rebuilt the ties (3_3 above).

Both are fixed in commit 7a01aa7, after the release run had started: the
latches take the nearest ungated leaf in the clock tree stage, and the tie net
is renamed when its port is released. The release run's databases have the
first fault, so its ``rtl`` check fails.

Release run
-----------

``make signoff`` on a clean clone of commit 8dcc468 (8 threads to placement,
4 for the partition's later stages and 6 for the top's, as the makefiles pin
them), started at 22:17 UTC beside a development build of the same commit.
The two builds gave the same global routes and the same violation counts in
detailed routing, and the development build was stopped in detailed routing
to give the release run the cores.

The partition came out as its signed-off build of run 13. ``signoff run
--release`` on the release run's partition gave SIGNOFF PASS: 28 passed, with
lock, frozen, antenna, rebuilt, levels and faults not applicable (34 min on 3
jobs). Setup +50.3 ps at SS, hold +5.4 ps at FF, drop 0.62% and 0.63% (est.),
mean arrival at its port registers 202.1, 147.4 and 116.9 ps at SS, TT and
FF, with a spread of 17.1 ps at most.

============================== =========== ============ ================
Top stage                      Run 13      Release run  Note
============================== =========== ============ ================
placement, ideal clocks        +43.3 ps    +43.6 ps
after the tree, before repair  --          -40.7 ps
after setup repair             --          +12.9 ps
hold buffers after the tree    714         720
fresh global route, SS         -14.9 ps    -16.9 ps     no overflow
after repair at global route   +10.0 ps    +10.0 ps
route stage's global route, SS -11.7 ps    +2.5 ps      hold +3.8 ps SS,
                                                        -1.1 ps FF
detailed route, passes 1 to 3  13,737,     14,370,
                               2,522,      2,912,
                               2,019       2,120
============================== =========== ============ ================

The detailed route ran slower than in run 13: 50 min for its first pass and
71 and 46 min for the next two, on 6 threads, while the development build's
route and a CI run shared the machine. It was still converging when this
record was written, so the top's final figures, its sign-off run, the own
checks and the hand-off of the release run are not recorded here.

Setup classes
-------------

``scripts/setup_classes.tcl`` lists the endpoints below a slack by the units
that launch and capture them, with their mean depth in cells, their mean net
delay and the capture clock's offset from the launch clock. On this pass's
database after the hold repair, at the placement estimate (SS, endpoints
below 25 ps)::

    class                      count    worst  depth   net ps clock ps
    port -> u_registers            1     13.8    8.0      3.5       --
    u_engine -> u_engine           1     24.0   17.0      4.4    -22.4
    u_engine -> u_tracker         28     11.2   16.0     17.1    -22.2
    u_registers -> u_tracker      29      3.1   15.5     38.0     17.2
    u_tracker -> u_tracker         6     18.0   16.0     21.3     15.4

The engine's copy into the tracker is still 16 cells deep after the new
select: the AND-OR over eight beams, then the rounding adder and saturation of
the readback, before ``depol_data``. Its capture clock stands 22 ps ahead of
the launch. The clock tree brings each group to the target by whole delay
buffers of about 33 ps, and the groups overshoot by up to 22 ps (the south
band's clock gates at 576.3 ps against a target of 554.3 ps), so late
launches meet early captures. A finer last step in the balancing, or a
target at the latest group after the first pass, is the next change; neither
is built yet. The register read into the tracker's read data spends 38 ps in
its nets, between the register port and the tracker.

Post-route ECO
--------------

No post-route ECO stage is part of the flow yet. It must first be tried on a
routed database of this pass, and none was finished in time.
