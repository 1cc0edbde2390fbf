Number formats
==============

Every lane computes a feature distance in fixed point and maps it to
coverage through a table of 64 linear segments. The formats below are set in
``rtl/rast_pkg.sv`` and were chosen from the error of the bit-exact model
against a floating-point reference, by the method of the reference paper on
the Mumford and Shah functional (section III.B, finite precision effects).
The bit-exact model (``model/rast_model.py``) is the authority for every
expected value.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ``x``, ``y``
     - signed 9 bits, eighths of a pixel
     - −256 to 255 after correction
   * - ``a``, ``b``
     - signed 12 bits, 13 fraction bits, blur widths per eighth of a pixel
     - magnitude of the normal ``1024 / w`` for blur width ``w`` in pixels
   * - ``c``
     - signed 20 bits, 13 fraction bits, blur widths
     - ±64 blur widths
   * - ``d``, ``D``
     - signed 23 bits, 13 fraction bits (``DIST_FRAC``), blur widths
     - exact, ``|d|`` below 2\ :sup:`21`
   * - ``base``
     - unsigned 11 bits, 1 fraction bit (``BASE_FRAC``)
     - 0 to 2046
   * - ``slope``
     - unsigned 8 bits, 1 fraction bit (``SLOPE_FRAC``)
     - 0 to 144
   * - interpolation step ``t``
     - unsigned 6 bits (``INTERP_BITS``)
     - 0 to 63
   * - coverage, sum ``S``
     - unsigned 10 bits
     - 0 to 1023
   * - gray ``G``
     - unsigned 8 bits
     - 0 to 255

The widths that follow from these values are ``BASE_W`` = 11 and
``SLOPE_W`` = 8.

From release 1.2, the tile buffers hold ``255 − G`` instead of ``G`` while
the active ``tone`` is 1, which is ``G`` with its 8 bits inverted (interface
manual, section Tone). The error study and the bounds below concern ``G``.

Profile
-------

The profile is ``P(D) = 1023 · ½ · erfc(D)`` with ``D`` in blur widths.
With ``F`` = ``DIST_FRAC``, ``T`` = ``INTERP_BITS``, ``BF`` = ``BASE_FRAC``,
``SF`` = ``SLOPE_FRAC`` and ``LIM = 4 << F``, the lane computes coverage as
follows:

- ``D >= LIM`` gives 0 and ``D < −LIM`` gives 1023.
- Otherwise ``u = D + LIM``, ``seg = u >> (F − 3)`` and
  ``t = (u >> (F − 3 − T)) & (2^T − 1)``.
- ``acc = (base[seg] << (T + SF − BF)) − slope[seg] · t``.
- ``cov = clamp((acc + 2^(T + SF − 1)) >> (T + SF), 0, 1023)``, an
  arithmetic shift, so the result is rounded to nearest with ties up.

With the chosen values a segment is ``u[15:10]``, ``t`` is ``u[9:4]``, the
base is shifted left by 6 and the sum is rounded by adding 64 and shifting
right by 7.

Each segment's pair is a least-squares line through the mean of ``P`` over
the distance codes that share one step ``t``, so the truncation of ``u`` to
``t`` carries no bias. The pair is rounded to its formats, and a pair that
would start above the end of the previous segment is lowered, so coverage
never rises with ``D``. Adjacent segments therefore need not meet, and the
table is 64 independent pairs rather than 65 shared points.
``model/gen_profile_table.py`` writes the table into
``rtl/rast_profile_table.sv`` from the values in ``rtl/rast_pkg.sv``.

Pre-scaling of edges
--------------------

An edge with unit outward normal ``n`` and blur width ``w`` pixels has
``a ≈ 2^13 · n_x / (8w)`` and ``b ≈ 2^13 · n_y / (8w)``. Upstream picks
``(a, b)`` among the lattice points within 2 of the exact values, minimizing
the direction error times the half length of the edge's chord through the
tile plus the scale error times 4 blur widths, because a direction error grows
along the whole chord. ``c`` is then rounded so that ``d`` is exact at the
middle of the chord through the tile widened by 4 blur widths. The model's
case generator (``model/rast_features.py``) encodes edges this way.

The binary point fixes the blur widths that can be represented. ``a`` and
``b`` hold a unit normal for ``w`` down to 0.5 pixel. A pixel can lie
45.3 pixels from the tile centre, so an edge with ``|d|`` below 4 somewhere in
the tile needs ``|c|`` up to ``45.3 / w + 4`` blur widths, which fits in
±64 for ``w`` of 0.76 pixel or more. A far edge whose ``c`` is saturated stays
more than 4 blur widths away from every pixel in the same range, so upstream
may saturate ``c``. At 14 fraction bits ``c`` would hold only ±32 blur
widths, which needs ``w`` of 1.62 pixels or more, so 13 is the largest binary
point that keeps the 1 to 4 pixel blur range.

Error study
-----------

The floating-point reference (``model/rast_ref.py``) evaluates the same
features with exact edge distances, the same minimum and maximum combine,
the exact profile and a saturating sum. Its gray value ``S / 4`` is compared
with the model's ``G``. The tiles are random mask features: rectangles,
rotated rectangles, convex polygons of 3 to 8 edges and L shapes with a
minimum-joined notch, 15 to 44 per tile with centres up to 40 pixels from
the tile centre in each axis, a blur width drawn from 1 to 4 pixels per tile
and random lane corrections. The figures below come from
``python3 model/width_study.py --seed 20 --tiles 200`` (819,200 pixels). They
count the 421,525 transition pixels, those whose reference gray lies between
0.5 and 254.5.

The integer error is ``G`` minus the reference gray rounded to nearest and
clamped to 255. Its mean, standard deviation and largest magnitude are in
gray levels. The rms column is the error against the unrounded reference, and
rounding the reference alone gives 0.289. The excess column is the variance
that a candidate adds to the exact profile rounded to 10-bit coverage, as a
percentage of the 8-bit rounding variance (1/12). The exact profile itself
shows a mean error of +0.10, because 10-bit coverage is rounded before the
gray value and ties go up.

The binary point was compared with the profile arithmetic held well above its
chosen width (``T`` = 8, ``BF`` = 4, ``SF`` = 6), against the floating-point
geometry.

.. list-table::
   :header-rows: 1

   * - ``DIST_FRAC``
     - mean
     - std
     - max
     - off 0 (%)
     - off 1 (%)
     - off 2 (%)
     - rms
   * - 13
     - 0.091
     - 0.540
     - 4
     - 74.05
     - 24.69
     - 1.21
     - 0.501
   * - 12
     - 0.097
     - 0.866
     - 7
     - 61.36
     - 30.78
     - 5.86
     - 0.836
   * - 11
     - 0.108
     - 1.599
     - 14
     - 46.89
     - 32.16
     - 10.60
     - 1.581

The profile arithmetic was compared at 13 fraction bits against the exact
profile of the same fixed-point distances, which leaves out the rounding of
the coefficients.

.. list-table::
   :header-rows: 1

   * - ``T``, ``BF``, ``SF``
     - mean
     - std
     - max
     - off 0 (%)
     - off 1 (%)
     - rms
     - excess (%)
   * - exact profile
     - 0.102
     - 0.332
     - 1
     - 87.92
     - 12.08
     - 0.323
     - 0.0
   * - 8, 4, 6
     - 0.089
     - 0.341
     - 1
     - 87.60
     - 12.40
     - 0.327
     - 2.8
   * - 7, 1, 2
     - 0.114
     - 0.359
     - 1
     - 85.82
     - 14.18
     - 0.339
     - 12.4
   * - 6, 2, 3
     - 0.111
     - 0.362
     - 1
     - 85.66
     - 14.34
     - 0.339
     - 12.7
   * - 6, 2, 3, rounded samples
     - 0.349
     - 0.491
     - 3
     - 64.87
     - 34.75
     - 0.525
     - 205.6
   * - 6, 1, 2
     - 0.115
     - 0.367
     - 1
     - 85.23
     - 14.77
     - 0.343
     - 15.8
   * - **6, 1, 1 (chosen)**
     - 0.111
     - 0.366
     - 1
     - 85.40
     - 14.60
     - 0.342
     - 14.7
   * - 6, 0, 2
     - 0.064
     - 0.365
     - 2
     - 86.24
     - 13.76
     - 0.338
     - 11.6
   * - 6, 0, 1
     - 0.110
     - 0.380
     - 2
     - 84.36
     - 15.64
     - 0.349
     - 20.5
   * - 6, 1, 0
     - 0.126
     - 0.389
     - 2
     - 83.28
     - 16.72
     - 0.358
     - 28.6
   * - 5, 2, 3
     - 0.106
     - 0.390
     - 2
     - 83.69
     - 16.31
     - 0.355
     - 25.9
   * - 4, 2, 3
     - 0.108
     - 0.467
     - 2
     - 77.12
     - 22.84
     - 0.415
     - 81.2

Apart from the rounded samples, no candidate is off by 2 levels on more than
0.04% of the pixels. Samples of the profile at the segment starts, with the
step truncated, are biased by half a step and add about twice the output
rounding variance, so the table is fitted.

Chosen formats
--------------

A width was accepted when the lane's arithmetic adds at most a fifth of the
output rounding variance, so that the error stays dominated by the 8-bit
rounding. The narrowest set that meets this is ``DIST_FRAC`` = 13,
``INTERP_BITS`` = 6, ``BASE_FRAC`` = 1 and ``SLOPE_FRAC`` = 1. Five
interpolation bits or no slope fraction add more than a fifth. A base without
a fraction bit passes only with a ninth slope bit, which adds a row of partial
products to the 8 x 6 multiplier and costs more than the adder bit it saves.

The binary point is set by the coefficient formats, not by the lane. At 13
fraction bits the rounding of 12-bit normals remains the largest error term,
and it is the reason for the rms of 0.50 against the geometry. Each step down
in the binary point about doubles it, and a step up loses the 1 pixel blur
width.
Against the floating-point geometry the chosen set gives a mean of 0.113, a
standard deviation of 0.550, a largest error of 4 levels, and 72.73%, 25.94%
and 1.28% of the pixels off by 0, 1 and 2 levels (rms 0.511).

Error bounds
------------

``model/check_model.py`` holds the model and the committed table to these
bounds.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - coverage against ``P(D)``, every distance code from −LIM − 4 to LIM + 3
     - at most 1.5 (1.476 seen)
   * - coverage against ``D``
     - never rises
   * - gray against the exact profile of the same distances, 20 tiles of seed 31
     - at most 1 level, rms at most 0.36
   * - gray against the floating-point geometry, the same tiles
     - rms at most 0.55
