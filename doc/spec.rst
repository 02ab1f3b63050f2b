Precoder specification
======================

The precoder is the dual-polarization precoder of a multibeam satellite
gateway. It multiplies each 16-symbol vector (eight beams, two polarizations)
by a 16x16 complex matrix made of 2x2 blocks, at one vector every 8 cycles of
a 1.125 GHz core clock, in ASAP7. The gateway's baseband chip carries four of
these blocks, one per cluster of eight beams.

Symbol beats arrive one beam at a time. Beam partition ``b`` computes output
beam ``b`` as the sum over input beams ``k`` of block ``P(b,k)`` times the
symbol pair ``x(k)``. Eight copies of one hardened partition do this side by
side around a spine that broadcasts beats and gathers results. The top level
also holds the update engine that computes new coefficient sets, the
depolarization tracker and the register port. What is seen at the ports is
given in the interface specification, and the number formats of the update
engine in the arithmetic notes.

Levels and names
----------------

The locked limits and the sign-off configurations use these names.

========================================== ==========================================
Item                                       Name
========================================== ==========================================
top level, module, sign-off configuration  ``precoder``
partition, module, sign-off configuration  ``beam_partition``
partition instances                        ``u_beam0`` to ``u_beam7``, index = output beam
clock port, SDC clock                      ``clk``, ``core_clk``
reset                                      ``rst_n``, synchronous, active low
modes                                      ``func`` (scan_en 0, 888.8 ps), ``shift`` (scan_en 1, 10 ns)
sizing parameter                           ``COMPLEX_MULTIPLIERS`` of ``beam_partition``, 4 (2 legal)
========================================== ==========================================

Odd beams are east instances. Row 0 is the north row with ``u_beam0`` and
``u_beam1``, and row 3 the south row with ``u_beam6`` and ``u_beam7``.

Top-level units
---------------

================= ===================== ==============================================
Instance          Module                Work
================= ===================== ==============================================
``u_input``       ``spine_input``       port registers, beat counter and checks, page table, TREADY
``u_station3..0`` ``spine_station``     one per row: reset register, broadcast and gather registers
``u_writes``      ``spine_writes``      coefficient-write pacing and holding, page commit
``u_output``      ``spine_output``      result port registers at the north end
``u_registers``   ``reg_port``          register port and register map
``u_tracker``     ``depol_tracker``     D(k) for eight beams
``u_engine``      ``update_engine``     matrix inversion and coefficient refresh
``u_beam0..7``    ``beam_partition``    one output beam each
================= ===================== ==============================================

Clocking and reset
------------------

There is one clock. The functional period is 888.8 ps, slightly faster than
1.125 GHz, and scan shift runs on the same port at 10 ns. The timing targets
are the SS corner at 0.63 V and 100 C with 5% OCV, and hold also at FF. Setup
uncertainty is 30 ps and hold uncertainty 8 ps.

All flip-flops have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The top registers ``rst_n`` at the pin and passes it through
one reset register per spine station, south to north, and each partition
registers its own ``rst_n`` port. The deepest path is therefore six registers
(pin, four stations, partition port), and the minimum reset length of 8 cycles
covers it with two cycles to spare. The ``s_axis_tready`` and ``reg_ack``
registers take the raw pin, so they fall at the same edge as the first reset
register, and ``s_axis_tready`` rises only after the deepest reset register
has been released.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. Every gate enable is ORed with the level's registered
reset, because a synchronous reset does nothing behind a stopped clock. Valid
bits, busy flags, state machines and sticky bits stay on free clocks. The
partition datapath is gated by its pipeline valid bits, the spine stations by
their valid bits, and the update engine and tracker by their busy flags.

Port delays of 356 ps on the symbol and result streams and 490 ps on the
register port are counted from the mean clock arrival at the port registers.
The adjoining modulator, pulse shaper and host bridge are clocked in step with
that arrival, so the insertion delay of the tree (at most 595 ps, with at most
100 ps of skew through both levels) does not come out of these budgets.

Data path and latency
---------------------

The spine checks each beat against its own counter and looks up the active
page of the vector's set once, at beam 0. It sends
``{valid, beam, set, page, set_valid, data}`` with every beat, so partitions
keep no page state. The partition pipeline, counted in registers from its input
pins, is:

===== ====================================================================
Stage Work
===== ====================================================================
R0    input port registers
R1    coefficient address into the macro pair (captured by the macros)
R2    coefficient register, one block of 128 bits, and aligned symbols
R3    complex multipliers, first stage
R4    complex multipliers, second stage
R5    block row sums ``w00 xH + w01 xV`` and ``w10 xH + w11 xV``
R6    accumulator over eight beats, closed every cycle
R7    rounding, saturation and output port register
===== ====================================================================

Symbols are 10-bit I and Q, coefficients 16-bit I and Q, products 27 bits, the
row sum 28 bits and the accumulator 31 bits, so nothing can overflow before
the final rounding. Outputs are 12-bit I and Q.

Latency from the handshake of beam 7 to the first output beat, for the north
row, which is the last to finish:

=============================================== ======
Step                                            Cycles
=============================================== ======
input port register and page lookup             1
broadcast, one station per row, south to north  4
partition R0 to R7                              8
north gather station and output register        2
total                                           15
=============================================== ======

The limit is 20 cycles, which leaves five cycles for extra spine stations if
placement needs them. Rows further south finish one cycle per row earlier, so
each row's gather station holds its two results until their slot, and the
north output sends beams 0 to 7 on eight consecutive cycles. One vector per 8
cycles in gives one beat per cycle out, so the gather never overflows.

With ``COMPLEX_MULTIPLIERS`` = 2 a block takes two cycles and the spine holds
``s_axis_tready`` low on every other cycle, which halves the symbol rate.

Memories
--------

Every macro is ``fakeram_256x64`` (16.72 x 42.0 um, single port, pins on one
long edge on M4, 218 ps from clock to output, a typical timing view only).
There are 34: four in each partition and two in the update engine. Each is
behind a ``coefficient_ram`` or ``matrix_ram`` wrapper. Figures that rest on
the macro's timing or power are estimates, because the view is typical only
and abstract.

In a partition, a coefficient word is one block column, two complex 16-bit
values. The address is ``{page, set[4:0], beam[2:0], column}``, 1,024 words
over four macros, and macro ``(beam[0], column)`` holds word
``{page, set, beam[2:1]}``. Each beat reads the two macros of its beam's
parity, so successive beats use opposite pairs. A coefficient write goes to
one macro. It waits one cycle in a holding register if that macro is being
read, and it never waits longer because the next beat reads the other pair.
The spine sends at most one write every 8 cycles to any one partition, so one
holding register is enough.

The update engine's two macros are a ping-pong pair. One macro holds a whole
16x16 matrix, one complex element a word. Each elimination pass reads the
matrix from one macro and writes the updated matrix to the other, and the
host's CHANNEL window is the first macro. After eight passes the inverse is
back in the first macro, which is why a refresh consumes the channel matrix.

Update engine
-------------

The engine copies SET, ALPHA and SCALE at START and uses only the copies. It
forms ``A = H + alpha I`` and runs block Gauss-Jordan elimination in place
with closed-form 2x2 pivots, eight passes of one element every two cycles.
Each pivot inverse needs ``det = ad - bc``, a real reciprocal of ``|det|^2``
and the adjugate, and the next pass waits for it. The scaled pivot row (32
elements) is held in flip-flops for the pass. A final pass multiplies each
block column ``k`` by ``SCALE x inverse(D(k))``, rounds with saturation to 16
bits and sends the words to the partitions' shadow pages, and the spine then
commits the page. D(k) is copied from the tracker in one cycle in which beam
``k`` is not being updated. One complex multiplier of three real multipliers
serves every step.

A ``|det|^2`` below the floor at any pivot or any D(k), or any checked value
out of its range, stops the refresh without a commit and sets a sticky error
bit. The field widths, the floor and the checked ranges come from the model's
accuracy analysis, given in the arithmetic notes.

A refresh that meets neither a paused vector nor a report for the beam being
copied takes 6,236 cycles (CYCLES) of the 8,000 allowed:

============================================= ========== ======
Step                                          Each of 8  Total
============================================= ========== ======
start pulse from the register port                       1
pass, pivot block, det, 1/det, pivot inverse  75         600
pass, scaled pivot row                        68         544
pass, other fourteen rows                     460        3,680
beam, request and copy of D(k)                2          16
beam, D(k) det, scale/det and T(k)            76         608
final pass                                               522
128 words to the spine, one every two cycles             257
commit through the stations to the page swap             8
total                                                    6,236
============================================= ========== ======

Spine writes and page commit
----------------------------

The spine takes the engine's coefficient writes one per cycle at most, and at
most one per partition every 8 cycles. A write whose set and page are those of
a vector that has taken beam 0 but not beam 7 waits until that beam 7 has been
broadcast. The page commit of a set happens only after its last write has
passed the deepest station and the partition's holding register, and applies
to vectors whose beam 0 is looked up after it. BUSY stays high until the
commit has been applied.

Floorplan
---------

The partition is a rectangle of 1.5:1 to 2:1 with its long edge on the spine.
Its outline comes from the trial synthesis at a starting utilization of 56%,
counted as (cells + macros) / core area at the floorplan, and is a whole
number of sites (0.054 um) and rows (0.27 um). The four macros sit in the
corners flush with the core edge. The column-0 pair is on the outer (west)
side with pins facing east, and the column-1 pair on the spine side with pins
facing west, even beams north and odd beams south. The multipliers of each
column sit beside their macros, with the row sums and accumulators between
them. All signal pins are on the east edge between the two spine-side macros,
on M4 and M6, with the clock pin at the centre. The partition routes on M1 to
M6.

The top is two columns of four partitions with a spine 10 um wide between
them, channels of 2 to 5 um between rows (at most 10 um), and a south band
about 55 um tall. West instances are placed R0 and east instances MY, so every
signal pin faces the spine. Instances lie with x on the site grid and y on
the 0.192 um pitch shared by M4 and M6, so that the pins of both orientations
land on tracks. The south band holds the input stage, the register port, the
tracker and the update engine with its two macros, pins facing the engine
logic. Symbols and the register port enter on the south edge, and results
leave at the north end of the spine. The top routes signals on M1 to M7 and
uses M8 and M9 for power. With a partition near 73 x 147 um, the die is about
165 x 660 um.

Clock tree and power grid
-------------------------

The clock enters at the south edge on the spine. A chain of SLVT repeaters
runs up the spine, at most 100 um apart, and carries nothing else. A tap hangs
on it at each row's partition clock pins and feeds a driver for each of the
two partition pins, a head for the row's ungated registers and one for its
clock gates; the south band's tap hangs on the root. The partition has about
206 ps of insertion at SS (its view), and the top is balanced so that spine
registers and partition port registers see the same arrival. Each band's delay
stands ahead of its tap, so that every path inside a band shares it; heads,
partitions, clock gates and early leaves are then brought to the same target.
A group is balanced by its latest register, and its early leaves are then
brought up one by one, so no leaf stands far past the target. SRAM clock pins
are taken off the macro tree and hung on the register tree. After the route,
the post-route ECO gives a register whose clock pin reads more than 65 ps of
slew at SS a copy of its leaf driver beside it, fed from that driver's input;
the tree stage cuts wide leaves, but not one that also drives one of the tree
builder's dummy loads.

The plan put the trunk on M7. The router takes M4 and M5 for it, and the trunk
nets keep the normal width with double spacing, so that the routed wire is the
one the tree was balanced on. We estimated two ways to shorten the trunk,
whose delay to the north row is about 355 ps of the partitions' 555 ps at SS
(run 12, placement estimate).

* The trunk on M7. A 100 um stage of wire costs about 13 ps on M5 (19.3 ohm
  and 0.17 fF a um) and 7 ps on M7 (12.5 ohm and 0.15 fF), so the six stages
  to the north row would gain about 35 ps. The global router gives a layer
  range to all clock nets together and not to single nets, so the trunk alone
  cannot be held to M7 without taking the leaves there too.
* The clock pin at mid-height. The farthest row would be about 270 um from
  the pin instead of 550, which saves about three stages (130 ps), less one
  stage for the run from the die edge to the spine along a channel (40 ps).
  It moves a pin of the block, which is a change to the plan.

We kept both as built. Balancing by the latest register took the flops from
619 to 588 ps at the placement estimate (runs, top fourth pass), within the
595 ps target. The mid-height pin remains the next step if routing adds more
than the margin that is left.

The partition grid uses M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top adds M7 straps over the partitions and an M8 and M9
mesh fed from bumps. The static IR drop limit of 3% per rail is shared as 1.0%
inside the partition and 2.0% at the top, with 3 mW for each SRAM macro
(an estimate, since the macro model has no power data).

At the top, M7 has 0.544 um straps on a 10.8 um pitch, with one more pair over
the middle of each partition column, where the drop analysis feeds the
partition's supply pins. M8 straps are 2.0 um wide on a 6.0 um pitch and M9
straps 1.7 um on a 5.4 um pitch: both are as wide and as close as the
wide-metal rules allow (1.0 um of spacing at these widths, M8 at most 2.0 um
wide). With 1.6 um straps on a 21.6 um pitch the top dropped 5.2% (run 11,
an estimate like every drop figure).

The bumps stand in an array over the whole die, centred on it, in columns
43.2 um apart (eight pitches of the M9 straps, so every pad sees the same
straps) and rows 50 um apart, with VDD and VSS alternating along each row and
each column. Each bump has a 16 um pad over the M9 straps of its own net. On
the 158.0 x 623.4 um die this gives 13 rows of 4, 26 bumps on each rail. The
top's sign-off settings, which the register ECO shares, list them as power
sources, a point every 2 um along each strap of the bump's net under its pad,
generated from the power grid.

Scan
----

Every flip-flop of both levels is a scan flop (``SDFHx``, whose only output
is inverted, so each chain inverts at every stage). The partition has four
chains, ``scan_in[j]`` to ``scan_out[j]``, stitched by placement. The top has
eight: chain ``k`` enters ``u_beam(k)`` at its ``scan_in[0]`` straight from
``scan_in[k]`` on the south edge, with no flop between them, over a route
that runs up the spine with a ``BUFx16f`` every 100 um. It runs through the
partition's four chains in turn (the top wires ``scan_out[j]`` of the
partition to its ``scan_in[j+1]``), leaves through a lockup latch, and runs
through an eighth of the top's own flops, stitched by placement, to
``scan_out[k]``.

A lockup latch (``DLLx1``, open while the clock is low) stands wherever a
chain leaves a partition or passes from one band of the top's clock tree into
another (the south band or a row); the chains take each band's strips in turn,
so a chain crosses a band edge once at most. The latch stands beside the flop
or partition pin that launches into it and takes that sink's clock net, so it
closes with the launching flop. The long route from the latch to the next
flop, with repeaters every 60 um, starts at the falling edge and has half a
cycle. In the shift mode that is 5 ns. The functional mode holds ``scan_en``
low, and an SDFH flop samples SI only while SE is high, so the SI setup checks
are false there (the testbench asserts that ``scan_en`` stays low through
every functional run). Every SI hold check stays in both modes.

Budgets and flat timing
-----------------------

Partition port budgets started at half the period on each side of the pin,
from the mean clock arrival. One constraint set must hold for all eight
instances in both orientations. After the first flat timing with extracted
parasitics on both levels (the release run, run 12), the budgets were revised
once from the worst of the eight contexts, and the partition is closed again
under them. Flat timing reads the final netlists of both levels and each
instance's parasitics, at SS and FF, in both modes. It judges setup at SS and
hold at both corners. In the shift mode it also times ``scan_en`` from its
pin, at its 444.4 / 0 ps budget, to the SE pin of every scan flop and the test
enable of every clock gate.

The revised budget of a port group is the worst outside delay over the eight
instances, widened by a margin for the top's clock work that was still to
come: a shorter band subtree, the lockup latches on their launching leaves and
new leaves at the port registers. Sign-off holds every port register of the
top within 5% of the period (44.4 ps) of the mean arrival, and we build the
spine's stations at the partition pins to the same bound, so a later tree can
move a spine register against the partition's mean by that much. We round it
to 45 ps and take it on both sides: the maximum budget grows by 45 ps and the
minimum budget falls by 45 ps, each rounded outward to 5 ps. Every partition port is registered at its pin,
so the maximum budgets cost the partition little.

========== ===== ============== ============== ============ ============
Ports      Mode  Worst outside  Worst outside  Budget max   Budget min
                 max (ps)       min (ps)       (ps)         (ps)
========== ===== ============== ============== ============ ============
sym_*      func  364.5          19.8           410          -30
cw_*       func  373.6          17.0           420          -30
res_data*  func  337.8          -37.1          385          -85
res_valid  func  449.7          -17.2          495          -65
rst_n      func  446.4          67.6           495          0
scan_in*   shift 694.5          15.2           740          -30
scan_out*  shift 381.6          -42.4          430          -90
========== ===== ============== ============== ============ ============

In the functional mode the scan ports and ``scan_en`` keep 410 ps, the
symbol inputs' revised budget. Their chain routes need more only in the shift
mode, whose clock is ten times slower, and the functional mode does not time
the scan inputs for setup. A minimum budget that the outside delay and the margin
leave above zero stays at zero. Negative minimum budgets make the partition
hold its outputs past the mean clock arrival, because the gather stations in
the spine capture up to 37 ps after it. The result data and the valid bit are
budgeted apart. With one budget for both, the data's hold delay, about 250 ps
at SS, and the valid bit's 495 ps outside left the data 4.9 ps short of setup
(run 13).

Size
----

The plan counted 24,000 cells for a partition and 17,000 for the top's own
logic. The trial synthesis (runs, trial synthesis record) found about 17,700
for a partition and 34,000 for the top: the update engine is 18,200 with its
three 21 x 22 multipliers and 21-bit pivot row, the tracker 8,200, the register
port 3,000 and the spine 4,500. We have corrected the planned sizes to 18,000
cells a partition and 34,000 for the top, about 178,000 as placed, and left
the function as it was. ``COMPLEX_MULTIPLIERS`` is 4, which is the legal value
nearest the plan and the one the symbol rate needs.

RTL freeze
----------

The RTL is frozen at commit fb9414e. The changes before it that the physical
runs called for are recorded in the runs (top second pass): one-hot beam
selects in the register port and the tracker, the tracker update's own select,
and element-wise array assignments that Icarus can read. From here on the
outlines are fixed: the partition die is 71.280 x 135.000 um and the top die
158.004 x 623.430 um, both as the floorplan scripts make them.

Three changes to the top's RTL came after the freeze, each called for by the
top's third pass (runs, top third pass) and recorded in the fourth (runs, top
fourth pass). The LOADED flags of the register port take their clear from a
register per row of 16, because one clear net reached all 256 flags and
missed by 83.9 ps. The tracker's update has a third stage, which registers the
selected element before the subtraction, because the select, the 32-way
multiplexer and the subtraction made 20 gates. Register reads decode the
tracker's element from a one-hot registered at the pin and share the
update's multiplexer, and the engine's copy has a multiplexer of its own. The
function at the ports is unchanged, and the bench figures are as before. The
partition's RTL is unchanged since the freeze.

A fourth change (commit bf3002f) came from the fourth pass, whose worst path
ran from the engine's beam counter through a decode at the tracker and a
select of 47 and 38 loads into the copy multiplexer. The engine now keeps four
registered one-hot copies of the beam, one for each element position of that
multiplexer, and the tracker reads them directly. The bench figures are
unchanged (8, 15 and 6,239 cycles).

Build flow
----------

Each level is built in stages. A stage is an OpenROAD session of its own
that reads the database saved by the stage before it and saves its own under
``build/LEVEL/``, so that any stage can be run again alone. The Makefile
pins each stage's thread count:

=============================================== ========= ===================
Stages                                          Partition Top
=============================================== ========= ===================
floorplan to placement (``2_1`` to ``3_4``)     8         8
clock tree to final (``4_1`` to ``6_final``)    4         6, detailed route 12
=============================================== ========= ===================

The build must repeat itself. Two builds of one commit must save the same
cells, nets and wires at every stage, because the register ECO starts from a
rebuilt database that is held by digest to the released one, and because
chip integration must be able to regenerate the GDS that it was handed.
``make repeat-stages`` runs every stage once more from the input that a build
saved for it, on its own thread count, and compares the two results
stage by stage (``scripts/repeat_stage.sh``). The comparison uses the sorted
listings that the ECO's start check uses: each cell with its master, location
and orientation, each net with its pins, and each net's wire shapes, plus the
netlists, DEF, SPEF and views as text. ``make repeat-digests`` lists a whole
build in the same way, to compare two builds.

Only one step failed to repeat (run 25): the mirroring (``optimize_mirroring``)
after the top's hold repair. Run in the session that had just legalized the
hold buffers, it turned up to six cells one way or the other from run to
run. These were three scan route repeaters, an engine gate and a station's
gate and flop, each between two orientations of equal wirelength. Running the
hold repair, or the legalization and mirroring, on one thread did not make it
repeat, and neither did a fixed address layout. On the saved, legalized
database, in a session of its own, it gave one result in every run. The
mirroring therefore has a stage of its own (``4_4_mirror``) after the hold
stage. It keeps its gain, which at that stage is 3,494 um of wirelength
(1.3%) and 1.5 ps of setup slack at SS.

Note that every detailed placement sets each standard cell back to its row's
orientation, so a stage's mirroring lasts only until the next stage's
legalization, and the final databases of both levels hold no mirrored
standard cell (only taps and blocks). We have left this as it is, since
moving the mirroring after the last legalization would change the released
placement.

Register ECO
------------

Release 1.2 adds the STREAM_ERRORS register (interface notes, stream error
count) to the routed top of release 1.1 as an ECO. The partition build and the
top's floorplan, pins, placement, clock tree and routes are not reopened for
it.

The ECO starts from the top's rebuilt routed database before fill, which must
be the released one. ``make eco-start-check`` holds its cells, nets and wires
by digest to those of the release 1.3 base (``eco/release_1.3.digest``), and
``make signoff`` runs it with the ECO's own checks. Release 1.2 rebuilt a
database other than release 1.1's, because the top's mirroring did not
repeat. With the mirroring in a stage of its own (build flow), the build
repeats, and the release 1.3 base is release 1.1's database cell for cell and
wire for wire (run 25).

We keep the released RTL and bench as they are, and the flow scripts as
released but for the mirroring's own stage, so that make rebuilds the
released database. The change to ``reg_port`` and the bench
is a patch (``eco/stream_errors.patch``) that make applies to a copy of the RTL
and bench under ``build/precoder_eco/source``. The logic that the ECO adds is
written as a module of its own (``eco/stream_errors_logic.sv``) against the
released nets that it reads, and is mapped by Yosys to the top's LVT cells,
with the read path's last gates instantiated in SLVT. The ECO script
(``eco/1_eco.tcl``) starts from the released top's routed database before
fill:

* It connects the module to released nets by register name: the pin reset
  register, the raw ``rst_n`` past its input buffers, the input stage's
  ``stream_error`` register, and the port's address, write, channel, busy and
  state registers. Synthesis recoded the port's state machine one-hot, and
  its next-state logic shows ``state[3]`` as EXECUTE and ``state[4]`` as PILOT.
* Each of the ``reg_rdata[15:0]`` registers takes its D pin from the module,
  which ORs the count into the released read data. The address decode of
  0x00B is a register of its own, loaded in IDLE as the port loads its other
  decodes.
* New cells are placed in free sites next to the cells they connect to, with
  every released cell locked in place. Each new register takes the nearest
  ungated clock leaf.
* The new registers are scan flops (``SDFHx1``), as every register of the
  block. They join the top chain of the released flop nearest to them whose
  scan input comes straight from another flop, as one segment just before
  it, and take its scan enable, whose driving buffer then takes the
  super-low threshold of its cell, with the same outline, pins and wires, for
  the slew of the added load. The ECO writes the flow's scan report again
  with that chain 17 flops longer.
* The setup repair sizes and swaps new cells only, and then swaps the
  threshold of released cells where needed, which keeps their outline and
  pins. The hold repair adds buffers on nets that the ECO made or changed.
  Only those nets lose their wires before the route.
* The clock tree's double-spaced nets that lie clear of the ECO keep their
  released wires through the route, since the router would otherwise route
  them again where nothing changed (run 23).

The ECO has its own sign-off configuration (``precoder_eco``) with the same
locked limits. Its frozen table holds the ports, pins, pin order, outline,
placement and clock tree to the released database, except for the seventeen
new registers on the clock leaves. Its ``rtl`` and ``equiv`` checks compare
with the patched RTL and its own synthesis, and its bench runs the patched
bench, with the register's tests.

The ECO's own targets were set from the mapped logic before its first routed
run. The module maps to about 120 cells, 17 of them registers, and repair adds
a few, so at most 200 cells may be added. Its own nets and the released nets
that it reads or re-points come to about 165, so at most 300 nets may be
routed again. No released cell may move or be removed, and the timing limits
are those of the release. One top chain grows by 17 flops.

A net routed again is one whose pins or wires differ from the released
database's. Besides the ECO's own nets, this counts the released nets that
the detailed route rips up around the new cells to clear its violations. The
margin of about 135 nets for those was not derived when the target was set.
The runs measured them afterwards: a route of the released database with
nothing changed alters the wires of 19 nets, and the ECO's route altered the
wires of 136 released nets that kept their pins in run 22, and of 117 in run
23.

The ECO's ``rtl`` check fails for a fault of the command, as release 1.0's
did, and stands in ``signoff/pending``. In its place, ``make eco-rtl-synth``
runs that comparison on the patched RTL's own synthesis, and the ECO's
``equiv`` compares the ECO's netlist with that synthesis.

Verification figures
--------------------

The top-level testbench prints ``FIGURE cycles_per_vector``,
``FIGURE latency_cycles`` and ``FIGURE refresh_cycles``, which the limits hold
to at most 8, 20 and 8,000.
