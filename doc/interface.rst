==============================================================================
Keypoint-descriptor head: interface specification
==============================================================================

1 Overview
==========

The keypoint-descriptor head ``kdh`` takes 128-channel INT8 feature
positions on a 256-bit AXI4-Stream slave (``feat_``), emits keypoint records
on a 128-bit AXI4-Stream master (``kp_``) and is configured over a 32-bit
AXI4-Lite slave (``cfg_``). This document states what is seen at the ports
and in the registers, fully enough to verify the head from it. The numerical
function behind the records is given in the function specification.

All streams and the register port follow the AXI4 and AXI4-Stream protocols.
A transfer takes place on a rising clock edge at which both valid and ready
are high. Every output of the head is driven from a register, except
``scan_out``, which is tied low until the scan chains are stitched.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clocks and resets are listed below.

============== ===== ======================================================
Port           Dir   Description
============== ===== ======================================================
``clk``        in    Core clock, 1.47 GHz (680 ps)
``lite_clk``   in    Register-port clock, ``clk`` divided by 2, rising edges
                     aligned with rising edges of ``clk``
``rst_n``      in    Core reset, active low, asynchronous at the port
``lite_rst_n`` in    Register-port reset, active low, asynchronous at the
                     port
============== ===== ======================================================

2.2 Feature stream (west edge, ``clk``)
---------------------------------------

The feature stream ports are listed below.

===================== ===== ==================================================
Port                  Dir   Description
===================== ===== ==================================================
``feat_tdata[255:0]`` in    32 channels of one position, INT8, two's
                            complement
``feat_tvalid``       in    Beat valid
``feat_tready``       out   Beat accepted
``feat_tlast``        in    Last beat of a row; not used by the head
``feat_tuser[1:0]``   in    Bit 0: first beat of a frame. Bit 1: camera
                            (sampled on the first beat of a frame)
===================== ===== ==================================================

2.3 Keypoint stream (east edge, ``clk``)
----------------------------------------

The keypoint stream ports are listed below.

==================== ===== ===================================================
Port                 Dir   Description
==================== ===== ===================================================
``kp_tdata[127:0]``  out   Record beat (section 4)
``kp_tvalid``        out   Beat valid
``kp_tready``        in    Beat accepted
``kp_tlast``         out   Last beat of a record
``kp_tuser[1:0]``    out   Bit 0: end-of-frame record. Bit 1: header beat
==================== ===== ===================================================

2.4 Register port (south edge, ``lite_clk``)
--------------------------------------------

The register port is an AXI4-Lite slave with 16-bit byte addresses and
32-bit data. ``AWPROT`` and ``ARPROT`` are not present. The ports are listed
below.

==================== ===== ===================================================
Port                 Dir   Description
==================== ===== ===================================================
``cfg_awaddr[15:0]`` in    Write address
``cfg_awvalid``      in    Write address valid
``cfg_awready``      out   Write address accepted
``cfg_wdata[31:0]``  in    Write data
``cfg_wstrb[3:0]``   in    Write strobes; not used, every write writes all
                           four bytes
``cfg_wvalid``       in    Write data valid
``cfg_wready``       out   Write data accepted
``cfg_bresp[1:0]``   out   Write response: 0 OKAY, 2 SLVERR
``cfg_bvalid``       out   Write response valid
``cfg_bready``       in    Write response accepted
``cfg_araddr[15:0]`` in    Read address
``cfg_arvalid``      in    Read address valid
``cfg_arready``      out   Read address accepted
``cfg_rdata[31:0]``  out   Read data
``cfg_rresp[1:0]``   out   Read response: 0 OKAY, 2 SLVERR
``cfg_rvalid``       out   Read data valid
``cfg_rready``       in    Read data accepted
``cfg_irq``          out   Frame-done interrupt, active high, level
==================== ===== ===================================================

The slave handles one access at a time. A write needs both its address and
its data; the two may arrive in either order or together. When a write and a
read are both pending, the write is served first if its address or data has
been taken, or if either of its valids was high at the ``lite_clk`` edge
before the one at which the read address would be taken. Otherwise the read
goes first, because ``cfg_arready`` is registered. ``cfg_bvalid`` or
``cfg_rvalid`` stays high until the master takes the response, and no new
access is accepted before then. Address bits 1 and 0 are ignored, so an
access always reaches the whole 32-bit word at the address with those bits
cleared.

2.5 Scan (north edge)
---------------------

The scan ports are listed below. In functional mode ``scan_en`` and
``scan_mode`` must be low.

==================== ===== ===================================================
Port                 Dir   Description
==================== ===== ===================================================
``scan_en``          in    Shift enable
``scan_mode``        in    Test mode: bypasses the reset synchronizers and
                           disables every SRAM
``scan_in[15:0]``    in    Chain inputs
``scan_out[15:0]``   out   Chain outputs; low until the chains are stitched
==================== ===== ===================================================

3 Feature stream
================

3.1 Positions and frames
------------------------

A frame is ``WIDTH`` x ``HEIGHT`` positions in raster order, row 0 first and
column 0 first within a row. A position is four beats. Beat ``k`` (0 to 3)
carries channels ``32k`` to ``32k+31``, channel ``c`` in bits
``[8(c mod 32)+7 : 8(c mod 32)]``.

The first beat of a frame has ``feat_tuser[0]`` set, and ``feat_tuser[1]``
on that beat gives the frame's camera. ``feat_tuser[0]`` must be low on every
beat but the first of a frame, because after a core reset the head starts a
frame at any beat with it set. ``feat_tuser[1]`` on other beats and
``feat_tlast`` on every beat are ignored.

3.2 Frame start
---------------

After the last beat of a frame, and after a core reset, the head waits for a
frame start. While it waits, ``feat_tready`` is high only if all of the
following hold, and every beat accepted with ``feat_tuser[0]`` low is
discarded:

- ``CTRL.PAUSE`` is 0;
- ``FRAME_SIZE`` equals the size of the frame before, or the head is idle
  (``STATUS.IDLE``);
- no weight write is being carried out in that cycle.

The beat accepted with ``feat_tuser[0]`` set starts the frame. The frame
takes ``FRAME_SIZE``, ``THRESHOLD`` and ``HEAD_SHIFT`` as they are in that
cycle, and keeps them to its end-of-frame record, however the registers
change meanwhile.

3.3 Flow control
----------------

Within a frame the head takes a beat whenever it has room for it, but never
in two consecutive cycles: ``feat_tready`` is low in the cycle after every
accepted beat, because the stream is registered at the boundary. A position
therefore takes at least eight cycles to enter, against 290 for its
schedule.

The head also stops taking input (``feat_tready`` low) when the record stream
is held back and a descriptor or score that is still to be sent would
otherwise be overwritten, so no record is lost under any pattern of
``kp_tready``. A frame that follows
another of the same size may be offered at once; its positions enter at the
pace at which the previous frame's last row is finished.

A keypoint record waits from its decision until its last beat is accepted. A
waiting keypoint record of centre (x, y), the one on the bus included, can
hold up the start of centre (x, y+2) and of every centre after it in raster
order, but never of a centre before it. For this rule, row r of a frame that
follows at the same size counts as row H + r. The number of waiting records
holds up no start while at most three wait in addition to the one on the bus,
end-of-frame records included. A fourth can hold up every further start.
Until a centre is held up, the head takes the input of every centre before
it. Centre (x, y) needs the positions up to (x+1, y+1), or up to (W-1, y+1)
for x = W-1. While the head waits for a frame start, waiting records hold up
a beat as they would hold up the first position of the next frame.

4 Keypoint records
==================

A keypoint record is five beats: a header beat and four descriptor beats.
Each frame ends with an end-of-frame record of one beat, sent after every
keypoint record of that frame. Records of one frame are sent in the order in
which the keypoints are decided (function specification, section 6.2).

The header beat has ``kp_tuser`` = 2'b10 and ``kp_tlast`` low. Its fields
are listed below; bits not listed are 0.

============ =============== ==============================================
Bits         Field           Description
============ =============== ==============================================
[8:0]        x               Column of the keypoint
[23:16]      y               Row of the keypoint
[47:32]      score           Weighted score, ``rep * rel``
[55:48]      scale           Descriptor scale (0 to 128)
[56]         camera          The frame's camera bit
[79:64]      frame           Frame number, counted from 0 after a core reset
============ =============== ==============================================

Descriptor beat ``b`` (1 to 4) has ``kp_tuser`` = 2'b00 and carries the 4-bit
codes of components ``32(b-1)`` to ``32(b-1)+31``, component ``32(b-1)+i`` in
bits ``[4i+3 : 4i]``, two's complement. Beat 4 has ``kp_tlast`` high.

The end-of-frame record has ``kp_tuser`` = 2'b11 and ``kp_tlast`` high. Its
fields are listed below; bits not listed are 0.

============ =============== ==============================================
Bits         Field           Description
============ =============== ==============================================
[31:0]       count           Keypoint records of the frame
[56]         camera          The frame's camera bit
[79:64]      frame           Frame number
============ =============== ==============================================

A core reset can cut a record. A receiver must drop a record that is not
completed by a beat with ``kp_tlast`` before the next header beat.

5 Registers
===========

5.1 Address map
---------------

The address map is listed below. Addresses are byte addresses of 32-bit
words. Every access outside these ranges ends with SLVERR. A read answered
SLVERR returns data 0.

================= ================================================ ==========
Range             Contents                                         Access
================= ================================================ ==========
0x0000 to 0x001F  Control and status registers (5.2)               rw
0x1000 to 0x147F  Depthwise weights, ``wd[t][c]`` at 0x1000+128t+c w
0x1800 to 0x19FF  Head weights, ``wh[k][o]`` at 0x1800+128k+o      w
0x1A00 to 0x1A7F  Depthwise scale multipliers ``md[c]``            w
0x1A80 to 0x1AFF  Depthwise shifts ``sd[c]``                       w
0x1B00 to 0x1B7F  Pointwise scale multipliers ``mp[o]``            w
0x1B80 to 0x1BFF  Pointwise shifts ``sp[o]``                       w
0x4000 to 0x7FFF  Pointwise weights, ``wp[o][j]`` at 0x4000+128j+o w
================= ================================================ ==========

Weights are INT8 and scale multipliers unsigned 8-bit. A shift byte uses its
low five bits. In a 32-bit word the byte at the lowest address is in bits
[7:0].

5.2 Control and status registers
--------------------------------

The registers are listed below. All are in the core clock domain.

======= ============= ====== ============ ====================================
Offset  Name          Access Reset        Fields
======= ============= ====== ============ ====================================
0x00    ID            ro     0x4B444801   Identification
0x04    CTRL          rw     0x00000000   [0] PAUSE, [1] IRQ_EN
0x08    STATUS        ro     --           [0] IDLE, [1] WAITING (the head is
                                          waiting for a frame start)
0x0C    IRQ_STATUS    rw1c   0x00000000   [0] FRAME_DONE
0x10    FRAME_SIZE    rw     0x00F00140   [8:0] WIDTH, [23:16] HEIGHT
0x14    THRESHOLD     rw     0x00000000   [15:0] score threshold
0x18    HEAD_SHIFT    rw     0x00000000   [4:0] logit shift
0x1C    FRAME_COUNT   ro     0x00000000   [31:0] end-of-frame records sent
======= ============= ====== ============ ====================================

Reads return 0 in bits that no field names. Writes to read-only registers are
ignored and answered OKAY. A write to FRAME_SIZE with WIDTH outside 4 to 320
or HEIGHT outside 4 to 240 is answered SLVERR and changes nothing.

The head is idle (``STATUS.IDLE`` = 1) when it is waiting for a frame start,
every accepted position has been processed and every record, end-of-frame
records included, has been sent.

``IRQ_STATUS.FRAME_DONE`` is set, and ``FRAME_COUNT`` counts, at the ``clk``
edge after the one at which an end-of-frame record is accepted on ``kp_``. A
write of 1 clears it; if an end-of-frame record is accepted in the same
cycle, the bit stays set. ``cfg_irq`` is ``FRAME_DONE`` and ``IRQ_EN``,
registered on ``lite_clk``.

5.3 Weight memories
-------------------

The weight memories are written in lines of 64 bytes (16 words), each line
aligned to 64 bytes. A write to a word of a line places its data in a
staging line; the write to the last word of the line (offset 60) stores the
whole staging line into the memory. Software therefore writes the 16 words of
a line in any order, the word at offset 60 last. Words of the staging line
that were not written since the last store keep the values of the last write
carried out to that word offset. The staging line keeps its words through a
core reset, except a word whose write the reset cuts, which is undefined.

A write to a weight memory is carried out only while the head is idle, and
is then answered OKAY. At any other time it is answered SLVERR and changes
neither the staging line nor the memory. A weight write and a frame start
never take effect in the same cycle: a write taken while the head is idle
completes before the next frame starts. ``CTRL.PAUSE`` lets software bring a
continuous stream to idle between frames.

Reads of a weight memory are answered SLVERR.

The memories are not cleared by any reset. Their contents after power-up are
undefined.

6 Resets
========

6.1 Minimum length
------------------

Each reset must be held low for the time below. Both may be asserted and
released in any order and at any time relative to the clocks; each is
synchronized inside the head.

============== ================================ ============================
Reset          Minimum low time                 Reason
============== ================================ ============================
``rst_n``      8 cycles of ``clk``              two synchronizer stages, the
                                                clock-gate latch, and two
                                                ``lite_clk`` edges to clear
                                                the register-port handshake
``lite_rst_n`` 4 cycles of ``lite_clk``         two synchronizer stages and
                                                two ``clk`` edges to clear
                                                the handshake
============== ================================ ============================

6.2 Core reset alone
--------------------

The core domain is in reset from the second ``clk`` edge after ``rst_n`` falls
(the third when the fall comes too close to the first edge to be taken there).
``feat_tready`` and ``kp_tvalid`` are low from that edge until the reset ends,
so no beat or record is transferred from the next edge on. A beat accepted at
an earlier edge is lost with the frame that the reset ends. While the core
domain is in reset, every register access is answered SLVERR. An access that a
core reset cuts ends with SLVERR. The reset returns every register to its
reset value and ``FRAME_COUNT`` to 0, ends the frame in progress and drops
every record not yet sent, including one partly sent. The weight memories keep
their contents. A weight write cut by the reset leaves the line it was storing
undefined and every other line unchanged.

After the reset the head waits for a frame start (3.2): it accepts and
discards beats until one with ``feat_tuser[0]`` set.

6.3 Register-port reset alone
-----------------------------

The register port is in reset from the second ``lite_clk`` edge after
``lite_rst_n`` falls (the third when the fall comes too close to the first
edge). ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
``cfg_rvalid`` and ``cfg_irq`` are low from that edge until the reset ends, so
no transfer takes place from the next edge on. An access in progress is not
answered, because the master is in reset as well and expects no response. A
write whose address and data were taken may be carried out or not. The core
domain, its registers included, is not disturbed, and the frame in progress
completes.

6.4 After a reset
-----------------

An access may start in the first ``lite_clk`` cycle after ``lite_rst_n``
rises. It is answered as in section 5 if the core domain is out of reset
when the access is taken, and with SLVERR otherwise; it never waits for the
core reset to end.
A beat may be offered in the first ``clk`` cycle after ``rst_n`` rises; it is
accepted once ``feat_tready`` rises. The head takes the next frame at the
reset size of 320 x 240, so a source of frames of any other size must be held
until ``FRAME_SIZE`` is written.

7 Outcomes of meeting requests
==============================

Where requests meet on one resource, the outcome is listed below.

============================================ =================================
Case                                         Outcome
============================================ =================================
Weight write while a frame runs              SLVERR, nothing changes
Weight write and frame start in one cycle    The write completes first, the
                                             frame starts after it
FRAME_SIZE, THRESHOLD or HEAD_SHIFT written  The running frame keeps its
during a frame                               values; the next frame start
                                             takes the new ones
New size while the previous frame drains     ``feat_tready`` stays low at the
                                             frame start until the head is
                                             idle
PAUSE set during a frame                     The frame completes; the next
                                             frame start is not accepted
FRAME_DONE cleared as an end-of-frame record The bit stays set
is accepted
Write and read pending together              The write is served first if
                                             either of its valids was high
                                             at the ``lite_clk`` edge before
                                             the read address would be taken
                                             (2.4)
``kp_tready`` held low                       Input stops before any record
                                             would be lost
============================================ =================================
