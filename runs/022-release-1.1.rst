==============================================================================
Run 022: release 1.1 sign-off of both databases
==============================================================================

1 Change
========

The flow takes trial A9 of run 021. The clock gate of the 128 ``kp_`` data
registers is copied by location into eight gates of 16 registers, each
sized ICGx3 and placed at its group's centre, and the tree builder takes the
copies as leaves and bounds its skew at 50 ps. The copies are clocked 50 to
65 ps before the port registers' mean, where the single gate of release 1.0
was clocked 170 ps before it, so the ``kp_tready`` enable left the list of
the worst endpoints. The routed netlist is proved equal to the synthesized
netlist, register by register with copied gates allowed, and the
synthesized netlist to the RTL, since the equivalence checker finds no
answer between the routed netlist and the RTL with the copies (run 021).
The ECO's scan step walks chains through ``CKINV`` cells too.

2 Run
=====

``make signoff`` was run from a clean clone of commit 5de9a06. The frozen
flow gave a DEF equal bit for bit to that of trial A9. Each step's time and
the peak resident memory of its processes are listed below
(``build/ci/steps.tsv``). The memory is the sum over the step's processes,
so shared pages count more than once.

=============== ======= ========== ===============================================
Step            Time    Peak (GB)  Result
=============== ======= ========== ===============================================
flow            254 s   4.3        PASS
handoff         43 s    1.4        PASS
signoff         4,232 s 23.6       SIGNOFF PASS, 31 passed, release bars
equiv           36 s    3.5        PASS, RTL to synthesized 21 s, synthesized to
                                   routed 4 s
own checks      101 s   1.7        all PASS
eco             208 s   4.9        PASS
handoff_eco     84 s    1.5        PASS
eco_signoff     4,525 s 28.6       SIGNOFF PASS, 31 passed, release bars
ECO checks      153 s   3.5        all PASS, both equivalence proofs included
=============== ======= ========== ===============================================

The whole call took 161 minutes, and 33 of 33 steps passed. The ``record``
check of both sign-offs held the figures within 2% of ``runs/signoff.csv``
(release 1.0's), and the file was then recorded again from this run's
databases with ``signoff run ... --only slack,power,routing,placement,size
--record``.

3 Results
=========

The figures of both releases are compared below. Sign-off figures come from
its ``report.json``, insertion delay from ``make report-clock`` on sign-off's
extraction, and hold buffers from the flow's summary.

================================== ============ ============ ============ ============
Figure                             Frozen 1.0   Frozen 1.1   ECO 1.0      ECO 1.1
================================== ============ ============ ============ ============
Sign-off verdict, release bars     PASS         PASS         PASS         PASS
Setup at SS                        +6.3 ps      +15.5 ps     +6.4 ps      +13.6 ps
Hold at FF                         +7.2 ps      +7.2 ps      +7.2 ps      +7.2 ps
Latest register, SS                529.0 ps     547.6 ps     530.2 ps     549.5 ps
Register skew, SS                  58.6 ps      44.8 ps      58.3 ps      46.1 ps
Hold buffers, flow's count         6,593        6,426        6,486        6,179
Placed cells                       126,458      126,128      139,424      136,637
SLVT share                         9.35%        10.84%       10.83%       10.01%
Power at TT                        276.1 mW     279.1 mW     276.6 mW     279.4 mW
Clock power at TT                  12.8 mW      15.2 mW      12.8 mW      15.2 mW
Static IR drop, VDD                1.61%        1.62%        1.61%        1.62%
Port skew at SS                    23.2 ps      15.3 ps      23.2 ps      16.1 ps
Clock balance, SS and FF           0.6, 4.0 ps  3.8, 0.9 ps  0.8, 4.3 ps  2.9, 1.2 ps
Mutants, control                   18 of 20     19 of 20     18 of 20     19 of 20
ECO repair cells                   --           --           8,562        7,741
================================== ============ ============ ============ ============

The worst setup endpoints are now lane requantizer paths (``rq_acc`` into
``rq_product``), which part from their capture clock at a leaf or the third
level of the tree and see it 36 to 44 ps early after derates. The copies of
the ``kp_`` data gate are clocked at 461 to 476 ps, 50 to 65 ps before the
port registers' mean of 524 ps. The tree builder's skew bound pads its
early branches, so the registers' spread fell from 58.6 to 44.8 ps while
the latest register moved 19 ps later, the ``lite_clk`` padding grew from 11
to 17 buffers to match, and the clock power rose by 2.4 mW.

On the ECO the new endpoints' worst setup was -26.1 ps after repair on
estimated wires and -46.4 ps after routing on extracted ones, so the 20 ps
between the two stays inside the ECO's 30 ps repair margin. The ECO report
of commit 951448d, run on this run's two DEFs, counts the repair cells by
cause: 7,598 from setup logic rebuilds, 75 fan-out and setup buffers, 57
for slew and capacitance and 11 for hold, for 4,577 cells of new logic.

4 Aims missed
=============

Setup at SS now closes with at least 10 ps on both databases, and the
``final_setup`` row left ``signoff/pending``. The insertion delay (547.6 ps
against 400 ps), the hold buffers (6,426 against 3,000), the power (279.1
mW against 276.1 mW), the SLVT share and IR drop (10.84% and 1.62% against
9.35% and 1.61%) and the ECO's repair cells (7,741 against 4,577 new logic
cells) miss the aims of this release and stand in ``signoff/pending`` with
their causes. The structural trials behind them are those of run 021.

The SRAM clock lead (25 ps), the quad-sum offset (12 ps), the extraction
offsets of the ``lite_clk`` trim and the ECO's repair margin (30 ps) were
not derived again on the new tree, and the figures of this run show that
they held. The frozen database has 4 hold cells at SRAM inputs, none more
than one an input, no quad-sum register is among the 20 worst setup
endpoints at SS (``make report-clock``), the crossings balance within 3.8
ps at both corners, and the ECO's new endpoints moved by 20 ps between
estimated and extracted wires.
