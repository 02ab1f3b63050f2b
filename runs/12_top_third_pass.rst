Top, third pass
===============

This pass has two parts. First, ``make signoff`` ran once from a clean clone
of commit 0ad34d5 (the scripts of run 11), as the release will. Second, the
top was built again from synthesis (``make -f Makefile.flow top-route``, 8
threads to placement and 6 after) on the frozen RTL of commit fb9414e, the
partition of run 09, and the scripts of commits 233d3bf to the one that
records this run. The second part takes up the misses of run 11: the ``rtl``
comparison, the static IR drop, the engine's long wires at global route, hold
after global route and the clock leaves of ``u_writes``. Its detailed route
did not converge and was stopped, so it has no sign-off run. The partition's
sign-off run was also repeated on its unchanged database of run 09, since its
bench reads the top's RTL: SIGNOFF PASS with the figures of run 09
(``runs/signoff.csv`` unchanged).

Release run
-----------

``make signoff`` on a clean clone of 0ad34d5, with ``build`` empty, took 183
minutes of wall time (796 minutes of CPU) and ended with exit status 2, as it
must while the top is not signed off. Both levels reached GDS.

=========================== ==================================================
Item                        Result
=========================== ==================================================
partition sign-off          SIGNOFF PASS, the figures of run 09 exactly
top sign-off                SIGNOFF FAIL: 22 passed (DRC, LVS, equivalence,
                            gate-level simulation, mutants among them); open:
                            rtl, ir, slack, clocks, electrical, record (all on
                            the pending list); failed: levels, since the
                            partition's run now passes and the pending row
                            ``precoder:levels`` has nothing left to cover
top setup, hold             -151.9 ps at SS (40 endpoints), -17.6 ps at FF
top static drop             5.22% VDD, 4.71% VSS
top clock-pin slew          106.8 ps at TT (``u_station1/write_valid[5]``)
flat timing                 setup -151.9 ps, hold -19.7 ps at SS and -17.6 ps
                            at FF; insertion 671.1 ps and skew 171.1 ps over
                            registers, lockup latches included
port table                  185 pins, 54 outside their budget (52 hold, 3 setup)
scan shift                  partition 4 chains of 386, top 8 chains of 2,392
                            flops: every chain passes on the final netlists
figures, four-state         pass, and each fails on its spoiled input
bumps                       fails: the sources in the configuration do not
                            match the grid
=========================== ==================================================

The run repeats run 11 within a few ps (-151.9 against -155.2 ps), which was
made stage by stage. The bump check failed because the south band's height
followed the synthesized area: the die came out 624.240 um tall, against the
623.430 um of the outline declared at RTL freeze, for which the sources had
been generated. The band's rows are fixed below.

Second top pass
---------------

Changes
-------

Synthesis names
  The ``rtl`` check pairs registers by name. Synthesis had merged the element
  writes of the pivot rings, the multiplier's saved products and the engine's
  detail pipeline into wide words (``ring_0[0][671]`` for the RTL's
  ``ring_0[15][41]``), so 1,206 RTL registers had no partner and 2,071 next
  states differed. ``memory_collect`` and ``memory_map`` now run right after
  the design is read (``flow/precoder/synth_canonicalize.tcl``). On the new
  synthesized netlist ``signoff ... --only rtl`` passes all 6 items; cell
  area 48,226 um2 against 48,290.

Outline
  The south band's rows followed the synthesized area, so the die moved from
  623.430 um (the outline declared at RTL freeze) to 624.240 um in run 11.
  The band is now fixed at 227 rows, which gives the declared outline.

Power grid
  M8 straps 2.0 um on a 6.0 um pitch, M9 1.7 um on 5.4 um (the wide-metal
  spacing rule at these widths, M8 at most 2.0 um), one M7 pair over the
  middle of each partition column, and each bump pad fed over every strap of
  its net under it. A development run of the drop analysis on run 11's
  placed database gave 1.15% on both rails (5.01% and 4.59% with the old
  grid on the same database); the kit's deck found no new marker on M7 to M9
  over the whole die.

South band region
  In run 11 the placer spread part of the engine's multiplier 80 to 150 um up
  the spine although the band was at 43%, and global route then cost up to
  480 ps. Global placement now holds the engine, the tracker and the register
  port to the south band as the clock tree sees it. A first region reached up
  to the partitions' halo; the engine's registers in its top 2 um then joined
  row 3's clock band, and paths from the engine into the tracker lost 50 ps
  of common clock path (-82 ps after the tree). The region is removed after
  global placement: with it, the detailed placer kept every other cell out of
  the band and failed on 1,420 cells (DPL-0036).

Clock leaves
  A leaf whose sinks spread over 60 um (half perimeter) is cut like a slow
  one. The placement estimate had read ``u_writes``' leaf under 50 ps, where
  it routed at 98 ps at TT.

Global route and hold
  A second full global route in one session read far worse than a fresh one
  on the same cells (-222 ps against -50 ps at SS), and run 11 routed on such
  guides. Each stage now makes one global route: the setup repair stage ends
  at legalisation, a hold stage (``5_1_hold``) routes afresh with both
  corners, repairs hold and legalises, and the route stage routes globally
  once more before the detailed route. The hold repair stopped with RSZ-0064
  after a few moves on the scan inputs of the tracker's gated registers,
  whose setup slack is over 700 ps; those get delay buffers of their own in
  front of the pin (14 here).

ECO on the routed database
  A post-route ECO stage was tried on run 11's routed database, with the
  extracted parasitics of both corners. Slew and setup repair stopped with
  RSZ-0074 (a net rebuilt from the routed database's guides); after a fresh
  global route, the detailed router rerouted every net against the old wires
  (850,000 violations in its first pass); with hold repair alone and the
  incremental global route (119 buffers, 358 nets), it did the same (440,000).
  The stage was dropped; hold is repaired at global route instead.

Figures
-------

Slack at SS, hold at SS and FF; before the tree with ideal clocks, after it on
the placement estimate, then on global routes.

============================================== ===============================
Figure                                         value
============================================== ===============================
placed WNS, TNS (ideal clock, after repair)    -281.7 ps, -27,706 ps
after the tree, before and after setup repair  -324.7 ps, then -19.8 ps (TNS -60.9)
after hold repair at the tree                  setup -32.7 ps; hold +6.4, +4.6 ps
hold buffers at the tree                       2,210
flops' clock arrival, SS, placement estimate   534.3 to 616.6 ps, skew 82.3 ps
lockup latches' clock                          510.1 to 736.3 ps
global route, before setup repair              -197.2 ps, TNS -22,684 ps (run 11: -484.6)
same session, after repair and a second route  -222.0 ps, TNS -8,987 ps
fresh session, same cells                      -50.0 ps
hold stage, fresh global route                 -39.0 ps, TNS -2,447; hold -3.7, -17.5 ps
hold repair                                    2 buffers (RSZ-0064), 14 on scan inputs
route stage, fresh global route                -82.5 ps, TNS -5,350; hold +6.6, -9.7 ps
global route overflow, usage                   0, 19.0%
detailed route, violations after iterations    29,571; 18,983; 18,727; 14,163 at half of the 4th
============================================== ===============================

The detailed route was stopped in its fourth iteration, after about 3 hours on
6 threads, where run 11 had 30 violations left at that point. Its violations
lie on M2 to M5 (end-of-line keep-outs, shorts and spacing); where they lie on
the die was not read. There is therefore no final
database, sign-off run, flat timing or port table of this pass; those of the
release run stand.

Findings
--------

* The worst paths after global route are the register port's ``g_written``
  flags: their clear is one net of 216 loads across the band, and the
  repaired path zig-zags 20 to 50 um a hop (-83.9 ps). The tracker's update
  paths follow (-50 ps), 20 gates deep.
* Global route is the stage that decides the top's slack, and it is not
  steady: the same cells read -50, -39 and -82.5 ps in three fresh sessions
  with the hold buffers between them, and -222 ps after a second route in one
  session. Judging placement ideas needs a fresh session each time.
* The clock tree's insertion rose to 616.6 ps at the placement estimate
  (601.4 in run 11), with a leaf balanced to 618.8 ps.
* The region makes the band denser than run 11's placement did, which may be
  why the router converges slowly; that is not shown yet. The next pass should keep the
  region for the engine alone, or lower the band's density target in the
  region, and judge it by the detailed route's first iteration.
