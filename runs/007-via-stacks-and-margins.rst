==============================================================================
Runs 007 and 008: via stacks, slew margins, scan_en tree
==============================================================================

1 Changes
=========

Run 007 capped the M5-to-M8 via stacks at six rows of cuts, repaired with
20% slew and 10% load margin, and moved an SRAM clock pin up the tree only
where the parent driver stands within 60 um (one macro stayed on its leaf,
69 um away). Run 008 added a repair of the ``scan_en`` tree with its case
analysis lifted for that step. Both used the frozen RTL of commit 6d25a74.

2 Result
========

Run 007 was checked by ``signoff run --only
slack,electrical,clocks,drc,ir,routing,grid,lvs``, run 008 by ``--only
slack,electrical,clocks``. The figures below come from those runs and from
the project's own checks.

================================== ============ ============ ============
Figure                             Run 006      Run 007      Run 008
================================== ============ ============ ============
Setup WNS at SS (sign-off)         -12.6 ps     met          met
Hold (sign-off, both modes)        met          met          met
Port skew, worst (limit 34 ps)     69 ps        26 ps        met (1)
DRC markers judged                 1,521        0            not run
Static IR drop, worst rail         2.39%        1.71%        not run
Slew pins over 320 ps at SS        58           146          171
Hold buffers on SRAM inputs        15,189       5,308        6,005
Most on one SRAM input             18           10           12
Clock balance gap, SS / FF         16.5 / 6.1   29.8 / 10.2  27.9 / 8.8
Routed cells                       137,243      131,463      133,414
================================== ============ ============ ============

(1) The clocks check of run 008 passed with no row; its figure was not read
out.

The DRC markers of run 006 were gone with the smaller via stacks, and the
port skew with the choice of chain ends. The slew misses sit on ``scan_en``
buffer nets into SE pins, which the flow's own extraction puts under the
limit. The margin and the extra repair of run 008 did not close them, so
the next step is a look at those nets' routes rather than another margin.

3 Not checked
=============

DRC, IR drop, routing, grid and LVS were not run again on run 008, whose
power grid is that of run 007. The whole sign-off of run 008 was not run.
