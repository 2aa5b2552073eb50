==============================================================================
Run 030: worst cost of a frame in a continuous stream
==============================================================================

1 Defect
========

Run 028 gave the cost of a frame in a continuous stream as 111 cycles at 64
lanes and 103 at 32 lanes, from streams with about 12% keypoints. Frames whose
last centres are keypoints cost more, so those figures were not a bound. The
function specification (section 8) and the design specification (section
3.1) stated them as the cost of any stream.

2 Method
========

The run measured the RTL at commit ecd5c1a (RTL last changed at 263488b) in
short simulations, in ``build/run030``. Nothing of the harness is committed.
It repeats the harness of run 028, except that the case scripts set
THRESHOLD to 0 and the copy of the bench prints, besides the accepted frame
starts, the cycle of the end-of-frame push, the number of keypoint records
pushed in the 12 cycles before it, and the cycle at which the first centre of
the next frame starts, each counted from the start of the last centre of the
frame. The cost of a frame is the interval between the accepted first beats
of two frames, less the positions of a frame times 290 cycles (64 lanes) or
572 cycles (32 lanes). Frame 0 starts with an empty head and is left out.

Three kinds of stream were run, each at 64 and 32 lanes:

* A: nine frames of random weights and features (seed 128), at seven sizes
  (4x4, 5x4, 4x5, 4x6, 6x6, 8x6 and 9x4).
* B: the same with every head weight 0, so every centre scores 16384 and is
  a keypoint.
* P: eighteen 4 x 4 frames in which one channel alone drives a flat score,
  as in the bench's ``dense`` case. In frames 1 to 16 the four centres
  decided last, (2, 2), (2, 3), (3, 2) and (3, 3), are lowered in the 16
  patterns, so that the four decisions take every keypoint pattern once. The
  case script checks each frame's keypoint count against the pattern.

Every run ended with ``BENCH PASS``, so every record matched the reference
model. The 30 runs took under a minute on seven threads.

3 Results
=========

The costs of the seven intervals after frame 1 of each A and B stream are
listed below.

===== ========= ============= ============= =================
Lanes Sizes     A: cost       B: cost       B: cycles a
                                            position at 4 x 4
===== ========= ============= ============= =================
64    4x4 - 9x4 111 to 112    132           298.25
32    4x4 - 9x4 103 to 104    124           579.75
===== ========= ============= ============= =================

In A, no frame ended on more than one keypoint among its last four
decisions, since two neighbours are both keypoints only when their scores
tie. The P stream gave these costs for the patterns of the last four
decisions, with the probe's count of keypoint records equal to the pattern in
every frame.

================================================== ============ ============
Keypoints among (2, 2), (2, 3), (3, 2), (3, 3)     64 lanes     32 lanes
================================================== ============ ============
(2, 3) not a keypoint (8 patterns)                 111          103
(2, 3) a keypoint and (2, 2) not (4 patterns)      112          104
(2, 2) and (2, 3), and (3, 2) not (2 patterns)     115          107
(2, 2), (2, 3) and (3, 2), and (3, 3) not          116          108
All four                                           132          124
================================================== ============ ============

The B probe shows the wait at the end of frame 1 at 64 lanes, as cycles
after the last centre's start::

   +397  push      release       count 0  reserved 5
   +398  push      release  pop  count 1  reserved 4
   +402  push      release       count 1  reserved 3
   +403  push      release       count 2  reserved 2
   +404  push eof  release       count 3  reserved 1
   +419                     pop  count 4  reserved 0
   +421  start_ok                count 3  reserved 0
   +422  start (0, 0)

4 Cause and worst case
======================

The start check lets a centre start only while the records held and the
entries reserved add up to at most three, which leaves room for five. The
last centre of a frame reserves five entries, for its four decisions and the
end-of-frame record. Each decision releases one entry, and a keypoint pushes
a record in the same cycle, so only decisions without a keypoint and records
that leave the queue bring the sum down. The emitter takes a record in the
cycle after its push when it is idle, and its next one 21 cycles later.

A frame's content reaches this check only through which of the four last
decisions are keypoints. No earlier record is still held, because the
decisions of the centre before come about 290 cycles earlier and take at
most two records, 42 cycles on the output. No descriptor is written at that
time, since no other centre is in flight, so the emitter's descriptor reads
are never held back and every record takes 21 cycles while ``kp_tready`` is
high. The P stream ran all 16 patterns, so the largest cost is that of four
keypoints: 132 cycles at 64 lanes and 124 at 32 lanes. Their records and
the end-of-frame record then hold five entries, and the start waits until
the second record leaves, 21 cycles after the first.

At 64 lanes the worst frame of the smallest size takes 298.25 cycles a
position, so the required 300 are met at every size and the design stays as
it is. The function specification (section 8) and the design specification
(section 3.1) now give the bound and its cause.

5 Not covered
=============

The runs are RTL simulations of the frozen design with ``kp_tready`` always
high. The ECO database, the netlists, streams with ``kp_tready`` held low
and streams in which the frame size changes were not run. The P stream was
run at 4 x 4 only, and no stream of full 320 x 240 frames was run. The claim
that the cost does not depend on the frame size rests on the A and B sweeps
and on the reasoning of section 4.
