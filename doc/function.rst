==============================================================================
Keypoint-descriptor head: function specification
==============================================================================

1 Overview
==========

For every position of a frame the head computes a 128-component descriptor
and a score from the 3x3 neighbourhood of feature positions around it, and
emits a record for each position whose score is a local maximum above a
threshold. This document gives every operation in integer arithmetic. The
reference model computes exactly this, and the RTL must match it bit for bit.

Notation: ``f[y][x][c]`` is channel ``c`` of input position ``(x, y)``,
INT8. ``W`` and ``H`` are the frame's ``WIDTH`` and ``HEIGHT``. ``>>`` is an
arithmetic right shift, which rounds towards minus infinity. ``sat8(v)``
clamps ``v`` to -128..127. ``clamp(v, a, b)`` clamps ``v`` to a..b.

2 Depthwise layer
=================

For every centre ``(x, y)`` of the frame (0 <= x < W, 0 <= y < H) and channel
``c``:

.. code-block:: text

   a[c] = sum over dy, dx in {-1, 0, 1} of f[y+dy][x+dx][c] * wd[t][c]
          with t = 3*(dy+1) + (dx+1)
   d[c] = sat8((a[c] * md[c]) >> sd[c])

where ``f`` is 0 outside the frame (zero padding). ``wd`` is INT8, ``md``
unsigned 8-bit and ``sd`` the low five bits of its byte. ``a`` fits 19 bits
and ``a * md`` fits 27 bits, signed.

3 Pointwise layer
=================

For every output channel ``o``:

.. code-block:: text

   b[o] = sum over j = 0..127 of d[j] * wp[o][j]
   p[o] = sat8((b[o] * mp[o]) >> sp[o])

``b`` fits 23 bits signed. In the frozen design the requantizer truncates
(rounds towards minus infinity), as written above. The ECO database rounds
it to the nearest integer with ties to even, as section 9 gives.

4 Score heads
=============

Four logits are dot products of the pointwise outputs with the head weights:

.. code-block:: text

   L[k] = sum over o = 0..127 of p[o] * wh[k][o]      k = 0..3
   rep  = SIG[clamp((L[0] - L[1]) >> hs, -128, 127)]
   rel  = SIG[clamp((L[2] - L[3]) >> hs, -128, 127)]
   score = rep * rel

``hs`` is the frame's ``HEAD_SHIFT``. ``SIG`` is the two-way softmax table of
256 unsigned 8-bit entries, indexed by a signed 8-bit value ``i``:

.. code-block:: text

   SIG[i] = floor(255 / (1 + exp(-i / 16)) + 0.5)

The table is generated once (``scripts/gen_tables.py``) into
``rtl/kdh_tables_pkg.sv`` and ``model/kdh_tables.py``; the committed tables
are the specification. ``score`` is unsigned 16-bit.

5 Normalizer and compressor
===========================

5.1 Reciprocal square root
--------------------------

The normalizer forms the sum of squares and its reciprocal square root:

.. code-block:: text

   S  = sum over o of p[o] * p[o]                  (0 .. 2^21)
   if S = 0:  n[o] = 0 for every o
   else:
     k  = the largest integer with S * 4^k < 2^22  (0 .. 10)
     S' = S * 4^k                                  (2^20 .. 2^22 - 1)
     y0 = RSQ[S' >> 16]                            (index 16 .. 63)
     u  = S' >> 6
     t  = (y0 * y0) >> 14
     v  = (u * t) >> 16
     w  = max(0, 49152 - v)
     y1 = (y0 * w) >> 15
     n[o] = sat8((p[o] * y1) >> (18 - k))

``RSQ`` is the seed table of 48 unsigned 16-bit entries for indexes 16 to 63:

.. code-block:: text

   RSQ[i] = floor(16384 / sqrt((i + 0.5) / 64) + 0.5)

``y1`` approximates ``2^22 / sqrt(u)``, so that ``n[o]`` approximates
``128 * p[o] / sqrt(S)``.

5.2 Compressor
--------------

Each descriptor gets one scale and 128 codes of 4 bits:

.. code-block:: text

   s    = max over o of |n[o]|                      (0 .. 128)
   R    = RCP[s]
   q[o] = clamp((n[o] * R + 2048) >> 12, -8, 7)

``RCP[0]`` is 0 and ``RCP[s] = floor(28672 / s)`` for ``s`` from 1 to 128.
The record carries ``s`` as its scale and ``q`` as its descriptor.

6 Keypoint selection
====================

6.1 Rule
--------

Let ``score(x, y)`` be the score of centre ``(x, y)``, and let a position
outside the frame have a score below every real score. Centre ``(x, y)`` is
a keypoint when both hold:

- ``score(x, y) > THRESHOLD`` (the frame's value);
- ``score(x, y) >= score`` of each of its eight neighbours.

Equal neighbours therefore do not suppress each other: two adjacent centres
with the same score above all their other neighbours are both keypoints.

6.2 Order of decisions
----------------------

Centres are decided in the order below, and records are sent in that order.
In a frame of ``H`` rows, for rows ``y`` = 0 to ``H-3``, centre ``(x, y)`` is
decided when the score of ``(x+1, y+1)`` is known, and ``(W-1, y)`` right
after the score of ``(W-1, y+1)``. The order is therefore raster order for
rows 0 to ``H-3``. Rows ``H-2`` and ``H-1`` are decided together, column by
column: ``(x, H-2)`` then ``(x, H-1)``, for ``x`` = 0 to ``W-1``. The
end-of-frame record follows the decision of ``(W-1, H-1)``.

A record's descriptor and scale are always those of its own centre.

7 Order of processing
=====================

Input row ``y`` completes centre row ``y-1``, and centre row ``H-1`` is
computed from a padding row of zeros after the last input row, without
input. The next frame's positions may enter while the padding row is being
computed. Frames are independent: no output of a frame depends on input or
state of another frame.

8 Throughput
============

With 64 lanes the head takes one position in at most 292 cycles of ``clk``
in steady state when ``kp_tready`` is high, within the required 300 cycles.
With 32 lanes the bound is 572 cycles, and rows of 320 positions measure
570.89 (run 028). The bench measures the figure ``cycles_per_position`` as
the mean number of cycles between accepted first beats of positions over at
least two rows of 320 positions.

A continuous stream takes up to 132 cycles a frame more at 64 lanes and 124
at 32 lanes. A centre starts only when the record queue has room for five
records, and the last centre of a frame keeps five reserved until its four
decisions are taken. When all four are keypoints, their records and the
end-of-frame record take five of the eight entries, so two of them must leave
before the next frame's first centre can start. A stream of 4 x 4 frames,
the smallest, therefore takes at most 298.25 cycles a position at 64 lanes
and 579.75 at 32 lanes (run 030), so at 64 lanes the required 300 cycles are
met at every frame size.

9 Pointwise rounding of the ECO database
========================================

9.1 Rule
--------

The ECO database replaces the truncation of the pointwise requantizer
(section 3) by rounding to the nearest integer, with ties to even. The frozen
design keeps the truncation. The depthwise requantizer of section 2 truncates
in both, and every stage after ``p`` is the same in both.

For output channel ``o`` let ``b[o]`` be the pointwise sum of section 3,
the sum over ``j`` of ``d[j] * wp[o][j]``. Let ``v = b[o] * mp[o]``, and
let ``s`` be the low five bits of ``sp[o]`` (0 to 31). The ECO database
computes:

.. code-block:: text

   q    = v >> s                              (floor of v / 2^s)
   r    = v - q * 2^s                         (0 .. 2^s - 1)
   h    = 2^(s-1)                             (s >= 1)
   up   = 1  if s >= 1 and r > h
          1  if s >= 1 and r = h and q is odd
          0  otherwise
   p[o] = sat8(q + up)

``q + up`` is the integer nearest to ``v / 2^s``. When ``v / 2^s`` lies
exactly halfway between two integers, it is the even one of them. Because
``q`` and ``r`` come from the floor, the rule needs no case for the sign of
``v``, and a negative ``q`` is odd when ``q mod 2 = 1`` (-129 is odd).
Saturation to -128..127 is applied after rounding, never before.

In terms of the two's complement bits of ``v``, ``up`` is 1 when the guard
bit ``v[s-1]`` is 1 and either one of the sticky bits ``v[s-2:0]`` or
``q[0]`` is 1. There is no guard or sticky bit when ``s`` is 0, and no
sticky bit when ``s`` is 1.

9.2 End values
--------------

A shift of 0 leaves ``v`` whole, so ``p[o] = sat8(v)`` in both databases.

``|b|`` is at most 2^21 and ``mp`` at most 255, so ``|v|`` is below 2^29
and ``|v / 2^s|`` is below 1/2 for a shift of 30 or 31. The ECO database
then gives 0 for every ``v``, where truncation gives -1 for every negative
``v``. The largest shift at which a tie can occur is 29, for ``v = 2^28``
(``b = 2^21``, ``mp = 128``), which gives 0.

A value that rounds up from 127.5 or more saturates to 127. A value below
-128 saturates to -128 whatever the rounding, so -128.5 gives -128.

9.3 Examples
------------

The table below gives the pointwise output of both databases for some
values of ``v`` and ``s``.

====== === ============ =========== ===========
v      s   v / 2^s      Frozen      ECO
====== === ============ =========== ===========
5      1   2.5          2           2
7      1   3.5          3           4
-5     1   -2.5         -3          -2
-7     1   -3.5         -4          -4
-1     1   -0.5         -1          0
11     2   2.75         2           3
-9     2   -2.25        -3          -2
9      2   2.25         2           2
253    1   126.5        126         126
255    1   127.5        127         127
-255   1   -127.5       -128        -128
-257   1   -128.5       -128        -128
-259   1   -129.5       -128        -128
300    0   300          127         127
-3     0   -3           -3          -3
-1     31  about -5e-10 -1          0
====== === ============ =========== ===========

The reference model computes either form. Its rounding option
``half_even`` gives the ECO database, and the default ``truncate`` gives the
frozen design.
