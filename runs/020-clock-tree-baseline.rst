==============================================================================
Run 020: clock tree of release 1.0
==============================================================================

1 Method
========

``make report-clock`` (``scripts/report_clock_tree.tcl`` and ``.py``) reads a
database with an extraction and reports, for each mode and corner in a
session of its own, the insertion delay of each clock over its sinks, every
clock gate's arrival, depth and sinks, and the common point of the launch
and capture clock paths of the worst setup endpoints at SS and the worst
hold endpoints at FF. It was run on both databases of run 018 with
sign-off's own extraction (``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef`` of the sign-off runs), and once on the frozen database after the
clock tree with wires estimated from placement, where it gives the flow's
figures to 0.1 ps (530.7 ps at ``u_linebuf.window_stage_enable``, 203.3 ps
early at the clock pin of ``u_linebuf.u_gate_window_stage``).

The report reads the extraction before the SDC, because the SDC takes the
reference register of each port budget from the clock arrivals at the time
it is read. In the other order the ``kp_tready`` path reads +20.5 ps, not
sign-off's +6.3 ps. Each of these inputs was seen to make the report fail: a
missing SPEF, a TSV cut short, a gate with its sinks taken away, an unknown
sink kind and an SDC with a third clock.

2 Insertion delay
=================

The figures below are late arrivals with the SDC's derates, on the frozen
database, in ps. Shift mode gives the same figures as functional mode.

====== ==================== ======= ======= ======= ======= ===================================
Corner Sinks                Min     Mean    Max     Skew    Latest sink
====== ==================== ======= ======= ======= ======= ===================================
SS     clk, all 29,975      344.0   498.9   529.0   185.0   ``u_lanes.u_reduce.array_sum[0]``
SS     clk registers        470.5   499.0   529.0   58.6    ``u_lanes.u_reduce.array_sum[0]``
SS     lite_clk, 126        501.4   502.5   503.2   1.9     ``u_cfg.write_address[14]``
TT     clk registers        338.1   358.6   382.1   44.0    ``u_wbank.g_pair[0].read_data[29]``
FF     clk registers        259.8   278.8   301.0   41.2    ``u_linebuf.bank2[0]``
====== ==================== ======= ======= ======= ======= ===================================

The earliest sinks are the SRAM clock pins, which the flow hangs higher in
the tree to clock them about 25 ps ahead of their input registers. The ECO
database reads within 1.5 ps of these figures (530.2 ps at SS).

3 Clock gates
=============

The 122 gates of the netlist stand at depth 4 or 5 below the ``clk`` pin,
and most of the tree lies below them. The gates with the longest trees
below them are listed below (func, SS).

=============================================== ====== ===== ========== ============ ==========
Gate                                            Sinks  CLK   Below, max Spread (um)  Depth below
=============================================== ====== ===== ========== ============ ==========
``u_linebuf.u_gate_window_stage``               512    225.9 251.9      240 x 242    5
``u_linebuf.u_gate_window_read``                512    235.3 240.6      235 x 242    4
``u_linebuf.g_slot[0].g_beat[3].u_gate``        256    263.6 236.0      234 x 160    4
``u_lanes.u_reduce.u_gate_quad``                288    252.7 228.6      281 x 144    4
``u_linebuf.g_slot[2].g_beat[2].u_gate``        256    267.4 225.3      232 x 158    4
=============================================== ====== ===== ========== ============ ==========

The placer puts a gate by its enable logic, not among its sinks: the window
gates stand at x = 23 um with sinks from x = 46 to 286 um, and the lane slice
gates stand up to 150 um from their farthest register.

4 Common points
===============

The worst setup endpoints part from their capture clock high in the tree.
The first rows of the frozen database's list are given below (func, SS,
delays from the common point).

==== ====== ===================== ====== ======= ====== ================================================
Rank Slack  Common point          Launch Capture Skew   Endpoint
==== ====== ===================== ====== ======= ====== ================================================
1    +6.3   ``clkbuf_1_0_0_clk``  381.9  211.9   -170.0 ``u_emit.u_data_gate`` enable, from ``kp_tready``
2    +6.7   ``clkbuf_1_0_0_clk``  380.0  315.5   -64.5  ``u_lanes.g_slice[3].g_lane[14].u_lane.acc[21]``
3    +7.5   ``clkbuf_1_0_0_clk``  381.7  317.1   -64.6  ``u_lanes.g_slice[3].g_lane[6].u_lane.acc[22]``
7    +8.7   ``clkbuf_leaf_2_clk`` 238.0  191.2   -46.8  ``u_lanes.g_slice[1].g_lane[5].u_lane.rq_product[23]``
==== ====== ===================== ====== ======= ====== ================================================

The first row is the reference register of the ``kp_tready`` budget
against the gate: the budget counts from the mean arrival at the port
registers, and the gate's clock pin is 170 ps earlier. The lane paths part
at the first level below the root and see the capture clock 60 to 65 ps
ahead of the launch clock. The worst hold endpoints at FF are scan inputs
that share their leaf buffer with their launch register (skew under 1 ps)
and two requantizer paths that part at the second level (43 ps).

On the ECO database the worst setup endpoint in this report is a lane
requantizer path at +5.3 ps (``rq_product[30]``), where sign-off reads +8.1
ps for the same endpoint through another start point. The report and
sign-off agree to 0.3 ps on the endpoints compared above, and this
difference was not traced further.
