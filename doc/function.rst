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

``b`` fits 23 bits signed. The requantizer truncates (rounds towards minus
infinity).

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
The bench measures the figure ``cycles_per_position`` as the mean number of
cycles between accepted first beats of positions over at least two rows of
320 positions.
