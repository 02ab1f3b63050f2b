Integration notes
=================

The precoder is delivered as one hard block, ``precoder``. Inside it, one hardened partition,
``beam_partition``, is placed eight times around a vertical spine, and a south
band holds the input stage, the register port, the tracker and the update
engine with its two macros. These notes give what the chip needs to place the
block, feed it and time it. Each figure names the run that made it, as
numbered in the runs table.

Release 1.2 is run 24, a ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 41bd007, which rebuilt both levels and added the
register ECO to the top (see Register ECO). Both levels give SIGNOFF PASS
again, while the ECO's sign-off does not, so release 1.2 is not signed off.
Rows that name run 24 give its figures. The other rows are those of release
1.1 and earlier, or of the development builds below, as they name them.

Rows that name run 27 were measured on the development build of commit
e478173, whose register port no longer takes a request held through a reset
a second time, whose top repairs hold from ``scan_en``, and whose post-route
ECO gives a far register clock pin a copy of its leaf driver. Its partition
is signed off (run 26, the same partition), and its top passes every check
but ``rtl``, which stays open on a fault of the command. The port table
(``doc/port_table.rst``) comes from its flat timing.

Release 1.1 is run 21, a ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit ff11b8b. Both levels give SIGNOFF PASS under the release bars,
and every own check passes. Its sign-off and flat timing figures equal those
of run 20, the development build of the same design, within 0.1 ps. Rows that
name run 19 were measured on release 1.0, whose top started its scan chains
at station flops and whose partition clocks were not trimmed. Their
partition figures hold for release 1.1 (run 21 gave the partition the same
figures), and their top figures were not measured again row by row. Release
1.1's top gives +10.2 ps of setup at SS and +5.8 ps of hold at FF over all
its paths, ports included. Rows whose
status reads *open* are not signed off. Figures marked (est.) rest on the
abstract, typical-only ``fakeram_256x64`` model (see Estimates).

Outline and placement
---------------------

Both outlines were fixed at RTL freeze and are goals of the sign-off
configurations.

================== ================= ================= ============= ================
Level              Die (um)          Core (um)         Signal layers Power layers
================== ================= ================= ============= ================
``precoder``       158.004 x 623.430 156.924 x 619.110 M2 to M7      M1, M2, M5 to M9
``beam_partition`` 71.280 x 135.000  70.200 x 130.680  M2 to M6      M1, M2, M5, M6
================== ================= ================= ============= ================

The release run's databases (run 19) have these outlines.

The block uses every metal layer up to M9 over its whole area, and the M8 and
M9 mesh covers the die. The chip therefore routes nothing across the block
and meets it only at its pins and its bumps.

Partitions and macros inside the top:

============================== =========== ============= ======= =======================
Instance                       Orientation x (um)        y (um)  Place
============================== =========== ============= ======= =======================
``u_beam0``, ``u_beam1``       R0, MY      2.700, 84.024 480.768 row 0, north
``u_beam2``, ``u_beam3``       R0, MY      2.700, 84.024 342.720 row 1
``u_beam4``, ``u_beam5``       R0, MY      2.700, 84.024 204.672 row 2
``u_beam6``, ``u_beam7``       R0, MY      2.700, 84.024 66.624  row 3, south
``u_engine/u_matrix0/u_macro`` MY          0.540         2.160   south band, west corner
``u_engine/u_matrix1/u_macro`` R0          140.744       2.160   south band, east corner
============================== =========== ============= ======= =======================

West instances stand R0 and east instances MY, so every partition signal pin
faces the spine, which is 10.044 um wide. Rows are 138.048 um apart, with
3.048 um channels. The positions are those of the release run's top
(run 19).

Pins
----

Every signal pin of the top is on the south or the north edge, within 15 um
of the middle of the spine. Pins take slots of 0.192 um and alternate between
M5 (0.024 x 0.192 um) and M7 (0.032 x 0.192 um). The positions are those of
the release run's top (run 19).

==================================================== ===== ================
Pins                                                 Edge  x (um)
==================================================== ===== ================
``clk``, on M5                                       south 78.924
``s_axis_tvalid``, ``tlast``, ``tuser``, ``tdata``   south 69.324 to 78.736
``s_axis_tready``                                    south 69.136
``rst_n``, ``scan_en``                               south 68.940, 68.752
``scan_in``, ``scan_out``                            south 65.680 to 68.556
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` south 79.120 to 87.372
``reg_rdata``, ``reg_ack``, ``reg_irq``              south 87.568 to 93.900
``m_axis_tvalid``, ``tlast``, ``tuser``, ``tdata``   north 73.356 to 84.304
==================================================== ===== ================

The symbol source and the host bridge therefore connect at the south edge and
the pulse shaper at the north edge. The supply pins are the M9 straps, VDD
and VSS in turn, 1.7 um wide on a 5.4 um pitch over the whole height.

Inside the top, every partition signal pin is on the partition's east edge as
built, on M4 and M6, between y = 48.204 and 83.728 um. The clock pin is on M4
at y = 67.404 um, with the results (``res_*``) south of it and the
coefficient writes (``cw_*``) north of it. The supply pins are the M6 straps
across the partition's width. The abstract blocks M1 to M6 over the
partition's core, so the top crosses it on M7 and above only.

Power
-----

The top is fed from a bump array over the die. The top's sign-off
configuration takes a source point every 2 um along each strap under a pad,
as ``scripts/bumps.tcl`` writes them from the top's grid.

============== ===================================================
Item           Value
============== ===================================================
bumps          13 rows of 4, 26 on VDD and 26 on VSS
pad centres, x 14.202, 57.402, 100.602 and 143.802 um
pad centres, y 11.715 um and every 50 um up to 611.715 um
pad            16 um, over the M9 straps of its own net
net            VDD where row plus column is even, counted from the
               south-west bump, VSS elsewhere
============== ===================================================

The specification allows a static drop of 3% per rail. Because the drops of
the two levels add, 1.0% is given to the partition and 2.0% to the top. The
drop is measured from ideal supplies at the bump pads, so the drop of the
chip's package and redistribution layer is outside it. Each macro is taken at
3 mW.

================= ===== ======================================= ====== ==========
Rail share        Limit Measured                                Run    Status
================= ===== ======================================= ====== ==========
partition, VDD    1.0%  0.62%, 4.3 mV (est.)                    19     signed off
partition, VSS    1.0%  0.63%, 4.4 mV (est.)                    19     signed off
top, VDD          2.0%  1.16%, 8.1 mV (est.)                    19     passes
top, VSS          2.0%  1.16%, 8.1 mV (est.)                    19     passes
================= ===== ======================================= ====== ==========

Percentages are of the 0.7 V supply. The top's figures are those of its
sign-off run in run 19, which is not signed off as a whole.

Clock
-----

There is one clock, ``core_clk`` at the ``clk`` pin, with a period of
888.8 ps in the functional mode and 10 ns in scan shift. It enters at the
south pin on the spine, where a
``BUFx16f_ASAP7_75t_SL`` root drives a chain of repeaters up the spine with a
tap for each row of partitions. The constraints drive every input, ``clk``
included, from a ``BUFx4_ASAP7_75t_R``, so the chip's last clock buffer must
be at least that strong. Timing inside the block assumes 30 ps of setup and
8 ps of hold uncertainty, with 5% OCV.

The port delays count from the mean clock arrival at the top's port
registers, not from the pin. The modulator, the pulse shaper and the host
bridge must therefore see the clock edge as late as those registers do, which
is the time at the ``clk`` pin plus the mean arrival below.

======================================================= ========================== ====== ==========
Figure                                                  Value                      Run    Status
======================================================= ========================== ====== ==========
mean arrival at the top's port registers, SS, TT, FF    511.5, 371.0, 291.9 ps     19     passes
port register spread from that mean, SS, TT, FF         25.0, 15.2, 26.1 ps (44.4) 19     passes
insertion, registers and lockup latches, flat, SS       493.3 to 588.3 ps (595)    19     passes
skew over registers and lockup latches, flat, SS        95.0 ps (100)              19     passes
insertion, skew, flat, SS, after the partition trim     589.2, 92.0 ps             20     passes
insertion, skew, flat, SS, release 1.1                   589.2, 92.0 ps             21     signed off
partitions' registers, flat, SS                         493.3 to 559.2 ps          19     passes
clock-pin slew, TT                                      42.5 ps (60)               19     passes
partition, clock pin to registers, SS, TT, FF views     206.0, 154.0, 125.1 ps     19     signed off
partition, mean arrival at port registers, SS, TT, FF   202.1, 147.4, 116.9 ps     19     signed off
partition, port register spread, SS, TT, FF             17.1, 14.7, 13.7 ps (44.4) 19     signed off
======================================================= ========================== ====== ==========

Limits are in brackets. The limits of 595 ps for insertion and 100 ps for
skew hold through both levels. The insertion and skew rows count the 12
lockup latches of the scan chains, which take the clock net of the flop or
partition pin that launches into them. Each latch at a partition's scan
output takes a chain of delay buffers as long as the partition's insertion
delay, and a latch whose launching flop is behind a clock gate takes the
nearest ungated leaf. Status *passes* marks a figure that the top's
sign-off run or flat timing passes while the top as a whole is not signed
off.

The tree stage balances on placement estimates, and the routed trunk can
move a row of partitions by a few ps (run 20 clocked the north row 5.4 ps
earlier than run 19, for 101.3 ps of flat skew). The ECO stage therefore
measures the extracted top and moves a partition's clock driver to a higher
threshold while its earliest register would lie more than 94 ps before the
top's latest register. In run 20 it moved ``u_beam0`` and ``u_beam1`` to RVT,
9 ps later.

The top's sign-off run also gives ``clock_skew_ns``, 132.0 ps at SS in both
modes in run 19, which has no bar. It is the spread of clock arrival over the
top's own 6,921 registers and lockup latches, the latest less the earliest,
with each sink taken midway between its early and late arrival. The
partitions' clock pins and registers are not among those sinks. A lockup
latch counts there with its falling edge, which opens it, and at SS that edge
arrives about 91 ps later than the rising edge through the spine and the
latch's delay chain. The 132.0 ps is therefore the falling edge at
``scan_lockup_3_11`` (600.3 ps) against the rising edge at
``u_station0/write_data[35]`` (468.3 ps), two sinks with no path between
them. We judge the skew target by flat timing instead, which takes the late
rising edge, at which the latches close and their checks apply, at every
register and latch of both levels. Taking the latches' late falling edges
there would read about 142.8 ps, from that latch to a register of
``u_beam1``. These figures come from ``sta`` sessions on run 19's top with
the partitions as views, which gave the sign-off figure to within 1 fs
(132.011 ps).

Port timing
-----------

Each mode's constraints are the mode file followed by the common file, and
``make handoff`` writes them as plain SDC. Every input is driven from a
``BUFx4_ASAP7_75t_R``, every output drives 4.0 fF, and every port is
registered at the pin, except that ``rst_n`` also reaches the D inputs of the
``reg_ack`` and ``reg_rdata`` registers through logic, so that no path runs
from ``rst_n`` to an output pin. A delay is the time spent outside the block, from the
mean arrival above, given as max / min.

============= ======================================================== ========== =========== =============
Interface     Ports                                                    Input (ps) Output (ps) Set by
============= ======================================================== ========== =========== =============
symbol stream ``s_axis_tvalid``, ``tlast``, ``tdata``, ``tuser`` in,   356 / 0    356 / 0     specification
              ``s_axis_tready`` out
result stream ``m_axis_tvalid``, ``tlast``, ``tdata``, ``tuser``                  356 / 0     specification
register port ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, 490 / 0    490 / 0     specification
              ``reg_rdata``, ``reg_ack``, ``reg_irq`` out
reset         ``rst_n``                                                444.4 / 0              project
scan enable   ``scan_en``                                              444.4 / 0              project
scan chains   ``scan_in``, ``scan_out``                                222.2 / 0  222.2 / 0   project
============= ======================================================== ========== =========== =============

The scan inputs reach the partitions of every row without a register, so
their budget is a quarter of the functional period. The shift mode keeps the
same delays on purpose: the chip then times its scan routes to one budget in
both modes, and the shift mode's 10 ns clock leaves them ample room. The worst slack of each interface
in the top's sign-off run, with the partitions timed by their views, is given
below for the functional mode. An input's figure is the worst path from the
port at each corner. Both columns come from the ``slack`` rows of the
sign-off run's timing tables (``timing/func/CORNER/sta.tsv`` in its output
folder), and the hand-off's read-back of the plain SDC gives the same figures
at SS. The plain SDC names the SS reference pin at every corner, while
sign-off takes the pin nearest the mean arrival at each corner, so hold at
TT and FF from the plain SDC can differ slightly from this table.

================= =============================== ==================================== === ======
Interface         Setup at SS                     Hold, worst corner                   Run Status
================= =============================== ==================================== === ======
symbols in        +216.7 ps, ``s_axis_tdata[24]`` +21.2 ps at FF, ``s_axis_tdata[36]`` 27  passes
``s_axis_tready`` +333.4 ps                       +56.5 ps at FF                       27  passes
results out       +279.7 ps, ``m_axis_tdata[29]`` +80.0 ps at FF, ``m_axis_tlast``     27  passes
register in       +8.6 ps, ``reg_addr[4]``        +23.0 ps at FF, ``reg_wdata[13]``    27  passes
register out      +185.0 ps, ``reg_rdata[1]``     +46.0 ps at FF, ``reg_rdata[29]``    27  passes
``rst_n``         +25.4 ps                        +33.3 ps at FF                       27  passes
scan in           not timed (false in this mode)  +78.6 ps at FF, ``scan_in[7]``       27  passes
scan out          +311.2 ps, ``scan_out[0]``      +60.4 ps at FF, ``scan_out[5]``      27  passes
``scan_en``       +3,892.3 ps, shift mode, flat   +52.8 ps at FF, flat                 27  passes
================= =============================== ==================================== === ======

The table's figures come from the sign-off run of run 27's top, without
the register ECO, and the ``scan_en`` row from its flat timing. The register
port's address input into the tracker's beam select (``reg_addr[4]`` to
``u_registers/depol_hot[3]``) is the top's worst setup path, at +8.6 ps
against the specification's 490 ps budget. The path from ``rst_n`` to the
register port's read data keeps +25.4 ps against the project's 444.4 ps
budget. It was the top's worst setup path in release 1.0 (4.4 ps, run 19),
and in release 1.2 it passes the register ECO's new gates at +25.8 ps
(``u_registers/reg_rdata[5]``, run 24). ``rst_n`` is the one input that is
not only registered at the pin, since it also reaches the D inputs of
``reg_ack`` and ``reg_rdata``
through logic. The functional constraints make the
setup checks at the scan inputs false, since they feed only scan inputs
there.

Sign-off holds ``scan_en`` constant by case analysis in both modes, so flat
timing times it. In the shift mode it takes ``scan_en`` as an input at its
budget and times it to the ``SE`` pin of every scan flop and the test enable
of every clock gate, 19,263 and 137 pins through both levels (run 27):

========================= ========================== ==========================
Item                      SS                         FF
========================= ========================== ==========================
delay from the pin        198.8 to 5,360.2 ps (late) 80.8 to 2,478.4 ps (early)
setup, 444.4 ps outside   +3,892.3 ps                not judged
hold, 0 ps outside        +81.0 ps                   +52.8 ps
========================= ========================== ==========================

The enable is distributed by a chain of about 40 buffers from the south band
up the spine, so a change of ``scan_en`` needs most of a shift period to
reach the north partitions. It cannot change between shift and capture at
the functional period.

The port table (``doc/port_table.rst``, and ``beam_partition_port_table.rst``
in the hand-off) gives each partition scan pin in the shift mode and every
other pin in the functional mode, the mode whose budget binds it, with
setup at SS and the worse hold of SS and FF. Its first
budgets are half the functional period (444.4 ps) in both modes. The
partition's ``scan_en`` pin has no path in the functional mode, which holds
it by case analysis, and is timed through both levels in the shift mode as
above.

The common constraint files source the sign-off tool's SDC library
(``/opt/signoff/sdc.tcl``). Its ``at_mean_arrival`` names, once the tree is
built, a register clock pin near the mean arrival as ``-reference_pin``. The
hand-off carries each mode's constraints as plain SDC with that pin written
out, so that a tool without the library reads them as they are (see Hand-off
views).

Reset
-----

``rst_n`` is synchronous and active low, and ``clk`` must run while it is low.
It must be held low for at least 8 consecutive rising edges, which covers the
six reset registers between the pin and the deepest partition register.
``s_axis_tready`` and ``reg_ack`` are low from the first edge that samples
``rst_n`` low, and ``s_axis_tready`` rises no later than 8 cycles after
release. No flop has an asynchronous reset, so the block holds no known state
until it has been clocked in reset. The interface specification (Reset) gives
the full rules.

Scan and shift mode
-------------------

With ``scan_en`` high and ``clk`` at 10 ns, the block shifts eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` enters ``u_beam(k)`` at its
``scan_in[0]`` straight from its pin on the south edge, runs through the
partition's four chains and then through its share of the top's own flops.
The route from each pin runs up the spine with a ``BUFx16f`` every 100 um,
its port buffer included, so the chip sees one buffer input at each
``scan_in`` pin and no flop of the block before the partition. ``scan_en``
must be low in the functional mode.

===================== ================================================== ====== ======
Item                  Value                                              Run    Status
===================== ================================================== ====== ======
top chains            8, of 2,407 or 2,408 flops (1,544 in the           20     passes
                      partition, 863 or 864 in the top); the chains of
                      2,407 invert
routes into the       562 um to the north row (5 repeaters) down to 149  20     passes
partitions            um to the south row (1), 24 repeaters
partition chains      4 of 386 flops                                     20     passes
lockup latches        12 ``DLLx1``, with 30 repeaters on their routes    20     passes
scan shift simulation every chain traced and flushed, 2,664 cycles       20     passes
shift mode, flat      setup +4,260.7 ps at SS, hold +5.8 ps at FF;       20     passes
                      partitions' first scan inputs 343.0 to 671.7 ps
                      outside at SS (budget 740, ``u_beam1`` the
                      latest), hold 39.3 to 209.4 ps outside at FF
===================== ================================================== ====== ======

The chains hold 1,544 partition flops and 863 or 864 of the top's, as the
scan report gives them; ``make handoff`` carries each level's report and
shift order. The simulation proves connectivity, length and polarity on the
final netlists, without delays. Timing in the shift mode is the sign-off's
and flat timing's.

Macros and power
----------------

There are 34 ``fakeram_256x64`` macros (16.72 x 42.0 um, single port). Four
sit in the corners of each partition, inside its abstract, and two in the
corners of the top's south band (see Outline and placement). The model is an
abstract view with a typical Liberty only. It has no layout, so both GDS files
hold it as an empty cell, and the memory's own layout and corner views must
replace it before tape-out. Its LEF and Liberty are not part of the hand-off;
the flow reads them from the ASAP7 platform of OpenROAD-flow-scripts
(``lef/fakeram_256x64.lef`` and ``lib/NLDM/fakeram_256x64.lib``).

============================= ================================================= ====== ==========
Figure                        Value                                             Run    Status
============================= ================================================= ====== ==========
power of one macro            3 mW (est.), the specification's assumption              assumed
clock to output               218 ps in the typical view, derated by 10% (est.)        assumed
partition power, workload, TT 31.14 mW (est.), 24.8 mW of it in its four        19     estimate
                              macros (12.0 mW assumed, 12.8 mW from the
                              model's Liberty)
top power, workload, TT       274.5 mW (est.), of which the partitions          19     estimate
                              249.1 mW (eight times the partition's own run),
                              the top's cells 12.9 mW and the engine macros
                              12.4 mW (6.0 mW assumed, 6.4 mW from the Liberty)
============================= ================================================= ====== ==========

Power comes from the bench's workload run without cell delays, so glitch
power is left out. The model's Liberty carries a switching energy for its
pins, and sign-off adds the specification's 3 mW a macro to it, so each macro
is counted about twice (about 3.2 mW from the Liberty on the workload). The
totals therefore lie above what the specification's assumption alone gives,
by 12.8 mW in a partition and about 109 mW at the top.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the final
databases of both levels and lists every file with its size. It fails, naming
the file, when one is missing or empty, and ``make handoff-list-fails`` shows
that on a scratch folder. It builds nothing of the flow, so a missing database
stops it. ``HANDOFF_PARTITION_SOURCE`` and ``HANDOFF_TOP_SOURCE`` point it at
the final files of another build. Every view is a make target of its own, so
``make -j`` sets how many openroad processes run side by side.

====================================================== ===============================================
File (``LEVEL`` is ``beam_partition`` or ``precoder``)  Content
====================================================== ===============================================
``revision.txt``                                       revision of the checkout that wrote the
                                                       hand-off, and the folders it read
``LEVEL/LEVEL.gds``                                    final layout, macros as empty cells; the top's
                                                       holds the partitions
``LEVEL/LEVEL.lef``                                    abstract, written from the final database
``LEVEL/LEVEL_{SS,TT,FF}.lib``                         timing model of each corner, functional mode,
                                                       with supply pins and the die area
``LEVEL/LEVEL.v``                                      final netlist, without taps and fillers
``LEVEL/LEVEL_pg.v``                                   the same netlist with ``VDD`` and ``VSS``
                                                       ports and every supply pin connected
``LEVEL/LEVEL_rc_nominal.spef``                        extracted parasitics (the top's own nets), for
                                                       the SS, TT and FF timing corners alike
``LEVEL/LEVEL.{func,shift}.sdc``                       constraints of each mode, as plain SDC
``LEVEL/LEVEL_scan_chains.txt``                        length of each scan chain; the top's also counts
                                                       its lockup latches and their repeaters
``LEVEL/LEVEL_scan_order.txt``                         every flop and lockup latch of each chain in
                                                       shift order, a partition's chains by name
``beam_partition/beam_partition_port_table.rst``       final budgets of every partition pin, with the
                                                       first budgets and the worst flat slack
====================================================== ===============================================

Revision
~~~~~~~~

``revision.txt`` gives the output of ``git describe --always --dirty`` in the
checkout that ran ``make handoff``, followed by the partition and top source
folders. The SDC headers name the same revision. The rules of ``make
signoff`` and ``make handoff`` write inside ``build/`` only, so a hand-off
made by ``make signoff`` from a clean clone names the built commit without
``-dirty``. When the sources are another build, the databases are that
build's and its run record names their commit.

The README's layout pictures are the one product of ``make signoff`` that
belongs in the checkout. ``make pictures-final`` writes them into
``build/pictures/``, and ``make pictures-doc`` copies them into
``doc/images/`` when they are to be committed.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written by an openroad process of its own, because a
view written with several corners loaded takes the slow corner's arcs. It is
timed with the functional clock propagated through the extracted tree and
without the common constraint file, so that no driving cell, uncertainty or
derate of the level enters its arcs. The top's views time the partitions by
the partition views of the same hand-off. The top's functional constraints
make the setup checks at the scan inputs false, so its views have hold arcs
and no setup arcs at ``scan_in``.

``write_timing_model`` lists ``VDD`` and ``VSS`` as signal inputs and gives
the area of the cells inside. The hand-off keeps the model as written in its
``logs/`` folder and rewrites each view before it lists it:

* ``VDD`` and ``VSS`` become ``pg_pin`` groups of type ``primary_power`` and
  ``primary_ground``, with ``voltage_map`` entries at the corner's supply
  (0.63, 0.70 and 0.77 V at SS, TT and FF) and at 0 V.
* Every signal pin names them as ``related_power_pin`` and
  ``related_ground_pin``.
* The cell's ``area`` is the die area of the final database, 9,622.800 um2
  for the partition and 98,504.434 um2 for the top.

``sta`` then reads each view back. The hand-off fails unless the cell's area
is the abstract's size, each supply pin of the abstract is a ``pg_pin`` of
its type with a voltage and not a signal pin, and every signal pin names both
supplies. ``make handoff-views-fails`` spoils the partition's SS view of a
finished hand-off twice, with ``VDD`` back as a signal pin and with the
cells' area, and the check must fail on both.

Parasitics
~~~~~~~~~~

The ASAP7 platform of OpenROAD-flow-scripts has one set of extraction rules
(``rcx_patterns.rules``). It holds a single model, so there are no worst or
best RC corners to extract. The final stage of each level extracts once with
model 0, and the hand-off carries that one SPEF per level as
``LEVEL_rc_nominal.spef``. The SS, TT and FF timing corners all read it, with
their own Liberty files, so the corners differ in their cells only. Flat
timing and the hand-off's own views and SDC read-back read the same
extraction.

Netlists and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist with supplies is meant for LVS and power-aware simulation. Timing
uses the plain netlist, because the ``fakeram_256x64`` Liberty has no supply
pins and a timer warns on the macro's ``VDD`` and ``VSS`` connections.

Each SDC file is written by ``write_sdc`` from the final database with the
constraints loaded as sign-off loads them, and names at its top the script,
the constraint files, the revision and the database it was written from. The
hand-off reads it back in ``sta`` on the handed-off netlist and parasitics
with the SS libraries, without the sign-off tool's SDC library, and fails
unless the clocks, the worst setup and hold slack and the worst slack through
every port match those of the original constraints, and unless ``write_sdc``
gives back the same statements. A changed port delay (410 to 400 ps on
``sym_data``) was seen to fail the read-back.

OpenSTA, in the version that the flow installs, does not time the shift mode
of either level as sign-off does. With ``scan_en`` held high by case analysis
it disables the rising ``CLK`` to ``GCLK`` arc of the ASAP7 clock gate, so
every register behind a clock gate loses its clock. ``make flat-timing``
therefore takes the case analysis off ``scan_en`` in the shift mode and times
it as an input at its budget, and an integrator's timer must do the same with
the shift constraints. Flat timing judges setup at SS and hold at SS and FF.

The chip can time the block from the top's abstract and views, or flat from
both netlists and both extractions, with the partition's netlist and
parasitics linked into each of the eight instances, as ``make flat-timing``
does. Flat timing is the reference, because the views hold the functional
mode only.

Register ECO
------------

Release 1.2 adds the STREAM_ERRORS register at 0x00B (interface notes,
stream error count) to release 1.1's routed top as an ECO. For integration it
changes the following:

* The outline, pins, pin order, placement of every cell of its start and
  the clock tree up to its leaves are kept. The ECO's sign-off holds them to
  its start in its frozen table, and ``make eco-start-check`` holds that
  start to the released base by digest. In release 1.2 (run 24) the start
  was the run's own rebuild, which differs from release 1.1's database in
  about 130 cells (buffers and thresholds) and in most wires, because the
  top's mirroring did not repeat. Outline, pins and macro places were those
  of release 1.1. With the mirroring in a stage of its own, the build
  repeats, and its base before the ECO is release 1.1's database in every
  cell, net and wire (run 25), and so are the top's final DEF, netlist and
  parasitics without the ECO.
* Seventeen registers and about 105 gates are added beside the register port,
  and 16 of the ``reg_rdata`` registers take their D input through one new
  gate each. The timing models, netlists and parasitics of the top change
  accordingly, and ``make handoff-eco`` writes them into
  ``build/handoff_eco/``. The partition's views are those of release 1.1.
* The seventeen new registers are scan flops in one segment of one chain,
  which grows from 2,408 to 2,425 flops (881 in the top): chain 6 in release
  1.2 (run 24), and chain 7 on the head's top (runs 26 to 28), between
  ``u_registers/report[127]`` and ``report[63]``. Each flop inverts, so that
  chain now inverts, as the chains of 2,407 do. The hand-off's scan chain
  lengths and scan order give the new chain. Their scan enable is that of
  the chain flop nearest them, whose driving buffer (``place4717`` on the
  head's top) the ECO swaps to the super-low threshold for their load: 318.6
  ps of slew at SS at the worst SE pin, against the 0.32 ns limit (run 29).
* The register port's budgets and pins are those of the release. The new
  logic ends at the ``reg_rdata`` registers, and its last gates sit on the
  path from ``rst_n`` (444.4 ps outside the block) into them, the release's
  worst path in run 19. That path has +25.8 ps at SS into ``reg_rdata[5]``
  in release 1.2 (run 24), as the port timing table gives it.

Open items
----------

The pending list was empty from run 20 to release 1.1 (run 21). Its last item
before that and what closed it:

=========================== ======================================================= ======
Item                        Figure                                                  Run
=========================== ======================================================= ======
rtl comparison (``tool:``)  1,639 of 6,869 registers' next states differed while    19
                            the chains started at station flops
rtl comparison              passes with the chains entering the partitions          20
                            straight from their pins, from the placement stage on
=========================== ======================================================= ======

The register ECO of release 1.2 adds two rows (see Register ECO):
``precoder_eco:rtl`` (``tool:``), for its own configuration, and
``eco-start-check``, since release 1.2's rebuild of the top before the ECO is
not release 1.1's database. The second is closed by the repeatable build of
run 25, whose development build rebuilds release 1.1's database. A release
run on a clean clone has yet to show it.

On the head's design (runs 26 to 29) the list holds two rows, which the
README's table gives with their figures: ``precoder:rtl`` and
``precoder_eco:rtl``, both ``tool:``. A third, ``precoder_eco:electrical``,
the slew at the register ECO's new scan enables (0.34 ns at SS against the
0.32 ns limit on run 27's top), was closed in run 29: the driver of their
enable net takes the super-low threshold of its cell after the ECO's route,
and its worst SE pin reads 318.6 ps at SS.

The release run closed ``make signoff`` time (2 h 16 min against 4 h 30),
and a recording run after it wrote the top's figures.

Estimates
---------

The ``fakeram_256x64`` model has one typical timing view and a rough
switching energy, and no leakage. Its delays are derated by 10% each way at
every corner, and sign-off adds the specification's 3 mW a macro to that
energy. These figures rest on it and are estimates:

* every static drop, at both levels
* every power figure
* the timing of paths that start or end at a macro, such as the coefficient
  reads into the partition's R2 register and the engine's matrix reads, and
  the minimum-period check at its clock pin (731.8 ps of slack, run 19)
* the engine macros' clock lead of 80 ps, set for the model's hold need

None of the worst paths quoted in these notes starts or ends at a macro.

Not checked
-----------

* The layout of the macros, which does not exist. DRC and LVS take them as
  black boxes with their LEF pins.
* Devices in LVS. ASAP7 has no LVS deck, so sign-off traces the GDS's metal
  and vias to the cells' pins.
* DRC markers in the rule classes that stock blocks break too (211,125 in 17
  classes in the top, 9,273 in 14 in the partition, run 19). The deck ran on
  202 of the top's 1,008 windows and 36 of the partition's 112.
* Antennas, which sign-off reports as not applicable.
* Glitch power.
