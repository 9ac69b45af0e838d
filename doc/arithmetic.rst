Partition arithmetic
====================

The partition's results are defined bit for bit by the reference model
(``model/precoder_model.py``). This note gives the same rules in words, with the
formats and rounding points that the RTL must reproduce. Sums of exact integer
products are exact in every accumulator, so the order in which the lanes add
terms is free. Every rounding, shift and clamp below is a defined point.

Notation: ``x >> n`` is an arithmetic shift (floor). ``rnd(x, n)`` is
``(x + 2^(n-1)) >> n``. ``clamp(x, b)`` limits to a ``b``-bit two's complement
range, and ``clampsym(x, b)`` to ``±(2^(b-1) - 1)``. ``mag(x)`` is ``x`` for
``x >= 0`` and ``-x - 1`` otherwise. ``bitlen`` is the position of the highest
set bit plus one.

Reciprocal square root
----------------------

The unit takes an unsigned ``x > 0`` of up to 48 bits and returns ``(y, s, m18)``
with ``1/sqrt(x) ≈ y · 2^(-32-s)``.

1. ``s = floor((bitlen(x) - 31) / 2)`` and ``m = x >> 2s`` (a left shift for
   negative ``s``), so that ``2^30 <= m < 2^32``. ``m18 = m >> 14``.
2. Seed: ``y = SEED[m >> 26]`` with ``SEED[i] = min(2^17 - 1, round(65536 /
   sqrt((i + 0.5) / 64)))``.
3. Two Newton steps, each ``y2 = (y·y) >> 16``, ``p = (m18·y2) >> 18``,
   ``e = 3·2^16 - p``, ``y = (y·e) >> 17``.
4. ``y = min(y, 2^17 - 1)``.

``sqrt(x)`` is taken as ``m18 · y · 2^(s-18)``.

Covariance
----------

A snapshot ``s`` has 32 elements of 16-bit complex. For each upper-triangle
pair ``i < j`` the term is ``conj(s_i) s_j``, each part shifted right by
``COV_SHIFT``, and is added to the shadow entry with 32-bit saturation of each
part. The diagonal term is ``(re^2 + im^2) >> COV_SHIFT``, saturated at
``2^31 - 1``. The first snapshot of a window writes the term, saturated in the
same way, without reading the old entry.

Bank layout (both covariance SRAMs): pair number ``n`` counts the pairs ``(i, j)``
with ``i < j`` in row-major order (``(0,1)`` is 0, ``(30,31)`` is 495). Pair
``n`` is in word ``n >> 1``, in bits 63:0 for even ``n`` and 127:64 for odd
``n``, real part in the lower 32 bits. Diagonal entry ``i`` is in word
``248 + (i >> 2)``, bits ``32(i & 3) + 31 : 32(i & 3)``.

Lanczos run
-----------

``D`` is the largest diagonal entry. If the window had no snapshot or ``D`` is 0,
the subspace becomes empty (``K`` = 0). Otherwise every entry is normalized to
18 bits: ``sh = max(0, bitlen(D) - 17)``, ``r = clamp(R >> sh, 18)`` for each
part, and ``ref = D >> sh``.

Vectors are 16-bit complex with 15 fraction bits. The matrix-vector product
``w = r v`` uses the Hermitian completion of the upper triangle
(``w_i += r_ij v_j`` and ``w_j += conj(r_ij) v_i``) into 40-bit accumulators.
It is then block normalized: ``e = max(0, bitlen(OR of mag of every part) - 14)``
and ``w18 = w >> e``.

Orthogonalization is modified Gram-Schmidt against every stored vector ``v_k``
in order: ``h = clamp((sum conj(v_k,n) w18_n) >> 15, 18)`` per part, then
``w18_n -= (h · v_k,n) >> 15`` per part of the complex product.
``b2 = sum |w18_n|^2``.

Breakdown holds when ``b2 = 0`` or ``b2 · 2^(2e) < BREAKDOWN_LEVEL · ref^2 ·
2^14``. A new unit vector is ``v_n = clampsym(rnd(w18_n · y, 17 + s), 16)`` per
part, with ``(y, s)`` from the unit applied to ``b2``.

Start vectors ``u_m`` (``m`` = 0, 1, ...) are fixed: element ``n`` has real part
-16384 where bit ``(n + 7m) mod 32`` of 0x8F3A5C61 is set and 16384 otherwise,
and imaginary part likewise from bit ``(n + 13m) mod 32`` of 0x3C95E4B7.

The run:

1. Start: ``w = r u_m`` for the next ``m``, normalize, orthogonalize against the
   stored vectors, and take ``b2``. On breakdown the run ends, otherwise the unit
   vector is stored.
2. Step ``j`` (``j`` vectors stored): ``w = r v_j``, normalize, orthogonalize
   against ``v_1 .. v_j`` and keep ``alpha_j = Re(h_j) << e`` (the last
   coefficient). If ``j`` equals ``LANCZOS_STEPS`` the run ends.
3. Otherwise take ``b2``. Without breakdown, ``beta_j = m18 · y`` shifted left
   by ``s - 18 + e`` (right when negative), and ``v_(j+1)`` is stored. On
   breakdown, ``beta_j`` = 0 and a new start is made as in 1, whose own
   breakdown ends the run.

``K`` is the number of vectors stored.

Ritz step
---------

The ``K`` x ``K`` real tridiagonal matrix of ``alpha`` and ``beta`` is block
normalized to ``A = T >> e`` with ``e = max(0, bitlen(OR of mag of entries) -
14)``. ``S`` starts as the identity with 16 fraction bits (65536). Four cyclic
sweeps visit each pair ``p < q`` in order and skip it when ``a_pq`` is 0.
Otherwise:

1. ``d = a_qq - a_pp``, ``b = 2 a_pq``, ``(y1, s1)`` of ``d^2 + b^2``.
2. ``cos2 = (|d| · y1) >> (16 + s1)`` and ``sin2 = (±b · y1) >> (16 + s1)``,
   with the sign of ``d`` (``+`` for ``d = 0``).
3. ``u = (2^16 + cos2) >> 1``, ``(y2, s2)`` of ``u``,
   ``c = (u · y2) >> (24 + s2)`` and ``sn = (sin2 · y2) >> (25 + s2)``.
4. Columns, for every row ``m``: ``(a_mp, a_mq) <- (c a_mp - sn a_mq, sn a_mp + c
   a_mq)``, each ``clamp(rnd(., 16), 18)``. This is the complex product
   ``(a_mp + j a_mq)(c + j sn)``.
5. Rows likewise with ``(a_pm, a_qm)``, using the results of 4.
6. ``a_pq = a_qp = 0``.
7. ``S`` columns ``p`` and ``q`` as in 4.

The Ritz values are the diagonal of ``A``. With ``λ`` the largest, column ``k``
is kept when ``λ > 0`` and ``a_kk · 2^16 >= NULL_LEVEL · λ``.
``Q_ij = clamp(rnd(sum over kept k of S_ik S_jk, 16), 18)``.

Projector and regularizer
-------------------------

For a column ``x`` of 32 elements, ``nx = sum |x_n|^2``. If no Ritz vector is
kept, ``x'_n = x_n · 2^14``. Otherwise:

1. ``d_k = clampsym(rnd(sum conj(v_k,n) x_n, 16), 18)`` per part;
2. ``e_i = clampsym(rnd(sum_k Q_ik d_k, 16), 18)`` per part;
3. ``x'_n = x_n · 2^14 - sum_i v_i,n e_i``, kept at 40 bits.

Then ``xr_n = clampsym(rnd(x'_n, 14), 18)`` per part and ``np = sum |xr_n|^2``.
The gain ``g`` (14 fraction bits) is the cap ``4 · 2^14`` when ``np < 16`` or
``nx = 0``. Otherwise, with ``(ya, sa, ma)`` of ``nx`` and ``(yb, sb)`` of
``np``, ``p1 = (ma · ya) >> 17`` and ``t = 19 - sa + sb``; ``g`` is the cap for
``t <= 0`` and ``min((p1 · yb) >> t, cap)`` otherwise. The output element is
``rnd(xr_n · g, 14)`` per part, wrapped to 16 bits. The cap and the wrap belong
to the output stage alone.
