==============================================================================
Run 021: clock structure trials
==============================================================================

1 Aim
=====

Run 020 shows three faults of the release 1.0 tree. The clock gates stand
by their enable logic, up to 250 ps of tree below them, so the gate of the
``kp_tready`` enable is clocked 170 ps before the port registers that its
budget counts from. The lane paths part from their capture clock at the
first level below the root, so the capture clock reads 60 to 65 ps early
after derates. The latest register is at 529 ps at SS. Each trial below
changes the structure of the tree, starts from the placed database of run
018 and was judged after the tree (flow timing on placement parasitics) and,
where it looked better there, after routing. A9 went into the flow
afterwards.

2 Trials
========

The trials are listed below. The tree builder's own latency figure is the
one it prints after building, without derates. The last two columns are the
flow's report after the clock tree: worst setup at SS and hold buffers that
repair put in at that stage.

==== =============================================== =============== ====== ======== ====== ======
Tag  Structure                                       Builder latency Depth  Leaves   Setup  Hold
                                                     (ps)                            (ps)   cells
==== =============================================== =============== ====== ======== ====== ======
--   Release 1.0 (run 018)                           449.2 - 502.2   9-12   1,895    -2.3   4,246
A1   Each gate copied into groups of at most 80 um   487.4 - 538.7   10-14  2,462    -17.3  3,625
     span (409 copies), each copy at its group's
     centre, trees below the copies
A2   Copies of at most 32 sinks, sized ICGx2 to x5,  458.7 - 524.7   8-13   1,493    +7.4   3,542
     taken by the builder as leaves (1,397 copies)
A3   A2 with groups cut by span alone (40 um, 2,090  267.5 - 309.8   5-9    898      -5.0   9,361
     copies) and a 65 ps slew aim at the registers
A4   Release tree with a 65 ps slew aim              418.9 - 474.1   6-10   1,330    +1.5   (1)
A5   A3 and A4, tree cells at most 60 um apart       452 - 492,      14-24  848,     --     --
                                                     644 - 688              1,686
A6   Scripted trunk from the ``clk`` pin to six      (2)             (2)    --       -145.5 --
     column roots (four slices, two halves of the
     east part), gates copied by column, one tree
     a column and a gate
A7   Copies of ``u_emit.u_data_gate`` only, at most  453.5 - 505.1   10-13  --       +9.6   4,807
     16 sinks each, taken as leaves (8 gates)
A8   A3's copies with the release tree's slew aim    280.2 - 324.6   7-10   1,572    +5.0   5,415
A9   A7 with the tree's skew bounded at 50 ps        491.4 - 537.9   9-13   --       (3)    4,342
A10  ``u_emit.u_data_gate`` alone at the centre of   --              --     --       -32.2  --
     its 128 registers as a leaf (ICGx5), no copies
==== =============================================== =============== ====== ======== ====== ======

(1) Hold at FF was left at -35.6 ps after repair. (2) The builder built each
net alone and did not balance them: 197 to 908 ps at SS on placement
parasitics, 471 ps of skew among the registers. (3) Not recorded at this
stage; +10.8 ps after routing.

A7 and A9 were routed to GDS and timed by sign-off's ``slack`` and
``electrical`` checks (``signoff run signoff/kdh.toml --only
slack,electrical``). Both passed, and the figures are listed below beside
those of release 1.0. Insertion delay and skew are the registers' late
arrivals at SS from ``make report-clock`` on the flow's extraction.

============================== ============== ============== ==============
Figure                         Release 1.0    A7             A9
============================== ============== ============== ==============
Setup at SS, sign-off          +6.3 ps        +15.5 ps       +15.5 ps
Hold at FF, sign-off           +7.2 ps        +7.1 ps        +7.2 ps
Setup at SS, flow              +4.6 ps        +8.3 ps        +10.8 ps
Hold buffers, routed           6,593          7,453          6,426
Cells, routed                  126,265        126,637        125,935
SLVT cells                     9.4%           10.7%          10.9%
Latest register, SS            529.0 ps       569.4 ps       559.1 ps
Register skew, SS              58.6 ps        92.4 ps        45.2 ps
============================== ============== ============== ==============

Sign-off's ``equiv``, ``rtl`` and ``structure`` checks passed on A9's
netlist, with the gate copies. The project's own equivalence check did
not: the equivalence checker left the 128 registers behind the copies open
at the first clock, found no relation and ended without an answer (exit 2)
in each of the job variants below, where the routed netlist of release 1.0
passes in 25 s.

=================================================== =================================
Job (beside the committed one)                      Result on A9 (A7 for settled)
=================================================== =================================
None                                                no answer, stopped after 700 s
Copies of clock gates allowed                       no answer after 1,500 s, the 128
                                                    registers left open
Copies allowed, clock gates read as enables         no answer, 375 registers with no
                                                    partner
Copies allowed, registers paired (golden x free)    no answer, 58,173 registers with
                                                    no partner by name
Copies allowed, mode settled                        no answer, no relation found
Copies allowed, two ticks unseen                    stopped after 240 s, the same
                                                    registers open
Copies allowed, search of moved registers only      no answer, the registers are not
                                                    moved copies
=================================================== =================================

A check that ends without an answer fails. The routed netlist of A9 was
then compared with the synthesized netlist instead, with registers paired
one to one by name and copied clock gates allowed, and the checker proved
them equal in 5 s (A7 and A7's ECO database likewise). The synthesized
netlist is proved equal to the RTL by the committed job in 23 s, so the
two proofs together cover the routed netlist. A copy of A7's routed netlist
with one data register clocked from ``clk`` past its gate made the
comparison fail (exit 2, the register found no partner). The flow takes
A9's changes, and the project's equivalence step runs the two proofs.

3 Findings
==========

A1 moved the gates among their sinks, but the builder then balanced the
shorter gated branches against the free-running ones with more levels above
the gates, and the ``kp_tready`` gate came out 197 ps before the port
registers' mean.

A2 and A3 give each copy one cluster of sinks. The builder's own estimate of
A3 fell to 310 ps, but timing on the same placement reads 435 to 527 ps at
the registers, with 92 ps of skew where release 1.0 has 59. The builder
counts the gate leaves as buffers of its own, and the slow edges of the
small gates (up to 102 ps, 58 ps of gate delay) are missing from its
balance. A3 routed to GDS with 11,508 hold buffers (6,593 in release 1.0),
-1.0 ps of setup in the flow's report and 10.6% SLVT cells. Its SRAM clock
step hung ``u_wbank.g_pair[1]`` on the first tree net, 104 ps from the pin,
because the earliest register behind that macro's inputs had moved.

A5 cut every long hop of the tree and doubled its depth. A6 shows that the
builder balances the trees of a call only within each net: a scripted trunk
needs its own balance of the column roots and of every gated tree below
them, which was not written.

A7 is the first trial that mends a cause without rebuilding the tree. Its
eight leaf copies clock the ``kp_tready`` enable within one gate delay of
the port registers, and that endpoint leaves the list of the worst. It
routed to GDS with +8.3 ps of setup in the flow's report (+4.6 ps in
release 1.0), 7,453 hold buffers and 10.7% SLVT cells. The rest of the
tree came out different, as every small change of the builder's input does
here: depth 10 to 13 and 92 ps of skew among the registers on the flow's
extraction (``make report-clock``), where release 1.0 has 59 ps.

A9 bounds the builder's skew at 50 ps, near its 53 ps on release 1.0. The
registers then spread over 45 ps, and the flow needs 167 fewer hold buffers
than release 1.0, but the tree ends 30 ps later and repair still swaps 1.5%
more cells to SLVT. A10 keeps one gate, which then drives its 128 registers
itself and is clocked 207 ps before the port registers' mean, worse than
release 1.0.

The ECO ran on A7's database (``make eco``, 3.6 minutes). Its scan step
stopped at first, because repair had put a ``CKINVDCx20`` on the path of
``scan_in[3]`` and the chain walk took only buffers and ``INV`` cells; the
walk now takes ``CKINV`` cells too. The ECO then closed with +5.8 ps of
setup in the flow's report (+1.3 ps on release 1.0) and 7,599 repair cells
(8,562).

4 Not done
==========

No trial met the insertion-delay target of 400 ps or the hold-buffer
target of 3,000, and none went through a whole sign-off. The balance of a
scripted trunk, the re-derivation of the SRAM clock lead, the quad-sum
offset and the ``lite_clk`` padding on a new tree, and the ECO on a new
frozen database are not done.
