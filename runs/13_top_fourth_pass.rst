Top, fourth pass
================

This pass revises the partition's port budgets once and closes the partition
under them, changes three paths of the top's RTL, and rebuilds the top from
synthesis with a new placement, clock tree and scan order. The partition was
built from its placement stage (``make -f Makefile.flow partition-final
partition-views``, 8 threads to placement and 4 after), the top from
synthesis (``make -f Makefile.flow top-final``, 8 threads to placement and 6
after). Placement ideas were judged first on run 12's synthesized netlist in
scratch builds, each at a fresh global route.

Partition budgets
-----------------

The budgets come from the release run's port table (run 12), as the
specification derives them (budgets and flat timing): the worst outside delay
of the eight instances, 45 ps more on each side, rounded outward to 5 ps.

================================ =============== ============== ===========
Build                            Setup, SS       Hold, FF       Result
================================ =============== ============== ===========
run 09, 444.4 / 0 ps everywhere  +74.3 ps        +10.9 ps       PASS
one budget for all results       -4.9 ps         +8.4 ps        slack fails
data and valid budgeted apart    +50.3 ps        +5.4 ps        SIGNOFF PASS
================================ =============== ============== ===========

With one budget for ``res_*`` (495 ps max, -85 ps min) the data's hold delay,
six buffers and about 250 ps at SS, left ``res_data[0]`` 4.9 ps short of its
setup budget::

    0.2191 ^ res_data[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.5888 ^ res_data[0] (out)                    data arrival time
   -0.4950   output external delay
   -0.0049   slack (VIOLATED)

Only ``res_valid`` needs 495 ps outside (449.7 ps measured); the data bits
need 337.8 ps. The data now take 385 / -85 ps and the valid bit 495 / -65 ps.
A first sign-off run of that build failed the ``sdc`` check because the
default entry still gave outputs 410 ps and a named entry can only tighten it;
the default now gives outputs 385 ps. The second run gave SIGNOFF PASS and was
recorded (``runs/signoff.csv``). The hold repair after the tree inserted
1,156 buffers and the one at global route 973, against 527 and 1,005 in
run 09. Cell area is 2,608.6 um2 (run 09: 2,566.1).

RTL
---

Three changes, each against a path class of run 12 (commit 89a4d4c):

========================================== =========== =====================
Path                                       Run 12      Change
========================================== =========== =====================
LOADED clear, one net to 256 flags         -83.9 ps    a clear register per
                                                       row of 16
tracker select, multiplexer, subtraction   -50.0 ps    a third update stage
register address to tracker read data      -47.8 ps    one-hot at the pin,
                                                       shared multiplexer
========================================== =========== =====================

At synthesis with ideal clocks the tracker's worst endpoint fell from 789 to
546 ps. The bench (14 runs), coverage (99.6% lines, 99.5% branches) and
mutants (30 of 30, 17 of 20) pass with the same figures (8, 15, 6,239 cycles),
and ``equiv`` and ``rtl`` pass on the new synthesized netlist
(``--only equiv,rtl`` with the synthesized database).

Placement
---------

Run 12's detailed route stood at 14,163 violations in its fourth iteration.
No marker file was written, since the route was stopped, so the cause was
read from the placement instead. The placement region that held the engine,
the tracker and the register port to the south band made the placer diverge
(``GPL-0324``, reverted to an overflow of 0.249), and the band's cells were
packed to 90-100% in 51 bins of 5 um (``doc/images/precoder_band_density_run12.png``,
made by ``scripts/density_map.tcl`` from run 12's database before the detailed
route; red is full, grey the macros):

.. image:: ../doc/images/precoder_band_density_run12.png

The region is gone. On run 12's netlist, with ideal clocks, each variant was
placed and routed globally from scratch:

=============================== ============= ======== ====================
Variant                         Global route  TNS      Engine cells more
                                WNS (ps)      (ps)     than 40 um up the spine
=============================== ============= ======== ====================
density 0.60                    -36.1         -3,518   689
density 0.70                    -49.5         -7,358   84
density 0.75                    -37.9         -5,657   17
0.75, resistance-aware route    -31.6         -4,108   17
and wires over 80 um buffered   -31.8         -4,105   17
=============================== ============= ======== ====================

The wire limit was tried with the resistance-aware route. The worst paths of every variant were the tracker and register-read paths
that the RTL changes address. Density 0.75 keeps the engine in the band; the
resistance-aware global route lets critical nets take the upper layers. The
80 um wire limit inserted 709 buffers and changed nothing, so it was left out.

Clock tree and scan
-------------------

* The lockup latches stand beside the launching flop or partition pin and
  take its clock net. The spurs are gone, and with them the latches' late
  arrivals of 644 to 774 ps.
* Each group is balanced by its latest register instead of its mean. Balanced
  by the mean, the late half of a group's leaves stood up to 64 ps past the
  target (run 12: flops 537.7 to 618.9 ps at the placement estimate).
* After the tree, the chains are ordered by clock leaf within each band's
  segment (``flow/precoder/4_1_scan_order.tcl``). 6,190 SI pins moved. The
  latches, the end flops and each chain's length stay.
* The functional mode declares SI setup false (``scan_en`` is held low, and
  the bench asserts it in every run). Hold on SI stays in both modes.

Hold buffers went mostly to SI pins. Of run 12's 2,422 hold buffers at global
route, 2,124 fed SI pins and 109 fed D pins. Consecutive flops on different
leaves missed SI hold by up to 59 ps at FF.

============================ ================== ==================
Same netlist (run 13)        Without reordering With reordering
============================ ================== ==================
hold buffers after the tree  3,234              714
flops' arrival, SS estimate  538.3 to 587.6 ps  538.3 to 587.6 ps
============================ ================== ==================

The first build of this pass was stopped after its tree to add the reorder.

Global route
------------

========================================= =========== =========== ==========
Stage                                     Run 12      Run 13      Overflow
========================================= =========== =========== ==========
placement, ideal clocks, after repair     -281.7 ps   +43.3 ps    --
fresh global route, before repair         -197.2 ps   -14.9 ps    0
after repair                              --          +10.0 ps    0
route stage's own global route, SS setup  -82.5 ps    -11.7 ps    0
route stage's own global route, FF hold   -9.7 ps     +6.1 ps     0
global route wire                         443,000 um  359,114 um  --
========================================= =========== =========== ==========

The hold repair at global route inserted 17 buffers and none on scan inputs.
A scratch build on run 12's netlist with these scripts routed to 12,386
violations in the first iteration and 1,928 in the second (run 11: 14,447 and
1,967; run 12: 35,083 and 19,397), and was stopped there to free the cores.

Detailed route and final
------------------------

The detailed route converged: 13,737 violations after the first pass, 2,522,
2,019, 207, 41, then a single M3 spacing marker for several iterations, and 0
after 1 h 53 min on 6 threads. The wire is 299,645 um (run 11: 340,019 um).
The final database, extracted, reads:

========================= ============= =============
Figure                    Run 12        Run 13
========================= ============= =============
setup at SS               -151.9 ps     -33.8 ps
setup TNS at SS           -2,428 ps     -811.2 ps
hold at FF                -17.6 ps      +2.1 ps
hold buffers              3,817         731
========================= ============= =============

The worst path runs from the engine's ``depol_beam`` through the tracker's
new copy multiplexer (a select of 47 and then 38 loads) to ``depol_data``,
and its capture clock arrives 62 ps before its launch clock (481 against
543 ps): the tracker's pipeline leaf is early against the engine's gated
leaf. Setup lost 22 ps from the route stage's global route (-11.7 ps) to the
extracted wires.

No post-route ECO stage ran in this pass.

Sign-off and own checks
-----------------------

``make signoff-top`` (``signoff run``, 8 jobs) on the final database, and the
own checks:

=========================== ==================================================
Item                        Result
=========================== ==================================================
top sign-off                lock, size, structure, design, parasitics,
                            corners, crossings, equiv, placement, grid,
                            bench, coverage, exceptions, constrained, sdc,
                            macros, power, lvs, routing, gatesim, drc,
                            mutants, levels and goals pass
slack                       open: setup -33.8 ps at SS (80 endpoints, TNS
                            -811.2 ps); hold passes
clocks                      open: clock-pin slew 62.9 ps at TT against 60 on
                            5 of 6,889 pins (``u_station3/hold_set[1]``);
                            port skew passes
electrical                  open: 10 pins at up to 323.2 ps of slew against
                            320 (``u_tracker/_10020_/B1``)
ir                          1.16% VDD, 1.15% VSS (est.), within 2.0%; the
                            check fails only because the pending row
                            ``precoder:ir`` had nothing left to cover, and the
                            row is removed
rtl                         open: 1,643 of 6,841 registers' next states differ
                            on the final netlist, while ``equiv`` and ``rtl``
                            pass on the synthesized one
flat timing                 setup -33.8 ps at SS (func), hold +1.7 ps at SS
                            and +2.1 ps at FF; shift passes at both corners;
                            insertion 584.5 ps, skew 281.4 ps (95.6 ps over
                            the flops alone)
port table                  185 pins with budgets before and after; 1 outside
                            (``scan_in[0]`` in shift, 740.5 against 740 ps)
scan shift                  8 chains of 2,403 or 2,404 flops pass
bumps, figures              pass; SLVT 0.45% of the top's cell area
partition sign-off          SIGNOFF PASS, recorded (see above)
=========================== ==================================================

The skew over registers counts the lockup latches. The eight latches at the
partitions' scan outputs take the partition's clock pin, so they are clocked
at about 303 ps, some 200 ps before the partition's own registers. They are
timing-safe (the latch closes before the partition's flop launches), but they
break the skew target; a delay ahead of those eight latches, equal to the
partition's insertion, is the next fix. The ``rtl`` difference on the final
netlist was not traced in this pass. DRC (1,979 s) and mutants passed too. The verdict was SIGNOFF FAIL: 24
passed, ir failed only on the stale pending row, and rtl, slack, clocks,
electrical and record are open.
