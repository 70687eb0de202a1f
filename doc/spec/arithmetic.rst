Arithmetic
==========

Every slice computes exactly what the reference model computes. The model (``model/detector.py``, with the
primitives in ``model/fixed_point.py``) is bit-exact, and this section states the same operations in words.
Where the two disagree, the model is right and this section is corrected.

Units and notation
------------------

Samples ``y_b`` (beam ``b`` = 0 to 3) are 12-bit signed I and Q, in LSB. A transmitted symbol ``x`` is in pilot
units. Pilots and QPSK data are ``(+-1) + j(+-1)``. 16QAM data are ``({+-1, +-3} + j{+-1, +-3}) * s5`` with
``s5 = 1/sqrt(5)``, so every symbol kind has an energy of 2. The channel is ``y = G x + n``, with ``G`` in LSB per
pilot unit.

Q.12 is a signed integer that holds ``value * 4096``. ``s5`` is 1832 in Q.12 and the 16QAM threshold ``2 * s5``
is 3664.

The following rules hold everywhere below.

* A right shift by ``s > 0`` rounds half up: add ``2^(s-1)``, then shift arithmetically. A shift by a negative
  amount is an exact left shift. ``round_shift(v, s)`` is written for this.
* ``sat_N(v)`` clamps ``v`` to the range of an ``N``-bit two's complement number. Saturation is applied only where
  it is written.
* Products and sums are exact unless a shift or saturation is written. Every multiply has operands of at most 18
  bits (signed) and is one operation of a CMAC unit.
* ``mag_bits(set)`` is the bit length of the OR, over the set, of each value's ones' complement magnitude
  (``v`` for ``v >= 0``, ``~v`` otherwise). This is what an OR tree and a leading-zero count give, and every
  value of the set then lies in ``[-2^B, 2^B)``.
* ``normalize(set, T)`` returns the mantissas ``round_shift(v, B - T)`` for every ``v`` of the set and the
  shift ``B - T``, with ``B = mag_bits(set)``. With ``T = 16`` the mantissas lie in ``[-2^16, 2^16]`` and fit
  18 bits. An all-zero set gives zero mantissas and a shift of -16.
* ``recip(v)`` for an integer ``v >= 1`` returns ``(r, k)``: ``k = bitlen(v) - 16``, the divisor
  ``m = v >> k`` (truncated, or ``v << -k`` when ``k < 0``) lies in ``[2^15, 2^16)``, and ``r = floor(2^31 / m)``
  lies in ``[2^15, 2^16]``. Then ``1/v ~ r * 2^-(31 + k)``. The quotient is exact, so any exact division
  algorithm gives the same ``r``. A radix-2 restoring recurrence takes 17 quotient bits.
* ``isqrt(v)`` is the floor of the square root, exact (a bit-serial recurrence on the same unit).

Pilot sequences
---------------

User ``k`` sends ``p_k[n] = a_k[n] + j b_k[n]`` at preamble vector ``n`` (0 to 31). ``a_k`` and ``b_k`` are
rows ``2k+1`` and ``2k+2`` of the 32-point Sylvester Hadamard matrix (entry ``(-1)^popcount(row & n)``),
each multiplied by the common scrambling sequence below. The eight rows are distinct, so the four sequences are
orthogonal and ``sum_n p_k[n] conj(p_m[n])`` is 64 for ``k = m`` and 0 otherwise. In the tables, ``+`` is +1 and ``-`` is -1, and the leftmost symbol is vector 0. As 32-bit words with bit ``n`` set
where the symbol is -1, ``(a, b)`` are ``(B0E811B5, D68E77D3)`` for user 0, ``(7C24DD79, EAB24BEF)`` for user 1,
``(4018E145, 267E8723)`` for user 2 and ``(8CD42D89, E542441F)`` for user 3.

.. list-table:: Preamble, vectors 0 to 31
   :header-rows: 1

   * - sequence
     - symbols 0 to 31
   * - scrambling
     - ``-----+++--+---+-+-++++-++-+--+++``
   * - user 0, I (a)
     - ``-+-+--+--+++-++++++-+---++++--+-``
   * - user 0, Q (b)
     - ``--++-+-----+---++---+++-+--+-+--``
   * - user 1, I
     - ``-++----+-+---+--++-++-++++-----+``
   * - user 1, Q
     - ``----+-----+-++-++-++--+-+-+-+---``
   * - user 2, I
     - ``-+-+++-+-++++---+++--+++++++++-+``
   * - user 2, Q
     - ``--+++-++---++++-+------++--++-++``
   * - user 3, I
     - ``-++-+++--+--+-++++-+-+--++--+++-``
   * - user 3, Q
     - ``-----+++++-+++-++-++++-+-+-++---``

The final revision's midamble occupies vectors 264 to 279 (``n`` = 0 to 15). It is built in the same way from rows
``2k+1`` and ``2k+2`` of the 16-point matrix and its own scrambling sequence, so
``sum_n m_k[n] conj(m_j[n])`` is 32 for ``k = j`` and 0 otherwise. As 16-bit words, ``(a, b)`` are
``(8625, E043)``, ``(4AE9, DC7F)``, ``(76D5, 10B3)`` and ``(BA19, D38F)`` for users 0 to 3.

.. list-table:: Midamble, vectors 264 to 279
   :header-rows: 1

   * - sequence
     - symbols 0 to 15
   * - scrambling
     - ``----+++-++--+-++``
   * - user 0, I
     - ``-+-++-+++--++++-``
   * - user 0, Q
     - ``--++++-++++++---``
   * - user 1, I
     - ``-++-+---+-+-++-+``
   * - user 1, Q
     - ``-------+++---+--``
   * - user 2, I
     - ``-+-+-+--+--+---+``
   * - user 2, Q
     - ``--++--+-++++-+++``
   * - user 3, I
     - ``-++--++++-+---+-``
   * - user 3, Q
     - ``----+++---++-+--``

Inactive users send nothing. Data vectors are 32 to 511 in the base format and 32 to 263 and 280 to 511 in the
midamble format.

Pilot correlator
----------------

While the preamble is written, the correlator forms, for every beam ``b`` and user ``k``:

* ``C_re[b][k] = sum_n a_k[n] yI_b[n] + b_k[n] yQ_b[n]``
* ``C_im[b][k] = sum_n a_k[n] yQ_b[n] - b_k[n] yI_b[n]``
* ``P = sum_n sum_b yI_b[n]^2 + yQ_b[n]^2`` (31-bit unsigned)

``C`` needs no saturation. A part can reach +131072 only if ``a_k`` or ``b_k`` is constant over the preamble
while the samples sit at -2048, and no row is constant, so every part fits 18 bits. ``C = 64 G`` in expectation.

Noise estimate and regularization
---------------------------------

The QR sequencer forms, with exact integers:

* ``E2 = sum over all 16 entries of C_re^2 + C_im^2`` (all four users, whether active or not, at most ``2^36``)
* ``R = max(64 P - E2, 0)`` (37 bits unsigned)
* ``mu2 = max((R * 9362 + 2^14) >> 15, 1)``

The residual has 112 complex degrees of freedom, so the noise variance per complex sample is ``R / (64 * 112)``, and
the MMSE regularization for symbols of energy 2 in the domain of ``C`` is ``R * 2/7``. The constant 9362 / 2^15 is
2/7 within 3e-5, and ``R * 9362`` is ``(R << 13) + (R << 10) + (R << 7) + (R << 4) + (R << 1)``, so no multiplier
is needed.

Block scaling
-------------

Columns of inactive users are zeroed in ``C`` first. Then:

* ``e = max(mag_bits(all C_re and C_im), (bitlen(mu2) + 1) >> 1)``
* ``sc = e - 14`` (from -13 to 5)
* every top entry ``A[b][k] = round_shift(C[b][k], sc)``, real and imaginary parts alike
* ``mu_s = round_shift(mu2, 2 sc)`` and ``s = max(isqrt(mu_s), 1)``
* the bottom four rows are ``s`` times the identity: ``A[4 + k][k] = s``

The largest entry and ``s`` are then at most ``2^14``, every column norm is below ``9 * 2^28``, and every entry of
every column during the QR stays below ``3 * 2^14`` in magnitude. Entries are 18-bit signed. The regularization
that the detector uses from here on is ``s^2`` exactly.

Sorted QR
---------

The QR is unnormalized modified Gram-Schmidt on the eight-row columns ``a_k`` of ``A``. For each layer ``i`` from
0 to 3:

1. For every remaining column, ``n_k = sum over the 8 rows of re^2 + im^2`` (exact, 40 bits).
2. The remaining column of least ``n_k`` is layer ``i`` (ties to the lowest user index). ``order[i]`` is its user,
   ``v_i`` is the column and ``n_i`` its norm.
3. ``(r_n, k_n) = recip(n_i)``. ``n_i >= s^2 >= 1``, because a column's own bottom entry is never changed.
4. For every remaining column ``a_j``:

   * ``p = v_i^H a_j`` (exact, 40 bits)
   * ``(pm, sp) = normalize({p_re, p_im}, 16)``, kept for the coefficients
   * the ratio ``t = sat_18(round_shift(pm * r_n, 31 + k_n - sp - 11))``, a fixed Q6.11 value (``|t| < 64``)
   * for each of the 8 rows: ``a_j[r] = sat_18(a_j[r] - round_shift(t * v_i[r], 11))`` (complex product)

Products with a zero operand contribute exactly zero, so the sequencer can skip them: at layer ``i`` a remaining
column has nonzero bottom entries only at the rows of ``order[0..i-1]`` and its own user.

Inactive users' columns have norm ``s^2`` and are therefore taken first. Their projections on every other column
are zero.

Detector coefficients
---------------------

For each layer ``i``, with ``g_i = max(n_i - s^2, 1)`` and ``(r_g, k_g) = recip(g_i)``:

Filter row
   ``w_prod[b] = conj(v_i[b]) * r_g`` for the four top rows (eight real products). ``(W, shw) = normalize(all
   eight parts, 14)`` gives 16-bit mantissas ``w_re[i][b]`` and ``w_im[i][b]``, and
   ``w_shift[i] = 13 + sc + k_g - shw``. If ``w_shift[i] < 0`` it is set to 0 and the mantissas are shifted left
   by the difference with ``sat_16``; if it exceeds 31 the mantissas are ``round_shift`` by the excess and it is
   set to 31. There is one ``w_shift`` per row.

Cancellation coefficients
   For every later layer ``j > i``: ``(cm, shc) = normalize(pm_ij * r_g, 16)`` (``pm_ij`` is the projection
   mantissa of step 4 for layer ``i`` and the user of layer ``j``), and ``ec = shc + sp_ij - 31 - k_g``. With
   ``gq = 1832`` when layer ``j`` is 16QAM and 4096 when it is QPSK, ``mult1[i][j] = sat_18(round_shift(cm * gq,
   -ec))`` for the real and imaginary parts, and ``mult3[i][j] = sat_18(3 * mult1[i][j])``.

LLR gain
   ``(gm, shg) = normalize({g_i}, 16)``, ``(r_s, k_s) = recip(s^2)``, ``(qm, shq) = normalize({gm * r_s}, 16)``.
   With ``mq = 1832`` for 16QAM and 4096 for QPSK (``m`` in Q.11), ``llr_gain[i] = round_shift(qm * mq *
   llr_scale, 37 + k_s - shq - shg)``, clamped to 0 to 65535 (Q8.8, 16 bits unsigned). ``mq * llr_scale`` is at
   most 126976 and fits one 18-bit operand.

A layer whose user is inactive gets zero rows, ``w_shift = 0``, ``llr_gain = 0``, and zero ``mult1`` and
``mult3`` wherever it is ``i`` or ``j``. ``order`` still names its user, and ``layer_qam`` is that user's bit of the
16QAM mask.

These values implement the unbiased MMSE detector: ``g_i`` is ``r_ii d_i`` with ``d_i = r_ii - s^2/r_ii``, the
filter output is ``x`` in Q.12, the coefficient is ``r_ij / d_i`` and the gain is the post-detection SINR
``g_i / s^2`` times ``m * llr_scale / 8``, with ``m`` = 2 for QPSK and ``2 s5`` for 16QAM.

Filter
------

For every data vector and layer ``i``, the filter computes ``acc = sum_b W[i][b] * y_b`` exactly (complex) and
``u_i = sat_16(round_shift(acc, w_shift[i]))`` in Q.12, for the real and imaginary parts.

Successive cancellation
-----------------------

Layers are resolved in the order 3, 2, 1, 0, one per cycle. ``z_3 = u_3``. When layer ``j`` is resolved, its
decision is taken per axis from the exact ``z_j``: QPSK gives the sign (+1 for ``z >= 0``), 16QAM gives the sign
times 3 where ``|z| >= 3664`` and times 1 otherwise. Then, for every earlier layer ``i < j``,
``z_i -= c_ij * x_j``, where ``c * x = (cr xr - ci xi) + j (ci xr + cr xi)`` and each product is
``+-mult1`` or ``+-mult3`` of ``cr`` or ``ci`` according to ``|xr|`` or ``|xi|``.

Partial sums are exact. They never exceed 21 bits (``2^15 + 3 * 2^18``), so carry-save forms are fine, and no
saturation applies inside the loop.

LLR
---

For each layer ``i`` and axis, ``zs = sat_18(z_i)`` and the metric ``D`` is:

* QPSK sign bit: ``D = zs``.
* 16QAM sign bit: ``D = zs`` where ``|zs| <= 3664``, otherwise ``D = sat_18(2 (zs - 1832 sign(zs)))``.
* 16QAM amplitude bit: ``D = 3664 - |zs|``.

``LLR = clamp(round_shift(D * llr_gain[i], 20), -31, +31)``, 6-bit two's complement. A positive LLR means bit 0.
Bit 0 of a sign bit is the positive axis and bit 0 of an amplitude bit is the inner point. The fields of a user
are LLR0 = I sign, LLR1 = Q sign, LLR2 = I amplitude and LLR3 = Q amplitude. QPSK users send 0 in LLR2 and
LLR3, and inactive users send 0 in every field. The LLRs of layer ``i`` belong to user ``u = order[i]`` and go to
``llr_data[24u+23:24u]``, with field ``f`` at bits ``[24u+6f+5 : 24u+6f]``.

With ``llr_scale = 16`` an LLR step is half a natural-log unit.

Midamble phase tracking (final revision)
-----------------------------------------

The first half (vectors 32 to 263) uses the coefficients above. For the midamble vectors (264 to 279) the filter
computes ``u_i[n]`` with the same rows, and for each layer ``i`` with user ``k = order[i]``:

* ``M_i = sum_n u_i[n] conj(m_k[n])``, exact (``re += a uI + b uQ``, ``im += a uQ - b uI``, 22 bits).
  Other users' midambles cancel in this sum because the sequences are orthogonal.
* The unit phasor ``rot_i = e^(-j phase_i)`` in Q.16: ``(mm, _) = normalize({M_re, M_im}, 16)``,
  ``mag = isqrt(mm_re^2 + mm_im^2)``, ``(r_m, k_m) = recip(mag)``, and
  ``rot_i = round_shift(conj(mm) * r_m, 15 + k_m)``. An inactive layer, or ``M_i = 0``, gives
  ``rot_i = 65536 + 0j``.

For the second half (vectors 280 to 511) every row is turned by its own phasor and every coefficient by the
difference of phases, and the multiples are recomputed:

* ``W'[i][b] = sat_16(round_shift(W[i][b] * rot_i, 16))``, with ``w_shift`` unchanged.
* ``d_ij = round_shift(rot_i * conj(rot_j), 16)``, which is ``e^(j(phase_j - phase_i))`` in Q.16.
* ``(cm', sh') = normalize(cm_ij * d_ij, 16)``, ``ec' = ec_ij + sh' - 16``, and ``mult1'`` and ``mult3'``
  follow from ``cm'`` and ``ec'`` exactly as in the base.

LLR gains do not change.

Widths
------

The bounds below follow from the block scaling. A slice never needs more bits than listed.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - bound
   * - ``C`` parts, correlator
     - 18 bits signed
     - ``[-2^17, 2^17)``
   * - ``P``
     - 31 bits unsigned
     - ``2^30``
   * - ``E2``, ``64 P``, ``R``
     - 37 bits unsigned
     - ``2^36``
   * - ``mu2``
     - 36 bits unsigned
     - ``2^35``
   * - ``sc``
     - 6 bits signed
     - -13 to 5
   * - ``mu_s``, ``s``
     - 29 and 15 bits unsigned
     - ``2^28`` and ``2^14``
   * - ``A`` entries during the QR
     - 18 bits signed
     - ``3 * 2^14``
   * - norms ``n``, gaps ``g``, projections ``p``
     - 40-bit accumulator
     - ``9 * 2^28``
   * - ratio ``t``
     - Q6.11, 18 bits signed
     - saturates at 64
   * - ``W`` mantissas, ``w_shift``
     - 16 bits signed, 5 bits unsigned
     - ``2^14`` per part before rotation
   * - ``mult1``, ``mult3``
     - 18 bits signed, Q.12
     - saturate
   * - ``llr_gain``
     - 16 bits unsigned, Q8.8
     - saturates
   * - ``u``
     - 16 bits signed, Q.12
     - saturates
   * - ``z``
     - 21 bits signed, Q.12
     - exact
   * - ``M``, ``rot``, ``d``
     - 22, 18 and 18 bits signed
     - ``2^20``, ``2^16``, ``2^16 + 2``

The width check of ``tests/test_model.py`` runs 300 random slots with channels from 1 to 3,000 LSB, 30 dB of power
spread and coupling up to 0.9, and a zero, a full-scale random and a clipped input. Its run reached at most 16,935
in ``A``, ``2^29.3`` in the norms and 9.6 in ``t``.

QR cycle budget
---------------

``model/qr_schedule.py`` estimates the sequencer's cycles from the operation counts above, with a CMAC latency of
3 cycles, 20 cycles per reciprocal and 17 for the square root, one reciprocal at a time, and 2 cycles of
normalization after every batch. It gives about 316 cycles at ``NUM_CMAC`` = 2, 303 at 3 and 294 at 4, against a
budget of 600. The reciprocal unit sets the pace (eight reciprocals and a square root); the CMAC work is about 130
products in all. This is an estimate from operation counts, not the sequencer's schedule, and it leaves out the
sequencer's own pipeline stages, so the sequencer takes more cycles than this.
