==============================================================================
Keypoint-descriptor head: design specification
==============================================================================

1 Design
========

The keypoint-descriptor head ``kdh`` is a flat ASAP7 block clocked at 1.47 GHz
(680 ps) at the slow corner, SS at 0.63 V and 100 C. It takes 128-channel INT8
feature positions of a 320 x 240 map in raster order, four 256-bit beats a
position, and sends a record on a 128-bit stream for each keypoint it finds.
For each position the head runs a 3x3 depthwise layer, a 128-to-128 pointwise
layer and two 1x1 score heads on an array of INT8 lanes. It then normalizes
the 128-component descriptor, codes each component to 4 bits, and keeps a
centre as a keypoint where its weighted score is a 3x3 maximum above a
threshold. Weights, thresholds and the frame size are set over a 32-bit
AXI4-Lite port.

The arithmetic is specified in the function specification, and what is seen
at the ports and registers in the interface specification. This document gives the structure, schedule, clocking and
floorplan that implement them. The block has a single level, and its sign-off
timing is flat.

The size is set by the parameter ``LANES``, planned at 64. Lanes are grouped
in slices of 16, and at 64 lanes lane ``i`` works on channel ``i + 64h`` in
half ``h`` of the channels. Only 32 and 64 divide the 128 channels into whole
slices, and these are the two supported values. At 32 lanes there are two
slices, each with ten line-buffer and two pointwise macros, and a position
takes about twice as many cycles. Everything below is for 64 lanes.

2 Data flow and units
=====================

2.1 Data flow
-------------

Data flows from west to east. The feature stream enters ``u_linebuf`` on the
west edge, where each position is assembled in the current-row window (three
positions of 1,024 bits in registers). Input row ``y`` completes centre row
``y-1``. After the last input row of a frame, a padding row of zeros completes
the last centre row without input.

A position moves from the window into the line buffer once the slot that it
overwrites has been read for the last time. Position ``(x, y)`` takes the slot
of ``(x, y-2)`` after centre ``(x+1, y-1)`` has read it, or after centre
``(W-1, y-1)`` when ``x`` is ``W-1``. Rows are counted across frames, and each
row carries its ``y`` and camera bit. The first row of the next frame
therefore enters at the pace of the previous frame's padding row.

``u_seq`` runs the per-position schedule of section 3 and issues all operand
reads. The lanes multiply and accumulate. Depthwise results are requantized
per lane into the broadcast file ``u_bcast``, which hands one channel a cycle
to all lanes for the pointwise layer. Each lane requantizes its own pointwise
output, beside the pointwise weight macros, and sends it to ``u_norm``, where
the 128 outputs converge. The lane also keeps its output for the score heads,
whose 64 products a cycle are summed by ``u_reduce`` into four logits for
``u_peak``.

``u_norm`` forms the sum of squares, its reciprocal square root and the scaled
components. ``u_comp`` codes them and writes the descriptor into the
descriptor buffer. It reports the centre to ``u_peak`` only after the
descriptor and its scale are written. No decision is taken before that report,
and no record can be read before its descriptor exists, the last centre of a
frame included. ``u_peak`` turns the logits into the weighted score through
the softmax tables, keeps two rows of scores in the score buffer and decides
the centres in the order of the functional specification, section 6.2.
``u_emit`` reads each keypoint's descriptor from the descriptor buffer, sends
the record on ``kp_``, and sends an end-of-frame record after the frame's last
decision.

Before it starts a centre, padding centres included, ``u_seq`` waits until the
descriptor slot, score slot and record queue entry that the centre will use
hold nothing still to be sent. The queue and this rule keep room for a whole
record of five beats for each centre in flight, because equal neighbours are
all keypoints and a plateau of equal scores can make each of its centres one.
``feat_tready`` is high only while the window has room. When ``kp_tready`` is
held low the whole head stops, and no record is lost.

A frame takes its size, threshold and head shift at its first beat. ``u_seq``
passes them on with each centre that it starts, and the last two rows of a
frame, which are decided after the next frame has started, keep the settings
of the frame they belong to. A frame of a new size is held at its first beat
until the head is idle. Its first row could otherwise wait for padding centres
of the previous frame that do not exist.

``u_cfg`` holds the AXI4-Lite engine on ``lite_clk``, and the registers and
the weight staging line on ``clk``. The weight memories are written only while
the head is idle.

2.2 Units
---------

The units, their places in the floorplan and their macros are listed below.
Module names, boundaries and the signals between the units are given in *Unit
boundaries and internal interfaces*.

========== ==================================== ==============================
Instance   Place                                Macros
========== ==================================== ==============================
u_linebuf  Band, west end, next to the feature  20 x 256x128, five a slice in
           pins                                 the rows
u_seq      Band, slice 1 and 2 boundary         None
u_wbank    Rows and band, west part             4 x 256x128, one a slice in
                                                the rows, and 2 x 64x256 in
                                                the band
u_lanes    Band, west part, slices              None
           ``g_slice[0]`` to ``g_slice[3]``,
           ``u_bcast`` beside ``u_seq``
u_norm     Band, west end of the east part      None
u_comp     Band, east part                      10 x 256x128 in the rows, east
                                                part
u_peak     Band, east part                      3 x 256x64 in the band
u_emit     Band, east end, next to the keypoint None
           pins
u_cfg      Band, middle, north half (section    None
           6.3)
========== ==================================== ==============================

3 Schedule
==========

3.1 Per-position schedule
-------------------------

The lanes run the phases below for each position, back to back. Each operand
is 8 bits a lane. The line-buffer reads fall in the depthwise phase, and the
two line-buffer writes of a position are placed in pointwise cycles, because
the macros are single-ported.

======================== ======== ====================== ====================
Phase                    Cycles   Operand A              Operand B
======================== ======== ====================== ====================
Depthwise, 2 halves      18       Feature slice, line    Depthwise weight,
                                  buffer (rows y-2, y-1) 64x256 pair
                                  or window (row y)
Gap before pass 0        4
Pointwise, 2 passes      256      ``d[j]`` from the      Pointwise weight
                                  broadcast file
Head half 0, 4 logits    4        Lane's own ``p[i]``    Head weight, 64x256
                                                         pair
Gap before head half 1   4
Head half 1, 4 logits    4        Lane's own ``p[i+64]`` Head weight, 64x256
                                                         pair
Margin                   2
Planned total            292      300 required
Measured                 289.44   Bench run
                                  ``+test=workload``
======================== ======== ====================== ====================

The first gap lets the requantizer write the depthwise results into the
broadcast file before pass 0 reads them. An assertion in the lane array checks
that no entry of the file is read before its write for the current position.
The second gap waits for the requantized outputs of pass 1. Four cycles is the
least that the requantizer latency allows for either gap.

The lanes requantize digit-serially, because a lane takes a new sum only four
times a position (two depthwise halves, at least nine cycles apart, and two
pointwise passes). At the edge where the accumulator takes the last sum of a
pass, the requantizer's operand register takes the same adder output, and the
accumulator is free for the next pass. The multiplier then enters in four
radix-4 digits, most significant first, one a cycle, each recoded in the cycle
before its use. Its multiple of the operand, or the complement of that
multiple with a carry in, is added to four times the partial product in a
single 31-bit adder. In the first cycle the unsigned top bit of the multiplier
takes the place of the partial product. The arithmetic shift follows into the
full-width register ``rq_shifted``, and the last stage holds only the
saturation into ``result``. A sum reaches ``result`` six cycles after the
accumulator takes it, and the broadcast file one cycle later. This form
replaced a one-cycle five-row multiplier with a sum and carry register pair,
and took 22,900 cells off the design (section 8).

The multiplier reduces its partial products to carry-save form in a register.
The accumulate stage adds that pair with one 3:2 row and a 24-bit adder. The
accumulate loop is a single cycle with no multiplier in it. The sequencer
marks the last product of each pass. On that mark the sum moves to the
requantizer and the next product loads the accumulator. A pass change
therefore costs no cycle, and the last pass of a position drains without
waiting for another position, at the end of a frame as well.

At 292 cycles the 76,800 centres of a frame take 22.4 million cycles, or 15.3
ms at 1.47 GHz, which is 65 frames/s. The required 300 cycles give 63.8
frames/s. In a continuous stream the padding row of a frame is computed while
the first row of the next frame enters, but a frame still costs up to 132
cycles beyond the schedule. Its first centre waits for room for five records
in the record queue, which the last centre of the frame before keeps reserved
until it is decided, about 400 cycles after its start. When all four
decisions of that centre are keypoints, two of their records must also leave
the queue, which takes 21 cycles more while ``kp_tready`` is high (run 030).
The schedule runs 290 cycles a position, and the 2 cycles of margin are not
used, since a pass change costs no cycle. The bench figure is the input rate
from the first position of row 1 to the last input position of the frame.
The three-slot window lets the last positions enter about two positions ahead
of the lanes, so the figure reads about 0.6 cycles below the schedule length.

The requantizer's 31-bit product register holds every product that the
layers can give: a sum of 128 products of two INT8 values is at most 2^21 in
magnitude (9 taps give far less), and 2^21 x 255 is below 2^29. An assertion
in the lane checks the bound on every sum that enters the requantizer.

3.2 Operand latency
-------------------

The sequencer interleaves the reads of both layers without a handshake, so
every operand source has the same latency of five cycles. When the sequencer's
address register loads at edge ``t``, the lane operand register loads that
read's data at edge ``t+5``, through the stages listed below.

===== ============================ ==================== ======================
Edge  Line buffer, pointwise and   Broadcast file       Current-row window
      64x256 pair
===== ============================ ==================== ======================
t     Sequencer address register   Sequencer channel    Sequencer tap register
                                   register
t+1   Slice address register       File read register   Window read register
      beside the macros            (128:1 mux)
t+2   Macro captures the address   Broadcast stage 1    Delay stage
      (218 ps access)
t+3   Read-data register in the    Broadcast stage 2    Delay stage
      macro channel
t+4   Slice distribution register  Broadcast stage 3    Delay stage
t+5   Lane operand register        Lane operand         Lane operand register
                                   register
===== ============================ ==================== ======================

In the score heads operand A is the lane's own pointwise output, held in the
lane, and only the head weight is read. An assertion in the lane array checks
the five cycles for each source, and the project's operand latency script
reports the figure (``operand_latency_cycles``) from the netlist.

4 Memories
==========

4.1 Capacities
--------------

The memories and their contents are listed below. Each capacity follows from
the map width, the channel count and the word widths.

================== ============== ================== ==========================
Memory             Macros         Capacity           Contents
================== ============== ================== ==========================
Line buffer        20 x 256x128   5,120 x 128 bits   2 rows x 320 columns x
                                                     1,024 bits, the full
                                                     capacity
Pointwise weights  4 x 256x128    256 x 512 bits     128 inputs x 2 passes, one
                                                     word each
64x256 pair        2 x 64x256     64 x 512 bits      18 depthwise, 8 head and 8
                                                     scale words, 30 spare
Descriptor buffer  10 x 256x128   2,560 x 128 bits   2 rows x 320 descriptors x
                                                     512 bits, the full
                                                     capacity
Score buffer       3 x 256x64     768 x 64 bits      2 rows x 320 words of
                                                     score and scale, 128 spare
================== ============== ================== ==========================

Each slice keeps its channels in five line-buffer macros. For one position a
slice holds 16 channels of each half, 2 x 128 bits, and 2 rows x 320 columns x
2 halves make 1,280 words of 128 bits, five macros of 256 words. A slice reads
128 bits a cycle from one of its macros, 8 bits for each of its lanes. The
same split gives each slice one pointwise macro, and each 64x256 macro (256
bits) serves two slices. A descriptor of 128 codes of 4 bits is four words of
128 bits, and two rows of 320 need 2,560 words, ten macros.

4.2 Word layout and use
-----------------------

The words of the 64x256 pair follow the register map of the interface
specification, section 5.1. Word ``n`` holds the 64-byte line at ``0x1000 +
64n``. Depthwise tap ``t`` of half ``h`` is word ``2t + h`` (0 to 17), head
logit ``k`` of half ``h`` is word ``32 + 2k + h`` (32 to 39), and ``md``,
``sd``, ``mp`` and ``sp`` of half ``h`` are words ``40 + h``, ``42 + h``, ``44
+ h`` and ``46 + h``. Words 18 to 31 and 48 to 63 are spare. Pointwise word
``2j + p`` holds input ``j`` for the outputs of pass ``p``, from the line at
``0x4000 + 64(2j + p)``. In each 512-bit word, byte ``i`` belongs to lane
``i``.

The accesses of one position are listed below. The macros are single-ported,
and the sequencer places the accesses so that no two meet on one macro in the
same cycle.

================== ========================== ================================
Memory             Accesses a position        Placed in
================== ========================== ================================
Line buffer        12 reads and 2 writes a    Reads in the depthwise phase,
                   slice                      writes in pointwise cycles
Pointwise weights  256 reads                  Pointwise phase
64x256 pair        34 reads (18 depthwise, 8  Depthwise and head phases, scale
                   head, 8 scale)             words ahead of each
                                              requantization
Descriptor buffer  4 writes a centre, 4 reads Compressor and emitter
                   a keypoint
Score buffer       1 write a centre, reads of Peak selector
                   the rows above
================== ========================== ================================

A macro's read data is valid only in the cycle after a read with ``ce_in``
high. The wrappers hold ``ce_in`` low while ``scan_mode`` is high, so that
scan shift writes no memory. The write masks are tied, and a write stores a
whole word. Score row -1 is masked at a frame start and never read from the
buffer.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are listed below with their periods in each mode. Each is
created on the port of the same name, and the constraints time them together
because they are synchronous.

========== ========== ========== ============================================
Clock      func       shift      Source
========== ========== ========== ============================================
clk        680 ps     10 ns      SoC core clock, the test clock in shift
lite_clk   1,360 ps   10 ns      ``clk`` divided by 2 in the SoC, rising
                                 edges aligned, the test clock in shift with
                                 the divider bypassed
========== ========== ========== ============================================

The AXI4-Lite engine and the ``cfg_irq`` register run on ``lite_clk``. All
other state, the control registers included, is on ``clk``. No synchronizer
stands between the clocks. Requests from the lite side and completions from
the core side are toggled levels held until the other side answers, never
single-cycle pulses, and each side can sample them at any of its edges. The
two clock trees share no cell, and their roots are balanced at the crossing
registers within the budget of section 8.

The ``clk`` pin sits in the middle of the south edge, and the tree builder
of the flow builds the tree from it over the 29,975 sinks. In release 1.0
the tree is 9 to 12 cells deep and the registers are clocked 470 to 529 ps
after the pin at SS (run 020). The 122 clock gates stand 4 to 9 cells below
the pin, where the placer puts them by their enable logic, and 100 to 250
ps of tree lie below each. A path between registers of two gates therefore
parts from its capture clock high in the tree. The lane paths part at the
first level below the root and see the capture clock 60 to 65 ps early
after derates, and the gate of the ``kp_`` data registers, whose enable
comes from ``kp_tready``, is clocked 170 ps before the port registers that
the input budget counts from. The flow therefore splits
that gate's 128 registers into groups of at most 16 within 40 um and puts a
copy of the gate, sized for its group, at the centre of each. The builder
takes the copies as leaves, so each is clocked one gate delay before its
registers, and its skew is bounded at 50 ps. This gave 15.5 ps of setup in
sign-off on trial A9 of run 021. Release 1.2 keeps this tree. The designed structure of section 5.4, a
scripted trunk to one root for each column of the floorplan with the gates
copied to those roots, is built as an alternative and replaces it once it
meets the release bars.

The SoC keeps the skew between the ``clk`` and ``lite_clk`` ports within the
limit that the integration notes give in section 1.1 (15 ps). The constraints
add it to the uncertainty between the two clocks, 20 + 15 = 35 ps for setup
and 8 + 15 = 23 ps for hold, and the crossing registers are given hold margin
for it at FF.

5.2 Resets
----------

The two resets are listed below. Each is active low and asynchronous at its
port, and each is synchronized by two flip-flops into a synchronous,
active-high reset of its domain.

============ ========== ============== ========================================
Port         Clock      Synchronizer   Internal reset
============ ========== ============== ========================================
rst_n        clk        u_rst_core     ``core_rst``
lite_rst_n   lite_clk   u_rst_lite     ``lite_rst``
============ ========== ============== ========================================

The minimum lengths, and what a reset of one domain alone does, are given in
the interface specification, section 6. The path from each reset port to its
synchronizer is constrained to one core period (0.68 ns). The port handshake
outputs (``feat_tready``, ``kp_tvalid``, the register port's readies and
valids, and ``cfg_irq``) are also cleared from the synchronizer's second stage
(``core_rst_early``, ``lite_rst_early``). That stage samples on the falling
edge, so the outputs are low from the rising edge at which the domain enters
reset, and no port accepts a transfer in the first cycle of a reset. The
domain's own reset is the second stage retimed by a rising-edge flip-flop, so
it asserts and releases at the same edges as before, and the outputs rise no
earlier. The core's second stage is clocked three buffers up the tree from its
first stage's leaf, about 150 ps early, so that its half-period paths to
``feat_tready`` on the west edge and ``kp_tvalid`` on the east edge have room.
The first stage has half a cycle, less that lead, to resolve, which left 73.7
ps of slack at SS in run 029 (the flow's extraction). The register port's
second stage stays on its first stage's leaf, with 680 ps. The eight output
registers are on free-running clocks, so no clock gate can hold one of them
for an edge. The two falling-edge stages are the design's only falling-edge
flip-flops and stay out of the scan chains. A clock gate over registers with a
synchronous reset opens while its domain is in reset, so that the reset
reaches them. A gate over registers without a reset stays closed in reset, and
its enable is either its plain enable or a register next to the gate that
equals it cycle for cycle; no gate over registers with a reset takes a
registered enable. Both ends of each handshake between the domains are cleared
while either domain is in reset. Each domain reads the other's synchronized
reset directly, which is safe because the clocks are synchronous, and a
request is taken only when both domains are out of reset.

5.3 Modes and scan
------------------

The two timing modes and their case analysis are listed below.

======== ============================== ========== ========== ================
Mode     Clocks                         scan_en    scan_mode  Port budgets
======== ============================== ========== ========== ================
func     ``clk`` 680 ps, ``lite_clk``   0          0          By edge, section
         1,360 ps                                             6.4
shift    Both 10 ns (100 MHz)           1          1          4 ns in and out
======== ============================== ========== ========== ================

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched
by location once the clock tree is built. Each chain walks the leaves of the
tree in snake order and takes every register of a leaf in one run, so that
only the steps between leaves need hold margin. The registers on ``lite_clk``
form chain 15 alone, because in shift mode the SoC drives ``lite_clk`` from
the test clock with its divider bypassed. Chains 0 to 14 hold the core
registers, balanced in length. Every register is on a chain but the two
falling-edge synchronizer stages (5.2). ``scan_en`` opens all clock gates.
``scan_mode`` bypasses the reset synchronizers and disables the SRAMs, and a
functional reset must follow a scan test. The scan ports stand in the RTL with
their outputs tied low until stitching. The scan shift simulation checks each
chain on the netlist.

``scan_en`` reaches about 30,000 scan flip-flops and clock gates. The
functional constraints hold it at 0, and repair passes over a constant net, so
its buffer tree is built in steps of its own after the clock tree: repair with
the case analysis lifted, then a split of every net of over 24 loads across more than
60 um (or of more than 100 um) in two by location, then larger cells until
each net's estimated slew is under half the 320 ps limit. The tree is then
held as it stands.

5.4 Clock tree
--------------

The core clock reaches 29,975 sinks: 26,219 registers below the 122 clock
gates (128 of them below the leaf copies of the ``kp_`` data gate), 3,717
registers and 39 SRAM clock pins without a gate. The data flow runs along
the band in five columns, and most paths join registers of one column. Each
lane slice reads its own macros and writes its own lanes, and the east part
holds the normalizer, compressor, peak selector and emitter. The columns are
the four slices, bordered halfway across the channels between their macros
(x = 76.4, 153.9 and 231.4 um), and the east part from the east macro edge of
slice 3 (x = 307.8 um). The sequencer and the broadcast file stand on the
border of slices 1 and 2, so their paths to the far slices part from the
capture clock at the band buffer.

The tree is built in three levels, each by its own step.

============ ================================== ===============================
Level        Cells                              Built by
============ ================================== ===============================
Trunk        From the pin to the five column    Script, by query of the macros
             roots: a buffer by the pin, one    and registers
             in the band, one for each pair
             of slices and one for the east
             part, repeaters on long wires
Branches     At each root: a copy of every      Script
             gate with at least 16 registers
             in the column, one buffer for the
             ungated registers, one for the
             ``kp_`` leaf gates and one for
             each SRAM clock pin, each behind
             its padding
Below        One tree below each branch         Tree builder, one net at a time
branches
============ ================================== ===============================

The roots stand in the middle of the band (y = 121.2 um) at the mean x of
their column's registers, which the script reads from the placed design (46.0,
115.3, 194.0, 271.3 and 352.7 um on release 1.2's placement). The buffer in
the band stands halfway between the outer pair buffers, so that the two long
arms of the trunk are equal (136 um each). A gate that clocks fewer than 16
registers of a column has them join its copy in the nearest column that has
one, so no copy serves a handful of stray registers. The copies of a gate share
its enable net, which the flow times and repairs as a clock-gating check like
any other path. The ``kp_`` data gate keeps its leaf copies beside its
registers (section 5.1), because its enable comes from ``kp_tready``. The port
budgets count from the mean clock arrival at each interface's port registers
(integration notes, section 5.5), so the insertion delay is not charged to
them, and the port registers' own spread is held by sign-off's port skew
check.

Every trunk cell is an LVT ``BUFx24``, and every tree and padding cell is LVT.
LVT buffers are about 40% faster than RVT at SS and leak 8 nW each, so a tree
of a few thousand of them adds tens of microwatts. Trunk wires longer than 130
um get repeaters at even spacing. The trunk nets are routed on M5 to M7, where
M6 carries the arms along the band and M5 and M7 the rise from the pin, and the
router keeps them off the reserved M7 tracks as it does every net. A gate copy
is an ``ICGx2``, which drives the root buffer of its tree alone.

The insertion delay at SS is budgeted below from the floorplan, as the late
arrival with the 5% derate. The stage delays are those of the flow's timer on
the placed design.

============================ ========= ==========================================
Segment                      Budget    Basis
============================ ========= ==========================================
Pin buffer and the rise      80 ps     147 um from the pin to the band buffer,
to the band                            two stages of about 40 ps
Arms and pair buffers        90 ps     136 um to each pair buffer, two stages
Pair buffer to root          80 ps     35 to 39 um, the root driving 40 to 80
                                       branch inputs
Root padding                 10 ps     The latest root sets the others
Gate or branch buffer        35 ps     ``ICGx2`` driving one buffer
Tree below the branch        150 ps    Up to 450 registers over a column for a
                                       gate copy (2,500 for the east part's
                                       ungated buffer), 3 to 5 levels of
                                       clusters of at most 24 sinks within 50 um
Sum                          445 ps
============================ ========= ==========================================

The aim of 400 ps after the pin cannot be met with this floorplan. The trunk
alone takes about 250 ps to cover the 318 um from the pin to the farthest
root, because an LVT buffer takes about 30 ps at 0.63 V before any wire, and
the farthest registers stand 120 um above or below the band in the macro
channels. A trunk of inverters with 150 um between stages reached the roots at
240 to 250 ps, no earlier.

The balance aims at one mean arrival for every branch, within 5 ps at SS and
at FF. The script times each branch's registers on the placed design with the
flow's timer and pads the early branches at their inputs, at the end of the
trunk. The padding cells are LVT buffers of five sizes, whose delays it
measures once at both corners, and each branch takes the mix of at most two
kinds that brings the worse corner nearest. The roots are padded first to the
latest root, so that the branches pad only for their own trees. The common
arrival is that of the latest branch without padding, which cannot come
earlier. Two kinds of branch aim off it on purpose. The quad sums of the head
reduction come 12 ps later at SS (7 ps at FF), because their adder has less
time than the slice sums behind them. Each SRAM clock pin aims 30 ps ahead of
the earliest register behind its macro's inputs at FF, the 25 ps of section 8
and 5 ps for the spread of the padding, and its padding is planned at FF
alone. The SRAM step after the tree then checks each pin against its own
earliest register, as section 8 describes.

Once routed, the branch means spread again by about 7 ps at SS (one sigma),
because the estimate of the placed design differs from the extracted wires
branch by branch. A second balance on the global routes made this worse, since
those estimates differ from the extracted wires by 11 ps (one sigma). The
padding is therefore trimmed after detailed routing, on the extracted wires,
before hold is repaired there. Each padding cell keeps its size and takes the
threshold flavour (RVT slower, SLVT faster) that brings its branch nearest the
common arrival, so no wire moves. A branch without padding cannot be trimmed,
and such branches set the common arrival.

Paths between registers of one column part at the column root, and those
between columns at the band buffer or a pair buffer. With the roots at about
250 ps at SS and 135 ps at FF and the registers at about 470 and 250 ps, the
derates act on the last 220 ps at SS and the last 115 ps at FF of a path
within a column, against about 450 ps at SS in release 1.2, where the lane
paths part at the first level below the pin.

The flow builds this structure when ``make`` is given ``CLOCK_TREE=designed``.
Release 1.2 is built with the tree builder's own tree from the pin (``CLOCK_TREE
= builder``, the default), and the designed tree replaces it once it meets the
release bars (run 026).

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle twice as wide as it is high. It is sized once, at RTL
freeze, for a starting utilization of 62%, defined as the standard-cell area
of the scan-inserted netlist, taps included, plus the macro area, over the
core area. It never grows after that. The macro area follows from the macro
sizes listed below.

================== ====== ================ ============
Macro              Count  Size (um)        Area (um2)
================== ====== ================ ============
fakeram_256x128    34     16.72 x 84       47,752.32
fakeram7_64x256    2      33.25 x 46.8     3,112.20
fakeram_256x64     3      16.72 x 42       2,106.72
Total              39                      52,971.24
================== ====== ================ ============

With about 12,000 um2 of standard cells, the estimate for 82,000 cells, the
core needs (12,000 + 52,971) / 0.62 = 104,790 um2, about 458 x 229 um. The
core sits inside the 2:1 die with the same margin on each side, and the die is
solved so that the core area gives 62%. The sizes below use the estimate.

At RTL freeze (commit 6d25a74) synthesis gives 108,923 cells, 30,062 of them
flip-flops with a scan twin, and 17,269 um2 of cell area, or 19,879 um2 with
the scan flip-flops' extra area and the taps. With the macros that needs a
core of 117,574 um2 for 62%, and the outline is frozen at 484.92 x 242.46 um
(898 rows of 8,980 sites), die and core alike. The 82,000 cells of the
estimate were exceeded by 33%, most of it in the lanes, whose operand,
product, accumulator and requantizer registers take 225 flip-flops a lane.

The planned size is therefore 108,923 cells at 64 lanes, not 82,000. The
same RTL synthesized at ``LANES = 32`` (``make synth32``, a cell count only,
with no layout) gives the figures below. Half the lanes take 31% of the
cells away, because the 39 macros, their channels, the line-buffer window,
the normalizer and the peak selector do not shrink with the lane count.

=============================== ============ ============
Synthesis                       64 lanes     32 lanes
=============================== ============ ============
Cells                           108,923      75,596
Flip-flops                      30,062       23,195
Cell area, outline script (um2) 17,272       12,302
=============================== ============ ============

The block stays at 64 lanes. The throughput target of at most 300 cycles a
position is stated at 64 lanes, and 32 lanes would take each layer's work in
twice as many cycles, about 580 a position, which misses it.

6.2 Macro rows
--------------

The 34 macros of 256x128 stand in two rows of 17, flush with the north and
south core edges. Each row is 84 um tall. With a 2 um halo along each row, the
band between them is 229 - 2 x 84 - 2 x 2 = 57 um high. Within a row, macros
stand in facing pairs, one in MY and one in R0, with their pins on a shared
channel of 16 um. The channel is wider than 14 um because narrower rows beside
a macro get no tap cells. Neighbouring pairs stand back to back with a 2 um
halo.

The west part of a row starts at the west core edge and holds 12 macros in six
facing pairs, 6 x (16.72 + 16 + 16.72) + 5 x 2 = 306.6 um. The east part holds
5 macros, two facing pairs flush with the east core edge and one macro facing
west, 2 x 49.44 + 16.72 + 2 x 2 = 119.6 um. The 458 - 306.6 - 119.6 = 31.8 um
between the parts is the channel of that macro, which the lane outputs cross
to reach the normalizer. At the least channel of 16 um a row would need 444.2
um. Macro x origins sit on a 0.192 um grid (section 7.2), which adds a
fraction of a micrometre to each channel.

6.3 Slices and band
-------------------

The west part is split into four lane slices of about 77 um. Each slice has
five line-buffer macros and one pointwise macro in the rows above and below
it, three in each row, all within about 80 um of its lanes. Its read-data and
distribution registers stand in its channels. The channels at the slice 0 and
1 and the slice 2 and 3 boundaries each serve one macro of either slice, and
the 64x256 macros stand in the band beside them. The contents of each span are
listed below, with x from the west core edge.

============ ============================== ==================================
x (um)       Rows                           Band
============ ============================== ==================================
0 to 77      Slice 0, 5 line-buffer and     Lanes 0 to 15, ``u_linebuf``
             pointwise macro 0              window at the west end
77                                          64x256 macro 0 (lanes 0 to 31)
77 to 153    Slice 1, 5 line-buffer and     Lanes 16 to 31
             pointwise macro 1
153                                         ``u_seq`` and ``u_bcast``
153 to 230   Slice 2, 5 line-buffer and     Lanes 32 to 47, ``u_cfg`` in the
             pointwise macro 2              north half
230                                         64x256 macro 1 (lanes 32 to 63)
230 to 307   Slice 3, 5 line-buffer and     Lanes 48 to 63
             pointwise macro 3
307 to 458   Wide channel, then the         ``u_norm`` at the west end,
             descriptor buffer, 5 macros a  ``u_comp``, ``u_peak`` with the
             row                            three 256x64 macros, ``u_emit`` at
                                            the east end
============ ============================== ==================================

``u_cfg`` stands in the north half of the band, not by the south pins. Its
``clk`` registers drive 1,136 endpoints in ``u_wbank`` (mean y = 172.6 um on
release 1.2's placement), the write path of the weight macros, four of which
stand in the north row, and only its 126 ``lite_clk`` registers face the
``cfg_`` pins, which have 610 ps of the 1,360 ps period. The placer puts its
registers at a mean y of 142.8 um for that reason.

The 64x256 macros (46.8 um tall) and the 256x64 macros (42 um tall) fit the 57
um band. The 128 lane outputs converge on ``u_norm`` at the west end of the
east part, up to about 310 um from the farthest lane, and their path carries
register stages at the wire budget of section 8.

6.4 Pins
--------

The pins are placed by edge as listed below. The budgets are input and output
delays within the period of the port's clock.

====== ================================ ====== ======== ========== ============
Edge   Ports                            Pins   Layers   Clock      Budget
====== ================================ ====== ======== ========== ============
West   ``feat_``                        261    M4, M6   clk        270 ps
East   ``kp_``                          133    M4, M6   clk        340 ps
South  ``cfg_``                         115    M5       lite_clk   610 ps
South  ``clk``, ``lite_clk``,           4      M5                  Resets
       ``rst_n``, ``lite_rst_n``                                   asynchronous
North  ``scan_``                        34     M5       clk        270 ps, 4 ns
                                                                   in shift
====== ================================ ====== ======== ========== ============

West and east pins are spread over the height of the band, where their wires
reach the logic without crossing a macro row. At 261 pins the west edge has
about 0.22 um a pin over the 57 um band, against track pitches of 48 nm on M4
and 64 nm on M6. South and north pins are on M5, which crosses the macro rows
above the macros' obstructions on M1 to M4. No pin uses M7.

7 Power grid and routing layers
===============================

7.1 Grid
--------

Signals are routed on M1 to M7. The power grid has followpin rails on M1 and
M2, vertical straps on M5, and a mesh of horizontal M8 and vertical M9 straps.
Over the macros the M5 straps also take the macros' supply pins on M4.

7.2 Reserved M7 tracks
----------------------

The SoC reserves every third M7 track over the block. With M7 tracks at ``x =
0.016 + 0.064 i`` um from the die's west edge, track ``i`` is reserved when
``i mod 3 = 0``, that is at ``x_k = 0.016 + 0.192 k`` um. No M7 shape of the
block, whether a wire, a pin or a via pad, may lie on a reserved track or
closer than the M7 minimum spacing of 32 nm to a 32 nm wire on it. The router
gets an M7 blockage on each reserved track and a matching reduction of M7
capacity to two thirds.

The M5 straps are placed from this rule. A wire on reserved track ``k`` covers
``x_k`` +/- 0.016 um. With 32 nm of spacing, any other M7 shape must lie
between ``x_k + 0.048`` and ``x_k + 0.144`` um, a window 96 nm wide that holds
the two free tracks at ``x_k + 0.064`` and ``x_k + 0.128``. The V6 and V7 cuts
are 32 nm and their M7 pads have no enclosure across the track, so a stack
with one column of cuts has an M7 pad 32 nm wide, which fits on either free
track at the minimum spacing. The M5 straps are therefore centred on the M5
track at ``x = 0.108 + 0.192 k`` um, between the two free M7 tracks, and their
pitch is a multiple of 0.192 um. Each M5-to-M8 stack has one column of cuts,
with its M7 pad on one of the free tracks. Macro x origins sit on the same
0.192 um grid, and the straps over the macros keep these positions.

7.3 Static IR drop
------------------

The limit is 3% of the supply on each rail. The SoC is assumed to feed each
rail from a bump array of 50 um pitch, staggered between VDD and VSS, and the
analysis takes its sources only at those bump positions, not along the M9
straps. The macro power is an estimate, because the SRAM models carry no
power: 1.8 mW a 256x128, 2.0 mW a 64x256 and 1.0 mW a 256x64, in all 34 x 1.8
+ 2 x 2.0 + 3 x 1.0 = 68.2 mW. The cell power comes from the activity of the
``+test=workload`` bench run.

At planning, about 50 mW of cell power gives an estimated drop of 2.1%, and 3%
would be reached above about 105 mW. The sign-off IR analysis of the routed
layout gives the figure. The block's drop adds to that of the SoC, and the
integration notes, section 4.3, set out how the limit is shared.

8 Budgets
=========

The budgets of the implementation are listed below, each with the run that
gives its measured figure. Figures that rest on the typical-only SRAM models
are estimates.

==================== ============================ ============================
Budget               Figure                       Measured by
==================== ============================ ============================
Cycles a position    At most 292 planned, 300     ``+test=workload``
                     required                     (``cycles_per_position``)
Operand latency      5 cycles for every source    Lane array assertion,
                                                  operand latency script
SRAM read stage      240 ps access, about 375 ps  Sign-off setup at SS
                     left for mux and wire        (estimate)
Wire a cycle         About 100 um for broadcast   Placed and routed setup at
                     and distribution stages      SS
SLVT                 At most 28% of cells         Threshold-voltage share
                                                  script
Hold into SRAMs      58 ps at FF, at most one     Sign-off hold at FF, hold
                     hold cell a macro input      cell count script
Clock roots          ``clk`` and ``lite_clk``     Clock-balance script on the
                     within 10 ps at the crossing final layout
                     registers, at SS and FF
Utilization          62% at the start             Floorplan check in CI
Static IR drop       3% a rail                    Sign-off IR analysis
M7                   Two tracks of every three    Floorplan check, sign-off
                                                  routing
Requantizer slack    Setup reserve of both        Requantizer slack script
                     stages, section 9
==================== ============================ ============================

SRAM read stage. The macro captures the address at edge ``t+2`` and the
read-data register in the channel takes the data at ``t+3``. Of the 680 ps, 20
ps go to uncertainty. The access is 218 ps in the typical-only model and is
taken as 240 ps with a 10% derate for the slow corner, or 252 ps with 5% OCV.
That leaves 408 ps, or about 375 ps for the multiplexer and wire after the
register's setup and OCV on the rest.

Wire a cycle. One registered stage carries about 100 um of wire at SS. The
broadcast file, at the slice 1 and 2 boundary, reaches lanes up to about 150
um away in three registered stages, and each line-buffer and pointwise macro
is within about 80 um of its slice's lanes.

Threshold voltages. Synthesis uses LVT, named first so that flip-flops and
clock buffers come from it, and RVT. The flow swaps a cell to SLVT only on a
failing path. The accumulate loop closes in LVT because the multiplier's
carry-save register keeps the multiplier out of it.

Hold into the SRAMs. Each macro input needs 50 ps of hold at FF and 8 ps of
uncertainty, 58 ps, against about 40 ps of clock-to-output from a register on
the same clock. There are 5,442 such inputs, the address, data, write and chip
enable of 34 macros of 256x128 (138 each), 2 of 64x256 (264 each) and 3 of
256x64 (74 each), with the write masks tied. Stock repair would meet this with
11,000 to 16,000 buffers. The SRAM clock pins therefore hang on the register
tree, and before the tree is built each macro clock pin is given a latency of
-25 ps, which the tree builder turns into skew: the macros are clocked about
25 ps (at FF) before the registers around them. The tree gives each macro a
leaf buffer of its own beside the macro. Where a macro still comes out less
than 25 ps ahead of the earliest register that drives one of its inputs, its
leaf buffer takes its input from the latest net of the free-running tree that
gives the 25 ps, within 60 um of the leaf (120 um where nothing nearer is
early enough), with at most two macro leaves on one tree net. The choice is
checked on the estimated wires, and an earlier net is tried when the wire to
the leaf leaves less than the 25 ps. With the designed tree of section 5.4 the
macros take no latency. Each macro clock pin is a branch of its own, padded
to 30 ps ahead of its own earliest input register at FF, and the same check
follows. It
may then move a leaf only onto nets of the trees below the branches, because
the trunk and the padding are held.

Hold at the SRAM inputs is repaired on the extracted wires alone. The
estimates before routing put a macro clock up to 26 ps later against its
input register than extraction does (run 013), and repair on them left up to
two hold cells on inputs that needed none. While repair runs on the
placement, after the tree and on the global routes, every net from an SRAM
input back through its buffers to the first logic cell is held, and the
repair after detailed routing then pads the inputs that need it.

The write data of the line buffer (one register set for the five macros of a
slice) and of the descriptor buffer (one for all ten macros) is not given
hold cells. Hold at FF on those inputs rests on the macro's lead of 25 ps and
on the fan-out buffers in front of the far macros, which add 20 to 60 ps. In
run 014 the worst of them kept 18.8 ps of hold slack at FF.

Clock roots. The two trees share no cell. A ``lite_clk`` tree matched at SS
alone can arrive 20 to 30 ps early at FF and fail hold on the crossing bits.
The roots are therefore balanced at the crossing registers at both corners.
The ``lite_clk`` tree holds about 130 registers and comes out some 350 ps
shorter than the core tree, so a chain of buffers is put at its root. The core
tree holds more wire than a chain of buffers, so it slows less from FF to SS,
and a chain of one cell matched at one corner misses at the other (27.9 ps
apart at SS in run 008). The chain therefore mixes two sizes or threshold
flavours (BUFx4 and larger), chosen from the step that each adds at each
corner, so that both corners meet. After routing, each buffer of the chain
keeps its size and takes the threshold flavour that brings the two corners
closest on the extracted wires, while setup and hold stay met. A flavour
shares its footprint and pins, so no wire moves. The figure is the difference
of the two mean late arrivals at the crossing registers, read one corner at a
time. The skew between single pairs, which also holds the skew inside the core
tree, is judged by sign-off's hold check.

9 Late change readiness
=======================

The pointwise requantizer is to change after sign-off from truncation to
rounding half to even, as an ECO on the routed database with the outline, pins
and macro placement kept. The requantizer is built so that rounding adds no
pipeline stage and no latency.

The shifter sits in the stage before the last, with at least 100 ps of setup
slack at SS for the guard and sticky bits. The last stage holds only the
saturation, with at least 250 ps of setup slack at SS for the round decision,
the 8-bit increment and the saturation of 127 plus one. The 64 requantizers
stand at the lane outputs beside the pointwise weight macros, and placement
leaves at least 25% free area around them.

Rounding needs more than the shifted value: the guard bit and the sticky bit
(any bit below the guard) of the shift are registered beside ``rq_shifted``,
two flip-flops a lane and 128 in all. They take no reset, share the clock
gate and the leaf of ``rq_shifted``, and the ECO stitches them into chains 0
to 14 and runs the scan shift simulation on its netlist. The requantizer
serves both layers while only the pointwise layer rounds. The round is
enabled by the pointwise flag of the pass at the shift stage, the slice's
requantizer record that is valid in the cycle ``rq_shifted`` loads, and the
flag is taken into the guard register, which stays 0 for a depthwise pass.
Rounding up needs the guard bit, so the sticky register is not gated. A flag
timed with the result register would still hold the previous pass's layer
while the round is formed. The requantizer slack script reports both slacks
at each layout, and the floorplan check reports the free area.

9.1 The change as built
-----------------------

The rounding logic of a lane is one module, ``kdh_rounding``, that the ECO
patch adds beside the lane's requantizer. Its structure follows from the
paths measured on the ECO of release 1.1 (run 023), whose cones, copied
from a synthesis of the whole patched block, came out at -1170 ps before
repair. Three causes were found there: the slice's pass-type flag tied to
16 lanes on one start net, the copies of the shift decode hung on the
start's ``shift_ring`` flip-flops, and sticky cones of 9 to 12 levels that
also copied 36 to 42 cells of the existing shifter in each lane.

- The guard and sticky bits come from the low bits of the product alone. The
  product, with a zero below it for the guard position, is shifted by 16, 8,
  4, 2 and 1 in that order, and each step keeps only the bits that the later
  steps can still move to position 0 (16, 8, 4, 2 and 1 bits). The bits that
  a step shifts out all lie below the guard position, so the sticky bit is
  the OR of those groups, each gated by its shift bit. This takes 31
  multiplexer bits and five short OR trees, at most seven levels, and shares
  nothing with the existing shifter.
- The increment is formed from the shifted value alone, beside the
  saturation select: ``rounded = increment ? shifted[7:0] + 1 :
  saturated``, with ``increment`` set by the round decision, ``in_range``
  and ``shifted[7:0] != 127``. The saturated value is taken from the data
  input of the start's result register, so the existing saturation cells
  stay, and each of its eight weak drivers gains a single load.
- The module is synthesized once, on its own, with its inputs as the start
  drives them: every register gives its inverted output, so no inverter is
  added on a register output. The plan copies it into each of the 64 lanes.
  Its budget (``eco/rounding_budget.sdc``) takes the input arrivals, the
  load of the result register's wire and the output margin from the placed
  layouts of run 023.
- A lane reads a start register where the start drives that value hardest,
  behind a buffer of the start if there is one. The slice's flag gets a
  tree of new buffers: one beside its register, so that the start net keeps
  its length, and one for each group of four lanes.
- The guard and sticky registers join the chain that passes their leaf. The
  core chains may end up to 16 flip-flops apart, under 1% of their length,
  so that no new register loads its output with a scan wire across the die.

Repair stays inside the ECO's fence: only new cells may change, and only
nets that new cells drive. The placed repair aims 65 ps above zero, the
largest move of a new endpoint from estimated to extracted wires in run
023, and upsizes cells only where a new endpoint stands under that margin.
The routed repair sizes and swaps thresholds alone.
