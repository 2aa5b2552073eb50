==============================================================================
Run 025: clock tree and hold buffers of release 1.2 by cause
==============================================================================

1 Method
========

Every figure below was measured on the frozen database of run 024
(``final.odb``) with sign-off's extraction of the same layout
(``parasitics/SS.spef`` and ``FF.spef`` of the sign-off run) and the
functional constraints, derates included. Times are in ps.

``make report-clock`` wrote the clock tables of each mode and corner (every
sink with its clock gate, depth and late and early arrival, and every gate's
CLK and GCLK arrival). ``make report-clock-segments``
(``scripts/report_clock_segments.py``) reads the func tables at SS and FF and
cuts each register's late arrival at its gate into three segments: the pin to
the gate's CLK input, the gate itself (GCLK minus CLK) and GCLK to the
register. Registers without a gate have one segment. The levels of a segment
are the buffers in it. The ``lite_clk`` padding buffers are counted in the
routed netlist.

``make report-hold-cells`` (``scripts/report_hold_cells.tcl`` and ``.py``)
runs one session a corner. For every hold buffer (instances ``hold<N>``) it
takes each data endpoint in its fan-out and the worst hold path through the
buffer to that endpoint, with the start point, the clock gate above the
launch and the capture clock pin, the early launch and late capture clock
arrival, the common pin and its pessimism removal (CRPR), the slack, and the
delay of the run of hold cells that holds the buffer (arrival at the last
cell's output less arrival at the first cell's input). The same start,
buffer and endpoint are then timed again with every derate set to 1.0 after
the SDC, the SRAM cells' own derates included. Skew is capture late minus
launch early, and the derate part is that skew less the nominal one.

Each buffer is counted once, under the endpoint that needs it most, which
is the path with the least slack once its run of hold cells is taken out.
A buffer counts as removable by a match of the two gates' branches when,
on every path through it, the slack less the run's delay plus the nominal
skew is at least 0. Paths from or to ports and between ``clk`` and
``lite_clk`` get no skew back. Two approximations lie in this. The whole run
goes at once, so a run of four cells of which one would do is counted as
needed in full. The derate spread below the common pin is taken to stay as
it is after a match, and the nominal CRPR (up to 8 ps, from the port's slew)
is left in the skew. Taking it out lowers the count at FF from 5,515 to
5,416.

The targets were run as follows.

.. code-block:: sh

   P=/var/cache/kdh-build/clean24/signoff/kdh/parasitics
   make report-clock report-clock-segments report-hold-cells \
       KDH_BUILD=/var/cache/kdh-build/clean24/kdh \
       CLOCK_REPORT_DIR=/var/cache/kdh-build/measure/clock \
       HOLD_CELLS_DIR=/var/cache/kdh-build/measure/hold \
       CLOCK_SPEF_SS=$P/SS.spef CLOCK_SPEF_FF=$P/FF.spef CLOCK_SPEF_TT=$P/TT.spef

Each hold session took about 12 s and the six clock sessions 37 s, with two
threads. The hold report agrees with ``report_checks`` on the two paths
compared (slack 25.72 ps and CRPR 28.61 ps through ``hold25289``, slack
42.80 ps and a run of four cells of 70.4 ps through ``hold18605``). Each new
script was seen to fail on a bad input: a clock table cut short and a
missing netlist stop ``report_clock_segments.py``, a hold table cut short
stops ``report_hold_cells.py``, and a missing SPEF stops the hold session
and the target.

2 Insertion by segment
======================

The tree carries 129 clock gates, the 122 of the netlist and seven copies
of ``u_emit.u_data_gate``. They stand 4 to 10 buffers below the ``clk`` pin
(2 at 4, 11 at 5, 26 at 6, 54 at 7, 18 at 8, 6 at 9 and 12 at 10), not at 4
to 5 as in release 1.0. Of the 29,936 registers on ``clk``, 26,219 hang
below a gate.

The table below gives the segments of the gated registers at SS, per unit,
as mean and maximum over the registers. The last two columns give the
registers without a gate, pin to register.

================== ====== ============= ==== ============= ===== ===== =============
Unit               Gated  Pin to gate   Gate Gate to reg   Total Not   Pin to reg
                          mean / max    mean mean / max    max   gated mean / max
================== ====== ============= ==== ============= ===== ===== =============
u_linebuf          5,890  303.1 / 399.5 32.2 190.3 / 271.5 545.4 301   520.6 / 544.4
u_lanes.g_slice[0] 3,600  345.5 / 373.1 27.3 153.0 / 172.8 534.1 54    522.2 / 527.8
u_lanes.g_slice[1] 3,600  338.2 / 365.6 29.5 160.6 / 177.6 543.2 42    522.8 / 528.8
u_lanes.g_slice[2] 3,600  331.2 / 381.0 26.8 168.2 / 202.9 547.6 42    525.1 / 542.8
u_lanes.g_slice[3] 3,600  353.0 / 401.0 31.0 135.9 / 167.8 532.2 42    525.9 / 536.3
u_lanes.u_reduce   390    323.3 / 425.4 32.1 172.7 / 210.2 541.1 195   522.7 / 536.7
u_lanes.u_bcast    1,091  338.1 / 382.7 25.5 168.3 / 185.1 544.7 59    520.7 / 535.6
u_wbank            1,536  368.4 / 401.3 31.2 125.2 / 161.7 532.5 72    533.9 / 545.0
u_seq              0      --            --   --            --    207   519.2 / 521.9
u_norm             1,024  375.1 / 375.2 42.3 123.6 / 132.8 546.5 1,088 517.6 / 536.5
u_comp             384    396.6 / 398.4 29.8 90.2 / 97.2   523.0 466   512.5 / 515.4
u_peak             864    384.4 / 407.8 34.5 94.3 / 117.2  517.0 809   514.9 / 535.7
u_emit             128    469.8 / 476.3 45.3 0.9 / 3.2     521.9 164   514.1 / 526.1
u_cfg              512    419.4 / 457.8 28.4 71.6 / 108.1  531.3 136   524.7 / 537.4
other              0      --            --   --            --    40    521.7 / 527.2
SRAM clock pins    --     --            --   --            --    39    429.6 / 465.9
All                26,219 340.0 / 476.3 30.3 155.1 / 271.5 547.6 3,756 516.9 / 545.0
================== ====== ============= ==== ============= ===== ===== =============

On average the pin-to-gate segment holds 6.4 buffers (at most 10) and the
segment below the gate 2.9 (at most 5). An ungated register sits 11.9
buffers below the pin (at most 13), and an SRAM clock pin 8.2 (at most 10).
At FF the averages are 194.0 ps to the gate, 14.6 ps through it and 84.7 ps
below it, and the sinks without a gate arrive at 290.9 ps on average.

The latest register at each corner is split below.

================= =================================== ================================
Segment           SS                                  FF
================= =================================== ================================
Register          ``u_lanes.g_slice[2].g_lane[14]``   ``u_linebuf.window_read[229]``
                  ``.u_lane.shift_ring[3][4]``
Gate              ``u_lanes.g_slice[2].u_gate_shift`` ``u_linebuf.u_gate_window_read``
Pin to gate CLK   316.8 (6 levels)                    137.5 (4 levels)
Gate, CLK to GCLK 27.9                                19.3
Gate to register  202.9 (3 levels)                    160.4 (4 levels)
Insertion         547.6                               317.1
================= =================================== ================================

The ``lite_clk`` tree has no gate. Its 126 registers arrive at 515.3 to
518.6 ps at SS (mean 517.0) and 289.3 to 292.0 ps at FF, every one 21
buffers below the pin. The routed netlist holds 17 padding buffers
(``lite_clk_delay*``).

3 Hold buffers by cause
=======================

The 6,426 hold buffers reach 5,513 data endpoints over 8,312 buffer and
endpoint pairs, and every pair has a timed hold path. Counted under the
endpoint that needs them most, 3,707 buffers serve a register D input, 2,688
a scan input, 19 an SRAM input and 12 an output port. Of the start points,
5,217 are registers, 834 input ports and 375 SRAM outputs. Shift mode, run
once with ``HOLD_CELLS_SESSIONS`` set to all four sessions, gives the same
figures as func mode.

The ten gate pairs with the most buffers at FF are listed below. Gates are
named by their wrapper instance (the ICG inside is ``u_icg``), and
"ungated (SRAM g_pw[1])" marks a launch from that SRAM macro. Removable counts the
buffers that a match of the two branches would remove at FF.

==================================== =================================== ======= ==== ============= ======= ======= ==== =========
Launch gate                          Capture gate                        Buffers Ends Skew          Nominal Derates CRPR Removable
                                                                                      mean / max    mean    mean    mean
==================================== =================================== ======= ==== ============= ======= ======= ==== =========
input ports                          u_linebuf.u_gate_input              789     258  --            --      --      --   8
ungated (SRAM g_pw[1])               u_wbank.g_pw[1].u_gate_read         297     128  123.6 / 125.2 101.5   22.1    16.6 297
u_linebuf.u_gate_window_read         u_linebuf.u_gate_window_stage       214     172  40.6 / 52.4   13.0    27.6    16.6 214
u_linebuf.u_gate_window_stage        u_linebuf.g_slice[2].u_gate_stage   174     111  46.3 / 53.8   18.2    28.1    8.4  171
u_lanes.g_slice[3].u_gate_rq_shift   u_lanes.g_slice[3].u_gate_rq_result 168     111  39.5 / 45.4   12.4    27.2    16.7 168
ungated                              ungated                             157     115  38.2 / 56.6   10.8    27.4    8.5  146
u_lanes.g_slice[1].u_gate_product    u_lanes.g_slice[1].u_gate_rq_acc    122     97   51.5 / 55.5   23.7    27.9    16.6 118
u_wbank.g_pw[2].u_gate_read          u_wbank.g_slice[2].u_gate           116     77   48.8 / 55.2   22.0    26.8    8.4  116
u_linebuf.g_slot[0].g_beat[2].u_gate u_linebuf.u_gate_window_read        115     105  46.9 / 64.6   19.5    27.4    12.9 115
u_wbank.g_pair[0].u_gate_read        u_wbank.g_slice[0].u_gate           113     90   40.5 / 48.0   13.2    27.2    12.9 113
1,087 other pairs                                                        4,161                                           4,049
==================================== =================================== ======= ==== ============= ======= ======= ==== =========

Summed by unit, the buffers stay mostly inside one unit, as the next table
shows for the largest unit pairs at FF.

================== ================== ======= ===== ============ ======= ======= =========
Launch unit        Capture unit       Buffers Ends  Skew         Nominal Derates Removable
                                                    mean / max   mean    mean
================== ================== ======= ===== ============ ======= ======= =========
u_linebuf          u_linebuf          1,946   1,490 41.0 / 72.5  13.5    27.5    1,919
input ports        u_linebuf          797     262   --           --      --      10
u_wbank            u_wbank            734     453   72.1 / 125.2 46.7    25.3    734
u_lanes.g_slice[2] u_lanes.g_slice[2] 514     371   41.5 / 61.0  14.1    27.5    488
u_lanes.g_slice[1] u_lanes.g_slice[1] 443     367   45.3 / 61.7  17.7    27.5    438
u_lanes.g_slice[3] u_lanes.g_slice[3] 399     306   41.0 / 56.6  13.9    27.1    399
u_lanes.g_slice[0] u_lanes.g_slice[0] 217     200   40.1 / 54.0  12.9    27.2    217
u_cfg              u_cfg              79      54    30.3 / 49.1  2.8     27.5    68
u_peak             u_peak             73      59    42.1 / 56.2  15.2    26.9    73
other unit pairs                      1,224                                      1,169
================== ================== ======= ===== ============ ======= ======= =========

Over all clocked paths through the buffers at FF the skew averages 44.8 ps,
of which the derates add 27.1 ps and the nominal tree 17.7 ps. CRPR gives
12.1 ps of it back at the common pin. At SS the derates add 48.4 ps, the
nominal skew is 31.4 ps and CRPR 21.2 ps.

The removal estimate at each corner, and over both, is given below.

========================================= ============= =============
Buffers                                   FF            SS
========================================= ============= =============
Needed with the tree as it is             2,402 (37.4%) 1,400 (21.8%)
Removable by matched branches             5,515 (85.8%) 5,616 (87.4%)
Removable at both corners                 5,515 (85.8%)
Needed at neither corner, without a match 3,717 (57.8%)
Removable at both only through the match  1,823 (28.4%)
========================================= ============= =============

The 1,823 buffers that only a match would free are 1,526 on register
launches and 297 on the reads of ``u_wbank.g_pw[1]``. Of the 911 buffers
that stay, 811 start at input ports. The flow's own extraction
(``final.spef``) gives nearly the same split: 3,891 buffers needed at
neither corner and 5,525 removable at both.

4 Findings
==========

Insertion at SS is set above the clock gates. The pin-to-gate segment
holds 340 ps of the 525 ps average, and it is 6.4 buffers deep where
release 1.0 had its gates 4 to 5 levels down. The gates of u_comp, u_peak,
u_emit and u_cfg sit 7 to 10 buffers down and see their CLK 384 to 470 ps
late on average, which leaves them short trees below. The latest register
goes through 6 buffers, 28 ps of gate and 3 buffers, and spends 203 ps below
its gate, the longest of the lane slices.

Most hold buffers are not required by sign-off's timing. On its extraction
3,717 buffers (57.8%) could go at both corners without any change to the
tree, which points at the repair after the clock tree, made on placement
parasitics. That cause was not checked.

Matching the two branches of each gate pair would free another 1,823
buffers (297 of them on the SRAM reads below), so 85.8% in all at FF and
SS. The derates make up 27 ps of the
45 ps skew at FF, and the nominal tree 18 ps. The branches that matter are
those inside u_linebuf (window read, window stage and the slot gates) and
inside each lane slice (requantizer shift to result, product to
accumulator).

Two groups stand apart. The 789 buffers at ``u_linebuf.u_gate_input`` hold
the feature stream against its minimum input delay of 0 ps at the mean
clock arrival. That is a port budget, and no match of branches frees them. The 297
buffers on the reads of ``u_wbank.g_pw[1]`` follow from its clock pin,
placed 5 buffers below the pin and reached at 161.6 ps early at FF, 21 ps
ahead of any other SRAM and about 100 ps ahead of its read registers.
Clocking the SRAMs early serves setup, so a match there must be weighed
against the SRAM read paths.

5 Not done
==========

The removal estimate was not tried by a layout: no tree was rebuilt with
matched branches, and no buffer was taken out and timed again. The
estimate removes a whole run of hold cells at once and keeps the derate
spread below the common pin, as described in section 1. The skew of the
SRAM-launched pairs was not weighed against setup on the SRAM read paths.
The TT corner and the ECO database were not measured, and the cause of the
buffers that sign-off's timing does not need was not traced to a step of
the flow.
