==============================================================================
Runs 018 and 019: release sign-off of both databases
==============================================================================

1 Change
========

Run 015 missed the clock balance at the crossing registers on the frozen
database: 11.7 ps at SS on sign-off's extraction, against a limit of 10 ps,
where the flow's trim of the ``lite_clk`` padding had read -2.4 ps on its own
extraction. The cause given in that record, an extraction of each corner at
its own RC, was wrong. Sign-off's three SPEF files (SS, TT, FF) are equal
byte for byte in runs 016 and 018, and sign-off extracts with another
extractor than the router's.
On the same routed wires it gives the clock nets about 10% less
capacitance, as the nets below show (total capacitance in fF).

=========================== ============= ===============
Net                         Flow          Sign-off
=========================== ============= ===============
``clknet_0_lite_clk``       17.71         15.62
``clknet_1_0_0_lite_clk``   6.88          6.16
``clknet_0_clk``            13.41         12.05
``clk``                     6.75          5.75
=========================== ============= ===============

The core tree has more wire and more levels than the ``lite_clk`` chain, so
it gains more from the lower capacitance, and the difference (core minus
lite) fell by 9.3 ps at SS and 4.4 ps at FF. The frozen flow's trim now adds
these two differences, measured on run 015, to its own reading, as the ECO
trim already did (commit ac2001a). The padding keeps its 11 buffers and
their sizes, and two of them take the SLVT flavour.

::

    lite_clk trim: 11 buffers, offsets -9.4 and -0.2 ps, worse corner 22.3 ps apart before on sign-off's extraction
    lite_clk trim: worse corner 5.0 ps apart expected on sign-off's extraction, flow's check 9.9 ps SS and 0.4 ps FF after

The offsets are fixed figures, not derived in each run. They carried over to
the ECO layout of run 016, whose trim with them read 1.4 and 3.9 ps in
sign-off, and they gave the frozen figures below within 0.1 ps of the
prediction.

2 Run 018, ``make signoff`` from a clean clone
==============================================

``make signoff`` was run from a clean clone of commit 05730bd. It rebuilt the
frozen database (274 s), wrote its hand-off, ran ``signoff run
signoff/kdh.toml -j 4 --release`` and the own checks, then rebuilt the ECO on
it, wrote the ECO hand-off and its comparison, ran ``signoff run
signoff/kdh_eco.toml -j 4 --release`` and the own checks on the ECO
database. The frozen DEF and netlist are equal bit for bit to those of the
working build, and the ECO DEF, netlist and synthesized netlist to those of
a ``make eco`` run in the working tree on the same frozen database.

2.1 Frozen database
-------------------

The frozen sign-off took 4,427 s and ended as follows.

::

    PASS  signoff           4426.7 s  SIGNOFF PASS kdh: 31 passed; not applicable: frozen, antenna, levels

Every recorded figure equals its row in ``runs/signoff.csv`` (run 015) to
the digits kept there, so the file was not recorded again. All four faults
were caught, the tied scan input among them, which is planted at a release
only. The main figures are listed below.

================================== ==========================================
Check                              Figure (run 018)
================================== ==========================================
slack                              setup +6.3 ps (SS), hold +7.2 ps (FF),
                                   both modes
clocks                             port skew 23.2 ps at SS (limit 34)
electrical                         0 pins over; worst slew 281.4 ps at SS
ir                                 1.61% on VDD, 1.54% on VSS (limit 3%)
drc                                258 rules, no marker beyond a stock
                                   block's
equiv, rtl                         30,056 registers and 175 outputs proved
coverage                           lines 99.26%, branches 98.52%
mutants                            29 of 30, control 18 of 20
power                              276.1 mW at TT (estimate)
faults                             4 of 4 caught
================================== ==========================================

Every own check passed. The clock balance read 0.61 ps at SS and 3.97 ps
at FF on sign-off's extraction.

::

    corner          SS
    mean arrival    clk 503.04 ps at 617 crossing registers
    mean arrival    lite_clk 502.42 ps at 110 crossing registers
    tree gap        0.61 ps  limit 10.0 ps

The other own checks gave the figures of run 015: SLVT 9.35%, operand
latency 5 cycles, requantizer reserves 125.7 and 275.3 ps, 8 hold cells at
SRAM inputs with at most one on an input, 16 scan chains shifted, the
four-state run and the unit-assertion runs passed, and the equivalence
checker proved the routed netlist equal to the RTL.

2.2 ECO database
----------------

``make eco`` took 211 s. Its trim of the ``lite_clk`` padding changed no
buffer, since the frozen chain is already trimmed against sign-off's
extraction, and no start cell was moved or resized. The ECO hand-off and
its comparison took 96 s.

::

    LEF: 549 pins, 1961 shapes, equal
    pin order: 547 rows, equal
    handoff-compare: PASS, 0 differences in pins, pin order or arcs

The largest arc movement is +21.8 ps, on ``clk`` to ``scan_out[6]`` at SS.
The ECO sign-off took 5,131 s.

::

    PASS  eco_signoff       5131.3 s  SIGNOFF PASS kdh_eco: 31 passed; not applicable: antenna, levels, faults

``faults`` does not apply because the ECO configuration lists no fault. Its
figures moved from those of run 016 within the bars of the record check
(setup +6.4 against +6.3 ps, cell area 22,060 against 22,064 um2, wire
length 1.7216 against 1.7205 m), and the ECO rows of ``runs/signoff.csv``
were recorded again from this database (section 3). The main figures are
listed below.

================================== ==========================================
Check                              Figure (run 018, ECO)
================================== ==========================================
slack                              setup +6.4 ps (SS), hold +7.2 ps (FF),
                                   both modes
clocks                             port skew 23.2 ps at SS (limit 34)
frozen                             outline, pins, pin order, ports: 0
                                   changes
ir                                 1.61% on VDD, 1.54% on VSS (limit 3%)
equiv, rtl                         30,184 registers and 175 outputs proved
                                   against the patched RTL
coverage                           lines 99.26%, branches 98.52%
mutants                            30 of 30, control 18 of 20
power                              276.6 mW at TT (estimate)
================================== ==========================================

Every own check on the ECO database passed: 39 macros unmoved, the
equivalence checker on the routed netlist against the patched RTL, SLVT
10.83%, reserved M7 tracks, scan shift through chains of 2004 and 2005
registers, the four-state and unit-assertion runs on the patched RTL,
operand latency, requantizer slack (105.7 and 37.3 ps), 8 hold cells at
SRAM inputs with at most one on an input, and the clock balance (0.82 ps at
SS, 4.33 ps at FF).

The whole call took 175 minutes and ended with 33 steps passed and none
failed.

3 Run 019, function checks at the release commit
================================================

Two bench changes followed run 018 and change no layout, RTL or script of
the flow. The frames run now sweeps a held record through every entry of
the record queue (commit 2746d33). The mutant of the slot compare at
``kdh_peak.sv`` line 766, with the row parity held at 1, only adds stalls at
a frame boundary, when a record of the last row waits in the queue, and the
frames run had placed that record in an even entry only. Seven more rounds,
each an empty frame and the last frame twice, move it through all eight.
The mutant on each entry fails the run, with lines such as the one below.

::

    68 beats of frame 6 taken while kp_tready was low, at least 84 expected

The function checks of both configurations were then run at that commit
(``signoff run ... --only bench,gatesim,coverage,mutants -j 4``), on the
netlists of run 018.

============= ================ ================ ==================
Configuration Bench, gatesim   Coverage         Mutants
============= ================ ================ ==================
Frozen        12 runs, 24 runs lines 99.26%,    29 of 30, control
                               branches 98.52%  19 of 20
ECO           12 runs, 24 runs lines 99.26%,    30 of 30, control
                               branches 98.52%  19 of 20
============= ================ ================ ==================

The frozen survivors are mutants 5 and 109, and the ECO survivor is mutant
109, all analysed in run 017. The frames run takes 4.1 s in place of 0.8 s.

The ECO rows of ``runs/signoff.csv`` were then recorded from the ECO
database of run 018, which the working build holds bit for bit (``signoff
run signoff/kdh_eco.toml --only slack,power,routing,placement,size --record
-j 4``). Four rows changed: setup slack 6.305 to 6.396 ps, power 276.614 to
276.618 mW, cell area 22,063.5 to 22,059.7 um2 and wire length 1.72049 to
1.72161 m. The other rows equal run 018's figures as its record check
printed them.

4 Not covered
=============

The whole sign-off was not run again at the release commit. The function
checks of run 019 stand in for those of run 018 after the bench change, and
the layout checks of run 018 hold, since the layout inputs did not change.
The extraction offsets are fixed figures from run 015, and a layout change
that moves the two extractors apart by other amounts would need them
measured again.
