==============================================================================
Run 005: resized outline, port buffers, denser grid
==============================================================================

1 Changes
=========

The outline was sized again from the synthesis of the digit-serial
requantizer: 484.92 x 242.46 um, 898 rows, for 61.96% at the start. The scan
outputs and reset inputs got port buffers, the resets got six buffers in
front of each synchronizer's first stage for shift-mode hold, the tree nets
that take the SRAM clock pins were driven by BUFx16f, the M5 straps stand
every 20 periods and the M8/M9 straps are 2.0 um wide, the hold margin of
repair is 5 ps, and a timing repair on the routed wires follows detailed
routing.

2 Result
========

The flow's own extraction read setup WNS -20.3 ps and TNS -228.6 ps at SS,
hold +6.8 ps at FF, with no slew violation and no router violation; the
repair on the routed wires tried two rounds and took both back (setup -28.6
and -38.3 ps after them).

The whole sign-off run was stopped after 20 minutes, because the port
buffers had broken the netlist: the net behind each new buffer kept the
port's name, so in the netlist written from the layout the reset inputs
read as undriven and the scan outputs as driven twice. The checks that ran
reported::

    fail undriven: 2 undriven nets and pins ... port_buffer_lite_rst_n.A, port_buffer_rst_n.A
    fail registers: 292 of 30062 registers' next states differ from the synthesised netlist
    fail setup/func/SS: -0.017311 ns, u_cfg.request_address[2] to u_cfg.answer_data[3]
    fail hold/func/FF: -0.002061 ns, feat_tdata[16] to u_linebuf.input_data[16]

The workload could not run on the broken netlist, so power and IR drop were
not measured on this grid.

3 What followed
===============

Run 006 names the port net after the port, picks each chain's end flops near
the chain's mean clock latency, builds the tree without inverters (an
inverter leaf had stopped the scan stitch, FLW-0933), keeps 4 ps of hold on
the routed repair, and stops the ``lite_clk`` padding once the lite tree is
no earlier than the core tree at FF.
