Runs
====

One line a run, newest last. Slack is at SS with 5% OCV and 30 ps setup
uncertainty, with ideal clocks before the clock tree. Hold is at FF. Area is
the standard-cell area of the level's own cells, without macros, partitions
or taps. Figures that rest on the typical-only macro model are estimates.
Record gives the run's record below, by its number, which the other documents
cite as the run.

====== ========================== =========== ========= ======== ========= ========= ===== ===========
Record Run                        Stage       WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC   Area (um2)
====== ========================== =========== ========= ======== ========= ========= ===== ===========
02     partition, first RTL       placement   +54.7     0        --        --        --    2,469.4
02     partition, Booth symbols   placement   +107.8    0        --        0         --    2,377.8
03     engine alone, first RTL    placement   -170.5    -421.9   --        --        --    2,876
03     engine alone, reworked     placement   +37.2     0        --        --        --    2,254
04     top, first floorplan       placement   -1.2      -4.6     --        --        --    4,849.7
04     top, tie cells split       placement   -0.9      -1.9     -9.4      0         --    4,869.6
06     partition, die 1.89:1      placement   +132.6    0        --        0         --    2,408.7
06     top, REPORT fix            placement   -12.0     -76.3    --        0         --    4,907.4
07     partition, first route     GDS         +42.9     0        +12.6     0         0     2,540.1
08     top, first clock trunk     global rt.  -37.4     -3,556   +1.5      0         --    --
09     partition, clean build     GDS         +74.3     0        +10.9     0         0     2,566.1
10     top, one-hot selects       placement   -5.1      -5.3     --        --        --    --
11     top, second trunk          tree        +0.3      0        +5.4      --        --    --
11     top, second trunk          global rt.  -175.4    -2,928   -30.0     0         --    --
11     top, first GDS             GDS         -155.2    -2,641   -8.7      0         --    5,559.8
12     release, make signoff      GDS         -151.9    -2,428   -17.6     0         0     5,556.5
12     top, south band region     global rt.  -82.5     -5,350   -9.7      0         --    --
13     partition, one res budget  GDS         -4.9      -4.9     +8.4      0         --    --
13     partition, budgets         GDS         +50.3     0        +5.4      0         0     2,608.6
13     top, no region, scratch    global rt.  -15.0     --       --        0         --    --
13     top, reorder left out      tree        -1.0      -1.0     +5.0      --        --    --
13     top, fourth pass           GDS         -33.8     -811     +2.1      0         --    --
14     release, partition         GDS         +50.3     0        +5.4      0         0     2,608.6
14     release, top               global rt.  +2.5      0        -1.1      0         --    --
15     clean build, top           global rt.  +3.2      0        -5.3      0         --    --
16     top, tree root rules off   global rt.  +1.8      0        -5.4      0         --    --
17     top, routed and ECO        sign-off    +5.8      0        +6.1      0         0     5,255.5
18     top, scan chain heads      sign-off    +4.4      0        +4.7      0         0     5,258.5
19     release, partition         sign-off    +50.3     0        +5.4      0         0     2,608.6
19     release, top               sign-off    +4.4      0        +4.7      0         0     5,258.5
20     top, scan routes, trim     sign-off    +10.1     0        +5.8      0         0     5,265.7
21     release 1.1, top           sign-off    +10.2     0        +5.8      0         0     5,265.9
22     register ECO, top          sign-off    +10.4     0        +5.9      0         0     5,281.6
23     register ECO, third try    ECO route   --        --       --        --        0     --
24     release 1.2, partition     sign-off    +50.3     0        +5.4      0         0     2,608.6
24     release 1.2, top           sign-off    +8.8      0        +5.6      0         0     5,265.7
24     release 1.2, register ECO  sign-off    +10.1     0        +6.3      0         0     5,281.5
24     ECO on run 21's top        sign-off    +10.1     0        +5.9      0         0     5,281.6
25     stages of run 24 again     all stages  --        --       --        --        --    --
25     development, partition     sign-off    +50.3     0        +5.4      0         0     2,608.6
25     development, top           sign-off    +10.2     0        +5.8      0         0     5,265.9
25     development, register ECO  sign-off    +10.1     0        +5.9      0         0     5,281.6
26     port fix, partition        sign-off    +50.3     0        +5.4      0         0     2,608.6
26     port fix, top              sign-off    +8.8      0        +6.1      0         0     5,276.2
26     port fix, register ECO     sign-off    +8.0      0        +6.1      0         0     --
27     far sinks, top             sign-off    +8.6      0        +6.1      0         0     5,276.9
27     buffered enables, ECO      ECO route   --        --       --        --        17    --
29     clean build, partition     sign-off    +50.3     0        +5.4      0         0     2,608.6
29     clean build, top           sign-off    +8.6      0        +6.1      0         0     5,276.9
29     clean build, register ECO  sign-off    +8.0      0        +6.1      0         0     5,292.5
29     feed of the enable, ECO    ECO route   --        --       --        --        18    --
29     enable driver SLVT, ECO    sign-off    +8.0      0        +6.1      0         0     5,292.5
====== ========================== =========== ========= ======== ========= ========= ===== ===========

The records below say what each deciding run showed and what followed.

* ``01_trial_synthesis.rst``, cells by unit and the multiplier count
* ``02_partition_placement.rst``, the partition on its floorplan
* ``03_engine_timing.rst``, the update engine's multiplier and control paths
* ``04_top_placement.rst``, the top on its floorplan, and the partition views
* ``05_part_select.rst``, a register write that Yosys read wrongly
* ``06_clean_build.rst``, both levels placed from a clean checkout
* ``07_partition_route.rst``, the partition's clock tree, routing and first sign-off run
* ``08_top_clock.rst``, the top's first clock trunk, stopped at global route
* ``09_partition_clean.rst``, the partition from a clean build, signed off
* ``10_top_second_pass.rst``, the top's second clock tree, scan joined through the partitions, and the RTL changes they called for
* ``11_top_first_gds.rst``, the top's first GDS, flat timing and sign-off run; ``11_port_table.rst``, the first port table
* ``12_top_third_pass.rst``, the release run of ``make signoff`` and the top's third pass, stopped in detailed route
* ``13_top_fourth_pass.rst``, the partition's revised budgets, the top's RTL changes, and the top to GDS without the placement region
* ``14_top_fifth_pass.rst``, the copy select, the latches' clocks, the rtl check traced, and the release run of ``make signoff`` (partition signed off with ``--release``, top in detailed route when recorded)
* ``15_top_sixth_pass.rst``, a clean build of commit 9eeffab with the top routed on 12 threads (top in detailed route when recorded), the post-route ECO stage and the hand-off views of both levels
* ``16_top_route_probe.rst``, where the top's detailed route is held (marker map, global-route usage by region), and three trials at the cause on the route's first passes, one taken into the route stage
* ``17_top_routed.rst``, the head's top routed to 0 violations in 67 minutes, four spreading trials (none taken), the post-route ECO stage run and put into ``make signoff``, the top's sign-off run, flat timing and the port table
* ``18_scan_heads.rst``, top chains started at a station flop beside each partition (no port outside its budget), the top built with ``make signoff``'s stages and signed off but for ``rtl``, the threshold swap after the ECO, assertions for the mutant survivors, and each stage's wall time
* ``19_release.rst``, release 1.0: ``make signoff --release`` from a clean clone in 2 h 16 min, the partition signed off, the top failing only ``rtl`` (a fault of the command, shown by probes on the chain heads' scan inputs) and ``record``, the own check ``scan-inert``, flat timing, the port table and the hand-off
* ``20_scan_routes.rst``, the chains entering the partitions straight from their pins over repeated routes along the spine, the RTL comparison passing from placement on, the partition clock trim of the ECO stage, and the top signed off and recorded on a development build
* ``21_release.rst``, release 1.1: ``make signoff --release`` from a clean clone of commit ff11b8b in 2 h 13 min, both levels signed off (SIGNOFF PASS, 29 and 30 checks), flat timing, the port table, the own checks and the hand-off
* ``22_register_eco.rst``, the register ECO of release 1.2 on the routed top (STREAM_ERRORS at 0x00B): 126 cells added, frozen table passing, the read term fixed for one-hot states, the new registers stitched into a chain, the rtl comparison's fault traced by probes, and the target of 300 nets routed again missed at 304
* ``23_eco_route_collateral.rst``, where the released nets that the register ECO routes again come from (a route of the unchanged release alters 19, the clock tree's double-spaced nets among them), and the ECO's third attempt at 283 nets routed again
* ``24_release.rst``, release 1.2: ``make signoff --release`` from a clean clone of commit 41bd007 in 2 h 50 min, both levels signed off, the register ECO on the rebuilt top (125 cells added, 271 nets routed again, frozen table passing) failing its sign-off on the ``rtl`` tool row and a stale pending row, the rebuild differing from release 1.1 after the hold stage's mirroring, and the ECO on run 21's own database, open in its sign-off on ``rtl`` alone
* ``25_repeatable_build.rst``, every stage of both levels run again from release 1.2's saved inputs (only the top's mirroring after hold repair differs), the mirroring moved to a stage of its own, two builds of the fixed flow equal at every stage and equal to release 1.1's database, and the development build signed off at both levels with the register ECO open on ``rtl`` alone
* ``26_register_port_reset.rst``, the register port's fix for a request held through a reset, ``scan_en`` timed through both levels in the shift mode and its hold repaired at the top, hold at SS judged by flat timing, and the development build: the partition signed off, the top failing ``clocks`` on one pin at TT and ``rtl`` on the command's fault, and the register ECO on the new top
* ``27_far_clock_sinks.rst``, the post-route ECO's copies of leaf drivers for far register clock pins (the top's clock slew at TT from 63.9 to 56.8 ps, ``clocks`` passing, the record renewed), the top's sign-off with ``rtl`` alone open, and the register ECO's buffered scan enables, whose route did not converge and which were taken back
* ``28_eco_scan_enables.rst``, the register ECO's sign-off on run 27's top (``clocks`` passing, ``electrical`` open at the new scan enables), two other scan enables for the new flops whose detailed route stopped at 23 violations and which were taken back, a buffer beside the enable net's driver, and the RTL comparison run again
* ``29_enable_driver_threshold.rst``, a clean build of commit 22fe146 with ``make signoff --release`` on a machine with an empty build folder (run 27's top again by digest, the partition signed off, the top and the ECO failing on the ``rtl`` rows and the ECO on ``electrical``), the register ECO's new scan flops on the enable buffer's feed (stopped in the route) and the enable net's driver on the super-low threshold (318.6 ps at SS, ``electrical`` passing)
