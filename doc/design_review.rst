==============================================================================
Keypoint-descriptor head: design review
==============================================================================

1 Findings
==========

The plan of the head was checked by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself.
Every fault that a failing case could show is listed below with its severity,
the fix now held in the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument. The function, interface
and unit specifications are the documents *Keypoint-descriptor head: function
specification*, *interface specification* and *unit boundaries and internal
interfaces*.

=== ========================= ======== ====================== ================
ID  Failing case              Severity Fix                    Covered by
=== ========================= ======== ====================== ================
R1  The sum of pointwise pass serious  The sequencer marks    ``+test=random``,
    1 moved to the                     the last product of    ``+test=workload``
    requantizer only when the          every pass and the sum (a frame
    next position's first              moves on that mark.    followed by no
    product arrived. Head              Head half 1 waits      input)
    half 1 then used the               three cycles for the
    previous position's                requantizer.
    outputs, and the last
    centre of a frame stayed
    in the lanes when input
    stopped.
R2  Pass 0 read ``d[0]`` from serious  A three-cycle gap      The assertion in
    the broadcast file in the          before pass 0, from    every bench run,
    cycle of its write and             the requantizer depth, ``+test=random``
    took the previous                  and an assertion that
    position's value.                  no file entry is read
                                       before its write for
                                       the same position.
R3  Row 239 and column 319    serious  Scores outside the map ``+test=peaks``
    have no later score, so            count as lowest, and   (corners, edges
    559 centres a frame were           the order of decisions and an empty
    never decided or were              covers the last row    frame),
    compared with the next             and column (functional ``+test=frames``
    frame.                             specification, section (alternating
                                       6.2). Score row -1 is  cameras back to
                                       masked at a frame      back)
                                       start.
R4  A low ``feat_tready`` did serious  A centre, padding      ``+test=backpressure``
    not stop the padding row,          centres included,
    which overwrote                    starts only when its
    descriptor and score               descriptor slot, score
    slots of records held              slot and queue entry
    back by ``kp_tready``.             hold nothing unsent.
R5  The window release rule   serious  A slot is released     ``+test=frames``
    deadlocked at a row end,           after its last reader, (next frame
    or let the next frame              with rows counted      offered as the
    overwrite row 238 while            across frames and each padding row
    the padding row still              row carrying its y and starts)
    read it.                           camera bit.
R6  Each handshake between    serious  Both ends are cleared  ``+test=core_reset``,
    the domains was cleared            while either domain is ``+test=lite_reset``,
    by one reset only. A               in reset, and a        ``+test=both_resets``
    reset of one domain made           request is taken only
    a phantom access or an             with both out of
    unmatched completion.              reset. A cut access
                                       ends with SLVERR.
R7  A core reset alone        serious  Input is discarded up  ``+test=core_reset``
    dropped ``kp_tvalid``              to the next first beat
    inside a record and took           of a frame. The header
    mid-frame input as row 0.          beat is marked, and
                                       the integration notes
                                       require the receiver
                                       to drop a cut record.
R8  Multiplier and accumulate serious  A carry-save product   Placed timing at
    in one stage needed about          register. The          SS with scan and
    720 ps in LVT at SS, and           accumulate loop is a   OCV,
    SLVT would break the 28%           3:2 row, a 24-bit      threshold-voltage
    limit.                             adder and a mux, and   share script
                                       LVT is named first.
R9  Hold at FF into the SRAMs serious  SRAM clock pins on the Sign-off hold at
    needs 58 ps against about          register tree, channel FF, hold buffer
    40 ps of clock-to-output           registers on a leaf    count script
    on 5,442 inputs, which             about 25 ps later, at
    stock repair meets with            most one hold buffer
    11,000 to 16,000 buffers.          an input.
R10 100 ps of reserve in the  serious  Shifter one stage      Requantizer
    requantizer's last stage           earlier with 100 ps of slack script at
    cannot take round half to          slack, last stage only every layout,
    even (170 to 270 ps at             saturation with 250    sign-off of the
    SS).                               ps.                    ECO
R11 ``LANES`` in steps of 8   minor    Only 32 and 64 lanes   Elaboration of
    did not fit slices of 16           are supported.         both values in
    or the pointwise weight                                   CI
    layout.
R12 A ``lite_clk`` tree       minor    The roots agree within Clock-balance
    matched at SS alone                10 ps at the crossing  script at SS and
    arrives 20 to 30 ps early          registers at SS and    FF on the final
    at FF and fails hold on            FF, and crossing bits  layout
    the crossing bits.                 get hold margin.
R13 The synchronous reset did minor    The clock gate opens   Four-state reset
    not reach registers                while its domain is in simulation
    behind a closed clock              reset.
    gate.
R14 A weight load could       minor    ``CTRL.PAUSE`` holds   ``+test=weights``,
    straddle a frame start,            input from the next    ``+test=regs``
    and a continuous stream            frame start, and a
    never left the head idle.          weight write during a
                                       frame gets SLVERR.
R15 Scan shift wrote random   minor    ``scan_mode`` disables Scan shift
    words into the SRAMs, and          the SRAMs. The lite    simulation
    the SoC's divider made             registers form chain   through every
    ``lite_clk`` 50 MHz in             15 alone, and the SoC  chain
    shift.                             bypasses its divider
                                       in shift.
C1  The score of centre (W-1, serious  The compressor reports ``+test=peaks``
    H-1) is ready long before          a centre only after    with a keypoint
    its descriptor, so its             its descriptor and     at (W-1, H-1)
    record could be read               scale are written
    before the descriptor was          (unit specification,
    written.                           section 4).
C2  Settings written during   serious  A frame keeps the      ``+test=peaks``
    frame N reached its last           settings of its first  (threshold
    two rows, decided after            beat to its last       written in frame
    N+1 began. A new size              decision, and a frame  0),
    between back-to-back               of a new size waits    ``+test=resize``
    frames hung the input at           for idle (interface
    a padding centre that              specification,
    does not exist.                    sections 3.2 and 7).
C3  The skew between the      minor    15 ps of port skew is  Sign-off timing
    clock ports had no limit,          an integration         in both modes,
    and a late ``lite_clk``            requirement, added to  clock-balance
    at FF could eat the hold           the uncertainty        script at SS and
    margin of core-to-lite             between the clocks.    FF on the final
    bits.                                                     layout
C4  The plan did not say      minor    Equal neighbours are   ``+test=peaks``
    which centres are emitted          both keypoints         with two equal
    when neighbouring scores           (functional            adjacent maxima
    are equal.                         specification, section
                                       6.1), and the record
                                       queue and start rule
                                       take a record for
                                       every centre.
=== ========================= ======== ====================== ================

The changes to the lane requantizer, the scan stitching, the SRAM clocking,
the ``lite_clk`` balance and the clock-gate enables were reviewed in the same
way, from the requirements and the plan alone. The findings are listed below.

=== ========================= ======== ====================== ================
ID  Failing case              Severity Fix                    Covered by
=== ========================= ======== ====================== ================
N1  The core tree is partly   serious  The lite chain mixes   Clock-balance
    wire, whose delay does             two sizes or flavours  script at SS and
    not scale with the                 so that both corners   FF on sign-off's
    corner. A lite tree                meet, and is trimmed   extraction;
    padded with cells to               by flavour on the      sign-off hold at
    match at SS arrives                routed wires. Run 011  FF
    early at FF by 11 to 36            came within 0.2 ps at
    ps for 20 to 60 ps of              SS and 0.1 ps at FF.
    wire, and half a buffer
    of stop tolerance can
    leave 16 to 30 ps at SS.
N2  The mean gap can be 0     minor    Not changed: the       Clock-balance
    while single crossing              figure is the tree     script (prints
    pairs differ by the core           gap, the script prints the worst pair),
    tree's own skew, so hold           the worst pair beside  sign-off hold
    on the crossing bits               it, and hold on the
    then rests on repair.              crossing bits is
                                       repaired and judged by
                                       sign-off.
N3  A registered enable of    serious  No gate over registers Plan section
    a gate whose registers             with a reset takes a   5.2; bench runs
    have a reset would pass            registered enable      ``core_reset``,
    one edge after reset               (plan section 5.2);    ``both_resets``
    ends and load a counter            the gates that take
    or toggle with its                 one all cover
    functional input.                  registers without a
                                       reset.
N4  Many macro inputs are     minor    The SRAM clock pins    Hold-buffer
    driven from registers on           take -25 ps of latency script on the
    other leaves than the              that the tree builds   clock-tree and
    macro's, so one tree               as skew, and a leaf    final layouts
    stage of lead leaves two           still short of it
    or three hold buffers on           moves to an earlier
    those inputs.                      tree net. Run 012: at
                                       most two hold buffers
                                       on an input.
N5  Round half to even needs  minor    Plan section 9 adds    ECO sign-off
    guard and sticky bits,             the 128 flip-flops,
    which the shifted value            their scan stitching
    alone does not keep,               and the pointwise
    and the shared                     enable of the round.
    requantizer must not
    round depthwise results.
N6  A 24-bit sum times 255    minor    Plan section 3.1       Lane assertion
    does not fit in 31 bits.           states the bound of    in every bench
                                       2^21 on reachable      run
                                       sums, which fits, and
                                       an assertion checks
                                       it.
N7  A bench figure of 289.44  minor    Plan section 3.1       Bench run
    is below the 290-cycle             explains it: the       ``workload``
    schedule.                          window lets the last
                                       positions enter two
                                       positions early.
=== ========================= ======== ====================== ================

The rounding ECO was reviewed from the requirements, the plan and the new
section of the function specification alone. The findings are listed below.

=== ========================= ======== ====================== ================
ID  Failing case              Severity Fix                    Covered by
=== ========================= ======== ====================== ================
E1  The plan enabled the      serious  Plan section 9: the    ECO bench,
    round by the pointwise             round is enabled by    ``+test=
    flag that steers the               the pass's pointwise   arithmetic``
    result register, one               flag at the shift      with the
    stage late. A depthwise            stage, taken into the  ``rounding``
    tie of 3.5 after a                 guard and sticky       case: ties in
    pointwise pass gives 4             registers, which stay  depthwise and
    where truncation gives             0 for a depthwise      pointwise passes
    3, and a pointwise tie             pass.                  of many
    after a depthwise pass                                    positions
    gives 3 where 4 is
    right.
E2  The 128 new registers     minor    The new registers join Scan shift
    cannot keep both the               chains 0 to 14 so that simulation of
    chains' balance and                the 15 core chains     the ECO netlist,
    their leaf runs, and the           stay within one        ECO sign-off
    chain lengths of the ECO           register of each other hold at FF
    are not given.                     (2004 or 2005), each
                                       on the leaf of its
                                       lane's ``rq_shifted``.
E3  The reset of the guard    minor    Plan section 9: they   Four-state run
    and sticky registers is            take no reset and      of the ECO RTL
    not stated. Behind the             share the gate and
    gate of ``rq_shifted``,            leaf of
    which has none, a reset            ``rq_shifted``.
    would never reach them.
E4  The ECO's added cells     minor    Not changed: the       ECO sign-off
    have no budget, and the            synthesis of the       (``size``), ECO
    frozen design sits near            patched RTL gives      report
    the 110,000 cells that             122,259 cells (+13,375
    the sign-off command               against the frozen
    fits on this machine.              netlist), mostly the
                                       guard and sticky
                                       logic of a full
                                       shifter a lane.
                                       Deriving the sticky
                                       bit from the stages of
                                       the existing shifter
                                       would take far fewer,
                                       and was not tried.
E5  The section uses          minor    Function specification Review of the
    ``b[o]`` without                   section 9.1 defines    text
    defining it.                       ``b[o]`` as the
                                       pointwise sum of
                                       section 3.
E6  The plan's schedule kept  minor    Plan section 3.1: the  Review of the
    2 cycles for pass                  2 cycles are margin,   text
    changes that cost no               the schedule is 290
    cycle, and gives two               cycles. The two areas
    cell areas of the frozen           come from the
    netlist (17,269 and                synthesis report and
    17,272 um2).                       the outline script,
                                       and are labelled so.
=== ========================= ======== ====================== ================

The designed clock tree (plan section 5.4) was reviewed from the
requirements and the plan alone. The cases worked were a line-buffer window
path across two gates, a lane path across slices, a ``kp_`` port register,
an SRAM input at FF and a ``lite_clk`` crossing at both corners. The findings
are listed below.

=== ========================= ======== ====================== ================
ID  Failing case              Severity Fix                    Covered by
=== ========================= ======== ====================== ================
C1  A ``kp_`` data register   serious  Plan section 5.4: the  Sign-off port
    clocked at the common              port budgets count     skew check
    arrival of 445 ps misses           from the mean arrival
    the 340 ps output budget           at the port registers
    by 170 ps if the budget            (integration notes,
    counts from the pin, and           section 5.5), which
    the plan did not say               the section now
    where it counts from.              states.
C2  A gate copy at a root is  serious  Not changed in the     Flow setup
    clocked about 185 ps               RTL: the copies share  report of every
    before its registers,              their gate's enable    trial of run 026
    so its enable path from            net, which the flow    (no gate enable
    a register in another              times and repairs as   among the worst
    column loses that much             a clock-gating check.  paths)
    of the period.
C3  The sequencer and the     minor    Not changed: the       Run 026 (worst
    broadcast file stand on            columns follow the     setup paths)
    the border of slices 1             slices. The section
    and 2, so their paths to           names the border, and
    the far slices part at             cross-column paths
    the band buffer, about             are timed as any
    35 ps of derate at SS.             other.
C4  A branch that routes 40   serious  Plan section 5.4: the  Run 026, trial
    ps late has no padding             padding is trimmed by  D7
    to take out, and a                 threshold flavour on
    second balance on                  the extracted wires;
    estimates cannot see               branches without
    it.                                padding set the
                                       common arrival.
C5  An SRAM branch 27 ps      serious  Plan sections 5.4 and  Run 026 (SRAM
    ahead at FF, with 5 ps             8: each macro pin is   lead of every
    of spread, leads its               a branch of its own,   macro in the
    earliest input register            padded to 30 ps ahead  trials, 27.6 to
    by 17 ps, under the 25             of its own earliest    48.1 ps in D9)
    ps that section 8 needs.           input register at FF,
                                       and the SRAM step
                                       checks each pin.
C6  Counts and words: the     minor    Plan section 5.4       Review of the
    sinks left out the                 corrected.             section
    ``kp_`` registers,
    "three branches" named
    two kinds, and the
    derate spans did not
    follow from the arrivals
    given.
=== ========================= ======== ====================== ================

The reset synchronizers with a falling-edge second stage (plan section 5.2)
were reviewed from the requirements and the plan alone. The cases worked were
a reset falling in each phase of its clock, the release and the first access
after it, each reset alone and both together, a reset in each cycle of an
access between the clocks, the minimum lengths, shift mode and the functional
reset after it, and the half-period paths across the die. Row S1 is the
defect that the change mends. The findings are listed below.

=== ========================= ======== ====================== ================
ID  Failing case              Severity Fix                    Covered by
=== ========================= ======== ====================== ================
S1  ``rst_n`` falls between   serious  Plan section 5.2: the  ``+test=core_reset``,
    ``clk`` edges 0 and 1.             second synchronizer    ``+test=lite_reset``
    The domain is in reset             stage samples on the   (outputs checked
    from edge 2, but                   falling edge and       at every edge of
    ``feat_tready`` falls              clears the handshake   the reset)
    only at edge 3, so a               outputs, so they fall
    beat offered at edge 3             at edge 2. Interface
    is taken and lost, and             specification,
    with it the frame when it          sections 6.2 and 6.3.
    is a first beat.
    ``kp_tvalid`` and the
    register port's outputs
    behave alike.
S2  One falling-edge stage    serious  Plan section 5.2: the  Sign-off slack
    clears ``feat_tready``             core's stage is        check, run 029
    on the west edge and               clocked three buffers
    ``kp_tvalid`` on the east          up the tree, about 150
    edge, about 390 um                 ps early. Three rising
    apart, in half a period            stages would keep the
    (about 160 ps of wire              port open one edge
    after the register, gate,          longer, the case S1
    derate and uncertainty).           removes.
S3  The first stage is on a   serious  Not changed: sign-off  Sign-off
    scan chain, so its output          judges crossings in    crossings check,
    also drives the next               functional mode with   run 029
    flop's scan input, a               ``scan_en`` held at 0,
    second load on the                 where the scan input
    metastable node.                   is not a path. The
                                       load is counted in the
                                       resolution time of S6.
S4  The half-period paths     minor    Integration notes      Sign-off slack
    assume a 50% duty cycle.           section 1.1: 50 +/- 2% check
    At 45% the ``clk`` path            on each clock, which
    loses 34 ps.                       the constraints charge
                                       to these paths.
S5  A clock gate over an      minor    Plan section 5.2: the  ``+test=core_reset``
    output register would              eight registers are on
    keep it high at the first          free-running clocks.
    edge of the reset.
S6  The first stage has       minor    Plan section 5.2 gives Sign-off slack
    about 225 ps to resolve            the slack of the path  check, run 029
    at SS, against 565 ps              to the second stage,
    before the change, and             which is its time to
    the plan gave 340 ps.              resolve.
S7  ``scan_mode`` bypasses    minor    Not changed: shift is  Scan shift
    the domain resets but not          the only test mode,    simulation
    the new early taps.                and a functional reset
                                       follows it.
=== ========================= ======== ====================== ================

2 Checked without a fault
=========================

The following were recomputed from the plan and found to close:

- the schedule of 292 cycles against the required 300
- the requantizer gaps of four cycles, exactly enough for its latency, and
  its occupancy at sums nine or more cycles apart
- round half to even in the saturation stage with no added stage
- setup into the macros and from them to the read-data registers with the
  macro clocked one tree stage early
- the capacities of the line buffer, descriptor buffer, pointwise weights and
  the 64x256 pair, and the port use of the single-ported macros
- the five-cycle path of each operand source
- the outline of 458 x 229 um for 12,000 um2 of cells, with 444 um of macro
  rows and a 57 um band
- the pin pitch on the west edge
- the SRAM read stage, with about 375 ps left after the derate
- the broadcast and distribution stages, each under 100 um
- the demand on M5 to M7 where the macro rows meet the band
- the static IR drop with the bump assumption, about 2.1% at 50 mW of cell
  power
- the insertion budget of the designed clock tree, 445 ps over the 318 um
  trunk and the trees below the branches
- the ``lite_clk`` crossing against the designed core tree, at SS and FF
- scan shift with the gate copies, each opened by ``scan_en``
- the designed tree's cells against the SLVT limit and the reserved M7
  tracks
- reset entry and release at each phase of the reset's fall, against
  interface specification sections 6.2 to 6.4, for each domain alone and
  both together
- a reset in each cycle of an access between the clocks, with both ends of
  the handshake cleared at unchanged edges
- the minimum reset lengths of interface specification section 6.1
- hold on the half-period paths at FF, and the ``lite_clk`` half-period
  paths at SS
- shift mode and the functional reset after it, and the four-state run after
  reset
