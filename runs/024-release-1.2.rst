==============================================================================
Run 024: release 1.2 sign-off of both databases
==============================================================================

1 Change
========

The frozen design is that of release 1.1. The rounding ECO is rebuilt as
trial G of run 023: one lane's rounding logic (``kdh_rounding``) is
synthesized on its own within the budgets of ``eco/rounding_budget.sdc``,
copied into all 64 lanes on the start's inverted register outputs, fed from
the start's buffers, and joined to the saturated value at the data input of
each result register. The slice flag reaches its lanes through a tree of
five buffers, the new registers join the chain that passes their leaf, and
the repair upsizes only where a new endpoint stands under the derived 65 ps
margin.

2 Run
=====

``make signoff`` was run from a clean clone of commit 00ed633. The inputs
of the frozen flow (RTL, constraints, flow settings and scripts, synthesis
script) are those of run 022's commit 5de9a06, and every figure of the
frozen sign-off equals run 022's, among them setup +15.49 ps, hold +7.25 ps
at FF, 126,128 placed cells, 279.10 mW and 1.620% drop. Run 022's DEF was
not kept, so the two DEFs were not compared byte for byte. The ECO report
of this run equals that of trial G in every count and slack.

Each step's time and the peak resident memory of its processes are listed
below (``build/ci/steps.tsv``). The memory is the sum over the step's
processes, so shared pages count more than once.

=============== ======= ========== ===============================================
Step            Time    Peak (GB)  Result
=============== ======= ========== ===============================================
flow            375 s   4.3        PASS
handoff         70 s    1.4        PASS
signoff         6,164 s 26.8       SIGNOFF PASS, 31 passed, release bars
equiv           65 s    3.6        PASS
own checks      150 s   1.7        all PASS
eco             253 s   4.4        PASS
handoff_eco     144 s   1.5        PASS, 0 differences in pins, pin order or arcs
eco_signoff     6,570 s 27.3         SIGNOFF PASS, 31 passed, release bars
ECO checks      219 s   3.7          all PASS, both equivalence proofs included
=============== ======= ========== ===============================================

The whole call took 234 minutes, and 33 of 33 steps passed. Both sign-offs
took longer than in run 022 (103 and 109 minutes against 71 and 75), most
of it in the DRC deck, on the same machine with nothing else running. The
``record`` check of both sign-offs held the figures within its tolerance of
``runs/signoff.csv``. The file was then recorded again from this run's
databases, each configuration in a clone of its own that shares the build
folder, with ``signoff run ... --only slack,power,routing,placement,size
--record`` (26 and 25 minutes). Both wrote nine figures each and left the
file byte for byte as committed, so the committed file holds run 024's
figures. Its other rows (cycles a position, timed endpoints, exceptions,
excepted endpoints, maximum delay) come from the earlier record runs, and
run 024's ``record`` check held them. Of these, only the timed endpoints
differ: 131,349 and 131,861 in run 024's whole sign-offs against the
recorded 131,335 and 131,847, 14 fewer on each database.

The ECO sign-off's log ends as follows (``build/ci/eco_signoff.log``,
slowest checks only)::

    PASS  slack        36 of 36 items passed, 1091 s
    PASS  power        4 of 4 items passed, 2391 s
    PASS  ir           2 of 2 items passed, 3370 s
    PASS  routing      6 of 6 items passed, 3826 s
    PASS  gatesim      24 of 24 items passed, 4449 s
    PASS  mutants      2 of 2 items passed, 5536 s
    PASS  drc          3 of 3 items passed, 6545 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kdh_eco: 31 passed; not applicable: antenna, levels, faults

Its worst paths (``report.json``)::

    setup/func/SS   0.015534 ns  u_lanes.g_slice[1].g_lane[9].u_lane.acc[11]$_DFF_P_/QN
                                 to ...g_lane[9].u_lane.rq_acc[20]$_DFF_P_/D
    hold/func/SS    0.017399 ns  u_wbank.g_pw[3].u_sram.u_macro/rd_out[112]
                                 to u_wbank.g_pw[3].read_data[112]$_DFF_P_/D
    drop/VDD        1.6209 %     11.3 mV at clkbuf_8_9_0_clk (70.011, 83.43)

3 Results
=========

The figures of releases 1.1 and 1.2 are compared below. Sign-off figures
come from its ``report.json``, the SLVT share from the project's own script
on the final DEF, and the ECO counts from its report
(``build/eco/kdh/reports/eco_report.rst``).

================================== ============ ============ ============ ============
Figure                             Frozen 1.1   Frozen 1.2   ECO 1.1      ECO 1.2
================================== ============ ============ ============ ============
Sign-off verdict, release bars     PASS         PASS         PASS         PASS
Setup at SS                        +15.5 ps     +15.5 ps     +13.6 ps     +15.5 ps
Hold at FF                         +7.2 ps      +7.2 ps      +7.2 ps      +7.2 ps
Port skew at SS                    15.3 ps      15.3 ps      16.1 ps      15.7 ps
Synthesized cells                  108,884      108,884      122,259      115,172
Placed cells                       126,128      126,128      136,637      132,001
SLVT share                         10.84%       10.84%       10.01%       10.36%
Power at TT                        279.1 mW     279.1 mW     279.4 mW     279.3 mW
Clock power at TT                  15.2 mW      15.2 mW      15.2 mW      15.2 mW
Static IR drop, VDD                1.62%        1.62%        1.62%        1.62%
Clock balance, SS and FF           3.8, 0.9 ps  3.8, 0.9 ps  2.9, 1.2 ps  2.7, 1.2 ps
Hold cells at SRAM inputs          4            4            12           12
Mutants, control                   19 of 20     19 of 20     19 of 20     18 of 20
ECO cells added                    --           --           12,318       5,873
ECO repair cells                   --           --           7,741        49
================================== ============ ============ ============ ============

The ECO moved no figure of the frozen design beyond its own cells: setup
and hold at SS and FF equal the frozen database's, since the worst paths are
the same lane requantizer paths (``rq_acc`` into ``rq_product``). Against
release 1.1 the ECO database gains 1.9 ps of setup at SS and draws 0.15 mW
less at TT, with 4,636 fewer placed cells. Its SLVT share rises from 10.01%
to 10.36%, under the frozen design's 10.84%.

The requantizer stages of the ECO database keep 63.3 and 109.4 ps of slack
on the router's extraction (68.8 and 10.3 ps in release 1.1), and the new
endpoints' worst setup on estimated wires is +53.8 ps before repair, +44.9
ps after it and +6.2 ps once routed, the figures of trial G. The ECO report
counts 5,696 lane logic cells, 128 registers, 49 repair cells (28 hold, 20
flag buffers, 1 slew), no start cell removed and two ``lite_clk`` padding
buffers of another flavour.

4 Aims missed
=============

The ECO's repair cells (49 for 5,824 new logic cells) and its total (5,873
cells added, at most 6,000) meet the aims, and no logic was rebuilt. Two of
its aims are missed and stay in ``signoff/pending``: 5,824 new logic cells
against at most 4,577, and 3 of the 640 new endpoints under the derived 65
ps margin before repair (worst +53.8 ps), with the three structures of run
023 behind each. The frozen design's listed misses (insertion delay, hold
buffers, power, SLVT share, and the clock balance read on the router's
extraction in CI) are unchanged, since the frozen database is.

Not run in this record: an equivalence proof of the ECO's surviving control
mutant, and the idle-flag assertion that was added after this run.
