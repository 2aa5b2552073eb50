==============================================================================
Run 023: structure and repair of the rounding ECO
==============================================================================

1 Cause, measured on release 1.1
================================

The ECO of release 1.1 (run 022) copied the cones of each lane's new
registers from a synthesis of the whole patched block. Its databases were
timed again at SS on estimated wires, with repair switched off (the placed
database) and after each repair command, in sessions of the ECO's own
setup script.

=============================== ================= ================= ================
Database                        ``rq_guard``      ``rq_sticky``     ``result``
=============================== ================= ================= ================
Placed, all paths               -959.2 / -581.0   -1170.0 / -515.2  -111.1 / +18.6
Placed, lane's own registers    -230.3 / -111.0   -336.2 / -223.3   -111.1 / +18.6
After ``repair_design``         -125.4 / -46.9    -261.6 / -155.8   -111.1 / +22.4
After ``repair_timing``         +18.9 / +97.0     -26.1 / +36.2     +39.7 / +106.1
=============================== ================= ================= ================

The table gives the worst and the median lane in ps. Three causes stand
behind the -1170 ps:

- The slice's pass-type flag ``rq4[1]``, an SDFHx1 that drove 2 loads, was
  tied directly to up to 40 loads in 16 lanes, 323 um apart (124 to 138 fF).
  Its clock-to-output was 596 ps and the wire to the farthest gate 684 ps.
- The copies of the shift decode hung on the start's ``shift_ring[0]``
  flip-flops, which went from 2 or 3 loads to 38 or 39, where the start had
  put the rest behind a buffer.
- The guard and sticky cones held 181 to 193 cells a lane, 36 to 42 of them
  copies of the existing shifter, and the sticky cone was 9 to 12 levels
  deep against 7 for the shifter. Of each lane's cells, 33 were inverters on
  register outputs, because the copies read the start's registers at their
  inverted outputs.

Repair then rebuilt the guard and sticky cones of every lane (4,831 and
8,641 rebuilt cones in its two passes): 7,598 ``remap`` cells, 6,923 of them
in guard and sticky cones, and 84% of those cones' copied cells removed. Its
second pass was led by ``kp_tdata[89]``, a start path at -57.1 ps on
estimated wires that the fence holds. The fence kept every start cell's
master and place, but repair moved 505 input pins of 483 start cells to new
drivers on nets that it buffered. The new cells lay 4.6 to 7.9 um on
average from their lane's registers, so placement was not a cause.

2 Trials
========

Each trial ran the ECO steps on run 022's frozen database (about three
minutes), and was judged on the placed database before repair and after
routing. Trials A to E copy cones from the synthesis of the whole block;
trials F and G synthesize the lane logic on its own.

===== ============================================ ========= ========= ======== ======
Trial Structure                                    Placed    Routed    New      Repair
                                                   (ps) (1)  (ps) (2)  logic    cells
===== ============================================ ========= ========= ======== ======
1.1   shifted-out bits by a left shift, cones      -1170.2   -46.4     4,577    7,741
      copied
A     guard and sticky from the low bits of the    -713.6    -12.9     7,066    1,060
      product, largest step first; only the
      guard gated by the flag
B     A, and the saturated value taken from the    -699.2    -29.1     5,929    988
      start's result register, increment beside
      it
C     B, and register-output inverters taken       -453.6    -12.0     5,627    752
      from the start where it had them (860 of
      2,087)
D     C with path budgets in the block synthesis,  -49.9 (3) --        7,266    --
      taps behind the start's buffers, start
      nets held
E2    D with the increment formed from the         +29.0 (3) --        7,233    --
      shifted value alone
F     lane logic as one module, synthesized on     -379.8    -12.6     5,430    218
      the start's register polarity
F3    F with a buffer tree for the flag and scan   -36.4     --        5,440    --
      joins by least wire
G     F3 with the budgets of section 3             +53.8     +35.6 (4) 5,824    49
===== ============================================ ========= ========= ======== ======

(1) Worst new endpoint at SS on estimated wires before any repair. (2) Worst
new endpoint on the router's extraction after routing, before the routed
repair. (3) After ``repair_design`` alone. (4) Routed and extracted with no
repair at all. New logic counts the lane logic, the 128 registers and, from
F3 on, the 20 flag buffers are counted as repair.

- A removed the shifter copies: the guard and sticky cone fell to 83 cells a
  lane, 33 of them inverters on register outputs, and at most 7 levels.
- B kept the saturation cells of the start and formed the increment after
  them; the start's saturated value comes from an AOI21xp33 in 406 of the
  512 result bits, and five new loads on it cost up to 96 ps.
- C took the start's inverters where they existed, but 1,227 register
  outputs had none. A single new inverter of the flag then drove 16 lanes
  (829 ps of wire).
- D and E put budgets on the new endpoints in the synthesis of the whole
  block. They closed the lanes' own paths after ``repair_design`` but raised
  the count to 110 cells a lane, 21 to 24 of them inverters on register
  outputs.
- F synthesizes one lane's logic (``kdh_rounding``) on its own, with every
  register input taken at the inverted output that the start drives: 85
  cells a lane, 13 of them inverters, none on a register output.
- F2 and F3: the flag's long net needed a tree. The remaining result path was
  led by ``rq_sticky``, whose output drove a 39.6 fF scan wire: the chains'
  even balance had sent eight or nine new registers into chain 14, which
  passes no lane (one join added 745.8 um of wire). With a slack of 8
  flip-flops over the even share, every register joins a chain that passes
  its leaf (the longest join adds 24.8 um), and the core chains end 1,996 to
  2,008 flip-flops long.
- G took the budgets of section 3. Placed with no repair, every new endpoint
  met by 53.8 ps at SS (results +53.8, guard +54.8, sticky +61.9), and
  routed with no repair by 35.6 ps on the router's extraction.

Flag trees other than the one kept were tried on G: groups of neighbouring
lanes by quarters (guard +30.9 ps placed), and a trunk buffer at the lanes'
centre with quarter buffers at their loads' centres (-49.1 ps). Both came
out worse than groups of four in order of height, because the register of
slice 0's flag stands 140 um from its lanes' centre.

3 Budgets and margin
====================

The move of each new endpoint from estimated wires on G's placed database to
the router's extraction on the same netlist, routed with no repair, was -13.2
ps at the median, -37.5 at the 5th percentile, -53.5 at the 1st and -65.3 at
the worst. The repair margin is therefore 65 ps. F2's netlist, after its
repair, moved by about as much (worst -68.2, median -19.8). On the path of
F2 that moved most, every net of a new cell carried 13% to 46% more
capacitance once routed than estimated, so the move grows with the number
of stages.

The lane logic's budget was set from the placed paths: the inputs arrive 112
to 160 ps after the clock pin, the result register's wire loads the last
gate with up to 18.2 fF, and the start's saturated value arrives about 370
ps after the edge. An output delay of 145 ps left the result paths 36 ps
short on the placement, 200 ps met every endpoint by 53.8 ps at 89 cells a
lane, and 215 and 250 ps took 90 and 96 cells a lane without raising the
worst endpoint, which the flag path then set (+32.2 and +17.3 ps).

4 Repair
========

The first repair of G, with sizing and threshold swaps to a 65 ps margin,
made the new endpoints worse: it moved 2,067 new cells from LVT to RVT on
their estimated slack, left the new endpoints at +9.6 ps on the placement
and at -52.4 ps once routed. With the start's endpoints under the margin
(-57.1 ps on estimated wires, met once extracted), it went by the worst end,
which the fence holds. With ``-close_reachable`` it ended at -22.0 ps
routed. The repair kept in ``flow/eco_repair.tcl`` upsizes only where a new
endpoint stands under the margin: 3 endpoints, 7 cells upsized, then 28 hold
buffers on the new registers at FF. The routed repair sizes and swaps
thresholds only, and found nothing to do.

========================================== ============ ==========
Step (G)                                   Setup (ps)   Hold (ps)
========================================== ============ ==========
Placed, before repair                      +53.8        -4.7
Repaired                                   +44.9        +22.7
Routed, router's extraction                +6.2         +22.1
Routed and repaired                        +6.2         +22.1
Sign-off ``slack``, whole ECO database     +15.5        +7.2
========================================== ============ ==========

The hold buffers on the guard and sticky registers cost about 20 ps of their
setup slack. Sign-off's ``slack`` check on G (``--only slack``) gave +15.5
ps setup and +7.2 ps hold, the figures of the frozen design, and the clock
balance at the crossings read 2.7 ps on its extraction.

5 Result and what is open
=========================

G is the ECO of release 1.2: 5,696 lane logic cells, 128 registers and 49
repair cells (20 flag buffers, 28 hold buffers and 1 slew buffer), 5,873 in
all against 12,318 in release 1.1. No start cell was removed, and no logic
was rebuilt. Both equivalence proofs of the project passed on it, the RTL to
the synthesized netlist and the synthesized netlist to the routed one.

Two aims are missed and listed in ``signoff/pending``:

- New logic cells: 5,824 against at most 4,577. The three structures (cones
  of the block synthesis, A; the start's saturation and inverters reused, B
  and C; the lane logic synthesized on its own, F and G) need at least 85
  cells a lane. Of these, 31 are guard multiplexer bits and about 10 the
  sticky OR trees, which share nothing that the start has as a net, and
  about 30 the range test and increment. The figure of 4,577 in release 1.1
  was counted after repair had replaced most of the copied cells with 7,598
  rebuilt ones.
- Setup before repair with the derived margin: 3 of 640 new endpoints stand
  under 65 ps, the worst at 53.8 ps. Higher budgets raised the result paths
  but not the flag paths, whose tree depends on placement.

Not run in this record: the ECO's full sign-off, power and IR drop, which
the release run gives.
