Register port reset, scan_en timing and hold at SS: the development build
=========================================================================

This run builds the design and runs its sign-off with three changes that
call for a new top layout: the register port no longer takes a request a second time
when a reset falls between its acknowledge and the fall of its ``reg_req``
(commit af2852e), the top's hold stages repair hold from ``scan_en``, and flat
timing times ``scan_en`` in the shift mode and judges hold at SS as well as
at FF (commit bdea572). Both levels were built from an empty build folder on
commit 5d22870 (flow and RTL as in bdea572), and the register ECO ran on the
new top.

The run was made on a machine other than that of runs 21 to 25 (15 cores of
a 2.0 GHz Xeon), whose stages took 2 to 2.6 times as long, so it was split to
fit the session. The partition was built first with ``make partition-place
partition-final partition-views`` (from 18:34 UTC), while the fix was
written, and ``make signoff`` followed from 19:27 with the partition up to
date. ``make signoff`` was stopped when it started the top's sign-off run
(22:03), and its remaining targets were run by hand in three chains side by
side: the top's sign-off run on 8 threads followed by the own checks and the
hand-off, flat timing, and the ECO with its sign-off run on 8 threads, its
own checks and its hand-off. The targets and the stages' thread counts are
those of ``make signoff``, but for the two sign-off runs, on 8 threads in
place of 11.

The register port
-----------------

The interface specification lets the host hold ``reg_req`` after ``reg_ack``
for as long as it likes, and lets reset come at any time. A reset of the
block alone could therefore meet a request that was already acknowledged. The
port's request register samples ``reg_req`` again from the first edge after
the pin reset register is released, and its state machine, sent back to IDLE
by the reset, took the request again: a held write was carried out twice, or
the host's next request was acknowledged at the edge that first sampled it
and never carried out.

The port now keeps a flag that no reset clears. It is set while ``reg_ack``
is high and cleared once ``reg_req`` has been sampled low by a pin register
of its own, and IDLE takes no request while it is set. A request whose
``reg_ack`` had not risen before the reset is still taken once after it. The
register ECO's patch carries the same RTL into its copy. The new bench run
``test=held_request`` acknowledges a SHIFT write, holds its ``reg_req``
through a reset of 8 cycles, lowers it at each edge from 3 before to 8 after
the release (twelve resets), raises a SET write as soon as ``reg_ack`` is
low, and reads both registers back. On the port before the fix it fails:

.. code-block:: text

   ERROR cycle 382: reg_ack rose 1 cycle after reg_req
   ERROR cycle 391: read of 0x006 gave 0x00000005, expected 0x00000000 (bits 0xffffffff checked)
   ERROR cycle 397: read of 0x003 gave 0x00000000, expected 0x00000007 (bits 0xffffffff checked)
   ERROR cycle 419: reg_ack high at edge 3 from the release for the request to 0x006 acknowledged before reset
   %Error: register_protocol_monitor.sv:22: Assertion failed in precoder_tb.u_register_monitor: reg_ack rose without reg_req

On the fixed port the bench passes 15 of 15 items with the new run, and
``make four-state`` passes (406 cycles, no output unknown): its bench holds
``reg_req`` low through reset, which clears the flag at the second edge. The
flag is two registers (``answered``, ``request_pin``) and adds one input to
the IDLE transition.

The ECO's design list is held to twelve runs by the command, so
``test=held_request`` runs in the ECO's extra bench only, where the coverage
and mutants checks run it, and not in ``make bench-eco``.

scan_en
-------

Both modes of both levels hold ``scan_en`` by case analysis, and flat timing
made its paths false in the shift mode, so no run bounded the delay from the
pin to the scan enables. Flat timing's shift mode now takes the case analysis
off and times ``scan_en`` as an input at its 444.4 / 0 ps budget, to the
``SE`` pin of each of 19,263 scan flops and the test enable of each of 137
clock gates. It fails when any of them is untimed or has negative slack. The
flow's hold stages at the top (``4_3_hold`` to ``5_3_eco``) no longer make
the paths from ``scan_en`` false, only their setup, so they repair its hold as
that of any input. The hold stage added 826 hold buffers against 730 in run
24, three of them at the port ahead of the input buffer.

Flat timing of the shift mode on the final netlists of both levels:

.. code-block:: text

   shift mode: scan_en timed to the SE pins of 19263 scan flops and 137 clock gates
   scan_en to 19400 enables at SS, late: from the pin 198.8 to 5360.2 ps
   scan_en setup in the shift mode at SS: worst slack 3889.5 ps over 19400 of 19400 enables
   scan_en hold in the shift mode at SS: worst slack 81.6 ps over 19400 of 19400 enables
   scan_en to 19400 enables at FF, early: from the pin 80.8 to 2478.4 ps
   scan_en hold in the shift mode at FF: worst slack 51.3 ps over 19400 of 19400 enables

The latest enable is a clock gate of ``u_beam1`` (``u_gate_partial``), and
the earliest a register of the port beside the pin
(``u_registers/window_wdata[19]``). The placement's repair buffers the enable
as a chain of about 40 ``BUFx5`` stages, each driving some 50 pins and the
next stage, from the south band up the spine, so it takes 5.4 ns at SS to
reach the north row. That meets the 10 ns shift period with 3.9 ns to spare,
but ``scan_en`` cannot change between shift and capture at the functional
period. The integration notes give these figures beside the budget.

Hold at SS
----------

Flat timing judged setup at SS and hold at FF and printed hold at SS for
reference. It now judges hold at both corners in both modes, and the port
table gives the worse hold of the two corners for each pin, with the
corner. ``make flat-timing-fails`` has three new cases, each seen to fail
with its own message: hold at SS under a hold uncertainty of 400 ps, and
``scan_en`` setup at SS and hold at FF under input delays of 11,000 and
-2,000 ps.

In this run the four earlier cases failed as before (missing SPEF, unknown
cell, unextracted instance, clock resistance). The three new cases failed with their own
messages:

.. code-block:: text

   hold_ss: fails as it should: hold fails in the func mode at SS: hold WNS -379.0 ps, TNS -11638719.2 ps, 41015 violating endpoints
   scan_enable_setup: fails as it should: scan_en setup fails in the shift mode at SS: -6119.9 ps
   scan_enable_hold: fails as it should: scan_en hold fails in the shift mode at FF: -2238.6 ps

Flat timing of the final netlists gives in the functional mode setup +12.1 ps
at SS, hold +13.0 ps at SS and +6.1 ps at FF, and in the shift mode hold
+13.0 ps and +6.1 ps, with insertion 588.9 ps and skew 92.1 ps.

Results
-------

=================== ============================ ==========================================
Configuration       Verdict                      Checks that do not pass
=================== ============================ ==========================================
``beam_partition``  SIGNOFF PASS                 none (29 passed; N/A frozen, antenna,
                                                 rebuilt, levels, faults)
``precoder``        SIGNOFF FAIL                 ``clocks``, ``rtl`` (``tool:``), ``record``
                                                 (27 passed; N/A frozen, antenna, rebuilt,
                                                 faults)
``precoder_eco``    SIGNOFF FAIL                 ``electrical``, ``clocks``, ``rtl`` open
                                                 (``tool:``); ``mutants`` passed,
                                                 ``drc`` and the rest still running
                                                 when this table was written
=================== ============================ ==========================================

The top's failing lines:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 679 s
           fail slew/func/TT: 63.857 ps (at most 60), u_station3/hold_set[2]$_DFF_P_/CLK; 1 of 6923 pins over
           fail slew/shift/TT: 63.857 ps (at most 60), u_station3/hold_set[2]$_DFF_P_/CLK; 1 of 6923 pins over
   FAIL  rtl          5 of 6 items passed, 2091 s
           fail registers: 1638 of 6871 registers' next states differ from the RTL: row0_write_valid, u_engine.accumulator_imag[43], u_engine.accumulator_real[43], u_engine.u_multiplier.imag_saved[0][0], u_engine.u_multiplier.imag_saved[0][10] and 1633 more
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 6943, recorded as 6941 (within 0.02)

``clocks``. The register's leaf is one that the tree stage builds when it
delays the registers of a clock-gate net: a chain of delay buffers on the
net's driver takes over all of its registers, its last buffer
(``clkbuf_delay_379``, ``BUFx8``) at their mean position. Seven of the
eight lie at y 116 to 123 um, beside the buffer at y 137 um, and
``hold_set[2]`` at y 257 um, so the net runs 120 um to reach it. Runs 21 to
25 passed this check. The slew is read at TT alone, where the check's bar
of 60 ps applies. An ECO that gives the far register a leaf of its own was
not made in this session, and the row stands in ``signoff/pending``.

``rtl``. The failure has the signature of the register ECO's ``tool:`` row:
``row0_write_valid`` the one register that differs, six engine and tracker
registers undecided and 1,637 unmatched, no counterexample, and no register
of the register port among them. Run 25's top, whose RTL differs only in the
port's fix, passed. On the same RTL's synthesis database the check passes
(``make rtl-stage RTL_STAGE=1_synth``, 6 of 6 items in 105 s), ``equiv``
passes from that synthesis to the final netlist, and ``gatesim`` passes 24
of 24 runs on the final netlist, so the row is listed as ``tool:``.

``record``. The two new registers' SI setup checks are false, as every SI's
is, and add two excepted endpoints. The record is to be renewed once the top
passes.

=============================================== ================== ==================
Figure                                          Run 26             Run 25
=============================================== ================== ==================
partition setup at SS, hold at FF (sign-off)    +50.3, +5.4 ps     +50.3, +5.4 ps
top setup at SS (sign-off)                      +8.8 ps            +10.2 ps
top hold at FF (sign-off)                       +6.1 ps            +5.8 ps
flat setup at SS, func mode                     +12.1 ps           +10.2 ps
flat hold at SS and FF, func mode               +13.0, +6.1 ps     +7.6, +5.8 ps
flat insertion, skew (SS)                       588.9, 92.1 ps     589.2, 92.0 ps
top cells at the ECO's start (``5_4_vt``)       46,701             46,582
top cell area, final                            5,276.2 um2        5,265.9 um2
hold buffers of the hold stage                  826                730 (run 24)
top markers after the route's first pass        12,532             12,708 (run 24)
port table, pins outside their budget           0 of 185           0 of 185
``scan_in[0]`` outside at SS (budget 740)       679.1 ps           671.7 ps
=============================================== ================== ==================

The top's worst setup path is now the register port's address input into
the tracker's beam select (``reg_addr[4]`` to ``u_registers/depol_hot[3]``),
against the port budget of 490 ps. The port
table (``doc/port_table.rst``) is generated from this run's flat timing.

Own checks of the top and partition (``make signoff``'s list, run after the
top's sign-off): every one passed (``make -k`` returned 0): the
figures (SLVT 0.17% of the partition's cells and 0.98% of the top's, 326 of
33,334) and their spoiled cases, the four-state run and its spoiled case, scan
shift through the partition's 4 chains and the top's 8 chains of 19,263 flops,
scan-inert on both levels, the bumps and the seven flat timing cases.

Register ECO on the new top
---------------------------

``eco/1_eco.tcl`` on the top's ``5_4_vt`` added 122 cells (121 of its
logic, 17 registers among them, and one buffer), resized, moved and removed
none, and routed 169 nets again. Before its repair the new read path read
-19.8 ps of hold at SS, and after it and the threshold swap +11.4 ps of setup
at SS and +6.1 ps of hold at FF in the flow. Its sign-off run gives setup
+8.0 ps at SS and hold +6.1 ps at FF, and its frozen table passes on all
seven items (17 clock-tree changes allowed). Two checks fail on this base:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 284 s
           fail slew/func/SS: 28 pins over; worst u_registers/stream_errors[11]$_SDFFE_PP0P_/SE 0.337 ns (at most 0.32), u_registers/stream_errors[0]$_SDFFE_PP0P_/SE 0.337 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 845 s
           fail slew/func/TT: 63.857 ps (at most 60), u_station3/hold_set[2]$_DFF_P_/CLK; 1 of 6940 pins over
   OPEN  rtl          5 of 6 items passed, 1710 s
           fail registers: 1638 of 6888 registers' next states differ from the RTL: row0_write_valid, ...

The ECO joins its seventeen scan flops to the SE net of the chain flop
nearest them. On this top that net (``net4717``, from ``place4717``, a
``BUFx5``) is a branch of the ``scan_en`` tree beside the port that already
drove 53 pins, and drives 70 with the ECO's. Runs 22 to 25 passed this
check. The clock slew is the base's. ``rtl`` is the ``tool:`` row again, tried
with signoff 1.6d on a third base.

Stage wall times
----------------

=========================================== ======== ========= =========== ========
Stage                                       Minutes  Threads   Start (UTC) Run 24
=========================================== ======== ========= =========== ========
partition synthesis                         1.8      1         18:34:04    1.0
partition floorplan to placement            1.8      8         18:35:54    1.0
partition tree and repair                   5.4      4         18:37:44    2.7
partition global route                      8.0      4         18:43:06    3.1
partition detailed route                    34.4     4         18:51:08    14.0
partition fill, final, views                2.0      4         19:25:31    1.2
partition sign-off, beside the top          34.9     3         19:28:39    14.8
top synthesis                               2.3      1         19:28:38    1.0
top floorplan to placement                  5.1      8         19:30:55    2.7
top tree, scan order, repair, hold, mirror  9.7      6         19:36:03    4.8
top global route and hold repair            21.4     6         19:45:47    8.1
top route stage                             53.2     12        20:07:09    21.6
top extraction                              0.8      6         21:00:21    0.4
top ECO stage                               56.4     6         21:01:08    20.1
top extraction and threshold swap           2.5      6         21:57:29    1.2
top fill, final, GDS, pictures              3.5      6         22:00:01    1.3
top sign-off run, beside flat timing, ECO   65.9     8         22:03:36    18.3
flat timing, beside the top's sign-off      41.3     4 x 1     22:03:36    10.6
register ECO (``eco/1_eco.tcl``)            61.0     6         22:03:40    19.8
ECO's extraction, swap, fill, final,        7.7      6         23:04:42    3.5
patched RTL's synthesis
ECO's sign-off run, beside the own checks   --       8         23:12:25    20.2
own checks                                  34.1     1 to 2    23:09:32    7.0
=========================================== ======== ========= =========== ========

The bench runs, the CI check (32 min 45 s on commit bdea572, passing) and
the partition's sign-off ran beside the partition's route and the top's
first stages.

The top's hand-off wrote its 26 files into ``build/handoff`` (23:43 to
23:55), and its seen-to-fail checks failed as they should. Its
``revision.txt`` reads ``9022100-dirty``, since this record's documents were
being written in the checkout while it ran. The ECO's own checks and hand-off
follow its sign-off run and had not run when this record was committed.

What is open
------------

* ``precoder:clocks``: the ECO on the routed top that gives
  ``u_station3/hold_set[2]`` a leaf of its own, then the top's final stages,
  its sign-off, flat timing, own checks and hand-off again, and the register
  ECO on the mended top.
* ``precoder:record``: a ``--record`` run on the top once it passes.
* ``precoder:rtl`` and ``precoder_eco:rtl``: the command's fault, with the
  comparison on the synthesis databases standing in.
* The release run of this design (release 1.3) on a clean clone.
* ``precoder_eco:electrical``: the seventeen new scan flops' SE on a net of
  their own in ``eco/1_eco.tcl``, and the register ECO again.
* The hand-offs of both configurations, committed as excerpts once the top
  passes.
