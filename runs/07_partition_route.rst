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
``runs/signoff.csv``. The power and the macro paths rest on the macro's
typical-only model and are estimates.
