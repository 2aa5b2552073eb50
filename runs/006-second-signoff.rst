==============================================================================
Run 006: whole sign-off of the frozen RTL
==============================================================================

1 Changes
=========

The port net keeps the port's name behind the new port buffers, each scan
chain ends on flops near the chain's mean clock latency, the tree takes no
inverters, ``repair_design`` runs after the tree, the routed repair keeps 4
ps of hold and the ``lite_clk`` padding stops once the lite tree is no
earlier than the core tree at FF. The layout is that of commit 050943f with
the RTL of commit 6d25a74.

2 Sign-off
==========

``signoff run signoff/kdh.toml -j 8 --record`` took 48 minutes. Every check
ran. The verdict line was::

    SIGNOFF FAIL kdh (not signed off): 7 passed; failed: gatesim, equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power, ir,
    lvs, corners, parasitics, sdc, constrained, exceptions, record; open: drc,
    slack, clocks, electrical

The checks listed as failed failed only on rows of ``signoff/pending`` that
dated from before the layout existed ("nothing fails under the pending
row"); their own items all passed. The rows now name the open items alone.

============== =============================================================
Check          Result
============== =============================================================
slack          setup -12.6 ps at SS on 6 endpoints (``kp_tready`` into the
               emitter's data clock gate); hold met in both modes at every
               corner (worst +8.5 ps)
electrical     58 pins over the 320 ps slew limit at SS, 2 at TT
clocks         port skew 69 ps at ``u_emit.kp_tvalid`` (limit 34 ps)
drc            M6.W.2 (1236 markers) and V7.M7.EN.1 (285) on the power
               grid's via stacks, in 245 of 1225 windows; 13 rules that
               stock blocks also break are not judged
ir             1.48% on VDD and 2.39% on VSS (limit 3%)
power          275.3 mW on the workload run at TT
coverage       lines 99.26%, branches 98.52%
mutants        29 of 30 caught, 17 of 20 in control logic
equiv, rtl     the routed netlist matches the synthesized one and the RTL
crossings      every crossing has its scheme; the reset bypass stays cut
============== =============================================================

3 Own checks
============

The scan shift simulation passed through all 16 chains, the four-state run
after reset passed, operand latency is 5 cycles for every source, and the
requantizer reserves are met (146.7 ps and 277.2 ps). Hold buffers at SRAM
inputs (up to 18) and the clock balance at the crossing registers (16.5 ps at
SS) miss their budgets.

4 What follows
==============

The DRC markers lie on the power grid's M5-to-M8 via stacks and need a cap
on their rows. The slew misses are on nets whose flow estimate was under the
limit, so repair needs a slew margin. The port skew and the emitter's gate
enable need a look at the emitter's clock and its port paths.
