==============================================================================
Keypoint-descriptor head: unit boundaries and internal interfaces
==============================================================================

1 Hierarchy
===========

The top module ``kdh`` contains the units below. Instance names are used by
the floorplan scripts and must not change.

============ ============ ====================================================
Instance     Module       Contents
============ ============ ====================================================
u_rst_core   kdh_sync     ``rst_n`` synchronizer (``clk``)
u_rst_lite   kdh_sync     ``lite_rst_n`` synchronizer (``lite_clk``)
u_cfg        kdh_cfg      AXI4-Lite slave (lite domain), registers and weight
                          staging line (core domain), interrupt
u_linebuf    kdh_linebuf  Feature stream slave, frame start, current-row
                          window, 20 line-buffer macros
u_seq        kdh_seq      Position schedule, every operand read address,
                          centre start
u_wbank      kdh_wbank    4 pointwise and 2 64x256 weight macros
u_lanes      kdh_lanes    Lane slices ``g_slice[s]``, broadcast file
                          ``u_bcast``, head reduction ``u_reduce``
u_norm       kdh_norm     Sum of squares, reciprocal square root, scaling
u_comp       kdh_comp     4-bit codes, descriptor buffer (10 macros)
u_peak       kdh_peak     Softmax tables, score, score buffer (3 macros),
                          3x3 maximum, record queue
u_emit       kdh_emit     Record beats on ``kp_``
============ ============ ====================================================

The wrappers are ``kdh_sram_256x128``, ``kdh_sram_64x256``,
``kdh_sram_256x64`` (each instantiates its macro as ``u_macro`` and forces
``ce_in`` low while ``scan_mode`` is high), ``kdh_clock_gate`` (instantiates
an ICG cell, enable = ``enable | reset | scan_en``; gates over registers
without a reset tie ``reset`` low) and ``kdh_sync`` (two flip-flops; the
output is the raw input while ``scan_mode`` is high, through an AO22 kit cell
that synthesis keeps).

2 Resets and common signals
===========================

The synchronizers give ``core_rst`` (active high, synchronous, ``clk``) and
``lite_rst`` (active high, synchronous, ``lite_clk``). Every unit in the core
domain takes ``clk``, ``core_rst``, ``scan_en`` and ``scan_mode``.

3 Interfaces between the front and the back of the head
=======================================================

The front (``u_linebuf``, ``u_seq``, ``u_wbank``, ``u_lanes``) and the back
(``u_norm``, ``u_comp``, ``u_peak``, ``u_emit``, ``u_cfg``) meet at the
signals below. All are in the core domain and driven from registers.

3.1 Settings and weight writes (``u_cfg`` to the front)
-------------------------------------------------------

====================== ======= ===============================================
Signal                 Width   Meaning
====================== ======= ===============================================
set_pause              1       ``CTRL.PAUSE``
set_width              9       ``FRAME_SIZE.WIDTH``
set_height             8       ``FRAME_SIZE.HEIGHT``
set_threshold          16      ``THRESHOLD``
set_head_shift         5       ``HEAD_SHIFT``
wr_valid               1       One-cycle strobe: store ``wr_data`` as line
                               ``wr_line``
wr_line                9       0 to 47: line of 0x1000 to 0x1BFF; 256 to
                               511: line of 0x4000 to 0x7FFF
wr_data                512     The staging line, byte ``i`` in bits
                               ``[8i+7:8i]``
wr_busy                1       A weight write is in progress; no frame may
                               start in this cycle
====================== ======= ===============================================

``u_cfg`` raises ``wr_busy`` from the cycle it decides to carry out a write
(head idle) to the cycle after ``wr_valid``, so a frame start cannot slip in
between the idle test and the store.

3.2 Status to ``u_cfg``
-----------------------

====================== ======= ===============================================
Signal                 Width   Meaning
====================== ======= ===============================================
front_idle             1       Waiting for a frame start, no position held,
                               no centre in progress
front_waiting          1       Waiting for a frame start (``STATUS.WAITING``)
back_idle              1       No centre pending, record queue empty, emitter
                               idle
eof_sent               1       One-cycle strobe: an end-of-frame record was
                               accepted on ``kp_``
====================== ======= ===============================================

3.3 Centre start (``u_seq`` to the back)
----------------------------------------

``u_seq`` starts a centre only while ``start_ok`` is high, and never starts
two centres less than 16 cycles apart. With each start it gives the centre's
settings, which it carries from the frame start.

====================== ======= ===============================================
Signal                 Width   Meaning
====================== ======= ===============================================
start_ok               1       From the back: one more centre can be taken
                               without overwriting anything still to be sent
centre_start           1       One-cycle strobe
centre_x               9       Column
centre_y               8       Row
centre_frame           16      Frame number
centre_camera          1       Camera bit
centre_width           9       The frame's width
centre_height          8       The frame's height
centre_threshold       16      The frame's threshold
centre_head_shift      5       The frame's head shift
====================== ======= ===============================================

The back keeps the settings of the centres in flight in a queue and takes
them with the centre's results, which arrive in start order.

3.4 Results (``u_lanes`` to the back)
-------------------------------------

====================== ========== ============================================
Signal                 Width      Meaning
====================== ========== ============================================
pw_valid               1          One-cycle strobe: one part of ``p``
pw_part                1          Part (half) number: ``p[64*part + i]`` is
                                  lane ``i``'s output
pw_data                8*LANES    ``p`` values, lane ``i`` in bits
                                  ``[8i+7:8i]``
logit_valid            1          One-cycle strobe, after both parts
logit_data             4*23       ``L[k]`` in bits ``[23k+22:23k]``
====================== ========== ============================================

At 32 lanes ``pw_part`` is two bits wide and counts four parts.

4 Interfaces inside the back
============================

The back's own interfaces (normalizer to compressor, compressor to peak
selector, peak selector and emitter to the descriptor buffer) are internal to
it. The compressor reports a centre to the peak selector, with its scale,
only after that centre's descriptor is written, so that no keypoint is
decided, and no record read, before its descriptor and scale exist.
