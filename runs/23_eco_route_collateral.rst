Register ECO: released nets routed again
=========================================

Run 22 missed the register ECO's target of 300 nets routed again at 304
(specification, register ECO). The ECO itself changes 172 nets, so the
detailed route took about 130 released nets with it. This run found where
they come from and took three of the causes out, on the same start as run 22
(run 20's top before fill, ``build/precoder/5_4_vt.odb``). It ran beside the
release 1.2 run, on 6 threads.

Where the released nets come from
---------------------------------

We wrote the start and the ECO's routed database as DEF and compared each
net's pins and wires. Of run 22's nets, 126 were new, 44 kept their names but
changed pins, and 136 kept their pins but not their wires. Fourteen of the
last were the clock tree's double-spaced nets, from the root to the top of
the spine, hundreds of microns from the ECO.

A detailed route of the start alone, with the ECO's settings and nothing
changed, shows why. Its first pass reports violations on wires that the
release's route left clean:

::

  [INFO DRT-0199]   Number of violations = 20.
  Viol/Layer          M1     M2
  Metal Spacing        5     15

It ends clean after two passes, with the wires of 19 nets changed: the 14
double-spaced nets and 5 of their neighbours. The router reads the released
wires of those nets again under their rule of double spacing at the pins,
where their own route had tapered them to the default rule. The same route
with the rule lifted from the 14 nets found no violation, and their shapes
came back unchanged, written as tapered throughout.

Two more causes were in the ECO script. The hold repair ran with the top's
margin of 6 ps over every endpoint, so it put one buffer on a released net,
which took that net and the buffer's own net into the count. The threshold
swap of one released cell before the route also took the wires of its nets,
although a swap keeps the cell's outline and pins.

Fixes
-----

* A double-spaced net whose pins lie more than 10 um from every pin of the
  nets that the ECO routes again has its rule lifted for the route. Its
  released wire is saved first and given back after the route when the route
  left its shapes as they were, so that its tapers stand as released. The
  three such nets near the ECO (the root, the south tap and the first trunk
  net) keep their rule through the route.
* The hold repair may buffer only nets that the ECO made or whose pins it
  changed. Released endpoints stay as the ECO leaves them, and sign-off's
  hold check judges them.
* A threshold swap keeps the wires of its cell's nets.

Result
------

The ECO of commit 41bd007 on the same start. Nets routed again come from
``signoff run --only frozen,goals`` on the ECO's routed database, the
others from the ECO's log and our DEF comparison.

=================================== ============ ============
Figure                              Run 22       This run
=================================== ============ ============
cells added                         126          125
hold buffers                        5            4
nets changed by the ECO itself      172          168
violations after the first pass     819          794
nets with new wires, pins unchanged 136          117
double-spaced nets among them       14           3
nets routed again (sign-off)        304          283
=================================== ============ ============

The frozen table passed on all seven items (17 changes allowed on the clock
tree, the new registers). The log shows the lifted rules given back:

::

  double spacing lifted for the route on 11 nets clear of the ECO
  released wires given back to 11 of 11 nets whose rule was lifted

What was not run
----------------

This run stopped at the ECO's routed database. Extraction, the threshold
swap, fill, the final stage and the full sign-off were left to the release
1.2 run, which applies the same commit to the release's own rebuild.
