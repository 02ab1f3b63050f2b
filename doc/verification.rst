Verification
============

The precoder is verified at its ports by one self-checking testbench,
``precoder_tb`` in ``tb/``. We wrote it from the interface specification, the
plan and the design review, without reading the RTL beyond the port list of
``precoder``. Verilator builds it once, and the sign-off command runs it once
for each test below with the functional clock of 888.8 ps. Only the analysis
of the mutant survivors at the end reads the RTL.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A run also stops with an
error when an assertion fails, when a register request gets no acknowledge,
when a refresh does not end, or when its cycle watchdog expires.

How the bench checks
--------------------

The bench drives and samples the ports at the falling edge of ``clk``, so
that every value it sees is the one the next rising edge samples. It holds
its own models of everything the specification defines at the ports, and it
compares the block with them on every cycle, not only on valid beats.

===================== ==========================================================
Model                 What it predicts
===================== ==========================================================
stream rules          beat counter, the checks on beam, set and TLAST, discard
                      until beam 0 after an error and after reset, page lookup
                      at the first beat of a vector
result arithmetic     every output field from the coefficient words, with exact
                      products and sums, round half up at 14 bits and
                      saturation to 12 bits
coefficient sets      for each set the committed coefficients, taken from the
                      case's ``coeff`` file, or zero before its first refresh
tracker               the 23-bit state of each D(k), first report loads,
                      ``D + (R - D) >>> s``, readback rounded and saturated,
                      identity without a report
register map          every register, the sticky STATUS bits, LOADED from the
                      channel elements written, refusals while BUSY
===================== ==========================================================

The checks made on every cycle are these.

* A vector whose beam 7 is taken at edge ``n`` must give its eight result
  beats at edges ``n + 15`` to ``n + 22``, with ``m_axis_tuser`` and
  ``m_axis_tlast`` as specified and data equal to the model. At every other
  edge ``m_axis_tvalid`` must be low.
* While ``m_axis_tvalid`` is low, ``m_axis_tlast`` must be low and
  ``m_axis_tdata`` and ``m_axis_tuser`` must hold the last beat sent, or zero
  from the end of reset until the first beat.
* ``s_axis_tready`` is high outside reset, low from the edge after the one
  that first samples ``rst_n`` low, and high again no later than 8 cycles
  after release.
* ``reg_ack`` rises at least 2 cycles after ``reg_req`` and only for a raised
  request, stays high until ``reg_req`` falls, and falls within 8 cycles
  after it. ``reg_rdata`` is zero while ``reg_ack`` is low and does not
  change while it is high after a read.
* Every read is compared with the register model. Bits that the model cannot
  know at that moment are masked: BUSY and the outcome bits while a refresh
  runs, the refreshed set's bits of ACTIVE and VALID and all of CYCLES until
  the refresh is seen to end, ERR_STREAM for 40 cycles after a malformed beat,
  and channel elements not written since reset or START.
* CYCLES must be below the time from the START request to the rise of
  ``reg_irq`` and within 10 cycles of it. A refresh that waits for a paused
  vector must count at least the pause.
* ``reg_irq`` may rise only while an event that sets a STATUS bit is open
  (a refresh, a START, a refused channel access, a malformed beat) and may
  fall only after a STATUS write that clears a bit or in reset. Three cycles
  after each STATUS read it must agree with bits 7 to 2.
* ``scan_en`` is low at every rising edge of every run. The functional timing
  mode declares the SI pins of the scan flops false paths because
  ``scan_en`` is held low there, so an assertion in ``precoder_tb`` stops any
  run in which it is high.

Two small monitor modules hold the protocol rules as assertions:
``result_stream_monitor`` (beats of a vector on consecutive cycles with one
set, TLAST exactly with beam 7) and ``register_protocol_monitor`` (the
four-phase handshake). The register host randomizes its timing. It holds
``reg_req`` for 0 to 47 cycles after ``reg_ack``, raises the next request
in the cycle in which ``reg_ack`` is seen low, also after a PILOT write, and
changes ``reg_addr``, ``reg_wdata`` and ``reg_we`` as soon as ``reg_ack`` has
risen. A DEPOL read or a REPORT write can therefore follow a report at once. The symbol
source drives random values on ``s_axis_tdata``, ``s_axis_tuser`` and
``s_axis_tlast`` while ``s_axis_tvalid`` is low.

Reference cases
---------------

The model writes fourteen cases to ``tests/cases``. For each case the bench
loads the channel matrix (in order or shuffled), writes SET, ALPHA and SCALE,
applies the pilot reports and writes START right after the last PILOT is
acknowledged, so the refresh must use every report. It compares its tracker
model with the case's ``depol`` file and reads DEPOL back while the refresh
runs. It then sends the case's 16 vectors. The bench computes their results
from the ``coeff`` file with its own arithmetic and also compares them with
the case's ``stream`` file, so the bench and the model check each other as
well as the block.

=================== ========= ==================================================
Case                Outcome   Purpose
=================== ========= ==================================================
``identity``        DONE      identity channel, scale 1
``basic``           DONE      realistic channel, no report (DR8)
``depol``           DONE      realistic channel, 16 reports at s = 2
``saturate``        DONE      scale 3.9, coefficients saturate (DR6)
``tracker``         DONE      steady offset below 2^6 LSB at s = 6 (DR7)
``wide``            DONE      channel and reports over most of their range
``near_floor``      DONE      every pivot and D(k) just above the determinant
                              floor, so each 1/det is between 11 and 16 and
                              the coefficients depend on the lowest product
                              bits
``singular_pivot``  SINGULAR  first pivot block exactly singular (DR6)
``singular_depol``  SINGULAR  D(3) singular (DR6)
``overflow``        OVERFLOW  pivot inverse out of range
``overflow_row``    OVERFLOW  scaled pivot row element out of range
``overflow_pass``   OVERFLOW  element of an elimination pass out of range
``overflow_det``    OVERFLOW  pivot determinant out of range
``overflow_depol``  OVERFLOW  inverse of D(3) times SCALE out of range
=================== ========= ==================================================

A case's reports assume a tracker fresh from reset, and a case without
reports assumes the identity, so each run refreshes cases without reports
first and applies a reset before a second case with reports.

Runs
----

========================== ============================================== ======================
Run                        What it does and checks                        Covers
========================== ============================================== ======================
``test=workload``          Stream of random vectors with the source       throughput, latency,
                           always valid over sets 0, 9, 17 and 30, while  refresh time, activity
                           identity, basic, saturate and wide are         for power
                           refreshed into sets 0, 9, 17 and 30. Vectors
                           that start during a refresh of their set may
                           use either set. Prints the three figures.
``test=refresh``           identity, then basic into set 9 under a        DR6 saturation, DR8,
                           full-rate stream of set 9, identity and        engine arithmetic,
                           saturate into set 9 again without a stream,    set bits of the
                           saturate into set 3, depol. After a reset,     coefficient address
                           identity, basic and saturate into sets 23,
                           20, 18, 30 and 6, one bit of the set number
                           away from set 22 each, then near_floor into
                           set 22. The six case streams, random vectors
                           alternating between set 22 and each of the
                           five, 256 random vectors on set 22, then all
                           sets together. STATUS, ``reg_irq``, CYCLES,
                           ACTIVE, VALID and SET after each refresh.
``test=errors``            identity on set 7, then singular_pivot,        DR6, refusals,
                           overflow, overflow_row, overflow_pass and      ERR_UNLOADED, every
                           overflow_det on set 7 (no commit, error bit,   range check
                           ``reg_irq``, identity still used). START and
                           CHANNEL read and write while BUSY. START
                           without a reload after a refresh. START after
                           255 of 256 elements is refused and keeps
                           LOADED and the window: the last element alone
                           then sets LOADED and the refresh uses the
                           elements written before. singular_depol and
                           overflow_depol, each after a reset.
``test=registers``         Reset values of all 1024 addresses, patterns   DR1, register map
                           and walking ones on every read-write register,
                           writes to read-only registers and to every
                           unlisted address one bit away from a single
                           register or from either end of DEPOL and
                           CHANNEL, W1C, a START held for 60 cycles taken
                           once, a PILOT held for 45 cycles applied once,
                           PILOT writes back to back with DEPOL and
                           PILOT reads and REPORT and SHIFT writes right
                           after them, SET, ALPHA and SCALE back to back
                           with every other kind of request, long-held
                           reads.
``test=during_refresh``    depol is refreshed into set 9 while the host   DR5, D(k) copies,
                           writes SET, ALPHA, SCALE (also right after     a PILOT that waits
                           START), SHIFT and START (refused), sends       for the copy of its
                           reports, reads and writes CHANNEL (refused)    D(k)
                           and reads DEPOL back to back. The reports
                           equal the current readback, which leaves the
                           readback as it is at any shift, so the
                           committed set must equal depol's. depol again
                           into set 3 with PILOT writes for beam 0 back
                           to back through the copies of D(k). depol
                           into set 13 once for each cycle of a loop of
                           a PILOT for beam 0 and a DEPOL read of beams
                           1 to 7, the loop starting one cycle later
                           each time, and SCALE read after each. A
                           report after DONE leaves the committed set as
                           it is.
``test=tracker``           Identity before any report, the tracker case,  DR7, DR8
                           a first report that loads, then 400 reports
                           with an offset of up to 63 LSB at s = 6, which
                           must end within 1 LSB. Every shift from 0 to
                           7.
``test=stream_errors``     Dropped beat, repeated beat, TLAST on beam 4   DR3
                           and on beam 0, TLAST missing, set changed at
                           beam 6, a vector starting at beam 2, a wrong
                           beam number, with and without source gaps.
                           ERR_STREAM after each, and clear after clean
                           vectors. Reset released in the middle of a
                           vector.
``test=reset``             Reset of 8 cycles with ``s_axis_tvalid`` high, DR2, DR3, reset
                           once in each beam of a vector, with a request
                           of a different kind raised in the first cycle
                           after each. Reset while a request is held.
                           Reset 1,500 cycles into a refresh (no commit,
                           all sets invalid, no late DONE), then a new
                           refresh.
``test=held_request``      A SHIFT write whose ``reg_req`` stays high     reset of the register
                           after its ``reg_ack`` into a reset of 8        port with a request
                           cycles, twelve times. ``reg_req`` is first     held through it
                           sampled low at a different edge each time,
                           from the third before the first edge that
                           samples ``rst_n`` high to the eighth after
                           it, and a SET write follows as soon as
                           ``reg_ack`` is low, but not before the first
                           cycle after reset. ``reg_ack`` must stay low
                           from the reset until the SET write is
                           raised, SHIFT must then read 0 and SET the
                           value written.
``test=paused_vector``     Beams 0 to 3 on set 5, pause, a refresh of set page selection (second
                           5 commits, a second refresh of set 5 starts    review)
                           and must not finish, the vector resumes and
                           must use the first matrix entirely, then the
                           second refresh completes and its CYCLES
                           covers the pause.
``test=random``            Two runs, with ``+seed=1`` and ``+seed=2``.    random traffic
                           Random gaps on the stream, three sets,
                           malformed vectors, 400 random register
                           requests of every kind and one reset at a
                           random point.
``test=power_up``          Three runs, seeds 1 to 3, from a random start  reset from a random
                           state. Random values on every input for 16 to  start state, reset
                           31 cycles, then a reset of 8 cycles with a     values, default arms
                           beat waiting and a request raised in the       of the state
                           first cycle after it. Every register read      machines
                           back, random vectors on all 32 sets give
                           zero, identity refreshed into a random set
                           under that stream. A second reset of 8 cycles
                           at a random point of a refresh of basic, with
                           a request in the first cycle after it, then
                           basic refreshed and streamed.
========================== ============================================== ======================

The six sets after the reset in ``test=refresh`` are each refreshed once,
so all of them are written to the same page, and each bit of the set number
separates set 22 from exactly one of the five others. A coefficient address
that loses or forces one set bit makes set 22 and that neighbour share words.
The set written first then reads the other's coefficients, and its stream
fails. near_floor differs from identity, basic and saturate in every
coefficient word, so any shared word shows.

The copy of D(0) falls at a fixed cycle of a refresh, and the loop of a
PILOT and a DEPOL read in ``test=during_refresh`` repeats with a fixed period
(17 cycles), so one start offset in each period puts a PILOT on the copy.
The bench measures the period in the first of these refreshes and fails the
run if no PILOT in any of them is acknowledged later than the others. The
PILOT writes carry random bits above the beam number, which the block must
ignore.

``test=held_request`` fails on a register port that takes the held request
again after reset. When ``reg_req`` is sampled high at the first two edges
that sample ``rst_n`` high and low at the third, ``reg_ack`` rises at the
edge that first samples the SET write, SHIFT reads 5 and SET reads 0. When
``reg_req`` is held longer, ``reg_ack`` rises for the SHIFT write and SHIFT
reads 5.

The ``test=power_up`` runs need the simulator to fill every register and
memory with random values before the first edge. They are listed as an extra
bench in the sign-off configurations of both levels, with the plusargs
``+verilator+rand+reset+2 +verilator+seed+N`` and the bench's own
``+seed=N`` set to the same N, so that a run repeats from its command line.
The bench prints ``m_axis_tdata``, ``m_axis_tuser`` and ``reg_rdata`` as they
stand before the first edge and fails the run when one of them is all zeros
or all ones, which is what a start from zeros or ones gives. Until the first
reset it drives random values on every input and checks nothing. The block
has one clock and one reset, so these runs, ``test=reset`` and the resets in
the other runs are all the reset tests that the requirements call for.

DR4 is covered by the gate-level runs of the sign-off command, which start
from random and all-ones states and repeat every run above. DR9 and DR10 are
not bench matters.

Results
-------

We ran the bench on the RTL with ``signoff run signoff/precoder.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same for
``signoff/beam_partition.toml``. Every run passes. The eleven runs of the
design's list simulate in 4.2 seconds on one core (``rtl_simulation_s`` of
the top's run), of which ``test=during_refresh`` takes 2.1 seconds, and each
``test=power_up`` run takes 0.2 to 0.3 seconds.

========================================= ======== ============ ============== ===========
Run                                       Cycles   Result beats Register reads Idle cycles
========================================= ======== ============ ============== ===========
``test=workload``                         38,582   38,504       276            70
``test=refresh``                          112,050  13,272       952            98,761
``test=errors``                           59,895   7,600        676            52,269
``test=registers``                        30,004   144          1,767          29,852
``test=during_refresh``                   178,180  168,800      7,810          9,372
``test=tracker``                          16,180   128          241            16,044
``test=stream_errors``                    11,578   944          103            10,617
``test=reset``                            31,659   22,368       374            9,193
``test=held_request``                     1,256    0            88             1,140
``test=paused_vector``                    27,968   136          147            27,824
``test=random +seed=1``                   13,454   2,826        307            10,611
``test=random +seed=2``                   13,814   2,961        312            10,836
``test=power_up +seed=1``                 29,024   28,302       332            680
``test=power_up +seed=2``                 25,670   24,910       331            716
``test=power_up +seed=3``                 24,946   24,107       333            794
========================================= ======== ============ ============== ===========

Idle cycles are those in which the result port was checked to hold its last
beat with ``m_axis_tvalid`` low.

================== ======== ===================
Figure             Measured Limit
================== ======== ===================
cycles_per_vector  8.000    8
latency_cycles     15       20
refresh_cycles     6,239    8,000
================== ======== ===================

The refresh time is counted from the cycle in which ``reg_req`` of the START
write is raised to the first cycle with ``reg_irq`` high. CYCLES reads 6,236
for the same refreshes. The refresh in ``test=paused_vector`` that meets the
paused vector reads 8,014 in CYCLES, of which 7,750 cycles passed between its
START request and the end of the pause. After each reset of 8 cycles
``s_axis_tready`` is sampled high 6 edges after the first edge that samples
``rst_n`` high, also after the first reset of the power_up runs. The overflow
cases stop after 27 cycles (determinant), 80 cycles (pivot inverse), 608
cycles (pivot row and pass 0) and 5,141 cycles (D(3)), counted like the
refresh time.

Both checks that this version adds were seen to fail on a bad input.
``+scan_en_pulse=500`` makes the bench drive ``scan_en`` high in cycle 500
only. ``test=workload`` with it stops at that cycle with ``Assertion failed in
precoder_tb: scan_en high at cycle 500 of a functional run: the functional
timing mode holds it low`` and exit status 1, without ``BENCH PASS``.
``test=power_up`` without the simulator's plusargs, or with
``+verilator+rand+reset+1``, fails in cycle 1 with ``the block did not start
from a random state``.

In ``test=during_refresh`` a PILOT met the copy of D(0) at start offsets 9
and 10 of 17, and was acknowledged 2 and 1 cycles later than the others. The
power_up runs start from these values, the same in every run of a seed:

==== ==================== ================ ==============
Seed ``m_axis_tdata``     ``m_axis_tuser`` ``reg_rdata``
==== ==================== ================ ==============
1    0xf78d84a97c32       0x74             0x394f6f9f
2    0xf317fa97d323       0x2e             0xa5a0f03d
3    0xa7c76da84056       0xdd             0x37e9588a
==== ==================== ================ ==============

Coverage passes with 100% of lines and branches at both levels. Without the
power_up runs the top reaches 99.6% of lines and 99.5% of branches. A
line-coverage build of our own shows that the power_up runs alone reach the
default arms of the register port's and the engine's state machines, which
only a random start can enter. The PILOT that waits for the copy of its D(k)
is now reached in ``test=during_refresh``. The cases overflow_row,
overflow_pass, overflow_det and overflow_depol reach the two overflow checks
of the engine that no case reached before.

Mutants
~~~~~~~

The mutants check passes at both levels. The partial product bit of the
engine's multiplier is caught by near_floor in ``test=refresh``, where the
coefficients are one LSB off in many output fields. The partition's draw
catches ``address[5]`` of ``u_coeff_o0`` stuck at 0 in ``test=refresh``,
where the first vector of set 30, which was refreshed before set 22 and is one
bit (bit 3) away from it, gives wrong results.

=============================== ============ ================ ============ ================
Level                           All, before  Control, before  All, after   Control, after
=============================== ============ ================ ============ ================
top (``precoder``)              30 of 30     15 of 20         30 of 30     17 of 20
partition (``beam_partition``)  27 of 30     17 of 20         27 of 30     17 of 20
=============================== ============ ================ ============ ================

"Before" is the bench without the loop of PILOT writes and DEPOL reads in
``test=during_refresh`` and without the power_up runs. Two survivors of the
top are now caught.

* The register port's ``is_scale`` stuck at 1 while the port is not idle
  writes SCALE with the data of a PILOT that waits in the execute state for
  the copy of its D(k). It is caught in ``test=during_refresh`` when SCALE is
  read after the refreshes in which a PILOT met the copy.
* The register port's ``state == IDLE`` stuck at 0 in ``depol_read`` lets the
  engine's copy take the tracker in the cycle of a DEPOL read. With the
  tracker of this version, in which ``depol_read`` also clocks the read data
  register, any run with DEPOL reads catches it (the mutants check names
  ``test=stream_errors``). On the mutant netlist of the tracker before it,
  where the copy and the register read used one multiplexer, we confirmed
  that the new loop in ``test=during_refresh`` catches it: two DEPOL reads
  there return another beam's element.

Assertions inside the block
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Five survivors of the last draw change nothing at the ports but do change pins
inside the block: a clock gate that stays open or closed, a coefficient word
written again, a macro read during reset. We check these with assertions on
the pins of the kit cells, because only those survive into the mutant netlist.
The mutants check flattens the design with Yosys, and only the clock gate cells
and the macros keep their instance names there (``\u_beam5.u_gate_row.u_icg``,
``\u_beam5.u_coeff_e0.u_macro``). Every other register and net is renamed. A
hierarchical reference from the bench into one of our modules would not
build there.

The design check also fails the design's own bench wherever it reaches inside
the design, and a ``bind`` counts. It reported
``bench/inside: 2 places where the bench reaches inside the design`` when we
first included the checks in ``precoder_tb``. The assertions are therefore
kept in ``tb/bench_internal_checks.sv``, which is compiled only into the extra
benches of both sign-off configurations. These are the power_up runs and a
second extra bench that repeats the twelve runs of the design's list. The
file binds small checkers to ``ICGx1_ASAP7_75t_R``, to ``fakeram_256x64`` and
to the ports of ``precoder``, and reads only their pins. The instance path
(``%m``) tells a partition gate or a coefficient macro from the others, in the
RTL and in the flattened netlist alike. A failed assertion ends the run with
``%Error: ... Assertion failed`` and a non-zero exit, so the mutants check
counts the mutant as caught.

================================================ ============================================= ===============
Assertion (``tb/bench_internal_checks.sv``)      Why it holds                                  Survivor
================================================ ============================================= ===============
SE of every clock gate is low at every falling   SE is ``scan_en``, which every functional     partition,
edge after the first reset                       run holds low                                 ``scan_en``
                                                                                               inverted at the
                                                                                               product gate
Every clock gate is open once ``rst_n`` has      every enable is ORed with its level's         partition,
been sampled low at 6 edges in a row             registered reset, and the reset of row 0      reset term of
                                                 partitions is 6 registers from the pin        ``u_gate_partial``
                                                                                               stuck at 0
The hold, symbol, operand, partial, product,     after a reset no set is valid, so no beat     partition,
row and accumulator gates of every partition     reads a macro, and no write comes before a    reset term of
are closed from 6 edges after reset ends until   refresh                                       ``u_gate_row``
a START is requested                                                                           stuck at 1
A coefficient macro is written at most once in   the spine paces writes to a partition 8       top,
7 cycles                                         cycles apart, and the partition holds a       ``hold_valid``
                                                 write for at most one cycle                   of ``u_beam5``
                                                                                               stuck at 1
A coefficient macro is not read while its        ``beat_valid`` is masked with the             partition,
partition's reset register is high (the pin      registered reset, so only a held write can    ``~reset`` stuck
history delayed by 2 to 5 edges, by row)         reach a macro then                            at 1 in
                                                                                               ``beat_valid``
================================================ ============================================= ===============

Each assertion was seen to fail once. We applied each change by hand to a
copy of the RTL and built the bench with the sign-off command's Verilator
flags. The top's mutant was applied to ``u_beam5`` alone, through a
parameter of the copy, and the partition's mutants to every partition, as the
partition's mutant netlist does. Every run passes on the unchanged RTL, also
in the mutants check, which repeats each run from an all-ones start.

============================ =========== ================================================================
Change by hand               Runs failed First failure
============================ =========== ================================================================
product gate SE inverted     14 of 14    ``u_beam6.u_gate_product.u_icg``: clock gate SE high in a
                                         functional run, 5 ns into the first reset
partial gate without reset   14 of 14    ``u_beam0.u_gate_partial.u_icg``: clock gate closed while every
                                         reset register is asserted, 5 ns
row gate always enabled      14 of 14    ``u_beam0.u_gate_row.u_icg``: partition clock gate open after
                                         reset before any refresh has started, 20 ns
``hold_valid`` of            14 of 14    ``u_beam5.u_coeff_e0.u_macro``: coefficient macro written again
``u_beam5`` stuck at 1                   1 cycles after its last write, 6 ns
``beat_valid`` without reset 2 of 14     ``u_beam6.u_coeff_o0.u_macro`` in ``test=stream_errors`` and
                                         ``u_beam0.u_coeff_o0.u_macro`` in ``test=power_up +seed=3``:
                                         coefficient macro read while its partition is in reset
============================ =========== ================================================================

The fourteen runs are the eleven of the design's list and the three power_up
runs. The last change shows only when a beat of a refreshed set reaches a
partition in the first cycle of its reset, so only runs with a reset in
mid-traffic, or a random start with a beat waiting, can catch it.

Extra benches count for the coverage and mutants checks but not at a
release. At a release, the survivors caught only by these assertions count as
survivors again. None of them changes an output, for the reasons below.

============================================= ==============================================
Caught only inside the block                  Why no output can change
============================================= ==============================================
top, write buffer of ``u_beam5``,             Every write still reaches its macro, one or
``hold_valid`` stuck at 1                     two cycles late, and the last word is written
                                              again with its own data until the next write
                                              replaces it. The page commit waits 6 cycles
                                              after the last write leaves the spine, and a
                                              beat that uses the new page then follows the
                                              write through the same stations, so the late
                                              write lands before the read. After reset no
                                              set is refreshed, and a set's page is written
                                              in full before it is read, so a word that the
                                              register writes after reset is never read.
partition, ``~reset`` stuck at 1 in           The stages are held at zero by the reset
``beat_valid``                                anyway. Only the macros see a read during
                                              reset, which can keep a held write from its
                                              macro. That write belongs to a refresh whose
                                              commit the same reset cancels.
partition, reset term of ``u_gate_partial``   No register behind that gate has a reset, and
stuck at 0                                    every value that the product stage takes was
                                              loaded by the beat that uses it.
partition, reset term of ``u_gate_row`` stuck The row sum register then loads every cycle.
at 1, and ``scan_en`` inverted at the product The accumulator takes it only in the cycle
gate (so that gate is always open)            after a beat has loaded it, and the row stage
                                              takes the product stage in the same way.
============================================= ==============================================

The survivors that remain change no output under the specification's inputs,
and no pin of a cell or macro either, which we show from the RTL.

============================================= ==============================================
Survivor                                      Why no output or cell pin can change
============================================= ==============================================
top, engine, ``!state_busy`` stuck at 1 in    START reaches the engine only from the
the copy of SET                               register port while its BUSY is low. BUSY is
                                              set with that START and cleared only after
                                              the engine is idle again, and both take the
                                              same reset register. ``refresh_set`` is then
                                              loaded at exactly the same edges, so the
                                              engine's gate and the write addresses at the
                                              macros are unchanged.
top, spine output, ``gather_valid`` stuck at  The last gather station changes its data only
1 in the load of ``m_axis_tdata``             at an edge that also raises ``gather_valid``.
                                              During reset every station loads the zero
                                              that enters at the south end, because a
                                              row's partitions can deliver a result only
                                              in the first two cycles of its station's
                                              reset, so the port loads zero after reset as
                                              its reset does. The register is a port
                                              register and feeds nothing inside the block.
partition, reset term of ``valid_stage``      ``beat_valid`` is held low by the registered
                                              reset, so six cycles of reset fill the shift
                                              register with zeros, and the minimum reset
                                              reaches the partition as 8. The register
                                              differs only during reset, after a reset in
                                              mid-traffic or from a random start. It feeds
                                              the result gate and ``res_valid``, which the
                                              same reset holds open and low, so no cell or
                                              macro pin differs.
partition, bit 16 of the rounded sum stuck at Each field sums 16 products of at most 2^25,
0 in the saturation test                      so the shifted sum lies within +-2^15. Bit 16
                                              is then never set without bit 15, and the
                                              test gives the same result.
============================================= ==============================================

Mutant figures of the sign-off runs (``--only lock,design,bench,coverage,mutants``):

=============================== ============ ================ ============ ================
Level                           All, before  Control, before  All, after   Control, after
=============================== ============ ================ ============ ================
top (``precoder``)              30 of 30     17 of 20         30 of 30     18 of 20
partition (``beam_partition``)  27 of 30     17 of 20         28 of 30     20 of 20
=============================== ============ ================ ============ ================

"Before" is the bench of the previous version, "after" adds the extra bench
with the internal assertions. The draw is the same, except where a mutant
that was proved equivalent or set aside before is now caught and so stays in
the draw instead of being replaced. At the top these are ``scan_en``
inverted at the SE pin of ``u_station0.u_gather_gate`` (equivalent before),
``'!row_rst_n'`` inverted in the enable of the same gate (equivalent before)
and ``macro_enable`` of ``u_beam2.u_coeff_o1`` stuck at 1 (set aside
before). In the partition it is ``macro_read[1]`` stuck at 1 in the macro
enable of the write buffer (set aside before). Each changes a clock gate or
macro pin and no output. Because they stay in the draw, the share caught by
the design's own bench alone, which is what counts at a release, falls at
the top from 100% to 93.3% of all mutants and from 85% to 80% of the control
mutants, and in the partition from 85% to 80% of the control mutants (90% of
all mutants, as before). All are still above the bars of 85% and 70%.

The release run (run 19) counts the design's own bench alone and draws as
the previous version did: 30 of 30 and 17 of 20 at the top, 27 of 30 and 17
of 20 in the partition, all above the bars. Its survivors are those of the two
tables above: at the top the write buffer of ``u_beam5``, the copy of SET and
the load of ``m_axis_tdata``; in the partition the reset terms of
``valid_stage``, ``beat_valid``, ``u_gate_partial`` and ``u_gate_row``, the
``scan_en`` inversion at the product gate, and bit 16 of the rounded sum.

The two survivors left in the partition are the reset term of
``valid_stage`` and bit 16 of the rounded sum, and at the top the copy of
SET and the load of ``m_axis_tdata``, all four in the table above.

The gate-level runs were not repeated for this version of the bench.

Stream error count
------------------

The register ECO of release 1.2 adds STREAM_ERRORS at 0x00B. Its bench
changes are part of the ECO's patch (``eco/stream_errors.patch``) and run from
the ECO's sign-off configuration, on the patched RTL and the ECO's netlist.
The register model keeps the count, so every read of 0x00B in every run is
compared with it. 0x00B is a listed register in ``test=registers`` and
``test=random``, so their writes to unlisted addresses leave it out. Every
write must now be acknowledged with ``reg_rdata`` zero.

The model counts a beat that fails the stream checks at the second edge after
its handshake and stops at 0xFFFF. A read returns the count as it stood before
the edge at which ``reg_ack`` rises. A write clears it at that edge, and a beat
counted at the same edge stays counted.

``test=error_count`` (72,133 cycles, 0.4 s) checks the following.

* The count is zero after reset and after clean vectors, with and without
  source gaps.
* A vector with one beat in error adds exactly one, whether that beat fails
  the beam, set or TLAST check alone, two of them or all three. Each case
  runs with and without source gaps.
* Several beats in error in one vector are each counted once. Beam 0 on
  another set adds 7, eight beats of beam 0 with TLAST add 8, a source
  that misses beam 3 adds 5 and one that repeats beam 5 adds 2. Beats
  discarded after an error or after reset add nothing.
* Writes of 0, all ones, 0x0000FFFF, 0xFFFF0000, 1, 0x80000000, 0x8 and a
  random value clear the count. Requests to the ten addresses one bit away
  and a STATUS write of all ones leave it as it is.
* A read includes a beat counted at the edge before its ``reg_ack`` rises
  and leaves out one counted at that edge.
* A clear meets a beat in error counted one edge before, at and one edge
  after the edge at which its ``reg_ack`` rises, from counts of 2, 3 and 4.
  The count must then read 0, 1 and 1. ``reg_ack`` of these writes must rise
  at the second edge after the first edge that samples ``reg_req`` high.
* A STATUS write of ``ERR_STREAM`` alone meets a beat in error that sets the
  bit one edge before, at and one edge after the edge at which its
  ``reg_ack`` rises. ``ERR_STREAM`` must then read 0, 1 and 1.
* 65,534 beats in error at one a cycle read 0xFFFE. The next reads
  0x0000FFFF, and the count stays there for 1,001 more beats.
* ERR_STREAM and ``reg_irq`` are set by a beat in error while the count is at
  0xFFFF, and a write to STREAM_ERRORS changes neither of them.
* After a reset with the count above 1,000, whose last beat in error is due
  to be counted after reset is asserted, a read raised in the first cycle
  after reset returns zero.

Each of these checks was seen to fail on RTL spoiled for it, for example a
count that wraps past 0xFFFF, a clear that loses the beat counted at its edge,
a clear that ignores the write, a count without reset, and a STATUS clear
that wins over a beat in error at its edge. In the ECO's
sign-off run of run 22, on the patched RTL and the ECO's netlist, the bench
passed all 15 runs, ``gatesim`` all 24, coverage passed, and the mutants
check passed with 93.3% of all mutants and 80.0% of control mutants killed by
the design's own bench; its two survivors (102 and 106) are those of the
release's draw (see Mutants). In release 1.2's ECO sign-off (run 24, at
commit 41bd007, before the STATUS case above was added) the bench passed 15
of 15 runs, ``gatesim`` 24 of 24, coverage passed, and the mutants check
killed 30 of 30 and 17 of 20 of control. No mutant of the draws so far falls in the
new counter lines, so the spoiled copies above are the counter's only test
of this kind. The ECO's design list holds twelve runs, the most that the
command takes, so ``test=held_request`` stands only in the ECO's extra bench.
The coverage and mutants checks run it there, but ``make bench-eco`` does not.

The reference model runs the stream checks beat by beat into its count, and
``make cases-check`` (in CI) holds the count that it gives for each single
fault of the interface's table, every missing and repeated beam and beam 0 on
another set, to that table. It fails, as it must, on a copy of the model that
no longer discards beats after a broken vector.

What the bench does not check
-----------------------------

* A report acknowledged between START and DONE may or may not reach the
  refresh, so the reports sent during a refresh repeat the current readback
  and cannot change D(k). Which value a refresh takes is not tested.
* A refresh outcome in the same cycle as a clear of its STATUS bit cannot be
  timed from the ports, so that rule is not tested for DONE and the refresh
  errors. For ``ERR_STREAM`` it is, in ``test=error_count``.
* ``scan_out`` is tied low in the RTL but carries the chains in the netlist,
  so the bench does not check it.
* The power_up runs stand as an extra bench in the sign-off configurations.
  They carry the simulator's plusargs for the start state, which in the
  design's list would also override the starts that the gate-level check
  chooses for each run. The bench check does not run them, the coverage and
  mutants checks do, and a release run counts neither. The mutant figures
  above also hold for the design's list alone, and its coverage is the 99.6%
  and 99.5% given above.
* The assertions on clock gate and macro pins stand only in the extra benches,
  because the design's bench may not reach inside the design. The bench check
  does not run them, the coverage and mutants checks do, and a release run
  counts neither. They also assume the reset depth of this version (6 edges
  from the pin to the row 0 partitions) and the instance names ``u_beamN``,
  ``u_gate_*`` and ``u_coeff_*``. A rename turns the partition gate and
  macro checks off for that instance without failing, so a rename must be
  followed here.
* The loop in ``test=during_refresh`` meets the copy of D(0) only because the
  copy falls at a fixed cycle of the refresh. If a change makes that cycle
  depend on the data, the run fails with ``no PILOT for beam 0 met the copy of
  D(0)`` and the loop must be revised.
* CYCLES is held to the measured refresh time within 10 cycles only, because
  the edges at which START takes effect and the pages swap lie inside the
  block.
* While reset is low the result port is only required to keep
  ``m_axis_tlast`` low. Its data are checked from the end of reset.

Own simulations beside the bench
--------------------------------

Two short benches of the project's own cover what the sign-off bench runs do
not.

================== ============================================================
Bench              What it checks
================== ============================================================
four-state reset   Icarus 13 on the RTL, X on every input that the interface
                   leaves free, reset held for the minimum 8 cycles. No output
                   is X or Z for 406 cycles after the release; STATUS and every
                   register but CHANNEL read without X; three vectors give
                   their 24 result beats. ``make four-state``; seen to fail
                   when the sticky STATUS bits lose their reset
                   (``make four-state-fails``: reg_irq unknown).
scan shift         Icarus on the final netlists with the platform's cell
                   models (run-time copies), scan_en high. Each chain is traced
                   through buffers, lockup latches and the partitions' chains,
                   its length and polarity checked against the flow's report,
                   and a pattern flushed through it. ``make scan-shift-*``;
                   seen to fail when one SI pin is moved to another chain
                   (``make scan-shift-fails``).
================== ============================================================

Results of this version: four-state PASS (1.2 s); scan shift PASS on the
partition's final netlist (4 chains of 386 flops, 3 s) and on a top netlist
written from the top's global-route database (8 chains of 2,392 flops, 848
of the top's and 1,544 of its partition's, 12 lockup latches in all, 2,648
shift cycles, 3 min), since the top's final netlist has not been made yet. The
shift has no clock skew: it proves connectivity, length and polarity, and
timing in the shift mode is for sign-off.
