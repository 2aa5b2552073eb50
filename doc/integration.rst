==============================================================================
Keypoint-descriptor head: integration notes
==============================================================================

The keypoint-descriptor head ``kdh`` is a flat hard block in ASAP7, timed at
1.47 GHz (680 ps) at SS, 0.63 V and 100 C. It takes feature positions from the
backbone accelerator on its west edge, sends keypoint records to the NoC on
its east edge, and has its register port and interrupt on the south edge. Its
ports and registers are specified in *Ports, registers, streams and resets of
the head* (the interface specification), and its structure in *Design
specification of the keypoint-descriptor head* (the design specification). The
block's sign-off holds only when the SoC meets the requirements below.

1 Clocks
========

1.1 Functional mode
-------------------

The head takes two synchronous clocks. ``clk`` runs at 680 ps. ``lite_clk`` is
``clk`` divided by 2 in the SoC (1,360 ps), with its rising edges aligned to
rising edges of ``clk``. No synchronizer stands between the two clocks inside
the block, which relies on this alignment.

The skew between rising edges at the ``clk`` and ``lite_clk`` ports must not
exceed 15 ps at any corner. The block's constraints add these 15 ps to the
setup and hold uncertainty between the two clocks, and the hold margin of the
crossing registers is sized for them. A larger skew is not covered by the
block's sign-off.

1.2 Scan shift
--------------

In shift mode the SoC drives both clock ports from the test clock at 100 MHz,
with the ``lite_clk`` divider bypassed. The registers on ``lite_clk`` form
scan chain 15 alone. With the divider left in the path, ``lite_clk`` would run
at 50 MHz and chain 15 would shift once for every two shifts of the other
chains. The mode pins must be driven as listed below.

======= ================= ============================== ========= =========
Mode    clk               lite_clk                       scan_en   scan_mode
======= ================= ============================== ========= =========
func    680 ps            1,360 ps, ``clk`` divided by 2 0         0
shift   Test clock, 10 ns Test clock, divider bypassed   1         1
======= ================= ============================== ========= =========

Shift does not write the SRAMs, because ``scan_mode`` disables them. It leaves
the registers in an arbitrary state, and a functional reset of both domains
must follow a scan test.

2 Resets
========

Both resets are active low and asynchronous at the port. They may be asserted
and released at any time and in any order, because each is synchronized inside
the head. Each must be held low for at least the time listed below, which the
interface specification gives in section 6.1.

============== ========================
Reset          Minimum low time
============== ========================
rst_n          8 cycles of ``clk``
lite_rst_n     4 cycles of ``lite_clk``
============== ========================

What each reset does alone, and when the first access or beat may follow it,
is given in the interface specification, sections 6.2 to 6.4.

3 Keypoint stream
=================

In normal operation every record ends with a beat that has ``kp_tlast`` set,
and every frame ends with an end-of-frame record. A core reset ends the record
in progress, possibly after some of its beats have been sent. The receiver
must drop a record that is not completed by a beat with ``kp_tlast`` before
the next header beat (``kp_tuser[1]`` set). After a core reset the frame
numbers in the records restart at 0, and the head discards input beats until
the next first beat of a frame.

4 Physical integration
======================

4.1 Outline and pins
--------------------

The outline is a rectangle twice as wide as it is high, fixed at RTL freeze.
The pins stand on the edges listed below. The input and output delays that the
block assumes at each edge are given in the design specification, section 6.4.

======= ============================================ ======== =================
Edge    Ports                                        Layers   Faces
======= ============================================ ======== =================
West    ``feat_``                                    M4, M6   Backbone
East    ``kp_``                                      M4, M6   NoC
South   ``cfg_``, ``clk``, ``lite_clk``, ``rst_n``,  M5       Register port,
        ``lite_rst_n``                                        clock and reset
North   ``scan_``                                    M5       Scan
======= ============================================ ======== =================

No pin is on M7.

4.2 Routing layers and reserved tracks
--------------------------------------

The block routes signals on M1 to M7 and carries its power mesh on M8 and M9.
Every third M7 track over the block is left to the SoC for its
camera-to-memory buses. With M7 tracks at ``x = 0.016 + 0.064 i`` um from the
block's west edge, the tracks with ``i mod 3 = 0`` are reserved. No M7 shape
of the block lies on them or within 32 nm of a 32 nm wire on them. The LEF
abstract blocks M1 to M7 over the whole block except the reserved M7 tracks,
which stay open.

The block must be placed without a mirror about the y axis (R0 or MX), with
its west edge at a position where the SoC's reserved tracks fall at 0.016 um
plus a multiple of 0.192 um from it. Any other placement puts the SoC's buses
on tracks that the block uses.

4.3 Power and IR drop
---------------------

The block's static IR drop is analysed with the SoC assumed to feed each rail
from a bump array of 50 um pitch over the block, staggered between VDD and
VSS. The sources of the analysis are those bump positions only. The SoC must
provide bumps at that pitch or closer over the block, or the block's figure
does not hold.

The limit is 3% of the supply on each rail, for the drop of both levels
together. The drop in the SoC's grid and package up to the bumps adds to the
block's own, so the SoC must keep its share within what the block leaves. The
block's sign-off reports its own figure for each rail. The macro power in that
analysis is an estimate, because the SRAM models carry no power.

5 Hand-off views
================

The views listed below are handed over at first sign-off, and again for the
database of the late ECO.

====================== ======================================================
View                   Contents
====================== ======================================================
GDS                    Layout of the block, merged with the layouts of the
                       SRAM macros
Netlist                Routed Verilog netlist with the scan chains stitched
                       and the SRAMs as macro instances
LEF abstract           Outline, pins and their layers, supply pins, and
                       obstructions on M1 to M7 with the reserved M7 tracks
                       left open
Liberty timing model   Timing at the ports, one model for each sign-off
                       corner and mode
Pin order              The pins of each edge in order, with their layers and
                       positions
====================== ======================================================

The parasitics (SPEF) and the constraints of each mode (SDC) are built with
the views. The SRAM timing and power rest on abstract models that are
characterized at the typical corner only. Every figure that depends on them,
the SRAM paths in the Liberty model included, is an estimate.
