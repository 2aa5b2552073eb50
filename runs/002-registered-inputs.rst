==============================================================================
Run 002: placement after the timing fixes of run 001
==============================================================================

1 Changes
=========

The feature stream is registered at the boundary, the head reduction has a
register between the cross-die wire and its final adder, and the normalizer,
compressor and peak selector products are split by carry-save registers. In
the flow, repair may size the scan flip-flops, the stream control and the
sequencer start in small placement regions at the west pins and at the slice
1|2 boundary, placement density is 0.80, and a second repair follows
legalization.

2 Result
========

The figures below come from the placement report of this run. The RTL was
that of the working tree at the time of the run; later edits to the peak
selector and compressor before the commit were not placed.

================================ ========== ==========
Figure                           Run 001    Run 002
================================ ========== ==========
Synthesized standard cells       128,668    131,347
Registers                        30,639     33,010
Outline (um)                     493.02 x   495.72 x
                                 246.51     247.86
Starting utilization             61.95%     62.03%
Placed cells (no taps, no fill)  137,348    140,463
SLVT share                       3.5%       4.1%
Setup WNS at SS                  -118.6 ps  +40.1 ps
Setup TNS at SS                  -18,026 ps 0
================================ ========== ==========

The intermediate layouts that decided the flow settings are listed below.

=================================================== ========= ===========
Layout                                              WNS (ps)  TNS (ps)
=================================================== ========= ===========
Density 0.55, no setup repair at placement          -515.6    -73,578
Scan flops made sizeable                            -160      -19,944
Regions for stream control and sequencer            -68.8     -456
Density 0.80                                        -20.4     -21.6
Second repair after legalization                    +18.4     0
Fixed RTL                                           +40.1     0
=================================================== ========= ===========

3 Remaining limits
==================

The worst paths are limited by logic depth: the normalizer's scale sum
(+40 ps), the lane accumulate loop (+42 ps) and the lane accumulator into
the head reduction. A trial global route gave 546 overflowed tracks, 430 of
them on M6, beside the 64x256 macro at the slice 2|3 boundary, so the
density and the band at that macro need work before routing.

4 Not checked
=============

Hold, the clock tree, routing and the IR drop were not run. The timing uses
ideal clocks and placement wire estimates.
