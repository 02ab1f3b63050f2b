Far clock sinks and the register ECO's scan enables: the development build
===========================================================================

This run takes on the two sign-off failures of run 26 that were the
design's own: the clock slew at TT on one register of the top, and the slew
at the register ECO's new scan enables. It mends the first. The change tried
for the second did not route and was taken back. The run starts from run
26's build folder, whose partition and top up to the route stage are those
of commit 5d22870, and runs the top again from its post-route ECO stage
(``make top-final``, from 01:34 UTC). Three chains then ran side by side, as
in run 26: the top's sign-off run with ``--record``; flat timing, the own
checks and the hand-off; and the register ECO. The flow is that of commit
e478173 (the post-route ECO of 30dc412 and the register ECO of e478173). The
machine is run 26's (15 cores of a 2.0 GHz Xeon).

Far clock sinks
---------------

Run 26 read 63.9 ps of clock slew at TT at ``u_station3/hold_set[2]``,
against sign-off's 60 ps. The register's leaf driver, ``clkbuf_delay_379``
(``BUFx8``), stands at y 137 um beside seven of its eight registers, and
``hold_set[2]`` lies at y 257 um. At placement, the 101 registers of
``u_station3``'s gated hold clock lie at y 114 to 126 um, but for the five
``hold_set`` registers at y 256 to 257 um. The tree builder put
``hold_set[2]`` in a cluster with seven of the others, and ``hold_set[1]``,
``[3]`` and ``[4]`` in another, 102 um from its driver. The tree stage cuts
a leaf net whose sinks spread more than 60 um, but it passes over a net with
a sink that is not a register or a clock gate, and the tree builder had hung
one of its dummy loads (``clkload124``, ``CKINVDCx8``) on that leaf's input
net. The delay buffers that balance the leaf then took over its registers at
their mean place.

A timing session on run 26's routed top with the TT libraries and its
extracted parasitics gives the same 63.9 ps as sign-off. The slowest clock
pins at TT and SS:

=================================== ============= ========== ==========
Registers                           From driver   TT         SS
=================================== ============= ========== ==========
``u_station3/hold_set[2]``          121 um        63.9 ps    75.4 ps
``u_station1/beat_data``, 7 of them 57 to 83 um   53.1 to    61.0 to
                                                  56.8 ps    64.4 ps
``u_station3/hold_set[1,3,4]``      102 um        53.1 to    66.2 to
                                                  53.2 ps    66.3 ps
=================================== ============= ========== ==========

The post-route ECO stage (``flow/precoder/5_3_eco.tcl``) now gives a
register whose clock pin reads more than 65 ps of slew at SS on the extracted
route a copy of its leaf driver beside it, fed from the driver's input, with
the other registers of that net within 20 um of it. On these leaves the slew
at TT was 0.80 to 0.88 of that at SS, so 65 ps at SS keeps a pin under
58 ps at TT. The step copied two drivers:

.. code-block:: text

   clkbuf_far_0 (BUFx8_ASAP7_75t_L) beside u_station3/hold_set\[4\]$_DFF_P_, 101.8 um from clkbuf_delay_378, for 3 registers at up to 66.3 ps, arrival 547.5 ps
   clkbuf_far_1 (BUFx8_ASAP7_75t_L) beside u_station3/hold_set\[2\]$_DFF_P_, 121.3 um from clkbuf_delay_379, for 1 registers at up to 75.4 ps, arrival 551.8 ps
   Far clock sinks: 4 registers over 65.0 ps at SS, 2 leaf drivers copied

The new cells leave the estimator inconsistent, as the partition clock
trim's swap does, and the repair stopped with EST-0104 in the first attempt
(commit d3d5613). The stage now reads the parasitics again after the copies
(commit 30dc412). The moved registers' pins then drop out of their old nets'
extracted networks, and the copies' inputs see no wire until the route, so
the repair saw the four registers about 31 ps early. The stage added 27
cells (the two copies, two buffers of the design repair and 23 hold
buffers), resized 5 and routed 68 nets again, against 19 cells and 52 nets
in run 26. Its detailed route took 61 minutes to reach no violation.

On the extracted result the four registers read 14.4 to 16.0 ps of slew at
SS, and they come about 15 ps later than before (562.8 to 566.8 ps against
547.5 and 551.8 ps in the flow's session), not earlier as the repair's view
had them. Their worst hold slack is +11.6 ps (into ``hold_set[4]``, at FF).
The slowest clock pin at TT is now ``u_station1/beat_data[22]`` at 56.8 ps.

Sign-off of the top
-------------------

The top's sign-off run on 8 threads with ``--record`` (02:54 to 04:05 UTC)
passed 27 checks, with ``rtl`` open on its ``tool:`` row. It failed
``clocks`` and ``record`` only on the pending rows that the run read at its
start, which named them as rows to remove:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 678 s
           fail pending/*: nothing fails under the pending row precoder:clocks: remove the row
   OPEN  rtl          5 of 6 items passed, 1942 s
           fail registers: 1638 of 6871 registers' next states differ from the RTL: row0_write_valid, ...
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row precoder:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL precoder (not signed off): 27 passed; failed: clocks, record; open: rtl; not applicable: frozen, antenna, rebuilt, faults

The rows were taken out of ``signoff/pending`` (commit 33941f4), the
recorded figures committed (4f54301), and ``signoff run signoff/precoder.toml
--only clocks,record`` was run on 4 threads into a folder of its own:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 652 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure
   SIGNOFF FAIL precoder (not signed off): 1 passed; failed: record; not run: lock, design, ...

``clocks`` passes: the worst clock slew at TT is 56.8 ps, at
``u_station1/beat_data[22]``, 0 of 6,923 pins over 60 ps. ``record`` cannot
be judged in a run that leaves out the checks that give its figures, so the
whole sign-off was run again on 6 threads into a folder of its own
(``build/signoff/precoder_open``, from 04:28 UTC):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 814 s
   OPEN  rtl          5 of 6 items passed, 3361 s
           fail registers: 1641 of 6871 registers' next states differ from the RTL: row0_write_valid, ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN precoder (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults

Every check but ``rtl`` passes, and ``rtl`` fails only under its pending
row, so the top's verdict is SIGNOFF OPEN, not SIGNOFF PASS.

``rtl`` is the ``tool:`` row of run 26, with the same signature on the same
RTL. The two full runs on the one database and the same command (signoff
1.6d) gave 1638 and 1641 registers.

Flat timing and the own checks
------------------------------

Flat timing of the final netlists (02:54 to 03:38 UTC, 44.7 minutes):

.. code-block:: text

   func SS: setup WNS 12.3 ps, TNS 0.0 ps, 0 violating endpoints
   func SS: hold WNS 12.9 ps, TNS 0.0 ps, 0 violating endpoints
   clock insertion 589.4 ps (limit 595.0), skew 84.4 ps over registers (limit 100.0)
   func FF: hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   shift SS: setup WNS 3892.3 ps, TNS 0.0 ps, 0 violating endpoints
   shift SS: hold WNS 12.9 ps, TNS 0.0 ps, 0 violating endpoints
   scan_en to 19400 enables at SS, late: from the pin 198.8 to 5360.2 ps
   scan_en setup in the shift mode at SS: worst slack 3892.3 ps over 19400 of 19400 enables
   scan_en hold in the shift mode at SS: worst slack 81.0 ps over 19400 of 19400 enables
   shift FF: hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   scan_en to 19400 enables at FF, early: from the pin 80.8 to 2478.4 ps
   scan_en hold in the shift mode at FF: worst slack 52.8 ps over 19400 of 19400 enables
   port table: 185 pins, 185 with a revised budget, worst setup slack 170.9 ps, worst hold slack 70.9 ps, 0 outside their budget

The port table (``doc/port_table.rst``) is generated from this run (commit
d7e9954); ``scan_in[0]`` reads 675.8 ps outside at SS against 740.

Own checks of both levels (``make signoff``'s list, 03:38 to 04:09 UTC):
every one passed (``make -k`` returned 0): the figures (SLVT 0.17% of the
partition's cells and 0.98% of the top's, 326 of 33,342) and their spoiled
cases, the four-state run (406 cycles) and its spoiled case, scan shift
through the partition's 4 chains and the top's 8 chains of 19,263 flops,
scan-inert on both levels (1,544 and 6,911 scan flops), the bumps and the
seven flat timing cases, each failing with its own message as it should.

The top's hand-off (04:11 to 04:26 UTC) wrote its 26 files into
``build/handoff``, ``revision 4f54301`` with no local change, and its
seen-to-fail checks failed as they must: the views on each spoiled Liberty
file, and the list on a missing abstract and an empty SPEF.

Register ECO on the new top
---------------------------

Run 26's register ECO joined its seventeen scan flops to the SE net of the
chain flop nearest them, a branch of the ``scan_en`` tree beside the port
(``net4717``, from ``place4717``, a ``BUFx5``) that already drove 53 pins, and
28 of its pins then read up to 0.337 ns of slew at SS against 0.32 ns. In
this run (commit e478173) the new flops took their enable from a buffer of
their own on that net, with the master of its driver, at their mean place:

.. code-block:: text

   scan enable: 17 new registers behind u_registers/eco_stream_errors_scan_enable (BUFx5_ASAP7_75t_L) on net4717, 55 pins on that net with the buffer
   scan: 17 registers join chain 7 between u_registers/report\[127\]$_SDFFE_PN0P_ and u_registers/report\[63\]$_SDFFE_PN0P_
   ECO: 123 cells added, 0 resized, 0 moved, 0 removed, 170 nets routed again

The ECO's detailed route did not converge. Its first attempt came down to 17
violations at the third pass and stopped at the fourth with DRT-1231 on
``u_engine/p_register[1][23]/SE`` (``net4598``). The script took that net's
wires off and routed again. The second attempt came down from 548 to 52
violations in its first two passes and ended its 64th and last pass at 17,
where it had stood from the 40th pass at least (05:01 UTC):

.. code-block:: text

   Error: 1_eco.tcl, 766 the ECO's detailed route left 17 violations

Fifteen of the 17 are M2 shorts among the new cells beside the register port
(x 63 to 70 um, y 9 to 19 um), six of them on the new enable net, with one
cut spacing on V3 and one recheck on ``net4598``. Run 26's ECO, without the
buffer and on run 26's top, routed to none. The change was taken back
(commit f69eda1), and ``make eco-final`` was started again with the
previous script on this top at 05:10 UTC. It added 122 cells and routed 169
nets again, as in run 26, its detailed route reached no violation, and its
final stages ended at 06:17 UTC. Its sign-off run, flat timing, own checks
and hand-off started at 06:31 UTC and had not finished when this record was
committed, so they are not in it.
The ECO's last sign-off run is therefore run 26's, on run 26's top, and its
``electrical`` and ``clocks`` rows stand in ``signoff/pending`` again.

Results
-------

=================== ============================ ==========================================
Configuration       Verdict                      Checks that do not pass
=================== ============================ ==========================================
``beam_partition``  SIGNOFF PASS (run 26)        none (29 passed; N/A frozen, antenna,
                                                 rebuilt, levels, faults)
``precoder``        SIGNOFF OPEN                 ``rtl`` open (``tool:``); 29 passed,
                                                 N/A frozen, antenna, rebuilt, faults
``precoder_eco``    not run on this top          the ECO did not build (route left 17
                                                 violations); run 26's sign-off run on
                                                 run 26's top is the last
=================== ============================ ==========================================

=============================================== ================== ==================
Figure                                          Run 27             Run 26
=============================================== ================== ==================
top setup at SS, hold at FF (sign-off)          +8.6, +6.1 ps      +8.8, +6.1 ps
top clock slew at TT, worst pin                 56.8 ps            63.9 ps
flat setup at SS, func mode                     +12.3 ps           +12.1 ps
flat hold at SS and FF, func mode               +12.9, +6.1 ps     +13.0, +6.1 ps
flat insertion, skew (SS)                       589.4, 84.4 ps     588.9, 92.1 ps
``scan_en`` setup, hold SS, hold FF (shift)     +3,892.3, +81.0,   +3,889.5, +81.6,
                                                +52.8 ps           +51.3 ps
top cells at the ECO's start (``5_4_vt``)       46,709             46,701
top cell area, final                            5,276.9 um2        5,276.2 um2
post-route ECO: cells added, nets routed again  27, 68             19, 52
port table, pins outside their budget           0 of 185           0 of 185
``scan_in[0]`` outside at SS (budget 740)       675.8 ps           679.1 ps
=============================================== ================== ==================

The top's worst setup path is that of run 26, ``reg_addr[4]`` to
``u_registers/depol_hot[3]``, at +8.6 ps against the port budget of 490 ps.

Stage wall times
----------------

=========================================== ======== ========= =========== ========
Stage                                       Minutes  Threads   Start (UTC) Run 26
=========================================== ======== ========= =========== ========
top ECO stage (first attempt, EST-0104)     8        6         01:18:47    --
top ECO stage                               73.0     6         01:33:59    56.4
top extraction and threshold swap           3.2      6         02:46:58    2.5
top fill, final, GDS, ECO start digest,     3.8      6         02:50:11    3.5
pictures
top sign-off run, beside flat timing, ECO   71.4     8         02:53:56    65.9
flat timing, beside the top's sign-off      44.7     4 x 1     02:53:56    41.3
own checks                                  30.6     1 to 2    03:38:37    34.1
register ECO with the buffered enables      127.7    6         02:53:56    61.0
(two route attempts, not converged)
top hand-off and its seen-to-fail checks     15.2     1 to 4    04:11:07    12.2
top sign-off, clocks and record alone       16.3     4         04:06:00    --
top sign-off run again, pending rows out    99.1     6         04:27:55    --
=========================================== ======== ========= =========== ========

What is open
------------

* ``precoder_eco:electrical``: the new scan flops' enables. The buffer of
  their own did not route; each flop on the enable net of its nearest
  released flop, or the buffer placed clear of the new cells, is still to
  try, then the register ECO, its sign-off run, own checks and hand-off on
  this top.
* ``precoder_eco:clocks``: mended in the base, and to be shown by the ECO's
  sign-off run on this top.
* ``precoder:rtl`` and ``precoder_eco:rtl``: the command's fault, with the
  comparison on the synthesis databases standing in.
* The release run of this design (release 1.3) on a clean clone, which
  cannot pass while the ``tool:`` rows stand.
* The tree stage's leaf cut still passes over a leaf net with a dummy load;
  the post-route ECO's copies stand in for it, and the tree stage is left as
  it is until a run from the tree stage on can follow.
