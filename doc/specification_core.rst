Line-extraction core arithmetic
===============================

The core turns each frame into a profile of up to four line positions per column.
It smooths and differentiates the frame with seven-tap Gaussian-derivative kernels, finds the
ridge normal of every pixel from its Hessian, keeps the pixels through which a bright line
passes, and solves the subpixel row of the line in each column. The positions of a column are
then ranked against the first-ranked position of the previous profile.

Every step below is exact integer arithmetic. The NumPy model (``model/kinabalu_model/fixed.py``)
and the RTL must give identical bits, and the test vectors in ``tests/cases`` are made by the model.

Notation
--------

``>>>`` is an arithmetic shift right, which rounds toward minus infinity. Rounding is half up,
``round(x, s) = (x + 2^(s-1)) >>> s``. ``sat_N`` clamps to the signed N-bit range and ``satu_N`` to
``[0, 2^N - 1]``. Products and sums are exact before the stated rounding. Columns are the x axis
and rows the y axis, with rows increasing downward.

Number formats
--------------

======================  ======  ===========  =========================================
Quantity                Type    LSB          Notes
======================  ======  ===========  =========================================
pixel                   u10     1
kernel tap              s18     2^-16        programmable, ``core_cfg_t``
v0, v1, v2              s16     2^-4         vertical pass
rx, ry, rxx, rxy, ryy   s18     2^-4         horizontal pass
CORDIC x, y, px, py     s24                  ``CORDIC_WIDTH``, never wraps for legal inputs
angle z, a              u16     2^-16 turn   arithmetic modulo 2^16
lam (r_nn)              s18     2^-4         eigenvalue of larger magnitude
ny (n_y)                s17     2^-15        row component of the unit normal
rn (r_n)                s18     2^-4         gradient along the normal
strength                u16     2^-4         ``satu_16(-lam)``
pn                      s18     2^-4         ``r_nn n_y``
position                s16     2^-8 row     0 is the centre of row 0, 0x8000 is empty
thresh                  u16     2^-4         candidate needs ``lam <= -thresh``
nymin                   u16     2^-15        candidate needs ``|ny| >= nymin``
rank_weight             u8      2^-4         score lost per row of distance
======================  ======  ===========  =========================================

Kernels
-------

One set of kernels serves both passes. G0 is the smoothing kernel, G1 the first derivative and
G2 the second derivative. Only the taps on one side are stored because the kernels are symmetric
(G0, G2) or antisymmetric (G1). The centre tap of G2 is ``-2 (G2[1] + G2[2] + G2[3])``, so G2 has
zero sum and a flat background gives no curvature.

The kernels are normalized so that G0 sums to one, G1 gives 1 on a unit ramp
(``2 sum k G1[k] = 1``) and G2 gives 1 on ``k^2 / 2`` (``sum k^2 G2[k] = 1``). The reset values are
the sampled Gaussian and its derivatives for sigma 1.0, rounded to 2^-16, with G0[0] and G1[1]
adjusted so that the first two sums are exact. ``fixed.quantized_kernels(sigma)`` gives the taps
for another sigma.

=====  ======  ======  ======
Tap    G0      G1      G2
=====  ======  ======  ======
0      26152           (-26760)
1      15862   15927   0
2      3539    7108    10977
3      291     875     2403
=====  ======  ======  ======

G2[1] is zero because the second derivative of a Gaussian crosses zero at one sigma.

Borders replicate. A row index outside the frame is clamped to ``[0, ROWS-1]`` and a column index
to ``[0, COLS-1]``. A frame never borrows rows from its neighbours, even when frames follow each
other without a flush.

Derivative passes
-----------------

The vertical pass works on each column, with ``p_d`` the pixel ``d`` rows below the output row:

.. code-block:: text

   s0 = G0[0] p_0 + sum_k G0[k] (p_-k + p_+k)
   s1 = sum_k G1[k] (p_+k - p_-k)
   s2 = sum_k G2[k] (p_-k + p_+k - 2 p_0)
   v0, v1, v2 = sat_16(round(s, 12))

The horizontal pass works on each row, with ``vN_d`` the vertical result ``d`` columns to the right:

.. code-block:: text

   rx  = sat_18(round(sum_k G1[k] (v0_+k - v0_-k), 16))
   ry  = sat_18(round(G0[0] v1_0 + sum_k G0[k] (v1_-k + v1_+k), 16))
   rxx = sat_18(round(sum_k G2[k] (v0_-k + v0_+k - 2 v0_0), 16))
   rxy = sat_18(round(sum_k G1[k] (v1_+k - v1_-k), 16))
   ryy = sat_18(round(G0[0] v2_0 + sum_k G0[k] (v2_-k + v2_+k), 16))

All sums run over k = 1..3. The multiplier operands fit the MULT18X18D: a pre-sum of two s16
values is s17, the second difference is s18 and the taps are s18. With 10-bit pixels none of the
saturations can be reached with the reset kernels (the largest ``|v0|`` is 16,368 and the largest
``|rxx|`` about 13,400), but they stay in the definition for other kernels.

Eigen lane
----------

The Hessian ``[[rxx, rxy], [rxy, ryy]]`` has eigenvalues ``(S +- R) / 2`` with ``S = rxx + ryy`` and
``R = sqrt(X^2 + Y^2)``, ``X = rxx - ryy``, ``Y = 2 rxy``. The angle of ``(X, Y)`` is twice the angle of
the eigenvector of ``(S + R) / 2``. The lane finds it with a 12-step vectoring CORDIC, picks the
eigenvalue of larger magnitude, and turns the gradient onto its eigenvector with a 12-step
rotation CORDIC.

Vectoring starts from ``x = X <<< 2``, ``y = Y <<< 2``, ``z = 0``. When ``x < 0`` the vector is first
turned by 90 degrees, to ``(y, -x, 0x4000)`` if ``y >= 0`` and to ``(-y, x, 0xC000)`` otherwise. Each step
``i = 0..11`` then does

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

with both new values taken from the old ``x`` and ``y``. The step angles, in units of 2^-16 turn, are

.. code-block:: text

   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5

After the steps ``x`` holds ``R`` times the CORDIC gain (1.6468) at LSB 2^-6. The lane forms

.. code-block:: text

   R2    = (x * 39797) >>> 16                 39797 = 2^16 / gain (CORDIC_KINV)
   sgn   = +1 if S >= 0 else -1
   lam   = sat_18(((S <<< 2) + sgn R2) >>> 3)
   theta = ((z >> 1) + (sgn < 0 ? 0x4000 : 0)) mod 2^16

``z >> 1`` is a logical shift of the 16-bit angle, so ``theta`` is the eigenvector angle in
``[0, 180)`` degrees, turned by 90 degrees when the negative eigenvalue is the larger one. It is
folded into ``t`` in ``[-16384, 16384]`` (plus or minus 90 degrees) by taking it as signed and adding or
subtracting 32768 (180 degrees) when it falls outside.

The rotation starts from ``a = t``, ``(cx, cy) = (19898, 0)`` and ``(px, py) = (rx <<< 2, ry <<< 2)``.
19898 is 2^15 divided by the gain (``CORDIC_UNIT``), so the unit vector comes out at LSB 2^-15.
Each step with ``d = +1`` if ``a >= 0``, else ``-1``, does

.. code-block:: text

   cx, cy = cx - d (cy >>> i), cy + d (cx >>> i)
   px, py = px + d (py >>> i), py - d (px >>> i)
   a      = a - d A[i]

so ``(cx, cy)`` turns to the normal ``n = (cos t, sin t)`` and ``px`` becomes ``rx n_x + ry n_y`` times
the gain. The outputs are

.. code-block:: text

   ny = sat_17(cy)
   rn = sat_18((px * 39797) >>> 18)

At 45 degrees ``cy`` reaches 32768, which is why ``ny`` is 17 bits wide.

Candidate test
--------------

Along the normal the ridge lies at ``t = -r_n / r_nn`` from the pixel centre (one Newton step on
the profile across the line). Moving along the line back to the pixel column shifts the row by
``t_y = -r_n / (r_nn n_y)``. A pixel is a candidate when all three hold:

.. code-block:: text

   lam <= -thresh
   |ny| >= nymin
   (|rn| <<< 17) <= 3 |P|        with P = lam * ny (exact)

The first term selects bright lines, the second rejects lines steeper than about 75 degrees
(``nymin`` 0x2000 is 0.25), and the third is ``|t_y| <= 0.75`` without a division. A candidate
gives a list entry with ``row``, ``strength = satu_16(-lam)``, ``rn`` and ``pn = sat_18(P >>> 15)``.

Why the window is 0.75
~~~~~~~~~~~~~~~~~~~~~~

A window of 0.5 pixel looks natural, because every line crosses some row within half a pixel.
It fails because one Newton step on a Gaussian overshoots. Take a line whose section has
sigma ``w``. After the sigma 1 kernels the section has variance ``s^2 = w^2 + 1``, and from a pixel
at distance ``u`` from the line centre the step is

.. code-block:: text

   t = u s^2 / (s^2 - u^2)

For a line half-way between two rows (``u = 0.5``) both rows see

==============  ==========  ==========
Section sigma   Step        Overshoot
==============  ==========  ==========
0 (thin)        0.667       0.167
0.5             0.625       0.125
1.0             0.571       0.071
2.0             0.526       0.026
==============  ==========  ==========

With a window of 0.5 neither row would take the line, so the column would lose it. The window
of 0.75 holds the worst case (0.667) with margin for noise. The offset clamp in the solver uses the
same 0.75 (192 at LSB 2^-8).

Example: a horizontal line of section sigma 1 at row 60.5 gives ``lam = -3801`` on rows 60 and 61,
with ``t_y = +0.561`` on row 60 and ``-0.561`` on row 61. Both are candidates. The 7-tap kernels make the
step a little shorter than the 0.571 of the continuous Gaussian.

Duplicate rule
~~~~~~~~~~~~~~

A wider window lets one line qualify on two rows. It can never qualify on rows two apart, because
no point lies within 0.75 of both. So the peak lane merges candidates on consecutive rows of a
column into one entry before it reaches the list, keeping the stronger. In the example above the
two strengths are equal, so the upper row (60) is kept and the column reports 60.559. The error of
0.059 row is the overshoot of the Newton step and is shared with the float64 reference.

Peak lists
----------

Each column has one pending entry and a list of up to four entries sorted by strength. At row 0
both are empty. Rows are taken in order 0..ROWS-1:

=========================  ==========================================================================
Case                       Action
=========================  ==========================================================================
candidate, pending held    the new entry replaces the pending one only if its strength is greater
no candidate, pending      the pending entry is inserted into the list and cleared
candidate, none pending    the new entry becomes pending
after row ROWS-1           a pending entry is inserted and cleared
=========================  ==========================================================================

An insert places the entry after every entry with greater or equal strength. A fifth entry is
dropped, which is the last one after the insert. Equal strengths therefore keep their row order,
and a new entry that ties with the fourth entry is the one dropped.

Solver and ranking
------------------

The entries ``k = 0..n-1`` of a finished list are solved in strength order:

.. code-block:: text

   off = 0 if pn == 0 else trunc_div(-rn * 256, pn)     quotient truncated toward zero
   off = clamp(off, -192, 192)
   y   = row * 256 + off

``y`` runs from -192 to 32,704, so it never takes the empty code 0x8000. A line crossing at row
-0.3 is reported near -77 (0xFFB3).

Each entry is then scored against ``yprev``, the rank-0 position of the same column in the previous
profile:

.. code-block:: text

   score = strength                                                    if yprev is empty
   score = strength - ((rank_weight * min(|y - yprev|, 65535)) >>> 8)  otherwise

The entries are sorted by score, highest first, and equal scores keep their list order. The
profile column holds the positions in that order, with 0x8000 for missing ranks, and its rank-0
position becomes the new ``yprev`` (0x8000 for an empty column). ``yprev`` is all empty after a core
reset. A frame that is cut off produces no profile and leaves ``yprev`` unchanged.

The reset ``rank_weight`` of 192 costs 12 units of ``lam`` per row of distance. It was chosen on
synthetic sequences in which reflections reach 1.5 times the brightness of the line. There the
true line is ranked first in 99.36% of reflection columns, against 90.77% with a weight of 16, at
which strength alone decides too often. A larger weight makes a line that really moves several
rows between frames lose more easily to a reflection near its old position. The figures are in
the accuracy run record (``runs/accuracy.md``).

Verification
------------

The model writes each case into ``tests/cases/core_<name>`` with the files below, and
``tb/core_ref/run.sh <case>`` runs the ``hessian_front`` and ``line_core`` testbenches on it.
Every hex file starts with a comment line that marks it as generated.

=================  =========================================================================
File               Content
=================  =========================================================================
case.txt           generator command, rows, cols, frame count, configuration
cfg.hex            ``core_cfg_t`` as one packed hex word
frame_<n>.hex      pixels in raster order, one 3-digit word a line
hessian_<n>.hex    ``rn lam ny`` per pixel in raster order (18, 18 and 17-bit two's complement)
lists_<n>.hex      per column: count, then four entries ``row strength rn pn`` (unused ones 0)
profile_<n>.hex    per column: ranks 0 to 3 as four s16 words, rank 0 leftmost
=================  =========================================================================

The frames of a case are processed in order from a core reset, so later profiles depend on the
``yprev`` left by earlier ones.
