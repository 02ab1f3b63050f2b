Partition from a clean build, and its sign-off
==============================================

The partition was built again from an empty folder with the committed scripts
(``make -f Makefile.flow partition-place partition-final partition-views``,
8 threads to placement and 4 after, 24 min 21 s), so that its outline is the
1.9:1 one of run 06 and the pass of run 07 is replaced. The RTL is that of
commit e825688, whose partition files are unchanged since run 06. The views of
each corner were written in a session of their own from the routed database.
A whole ``signoff run signoff/beam_partition.toml --record`` followed.

================================ =================
Figure                           value
================================ =================
die                              71.280 x 135.000 um
cells placed, synthesized        19,274, 17,953
placed WNS at SS (ideal clock)   +104.2 ps
setup WNS, SS, extracted         +74.3 ps
hold WNS, FF, extracted          +10.9 ps
clock skew                       33.6 ps
clock-pin slew                   37.8 ps
port skew                        17.4 ps
insertion in the SS view         206.3 ps
static IR drop                   0.88% (limit 1.0%)
router violations, DRC           0, 0
power on the workload            31.1 mW (est.)
SLVT share of cells              0.15%
utilization, cells and macros    58.6% (56% at the floorplan)
================================ =================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 255 s
   PASS  clocks       10 of 10 items passed, 298 s
   PASS  ir           2 of 2 items passed, 328 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 607 s
   SIGNOFF PASS beam_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The placed slack came out 28 ps below run 06 (+132.6 ps) with the same
scripts and RTL; the only difference we know of is the build order. The IR
drop rose from 0.49% to 0.88% against run 07, with the same grid; the power is
the same, so we have not found the cause, and the margin to the 1.0% limit is
small. Power and the macro paths rest on the macro's typical-only model and
are estimates. The SLVT share and utilization come from
``make figures-partition``.
