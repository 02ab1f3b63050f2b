Precoder interface
==================

The precoder takes one symbol stream of eight beams in two polarizations,
multiplies each 16-symbol vector by a 16x16 complex matrix and sends the
result out as a second stream in beam order. A host loads the channel matrix
and the polarization reports through a 32-bit register port, and the block
computes the matrix itself. Everything below is seen at the ports of
``precoder``. All ports are synchronous to ``clk`` and registered at the pin.
The ``reg_ack`` and ``reg_rdata`` registers also take the ``rst_n`` pin
itself, so both are low from the first edge that samples ``rst_n`` low and
keep their value until then (see Reset).

Ports
-----

=================== ===== ===== ==========================================
Port                Dir   Width Description
=================== ===== ===== ==========================================
``clk``             in    1     core clock, 888.8 ps in the functional mode
``rst_n``           in    1     synchronous reset, active low
``s_axis_tvalid``   in    1     symbol stream, AXI4-Stream
``s_axis_tready``   out   1
``s_axis_tlast``    in    1     high with beam 7
``s_axis_tdata``    in    40    ``{V_Q, V_I, H_Q, H_I}``, 10 bits each
``s_axis_tuser``    in    8     ``{set[4:0], beam[2:0]}``
``m_axis_tvalid``   out   1     result stream, AXI4-Stream without TREADY
``m_axis_tlast``    out   1     high with beam 7
``m_axis_tdata``    out   48    ``{V_Q, V_I, H_Q, H_I}``, 12 bits each
``m_axis_tuser``    out   8     ``{set[4:0], beam[2:0]}``
``reg_req``         in    1     register request
``reg_we``          in    1     1 for a write
``reg_addr``        in    10    word address
``reg_wdata``       in    32
``reg_rdata``       out   32    valid while ``reg_ack`` is high after a read
``reg_ack``         out   1
``reg_irq``         out   1     high while STATUS holds a done or error bit
``scan_en``         in    1     0 in the functional mode, 1 in scan shift
``scan_in``         in    8     scan chain inputs
``scan_out``        out   8     scan chain outputs
=================== ===== ===== ==========================================

The scan ports are declared in the RTL. Their chains are stitched by the
flow, so ``scan_out`` is tied low in the RTL and ``scan_in`` is unread there.

Number formats
--------------

All values are two's complement. A complex value is a pair of equal-width
fields, I in the low half and Q in the high half.

=========================== ====== ============ =================
Quantity                    Bits   Fraction     Range
=========================== ====== ============ =================
input symbol, I or Q        10     9            [-1, 1)
output symbol, I or Q       12     9            [-4, 4)
coefficient, I or Q         16     14           [-2, 2)
channel element, I or Q     16     14           [-2, 2)
pilot report element, I, Q  16     14           [-2, 2)
ALPHA, SCALE (unsigned)     16     14           [0, 4)
=========================== ====== ============ =================

Symbol stream
-------------

A vector is eight beats in beam order 0 to 7, each beat carrying one input
beam ``k`` as the pair ``xH(k) = H_I + j H_Q`` and ``xV(k) = V_I + j V_Q``.
The set in TUSER selects one of 32 coefficient sets, and all eight beats of a
vector carry the same set. ``s_axis_tlast`` is high with beam 7 and low
otherwise.

The output beam ``b`` of a vector is

.. code-block:: text

   yH(b) = sum over k of  P(b,k)[0][0] xH(k) + P(b,k)[0][1] xV(k)
   yV(b) = sum over k of  P(b,k)[1][0] xH(k) + P(b,k)[1][1] xV(k)

where ``P(b,k)`` is the 2x2 complex block of the active page of the vector's
set. Each complex product is exact (27 bits), the sums are exact (31 bits),
and each output field is then rounded and saturated:

.. code-block:: text

   out = saturate_12( (acc + 2^13) >>> 14 )

that is, round half up at 14 dropped bits and clamp to [-2048, 2047].
A set that has not been refreshed since reset gives zero on every field.

The result stream carries the eight output beams of a vector on eight
consecutive cycles in beam order. ``m_axis_tuser`` carries the vector's set
and the output beam, and ``m_axis_tlast`` is high with beam 7. There is no
TREADY, so the receiver takes every beat. While ``m_axis_tvalid`` is low,
``m_axis_tdata`` and ``m_axis_tuser`` hold the last beat sent and
``m_axis_tlast`` is low. After reset they are zero until the first beat.

Rate and latency
~~~~~~~~~~~~~~~~

``s_axis_tready`` stays high outside reset, so the block takes one beat a
cycle and one vector every 8 cycles. The latency is 15 cycles. It is counted
from the rising edge at which beam 7 is handshaken to the rising edge at
which the first output beat of that vector is first sampled with
``m_axis_tvalid`` high. The specification's limit is 20 cycles.

Stream checks
~~~~~~~~~~~~~

The block keeps its own beat counter and compares each beat with it. A beat
is in error when its TUSER beam differs from the counter, when its set differs
from the set of the vector's first beat, or when TLAST is high on any beam but
7 or low on beam 7. A beat in error sets ``ERR_STREAM`` and is still used, in
the counter's place and with the first beat's set, so the vector is always
finished on the counter and always gives eight output beats. After a vector
that held an error, beats are taken (TREADY stays high) and discarded without
effect until one carries beam 0, which starts the next vector. After reset,
beats are discarded in the same way until one carries beam 0.

A beat missing from the source therefore ends the vector one beat late, with
an error, and costs the following vector, whose beam 0 was used inside the
broken one. A repeated beat does the same.

Page selection
~~~~~~~~~~~~~~

Every set has an active page and a shadow page. The page is looked up once,
when beam 0 of a vector is handshaken, and all eight beats use it, however
long the source pauses inside the vector. A refresh writes the shadow page of
its set and then swaps the pages. The swap applies to vectors whose beam 0 is
handshaken after it. While a vector has taken beam 0 but not beam 7, the
block holds back every coefficient write to that vector's set and page, so a
vector never mixes the coefficients of two refreshes.

Seen from outside: a vector whose beam 7 was handshaken before the START
write that began a refresh uses the old coefficients, a vector whose beam 0 is
handshaken after a STATUS read that shows BUSY low uses the new ones, and a
vector in between uses one of the two entirely. Which one is free.

Register port
-------------

The port uses a four-phase handshake. The host drives ``reg_addr``,
``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until
``reg_ack`` rises. ``reg_ack`` then stays high, with ``reg_rdata`` valid on a
read, until ``reg_req`` is seen low. The host lowers ``reg_req`` and may raise
it again for the next request only after ``reg_ack`` has fallen. Each request
takes effect exactly once. ``reg_ack`` rises at least 2 cycles after
``reg_req``, and a request that must wait (see below) keeps ``reg_ack`` low
until it can be taken. ``reg_rdata`` is zero while ``reg_ack`` is low.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of an unlisted address return zero and
writes to it are acknowledged and ignored. Bits outside a register's fields
read as zero, and a write to a read-only register or bit is acknowledged and
ignored.

=============== ============= ===== =====================================================
Address         Name          Acc.  Content
=============== ============= ===== =====================================================
0x000           ID            R     0x50524331
0x001           CONTROL       W     bit 0 START: write 1 to start a refresh. Reads 0.
0x002           STATUS        R/W1C see below
0x003           SET           RW    bits 4:0, the set that a refresh writes
0x004           ALPHA         RW    bits 15:0, regularization, unsigned, 14 fraction bits
0x005           SCALE         RW    bits 15:0, power scale, unsigned, 14 fraction bits
0x006           SHIFT         RW    bits 2:0, the tracker's smoothing shift s
0x007           CYCLES        R     bits 15:0, cycles taken by the last refresh that committed, stops at 0xFFFF
0x008           ACTIVE        R     active page of each set, bit n for set n
0x009           VALID         R     bit n is 1 once set n has been refreshed
0x00A           PILOT         W     bits 2:0, beam k: applies the held report to D(k). Reads 0.
0x00B           STREAM_ERRORS R/WC  bits 15:0, beats in error since reset or the last write (release 1.2 on)
0x00C - 0x00F   REPORT        RW    report elements R00, R01, R10, R11 as {Q, I}
0x010           DEPOL_VALID   R     bit k is 1 once beam k has had a report
0x020 - 0x03F   DEPOL         R     D(k) element e at 0x020 + 4k + e, as {Q, I}
0x100 - 0x1FF   CHANNEL       RW    channel element (i, j) at 0x100 + 16i + j, as {Q, I}
=============== ============= ===== =====================================================

All registers reset to zero except ID. ``reg_irq`` is high while any of
STATUS bits 7 to 2 is set.

STATUS bits:

=== ============== ======================================================
Bit Name           Meaning
=== ============== ======================================================
0   BUSY           a refresh is running (read only)
1   LOADED         all 256 channel elements written since the last start
2   DONE           a refresh has committed its set (sticky)
3   ERR_STREAM     a beat failed the stream checks (sticky)
4   ERR_ACCESS     a request was refused while a refresh ran (sticky)
5   ERR_SINGULAR   a pivot or a D(k) was below the determinant floor (sticky)
6   ERR_OVERFLOW   a value left its range during a refresh (sticky)
7   ERR_UNLOADED   START with LOADED low (sticky)
=== ============== ======================================================

Writing 1 to a sticky bit clears it, at the rising edge at which the write's
``reg_ack`` rises. When an event sets a bit in the same cycle as a write
clears it, the bit stays set.

Stream error count
~~~~~~~~~~~~~~~~~~

STREAM_ERRORS is added to the released top by the register ECO of release
1.2. In release 1.1 and before, 0x00B is unlisted.

The register counts the beats in error, as the stream checks define them, one
for each such beat however many of its checks fail. Beats that the block
discards are not counted, since they are not checked. The count is zero
after reset, stops at 0xFFFF, and is read in bits 15:0 with zero in bits
31:16. A write of any value is acknowledged, reads back zero in ``reg_rdata``
as every write does, and clears the count. ``ERR_STREAM`` and ``reg_irq``
behave as before, whatever the count or its clear.

The count is of beats that the checks flag, not of faults in the source. One
fault between good vectors adds the following:

========================================= ============
Fault in the source                       Count added
========================================= ============
beam k missing                            8 - k
beam k repeated, k below 7                7 - k
beam 7 repeated                           8
beam 0 on another set than beams 1 to 7   7
========================================= ============

A read and the write that clears the count are two requests, so beats counted
between them are lost. With the read's ``reg_ack`` at edge A, the clear comes
at edge A + 5 at the earliest, and beats counted at edges A to A + 4 are in
neither the value read nor the new count.

The change keeps ID and every other register as released, so software cannot
tell release 1.2 from 1.1 by its registers. A read of 0x00B returns zero on
release 1.1, and on release 1.2 until a beat fails its checks.

Both events fall on rising edges that can be named at the ports:

* A beat in error is counted at the second rising edge after the one at which
  it is handshaken, the edge at which it sets ``ERR_STREAM``.
* A write to STREAM_ERRORS clears the count at the rising edge at which
  ``reg_ack`` rises, the second after the first edge that samples
  ``reg_req`` high (the third when that edge is the first that samples
  ``rst_n`` high).
* A read returns the count as it stood just before the edge at which
  ``reg_ack`` rises.

When a beat in error is counted at the edge of a clearing write, it is
counted after the clear, so the count is 1 after that edge.

Refresh
-------

A refresh computes a new coefficient set from the channel matrix H in the
CHANNEL window, ALPHA, SCALE and the depolarization matrices D(k). The 16x16
matrix is taken as 8x8 blocks of 2x2, block (i, k) holding rows 2i, 2i+1 and
columns 2k, 2k+1. The set written is

.. code-block:: text

   P(b,k) = SCALE * inverse(H + ALPHA I)(b,k) * inverse(D(k))

with every field rounded and saturated to the coefficient format. The exact
arithmetic, including the determinant floor and the ranges that are checked,
is that of the reference model and is given in the arithmetic notes.

The sequence is:

1. The host writes all 256 CHANNEL elements, in any order, which sets LOADED.
2. It writes SET, ALPHA and SCALE, in any order.
3. It writes CONTROL.START. The block copies SET, ALPHA and SCALE at that
   moment and uses only the copies, clears LOADED and sets BUSY.
4. The block copies each D(k) in one cycle, inverts the matrix, writes the
   shadow page of the set and swaps the pages. It then clears BUSY and sets
   DONE, and CYCLES gives the refresh's length. The specification's limit is
   8,000 cycles from the START write to DONE.

CYCLES counts the clock edges from the one at which the START write takes
effect to the one at which the page swap is applied. The bench measures from
the rising edge of ``reg_req`` to the first cycle with ``reg_irq`` high,
3 cycles more than CYCLES.

A coefficient write waits while a vector paused in mid-stream uses the
set's shadow page (see Page selection), so a refresh that meets such a pause
is longer by the pause. The limit of 8,000 cycles applies to a source that
does not pause inside a vector of the set being refreshed.

The engine copies the D(k) after its elimination passes, beam 0 first. A
report whose PILOT write was acknowledged before START is always used, one
acknowledged after DONE never is, and for one in between which value the
refresh uses is free. A refused START changes neither LOADED nor the
CHANNEL window.

A refresh consumes the channel matrix. The CHANNEL window is the engine's
working memory, so after START its content is unspecified, and it must be
loaded again in full before the next START.

If a pivot block or a D(k) has ``|det|^2`` below the floor, or any checked
value leaves its range, the refresh stops, sets ERR_SINGULAR or ERR_OVERFLOW,
clears BUSY and leaves the set's pages and VALID bit as they were. DONE is
not set. Saturation of a final coefficient is not an error.

Requests that meet a refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ===============================================
Request while BUSY                  Outcome
=================================== ===============================================
CONTROL.START                       refused, acknowledged, ERR_ACCESS set
CHANNEL read or write               refused, acknowledged, ERR_ACCESS set, read data 0
SET, ALPHA, SCALE write             taken; the running refresh keeps its copies
PILOT for a beam being copied       waits with ``reg_ack`` low until the copy ends
PILOT for any other beam            taken
any other request                   taken
=================================== ===============================================

START with LOADED low is refused, acknowledged, and sets ERR_UNLOADED. When
BUSY is also high, both ERR_ACCESS and ERR_UNLOADED are set.

Depolarization tracker
----------------------

Each beam has a 2x2 complex polarization matrix D(k). A pilot report is four
complex values R00, R01, R10, R11, written to REPORT and applied by a write of
the beam number to PILOT. The first report of a beam after reset loads D(k)
directly. Each later report moves D(k) towards it:

.. code-block:: text

   D(k) = D(k) + (R - D(k)) >>> s

on each field, where the state holds 7 more fraction bits than the report
(23 bits a field), R is aligned to it, and ``>>>`` is an arithmetic shift
(rounding towards minus infinity). SHIFT gives s, 0 to 7. DEPOL reads each
field rounded half up to the report format and saturated. A beam without a
report reads as the identity (R00 = R11 = 1.0, the others 0) and the engine
uses the identity for it. The ``reg_ack`` of a PILOT write rises when the
last of the four elements is one cycle from being written, and the register
port takes no new request for two cycles after that, so every later request
sees the new D(k).

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. It must be held low for at
least 8 consecutive cycles, which is longer than the depth of the reset
registers that carry it through the block. Reset may be asserted at any time,
in mid-traffic or in mid-refresh.

During reset and after it:

* ``s_axis_tready`` and ``reg_ack`` are low from the first edge at which
  ``rst_n`` is sampled low, so no beat or request is taken while any logic
  behind the port is in reset.
* ``s_axis_tready`` rises no later than 8 cycles after the first edge at which
  ``rst_n`` is sampled high, and stays high from then on.
* A request raised in the first cycle after reset waits with ``reg_ack`` low
  until the register port leaves reset, and is then taken once.
* A request whose ``reg_ack`` rose before reset is not taken again: the port
  waits with ``reg_ack`` low until its ``reg_req`` has been seen low. After
  power-up the port may ignore a request until ``reg_req`` has been seen low
  once.
* ``m_axis_tvalid`` and ``reg_irq`` are low within 8 cycles of the first edge
  at which ``rst_n`` is sampled low, and stay low until new results arrive.
  In those cycles the beats of a vector in flight may still come out, so its
  output can end at any beam without ``m_axis_tlast``.
* Every register reads its reset value, every set reads as not refreshed, and
  every beam of the tracker reads as the identity. The content of the CHANNEL
  window is unspecified after reset, and LOADED is low. A running refresh is
  abandoned without a commit. The first vector after reset starts at the first
  beat that carries beam 0.
* A beat handshaken before reset but not yet sent out is lost. The source
  counts beats by handshake, so it sees the loss at the port.

Scan
----

With ``scan_en`` high the flip-flops form eight chains from ``scan_in`` to
``scan_out``, shifted at up to 100 MHz. The chain lengths are given by the
flow's scan report. ``scan_en`` must be low in the functional mode.
