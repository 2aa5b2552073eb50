==============================================================================
Run 003: first clock tree and routing
==============================================================================

1 Changes
=========

The placed design of commit 97e6113 (130,685 synthesized cells) was taken
through a clock tree, global and detailed routing and GDS for the first time.
The SDC is sourced again after the tree, timing repair follows it, and the
repair margins are 5 ps for setup and 10 ps for hold.

2 What the trials showed
========================

Three settings decided the flow. The figures are from the tree step's own
summary at placement parasitics.

============================================== ========= ========== =========
Clock tree trial                               Setup WNS Hold WNS   Hold
                                               SS (ps)   FF (ps)    buffers
============================================== ========= ========== =========
SRAM clock pins off the tree, hung back on the -547.9    -341.9     34,508
leaf of their address register
SRAMs left on the tree as sinks, no repair     -1,866    -197.6     0
SRAMs one stage up, lite_clk padded            -48.2     +1.6       39
============================================== ========= ========== =========

With the SRAM clock pins off the tree and then hung on the leaf of their
address register, ten compressor macros shared one leaf net of 402 fF, and
their clock arrived 994 ps after the port at FF, against 231 ps at the
registers. Left on the tree as sinks, the macros arrived with the registers,
but the ``lite_clk`` tree of 126 sinks came out at 106 ps against 454 to 493
ps for the core tree, which failed hold on every crossing bit by up to 198 ps
at FF. Padding ``lite_clk`` at its root with 14 buffers brought the mean
latencies at the crossing registers to 484.6 and 483.2 ps at SS and 230.7 and
227.4 ps at FF.

The remaining setup misses after the tree were clock-gating checks: the
enables of gates high in the tree came through the core reset tree or
through ten levels of logic. They led to the clock-gate changes of commit
f854575.

Stitching the scan chains on the global placement, before the tree, left
16,000 hold buffers on scan inputs, because neighbouring flops landed on
different leaves. Stitching after the tree, leaf by leaf, cut them to 6,359.

3 Routing
=========

Global routing left 443 gcell edges over the adjusted capacity by 459 tracks,
all with free tracks, and detailed routing ended with no violation. Routing
took under a minute and the GDS merge about one.

4 Not checked
=============

No sign-off timing was run on this layout.
