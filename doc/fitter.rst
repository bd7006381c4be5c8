Fitter and fusion
=================

The fitter turns each finished histogram bank into one result row per lane.
For every pattern it forms the two tail distributions, converts each tail
point to Q through a log2 and an inverse-Q table, and fits Q against voltage
by least squares. The fusion then sums the fitted tails on either side of
each eye, weighted by the patterns' hit counts, and finds by bisection the
voltages at which the summed tails meet each of the four BER targets. All
arithmetic is integer, so the Python model ``model/fit.py`` gives every
result row bit for bit, and this section defines each step exactly enough
for you to write that model again.

The module is ``eom_fitter`` (instance ``u_fitter``). It contains the
fusion ``eom_fusion``, one shared multiply-accumulate ``eom_mac``, a log2
unit ``eom_log2``, a sequential divider ``eom_divider`` and four ROMs
``eom_qtable_*``. It runs on ``core_clk`` and has no clock crossing of its
own.

Interface
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and the synchronous, active-high core reset from the
       top's reset tree.
   * - ``start``
     - in
     - Pulse: the fit bank is ready. Taken only while the fitter is idle.
   * - ``start_bank``
     - in
     - The fit bank. The top routes ``hist_req`` to this bank, so the fitter
       itself does not use it.
   * - ``start_phase[4:0]``
     - in
     - Phase of the dwell. Lane i's result row is ``start_phase * 8 + i``.
   * - ``start_lanes[7:0]``
     - in
     - Lanes to fit. Other lanes are neither read nor written.
   * - ``start_flags[47:0]``
     - in
     - Lane i's six dwell flags at ``[6i+5:6i]``, in the order of the result
       row.
   * - ``ber_target[63:0]``
     - in
     - ``BER_TARGET<k>`` at ``[16k+15:16k]``.
   * - ``done``
     - out
     - Pulse: every row of every lane in ``start_lanes`` has been read and
       cleared, and their result rows written. The bank is released.
   * - ``hist_req``, ``hist_write``, ``hist_lane[2:0]``, ``hist_row[7:0]``
     - out
     - One request a cycle to the fit bank of ``hist_lane``: a read, or with
       ``hist_write`` a write of zero. Held until ``hist_grant``.
   * - ``hist_grant``
     - in
     - The request was taken in this cycle.
   * - ``hist_rvalid``, ``hist_rdata[127:0]``
     - in
     - Read data of the oldest outstanding read. Reads return in order. The
       fitter relies on ``hist_rvalid`` alone, never on a latency.
   * - ``result_req``, ``result_row[7:0]``, ``result_data[255:0]``
     - out
     - One result row, held until ``result_grant``.
   * - ``result_grant``
     - in
     - The write was taken in this cycle.

``start_phase``, ``start_lanes``, ``start_flags`` and ``ber_target`` are
copied at ``start``, so the top may change them while the fit runs.

Operation
---------

The lanes in ``start_lanes`` are fitted one after the other, lane 0 first.
``ROWS_PER_PATTERN = N_BINS / 4`` is the number of rows of one pattern, and
pattern p holds rows ``p * ROWS_PER_PATTERN`` and up. For each lane the
fitter:

1. reads every row of the bank and adds all counts into the lane total
   ``N``,
2. takes the current levels c = 0 to 3 in turn, and for each the previous
   levels r = 0 to 3, so pattern ``p = 4r + c``, and for that pattern

   a. reads its rows and adds their counts into the pattern total ``n``,
   b. if c is 1 to 3, reads its rows again and fits the lower tail,
   c. if c is 0 to 2, reads its rows again and fits the upper tail,

   clearing each row right after it is read in the pattern's last pass,
3. after the four patterns of level c, fuses the upper contour of eye
   c - 1 (if c is 1 to 3) and then the lower contour of eye c (if c is 0 to
   2), at all four targets,
4. writes the lane's result row.

``done`` follows the last lane's result row. If ``start_lanes`` is zero,
``done`` comes about ten cycles after ``start``. Only the tails that some
contour uses are fitted: the lower tail of level 0 and the upper tail of
level 3 lie outside every eye.

Totals are read back to back, one request a cycle. A tail pass reads one row,
waits for its data, writes the clear if it is the last pass, and steps
through the row's four bins, one every second cycle, before it asks for the
next row. The table gives the cycles that eight lanes took in the unit
testbench, with read data two cycles after the grant.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``N_BINS``
     - Every request granted at once
     - Four requests in ten granted
   * - 24
     - 37,200
     - 41,300
   * - 32
     - 43,400
     - 48,800
   * - 40
     - 48,400
     - 55,300
   * - 56
     - 57,300
     - 67,000

A dwell of 2^16 words lasts about 110,000 core cycles, so the fit of one
phase finishes during the next dwell.

Tail points
-----------

All counts and sums of counts are unsigned and kept modulo 2^32. A dwell
holds at most 2^30 hits a lane, so within that bound nothing wraps.

For a pattern with counts ``h[0..N_BINS-1]`` and total ``n``, the boundary
b (1 to ``N_BINS - 1``) lies between bins b - 1 and b. Its tail counts are

* lower tail: ``T = h[0] + ... + h[b-1]``,
* upper tail: ``T = (n - (h[0] + ... + h[b-1])) mod 2^32``.

Boundary b is a point of a tail when ``T >= 16`` and ``2 * T <= n``, so a
point lies between a minimum count of 16 hits and half the pattern. Both
comparisons are exact, on 33 bits. The points of a tail are summed in
ascending b, and since the sums are exact integers their order does not
matter.

The abscissa of boundary b is the decision threshold between the last code
of bin b - 1 and the first code of bin b, in quarter codes:

``x(b) = 4 * ceil(256 * b / N_BINS) - 2``

A bin covers the offset-binary codes ``c`` with ``floor(c * N_BINS / 256)``
equal to its index, so ``ceil(256 * b / N_BINS)`` is the first code of bin
b. Code c stands for the voltage c, and the threshold half a code below it
is ``4c - 2`` in quarter codes. The contour fields use the same scale.

Log2 and the inverse-Q table
----------------------------

``LG(x)`` is the log2 of a 32-bit count in unsigned 5.8 fixed point. With e
the position of the leading one of x, and m the seven bits below it (bits
``e-1`` down to ``e-7``, filled with zeros below bit 0),

``LG(x) = 256 * e + LOG2_TABLE[m]``, and ``LG(0) = 0``.

The level of a point is ``L = LG(n) - LG(T)``, so ``2^-L`` approximates the
point's tail probability ``T / n``. Because ``LG(2T) = LG(T) + 256`` and LG
never decreases, every point has ``L >= 256`` (a probability of one half or
less). Its Q is

``q = QINV_TABLE[L >> 4]``, unsigned 3.10 fixed point.

The index lies from 16 to 447 for every 32-bit count, so the table needs no
clamp.

Fit of a tail
-------------

A tail with k points ``(x_i, q_i)`` is fitted by least squares. The sums
are

``Sx = sum x_i``, ``Sq = sum q_i``, ``Sxx = sum x_i^2``, ``Sxq = sum x_i * q_i``

and the fit is

* ``D = k * Sxx - Sx^2`` and ``NS = k * Sxq - Sx * Sq``,
* slope ``s = tdiv(NS * 256, D)``,
* intercept ``A = tdiv(Sq * 256 - s * Sx, k)``,

where ``tdiv(a, b)`` divides the magnitude of a by b, drops the remainder
and gives the result the sign of a. The line is

``Q(v) * 2^18 = s * v + A``, with v in quarter codes.

The tail fails, and takes no part in any contour, when

* it has fewer than two points, or
* s is zero or has the wrong sign: an upper tail needs ``s > 0`` and a
  lower tail ``s < 0``.

``FIT_FAIL`` (bit 247 of the result row) is set when a tail that is fitted
fails and its pattern has at least one hit (``n != 0``). A pattern with no
hits has weight zero in every contour, so its tails are not needed.

Fusion
------

The lower contour of eye e (edge 0) uses the upper tails of the four
patterns whose current level is e. The upper contour (edge 1) uses the lower
tails of the four patterns whose current level is e + 1. A pattern takes
part when ``n != 0`` and its tail did not fail. Its weight is

``W = LG(n) - LG(N)``, signed, 8 fraction bits.

BER targets
~~~~~~~~~~~

``BER_TARGET<k>`` holds ``-log2(BER)`` in unsigned 8.8 fixed point, so a
code B stands for a BER of ``2^(-B / 256)``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Register
     - Reset
     - BER
   * - ``BER_TARGET0``
     - 0x13EE
     - 1.0e-6 (19.930 in 8.8)
   * - ``BER_TARGET1``
     - 0x1DE6
     - 1.0e-9
   * - ``BER_TARGET2``
     - 0x27DD
     - 1.0e-12
   * - ``BER_TARGET3``
     - 0x31D4
     - 1.0e-15

Each reset value is ``round(-256 * log2(BER))``. The tail table ends at
Q = 10, beyond which a term is taken as zero, so a target below about
2^-76 (a code above 19,600) gives the contour where the fitted Q reaches 10.

Evaluation at a voltage
~~~~~~~~~~~~~~~~~~~~~~~

For target code B and a trial voltage v (0 to 1023 quarter codes), the
term of one pattern's line ``(s, A)`` with weight W is:

1. ``y = s * v + A`` (Q times 2^18),
2. ``i = max(y >> 13, 0)``, an arithmetic shift, so i is Q in steps of
   1/32, clamped at zero,
3. if ``i >= 320`` the term is 0, else ``E = B + W - TAIL_TABLE[i]``
   (signed, 8 fraction bits),
4. if ``E >= 256`` the term is 131072 (2.0, saturated), else with
   ``d = -(E >> 8)`` (arithmetic shift) the term is 0 when ``d > 16``,
   else ``EXP2_TABLE[(E mod 256) >> 2] >> d``.

The term approximates ``2^16 * (n / N) * P(v) / BER``. The voltage meets the
target when the sum of the terms of the side's patterns is at most 65536,
that is when the weighted tail probability is at most the target. A side
with no pattern taking part meets every target at every voltage.

Bisection
~~~~~~~~~

Each contour takes ten trials, bit 9 first, and the result is a voltage in
quarter codes (unsigned 8.2):

* lower contour (edge 0): start at 1023, and for bit i = 9 down to 0 try
  ``v`` with bit i cleared, keeping it if v meets the target. The result is
  the lowest voltage that meets the target.
* upper contour (edge 1): start at 0, and for bit i = 9 down to 0 try ``v``
  with bit i set, keeping it if v meets the target. The result is the
  highest voltage that meets the target.

When no voltage meets the target, the lower contour reads 1023 and the upper
contour 0, so the eye reads as closed. When every voltage meets it, the
lower contour reads 0 and the upper 1023. The four targets of one edge are
searched side by side, each trial waiting for that target's previous
result, but the results are the same as for four searches in turn.

Result row
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``10f+9:10f``
     - Contour ``f = (eye * 4 + target) * 2 + edge``, quarter codes.
   * - 240
     - ``GOOD``: the lane's six flags are all zero.
   * - 246:241
     - The lane's six flags from ``start_flags``.
   * - 247
     - ``FIT_FAIL``.
   * - 255:248
     - Zero.

A lane whose window ended early is still fitted, and its row is written
with ``GOOD`` low.

Tables
------

``scripts/gen_fit_tables.py`` writes the four ROMs from the model's
formulas, in double precision, rounding half up. The generator stops if an
entry lies within 10^-6 of a rounding tie, so any correct evaluation of the
formulas gives the same tables. Entries past the ranges below are never
read. The ROM files pad them with the last entry, or with zero below the
inverse-Q table's first index.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Table
     - Index
     - Entry width
     - Entry
   * - ``LOG2_TABLE``
     - 0 to 127
     - 8
     - ``round(256 * log2(1 + m / 128))``
   * - ``QINV_TABLE``
     - 16 to 447
     - 13
     - ``round(1024 * Qinv(2^-((i + 0.5) / 16)))``
   * - ``TAIL_TABLE``
     - 0 to 319
     - 15
     - ``round(-256 * log2(Qf((i + 0.5) / 32)))``
   * - ``EXP2_TABLE``
     - 0 to 63
     - 17
     - ``round(65536 * 2^(j / 64))``

Here ``Qf(x) = erfc(x / sqrt(2)) / 2`` is the Gaussian tail probability and
``Qinv`` its inverse. The inverse-Q and tail tables take the middle of each
index step, so the rounding of their index does not bias the fit. The largest
inverse-Q entry is 5915 (Q = 5.78) and the largest tail entry 19602.

Widths
------

Every width follows the worst case of its operands, with one guard bit on the
product and the accumulator, in the manner of "Pipelined INT8 Vector MAC on
FPGA" (section "Worst-case sizing as a first-class constraint"). The bounds
take ``N_BINS`` = 56, the largest, so that k is at most 55, and the spacing of
the abscissas is at least 16 quarter codes (four codes a bin).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 12 14

   * - Block
     - Operand range
     - Max. output
     - Chosen width
     - Latency
   * - Count totals
     - 2^30 hits a lane
     - 2^30
     - 32 bits
     - 4 cycles a row
   * - Log2
     - count below 2^32
     - 8191 (31.996)
     - 13 bits (U5.8)
     - 3 cycles
   * - Inverse Q
     - L >> 4 from 16 to 447
     - 5915 (Q = 5.78)
     - 13 bits (U3.10)
     - 2 cycles
   * - Point sums
     - k <= 55, x <= 1022, q <= 5915
     - Sx 56,210, Sq 325,325
     - 16 and 19 bits
     - 1 cycle
   * - MAC multiplicand
     - largest Sxq = 332,482,150
     - below 2^29
     - 30 bits signed
     -
   * - MAC multiplier
     - largest Sx = 56,210
     - below 2^16
     - 16 bits unsigned
     -
   * - MAC product
     - k * Sxq, Sx * Sq
     - 18,286,518,250 (below 2^35)
     - 37 bits
     - 3 stages
   * - MAC accumulator
     - ``NS``, ``D`` and the offset
     - ``|NS|`` below 2^35
     - 37 bits
     - 2 cycles
   * - Divider
     - ``|NS| * 256`` below 2^43, ``D`` below 2^32
     - quotient below 2^28
     - 43 / 32 / 28 bits
     - 31 cycles
   * - Slope
     - ``|s| <= 5915 * 256 / 16``
     - 94,640
     - 18 bits signed
     -
   * - Intercept
     - ``|A| <= 5915 * 256 + 94,640 * 1022``
     - 98,236,320
     - 29 bits signed
     -
   * - Line at v
     - ``|s * v| + |A|``
     - 195,053,040
     - 31 bits signed
     - 2 cycles
   * - Exponent
     - ``B + W - TAIL_TABLE``
     - 73,726 and -27,793
     - 18 bits signed
     - 1 cycle
   * - Term
     - ``EXP2_TABLE >> d``, or saturated
     - 131,072
     - 18 bits
     - 2 cycles
   * - Term sum
     - four terms of at most 2^17
     - 524,288
     - 20 bits
     - 1 cycle

The slope bound holds because a least-squares slope is a weighted mean of
the slopes between pairs of points, none steeper than the largest Q over the
smallest spacing.

Each cycle of these latencies holds at most one table look-up or one
carry-propagate adder, with a few gates of selection around it. The table
outputs, the multiplier's final adders and the divider's numerator are
registered, so the logic between registers stays short against the 709 ps
of ``core_clk`` at the slow corner.

Multiply-accumulate
-------------------

``eom_mac`` computes ``acc[j] = X + a * b`` modulo 2^37, with X either zero
or ``acc[j]`` itself, for two accumulators j = 0 and 1. It is a radix-4
Booth multiplier with a Wallace tree of 3:2 and 4:2 compressors, pipelined
in three stages, as "Optimizing multiplier design for enhanced processor
performance" describes (sections 2.2.1 Booth algorithm, 2.2.2 Wallace Tree
and 2.2.3 Pipeline design). A fourth stage holds only the final
carry-propagate adders, so a result reaches ``acc0`` or ``acc1`` four cycles
after its operands.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Content
   * - 1
     - Booth encoding of b, extended with a zero below and two zero sign
       bits above, into nine digits from -2 to 2. Each digit selects 0, a or
       2a, inverted when the digit is negative, in a row of 37 bits at 4^i.
       The +1 of a negative digit sits two columns below the next row, in a
       column that row leaves empty. The top digit is never negative, so
       nine rows carry everything. Three 3:2 compressors reduce nine rows to
       six.
   * - 2
     - Two 3:2 compressors reduce six rows to four, and one 4:2 compressor
       (two full adders a column, with a lateral carry) reduces four to two.
   * - 3
     - A 4:2 compressor adds X to the two rows. Each accumulator is kept in
       carry-save form, as a sum row and a carry row, so X is two rows.
   * - 4
     - Two carry-propagate adders, one for each accumulator, add its sum and
       carry rows into ``acc0`` and ``acc1``.

Only the low 37 bits of every row are kept. Every true result lies within
37 bits, so the modular sum is exact. A dependent operation can issue in the
cycle after the one it depends on, because X is taken in stage 3 from the
carry-save rows. ``out_valid`` is high in the cycle in which ``acc0`` or
``acc1`` holds the result, and ``busy`` stays high until every stage is
empty, so the fitter reads an accumulator only once ``busy`` has fallen.

The fitter drives the MAC as follows (negated operands come from registers
kept beside the sums):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - a
     - b
     - X
   * - each point, into acc0
     - x
     - x
     - acc0
   * - each point, into acc1
     - q
     - x
     - acc1
   * - ``k * Sxx``, ``k * Sxq``
     - acc0, acc1
     - k
     - 0
   * - ``D``, ``NS``
     - ``-Sx``, ``-Sq``
     - Sx
     - acc0, acc1
   * - offset
     - ``Sq * 256``, then ``-s``
     - 1, then Sx
     - 0, then acc0
   * - fusion, each trial and line
     - s
     - v
     - 0

The divider is a non-restoring divider that takes one quotient bit a cycle
for 28 cycles. Its first partial remainder is the numerator shifted right by
28, which is below the divisor because every quotient fits in 28 bits. Each
step adds the divisor to a negative partial remainder and subtracts it from
a positive one, and the quotient bit is one when the new remainder is not
negative. These bits equal those of a restoring divider, and the remainder
itself is never used, so it needs no final correction. The numerator's sign
and low 35 bits are copied from the accumulator first, and its magnitude is
registered a cycle later, so the divider starts two cycles after the
accumulator is read.

Accuracy and the model
----------------------

``python3 model/fit.py selftest`` builds the expected histograms of five
synthetic Gaussian eyes, at ``N_BINS`` of 24, 40 and 56, sigma from 2.5 to 8
codes, with inter-symbol interference and unequal pattern weights. It
compares each of the 120 contours with the voltage at which the exact
Gaussian tails, weighted the same way, meet the target. The tolerance is 2
quarter codes (half a code). The largest error seen is 0.38 codes, mostly at
1e-15, where the fit is extrapolated from tails that reach about Q = 5.3.
``--offset 1.0`` shifts the synthetic eyes by one code against the closed
form, and all 120 comparisons then fail.

At the built ``N_BINS`` of 32 the error depends on the hits in the dwell,
which are four a word, so 2^18 at the reset value of ``DWELL_WORDS``. Fewer
hits give shorter tails, so the fit reaches further past its points and an
eye must be wider before every tail that it needs can be fitted. The table
gives, for each dwell, the tolerance that every contour of a row without
``FIT_FAIL`` met in the runs below for sigma up to 8 codes, and the sigma
below which an eye can set ``FIT_FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 28 32

   * - Hits a lane
     - ``DWELL_WORDS``
     - Tolerance, quarter codes
     - ``FIT_FAIL`` possible below sigma, codes
   * - 2^18
     - 2^16 (reset)
     - 7
     - 6.25
   * - 2^20
     - 2^18
     - 5
     - 5.5
   * - 2^22
     - 2^20
     - 4
     - 4.75
   * - 2^24
     - 2^22
     - 4
     - 4.5
   * - 2^26
     - 2^24
     - 4
     - 4.25
   * - 2^28
     - 2^26
     - 3
     - 4.0
   * - 2^30
     - 2^28 (largest)
     - 3
     - 3.75

``python3 scripts/fit_accuracy.py`` runs the model on random eyes at the
``N_BINS`` of ``eom_pkg``. Each eye has four levels with gaps of 56 to 72
codes, centred at 124 to 132 codes, inter-symbol interference of up
to 0.1 of the level spacing, and pattern weights that are products of
per-level weights from 0.6 to 1.4. Sigma runs from 2.5 to 8 codes in steps
of 0.25, and the targets are 1e-6, 1e-9, 1e-12 and 1e-15. Runs
``elara_eom-fit-accuracy-1`` and ``elara_eom-fit-accuracy-2`` (seeds 1 and
2, 2,000 eyes each at every dwell and sigma) set the table. Each tolerance
is 1.2 times the largest error seen in them, rounded up to a whole quarter
code, and each sigma lies 0.5 codes above the largest at which an eye set
``FIT_FAIL``. In run ``elara_eom-fit-accuracy-3`` (seed 3, 4,000 other eyes
at every dwell and sigma) every figure stayed within the table. The largest
errors were seen at 1e-12 and 1e-15 and at sigma from 6 to 8 codes.

Dwells between the rows were not run. Neither figure rises from one row to
the next, so for such a dwell take the row with fewer hits. Dwells
shorter than 2^16 words, sigma above 8 codes and eye shapes outside the
ranges above were not run either. The contours of a row with ``FIT_FAIL``
leave out the failed patterns and are not reliable.

``python3 model/fit.py vectors`` writes ``tests/cases/fit_vectors.txt`` for
the ``N_BINS`` of ``eom_pkg``: 38 lane cases, each with its flags, its four
targets, its 16 x ``N_BINS`` counts and its expected result row. They
include clean, noisy, closed and skewed eyes, extreme targets, an empty
lane, a bin holding 2^30 hits, patterns with too few hits or points, a zero
slope, a point at exactly half a pattern, tail counts of 15 and 16 at
boundaries, counts past the dwell bound, and randomized histograms. After a
change of ``N_BINS`` or of the model, run the command again and commit the
file with the change.

Reset
-----

``rst`` returns the fitter, the fusion, the MAC and the divider to idle. A
fit cut short by a core reset leaves its bank partly cleared and writes no
further rows. The read-modify-write units zero both banks after every core
reset, so no stale count reaches the next fit.
