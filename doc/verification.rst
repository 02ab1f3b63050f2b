Verification
============

The precoder is verified at its ports by one self-checking testbench,
``precoder_tb`` in ``tb/``. We wrote it from the interface specification, the
plan and the design review, without reading the RTL beyond the port list of
``precoder``. Verilator builds it once, and the sign-off command runs it once
for each test below with the functional clock of 888.8 ps.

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
* ``s_axis_tready`` is high outside reset, low from the edge after the one
  that first samples ``rst_n`` low, and high again no later than 8 cycles
  after release.
* ``reg_ack`` rises at least 2 cycles after ``reg_req`` and only for a raised
  request, stays high until ``reg_req`` falls, and falls within 8 cycles
  after it. ``reg_rdata`` is zero while ``reg_ack`` is low and does not
  change while it is high after a read.
* Every read is compared with the register model. Bits that the model cannot
  know at that moment are masked: BUSY and the outcome bits while a refresh
  runs, ERR_STREAM for 40 cycles after a malformed beat, CYCLES before it has
  been read once, and channel elements not written since reset or START.
* ``reg_irq`` may rise only while an event that sets a STATUS bit is open
  (a refresh, a START, a refused channel access, a malformed beat) and may
  fall only after a STATUS write that clears a bit or in reset. Three cycles
  after each STATUS read it must agree with bits 7 to 2.

Two small monitor modules hold the protocol rules as assertions:
``result_stream_monitor`` (beats of a vector on consecutive cycles with one
set, TLAST exactly with beam 7) and ``register_protocol_monitor`` (the
four-phase handshake). The register host randomizes its timing. It holds
``reg_req`` for 0 to 47 cycles after ``reg_ack``, raises the next request
in the cycle in which ``reg_ack`` is seen low, and changes ``reg_addr``,
``reg_wdata`` and ``reg_we`` as soon as ``reg_ack`` has risen. The symbol
source drives random values on ``s_axis_tdata``, ``s_axis_tuser`` and
``s_axis_tlast`` while ``s_axis_tvalid`` is low.

Reference cases
---------------

The model writes eight cases to ``tests/cases``. For each case the bench
applies the pilot reports, compares its tracker model with the case's
``depol`` file, loads the channel matrix (in order or shuffled), writes SET,
ALPHA and SCALE, and runs the refresh. It then sends the case's 16 vectors.
The bench computes their results from the ``coeff`` file with its own
arithmetic and also compares them with the case's ``stream`` file, so the
bench and the model check each other as well as the block.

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
                           identity, basic and saturate are refreshed     for power
                           into sets 0, 9 and 17. Vectors that start
                           during a refresh of their set may use either
                           set. Prints the three figures.
``test=refresh``           identity, basic, saturate and depol, each      DR6 saturation, DR8,
                           followed by its stream, then all sets          case basic
                           together. STATUS, ``reg_irq``, CYCLES, ACTIVE,
                           VALID and SET after each refresh.
``test=errors``            identity on set 7, then singular_pivot and     DR6, refusals,
                           overflow on set 7 (no commit, error bit,       ERR_UNLOADED
                           ``reg_irq``, identity still used). START and
                           CHANNEL read and write while BUSY. START
                           without a reload after a refresh, and after
                           255 of 256 elements. singular_depol after a
                           reset.
``test=registers``         Reset values of all 1024 addresses, patterns   DR1, register map
                           and walking ones on every read-write register,
                           writes to read-only registers and to every
                           unlisted address one bit away from a single
                           register or from either end of DEPOL and
                           CHANNEL, W1C, a START held for 60 cycles taken
                           once, a PILOT held for 45 cycles applied once,
                           PILOT writes back to back, long-held reads.
``test=during_refresh``    While basic is refreshed into set 9: writes of DR5
                           SET, ALPHA and SCALE, identity pilot reports
                           to every beam, CHANNEL writes and reads
                           (refused). The committed set must equal
                           basic's, and SET keeps the last value written.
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
                           once in each beam of a vector, with a register
                           request raised in the first cycle after it.
                           Reset while a request is held. Reset 1,500
                           cycles into a refresh (no commit, all sets
                           invalid, no late DONE), then a new refresh.
``test=paused_vector``     Beams 0 to 3 on set 5, pause, a refresh of set page selection (second
                           5 commits, a second refresh of set 5 starts    review)
                           and must not finish, the vector resumes and
                           must use the first matrix entirely, then the
                           second refresh completes.
``test=random``            Two runs, with ``+seed=1`` and ``+seed=2``.    random traffic
                           Random gaps on the stream, three sets,
                           malformed vectors, 400 random register
                           requests of every kind and one reset at a
                           random point.
========================== ============================================== ======================

DR4 is covered by the gate-level runs of the sign-off command, which start
from random and all-ones states and repeat every run above. DR9 and DR10 are
not bench matters.

Results
-------

We ran the bench on the RTL with
``signoff run signoff/precoder.toml --only design,bench``. Every run passes,
and the eleven runs together simulate in under 3 seconds on one core.

======================== ======== ============ ==============
Run                      Cycles   Result beats Register reads
======================== ======== ============ ==============
``test=workload``        30,670   30,592       211
``test=refresh``         38,875   1,112        345
``test=errors``          45,671   7,200        426
``test=registers``       28,533   144          1,643
``test=during_refresh``  18,705   9,120        194
``test=tracker``         18,282   128          242
``test=stream_errors``   11,886   944          105
``test=reset``           32,049   22,565       355
``test=paused_vector``   28,786   136          151
``test=random +seed=1``  14,045   2,956        329
``test=random +seed=2``  13,766   3,016        322
======================== ======== ============ ==============

================== ======== ===================
Figure             Measured Limit
================== ======== ===================
cycles_per_vector  8.000    8
latency_cycles     15       20
refresh_cycles     6,239    8,000
================== ======== ===================

The refresh time is counted from the cycle in which ``reg_req`` of the START
write is raised to the first cycle with ``reg_irq`` high. CYCLES reads 6,236
for the same refreshes. A refresh that starts while a vector on the shadow
page of its set is paused takes longer (8,017 cycles in
``test=paused_vector``), because its writes wait for that vector.
After each reset of 8 cycles ``s_axis_tready`` is sampled high 6 edges after
the first edge that samples ``rst_n`` high.

``signoff run signoff/precoder.toml --only coverage,mutants`` passes. The
runs reach every line and branch of the RTL except the branch in which a
PILOT waits (the four-phase handshake leaves too little time for a second
report to meet a running one, and a copy of D(k) lasts one cycle), two default
case arms and two of the engine's three overflow checks, which no case
reaches. Of the mutants, 29 of 30 over all modules and 15 of 20 in control
logic are caught. The survivors are a bit of a partial product in the
engine's multiplier, ``m_axis_tdata`` changing while ``m_axis_tvalid`` is
low (which the interface leaves open), and four control mutants whose effect
no run reaches: two decodes in the register port, the busy condition on the
engine's copy of SET (the register port starts the engine only when it is
idle) and the hold flag of one partition's write buffer.
The gate-level runs on the synthesized netlist passed from three random
starts and from all ones. The final netlist did not exist yet.

What the bench does not check
-----------------------------

* The specification does not say what a PILOT read returns, so the bench
  masks it.
* A DEPOL read during the four cycles of a report's update, and a REPORT or
  SHIFT write during them, have no stated outcome. The host waits four cycles
  after every PILOT write before its next request.
* The moment at which the engine copies D(k) is not visible at the ports, so
  the reports sent during a refresh are identity reports that do not change
  D(k).
* A stream error or refresh outcome in the same cycle as a clear of its STATUS
  bit cannot be timed from the ports, so that rule is not tested.
* ``scan_out`` is tied low in the RTL but carries the chains in the netlist,
  so the bench does not check it.
* ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are not checked
  while ``m_axis_tvalid`` is low, because the interface does not define them
  there.
* CYCLES is held to the measured refresh time within a few cycles only,
  because the interface does not fix the cycles at which the count starts and
  stops.
