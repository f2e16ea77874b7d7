.. ===========================================================================
.. interface.rst
.. MCTF ports, registers and reset behaviour
.. ===========================================================================

=====================
mctf interface
=====================

1 Overview
==========

``mctf`` has four interfaces: the detector pixel stream, a 64-bit AXI4 master
to the frame store, a register port and a frame-done interrupt. The pixel
stream, the AXI master and the interrupt are in ``clk_core`` (115 MHz, 120 MHz
in the second revision). The register port is in ``clk_reg`` (25 MHz), which
is asynchronous to ``clk_core``. Port delays count from the mean clock
arrival at the block's registers, as the specification (*mctf: motion
compensated recursive noise filter*, section 7) states.

2 Ports
=======

The ports are listed below by interface. "In" and "out" are seen from the
block.

.. table:: Ports

   ===================  =====  =====  ========  =======  ===================================
   port                 dir    width  clock     budget   function
   ===================  =====  =====  ========  =======  ===================================
   ``clk_core``         in     1      --        --       core clock
   ``rst_core_n``       in     1      --        --       core reset, active low, asynchronous
   ``clk_reg``          in     1      --        --       register clock
   ``rst_reg_n``        in     1      --        --       register port reset, active low
   ``pix_tvalid``       in     1      clk_core  3.3 ns   pixel valid
   ``pix_tdata``        in     16     clk_core  3.3 ns   pixel in bits 13:0, bits 15:14 ignored
   ``pix_tuser``        in     1      clk_core  3.3 ns   first pixel of a frame
   ``pix_tlast``        in     1      clk_core  3.3 ns   last pixel of a line
   ``m_axi_awaddr``     out    32     clk_core  4.2 ns   write burst address
   ``m_axi_awlen``      out    8      clk_core  4.2 ns   write burst beats less one, 0 to 7
   ``m_axi_awvalid``    out    1      clk_core  4.2 ns   write address valid
   ``m_axi_awready``    in     1      clk_core  4.2 ns   write address ready
   ``m_axi_wdata``      out    64     clk_core  4.2 ns   write data
   ``m_axi_wlast``      out    1      clk_core  4.2 ns   last beat of a write burst
   ``m_axi_wvalid``     out    1      clk_core  4.2 ns   write data valid
   ``m_axi_wready``     in     1      clk_core  4.2 ns   write data ready
   ``m_axi_bresp``      in     2      clk_core  4.2 ns   write response
   ``m_axi_bvalid``     in     1      clk_core  4.2 ns   write response valid
   ``m_axi_bready``     out    1      clk_core  4.2 ns   write response ready
   ``m_axi_araddr``     out    32     clk_core  4.2 ns   read burst address
   ``m_axi_arlen``      out    8      clk_core  4.2 ns   read burst beats less one, 0 to 7
   ``m_axi_arvalid``    out    1      clk_core  4.2 ns   read address valid
   ``m_axi_arready``    in     1      clk_core  4.2 ns   read address ready
   ``m_axi_rdata``      in     64     clk_core  4.2 ns   read data
   ``m_axi_rresp``      in     2      clk_core  4.2 ns   read response
   ``m_axi_rlast``      in     1      clk_core  4.2 ns   last beat of a read burst
   ``m_axi_rvalid``     in     1      clk_core  4.2 ns   read data valid
   ``m_axi_rready``     out    1      clk_core  4.2 ns   read data ready
   ``reg_req``          in     1      clk_reg   18 ns    request
   ``reg_write``        in     1      clk_reg   18 ns    1 for a write, 0 for a read
   ``reg_addr``         in     12     clk_reg   18 ns    byte address, bits 1:0 ignored
   ``reg_wdata``        in     32     clk_reg   18 ns    write data
   ``reg_ack``          out    1      clk_reg   18 ns    acknowledge
   ``reg_rdata``        out    32     clk_reg   18 ns    read data, valid while ``reg_ack`` is high
   ``irq_frame_done``   out    1      clk_core  3.1 ns   high while an enabled STATUS bit is set
   ``scan_en``          in     1      both      shift    scan shift enable
   ``scan_mode``        in     1      both      shift    test mode: reset bypass, clock gates open
   ``scan_in``          in     8      both      shift    scan chain inputs
   ``scan_out``         out    8      both      shift    scan chain outputs
   ===================  =====  =====  ========  =======  ===================================

2.1 Pixel stream
----------------

The stream is AXI4-Stream without a ready: the block takes a pixel in every
cycle that ``pix_tvalid`` is high. ``pix_tuser`` marks the first pixel of a
frame and ``pix_tlast`` the last pixel of each line. The frame rules of the
specification (section 3) decide whether a frame is accepted, dropped or
aborted.

2.2 AXI4 master
---------------

The master uses one ID, so it has no ID ports, and INCR bursts of 64-bit
beats with every byte lane valid, so it has no size, burst type or strobe
ports (the AXI defaults apply). Bursts are 1 to 8 beats long and never cross
a 4 KB boundary. Write data follows the order of the write addresses. The
master keeps ``m_axi_bready`` and ``m_axi_rready`` high while it has room.
A response other than OKAY sets ``STATUS.bus_error``, and the data is used as
it came. The frame store is specified for a read latency of at most 48
cycles. A longer latency loses no data, and its effects are stated in the
specification (*mctf: motion-compensated recursive noise filter*,
sections 3.8 and 4.3), as are the bounds on WREADY stalls and write
responses (section 6.2). The frame store's slave port must be reset with
``rst_core_n``, so that no burst is left open at the slave by a core reset.

2.3 Register port
-----------------

A transfer is a four-phase handshake. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The host then drops ``reg_req``, and must see ``reg_ack`` low before
it raises the next request. ``reg_ack`` stays high until ``reg_req`` falls.

3 Registers
===========

Every register is 32 bits wide at a word address, and resets with
``rst_core_n`` to zero, or to the value that the table gives. An unmapped
address reads zero and ignores writes. Bits outside the listed fields read
zero and ignore writes, so they take no part in the geometry check either.
Registers marked P are pending: software writes them, a write to ``COMMIT``
copies all of them into the committed set at once, and each frame takes the
committed set at its first pixel. Reads of a pending register return the
pending value.

.. table:: Register map

   =======  ===========  ====  ========  ============================================
   address  name         type  bits      field
   =======  ===========  ====  ========  ============================================
   0x000    ID           RO    31:0      0x4D435446
   0x004    CTRL         RW    0         enable: accept frames
   0x008    COMMIT       WO    --        any write commits the pending set
   0x00C    STATUS       W1C   0         frame_done: a frame was done
   --       --           W1C   1         overrun: a frame was dropped
   --       --           W1C   2         frame_error: a frame was aborted, or a
                                         pixel came outside a frame
   --       --           W1C   3         write_overflow: a pass 1 write beat was lost
   --       --           W1C   4         bus_error: BRESP or RRESP was not OKAY
   --       --           W1C   5         config_error: a frame was dropped for an
                                         illegal committed geometry
   --       --           W1C   6         band_late: a search band came too late for
                                         its tile row's match
   --       --           RO    8         pass1_busy
   --       --           RO    9         match_busy: from a frame's first pixel
                                         until its device record is written
                                         (before its write response), or until
                                         the frame is aborted
   --       --           RO    10        pass2_busy
   --       --           RO    11        history: the next frame has history. It
                                         reads 1 from each accepted frame's first
                                         pixel, and after an abort its value from
                                         before the aborted frame. A commit that
                                         changes GEOM or a base, or a write that
                                         clears ``CTRL.enable``, in the cycle of
                                         that pixel leaves it 0
   0x010    GEOM         P     10:0      width W: 256, 512, 768 or 1024
   --       --           P     26:16     height H: a multiple of 64, 128 to 1024
   0x014    FS_BASE0     P     31:23     base of frame-store region 0
   0x018    FS_BASE1     P     31:23     base of frame-store region 1, which must
                                         differ from ``FS_BASE0``
   0x01C    TIP          P     9:0       tip_x, initial tip column
   --       --           P     25:16     tip_y, initial tip row
   0x020    RIDGE        P     3:0       ves_shift
   0x024    DEVICE       P     7:0       dev_thresh, vesselness of a device pixel
   --       --           P     15:8      ves_gain, weight raise per vesselness
   0x028    KBANK        P     0         k-table bank that pass 2 uses
   0x02C    POS          RO    9:0       P.x, tracked block column
   --       --           RO    25:16     P.y, tracked block row
   0x030    FRAME_COUNT  RO    15:0      frames done, wraps
   --       --           RO    31:16     frames dropped for overrun, wraps
   0x034    IRQ_ENABLE   RW    6:0       bit i enables STATUS bit i onto
                                         ``irq_frame_done``; resets to 0x01
   0x100    KTABLE       WO    7:0       entry i at 0x100 + 4i, i = 0 to 63
   =======  ===========  ====  ========  ============================================

A W1C bit is cleared by writing 1 to it. ``KTABLE`` writes go to the bank that
the committed ``KBANK`` does not select, and ``KTABLE`` and ``COMMIT`` read
zero. The k table resets to zero in both banks. ``POS`` changes at the end
of each device match, at the first pixel of a frame without history, and at
an abort, where it returns to its value from before the aborted frame.

4 Requests that meet
====================

The table below gives the outcome wherever two requests meet on one
register, buffer or resource.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``COMMIT`` in the cycle of a frame's first pixel
     - The frame takes the committed set and the history from before the commit. If the commit changes GEOM or a base, the frame after it has no history.
   * - ``COMMIT`` during a frame's pass 1 or pass 2
     - That frame keeps its snapshot. The next accepted frame takes the new set.
   * - ``COMMIT`` that changes GEOM or a base
     - The first frame that takes the new set has no history. A new base must not name a region that a frame not yet done still uses, because the block protects a region only by its parity.
   * - ``CTRL.enable`` cleared during a frame
     - The frame completes both passes, later frames are ignored, and history is cleared.
   * - A STATUS event and a W1C clear of that bit in one cycle
     - The bit stays set, and ``irq_frame_done`` stays high if the bit is enabled.
   * - A W1C clear of one enabled STATUS bit and a new event of another enabled bit in one cycle
     - ``irq_frame_done`` stays high: the new bit is set at the edge where the cleared one falls.
   * - A write to ``IRQ_ENABLE`` while STATUS bits are set
     - ``irq_frame_done`` follows the new enables from the edge where ``IRQ_ENABLE`` changes; STATUS is unchanged.
   * - ``rst_core_n`` while ``irq_frame_done`` is high
     - STATUS clears, ``IRQ_ENABLE`` returns to 0x01 and the pin falls at once. ``rst_reg_n`` changes none of them.
   * - ``KTABLE`` write while a frame is in pass 2
     - The frame reads the bank of its own snapshot. After a bank switch, a write to the old bank before the last frame that uses it is done changes the entries that frame reads from then on, so software rewrites a bank only after that frame's interrupt.
   * - Two register requests
     - They are served one at a time, in order.
   * - A register request while ``clk_core`` is in reset
     - It is acknowledged after that reset ends.
   * - A frame start while the previous frame's device match runs, or before pass 2 of the frame two before has ended
     - The frame is dropped, ``STATUS.overrun`` is set and ``FRAME_COUNT`` counts it. With an illegal committed geometry it sets ``STATUS.config_error`` alone, and ``FRAME_COUNT`` does not count it.
   * - The decimator's first write of tile row m+2 and a match of tile row m that has not yet read its current band (a late search band)
     - ``STATUS.band_late`` is set, the frame's tile vectors from the detection on are zero, and the frame completes both passes with its interrupt and forms the next frame's history (*mctf: motion-compensated recursive noise filter*, section 3.8).
   * - ``pix_tuser`` inside a frame
     - The frame in progress is aborted, and the new one starts if it can be accepted.
   * - Pass 1 writes and pass 2 reads of one frame-store word
     - Pass 2 of a frame starts only after every pass 1 write of that frame is acknowledged.
   * - Pass 1 of frame n+2 and pass 2 of frame n on one region
     - Frame n+2 is accepted only after pass 2 of frame n has ended.
   * - Write bursts of different streams
     - The order is free. Each stream's bursts go out in its own address order.
   * - Read bursts of different streams
     - The order is free (round robin).

5 Resets
========

Each reset asserts asynchronously and is released synchronously in its own
clock domain. A reset must be at least two cycles of its own clock long.

* ``rst_core_n`` alone clears every ``clk_core`` register: the register file
  (so ``CTRL.enable`` is 0 and configuration must be written again), the
  history, all frame state and the AXI master, whose outputs go idle
  (``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid`` low). The frame
  store's slave port must be reset with it. Pixels are ignored until a frame
  is accepted after ``CTRL.enable`` is set. A register request pending during
  the reset is served after it ends, on the reset register file. The first
  accepted frame after the reset has no history.
* ``rst_reg_n`` alone clears the ``clk_reg`` half of the register port.
  ``reg_ack`` is low during the reset. A request that the core side had
  already started completes there and its acknowledge is discarded; a new
  request is accepted only after that acknowledge has fallen. Frame
  processing goes on untouched. ``clk_core`` must keep running during this
  reset, as the specification (*mctf: motion-compensated recursive noise
  filter*, section 7.1) states exactly.
* ``scan_mode`` high bypasses both reset synchronizers, so the reset pins act
  directly, and is only for test.
