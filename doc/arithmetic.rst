Arithmetic of the precoder
==========================

This note gives the exact arithmetic of the three computing units: the beam
partition, the depolarization tracker and the update engine. The reference
model (``model/precoder.py``) implements it with plain integers, and the RTL
must agree with it bit for bit. The test cases in ``tests/cases`` are written
by ``model/make_cases.py`` from the same model.

All values are two's complement. A complex value is a pair of equal fields, I
and Q. "Round" always means round half up, ``(x + 2^(n-1)) >>> n`` for ``n``
dropped bits, applied to I and Q separately.

Beam partition
--------------

Each complex product of a 16-bit coefficient (14 fraction bits) and a 10-bit
symbol (9 fraction bits) is exact in 27 bits. The sixteen products of an
output field are summed exactly in 31 bits, and the sum is rounded at 14
dropped bits and saturated to 12 bits (9 fraction bits).

Depolarization tracker
----------------------

Each field of D(k) is 23 bits with 21 fraction bits, seven more than a report.
A report element ``R`` is aligned as ``R << 7``. The first report of a beam
loads D(k). Each later one computes, per field,

.. code-block:: text

   D = D + ((R << 7) - D) >>> s

which cannot leave the 23-bit range, because the result lies between D and
the aligned report. A readback rounds at 7 dropped bits and saturates to 16
bits. A beam without a report reads as the identity.

With ``s = 6`` a report that sits a few LSB above D still moves it, because
the difference keeps its 7 extra bits. The ``tracker`` case shows this: a
steady offset of 40 LSB moves D by 8 LSB in 15 reports. We computed with the
model that 219 reports after the first bring every field within 1 LSB of the
report.

Update engine
-------------

The engine computes

.. code-block:: text

   P(b,k) = round16( A^-1(b,k) * T(k) ),   A = H + alpha I,   T(k) = scale * D(k)^-1

in three steps: eight elimination passes that invert A in place, one small
inverse per beam for T(k), and a final pass.

Formats
~~~~~~~

=========================== ====== ======== ============= =========================================
Quantity                    Bits   Fraction Range         Note
=========================== ====== ======== ============= =========================================
matrix element, I or Q      21     17       [-8, 8)       also det, pivot inverse, pivot row, T(k)
reciprocal 1/det, I or Q    21     16       [-16, 16)     also scale/det of a D(k)
\|det\|^2                   42     34       [0, 128)      exact, never rounded
product of two elements     43     34                     exact, three real multipliers
accumulator                 44     34                     exact sum of at most two products and a base
coefficient, I or Q         16     14       [-2, 2)       saturated
=========================== ====== ======== ============= =========================================

H (14 fraction bits) enters the matrix format by a left shift of 3, and D(k)
the same way. ALPHA is added to the I field of every diagonal element when
pass 0 reads it. The sum stays below 6, so it always fits. The macro word
holds the I field in bits 20:0 and the Q field in bits 52:32, and the other
bits are written as zero.

We chose the widths from ``python3 model/accuracy.py --sweep --trials 1000``
(the table below). Integer bits come from the largest intermediate element
seen over realistic channels, 6.4, so the range is [-8, 8). Three integer bits
refused 11 of 1,000 channels. The fraction is the smallest that keeps
nearly every coefficient within 1 LSB of double precision: 17 bits give one
element in 13,000 above 1 LSB and none above 2 LSB, and one bit less gives
thirty times as many. Each bit costs about 64 flip-flops in the pivot row and
a bit in every multiplier, so we stopped at 17.

The reciprocal has the same 21 bits, with four integer bits. That sets the
determinant floor: the engine accepts a pivot when ``|det|^2 > 2^-8``, that is
``|det| > 1/16``, so every component of 1/det stays below 16.

Elimination pass
~~~~~~~~~~~~~~~~

Pass ``k`` (0 to 7) takes the 2x2 pivot block ``a, b, c, d`` at block (k, k)
and computes, in this order:

#. ``det = round(a d - b c)`` at 17 dropped bits, range checked.
#. ``q = |det|^2``, exact, as the imaginary part of ``det * (det_Q + j det_I)``.
#. If ``q <= 2^26`` (``2^-8`` with 34 fraction bits) the pivot is singular.
#. ``1/det`` by two divisions, ``I = floor(|det_I| 2^33 / q)`` and
   ``Q = floor(|det_Q| 2^33 / q)``, then the sign of ``det_I`` is given to
   ``I`` and the opposite sign of ``det_Q`` to ``Q``. The quotient is below
   2^20 whenever ``q > 2^26``, so it needs no check.
#. The pivot inverse ``d/det, -b/det, -c/det, a/det``, each rounded at 16
   dropped bits and range checked. The negation is applied to the exact
   product, before rounding.
#. The scaled pivot row ``S(m, j) = round(Pinv(m,0) A(2k,j) + Pinv(m,1) A(2k+1,j))``
   at 17 dropped bits, range checked, for the 32 elements of block row k.
   In the pivot block column, S is the pivot inverse itself.
#. Every other row ``r`` becomes
   ``round((A(r,j) << 17) - A(r,2k) S(0,j) - A(r,2k+1) S(1,j))``, range
   checked, where ``A(r,j)`` is taken as zero in the pivot block column.
   Block row k becomes S.

After eight passes the matrix holds the inverse of A. No pivoting is done, so
a singular leading block stops the refresh even when A is invertible.

Depolarization and final pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each beam, D(k) goes through the same steps 1 to 4, with the same floor.
The reciprocal is then multiplied by SCALE, ``w = round(scale/det)`` at 14
dropped bits and range checked in the reciprocal format, and
``T(k) = adj(D(k)) w`` as in step 5.

The final pass computes, for every output beam ``b``, input beam ``k``, row
``r`` and column ``c``,

.. code-block:: text

   P(b,k)[r][c] = saturate16( round( A^-1(2b+r,2k) T(k)[0][c] + A^-1(2b+r,2k+1) T(k)[1][c] ) )

at 20 dropped bits. Saturation here is not an error.

Errors
~~~~~~

The refresh stops at the first error in the order above: passes 0 to 7, then
the beams 0 to 7. A value that does not fit its field before it is truncated
(det, 1/det times scale, a pivot inverse, a pivot row element, T(k) or a matrix
write) is an overflow. A floor check that fails is singular. The pivot
``diag(1, 0.07)`` passes the floor (``|det|^2`` = 0.0049) but has an inverse
element of 14.3, outside [-8, 8), which only the range check catches. Either
error leaves the set's pages unchanged.

Measured accuracy
-----------------

``python3 model/accuracy.py --sweep --trials 1000`` draws 1,000 realistic
refreshes: a 16x16 channel with co-polar gains of 0.7 to 1.0, cross-polar
leakage of 0.02 to 0.1, cross-beam interference of 0.05 to 0.3 that falls by
four for each further neighbour, alpha from 0.01 to 0.5, D(k) near the
identity and a scale that keeps the largest coefficient below 1.0. Errors are
in coefficient LSB against the double-precision result, saturated the same
way, over 512,000 fields.

====== ========== ======== ========= ============== ========
Field  Fraction   Refused  Max error Above 1 LSB    RMS
====== ========== ======== ========= ============== ========
18     14         0        12.2      1.2e-1         0.700
19     15         0        7.98      2.3e-2         0.431
20     16         0        2.41      2.2e-3         0.330
**21** **17**     **0**    **1.71**  **7.6e-5**     **0.300**
22     18         0        0.98      0              0.292
24     20         0        0.64      0              0.289
21     18         11       1.17      9.9e-6         0.294
====== ========== ======== ========= ============== ========

The RMS floor of 0.289 LSB is the final rounding alone. The last row has only
three integer bits, and its refusals are overflows.
