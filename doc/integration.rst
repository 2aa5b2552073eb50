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

The duty cycle of each clock must stay within 50 +/- 2% (13.6 ps on ``clk``,
27.2 ps on ``lite_clk``). The second stage of each reset synchronizer samples
on the falling edge, and the block's constraints charge this error to the
half-period paths from and to it.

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

5.1 Databases
-------------

Two routed databases of the block are handed over: the frozen database and
the database of the late rounding ECO. The ECO must keep the outline, the
pins and the pin order of the frozen database, which its hand-off checks
(section 5.7). The requirements of sections 1 to 4 apply to both databases,
the 15 ps limit on the skew between the ``clk`` and ``lite_clk`` ports, the
bypass of the ``lite_clk`` divider in shift and the bump array behind the IR
figure included. Each database's views are written by the same make rules
from its own build folder, as listed below.

========== ================== ==================== ========================
Database   Build folder       Target               Views
========== ================== ==================== ========================
Frozen     ``build/kdh``      ``make handoff``     ``build/kdh/handoff``
ECO        ``build/eco/kdh``  ``make handoff-eco`` ``build/eco/kdh/handoff``
========== ================== ==================== ========================

Every view is written afresh from the database files (``final.odb``,
``final.def``, ``final.gds``, ``final.v`` and ``final.spef``), and a missing
file stops the hand-off. Neither target starts a layout run.

5.2 Files
---------

The files of one hand-off are listed below. Both databases give the same
set.

===================== ======================================================
File                  Contents
===================== ======================================================
kdh.gds               Layout of the block as streamed by the flow
kdh.v                 Routed netlist with the scan chains stitched, without
                      tap, fill and decap cells
kdh.lef               LEF abstract
kdh_func_SS.lib       Timing model, functional mode, SS
kdh_func_TT.lib       Timing model, functional mode, TT
kdh_func_FF.lib       Timing model, functional mode, FF
kdh_shift_SS.lib      Timing model, scan shift, SS
kdh_shift_TT.lib      Timing model, scan shift, TT
kdh_shift_FF.lib      Timing model, scan shift, FF
kdh.spef              Parasitics of the routed block
kdh_func.sdc          Constraints of functional mode
kdh_shift.sdc         Constraints of scan shift mode
kdh_pins.csv          Pin order
===================== ======================================================

5.3 Layout views
----------------

The LEF abstract gives the outline (484.92 by 242.46 um), the signal pins on
the layers of section 4.1, and VDD and VSS as pins on every M8 and M9 strap.
M1 to M6, M8 and M9 are obstructed over the whole block. On M7 the
obstruction leaves a channel 96 nm wide centred on each reserved track of
section 4.2, which holds the SoC's wire and its spacing on either side.

The SRAM instances in ``kdh.gds`` refer to the cells ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram_256x64``. These cells are empty, because
the kit provides the macros as abstracts only, so the SoC's DRC and LVS see
no SRAM layout inside the block.

The netlist and the SPEF are those of the routed database. The SPEF serves
every corner, because the kit has one set of extraction rules. It is the
router's own extraction, which gives the clock nets about 10% more
capacitance than the extractor of the sign-off runs, so its delays on them
are slightly longer than sign-off's.

5.4 Timing models
-----------------

Each mode has a model at three corners, as listed below. Each model is
written in a session of its own, with the libraries of its corner alone,
because with a second corner loaded the fast model takes the slow
clock-to-output. The SRAM views exist at the typical corner only and are
read at every corner.

===== ======== ============= ========================= ======================
Mode  Corner   Conditions    ``clk``                   ``lite_clk``
===== ======== ============= ========================= ======================
func  SS       0.63 V, 100 C 680 ps                    1,360 ps
func  TT       0.70 V, 25 C  680 ps                    1,360 ps
func  FF       0.77 V, 0 C   680 ps                    1,360 ps
shift SS       0.63 V, 100 C 10 ns, test clock         10 ns, test clock
shift TT       0.70 V, 25 C  10 ns, test clock         10 ns, test clock
shift FF       0.77 V, 0 C   10 ns, test clock         10 ns, test clock
===== ======== ============= ========================= ======================

The models are written from the mode's constraints with propagated clocks
and with two kinds of line removed. The driving cell of the input ports is
removed, because the timer would otherwise count it into every arc, so the
SoC's own drivers are timed against the pin capacitances. The derates are
removed, so the models carry no on-chip variation. The SoC must apply its own
derate to the model's arcs as to its own cells. The clock uncertainty stays,
and it enters only the minimum period that each clock pin carries.

The clock pins carry the insertion delay of the block's tree, and the SoC's
clock tree must take it as the delay of these pins. The input hold and output
delay figures of the models hold only under that condition.

The shift models assume both clock ports driven from the test clock with the
``lite_clk`` divider bypassed, as section 1.2 requires. They are meant for the
SoC's scan timing, and arcs at the ``scan_in`` and ``scan_out`` ports are the
ones that count in that mode. They also keep the checks of the functional
inputs, because the timer does not drop a scan flop's data check while the
scan enable is held.

The SRAM timing rests on the typical views, so every figure that depends on
them, the SRAM paths in the models included, is an estimate.

5.5 Constraints
---------------

The committed constraints take their port budgets from the mean clock arrival
at the port registers, which a helper of the sign-off computes when a file is
read on a layout. The hand-off constraints are those files as read on the
routed block at SS and written out again. Each budget therefore names the
clock pin of the register nearest the mean, and the files read without the
helper. Unlike the models, these files keep the derates and the driving
cells of the block's sign-off.

5.6 Pin order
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

5.7 Checks of a hand-off
------------------------

Both targets check their own views before they finish. Every view must be
present and not empty, the netlist must hold no tap, fill or decap cell,
every netlist port must be a pin of every model and a row of the pin order,
the LEF outline must equal the DEF die, and in each mode the FF model's
clock-to-output must differ from the SS model's.

``make handoff-eco`` also writes the frozen views again with the same rules
and compares the ECO's views with them. Rebuilding the frozen views keeps a
change of the hand-off scripts out of the comparison. The rules that the
ECO's views must meet are listed below. A difference fails the target and is
named in the report.

==================== =======================================================
View                 Rule
==================== =======================================================
kdh.lef              Same outline, same pins with the same direction and
                     use, and for each pin the same layers and shapes on the
                     1 nm grid, supply pins included
kdh_pins.csv         Every row equal
kdh_MODE_CORNER.lib  The same pins, and the same arcs by pin, related pin,
                     type and early or late bound
==================== =======================================================

The report (``build/eco/kdh/handoff/work/compare.rpt``) also shows how far
the arcs moved, for each mode, corner and arc type. For every arc it takes
the largest change over the arc's rise and fall tables. Both tables are read
at the index points of either one that lie inside the range that both cover,
because each layout has its own slew and load axes, and neither table is
extrapolated. The report gives the largest of these changes, signed, and
their median as the typical change, separately for delays, checks and
slews, and names the arcs with the largest delay and check changes. A
change below 0.005 ps is rounding and is not counted as a move. The movement is not judged, since the SoC's timing with
the ECO's models decides whether it matters.
