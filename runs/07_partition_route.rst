Partition clock tree, routing and sign-off
==========================================

The partition was taken through its own stages 4 to 6 (clock tree, post-tree
repair at SS and FF, global and detailed routing, fill, final database, GDS
and views, ``make -f Makefile.flow partition-final partition-views``, 4
threads) and then through a whole sign-off run. The database came from the
placement of 20:36, whose floorplan still aimed the core at 2:1 (die 69.660 x
137.160 um, 1.97:1). The floorplan settings have changed since (run 06), so a
clean build gives a different outline, and this run must be repeated on it.

The clock tree is an LVT BUFx12 root with clusters of 12 registers within 25
um, and the clock wires estimated on M5. The macros' clock pins are taken off
the tree before it is built and hung on the register tree afterwards, each
through two buffers, so that they clock 45 to 62 ps ahead of the registers
and their 50 ps of input hold needs no buffers. Hanging them straight on a
leaf gave a slew of 128 ps and a macro clock 100 ps late.

The first whole run failed hold by a fraction of a femtosecond:

.. code-block:: text

   hold/func/FF   -0.000142 ns (at least 0), scan_in[0] to
                  g_multiplier[2].u_multiplier/real_rows_q[41]$_DFF_P_/SI

The global-route estimate read FF hold about 8 ps better than the extracted
parasitics on port paths. The hold margin at global route went from the
stage's default to 20 ps, which also covers the 4 to 6 ps that flat timing
loses against the block alone, at a cost of 1,019 hold buffers there (1,564
in all).

================================ ============= =============
Figure (sign-off, extracted)     first run     margin 20 ps
================================ ============= =============
setup WNS at SS                  --            +42.9 ps
hold WNS at FF                   -0.00014 ps   +12.6 ps
clock insertion, mean at SS      --            204 ps
clock skew                       --            31 ps
clock-pin slew at TT             --            36 ps
port skew                        --            18 ps
static IR drop                   --            0.49%
router violations, DRC           --            0, 0
placed cells                     --            19,125
power on the workload            --            31.1 mW (est.)
================================ ============= =============

Every check of the second run passed except ``record``, which needs its row in
``runs/signoff.csv``. A third run with ``--record`` wrote that row and gave
SIGNOFF PASS for ``beam_partition`` on this database:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 21 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  lvs          7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    2 of 2 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  corners      11 of 11 items passed, 128 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  routing      6 of 6 items passed, 163 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  clocks       10 of 10 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  constrained  19 of 19 items passed, 229 s
   PASS  sdc          20 of 20 items passed, 229 s
   PASS  macros       7 of 7 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  bench        14 of 14 items passed, 320 s
   PASS  power        3 of 3 items passed, 353 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 433 s
   PASS  gatesim      22 of 22 items passed, 505 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  mutants      2 of 2 items passed, 621 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beam_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The power and the macro paths rest on the macro's typical-only model and are
estimates. The pass holds for this database only: a clean build of the
committed scripts gives the 1.9:1 outline of run 06, which has not been
routed yet.
