Lane arithmetic
===============

This page defines the numbers that a lane computes, bit for bit. The reference model
(``model/asp_model.py``) implements exactly these rules, and the lane RTL must match it on
every output sample. All values are two's complement unless called unsigned. ``>>`` is an
arithmetic shift (floor), and ``sat_w(v)`` clamps ``v`` to the range of a ``w``-bit signed
number.

Samples
-------

A sample is a complex value with a 16-bit I part and a 16-bit Q part. On a lane port and in
the frame memory it is one 32-bit word with I in bits 31:16 and Q in bits 15:0.

Inside the pipeline the width grows where the storage allows it. ``round_shift(v, n)`` is
``(v + 2**(n-1)) >> n`` for ``n > 0`` and ``v`` for ``n = 0``.

Forward transform
-----------------

The forward transform is a 1024-point decimation-in-frequency FFT in radix-2^4 form. It
takes the row in natural order and gives the spectrum in bit-reversed order: output position
``p`` holds bin ``bitrev10(p)``. Defined on an array ``x[0..1023]``, it runs stages
``s = 0`` to ``9``. Stage ``s`` has span ``L = 512 >> s``.

1. Butterfly. For every ``p`` with ``p & L == 0``: ``a = x[p]``, ``b = x[p+L]``,
   ``x[p] = a + b``, ``x[p+L] = a - b``, for I and Q alike.
2. Stages 0, 1 and 2 then halve every result as ``sat_16((v + 1) >> 1)``. Only
   ``a - b = 65535`` reaches 32768, and it is clamped. Stages 3 to 9 keep the full result, so the width after stage ``s`` is 16 for
   ``s <= 2`` and ``s + 14`` after that (23 bits after stage 9).
3. Rotation ``M_s``, applied to every element after the butterfly of stage ``s``. With
   ``b(w) = (p // w) & 1`` for the element's position ``p``:

   ================  ==========================================================================
   after stage       factor for the element at position ``p``
   ================  ==========================================================================
   0, 4              ``(-j) ** (b(M/2) * b(M/4))`` with ``M = 1024 >> s``
   1, 5              ``W16 ** ((2*b(M/8) + b(M/16)) * (b(M/2) + 2*b(M/4)))`` with ``M = 1024 >> (s-1)``
   2, 6              ``(-j) ** (b(M/8) * b(M/16))`` with ``M = 1024 >> (s-2)``
   3                 ``W1024 ** ((p mod 64) * (b(512) + 2*b(256) + 4*b(128) + 8*b(64)))``
   7                 ``W64 ** ((p mod 4) * (b(32) + 2*b(16) + 4*b(8) + 8*b(4)))``
   8                 ``(-j) ** (b(2) * b(1))``
   9                 none
   ================  ==========================================================================

   ``WN ** e`` is ``exp(-2*pi*j*e/N)``. Multiplying by ``-j`` maps ``(i, q)`` to
   ``(q, -i)``, saturated to the stage width. Every other factor is a coefficient pair
   ``c = floor(cos(2*pi*e/N) * 2**14 + 0.5)`` and ``d = floor(-sin(2*pi*e/N) * 2**14 + 0.5)``
   (16-bit, 1.0 is 16384), and the product is
   ``i' = sat_w((i*c - q*d + 2**13) >> 14)`` and ``q' = sat_w((i*d + q*c + 2**13) >> 14)``
   at the stage width ``w``. A factor of exactly 1 (``e = 0``) leaves the element alone.

4. Output. After stage 9 every element is narrowed with the forward shift ``f`` of the
   SCALE register: ``y = sat_16(round_shift(x, f))``. A forward transform therefore scales
   the DFT by ``2 ** -(f + 3)``.

Inverse transform
-----------------

The inverse runs the same stages in the opposite order as decimation in time. It takes the
spectrum in bit-reversed order and gives the row in natural order. For ``s = 9`` down to
``0``: first multiply every element by the conjugate of ``M_s`` (``+j`` for ``-j``, and
``d`` negated), then do the butterfly of stage ``s``. Widths are taken in this direction:
16 bits in, stages 9 to 3 keep the full result (width ``26 - s`` after stage ``s``, 23
after stage 3), and the conjugate factors saturate at the width of the data they multiply.

Directly after the butterfly of stage 3 every element is narrowed with the inverse shift
``i`` of the SCALE register: ``v = sat_16(round_shift(x, i))``. Stages 2, 1 and 0 then
halve as in the forward direction. An inverse transform therefore scales the inverse DFT by
``2 ** -(i + 3)``. With ``f + i = 4`` a forward and an inverse transform along both axes
give back the input.

The saturation event of a lane is asserted for an element of an inverse pass whose
narrowing saturated I or Q. In the pipeline it is the kept net ``sat_event``, which is
high in a step in which the narrowing point holds a valid sample of an inverse pass that
saturated.

Delay-line widths
-----------------

A single-delay-feedback stage of span ``L`` holds its input and its difference output for
``L`` steps, so its delay line is sized for the wider of the two in either direction.

======  ==============  =================  =============================================
span    forward (bits)  inverse (bits)     storage
======  ==============  =================  =============================================
512     16              16                 fakeram_256x64, two samples a word
256     16              16                 fakeram7_128x64, two samples a word
128     16              16                 fakeregfile_64x64, two samples a word
64      16 in, 17 out   22 in, 23 out      fakeregfile_64x64, one sample a word (32 + 32)
32      17 in, 18 out   21 in, 22 out      fakeregfile_32x46, one sample a word (23 + 23)
16..1   up to 23        up to 21           flip-flops
======  ==============  =================  =============================================

Rotation and band limit
-----------------------

Phase B multiplies each bin of the column transform by ``exp(2*pi*j*phi)``, where ``phi``
is ``dz * sqrt(1/lambda**2 - fx**2 - fy**2)`` in cycles, and zeroes the bins outside the
band limit. The lane computes ``phi`` as ``frac(A) - frac(C*K / (1 + sqrt(1 - B*K)))``.

Bin indices. The bit-reversed output position ``p`` of the lane, read as a 10-bit two's
complement number, is ``k1 = sext10(bitrev10(p))`` (-512 to 511). The row index ``r`` that
arrives with ``in_first`` gives ``k2 = sext10(bitrev10(r))`` in the same way, and travels
with its row to ``out_first``.

Constants, static during a pass:

=========  =====  ====================================================
port       bits   value
=========  =====  ====================================================
frac_a     16     ``frac(A) * 2**16``, unsigned, ``A = dz / lambda``
coef_b     32     ``B * 2**50``, unsigned, ``B = (lambda / (1024 * pitch))**2``
coef_c     34     ``C * 2**34``, unsigned, ``C = A * B``
k_limit    10     band limit, unsigned bin index, 0 to 511
=========  =====  ====================================================

Steps, all on unsigned integers:

1. ``K = k1*k1 + k2*k2`` (20 bits).
2. ``X = coef_b * K`` (52 bits), ``U = max(0, 2**50 - X) >> 26``, so ``U / 2**24`` is
   ``1 - B*K`` clamped at 0.
3. ``S = isqrt(U * 2**24)``, the floor of the square root (``S / 2**24`` is
   ``sqrt(1 - B*K)``, at most ``2**24``).
4. ``D = 2**24 + S`` and ``Q = (K * 2**36) // D``, so ``Q / 2**12`` is
   ``K / (1 + sqrt(1 - B*K))`` (32 bits).
5. ``T = coef_c * Q`` (66 bits) and ``t = (T >> 30) mod 2**16``, the fraction of
   ``C*K / (1 + sqrt(1 - B*K))`` in units of ``2**-16`` cycle. Only ``T mod 2**46`` is needed.
6. ``ph = (frac_a - t) mod 2**16`` and ``h = ((ph + 32) >> 6) mod 1024``.
7. ``cs = min(32767, floor(cos(2*pi*h/1024) * 2**15 + 0.5))`` and
   ``sn = min(32767, floor(sin(2*pi*h/1024) * 2**15 + 0.5))``, both 16-bit signed.
8. ``i' = sat_16((i*cs - q*sn + 2**14) >> 15)`` and ``q' = sat_16((i*sn + q*cs + 2**14) >> 15)``.
9. If ``abs(k1) > k_limit``, ``abs(k2) > k_limit`` or ``X > 2**50`` the bin is 0.

A bin with ``X > 2**50`` is evanescent (``B*K > 1``), so the angular-spectrum transfer
function all but removes it. The model reports the error of ``ph`` against the exact phase
over the propagating bins of the band for the test geometries; the specification requires at
most ``2**-8`` cycle before the 10-bit quantization of step 6.

When ``rotate`` is low the output of the transform passes unchanged and ``k_limit`` is not
used.
