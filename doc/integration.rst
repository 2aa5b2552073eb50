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

5.1 Files
---------

``make handoff`` writes the views from the routed database into one folder
(``build/kdh/handoff``). The database of the late ECO is handed over in the
same form from its own build. The table below lists the files of a hand-off.

============== =============================================================
File           Contents
============== =============================================================
kdh.gds        Layout of the block as streamed by the flow
kdh.v          Routed netlist with the scan chains stitched, without tap,
               fill and decap cells
kdh.lef        LEF abstract
kdh_SS.lib     Timing model at SS, 0.63 V and 100 C
kdh_TT.lib     Timing model at TT
kdh_FF.lib     Timing model at FF
kdh.spef       Parasitics of the routed block
kdh_func.sdc   Constraints of functional mode
kdh_shift.sdc  Constraints of scan shift mode
kdh_pins.csv   Pin order
============== =============================================================

5.2 Layout views
----------------

The SRAM instances in ``kdh.gds`` refer to the cells ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram_256x64``, which are empty, because the kit
provides these macros as abstracts only.

The LEF abstract gives the outline (484.92 by 242.46 um), the signal pins on
the layers of section 4.1, and VDD and VSS as pins on every M8 and M9 strap.
M1 to M6, M8 and M9 are obstructed over the whole block. On M7 the
obstruction leaves a channel 96 nm wide centred on each reserved track of
section 4.2, which holds the SoC's wire and its spacing on either side.

5.3 Timing views
----------------

Each Liberty model is written from the routed block with the libraries of its
corner alone and the functional constraints, with propagated clocks and
without the driving cells of the input ports. Only functional mode has a
model, since scan shift runs at 100 MHz with 4 ns budgets. The models carry
no on-chip variation, so the SoC must apply its own 5% cell derate to them.
The clock pins carry the insertion delay of the block's tree, and the SoC's
clock tree must take it as the delay of these pins. The input hold and output
delay figures of the models hold only under that condition.

The committed constraints take their port budgets from the mean clock arrival
at the port registers, which a helper of the sign-off computes when a file is
read on a layout. The hand-off constraints are those files as read on the
routed block at SS and written out again. Each budget therefore names the
clock pin of the register nearest the mean, and the files read without the
helper. The SPEF serves every corner, because the kit has one set of
extraction rules.

The SRAM timing rests on abstract models that are characterized at the
typical corner only, so every figure that depends on them, the SRAM paths in
the Liberty models included, is an estimate.

5.4 Pin order
-------------

``kdh_pins.csv`` has one row for each bit of each signal port, in the columns
listed below. The supply pins are given in the LEF abstract only. Rows run
west to east on the south and north edges, and south to north on the east
and west edges.

========== ==========================================================
Column     Contents
========== ==========================================================
edge       south, east, north or west
index      Position along the edge, counted from 1
port       Port name
direction  input or output
layer      Layer of the pin shape
x_um       x of the pin centre from the block's origin, in um
y_um       y of the pin centre from the block's origin, in um
========== ==========================================================
