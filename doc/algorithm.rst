Processing
==========

This chapter defines every value that IMR puts on its output links. The
reference model in ``model/`` follows it line by line, and the RTL must give
the same levels and reconstructed samples bit for bit. Prediction, the core
transforms, quantization scales and reconstruction are those of H.264
(ITU-T H.264, clauses 8.3.1, 8.3.4, 8.5.6 to 8.5.12), restated here where the
design departs from a decoder's view or where a choice is the encoder's own.

Arithmetic is on integers. ``>>`` is an arithmetic shift (floor), ``Clip1(x)``
limits to 0..255, ``Clip3(a, b, x)`` to a..b, and ``len(v)`` is the number of
bits of a positive integer (``len(1) = 1``, ``len(5) = 3``).

Macroblock position and neighbours
----------------------------------

The position of each macroblock is counted, never sent. A header with the
picture-start flag places its macroblock at (0, 0). Every later header, intra
or inter, advances the position by one in raster order, with the width taken
from the header of that macroblock (``width_m1 + 1`` macroblocks). A picture
has no stated height: rows continue until the next picture start. Every
header of a picture carries the same ``width_m1``. A macroblock dropped for a
framing error is not counted. A picture start whose macroblock is dropped for
a framing error leaves the position of the last macroblock kept. After a core
reset it still ends the drop, and the next macroblock stands as if the
dropped one had been at (0, 0).

The left neighbour exists when ``mb_x > 0``, the upper one when ``mb_y > 0``,
the upper-left one when both hold, and the upper-right one when ``mb_y > 0``
and ``mb_x < width - 1``. A neighbour that exists is available, whether it was
intra or inter: inter macroblocks give their edges over the inter-edge link.

Luma blocks are numbered in H.264 order (``blk`` 0 to 15, block ``blk`` at
luma offset (``bx``, ``by``) = (4 * (``blk`` bit 2 * 2 + ``blk`` bit 0),
4 * (``blk`` bit 3 * 2 + ``blk`` bit 1))). For a block, the samples above
(``p[x, -1]``, x = 0..7), to the left (``p[-1, y]``, y = 0..3) and above-left
(``p[-1, -1]``) come from rebuilt samples of this macroblock or of its
neighbours, and are available as follows:

* above: ``by > 0``, or the upper macroblock exists;
* left: ``bx > 0``, or the left macroblock exists;
* above-left: inside the macroblock when ``bx > 0`` and ``by > 0``; otherwise
  from the upper, left or upper-left macroblock, whichever holds it, when that
  one exists;
* above-right (``p[4..7, -1]``): the sample (``bx + 4``, ``by - 1``) must lie in
  a block that precedes this one in block order, or in the upper macroblock
  (``by = 0``, ``bx + 4 < 16``), or in the upper-right macroblock
  (``by = 0``, ``bx = 12``). It is never available for blocks 3, 7, 11, 13
  and 15, and for block 5 only through the upper-right macroblock. When the
  above samples are available and the above-right ones are not, ``p[4..7, -1]``
  repeat ``p[3, -1]``.

Chroma (Cb and Cr alike, 8 x 8 each) uses only samples of the left and upper
macroblocks: above available when the upper macroblock exists, left when the
left one exists, above-left when both exist.

Luma candidate modes
--------------------

H.264 numbers its 4x4 modes 0 vertical, 1 horizontal, 2 DC, 3 diagonal
down-left (DDL), 4 diagonal down-right (DDR), 5 vertical-right (VR),
6 horizontal-down (HD), 7 vertical-left (VL) and 8 horizontal-up (HU).
The directional ones, in angular order, and the HEVC angle each stands for:

===================  =====  =====  =====  =====  =====  =====  =====  =====
Position p           0      1      2      3      4      5      6      7
H.264 mode           8      1      6      4      5      0      7      3
Centre (HEVC mode)   6      10     14     18     22     26     30     34
HEVC modes mapped    2-7    8-11   12-15  16-19  20-23  24-27  28-31  32-34
===================  =====  =====  =====  =====  =====  =====  =====  =====

For an HEVC mode ``m`` of 2 to 34 the nearest direction is the one at the
position p whose range holds ``m``. The candidate list is, in this order:

1. the nearest direction (position p);
2. the neighbour on the side of ``m``: position p - 1 when ``m`` is less than
   or equal to the centre of p, else p + 1;
3. the other neighbour;
4. the direction one step beyond the first neighbour (p - 2 or p + 2);
5. DC.

Positions outside 0..7 are left out. HEVC planar (0) and DC (1) give the list
DC, vertical, horizontal. A mode is then removed when a sample it reads is not
available: vertical, DDL and VL need the above samples; horizontal and HU the
left ones; DDR, VR and HD the above, left and above-left ones. DC is never
removed. The list holds one to five candidates.

The block's own HEVC mode is field ``mode[blk]`` of the header.

Prediction
----------

The nine luma modes predict the 4x4 block as H.264 clause 8.3.1.2 gives,
from the samples above with the above-right rule above. The DC mode averages
the available sides: ``(sum above + sum left + 4) >> 3`` with both,
``(sum + 2) >> 2`` with one, and 128 with none.

Chroma is predicted as H.264 clause 8.3.4 gives, for each component's 8 x 8
block, with its four 4x4 blocks in raster order (c = 0 top-left, 1 top-right,
2 bottom-left, 3 bottom-right). The chroma modes are 0 DC, 1 horizontal,
2 vertical and 3 plane. DC is worked out for each 4x4 block by the clause's
rule (blocks 0 and 3 average both sides when both are available, block 1
prefers the above samples and block 2 the left ones). Plane needs the above,
left and above-left samples, uses ``b = (34 * H + 32) >> 6``,
``c = (34 * V + 32) >> 6`` and ``a = 16 * (p[-1, 7] + p[7, -1])``, and gives
``Clip1((a + b * (x - 3) + c * (y - 3) + 16) >> 5)``.

Mode decision
-------------

Each candidate is costed by the Hadamard SATD of its residual. With
``D = source - prediction`` (4 x 4, signed) and ``H`` the 4 x 4 matrix of rows
(1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1) and (1, -1, 1, -1),

``SATD = (sum of |(H D H)[i][j]| + 1) >> 1``

and the cost of a luma candidate is

``cost = SATD + ((lambda_mode * bits) >> 4)``

with ``bits = 1`` when the candidate equals the predicted mode and 4
otherwise. The lowest cost wins, and a tie goes to the candidate earlier in
the list.

The predicted mode follows H.264 with one difference: the modes of the upper
macroblock are not stored. Let A be the chosen mode of the block to the left
(in this macroblock, or in the left macroblock's right column) and B that of
the block above inside this macroblock.

* When the left macroblock does not exist and ``bx = 0``, the predicted mode
  is 2.
* When A lies in an inter macroblock, A counts as 2.
* For blocks with ``by = 0`` (0, 1, 4, 5) the predicted mode is A.
* Otherwise it is ``min(A, B)``.

The chroma candidates are the mapped chroma mode and DC (DC alone when the
mapped mode is DC, or when the mapped mode needs a side that is not
available). The HEVC chroma mode of the header maps as 0 to plane, 1 to DC,
2 to 17 to horizontal and 18 to 34 to vertical; horizontal needs the left
samples, vertical the above ones and plane all three sides. The cost of a
chroma candidate is the sum of the SATD of all eight chroma 4x4 blocks (Cb then
Cr) plus ``(lambda_mode * bits) >> 4``, with ``bits`` 1 for DC and 3 for the
other modes. Ties go to the mapped mode.

Quantization parameters
-----------------------

For each macroblock, with the header's ``qp`` and the offsets of the
``QP_OFFSET`` register,

* ``qp_y = Clip3(0, 51, qp + luma_offset)``;
* ``qp_i = Clip3(0, 51, qp_y + chroma_offset)``, and ``qp_c`` is ``qp_i`` below
  30, else the H.264 table (30 to 51 give 29, 30, 31, 32, 32, 33, 34, 34, 35,
  35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39);
* ``lambda_mode = LAMBDA_MODE[qp_y]`` and ``lambda_rq = LAMBDA_RQ[qp_y]``.

The tables and offsets are those that the macroblock's configuration fetch
reads, shortly after its header is written into a source buffer (Interface
chapter, Configuration fetch).

Forward transform
-----------------

The residual ``X = source - prediction`` of the winning mode is transformed as
``W = C X C^T`` with C of rows (1, 1, 1, 1), (2, 1, -1, -2), (1, -1, -1, 1) and
(1, -2, 2, -1), rows first. For chroma, the four DC terms ``W[0][0]`` of a
component form ``c`` (2 x 2, in block order) and are transformed as
``f = [[1, 1], [1, -1]] c [[1, 1], [1, -1]]``.

Coefficients are quantized in zigzag order. Scan position ``k`` = 0..15 takes
the coefficient at (row, column) (0,0) (0,1) (1,0) (2,0) (1,1) (0,2) (0,3)
(1,2) (2,1) (3,0) (3,1) (2,2) (1,3) (2,3) (3,2) (3,3). The chroma DC
coefficients go in the order f[0][0], f[0][1], f[1][0], f[1][1].

Requantizer
-----------

Each coded unit is quantized with rate-distortion optimization. A unit is a
luma block (scan positions 0 to 15), a chroma block's AC (positions 1 to 15,
position 0 being zero), or a component's chroma DC (four coefficients). The
quantization parameter is ``qp_y`` for luma and ``qp_c`` for chroma.

Scales
~~~~~~

With ``r = qp % 6``, the position class is 0 for (0,0), (0,2), (2,0) and (2,2),
1 for (1,1), (1,3), (3,1) and (3,3), and 2 otherwise.

==  =====  =====  =====  ==  ==  ==
r   MF0    MF1    MF2    V0  V1  V2
==  =====  =====  =====  ==  ==  ==
0   13107  5243   8066   10  16  13
1   11916  4660   7490   11  18  14
2   10082  4194   6554   13  20  16
3   9362   3647   5825   14  23  18
4   8192   3355   5243   16  25  20
5   7282   2893   4559   18  29  23
==  =====  =====  =====  ==  ==  ==

For a coefficient ``w`` with factor ``MF`` (class 0 for chroma DC), the shift
is ``s = 15 + qp / 6``, plus one for chroma DC, and

* ``q = |w| * MF``, ``lo = q >> s``, ``e = (q - (lo << s)) >> (s - 7)``
  (0 to 127);
* ``ez = Clip3(0, 4095, q >> (s - 7))``, the error of a zero level.

Level choice
~~~~~~~~~~~~

The two candidate magnitudes are ``lo`` and ``lo + 1``, with distortions
``e * e`` and ``(128 - e) * (128 - e)``. The rate of a magnitude ``v`` in
context ``t`` is

* ``R(0, t) = Z[t]``, with ``Z = (1, 1, 2, 2)``;
* ``R(v, t) = N[t] + 2 * len(v)`` for ``v > 0``, with ``N = (2, 3, 3, 4)``.

The context ``t`` is the number of nonzero levels already chosen in the unit,
limited to 3, and starts at 0. Going through the unit's positions in scan
order (the DC order for chroma DC), each coefficient's candidate cost is

``J(v) = d(v) + ((lambda_rq * R(v, t)) >> 4)``

and ``lo + 1`` is chosen when ``J(lo + 1) < J(lo)``, else ``lo``. The level is
the chosen magnitude with the sign of ``w`` (zero when the magnitude is zero).

Unit decision
~~~~~~~~~~~~~

The unit's coding cost is the sum of the chosen ``J`` over its positions, and
its skip cost is the sum of ``ez * ez`` over the same positions plus
``lambda_rq >> 4``. Position 0 of a chroma AC unit is not one of its
positions, so it adds to neither cost and does not change the context. The
unit is coded when at least one chosen level is nonzero and the coding cost is
less than the skip cost. Otherwise every level of the unit becomes zero. The
outcome is the unit's coded flag: the coded-block flag of a luma block, the AC
flag of a chroma block, or the DC flag of a chroma component.

Dequantization and inverse transforms
-------------------------------------

For luma and chroma AC, ``d = (level * V) << (qp / 6)`` with V of the
position's class. For chroma DC, the levels are first transformed as
``g = [[1, 1], [1, -1]] z [[1, 1], [1, -1]]`` and then scaled as
``dc = ((g * V0) << (qp_c / 6)) >> 1``; ``dc`` becomes the term (0,0) of the
block it belongs to.

The inverse transform is that of H.264 clause 8.5.12.2: rows then columns,
each as ``e0 = d0 + d2``, ``e1 = d0 - d2``, ``e2 = (d1 >> 1) - d3``,
``e3 = d1 + (d3 >> 1)``, outputs ``e0 + e3``, ``e1 + e2``, ``e1 - e2``,
``e0 - e3``, and finally ``r = (h + 32) >> 6``.

Widths are set so that no value wraps: dequantized terms, chroma DC terms
included, are held in 20 bits with sign, and the inverse transform's terms
in 24.

Reconstruction
--------------

Every sample is ``Clip1(prediction + r)``, with ``r`` the inverse transform of
the dequantized final levels (zero when the unit is not coded). For a chroma
block the DC term counts even when the block's own AC flag is clear, so a
block with only DC residual is rebuilt with it. The rebuilt samples are the
reconstruction output and the neighbours of later blocks and macroblocks.

An inter macroblock is not processed. Its rebuilt bottom row and right column,
luma and chroma, are taken from its inter-edge burst and serve as neighbours.
Its samples inside are never needed, since intra prediction reads only the
bottom row, the right column and the corner. As the corner of a later
macroblock, sample (15, 15) of an inter macroblock is taken from beat 0, and
chroma sample (7, 7) from beat 2.

Lambda reset values
-------------------

``LAMBDA_MODE[qp]`` resets to ``round(16 * sqrt(0.85 * 2^((qp - 12) / 3)))``,
the reference encoder's lambda for SATD costs in Q4.
``LAMBDA_RQ[qp]`` resets to 35652 at every QP. That is the reference mode
lambda ``0.85 * 2^((qp - 12) / 3)`` divided by the squared quantization step
``(0.625 * 2^(qp / 6))^2``, in units of (step / 128) squared and Q4, which is
the same for every QP.
