==============================================================================
Run 001: first full-size placement at 680 ps
==============================================================================

1 Setup
=======

The first complete RTL (64 lanes, 39 macros) was synthesized at the SS corner
with LVT and RVT cells, scan flip-flops were swapped in after the floorplan,
and the design was placed at the full 680 ps clock with 5% OCV, 20 ps setup
uncertainty and the port budgets of the specification. The outline came from
62% starting utilization on that netlist: 493.02 x 246.51 um.

2 Result
========

The placed timing at SS is summarized below (placement report of the flow).

================================ ================
Figure                           Value
================================ ================
Synthesized cells                128,668
Registers                        30,639
Placed cells (no taps, no fill)  137,348
SLVT cells after repair          3.5%
Setup WNS, inputs group          -118.6 ps
Setup WNS, clk group             -108.7 ps
Setup TNS                        -18,026 ps
Failing endpoints                273
================================ ================

Lines from the path report::

   Startpoint: feat_tvalid (input port clocked by clk)
   Endpoint: u_linebuf.entry_last[0]$_DFFE_PP_
     270.0  270.0 ^ input external delay
   ...
     747.0   data arrival time
     628.3   data required time
    -118.6   slack (VIOLATED)

   u_lanes.u_reduce.array_sum[20]$_DFFE_PP_/D    616.4  725.1 -108.7 (VIOLATED)
   u_norm.scale_low[2][13]$_DFF_P_/D             617.7  685.7  -68.0 (VIOLATED)
   u_comp.code_low[1][12]$_DFF_P_/D              617.5  675.8  -58.4 (VIOLATED)

3 Diagnosis
===========

The worst paths are in the RTL, not in the floorplan. The feature stream's
valid bit arrives 270 ps into the cycle and still drives the beat counter,
the window entries, the window clock-gate enables and ``feat_tready`` through
about 20 gates. The head reduction adds the four slice sums, which come from
slices spread over about 300 um, in the same stage as the final adder. The
normalizer and compressor put an 8-bit product and the logic after it into
one stage.

4 Fix
=====

The feature stream is registered at the boundary, and the head takes at most
one beat every two cycles, so ``feat_tready`` needs no look-ahead. The head
reduction gets a register between the cross-die wire and the final adder.
The normalizer, compressor and peak selector products are split from what
follows them by a carry-save register. Run 002 measures the result.

5 Not checked
=============

Hold, the clock tree and routing were not run. The synthesized cell count is
57% over the 82,000 estimate of the specification (section 8 of the plan).
