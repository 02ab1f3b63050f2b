Update engine timing
====================

The engine was placed alone at 60% utilization with its two macros on the west
edge, with the partition's synthesis settings and the top's derates, and
timed at SS with an ideal clock (scratch run, not part of the make flow).

The first RTL missed by 170.5 ps. The worst paths were a port path through
the write handshake into the state register, and the multiplier's pre-adder:

.. code-block:: text

   cw_ready (in) -> INV -> OR3 x3 -> ... -> AO32 -> AND2 -> state[2]/D   slack -170.5
   x_select[5] -> OA222 -> OR3 -> MAJx2 x19 -> u_multiplier/sum_x[21]/D slack   -9.1

The multiplier was rebuilt with the same four-cycle latency: operands
registered first, then the pre-added sums with radix-8 Booth digits, then the
reduction to two rows, and the final adders in their own stage. Negation moved
into the Booth digits. The send path's word counter now steps in the cycle
after a read, so ``cw_ready`` no longer reaches deep logic.

================== ============= ==============
Figure             First RTL     Reworked
================== ============= ==============
placed WNS         -170.5 ps     +37.2 ps
register paths     -9.1 ps       +119.2 ps
cells              22,535        15,913
refresh cycles     6,238         6,238
================== ============= ==============

Each change was checked against every model case with three patterns of
``cw_ready``. The synthesized netlist of the reworked engine also passed all
cases in a four-state simulation. With the stock adder map the same RTL
missed by 514 ps, which is why the flow keeps an empty adder map and
``-noabc``.
