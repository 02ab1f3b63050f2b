Partition placement
===================

The partition was taken through the flow's synthesis and the project's own
floorplan, grid, scan and placement stages (``make -f Makefile.flow
partition-place``, 8 threads). The core is sized from the synthesized area at
56%, and the rows are chosen so that every macro pin lands on an M4 track.

========================== ============================================
Item                       Result
========================== ============================================
core                       68.580 x 132.840 um (1,270 sites, 492 rows)
die                        69.660 x 137.160 um, aspect 1.94
utilization at floorplan   55.97%
cells after placement      17,317 (1,544 scan flops, 8 clock gates)
SLVT share                 0%
scan                       4 chains of 386 flops
global-route estimate      0 overflow, 16.5% usage on M2 to M6
========================== ============================================

The first RTL placed at +54.7 ps. Its worst path started at a symbol
register with a fanout of about 70 Booth-recoding loads:

.. code-block:: text

   symbol_2_q[14]/QN -> INVx3 (fanout 19) -> BUFx3 (22) -> AND2x4 (32) -> ...
   -> g_multiplier[2].u_multiplier/real_sum_q[24]/D     slack 54.7 (MET)

The symbols were then Booth-recoded ahead of the R2 register, and the last
carry-save level of the multiplier moved behind R3. The next run placed at
+107.8 ps. Its worst paths are the accumulator's load-or-add select, which
drives about 115 loads through a buffer tree, and they still have the margin
above. Duplicating that select is the next step if the clock tree eats the
margin.

Not run here: the clock tree, hold, routing and IR drop.
