==============================================================================
Runs 015 and 016: sign-off of the frozen database and of the rounding ECO
==============================================================================

1 Run 015, the frozen database
==============================

``make signoff`` was run from a clean clone of commit 1d288b1 with an empty
HOME. At that commit it ran the model and case checks, the flow from the RTL
to GDS, the whole sign-off (``signoff run signoff/kdh.toml -j 4 --record``)
and the project's own checks. The ECO steps and the release bars came later
(commit c2b87e8). The flow took 303 s and gave a DEF and netlist bit for bit
equal to those of run 014. The sign-off command took 4,789 s.

The verdict was SIGNOFF FAIL, with 28 checks passed and one failed. The
failure was the machine's, not the design's: the disk was full when the
``faults`` check copied the project.

::

    ERROR faults       0 of 3 items passed, 0 s
            error slvt_everywhere: the project could not be copied: [Errno 28]
            No space left on device

Trial layouts of earlier work had filled it. Once they were deleted, the
``faults`` and ``rebuilt`` checks were run alone on the same database from a
clean clone of commit c2b87e8 (``--only faults,rebuilt``): 3 of 3 faults
caught, and the committed pin order equal to the built one. The fault that
is planted only at a release (a tied scan input) was not run on the frozen
database.

The checks that passed are listed below with their figures.

================================== ==========================================
Check                              Figure (run 015)
================================== ==========================================
slack                              setup +6.3 ps (SS), hold +7.2 ps (FF),
                                   both modes
clocks                             port skew 23.2 ps at SS (limit 34), clock
                                   slew 28.6 ps
electrical                         0 pins over; worst slew 281.4 ps at SS
                                   (limit 320)
ir                                 1.61% on VDD, 1.54% on VSS (limit 3%)
drc                                258 rules, no marker beyond a stock
                                   block's
lvs, routing, grid, placement,     pass
macros, corners, parasitics
equiv, rtl                         30,056 registers and 175 outputs proved
sdc, constrained, exceptions       pass, 6 exceptions with reasons
bench, gatesim                     12 runs, cycles_per_position 289.44;
                                   24 gate-level runs
coverage                           lines 99.26%, branches 98.52%
mutants                            29 of 30, control 18 of 20
power                              276.1 mW at TT (228.3 mW in the macros,
                                   an estimate)
================================== ==========================================

The own checks that followed all passed but one: the equivalence checker on
the routed netlist, utilization, SLVT (9.35%), reserved M7 tracks, the
floorplan check, scan shift through 16 chains, the four-state run, the
unit-assertion runs, operand latency (5 cycles), requantizer reserves (125.7
and 275.3 ps against 100 and 250) and hold cells at SRAM inputs (8 cells,
at most one on an input). The clock balance missed:

::

    mean arrival    clk 503.04 ps at 617 crossing registers
    mean arrival    lite_clk 514.74 ps at 110 crossing registers
    tree gap        11.70 ps  limit 10.0 ps

The flow's trim of the ``lite_clk`` padding had read -2.4 ps at SS and -3.2
ps at FF on the flow's own extraction. Sign-off's extraction, which the
check reads, gave -11.7 ps at SS and -7.6 ps at FF. The cause given here at
first, an extraction of each corner at its own RC, was wrong: sign-off's
SPEF is the same at every corner, and its extractor gives the clock nets
about 10% less capacitance than the flow's (run 018). Rebuilding and signing
off the frozen database again did not fit in the time left, so the miss
stands in ``signoff/pending``. The ECO trims the chain against sign-off's
reading (section 2).

2 Run 016, the ECO database
===========================

The ECO steps of ``make signoff`` were run from a clean clone of commit
5effa82 on a copy of run 015's frozen build, which the commit rebuilds bit
for bit (``python3 scripts/ci.py --signoff --only eco,handoff_eco`` and the
own ECO checks), and then the whole sign-off of the ECO database
(``signoff run signoff/kdh_eco.toml -j 4 --record``). The ECO stage took 176
s at 4 threads and gave the same DEF as a run in the working tree.

The ECO report, made by ``scripts/eco_report.py`` from the two final DEFs,
counts the cells below by kind.

===================== ======= ======= ======= =====
Kind                  Added   Removed Resized Moved
===================== ======= ======= ======= =====
Round logic           2,719   1,664   0       0
Guard and sticky      3,673   0       0       0
logic
Guard and sticky      128     0       0       0
registers
Repair                8,198   0       1       0
Fill                  6,638   16,115  0       0
===================== ======= ======= ======= =====

Every lane gained its two registers, 33 to 52 round cells and 23 to 111
guard and sticky cells, and lost 15 to 33 cells of the old saturation. The
added cells of a lane lie 5.0 to 12.5 um from the centre of its
``rq_shifted`` registers on average. No start cell moved. The removed cells
are the old saturation cones of the 64 result registers and nothing else
(``eco_removed.txt``). Of the nets, 14,718 are new, 4,423 gained or lost
pins (round, guard and sticky logic, 64 clock leaves and repair), 159 scan
nets and 97
clock nets kept their pins and were rerouted, and 2,712 other nets were
moved by the router around the new wires. The 15 core chains hold 2004 or
2005 registers.

The ``lite_clk`` trim against sign-off's extraction (``flow/eco_lite_trim.tcl``)
read the chain 10.7 ps apart before and expected 4.2 ps after, on the
differences that run 015 measured between the two extractions.

The hand-off comparison (``make handoff-eco``) found the LEF (549 pins,
1,961 shapes) and the pin order (547 rows) equal to the frozen design's. The
Liberty arcs moved as below (ECO minus frozen, SS, functional mode, ps).

==================== ====== ========== =========
Arc                  Arcs   Largest    Typical
==================== ====== ========== =========
rising_edge delay    382    +28.4      0.7
setup_rising         343    +12.1      0.7
hold_rising          341    -12.5      0.8
max_clock_tree_path  2      -14.8      7.8
==================== ====== ========== =========

The clock-tree paths moved by the ``lite_clk`` trim.

The whole sign-off of the ECO database gave SIGNOFF PASS, with 30 checks
passed and none open (5,032 s; ``faults`` has no entry in this
configuration). The figures are listed below.

================================== ==========================================
Check                              Figure (run 016)
================================== ==========================================
slack                              setup +6.3 ps (SS), hold +7.2 ps (FF),
                                   both modes
frozen                             outline, pins, pin order, ports: 0
                                   changes; 14,718 cells added, 1,664
                                   removed, 1 resized, 0 moved, 23,769 nets
                                   rerouted
clocks                             port skew 23.1 ps at SS (limit 34), clock
                                   slew 29.1 ps
electrical                         0 pins over; worst slew 281.4 ps at SS
ir                                 1.61% on VDD, 1.54% on VSS
drc                                258 rules, no marker beyond a stock
                                   block's
lvs, routing, grid, placement,     pass
macros, corners, parasitics
equiv, rtl                         30,190 registers proved equal to the
                                   ECO's synthesis, 30,184 to the patched
                                   RTL, 175 outputs
bench, gatesim                     12 runs of the ECO bench, 289.44; 24
                                   gate-level runs
coverage                           lines 99.26%, branches 98.52%
mutants                            30 of 30, control 18 of 20
power                              276.6 mW at TT (estimate)
================================== ==========================================

The two control survivors are the parity compare at ``kdh_peak.sv`` line
766 and the entry load at line 179, both outside the new logic.

The own checks on the ECO database all passed: the macro comparison (39
macros, outline and pins unchanged), the equivalence checker on the routed
netlist against the patched RTL, SLVT (10.86%), reserved M7 tracks, scan
shift through all 16 chains, the four-state run of the patched RTL, operand
latency (5 cycles), the requantizer stages (109.6 ps and 37.5 ps of setup
slack, the round having spent the reserves), hold cells at SRAM inputs (8,
at most one an input) and the clock balance on sign-off's extraction of the
ECO database:

::

    mean arrival    clk 504.96 ps at 617 crossing registers
    mean arrival    lite_clk 503.53 ps at 110 crossing registers
    tree gap        1.42 ps  limit 10.0 ps
    mean arrival    clk 281.08 ps at 617 crossing registers
    mean arrival    lite_clk 284.95 ps at 110 crossing registers
    tree gap        3.87 ps  limit 10.0 ps

The trim had expected 1.6 ps and -3.7 ps, so the differences between the
two extractions carried over from the frozen database, and the balance held
with the ECO's 128 new sinks on the core tree. The unit-assertion runs were
added to the ECO steps after run 016 and passed on the patched RTL in the
working tree. ``runs/signoff.csv`` holds the recorded figures of runs 015
(``kdh``) and 016 (``kdh_eco``).
