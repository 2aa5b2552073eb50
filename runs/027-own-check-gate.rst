==============================================================================
Run 027: the gate of the project's own checks in make ci and make signoff
==============================================================================

1 Cause
=======

Up to commit 2cb83dd a step of the project's own checks passed as an
expected miss on any non-zero exit of its make target while
``signoff/pending`` held a row under its key. The step read neither the
check's figure nor whether the check had run at all. ``make signoff`` ran
the clock balance on sign-off's extraction under the key ``clock_balance``,
whose row lists the miss of 11.8 ps on the router's own extraction in CI.
A miss of any size on sign-off's extraction would therefore have passed, and
so would a missing SPEF. The utilization, SLVT, M7 and floorplan scripts
passed any miss without named items under any row of their key, a missing
cell flavour included.

2 Fix
=====

A row now covers a miss of an own check only when the check ran to its
verdict line without an error line and printed its figure, and that figure
is at or under the one the row gives in the same form. The figures that
can be listed are given in the following table, because each grows with the
miss.

========================= ==================== ===========================
Step                      Figure line          Limit
========================= ==================== ===========================
``clock_balance``         ``clock_balance_ps`` 10 ps
``signoff_clock_balance`` ``clock_balance_ps`` 10 ps
``eco_clock_balance``     ``clock_balance_ps`` 10 ps
``hold_buffers``          ``hold_cells_max``   1 hold cell an SRAM input
``eco_hold_buffers``      ``hold_cells_max``   1 hold cell an SRAM input
========================= ==================== ===========================

Every other own check fails on every miss, whatever the rows say. The scan
shift, four-state, unit and idle-flag checks print no figure, the
requantizer check prints one slack a stage, and the operand latency misses
on either side of its 5 cycles. The four check scripts print their figure
only inside the ``FAIL:`` line, so they fail on every miss too. A check
that could not run (a missing input, a crash, an unparsed report, a
time-out) fails before any row is read. ``make signoff`` runs the clock
balance on sign-off's extraction as step ``signoff_clock_balance``, which
has no row. The ``clock_balance`` row now reads ``clock_balance_ps 11.8``
for the CI run of a69e224 on the router's extraction.

3 Planted faults
================

No layout was made. A short script, not committed, loaded ``scripts/ci.py``
and called its step functions: the clock-balance step of ``make signoff``
(``SIGNOFF_BALANCE``), that of ``make ci`` (from ``STEPS``), ``own_make``
for the hold-cell step, and ``check_script`` for the SLVT script. The make
targets were the committed ones in ``tools/checks.mk``. In place of the
layout tool, ``CHECK_LAYOUT`` named a stub, given through ``MAKEFLAGS``,
that fails with ``error: cannot read PATH`` as the timing script does when
an input is missing and otherwise prints a planted report of the corner.
The planted reports hold four crossing pairs each, with a tree gap of 30,
11.8, 10.5 or 3.8 ps at SS and 3.0 or 0.9 ps at FF. The case of a missing
SPEF in the ``make signoff`` step was run once more with the layout tool
itself and ``scripts/check_clock_balance.tcl``, which failed with the same
line. The steps of commit 2cb83dd were run on the same inputs with the
``signoff/pending`` of that commit.

The outcomes are listed below. Planted rows are marked with an asterisk,
and a row of text only gives no figure line. To stand for a check without a
figure, the planted 11.8 ps target was run under the key ``scan_shift``.

========================================== ================ ======== ========
Case                                       Row              Before   After
========================================== ================ ======== ========
``make signoff`` step, 30.0 ps at SS       none             PASS     FAIL
``make signoff`` step, 11.8 ps at SS       none             PASS     FAIL
``make signoff`` step, SS SPEF missing     none             PASS     FAIL
``make signoff`` step, 3.8 and 0.9 ps      none             PASS     PASS
``make ci`` step, 30.0 ps at SS            11.8 ps          PASS     FAIL
``make ci`` step, 11.8 ps at SS            11.8 ps          PASS     PASS
``make ci`` step, 10.5 ps at SS            11.8 ps          PASS     PASS
``make ci`` step, SS report without end    11.8 ps          PASS     FAIL
``make ci`` step, ``final.spef`` missing   11.8 ps          PASS     FAIL
Hold cells, 1 cell against a budget of 0   1 cell *         PASS     PASS
Hold cells, 1 cell against a budget of 0   0 cells *        PASS     FAIL
Hold cells, database missing               1 cell *         PASS     FAIL
Clock target under ``scan_shift``          text only *      PASS     FAIL
``make ci`` step, row without a figure     text only *      PASS     FAIL
SLVT script, 20.00% against 10%            text only *      PASS     FAIL
SLVT script, unknown flavour               text only *      PASS     FAIL
========================================== ================ ======== ========

Before the change every case above passed, each miss as ``expected miss:``
and the row's text (``expected miss: clock_balance  CI run of a69e224:
...``). After it the steps reported these lines.

.. code-block:: text

   signoff 30.0 ps   FAIL exit 2: clock_balance_ps 30, verdict: FAIL clock arrivals at crossing registers within 10.0 ps
   signoff 11.8 ps   FAIL exit 2: clock_balance_ps 11.8, verdict: FAIL clock arrivals at crossing registers within 10.0 ps
   signoff no SPEF   FAIL exit 2, check did not run: error: cannot read build/signoff/kdh/parasitics/SS.spef
   signoff 3.8 ps    PASS verdict: PASS clock arrivals at crossing registers within 10.0 ps
   ci 30.0 ps        FAIL clock_balance_ps 30 over the listed 11.8: verdict: FAIL clock arrivals at crossing registers within 10.0 ps
   ci 11.8 ps        PASS expected miss: clock_balance_ps 11.8 within the listed 11.8  clock_balance
   ci 10.5 ps        PASS expected miss: clock_balance_ps 10.5 within the listed 11.8  clock_balance
   ci no end line    FAIL exit 2, check did not run: error: report has no end line: the timing run did not finish
   ci no SPEF        FAIL exit 2, check did not run: error: cannot read build/kdh/final.spef
   hold, row 0       FAIL hold_cells_max 1 over the listed 0: verdict: FAIL at most 0 hold cell an SRAM input
   hold, no database FAIL exit 2, check did not run: error: cannot read build/plant/absent.odb
   scan_shift row    FAIL exit 2: verdict: FAIL clock arrivals at crossing registers within 10.0 ps; no row can cover a miss of scan_shift
   SLVT 20.00%       FAIL exit 1: SLVT 20.00% of cells, limit 10%

``python3 scripts/ci.py --list`` and ``--signoff --list`` print the steps as
before, with ``signoff_clock_balance`` in place of ``clock_balance`` in the
second list.

4 Not covered
=============

Neither ``make ci`` nor ``make signoff`` was run, and the clock balance was
not timed on a real database, so the figures of sign-off's extraction
(3.8 and 0.9 ps in run 022) were not read again. The scan shift, four-state,
unit, idle-flag, operand latency and requantizer checks were not run on a
planted miss. Their steps take the path of the planted ``scan_shift`` row,
which fails on any miss. The router's violation count and the routed slack
are read by steps of their own, which this run did not change: a row under
``route_drc``, ``final_setup`` or ``final_hold`` still covers a miss of any
size.
