Top clock trunk, first attempt
==============================

The top's clock was built as planned: a BUFx16f root at the south pin, a
trunk up the spine with a repeater and a tap for each row, one driver for each
partition clock pin and a head for each row's registers and clock gates. The
tree builder worked only below the heads and gates. Each group of registers,
counting the partitions' port registers by the insertion delay in their views,
was brought to the latest group's mean with delay buffers, and the two engine
macros were hung on the south register tree.

==================================== ============= =============
Figure (after repair)                SS            FF
==================================== ============= =============
register insertion min, mean, max    623, 651, 688 348, 362, 401 ps
skew at the registers                64.6 ps       52.9 ps
partition clock pins                 438 to 445 ps 239 to 270 ps
insertion inside the partition view  208.7 ps      127.3 ps
worst clock-pin slew                 127 ps        113 ps
delay buffers for balance            1,513
hold buffers                         3,820
==================================== ============= =============

The insertion delay misses the specification's 595 ps by about 95 ps. The
trunk costs about 75 ps a row with the M5 wire estimate, and the partition
adds 209 ps. The spread of 650 ps of clock that branches right after the
root also costs about 65 ps of hold through the 5% OCV, which is where most
of the 3,820 hold buffers went.

Setup repair with both corners loaded made no progress in 13 minutes, twice,
so setup is now repaired at SS alone (-71.8 to -10.8 ps, then -12.0 ps after
hold repair). At global route the top had 0 overflow on M2 to M7 but read
-37.4 ps (TNS -3,556 ps) before repair, and the run was stopped there,
because repair at global route loads both corners again.

Next attempt: a faster trunk (estimated and routed on M7, wider), the gates
fed earlier on the trunk, and the balancing delay put ahead of the branches
instead of in 1,513 leaf buffers. That should cut the insertion, the hold
buffers and the slew of the far leaf of ``u_station3`` together.
