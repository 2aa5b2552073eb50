==============================================================================
Run 026: designed clock tree, first trials
==============================================================================

1 Aim
=====

Run 025 found that 340 ps of release 1.2's 525 ps mean insertion lie above
the clock gates, that the derates make 27 of the 45 ps of skew on the paths
through hold buffers at FF, and that most of those paths join two gated
branches of one unit. The structure of plan section 5.4 was built to remove
these causes: a scripted trunk from the ``clk`` pin to one root for each
column of the floorplan, every gate copied to the roots of the columns where
it clocks registers, the builder's trees below the branches only, and
padding that brings the branches to one mean arrival. Each trial below starts
from release 1.2's placed database (run 024), with every input of the flow
before the clock tree unchanged, and is run with ``make gds
CLOCK_TREE=designed`` from the files committed with this record, or from the
earlier states of ``flow/clock_tree.tcl`` named in the table.

2 Trials after the tree
=======================

The trials are listed below, judged after the tree on placement parasitics.
The first three columns of figures are the tree script's own: the latest
column root's output, the latest branch mean before padding, and the spread
of the branch means after it, all late arrivals at SS with the derates.
Setup is the flow's report after the tree's repair and hold cells are those
that this repair put in, with release 1.2's settings (5 ps of hold margin)
unless stated.

===== ============================================ ========= ======== ============= ====== ======
Trial Structure                                    Roots     Latest   Branch means  Setup  Hold
                                                   (ps)      branch   after padding (ps)   cells
                                                             (ps)     (ps)
===== ============================================ ========= ======== ============= ====== ======
1.2   Release 1.2: builder's tree from the pin     --        --       --            +6.5   4,342
D1    RVT trunk without repeaters, gates copied    --        660.1    573-661       --     --
      to five column roots, RVT builder trees
D2    D1 with LVT trunk and trees, one buffer for  300-351   613.8    538-620       --     --
      each column's SRAM pins
D2r   D2 with repeaters every 40 um, LVT padding   252-325   571.6    546-577       +7.9   5,725
      planned at SS and FF together
D3    Repeaters every 80 um, two rounds of         236-279   537.4    529-558       +6.3   5,289
      padding
D3a   D3 with clusters of at most 24 sinks within  238-277   512.7    504-530       +5.9   4,360
      50 um below the branches
D3b   D3 with clusters of 16 within 35 um          --        500.3    492-517       +5.4   4,727
D4    D3a with ICGx2 copies, the roots padded to   246-255   463.1    453-483       +6.9   2,812
      one arrival and the trunk routed on M5 to
      M7
D4r   D4 with every gate copied by column and by   259-264   481.7    469-503       --     5,550
      half of the height (234 copies)
D5    D4 with repeaters every 130 um (BUFx24)      246-256   472.0    463-487       +9.5   2,703
      and the ``kp_`` leaf gates on a branch of
      their own
D5i   D5 with an inverter trunk (INVx13, 150 um)   241-250   465.7    453-480       +5.4   4,210
D5w   D5 with the trunk at twice the width and     227-239   453.9    445-467       +0.2   3,936
      spacing
===== ============================================ ========= ======== ============= ====== ======

D1 and D2 stopped at the SRAM clock step, which tried to resize padding
cells held by the tree script; the step now passes over held cells and nets.
D4r's setup was not recorded. The hold count of the tree's repair moved by
more than 1,500 cells between trials whose branch means differed by a few
picoseconds (D5 against the same structure rebuilt in D6 below, 5,227), so
no decision rests on it alone.

``make report-clock`` on D4's tree, with wires estimated from placement,
gives the registers' late arrivals below, beside release 1.2's tree read the
same way. D4's latest registers were the ``kp_`` data registers behind their
leaf gates, which D5 put on a branch of their own.

====== ============ ============ ============ ============ ============
Corner Tree         Min (ps)     Mean (ps)    Max (ps)     Skew (ps)
====== ============ ============ ============ ============ ============
SS     Release 1.2  524.9        545.2        578.7        53.8
SS     D4           457.3        473.2        522.7        65.4
FF     Release 1.2  281.5        301.6        319.7        38.2
FF     D4           276.3        288.2        323.3        47.0
====== ============ ============ ============ ============ ============

3 Trials to GDS
===============

D5 and its successors were routed to GDS. The figures below are the flow's
final report on its own extraction. The hold settings are release 1.2's
(5 ps of margin on estimated wires, 4 ps on routed ones) or, marked "routed
only", hold repaired only on the routed wires with no margin. The tree's
repair then runs with ``-setup``, which still pads paths that fail hold by
far.

===== ======================================== ========= ====== ====== ======= ========
Trial Tree and hold repair                     Setup     Hold   SLVT   Cells   Latest
                                               (ps)      cells                 register,
                                                                               SS (ps)
===== ======================================== ========= ====== ====== ======= ========
1.2   Builder, release 1.2 settings            +10.8     6,426  10.9%  125,935 --
H1    Builder, routed only                     +6.2      6,245  10.8%  125,794 --
D5    Designed, release 1.2 settings           +2.1      9,189  9.7%   130,786 524.0
D6    D5 with a second balance on the global   +10.0     8,594  12.7%  130,172 525.3
      routes, which padded nothing (below)
D6h   D6, routed only                          +4.1      8,328  14.6%  129,889 --
D7n   D6h with each SRAM pin a branch of its   +5.6      6,272  10.9%  127,997 --
      own
D7g   D7n with the second balance working      +4.0      6,748  10.0%  128,773 548.6
D7    D7n without the second balance, and the  +3.5      4,627  10.8%  126,429 538.4
      padding trimmed on the routed wires
D8    D7 with the requantizer result branches  +0.0      6,804  9.9%   128,580 --
      12 ps late
D9    D7 with each SRAM pin aimed at its own   +3.6      6,127  10.5%  127,742 533.5
      input registers, and nets named apart
D11   D9 with every gate kept whole at the     +2.4      9,752  10.9%  131,653 625.3
      root of the column that holds most of
      its registers (no copies)
===== ======================================== ========= ====== ====== ======= ========

The latest register is from ``make report-clock`` on the flow's own
extraction of each layout, and for D9 on sign-off's. D6's second balance padded nothing because its
probe ran before the clocks were propagated, so every padding step read 0.
Once mended (D7g) it added 301 padding cells and took out 3, and the layout
came out worse, because the estimate on global routes differs more from the
extracted wires than the estimate on placement does. The branch means read
as follows, the routed figure minus each estimate, branch by branch.

==================================== ============= =============
Estimate                             Mean, SS (ps) Sigma, SS (ps)
==================================== ============= =============
Placement, after the tree (D6)       +18.3         6.2
Global routes, after the tree (D7g)  +10.3         11.4
==================================== ============= =============

At FF the placement estimate reads 53.9 ps early on every branch, with a
sigma of 5.1 ps, so its spread, not its mean, decides the balance. D7
therefore trims the padding on the extracted wires instead. Each padding
cell keeps its size and takes the threshold flavour that brings its branch
nearest the common arrival. The trim reads::

    Clock trim: branch means from 463.1 to 531.4 ps at SS, 252.6 to 306.7 ps at FF before
    Clock trim: BUFx4_ASAP7_75t_L    to RVT +10.5 / +3.9 ps, to SLVT -6.0 / -1.8 ps at SS / FF
    Clock trim: 874 padding cells of another flavour; branch means from 479.0 to 530.1 ps at SS, 258.2 to 302.7 ps at FF after

The routed hold repair of D7 then put in 4,404 hold cells, against 6,110 in
D7n without the trim and 6,071 on release 1.2's tree with the same settings
(H1). D7 was built twice from the same files, and both layouts gave the same
figures. With one SRAM buffer for
each column (D6h), 16 of the 39 macros stood less than 25 ps ahead of their
earliest input register at FF (down to 52.8 ps behind), and the repair on
the global routes padded 2,911 paths into the macros. With a branch for each
macro (D7), 7 stand under 25 ps (the worst 14.4 ps behind), and the SRAM
step found no earlier net for them, because the trunk and the padding are
held.

Each SRAM pin was then given its own aim, 30 ps ahead at FF of the earliest
register behind the macro's inputs, instead of the common offset (D9). All
39 macros then led by 27.6 to 48.1 ps after the tree, but the layout needed
6,127 hold cells, at +3.6 ps of setup and 10.5% SLVT cells in the flow's
report.

Sign-off's ``slack`` and ``electrical`` checks were run on D7 (``signoff run
signoff/kdh.toml --only slack,electrical,clocks``). The ``electrical`` check
passed. The ``slack`` check failed::

    fail setup/func/SS: -0.068947 ns (at least 0), u_cfg.write_data[21]$_DFFE_PP_/QN to u_cfg.g_staging[4].staged[21]$_DFFE_PP_/D; 82 of 65614 endpoints miss, by 3.145 ns in all
    fail hold/func/FF: -0.035593 ns (at least 0), u_cfg.answer_data[9]$_DFFE_PP_/QN to u_cfg.cfg_rdata[9]$_DFFE_PP_/D; 42 of 65610 endpoints miss, by 1.11 ns in all

Both are ``lite_clk`` crossings. Its report gives the trunk buffers a load
of 1.7 fF each, their input pins alone, where the flow's timer on the same
extraction gives 11.4 to 38.8 fF, so sign-off clocked the core registers
about 90 ps earlier than the flow had balanced the ``lite_clk`` chain to. The
trunk, root and branch buffers had nets of their own instance's name. A
Verilog netlist holds nets and instances in one name space, so the written
netlist cannot name both, and sign-off's timing did not annotate those nets.
Every new net of the tree script now takes a name of its own, and D9 was
built with the names mended. The same checks then passed on D9::

    PASS  electrical   13 of 13 items passed, 357 s
    PASS  slack        36 of 36 items passed, 359 s
    port_skew/func/SS/clk pass 0.029218 ns (at most 0.034), u_emit.held$_SDFFE_PP0P_/CLK at 0.4457, mean 0.475; 0 of 432 port registers over

Its figures on sign-off's timing and extraction are listed below beside
release 1.2's (run 024). Insertion and skew are the registers' late arrivals
at SS from ``make report-clock`` on sign-off's extraction.

================================== ============== ==============
Figure                             Release 1.2    D9
================================== ============== ==============
Setup at SS, func                  +15.5 ps       +6.9 ps
Hold at FF, func and shift         +7.2 ps        +1.6 ps
Hold at SS                         +17.7 ps       +17.5 ps
Latest register, SS                547.6 ps       533.5 ps
Register skew, SS                  44.8 ps        54.9 ps
Port skew at SS (sign-off)         15.3 ps        29.2 ps
Clock slew at registers, TT        41.7 ps        24.6 ps
Power at TT, workload (sign-off)   279.1 mW       284.8 mW
Clock power at TT (sign-off)       15.2 mW        21.3 mW
Hold buffers                       6,426          6,127
SLVT cells                         10.84%         10.5%
Cells, routed                      126,128        127,742
================================== ============== ==============

A setup margin of 8 ps in the routed repair of D9 (trial D10, not kept)
reached +8.5 ps on the repair's own parasitics but +3.7 ps in the flow's
final report, with the same hold cells (6,129), so the setup lost to
release 1.2's tree is not a matter of the repair's aim.

D11 is the third structure, the trunk with every gate moved whole to a
root, as ``copy_least`` set to 100,000 in ``flow/clock_tree.tcl``. Its
latest branch came out at 561.2 ps at SS before padding, because a gate's
tree then spans several columns, and the layout needed 9,752 hold cells.

D9's tree is drawn in ``026-clock-tree-d9.png`` (written by
``scripts/picture_clock.py`` from D9's final DEF and netlist, ``make
pictures``): the trunk in red from the pin up to the band and along it, the
five column roots in orange, the gates and their copies in green around each
root, and the trees below the branches in light blue. The script stops with
an error on a DEF without components.

4 Findings
==========

The trunk reaches the column roots at 246 to 256 ps at SS on placement
parasitics, and the branches end at 465 to 490 ps, so the latest register
comes out at 538 ps on the routed wires (D7), near release 1.2's 547.6 ps on
sign-off's extraction. The plan's budget (section 5.4) explains why 400 ps is
out of reach: an LVT buffer takes about 30 ps at SS before any wire, the
farthest root is 318 um from the pin, and the registers stand up to 120 um
above or below the band. Neither an inverter trunk (D5i) nor a wider trunk
wire (D5w) moved the roots by more than 20 ps.

The designed tree can need a third fewer hold cells than release 1.2's tree
once hold is repaired on the routed wires only (4,627 in D7 against 6,245 in
H1), but the count moved between 4,627 and 6,804 over trials D7 to D9 whose
branch means differed by a few picoseconds, and D9 needs 6,127. On sign-off
(D9) it ends 14 ps earlier than release 1.2's tree, with 10 ps more skew,
8.6 ps less setup slack, 5.6 ps less hold slack at FF and a port skew of
29.2 ps, over the aim of 23.2 ps. Its clock takes 21.3 mW at TT against
15.2 mW (``signoff run ... --only power``), from the 1,276 padding cells,
the 110 gate copies and the sharper LVT edges. It loses setup: the flow reads
+3.5 ps against +6.2 ps, and the worst paths are the requantizer's last stage
(``rq_shifted`` to ``result``, whose reserve of 250 ps the margins add) and
``u_cfg``'s write data into the staging registers, which cross columns.
Release 1.2's builder spent skew on such paths. A later requantizer branch
(D8) moved the worst path to a ``lite_clk`` crossing and cost 2,200 hold
cells, so the offsets of single branches need the whole path list, not one
path at a time.

The count of hold cells after the tree varies by more than 1,500 between
trials of one structure, while the routed count followed the balance on the
extracted wires. Trials are therefore judged on the routed layout from here
on.

5 Not done
==========

No designed tree has been through a whole sign-off, and none beats release
1.2's tree on setup and hold, so release 1.2's tree stays the flow's default.
Three structures were tried: gate copies at five column roots (D1 to D10),
copies at ten roots by column and half (D4r), and whole gates at the column
roots (D11).
Sign-off's slack check on D7 is void for the reason given in section 3. The setup of the lane and requantizer
paths, the port skew, the clock power of the padding cells and gate copies,
and the ECO on a designed database are open. The quad-sum offset (12 ps) and the ``lite_clk`` chain
were not derived again; the chain was planned and trimmed by the flow's own
steps in each trial (14 buffers in D7). ``u_cfg`` stays in the band: its
registers drive 1,136 endpoints in ``u_wbank`` (mean y = 172.6 um, near the
pointwise macros of the north row) and only its ``lite_clk`` registers face
the south pins, so plan section 6.3 is amended.
