==============================================================================
Run 028: throughput of a continuous stream and at 32 lanes
==============================================================================

1 Method
========

The run measured the input rate of the RTL at commit 2cb83dd in a stream of
small frames, at 64 and 32 lanes, and in rows of 320 at 32 lanes. The
specifications claimed that the padding row of a frame adds no time in a
continuous stream, and gave no figure for 32 lanes. Every run is a short
simulation of the RTL with the bench's ``workload`` run, in
``build/run028``. Nothing of the harness is committed.

The harness has four parts. A case script takes the weights and threshold
rules of ``scripts/gen_cases.py`` and writes a case named ``workload`` of N
equal frames of W x H positions (seed 128, about 12% keypoints, cameras
alternating) into a folder's ``tests/cases``. A copy of ``tb/kdh_tb.sv``
differs from it in three places. It allows 800 cycles a position instead of
400 before its watchdog ends a run, takes the limit of its
``cycles_per_position`` check from ``+limit`` (300 unless given), and after
that check prints the mean rate over the whole stream and the cycle of
every accepted frame start. A copy of ``rtl/kdh.sv`` has ``LANES = 32``,
made by the same edit as ``make synth32``. ``run.sh LANES FOLDER`` runs the
simulator command of ``make unit-check`` (``tools/bench.mk``) with one
build thread, without the unit assertions, on the file list of
``design.json`` with the copies in place, and with ``+test=workload
+seed=1 +period_ns=0.68``. ``sweep.sh`` writes and runs streams of six
frames at eight sizes.

The runs were made as follows.

.. code-block:: sh

   cd build/run028
   python3 make_stream.py stream 4 4 16
   ./run.sh 64 stream
   ./run.sh 32 stream +limit=600
   ./run.sh 64 rows                   # tests/cases of the repository
   ./run.sh 32 rows +limit=600
   ./sweep.sh                         # six frames of each size, 64 lanes
   ./run.sh 32 sweep/8x6 +limit=600

The 64-lane stream took about 4 s to compile and run, and the 32-lane
rows 14 s. Every run ended
with ``BENCH PASS``, so every record matched the reference model.

2 Results
=========

A stream figure is the time from the accepted first beat of frame 1 to
that of frame 15, divided by the 14 frames between them and by the 16
positions of a frame. Frame 0 starts with an empty head and is left out. The 64-lane stream gave these
lines::

   STREAM frame 1 start cycle 49440, frame 2 start cycle 54191, interval 4751
   STREAM frame 5 start cycle 68444, frame 6 start cycle 73196, interval 4752
   STREAM frame 14 start cycle 111204, frame 15 start cycle 115955, interval 4751

Thirteen of the 14 intervals are 4,751 cycles and one is 4,752. At 32
lanes they are 9,255 cycles and one 9,256. The rows of 320 at 32 lanes gave::

   positions 320 to 1279: 547479 clk cycles
   FIGURE cycles_per_position 570.89

The 64-lane rows gave 289.44, the bench's own figure, which shows that the
copy measures as the bench does. The figures against the documents before
this run are listed below.

================================ ============== ============= ================
Case                             Documents      Schedule      Run 028
                                 before
================================ ============== ============= ================
Rows of 320, 64 lanes            289.44         290           289.44
Rows of 320, 32 lanes            about twice    572           570.89
Stream of 4 x 4 frames, 64 lanes adds no time   4,640 a frame 4,751 a frame,
                                                              296.94 a
                                                              position
Stream of 4 x 4 frames, 32 lanes --             9,152 a frame 9,255 a frame,
                                                              578.44 a
                                                              position
================================ ============== ============= ================

The cost of a frame boundary does not depend on the frame size. Streams of
six frames at 64 lanes gave the steady intervals listed below.

===== ================= ================= ===========
Size  Interval (cycles) Schedule (cycles) Excess
===== ================= ================= ===========
4x4   4,751             4,640             111
5x4   5,911             5,800             111
4x5   5,911             5,800             111
6x5   8,811 to 8,812    8,700             111 to 112
8x6   14,031            13,920            111
7x7   14,322            14,210            112
12x5  17,511 to 17,512  17,400            111 to 112
16x4  18,671            18,560            111
===== ================= ================= ===========

At 32 lanes the 8x6 stream gave 27,559 cycles against 27,456, an excess of
103, the same as the 4 x 4 stream. The smallest frame, 4 x 4, therefore has
the largest cost a position, and 296.94 cycles is the worst case of the
required 300 at 64 lanes.

3 Cause
=======

A centre starts only when the record queue of ``u_peak`` has room for five
records beside the ones it holds and has reserved (``kdh_peak.sv``, the
start check). The last centre of a frame reserves five entries, for the
four decisions that its score completes and the end-of-frame record, and
releases them only as these decisions are taken, after its descriptor is
written. A further copy of the bench prints the starts and the releases of
``u_peak``'s queue between cycles 60,000 and 75,000 (``./run.sh probe
probe``, on the 64-lane stream). For frame 3 it printed::

   PROBE 65122 start (3, 3) reserved 2 count 0
   PROBE 65229 release, reserved 7 count 0
   PROBE 65230 release, reserved 6 count 0
   PROBE 65519 release, reserved 5 count 0
   PROBE 65520 release, reserved 4 count 0
   PROBE 65523 start (0, 0) reserved 3 count 0

Centre (3, 3) starts at cycle 65122, and the first two of its decisions
come 397 and 398 cycles later. Centre (0, 0) of the next frame starts at
65523, 401 cycles after it, where the schedule alone would start it after
290. At the other 47 starts of the probe at most two entries were reserved
and none held, so no other start waited. The 300 cycles are met at every
frame size, so the design stays as it is and only the documents change.

4 Frame-done timing
===================

A third copy of the bench prints ``u_cfg``'s ``frame_done`` and
``frame_count`` at every edge that accepts an end-of-frame record and at
every edge with ``eof_sent`` high (``./run.sh irq irq``, on the 64-lane
stream). Values are printed as they stood before each edge::

   IRQPROBE 51276 eof accepted, frame_done 0 count 0
   IRQPROBE 51277 edge after, frame_done 0 count 0
   IRQPROBE 56027 eof accepted, frame_done 1 count 1

The record of frame 0 is accepted at edge 51276, and ``eof_sent``, which
loads both registers, is high at edge 51277, the next one. Neither had
changed at 51276.

5 Not covered
=============

The runs are RTL simulations with ``kp_tready`` always high, of the frozen
design only. The ECO database, the netlists, streams with ``kp_tready``
held low and streams in which the frame size changes were not run. No
stream of full 320 x 240 frames was run. Its cost of 111 cycles a frame is
taken from the sweep, which shows no dependence on the size. The probe was
made at 64 lanes only, so the 400 cycles from a last centre's start to its
decision are a 64-lane figure.
