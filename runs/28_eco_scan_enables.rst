The register ECO's scan enables: the development build
======================================================

This run takes on the one sign-off failure of the register ECO that is the
design's own: the slew at the new scan flops' SE pins. It starts from run
27's build folder, whose partition and top are those of run 27 (the
development build of commit e478173), and runs only the register ECO again,
with ``make eco-final`` from the ECO stage on. Every attempt of this run
failed in the ECO's detailed route and was taken back, so the ECO of the head
is that of run 27, and ``precoder_eco:electrical`` stays open. The machine is
that of runs 26 and 27 (15 cores of a 2.0 GHz Xeon).

The register ECO on run 27's top
--------------------------------

Run 27 built the register ECO with the script of the head on run 27's top
(122 cells added, 169 nets routed again, the route at no violation). Its
sign-off run on 7 threads (``signoff run signoff/precoder_eco.toml``, from
12:10 UTC) read the pending list without the ``precoder_eco:clocks`` row,
which the ECO's sign-off run of run 27, stopped with the session at the
``routing`` check, had named for removal:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 219 s
           fail slew/func/SS: 31 pins over; worst u_registers/stream_errors[11]$_SDFFE_PP0P_/SE 0.3405 ns (at most 0.32), ...
           fail slew/shift/SS: 31 pins over; worst u_registers/stream_errors[11]$_SDFFE_PP0P_/SE 0.3405 ns (at most 0.32), ...
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  clocks       10 of 10 items passed, 584 s

The run ended at 13:20 UTC:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2415 s
           fail registers: 1638 of 6888 registers' next states differ from the RTL: row0_write_valid, ...
   PASS  drc          3 of 3 items passed, 4214 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 6960, recorded as 6958 (within 0.02)
   SIGNOFF FAIL precoder_eco (not signed off): 28 passed; failed: record; open: rtl, electrical; not applicable: antenna, rebuilt, faults

``clocks`` passes on the ECO as on its base, and its row is out of the
pending list. ``electrical`` fails only under its row, and ``rtl`` under its
``tool:`` row. ``record`` fails on the count of endpoints under exceptions,
recorded by an earlier run. ``signoff run signoff/precoder_eco.toml --only
exceptions,record --record`` renewed it (6,960, and 4 exceptions as before)
in ``runs/signoff.csv``. No full run has followed, so the ECO's verdict with
the renewed record, which would be SIGNOFF OPEN if nothing else moved, is
not shown.

The ECO's own checks on this build (``make -k`` of the ECO's list but flat
timing, from 06:31 UTC in run 27's session) all passed. Its flat timing and
hand-off were stopped with that session and were not run again.

The new flops' scan enables
---------------------------

The script joins the seventeen new scan flops to the SE net of the chain
flop nearest them, ``net4717``, which ``place4717`` (``BUFx5``) drives at
x 67.1 um, y 3.0 um, beside the register port. A timing session on the ECO's
extracted result at SS gives the same 0.3405 ns as sign-off. The enable nets
round the new flops, with their pins and their worst slew at SS:

=============== ==================== ====== ===============
Net             Driver               Pins   Worst slew, SS
=============== ==================== ====== ===============
``net4717``     ``place4717`` BUFx5  71     340.5 ps
``net4969``     ``hold4970`` BUFx8   64     267.7 ps
``net4660``     ``place4660`` BUFx5  54     217.9 ps
``net4708``     ``place4708`` BUFx5  59     217.4 ps
``net4716``     ``place4716`` BUFx5  55     215.2 ps
``net4681``     ``place4681`` BUFx5  53     210.0 ps
``net4694``     ``place4694`` BUFx5  53     172.5 ps
=============== ==================== ====== ===============

(Pins count the driver's output.) The slowest pins of ``net4717`` lie at
y 13 to 19 um, among the new flops, 10 to 16 um from its driver. Without the
ECO, the worst SE pin of the top reads 286.4 ps at SS
(``u_station0/u_write_gate/u_icg/SE``), and none of 6,984 is over 320 ps.

Each flop on the nearest buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2679498 gave each new flop the scan enable of the ``scan_en`` buffer
nearest to it, of those whose net reaches released scan flops' SE pins from
the ``scan_en`` port through buffers alone. The loads spread as follows:

.. code-block:: text

   scan enable net4716: 4 new registers, 59 pins
   scan enable net4660: 3 new registers, 57 pins
   scan enable u_input/net4972: 3 new registers, 6 pins
   scan enable net4694: 6 new registers, 59 pins
   scan enable net4708: 1 new registers, 60 pins
   ECO: 122 cells added, 0 resized, 0 moved, 0 removed, 173 nets routed again

The ECO's detailed route came down from 709 to 210,
185 and 23 violations in its first passes and then stopped with DRT-1231 on
``u_engine/p_register[1][23]$_DFFE_PP_/SE`` (``net4598``, at x 92 um). The script took that net's wires off and routed again from the
wires that the first attempt had left. The second attempt came down from 625
to 23 violations and stood there to its 64th pass (09:51 UTC):

.. code-block:: text

   Error: 1_eco.tcl, 801 the ECO's detailed route left 23 violations

Of the 23, 15 are M2 shorts among the new cells beside the register port
(x 63 to 70 um, y 9 to 19 um), four of them on the enable nets that the ECO
now routed again (``net4660``, ``net4694``, ``net4708``, ``net4716``), with
six end-of-line keep-outs, one end-of-line spacing and one recheck on
``net4598`` at the pin named in the stop.

The second attempt had started on the wires of a stopped route, and so had
run 27's second attempt with the buffered enables, which ended at 17. Commit
85d4eb7 made a further attempt start from the wires before the route, with
the named nets' wires off. The ECO was run again (from 10:12 UTC): its first
attempt took the same course to the same stop, and the second, from the
wires before the route, again came down from 625 to 23 violations and stood
there to its 64th pass (11:58 UTC). The start of the second attempt is
therefore not the cause: the route does not clear those shorts with these
nets to route. Both changes were taken back (commit 857b1c4).

Run 27's attempt with a buffer of their own at the new flops' mean place had
the same course: 17 violations after its third pass, DRT-1231 on the same
pin at the fourth, and 17 to the end of its second attempt. The script of the
head, which routes ``net4717`` again with its 17 new pins, came down from 673
to 221, 174 and 25 violations on run 27's top and reached none at its fourth
pass, with no stop.

A buffer beside the enable net's driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt (commit de0f5d9, on a branch of its own, not in the head)
hangs the new flops' enables on a buffer of their own beside ``place4717``,
fed from that driver's input net (``net96``, from the ``scan_en`` input
buffer), as the post-route ECO copies a far clock sink's leaf driver. The
enable net ``net4717`` then keeps its pins and its wires, and the new wires
run from the buffer at y 3 um to the new flops:

.. code-block:: text

   scan enable: 17 new registers behind u_registers/eco_stream_errors_scan_enable (BUFx5_ASAP7_75t_L) beside place4717, on net96 with 8 pins
   ECO: 123 cells added, 0 resized, 0 moved, 0 removed, 170 nets routed again

Its detailed route took the course of the other two: 635, 190, 163 and 26
violations in its first passes, then DRT-1231 on the same pin of ``net4598``
(13:10 UTC). In all three attempts the stop came at the fourth pass, the
first of the router's passes over the global route's guides, which the
script of the head reached without a stop. The second attempt of this one was
still running when this record was committed, and the trial is not in the
head. ``net4598`` is a ``scan_en`` branch that drives the SE pins of
``u_registers/reg_rdata``, among the new cells, as well as engine registers
up to x 93 um, so the route near the new cells takes it up again. Why its pin
on ``p_register[1][23]`` then has no access point in these three attempts,
and not with the head's script, is not known yet; it is the next thing to
find.

The RTL comparison again
------------------------

``signoff run signoff/precoder.toml --only rtl -j 2`` on run 27's top, with
the machine otherwise busy with the ECO alone, gave the verdict of the
pending row in 211 s:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 211 s
           fail registers: 1638 of 6871 registers' next states differ from the RTL: row0_write_valid, u_engine.accumulator_imag[43], ...
           note: 10 registers of the RTL have no partner: u_engine.u_multiplier.triple_y[23], u_engine.u_multiplier.triple_difference_y[23], u_engine.u_multiplier.triple_x[23], u_engine.addend_real[43], u_engine.addend_imag[43] and 5 more

Run 27's two full sign-off runs on the same database gave 1638 and 1641
registers. The command is signoff 1.6d, as in runs 24 to 27.

CI
--

The clean-clone ``.ci/run`` passed on commit 85d4eb7 in 38 min 5 s, with the
ECO's route beside it. The commits after it change the ECO script back, the
pending list, the recorded figures, the documents and this record. CI reads
none of them but the pending list, which its sign-off runs read for checks
that they do not run.

What is open
------------

* ``precoder_eco:electrical``: 31 SE pins over the slew limit at SS on run
  27's top. Three other scan enables for the new flops stopped in the ECO's
  detailed route with DRT-1231 on ``net4598`` at the fourth pass; the cause of
  that stop is to be found, or the stop kept from the route, before a fourth
  attempt.
* ``precoder:rtl`` and ``precoder_eco:rtl``: the command's fault, with the
  comparison on the synthesis databases standing in.
* The release run of this design (release 1.3) on a clean clone, which
  cannot pass while the ``tool:`` rows stand.
