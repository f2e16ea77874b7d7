.. ===========================================================================
.. spec.rst
.. MCTF block specification
.. ===========================================================================

=====================================================
mctf: motion-compensated recursive noise filter
=====================================================

1 Design
========

``mctf`` is the temporal noise stage of a mobile C-arm image chain. It filters
1024 x 1024 fluoroscopy frames recursively, ``out = ref + k(in - ref)``, where
``ref`` is the previous output moved by a motion vector. Pass 1 takes the
detector stream, computes a vesselness map and measures motion. Pass 2 reads
the frame back from the frame store and blends it with the previous output.
Both passes run at one pixel per clock, and pass 2 of frame n runs while
pass 1 takes frame n+1.

The block is one flat level in IHP SG13G2, clocked at 115 MHz (8.70 ns) with a
120 MHz (8.33 ns) revision by timing ECO. It holds 15 single-port SRAM macros
and about 33,000 standard cells (estimate, see section 9).

The ports and registers are specified in the interface document
(*mctf interface*), which is the reference for verification. This document
gives the function, the frame rules, the units and the physical plan.

2 Function
==========

All arithmetic below is exact integer arithmetic. ``>>`` on a signed value is
an arithmetic shift (floor division by a power of two). ``clamp(v, lo, hi)``
returns ``min(max(v, lo), hi)``. W and H are the frame width and height of the
frame's configuration snapshot (section 3.3), and ``p(x, y)`` is the 14-bit
input pixel, ``pix_tdata[13:0]``. Bits 15 and 14 of the input word are
ignored.

2.1 Ridge filter and vesselness
-------------------------------

The ridge filter uses three 7-tap kernels, indexed -3 to +3.

.. table:: Ridge kernels

   ======  ==============================  =====
   kernel  taps (-3 to +3)                 sum
   ======  ==============================  =====
   G       1, 6, 15, 20, 15, 6, 1          64
   D2      1, 2, -1, -4, -1, 2, 1          0
   D1      1, 5, 9, 0, -9, -5, -1          0
   ======  ==============================  =====

Pixels outside the frame take the value of the nearest edge pixel:
``pc(x, y) = p(clamp(x, 0, W-1), clamp(y, 0, H-1))``. The vertical pass
computes, for every column x and row y,

* ``VG(x, y)  = sum G[j]  * pc(x, y+j)``
* ``VD2(x, y) = sum D2[j] * pc(x, y+j)``
* ``VD1(x, y) = sum D1[j] * pc(x, y+j)``

and the horizontal pass, with the same edge rule on x
(``VGc(x, y) = VG(clamp(x, 0, W-1), y)`` and so on),

* ``Ixx = sum D2[i] * VGc(x+i, y)``
* ``Iyy = sum G[i]  * VD2c(x+i, y)``
* ``Ixy = sum D1[i] * VD1c(x+i, y)``

The Hessian terms are scaled and the ridge measure is taken from the
eigenvalues of ``[[a, c], [c, b]]``:

* ``a = Ixx >> 8``, ``b = Iyy >> 8``, ``c = Ixy >> 8``
* ``t = a - b``, ``u = 2c``, ``q = t*t + u*u``, ``r = isqrt(q)`` (floor)
* ``s = a + b``
* ``m = max(0, min(s, r))``
* ``ves(x, y) = min(255, m >> ves_shift)``

``m`` equals the larger eigenvalue less the magnitude of the smaller one
where that is positive, so a dark line on a bright background (a contrast
filled vessel or a guidewire) gives a large value and a blob gives little. A
step edge gives about three quarters of the response of a line of the same
depth on its dark side.

The widths below are the bounds over every input, from the sums of the
positive and negative kernel coefficients.

.. table:: Ridge widths

   =============  ========================  ============================
   term           bound                     width
   =============  ========================  ============================
   VG             0 to 1,048,512            20 bits unsigned
   VD2            -98,298 to 98,298         18 bits signed
   VD1            -245,745 to 245,745       19 bits signed
   Ixx, Iyy       -6,291,072 to 6,291,072   24 bits signed
   Ixy            -7,372,350 to 7,372,350   24 bits signed
   a, b           -24,575 to 24,574         16 bits signed
   c              -28,799 to 28,798         16 bits signed
   t              magnitude 30,719          16 bits signed
   u              magnitude 57,598          17 bits signed
   s              magnitude 38,398          17 bits signed
   q              0 to 4,261,186,565        32 bits unsigned
   r              0 to 65,277               16 bits unsigned
   =============  ========================  ============================

2.2 Decimation
--------------

The decimated frame has W/4 x H/4 pixels of 8 bits:

``dec(X, Y) = (sum over i, j in 0..3 of p(4X+i, 4Y+j)) >> 10``

2.3 Tile match
--------------

The frame is divided into tiles of 64 x 64 pixels, which are 16 x 16
decimated pixels. Tile (tx, ty) covers decimated pixels
``16tx .. 16tx+15`` and ``16ty .. 16ty+15``. For each candidate
``(dx, dy)`` with ``-4 <= dx, dy <= 4`` in decimated pixels,

``SAD(dx, dy) = sum over i, j in 0..15 of |dec_n(16tx+i, 16ty+j) - dec_prev(16tx+i+dx, 16ty+j+dy)|``

where ``dec_prev`` is the decimated frame of the previous accepted frame. A
candidate takes part only if every pixel of ``dec_prev`` that it reads lies
inside the decimated frame. The candidate index is
``(dy+4)*9 + (dx+4)``. The winner has the smallest SAD, and among equal SADs
the smallest index. The tile vector is ``(vx, vy) = (4dx, 4dy)`` in
full-resolution pixels, so it is a multiple of 4 within -16 to +16. SAD fits
in 16 bits (256 x 255).

2.4 Device tracking
-------------------

The device tracker follows the guidewire tip through a 32 x 32 block of the
vesselness map, held as 4-bit values ``v4 = ves >> 4``.

* The tracked position ``P`` is the top-left pixel of the block. It always
  lies in ``[0, W-32] x [0, H-32]``.
* Without history (section 3.4), ``P = (clamp(tip_x - 16, 0, W-32),
  clamp(tip_y - 16, 0, H-32))`` from the ``TIP`` register of the snapshot.
  With history, P is the result of the previous accepted frame's match.
* The window of frame n has its origin at
  ``O = (clamp(P.x - 48, 0, W-128), clamp(P.y - 48, 0, H-128))``, using the
  P that holds at the frame's start, and covers 128 x 128 pixels of
  ``v4_n``.
* With history, frame n is matched against frame n-1. The template is
  ``T(i, j) = v4_{n-1}(P.x + i, P.y + j)`` for i, j in 0..31. For each
  candidate ``(dx, dy)`` with ``-24 <= dx, dy <= 24`` the block origin is
  ``Q = P + (dx, dy)``. The candidate takes part only if Q lies in
  ``[0, W-32] x [0, H-32]``. Its SAD is
  ``sum over i, j in 0..31 of |T(i, j) - v4_n(Q.x + i, Q.y + j)|``, at most
  15,360. The candidate index is ``(dy+24)*49 + (dx+24)``, and the winner
  has the smallest SAD, then the smallest index.
* After the match, ``P`` becomes ``Q`` of the winner, and the device vector
  is ``(ddx, ddy) = (-dx, -dy)``, so that the previous position of a device
  pixel at (x, y) is ``(x + ddx, y + ddy)``, as for a tile vector.
* Without history, no match is made, P keeps its initial value and the device
  vector is zero.

The template and every candidate block lie inside their frames' windows, by
the window rule above and the ±24 step, so the match needs no pixel outside
the two windows.

2.5 Blend (pass 2)
------------------

For each pixel (x, y) of frame n, with ``in = p_n(x, y)`` and
``ves = ves_n(x, y)``:

* Without history, ``out = in``, and the previous output is not read.
* Otherwise the pixel is a device pixel when it lies inside frame n's window
  and ``ves >= dev_thresh``. The vector ``v`` is the device vector for a
  device pixel and the vector of tile ``(x >> 6, y >> 6)`` for any other.
* ``ref = out_{n-1}(clamp(x + v.x, 0, W-1), clamp(y + v.y, 0, H-1))``
* ``d = in - ref``, ``idx = min(|d| >> 4, 63)``
* ``kraw = K[bank][idx]`` (8 bits), ``raise = (ves * ves_gain) >> 8``
* ``kk = min(kraw + raise, 255)``
* ``out = ref + (((kk + 1) * d) >> 8)``

``kk = 255`` gives ``out = in``. ``out`` always lies between ``ref`` and
``in``, so it needs no clamp. ``bank`` is the k-table bank of the frame's
snapshot.

3 Frame rules
=============

3.1 Acceptance
--------------

A frame starts at a pixel with ``pix_tvalid`` and ``pix_tuser`` high. The
frame is accepted when all of the following hold in that cycle, and is
dropped whole otherwise:

* ``CTRL.enable`` is 1, and the committed geometry is legal.
* The device match of the previous accepted frame has ended.
* Pass 2 of the accepted frame before the previous one has ended, because
  the new frame's pass 1 overwrites the buffers that it reads.

A frame dropped by the second or third rule sets ``STATUS.overrun`` and is
counted in ``FRAME_COUNT``. With ``CTRL.enable`` at 1 and an illegal
committed geometry, the frame sets ``STATUS.config_error`` alone, whether or
not the second or third rule fails too, and is not counted. Pixels of a frame
that is dropped or that is not enabled are ignored and cause no AXI traffic.
Frames are numbered by acceptance: the parity of frame n, which selects its
frame-store region and window slot, is n modulo 2, counted over accepted
frames that take all their pixels without an abort (an aborted frame does not
advance it).

3.2 Geometry checks and abort
-----------------------------

An accepted frame must have exactly H lines of exactly W pixels. It is
aborted when ``pix_tlast`` is high on a pixel other than the last of a line,
when it is low on the last pixel of a line, or when ``pix_tuser`` is high on
any pixel other than the first. An aborted frame sets ``STATUS.frame_error``,
runs no pass 2, sets no ``STATUS.frame_done``, keeps the history of the last
good frame and does not advance the parity. The block drops only the write
bursts of the frame that are still incomplete at the abort. Write bursts that
it already holds whole, and read requests that it has already taken, still go
out after the abort, and their read data is discarded. A ``pix_tuser`` that
aborts a frame is itself the start of a new frame, subject to section 3.1.
Pixels after the last line of a frame and before the next ``pix_tuser`` are
ignored and set ``STATUS.frame_error``. Pixels of a frame that is not
accepted (not enabled, dropped, or before the first frame start after a
reset) are ignored without an error. A start that aborts the frame in
progress, and every later start, is judged by section 3.1 as if the aborted
frame had never been accepted.

3.3 Configuration snapshot
--------------------------

Software writes the pending registers. A write to ``COMMIT`` copies every
pending configuration register into the committed set in one cycle, so a
multi-register update takes effect whole. Pass 1 copies the committed set
into the frame's snapshot at the frame's first pixel, and pass 2 of the same
frame uses that same snapshot, whatever was committed since. The snapshot
holds the geometry, both frame-store bases, ``ves_shift``, ``dev_thresh``,
``ves_gain``, the k-table bank, the tip position and the history flag.

3.4 History
-----------

A frame has history when the previous accepted frame took all its pixels
without an abort, under the same geometry and bases, an aborted frame
counting as never accepted (section 3.2). History is cleared by
``rst_core_n``, by a commit that changes the geometry or either base, and by
clearing ``CTRL.enable``. A frame without history is passed through
(``out = in``), its tile vectors and device vector are zero, both matches are
skipped, the search band is not loaded, the previous output is not read, and
the window is placed from the ``TIP`` register. Its decimated frame, window
and output are written as usual and form the history of the next frame.

3.5 Pass 2 start and interrupt
------------------------------

Pass 2 of frame n starts when three things have happened: pass 1 of frame n
has ended and all its writes are acknowledged (raw frame, vesselness,
decimated frame, tile vectors), the device match of frame n has ended and its
record is acknowledged, and pass 2 of frame n-1 has ended. Pass 2 of frame n
ends with the write response of its last output burst. ``STATUS.frame_done``
is then set and ``FRAME_COUNT`` is incremented, and ``irq_frame_done`` rises
if ``IRQ_ENABLE.frame_done`` is set (section 3.9).

A frame's interrupt, wherever this document names it, is this event, which
happens whatever ``IRQ_ENABLE`` holds.

3.6 Device match timing
-----------------------

The device match of frame n starts when the last row of frame n's window has
been written and, with history, runs ``ceil(2401 / DEVICE_LANES) * 1024``
cycles: 154,624 at 16 lanes and 308,224 at 8. Lanes take the candidates in
index order. Without history it ends at once. The match of frame n ends before
any row of frame n+1's window is written, by the acceptance rule above.

3.7 Expected drops
------------------

At the 60 frames/s period no frame is dropped. With full frames back to back
(1,048,576 cycles each) and a frame store that takes one beat a cycle, the
rules above give these drops:

* Window near the top: frames 0 and 1 are accepted, and every third frame
  from frame 2 on is dropped, because pass 2 of the frame two earlier ends
  just after the next frame starts.
* Window near the bottom: every odd frame is dropped, because the device
  match of the frame before it is still running.

These patterns need a frame longer than the window's rows and the device
match together, W x 128 + ceil(2401 / ``DEVICE_LANES``) x 1024 cycles. With
shorter frames the device match rule drops frames first.

3.8 Late search band
--------------------

The tile match of tile row m reads two bands. The current band holds the
row's decimated pixels, which the decimator writes inside the block. The
search band holds rows 16m-4 to 16m+19 of the previous decimated frame, as
far as they exist, which pass 1 reads from the frame store. The current band
is double-buffered, so the decimator writes tile row m+2 into the buffer of
row m. Its first write comes with pixel (31, 64m+131) of the frame, and for
the last two tile rows of a frame with pixel (31, 3) or (31, 67) of the next
accepted frame. The match of row m starts when the row and its search band
are complete, takes (W/64) x 2,376 cycles (section 6.4), and must have read
the current band before that write. At one pixel per cycle, with frames back
to back, the write comes 67W + 32 cycles after the row's last pixel, so the
search band is due about 29.9W cycles after that pixel (30,600 cycles at
W = 1024, 7,700 at W = 256). Within the latency bound of section 4.3 it is
complete long before. The loads of a frame's search band start only when
every pass 1 write of the frame before other than its device record is
acknowledged (``prev_p1_acked``, section 6.3), so a slow write response can
make a band late as well.

The search band of row m is late when the first write of row m+2 comes while
the match of row m has not started, or has started and has not yet read its
last current-band word. The frame then goes on as the table below states. A
frame without history loads no search band and is never late, and a frame
reports a late band at most once.

.. table:: Outcome of a late search band

   =======================  ====================================================
   item                     outcome
   =======================  ====================================================
   ``STATUS.band_late``     set nine ``clk_core`` cycles after the cycle in
                            which the detecting pixel (31, 64m+131), or the
                            pixel of the next frame named above, is at the
                            port, at the eighth edge after the one that
                            samples it. It raises ``irq_frame_done`` at that
                            edge only where its enable is set.
   tile vectors             A pair of tiles 2k and 2k+1 of one row (one beat)
                            whose match had ended at the detection keeps its
                            vectors. Every other vector of the frame, from row
                            m on, is written as zero, 8 beats a row.
   search-band reads        no more requested (a burst already waiting in the
                            master is still issued), and the data of every
                            outstanding read is discarded when it returns
   other pass 1 writes      raw frame, vesselness, decimated frame and device
                            record written as usual
   device match             runs as usual and updates ``POS``
   pass 2                   blends with the vectors in the frame store, sets
                            ``STATUS.frame_done`` and counts in
                            ``FRAME_COUNT``
   parity, history          the frame advances the parity and is the history of
                            the next frame
   next frame               loads its search band and matches against this
                            frame's decimated frame as usual
   =======================  ====================================================

This follows the rule for a lost write beat (section 6.2). The damage stays in
the frame's own data, and nothing is dropped or aborted. Zero vectors are
those of a frame without history, so the tiles concerned are blended without
motion compensation. ``STATUS.band_late`` is set before the frame's
``STATUS.frame_done``, because pass 2 waits for the frame's last vector beat.
A late row among the last two of a frame is detected during the next frame's pass 1. An
abort (section 3.2) ends a frame as usual, whether or not its band was late.


3.9 Interrupt
-------------

The chip's interrupt controller samples level-sensitive interrupts on its own
clock, so ``irq_frame_done`` is a level, driven by a ``clk_core`` register
with no logic after it. It is high in exactly the cycles in which at least one
``STATUS`` event bit (bits 0 to 6) is set whose bit in ``IRQ_ENABLE`` is set:

``irq_frame_done = OR over i = 0..6 of (STATUS[i] AND IRQ_ENABLE[i])``

The register that drives the pin is loaded at every ``clk_core`` edge with
this expression of the values that ``STATUS`` and ``IRQ_ENABLE`` take at that
same edge, so the pin changes in the same cycle as the bits it follows. The
rules below follow from it.

- An event sets its ``STATUS`` bit at a clock edge. If the bit is enabled, the
  pin is high from that edge on (it may already be high).
- A W1C write that clears the last set and enabled bit takes the pin low at
  the edge where the bits clear.
- A W1C write to a bit and a new event of the same bit at the same edge: the
  bit stays set (section 4 of the interface), and so does the pin if the bit
  is enabled.
- A W1C write that clears one enabled bit while another enabled bit is set,
  or is newly set at the same edge: the pin stays high.
- A write to ``IRQ_ENABLE`` takes effect at the edge where the register
  changes: enabling a bit that is already set raises the pin at that edge,
  and disabling the last set and enabled bit lowers it. ``STATUS`` is not
  changed by it.
- A frame done with ``IRQ_ENABLE.frame_done`` clear sets ``STATUS.frame_done``
  and counts in ``FRAME_COUNT`` as usual, and leaves the pin as the other
  bits make it.
- ``rst_core_n`` clears ``STATUS`` and sets ``IRQ_ENABLE`` to 0x01
  (frame_done alone) and the pin low, asynchronously. ``rst_reg_n`` resets
  only the register port and changes none of them.

With ``IRQ_ENABLE`` at its reset value, the pin rises with each frame's
interrupt and stays high until software clears ``STATUS.frame_done``, where
it was a one-cycle pulse before release 1.1. Software that counts frames by
the pin must clear the bit after each frame, or read ``FRAME_COUNT``.

4 Frame store
=============

4.1 Layout
----------

The frame store holds two regions, selected by frame parity, at the bases
``FS_BASE0`` and ``FS_BASE1`` (8 MB aligned). Each region has the layout
below. Every burst is an INCR burst of 64-bit beats with all byte lanes
valid. Every line starts on a 1 KB boundary, so no burst crosses a 4 KB
boundary or a line end.

.. table:: Frame-store region layout

   ==========  =============  ===========  ============================
   offset      buffer         line stride  content
   ==========  =============  ===========  ============================
   0x000000    raw            2048 bytes   ``p(x, y)`` as 16-bit words
   0x200000    vesselness     1024 bytes   ``ves(x, y)`` as bytes
   0x300000    decimated      256 bytes    ``dec(X, Y)`` as bytes
   0x310000    tile vectors   64 bytes     tile row ty: 16 words
   0x310400    device record  --           one 64-bit word
   0x400000    output         2048 bytes   ``out(x, y)`` as 16-bit words
   ==========  =============  ===========  ============================

A pixel at x lies at byte ``2x`` (raw, output) or ``x`` (vesselness) of its
line, little-endian, so beat k of a raw line holds pixels 4k to 4k+3 with
pixel 4k in bits 15:0. A tile vector word is 32 bits, ``vx`` in bits 7:0 and
``vy`` in bits 15:8 (two's complement), bits 31:16 zero, and tile tx of a row
is word tx of that row's 64 bytes, so one 8-beat burst holds a tile row.
Words of tiles at or beyond W/64 are written as zero.

The device record is one 64-bit word, written with a burst of one beat.

.. table:: Device record

   ======  ========  ==============================================
   bits    field     meaning
   ======  ========  ==============================================
   7:0     ddx       device vector x, two's complement
   15:8    ddy       device vector y, two's complement
   25:16   win_x     window origin O.x of the frame
   35:26   win_y     window origin O.y of the frame
   45:36   pos_x     tracked position P.x after the match
   55:46   pos_y     tracked position P.y after the match
   63:56   --        zero
   ======  ========  ==============================================

Raw and output words carry the pixel in bits 13:0 and zero in bits 15:14.

Pass 1 of frame n writes the raw frame, the vesselness map, the decimated
frame, the tile vectors and the device record into region n mod 2, and reads
the decimated frame of frame n-1 from the other region. Pass 2 of frame n
reads the vectors, the device record, the raw frame and the vesselness of
region n mod 2 and the output of frame n-1 from the other region, and writes
its output into region n mod 2.

Per pixel the write channel carries 2 bytes of raw, 1 of vesselness and 2 of
output, and the read channel 2 of raw, 1 of vesselness and 2 of previous
output with a little more in the device window, so each channel runs at about
0.65 of its 8 bytes a cycle when both passes run at one pixel per cycle.

4.2 Write bursts
----------------

Pass 1 writes every line of the raw frame, the vesselness map and the
decimated frame, and every row of tile vectors, in bursts of exactly 8 beats
(64 bytes) that start on a 64-byte boundary, in address order from the start
of the line. Every line of a legal geometry is a whole number of such bursts
(the decimated line of a frame 256 pixels wide is one), so no line ends in a
shorter burst. The device record is the only burst of one beat. Pass 2 writes
its output lines in the same way. A burst is issued only when all its beats
are buffered, and a burst that loses a beat (section 6.2) or is still
incomplete when its frame is aborted is dropped whole, so no partial burst
reaches the frame store. A burst of an aborted frame that is already buffered
whole at the abort still goes out (section 3.2).
The rule holds for every frame that keeps the start rule for narrower frames
in section 6.4.

4.3 Read latency
----------------

The read buffers of section 6.2 are sized for a frame store that returns the
first beat of a read burst at most 48 cycles after its AR transfer. This
bound is the normal contract of the frame store, and within it both passes
run at one pixel per cycle. A DRAM frame store can exceed it now and then,
for a refresh or a bank conflict, and the block accepts any latency without
losing read data. The master uses one AXI ID, so read data returns in request
order and a late burst also holds back every read requested after it. Pass 2
has no deadline and only takes longer, and if the delay lasts, the
acceptance rules of section 3.1 drop frames. The search band is the one read
with a deadline, because the pixel stream paces the tile match, and
section 3.8 states what a late search band does. Write stalls and write
responses have bounds of their own (section 6.2).

5 Registers
===========

Software configures the block through the register port, a four-phase
request and acknowledge handshake on ``clk_reg``. The register file itself is
in ``clk_core``. The register map, the field of every register and the
outcome of every request that meets another on one register are given in the
interface document (*mctf interface*, sections 3 and 4). Section 7.2 below
describes how the handshake crosses the clocks.

6 Units
=======

Each unit is one module at the top, with one module per file beneath it. Every
SRAM, clock gate and synchronizer sits behind a wrapper (``sram_512x32``,
``sram_256x32``, ``sram_512x64``, ``clock_gate``, ``sync_bit``,
``reset_sync``). Cell figures are estimates before the first synthesis.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 40 30 16

   * - unit
     - function
     - macros
     - cells
   * - ``pix_in``
     - stream capture, counters, acceptance, checks, raw-frame write beats
     - --
     - 500
   * - ``ridge``
     - ridge filter and vesselness, vesselness write beats
     - 6 x 512x32 (``u_lb0`` to ``u_lb5``)
     - 12,000
   * - ``bgest``
     - decimation, tile match with 9 lanes
     - 256x32 (``u_colsum``), 4 x 512x64 (``u_cur0``, ``u_cur1``, ``u_sb0``, ``u_sb1``)
     - 4,500
   * - ``devtrk``
     - window capture, device match with ``DEVICE_LANES`` lanes
     - 4 x 512x64 (``u_win0`` to ``u_win3``)
     - 7,000 at 16 lanes
   * - ``blend``
     - pass 2: reads, alignment, k table, blend, output write beats
     - --
     - 5,000
   * - ``axi_master``
     - stream buffers, arbitration, AXI4 channels
     - --
     - 12,000
   * - ``regs``
     - register handshake, register file, snapshots, frame sequencing, interrupt
     - --
     - 1,500

The first synthesis (run P1, at 16 lanes) counted the cells by unit, as the
table below shows, macros included. The total was 61,433, 1.9 times the
planned 33,000, because the stream buffers of section 6.2 take 10,416 flop
bits and make ``axi_master`` 26,879 cells. ``DEVICE_LANES`` was then set to
8, the fewest accepted and so the count nearest the planned size, which gave
59,871 cells (run P2). The planned size is therefore corrected to about
60,000 cells, of which 19,290 are registers. No function was added or
removed to move the count.

.. table:: Cells by unit at the first synthesis (run P1, 16 lanes)

   ==============  ========  ========
   unit            cells     estimate
   ==============  ========  ========
   ``axi_master``  26,879    12,000
   ``ridge``       11,739    12,000
   ``devtrk``      8,200     7,000
   ``blend``       6,350     5,000
   ``bgest``       4,910     4,500
   ``regs``        2,349     1,500
   ``pix_in``      723       500
   top level       283       --
   ==============  ========  ========

6.1 Memories
------------

Every SRAM wrapper registers the macro's ``A_DOUT`` in a flop with no logic in
between, so read data appears two cycles after the address. ``A_BM`` is tied
high on every macro, since every write is a whole word, ``A_DLY`` is tied
high, and the BIST inputs are tied inactive.

* Line buffers: one 1024-pixel line each, as 512 words of two pixels (the even
  pixel in bits 15:0). Each is read in one cycle and written in the next, so
  one single-port macro serves one pixel per cycle.
* Column sums: one 18-bit partial sum per decimated column, 256 words.
* Current band (``u_cur0``, ``u_cur1``): one tile row of the current
  decimated frame, 16 rows of 256 bytes, double-buffered.
* Search band (``u_sb0``, ``u_sb1``): 32 rows of the previous decimated
  frame, used as a ring around the tile row being matched (rows
  16ty-4 to 16ty+19).
* Window (``u_win0`` to ``u_win3``): slot s (frame parity) is held in
  ``u_win{2s}`` (even window rows) and ``u_win{2s+1}`` (odd rows), 64 rows of
  8 words of sixteen 4-bit pixels each. Window row r, column c is at address
  ``{r[6:1], c[6:4]}`` in bits ``4(c mod 16) + 3`` to ``4(c mod 16)``.

6.2 Internal streams
--------------------

Units hand data to ``axi_master`` as write streams of 64-bit beats. A beat
carries its address (bits 31:3) and a ``last`` flag that ends a burst of 1 to
8 beats at consecutive addresses. The master issues AW only once the whole
burst is buffered. The pass 1 streams (raw, vesselness, decimated, vectors,
device record) cannot wait and carry the frame parity; the output stream of
pass 2 has a ready. Read streams issue requests (address, length 1 to 8)
with a ready, and take data in order from a buffer in ``axi_master`` with a
valid and ready. The master issues AR only when that buffer has room for the
whole burst.

.. table:: Streams

   ==========  =====  =========  ============================================
   stream      dir    unit       content
   ==========  =====  =========  ============================================
   ``raw``     write  pix_in     four pixels a beat
   ``ves``     write  ridge      eight vesselness bytes a beat
   ``dec``     write  bgest      eight decimated bytes a beat
   ``vec``     write  bgest      two tile vectors a beat, 8 beats a tile row
   ``dev``     write  devtrk     the device record, one beat
   ``out``     write  blend      four output pixels a beat
   ``sb``      read   bgest      previous decimated rows into the search band
   ``p2raw``   read   blend      raw frame
   ``p2ves``   read   blend      vesselness
   ``p2ref``   read   blend      previous output at tile-displaced addresses
   ``p2dref``  read   blend      previous output at device-displaced addresses
   ``p2vec``   read   blend      tile vectors and the device record
   ==========  =====  =========  ============================================

The master counts, for each parity, the pass 1 beats buffered and bursts not
yet acknowledged, and reports ``p1_wr_busy[1:0]``. It reports
``p2_wr_busy`` for the output stream alike. Writes are arbitrated with the
pass 1 streams first. The raw and vesselness buffers hold three and two
bursts, which covers a 48-cycle ``m_axi_wready`` stall with one competing
burst at the full pixel rate. The buffers are sized for WREADY stalls of up to
48 cycles with at least 160 cycles of WREADY high between them. The frame
store must return each write response at most 48 cycles after the last beat
of its burst. The master holds at most 16 bursts without a response, so a
later response can stall the writes as a WREADY stall does, with the same
outcome. A pass 1 beat that finds its buffer full is lost with the rest of
its burst and sets ``STATUS.write_overflow``; the frame goes on, with those
words missing in the frame store, and completes both passes. Its output is
not defined at the pixels that pass 2 computes from a lost word, a lost tile
vector or device record included, and the frames after it are processed as
usual. Pass 2 holds each tile vector component that it reads back to
-16 to +16, the device vector to -24 to +24 and the device window to the
frame, and a frame's pass 2 starts only when every read of the frame before
has returned. Reads are arbitrated round robin.
A raw or output read burst is 32 pixels, which pass 2 uses up in 32 cycles,
less than the 48-cycle latency of the frame store. The raw, previous-output
and device read buffers of pass 2 therefore hold three bursts each, and the
vesselness buffer, whose burst lasts 64 cycles, two.

6.3 Unit ports
--------------

The port lists of the units are fixed by their instances in ``rtl/mctf.sv``.
Every unit runs on ``clk_core`` with the synchronized core reset, except the
``clk_reg`` half of ``regs``. The signals follow the rules below.

* ``px_*`` carries the accepted frame's pixels in raster order, qualified by
  ``px_valid``, with their coordinates. ``px_first`` marks (0, 0) and
  ``px_last`` marks (W-1, H-1). The pass 1 snapshot ``s1_*`` is loaded by
  ``regs`` at the edge that registers ``px_first`` and is stable until the
  next accepted frame's ``px_first``.
* ``vs_*`` carries the vesselness of a frame in raster order with the same
  markers. It starts after ``px_first`` of its frame and can end after
  ``px_first`` of the next frame, so a unit that uses both streams latches
  the snapshot fields it needs at ``px_first`` and keeps them until its own
  work on that frame ends.
* ``p1_abort`` is a one-cycle pulse that aborts the frame most recently
  accepted, whose parity is ``s1_parity`` in that cycle. Units drop their
  state for that frame only. Work on an earlier frame (the ridge's last rows,
  the last tile row's match) goes on. ``axi_master`` drops the incomplete
  bursts of that parity.
* A write beat is taken in the cycle that its ``valid`` is high (and, for
  ``out``, ``out_ready`` is high). A read request is taken when ``req_valid``
  and ``req_ready`` are high; ``req_len`` is the number of beats less one.
  Read data is taken when ``rd_valid`` and ``rd_ready`` are high, in request
  order.
* ``raw_done``, ``ves_done``, ``bgest_done``, ``match_done`` and
  ``p2_done`` pulse once a frame, in frame order, in or after the cycle of
  that frame's last beat on the stream. ``match_done`` follows the device
  record beat, also for a frame without history. None of them pulses for an
  aborted frame.
* ``match_busy`` is high from ``px_first`` of a frame until its
  ``match_done``.
* ``band_late`` is a one-cycle pulse from ``bgest`` for a frame whose
  search band is late (section 3.8), one cycle after the detection.
* ``can_accept`` is a registered level from ``regs``; ``pix_in`` accepts a
  frame start only while it is high, and otherwise pulses ``drop_start``.
* ``prev_p1_acked`` is high while pass 1 of the accepted frame before the
  current one has ended with every write other than its device record
  acknowledged, or when there is no such frame. A device record that has
  been written but not yet acknowledged at that time holds it low until its
  response. ``bgest`` loads the search band only while it is high.
* ``p2_start`` pulses once for each frame whose pass 2 may start, with
  ``s2_*`` stable from that pulse until the next.
* ``kt_*`` writes one k-table entry of the bank given, with ``kt_we``.

6.4 Unit latencies
------------------

The figures below were measured on the units' own benches and set the end of
pass 1 after a frame's last pixel.

.. table:: Pass 1 latencies

   ===========================  ==================================================
   event                        cycles
   ===========================  ==================================================
   last vesselness beat         3W + 25 after the frame's last pixel
   last tile vectors            about 38,040 after the frame's last pixel, at
                                W = 1024 (16 tiles of 2,376)
   device record                ceil(2401 / L) x 1024 + L + 37 after the window's
                                last vesselness pixel, with L = ``DEVICE_LANES``
   ===========================  ==================================================

A tile takes 2,376 cycles, nine passes of 264 cycles, because the nine sums
shift through the lanes into one comparator after each pass.

The ridge flushes the last rows of a frame in 3W cycles after its last pixel.
A frame that is narrower than the one before it must therefore start at least
``3 x (W_prev - W)`` cycles after that frame's last pixel. The frame before
is the one whose pixels came last, whether it was completed or aborted,
since an aborted frame's whole lines have moved the line buffers on. Sooner,
the flush keeps priority, the new frame's first columns are lost, and the
first rows of the new frame and the last two rows of the old one are not
defined. The same width, or a wider frame, has no such limit.

7 Clocks, resets and ports
==========================

7.1 Clocks and resets
---------------------

``clk_core`` (8.70 ns, 8.33 ns after the ECO) and ``clk_reg`` (40 ns) are
asynchronous. Each reset asserts asynchronously and is released through a
two-flop ``reset_sync`` in its own domain. ``scan_mode`` bypasses both
synchronizers and forces the test enable of every clock gate.

* ``rst_core_n`` alone clears every ``clk_core`` register: the register file
  (so ``CTRL.enable`` is 0 and no frame is accepted), the history, the
  snapshots, all pass state and the AXI master. The integration notes require
  the same reset on the frame store's AXI slave port, so no burst is left
  open at the slave. A register request that is pending while ``clk_core`` is
  in reset is served once that reset ends.
* ``rst_reg_n`` alone clears the ``clk_reg`` half of the register port:
  ``reg_ack`` is low during that reset, and a new request is accepted only
  after the core side has returned its acknowledge to zero. An access that the
  core had already started completes there, and its acknowledge is discarded.

``clk_core`` must keep running while ``rst_reg_n`` is asserted. The exact
condition is at least four rising edges of ``clk_core`` between the assertion
of ``rst_reg_n`` and the third rising edge of ``clk_reg`` after its release,
unless ``rst_core_n`` is asserted over that time as well. The reset drops the
internal request at once, and the core side lowers its acknowledge on its own
clock once it has synchronized that. The ``clk_reg`` synchronizer of the
acknowledge restarts from zero and first samples it at the third ``clk_reg``
edge after the release, and a new request can be accepted at the fourth. If
the core acknowledge of an interrupted access were still high at that
sample, the host would take it as the acknowledge of its new request, which
the core would never serve. At the specified clocks and the minimum reset
width the condition is always met, so it matters only where ``clk_core`` is
gated or stopped.

7.2 Register port handshake
---------------------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, takes ``reg_rdata`` for a read,
drops ``reg_req`` and waits for ``reg_ack`` to fall before its next request.
Inside the block the sequence is as follows.

1. In ``clk_reg``, a request is accepted only when ``reg_req`` is high, the
   previous handshake has finished and the synchronized core acknowledge is
   low. The address, data and direction are then loaded into held registers
   (no reset) and the internal request is raised.
2. In ``clk_core``, a synchronized internal request that is high while the
   core acknowledge is low performs the access once, loads the held read
   data (no reset) and raises the core acknowledge. The acknowledge falls
   after the synchronized request falls.
3. In ``clk_reg``, the synchronized core acknowledge drops the internal
   request at once and raises ``reg_ack``. ``reg_ack`` stays high until
   ``reg_req`` falls.

A core reset between steps 2 and 3 can serve a write again after the reset
ends. The second write lands on the reset register file, which is the same
outcome as a request pending during the reset, and the host sees one
acknowledge. The minimum reset width is two cycles of the reset's own clock.

7.3 AXI ports
-------------

Every AXI input except ``m_axi_awready``, ``m_axi_wready`` and
``m_axi_arready`` is captured in a flop with no logic ahead of it, and every
output comes from a flop. The three ready inputs instead load their channel's
output flops directly, through a two-entry buffer ahead of each channel: on a
cycle with valid and ready high, the output flops take the next entry in the
same edge. A design that captured ready first would repeat a transfer
whenever ready stayed high, so these three inputs have logic ahead of their
capture, timed within the 4.5 ns that the 4.2 ns input delay leaves at
8.70 ns. ``m_axi_bready`` and ``m_axi_rready`` come from flops and are high
only while the master has room for two more responses or beats, since the
captured valid reaches the logic a cycle late.

8 Timing
========

8.1 Budgets
-----------

The base clock is 8.70 ns and every logic path is pipelined for 8.33 ns, so
that the 120 MHz revision has only to recover what routing added. Setup
uncertainty is 0.25 ns, hold uncertainty 0.05 ns, and cells and nets carry 5%
early and late derates at every corner.

The SRAMs set the pipeline. At the slow corner the clock-to-output of
``A_DOUT`` is 6.42 ns on the 512-word macros and 5.13 ns on the 256x32
column-sum macro (Liberty, at the smallest load). With the 5% derate the
512-word figure is 6.74 ns, which leaves 8.70 - 0.25 - 6.74 = 1.71 ns, or
about 1.5 ns after the capture flop's setup, for the wire to that flop, and
about 1.1 ns at 8.33 ns. Every SRAM output is therefore registered by a flop
at the macro's pin edge with no logic in between. The SRAM inputs have a
negative setup time but 0.85 ns of hold at the slow corner for a sharp
address edge. The SRAM clock pins are therefore placed 0.4 ns ahead of the
flops, which gives the read path 0.4 ns and the input hold 0.4 ns, and the
flops' own spread is held within the remaining 0.3 ns of the 0.7 ns skew
limit. A delay cell at each SRAM input covers the rest of the hold.

Port inputs and outputs are registered at the port. An AXI path has
8.70 - 4.2 - 0.25 = 4.25 ns inside the block, which the pin, a buffer and the
wire to a flop at the east edge fit. The three AXI ready inputs are the
exception of section 7.3: each drives the enables of its channel's output
flops through a buffer tree within those 4.25 ns.

8.2 Pipelines
-------------

The squarers of the ridge take two stages, its square root one stage for
every two result bits, and each 7-tap kernel's adder tree at least two
stages. In every SAD lane the subtraction and absolute value are registered
ahead of the accumulate, which stays a one-cycle loop of a 16-bit adder. The
blend multiply takes two stages.

8.3 Clock tree
--------------

Insertion delay is at most 3.0 ns and skew at most 0.7 ns at the slow corner,
over all registers and the 15 macro clock pins, because the link receiver and
the frame store controller are timed to the same tree. A stock tree over this
die reaches about 3.7 ns from the north clock pin to the west end of band A,
so the tree is planned: a trunk of sg13g2_buf_16 about every 400 um on
double-width, double-spaced Metal4 and Metal5 down the east column, branches
west along each band, and leaves that drive at most 8 sinks, which is also the
Liberty fanout limit. The placed floorplan is checked against 2.6 ns of
insertion before the tree is built.

The trunk was tried by hand and spread the registers over 1.6 ns, since each
tap's subtree is balanced on its own (*Clock tree trials*, sections 1
and 2). The tree of the flow is therefore the tree builder's own from the
pin, with sg13g2_buf_16 at the root, leaves of at most 8 sinks, and the
double-width, double-spaced rule on Metal4 and Metal5 for its upper four
levels in place of the trunk. It reaches 2.361 ns of insertion with 0.610 ns
of skew over the registers and SRAMs after routing (run R2), within both
limits. The SRAM clock pins lead the median register by 0.4 ns (0.39 to
0.49 ns in run R2), which covers their input hold (review finding DR-8).

9 Clock domains and test
========================

The only crossings are the register handshake (a synchronized request and
acknowledge, with the held address, data and read data qualified by them) and
the two resets. Every crossing is bounded in the constraints by a maximum
delay of one ``clk_core`` period, so the held data settles before the
synchronized strobe that qualifies it.

In ``shift`` mode both clocks run at 40 ns with ``scan_en`` and
``scan_mode`` at 1. There are eight scan chains, stitched by placement after
global placement. Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the
``clk_reg`` flops, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, with
``scan_out`` tied low until the chains are stitched.

10 Floorplan
============

10.1 Outline
------------

Release 2.0 is a compact derivative of the block, with the same function and
ports as release 1.1, for a die of at most 5,138,880 um2. The outline follows
from the macro and cell areas, with the die at that area and an aspect ratio
of 1.4:1.

.. table:: Outline of release 2.0 against releases 1.0 and 1.1

   ==============================  ======================  ======================
   figure                          releases 1.0 and 1.1    release 2.0
   ==============================  ======================  ======================
   die (um)                        2,991.84 x 2,147.04     2,681.28 x 1,916.46
   die area (um2)                  6,423,600               5,138,566
   core (um)                       2,971.68 x 2,124.36     2,661.12 x 1,893.78
   macros (um2)                    1,728,627               1,728,627
   cells at the floorplan (um2)    about 1,600,000         1,615,101
   utilization at the floorplan    53%                     66.3%
   utilization routed (estimate)   56.6%                   about 71%
   ==============================  ======================  ======================

The macros take 1.729 mm2 (eight 784.48 x 191.34 um, six 416.64 x 191.34 um
and one 416.64 x 118.78 um). The cells count 1.615 mm2 once every flop is a
scan flop, and scan stitching, the clock tree, repair and the spare pool
bring them to about 1.84 mm2. The core keeps 10.08 um and 11.34 um (three
cell rows) to the die edge, as before. The core is a whole number of cell
rows high (501) and sites wide (5,544).

Releases 1.0 and 1.1 set the outline from 53% utilization. At 53% the core
of this block would need 6.31 mm2, more than the derivative's whole die, so
the die-area goal governs release 2.0, and 66.3% at the floorplan takes the
place of 53%. The floorplan check holds the placed block within 3 points
below and 13 points above that figure.

10.2 Macro rows
---------------

The macro rows of releases 1.0 and 1.1 follow the data flow and are kept.
Every SRAM has its pins on one long edge, and the macros block Metal1 to
Metal4, so the 15 macros stand in six rows facing three logic bands, in
orientations R0 (pins down) and MX (pins up) only. The line buffers face
band A, where the ridge's vertical filter reads the 112-bit column bus.
The current and search bands face band B, the background lanes. The device
windows face band C, the device lanes. The AXI master, which every unit
reads or writes through, stays in the column east of the rows beside the
AXI pins.

.. list-table:: Macro rows of release 2.0, from the south edge up
   :header-rows: 1
   :widths: 8 14 48 30

   * - row
     - orientation
     - macros, west to east
     - band faced
   * - 1
     - MX
     - ``u_lb0``, ``u_lb1``, ``u_lb2``
     - A
   * - 2
     - R0
     - ``u_lb3``, ``u_lb4``, ``u_lb5``, ``u_colsum``
     - A
   * - 3
     - MX
     - ``u_cur0``, ``u_cur1``
     - B
   * - 4
     - R0
     - ``u_sb0``, ``u_sb1``
     - B
   * - 5
     - MX
     - ``u_win0``, ``u_win1``
     - C
   * - 6
     - R0
     - ``u_win2``, ``u_win3``
     - C

Rows 2 and 3, and rows 4 and 5, stand back to back, at least one cell row
apart. The six rows take 1,148 um of the core height and leave 738 um to
the bands and the two back-to-back gaps.
Band B carries the background lanes and most of the traffic between the
bands and the column, and at equal heights it was the fullest region at
global route, so the bands take 32%, 36% and 32% of that height. The pin
edges of rows 2 to 5 then move onto the 7.2 um grid of global routing
(15 Metal2 tracks), so that no gcell along a pin face is partly closed by
its macro. The back-to-back gaps grow to 6.12 um, and the bands come to
236.5 um (A), 266.4 um (B) and 230.6 um (C), 733.5 um in all.

Each macro keeps a halo of 10 um at its edges and 4 um at its pin edge. The
space that a macro row leaves closed on three sides is kept free of cells
and serves as routing space. These are the strip above ``u_colsum``, which
is 72.6 um lower than its row, the strips at the west ends of rows 3 to 6,
and the strips between the east ends of rows 3 to 6 and the column. In
each of them global routing overflowed while cells stood there (*Floorplan
trials of release 2.0*).

10.3 Regions and densities
--------------------------

The core is divided into the three bands, the macro rows with their
channels, and the east column. Band units stay in their bands, and
``axi_master``, ``blend`` and ``regs`` in the column. For the densities the
bands and the rows end at the east edge of ``u_colsum`` (x = 1,796.6 um),
the east-most macro edge, and the column starts there. The densities below
are placed standard-cell area over the free area of each region at global
route of floorplan trial F20 (*Floorplan trials of release 2.0*), whose
global route ended with no overflow.

.. table:: Regions of release 2.0 at global route (trial F20)

   ===============  ==============  =========  =========  =======  ========
   region           extent (x, um)  free mm2   cells mm2  density  95% use
   ===============  ==============  =========  =========  =======  ========
   band A           10 to 1,797     0.423      0.253      59.9%    72%
   band B           10 to 1,797     0.476      0.295      61.9%    90%
   band C           10 to 1,797     0.412      0.233      56.6%    81%
   beside the rows  10 to 1,797     0.345      0.045      13.1%    85%
   east column      1,797 to 2,671  1.655      1.017      61.4%    63%
   ===============  ==============  =========  =========  =======  ========

The last column is the 95th percentile of gcell use, the nets crossing a
gcell over its tracks less the hold-back, on the worse of Metal2 to Metal5.
No region is planned above 65% density. If the 120 MHz revision needs
timing ECO rounds, their 3% of the cells (about 2,400 instances, mostly
resized in place) add at most about 0.02 mm2, or 1.2 points of the column.

10.4 Channels
-------------

The macro rows block vertical routing below Metal5, and Metal5 runs east to
west, so every vertical wire between the bands passes a channel. Three are
kept free of cells through the rows. The flow's tracks lie on the cells'
grid: Metal1, Metal3 and Metal5 run east to west at 0.42 um, Metal2 and
Metal4 north to south at 0.48 um. Global routing holds back 45% of Metal2,
30% of Metal3 and 10% of Metal4 and Metal5, and its gcell is 7.2 um, as its
guides and reports show. Channel capacity is counted in vertical tracks
after the hold-back.

.. table:: Channels through the macro rows

   ======================  ===========  ============  ===========================
   channel                 rows         width (um)    vertical tracks after hold-back
   ======================  ===========  ============  ===========================
   centre, x = 903 to 943  1 to 6       40            120
   west edge               1 and 2      40            120
   west edge               3 to 6       108.8         328
   east, beside the rows   3 to 6       88.8          268
   ======================  ===========  ============  ===========================

Cell rows, and with them Metal1 rails, remain in the channels and in the
strips kept free of cells, and a pair of TopMetal1 straps stands on the
centre channel. Its
via stacks take at most 25 tracks of each layer, which leaves at least 84.
Nearly all data between the bands passes through the column, so the centre
and west channels carry scan, reset and control nets, about 50 by count, and
the east channel about 60 more.

The ridge's 112-bit column bus runs east to west inside band A, between
the line-buffer pins and the vertical filter, and crosses no channel. Band A
offers 563 tracks on each of Metal3 and Metal5 (0.42 um pitch), 394 and 506
after the hold-back, against 224 wires for the bus in both directions. The
64-bit AXI read and write data run inside the column, from ``axi_master`` to
the east edge, where the 224 pins span 3,594 Metal3 tracks. The read data
for the search band run west from the column along band B, which has 634
tracks on each of Metal3 and Metal5. Vesselness and the decimated frame
reach the column through band A and the east channel in registered stages,
as before. The ridge's squaring multipliers and square root lie in band A
and the column, pipelined as section 8.2 gives, and the worst setup slack
at global route of F20 was +1.154 ns at the slow corner.

10.5 Pins and layers
--------------------

The pin edges are those of releases 1.0 and 1.1. Pins are on Metal3 on the
east and west edges and on Metal2 on the north edge.

.. table:: Pin edges of release 2.0 (trial F20, placed)

   =====================================  ======  ========================  =======  =========
   pins                                   edge    span (um)                 mean     least
                                                                            pitch    spacing
   =====================================  ======  ========================  =======  =========
   ``pix_*``, 19 pins                     west    y = 202.9 to 438.9        13.1 um  0.84 um
   ``m_axi_*``, 224 pins                  east    y = 127.3 to 1,636.7      6.8 um   0.84 um
   ``reg_*``, ``irq_*``, ``scan_*``,      north   x = 1,816.8 to 2,671.2    8.5 um   0.96 um
   ``clk_*``, ``rst_*``, 102 pins
   =====================================  ======  ========================  =======  =========

The pin placer keeps each group within its span and at least two tracks
apart, and groups the pins by the logic behind them. Signals route on Metal1 to
Metal5, the grid uses Metal5 and TopMetal1, and TopMetal2 is left to the
chip.

10.6 Clock tree
---------------

The tree is the tree builder's own, as in section 8.3, from the ``clk_core``
pin at the west end of the north pins (x = 1,816.8 um). The farthest sinks
are the line buffers at the south-west corner, about 1,770 um west and
1,900 um south of the pin, or 3,670 um of Manhattan distance against about
3,910 um on the die of releases 1.0 and 1.1, where the routed tree reached
2.51 ns of insertion and 0.65 ns of skew (run R5). The tree of release 2.0 is therefore expected
within 3.0 ns of insertion. All 15 SRAM clock pins are sinks of the same
tree. Of the 0.7 ns of skew, the SRAM lead takes 0.4 ns by design: before
the tree is built, the SRAM clock pins get a latency 0.4 ns shorter than
the flops', which the tree builder balances to. The flops' own spread must
then stay within 0.3 ns. Behind the clock gates of release 2.1 the tree
overshoots that lead by about 0.1 ns, so the latency asked is 0.25 ns
shorter, and the lead comes to 0.32 to 0.40 ns (section 13.2). The project's clock check measures insertion and
skew on the routed layout at the slow corner at every period, with the
routed DEF extracted and its capacitance scaled by 1.12 as sign-off scales
it for the slow corner, and sign-off checks the tree again.

``clk_reg`` has a tree of its own from its north pin (x = 1,962.7 um in
F20) to the 127 flops of ``regs`` on that clock, which sit in the column.
In shift mode both clocks run at 40 ns on the same trees.

11 Power
========

The grid uses Metal5 and TopMetal1 above the cells' Metal1 rails.
TopMetal1 straps run north to south over the whole block and are its supply
pins: one VDD and one VSS strap of 6 um, 4 um apart, every 75.6 um, with
one pair centred on the centre channel. Each rail reaches every strap of
its net that crosses it by a stack of vias, four cuts a layer from Via1 to
TopVia1. Metal5 straps of 1.2 um run east to west over the whole core,
bands and column alike, every 151.2 um, and over each SRAM at a pitch of
20.16 um, where they cross the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins on Metal4. Signals may use Metal5 between the straps. The channels
and the strips kept free of cells keep their rows and rails, fed like the
others, but hold no logic.

The block's GDS carries its own Activ and metal fill up to TopMetal1, for
the kit's density rules. TopMetal2 is left to the chip, whose fill must
meet the TopMetal2 density rule over the block as well.

The IR-drop analysis is fed only where the chip's TopMetal2 rails cross the
TopMetal1 pins, each net every 150 um, as the integration notes state. It
runs at the typical corner, which draws more current than the slow one, for
each revision with its own period. On the smaller die the grid keeps its
pitches, so the same power of about 66 mW at 8.70 ns (69 mW at 8.33 ns)
flows through 36 TopMetal1 pairs in place of 39. Release 1.1 dropped
0.085% and 0.089% (runs S32 and S33), and the derivative is expected under
0.2%, far inside the limit of 3% per rail. The block is flat, so the limit
is the block's own.

12 120 MHz revision
===================

The routed 115 MHz database is the start of every ECO round. A round is a
script that resizes, buffers or moves cells only. The rounds together may
touch at most 3% of the standard-cell instances, cells moved by legalization
included, and unchanged cells are locked while a round legalizes. Each round
is proved equal to the frozen RTL and signed off against its own
configuration. Because repair stops at zero slack, the 115 MHz flow repairs
setup with a margin of 0.3 ns beyond its 8.70 ns clock, while its sign-off
constraints keep 8.70 ns.

13 Energy per cycle
===================

Release 2.1 is the block of release 2.0 with its energy on the workload cut
by a tenth, to at most 518 pJ per core cycle (``power_mw * period_ns``) at
both periods, against 575.7 pJ in release runs S38 and S39. The function,
macros, ports, pin edges and die are those of release 2.0.

13.1 Where the energy goes
--------------------------

Power at the typical corner on the workload of release 2.0 is 66.17 mW at
8.70 ns (run S38). The table gives its groups. *Energy of release
2.0* has the whole breakdown by unit, tree branch and macro.

.. table:: Power groups of release 2.0 (S38)

   ==============  =========  =========  =================================
   group           power      share      held in
   ==============  =========  =========  =================================
   clock           19.13 mW   29%        4,350 tree buffers, 331 gates
   sequential      34.97 mW   53%        19,442 flops
   combinational    4.04 mW    6%        55,700 cells
   macro            8.03 mW   12%        15 SRAMs
   ==============  =========  =========  =================================

Most of the energy is clock. A flop whose clock runs on every cycle draws
about 4.8 uW at 8.70 ns however rarely it loads, against about 0.5 uW
behind a gate that is mostly shut. The 6,130 flops on an ungated clock draw
29.3 mW, of which 3,635 flops that only load under an enable draw 16.8 mW.
The tree drives its sinks with an edge of at most 64 ps at the typical
corner, against the limit of 150 ps, and half its buffers are
sg13g2_buf_8 and sg13g2_buf_16.

13.2 Measures
-------------

Two measures are taken. The table gives each with its estimated saving at
8.70 ns, which scales with the clock at 8.33 ns.

.. table:: Power measures of release 2.1 (estimates)

   ====  ========================================  ===============  ==========================================
   name  measure                                   saving           cost
   ====  ========================================  ===============  ==========================================
   E1    clock gates on register banks that load   8 to 11 mW       about 150 gates, enable paths lose the
         under an enable                                            delay behind the gate (0.2 to 0.4 ns)
   E2    tree aimed at a 0.25 ns sink edge and     about 4.5 mW     edge about 125 ps at the typical corner
         0.30 ns above it at the slow corner                        (limit 150 ps)
   ====  ========================================  ===============  ==========================================

E1 moves each register bank that holds its value under an enable onto a
clock gate (``clock_gate``, an sg13g2_slgcp_1), as the frame store's buffers
already do. The gate's enable is the OR of every condition under which a
register of the bank is assigned outside reset, such as the first candidate
or a lower sum of a minimum, or the clear and the increment of a counter.
Where the bank's registers load under different conditions, it shares a
gate on their OR and each register keeps its own condition in its process.
Elsewhere the registers load on every edge of the gated clock, and the
enable test leaves the process. A bank is gated where it holds at least
four bits under one enable. The banks are those of ``regs`` (the pending
and committed configuration, the coefficient write and the counters), the
window, line store and packing registers of ``ridge``, the registers of
``pix_in`` behind its input stage, the control and address registers of the
AXI read and write channels and of the buffers' bookkeeping, the
decimation, minimum, sequencing and load registers of ``bgest``, and the
sequencer, position, capture, minimum and frame registers of ``devtrk``.
Each bank's saving is its clock power times the share of cycles in which
its enable is low, less its gate's own power. The ridge window loads with
``v_present``, high in 44.6% of the cycles of the workload. Configuration
registers load a few times a frame.

Three kinds of bank stay ungated. A bank whose enable comes combinationally
from an input port (``pix_*``, ``m_axi_*``, ``reg_*``) stays on the free
clock, since the port's budget would otherwise end at the gate, earlier
than the flops. The registers that cross from ``clk_reg`` stay as they are,
and the pending configuration is gated on the core-domain write strobe
alone, with each register's address decode kept in its process, so that no
signal of the register clock reaches a gate's enable. The SRAM read-data
registers and the synchronizers are not touched.

Every gate takes ``scan_mode`` as its test enable, as the gates of release
2.0 do, so every chain shifts, and in capture the gated registers load as
if their enable were high. A gate adds one cell to its branch of the tree,
which the tree builder balances with the flops' other branches. On the
branch to the line buffers of band A, the farthest sinks, a gate adds 0.2
to 0.4 ns, so E1 stays within 3.0 ns of insertion with the fill estimate
only together with E2, which lowers the tree's latency. A gate's enable
must settle before the gate's clock, which comes earlier than the flops'
clock by the buffers behind it, so an enable path loses 0.2 to 0.7 ns.
Enables therefore come from registers of the bank's own unit where
possible. Hold into a gate is repaired and judged at the fast corner like
any other hold path.

E2 relaxes the tree's edge aims at the slow corner from 0.12 ns at the
sinks and 0.25 ns above them, with the same buffers and leaves of at most 8
sinks. On the placed layout of release 2.0, aims of 0.20 ns and 0.30 ns
built 4,059 buffers in place of 4,350, and the placed estimate of the
tree's power fell from 20.1 mW to 15.6 mW (trial TT2). With E1's gates the
old aims built a tree of up to 3.04 ns before routing, and 0.20 ns at the
sinks left 0.78 ns of skew after routing, with the flops spread over
0.50 ns and the SRAM clock pins 0.45 to 0.51 ns ahead of them (trial K1).
The tree of release 2.1 therefore aims at 0.25 ns at the sinks and 0.30 ns
above them, and the SRAM clock pins are asked for a lead of 0.25 ns, which
the tree turns into 0.32 to 0.40 ns, inside the planned 0.4 ns with its
tolerance of 0.15 ns. After routing this gave 3,927 buffers, 2.726 ns of
insertion and 0.593 ns of skew at the slow corner, with the flops spread
over 0.397 ns (trial K8). *Power recovery of release 2.1* records every trial.

Three other measures were weighed and not taken. The line buffers and the
column sums, 7.3 mW of the macros' 8.0 mW, are accessed within 0.2% of the
least the algorithm needs. The band and window macros re-read shared words
(the current band 9 times per tile, the window's template once per group of
eight candidates) and the current band is written in frames without
history, but they are enabled in at most 2.2% of the cycles and draw
0.7 mW together. The ridge filter's free-running pipeline stages (about
1,100 flops, 5.4 mW) could be gated by their stage's valid, but their
contents on empty cycles would then differ from release 2.0, so no
register-exact proof would cover the change. Combinational logic draws only
4 mW, so operand isolation and downsizing would gain little.

13.3 Estimate and cover
-----------------------

E1 alone may miss the goal. Its banks draw 16.8 mW, a shut flop still
draws about 0.4 uW and a gate about 2 to 5 uW, so E1 saves about 6.5 to
9.5 mW, and both measures are needed. Together they are estimated at 51 to
56 mW at 8.70 ns and 53 to 58 mW at 8.33 ns, 445 to 485 pJ per cycle,
against the goal of 518 pJ. The figure that counts is sign-off's power on
the routed block. Should both fall short, the ridge filter's free-running
stages are the fallback, about 2.7 mW.

Each gated unit is proved equal to its release 2.0 RTL, register by
register, by the equivalence check of ``make equiv-commit``, which is first
run on one gated bank, and the routed netlist is proved equal to the RTL by
sign-off. The locked testbench runs unchanged, and the scan shift check
flushes every chain of the routed netlist. Insertion, skew, the clock edge
at every clock pin, hold and the SRAM paths are judged on the routed layout
with both measures, by sign-off and by the project's clock check at both
periods with the fill estimate.

13.4 Result
-----------

Layout R7 of release 2.1 draws 46.16 mW at 8.70 ns and 48.20 mW at
8.33 ns, 401.6 pJ per cycle, 30% below release 2.0 and 22% below the goal
(runs S42 and S43). The gates took the flops on an ungated clock from 6,130
to 3,043 and their energy from 254.8 pJ to 127.3 pJ, and the tree's energy
fell from 166.4 pJ to 96.1 pJ. The saving exceeds the estimate of section
13.3, because the gated banks' enables were low in more cycles than assumed
and the buffers behind the gates stop with them. *Power recovery of release 2.1*
gives the trials and the cost and gain against release 2.0.

14 133 MHz grade
================

Release 2.2 is one layout signed off in three grades: 7.50 ns (133 MHz),
8.33 ns (120 MHz) and 8.70 ns (115 MHz). The die, macros, ports, function
and every signal pin are those of release 2.1, and the energy on the
workload stays at most 422 pJ per core cycle at each period. Port delays
stay fixed in ns, and every other target of section 8 holds at each period.

The budgets of section 8.1 shrink with the period. The table gives them at
7.50 ns; port budgets count from the mean clock arrival at the registers.

.. table:: Budgets at 7.50 ns

   ===============================  ==========================================
   path                             budget inside the block
   ===============================  ==========================================
   AXI input to register            7.50 - 4.2 - 0.25 = 3.05 ns
   register to AXI output           7.50 - 4.2 - 0.25 = 3.05 ns
   pixel input to register          7.50 - 3.3 - 0.25 = 3.95 ns
   register to interrupt            7.50 - 3.1 - 0.25 = 4.15 ns
   crossing and reset bounds        7.50 ns (8.33 and 8.70 ns in their grades)
   ===============================  ==========================================

14.1 Where the time goes at 7.50 ns
-----------------------------------

Layout R7 of release 2.1 was timed at 7.50 ns at the slow corner by a
sign-off timing run on its routed DEF (run Y1). Setup misses by 0.036 ns on
2 of 40,032 endpoints, and 955 endpoints lie within 0.8 ns of failing. The
table sorts them by class. Cell delay includes each start's clock-to-output
time, and skew is the capture clock's arrival less the launch clock's.

.. table:: Endpoints of R7 within 0.8 ns at 7.50 ns (run Y1, means per class)

   ============================  ======  =======  ======  ======  =======  =======  =======
   class                         within  failing  WNS     TNS     cell     wire     skew
   ============================  ======  =======  ======  ======  =======  =======  =======
   SRAM read into registers      680     0        +0.052  0       6.87 ns  0.000    +0.08
   ridge datapath                102     1        -0.036  -0.036  6.18 ns  0.027    -0.34
   other register paths          95      1        -0.009  -0.009  6.09 ns  0.099    -0.28
   AXI and pixel ports           40      0        +0.635  0       1.59 ns  0.036    --
   wires of 0.25 ns or more      14      0        +0.323  0       5.90 ns  0.297    -0.31
   SRAM address setup            10      0        +0.422  0       6.72 ns  0.146    -0.56
   clock-gate enables            10      0        +0.409  0       5.43 ns  0.074    -0.92
   SRAM enable setup             4       0        +0.379  0       5.89 ns  0.122    -0.56
   SRAM data setup               0       --       --      --      --       --       --
   lane accumulates              0       --       --      --      --       --       --
   reset and crossing bounds     0       --       --      --      --       --       --
   ============================  ======  =======  ======  ======  =======  =======  =======

The two failing paths are logic of 37 and 50 stages (the ridge filter's
horizontal difference behind a gated window register, and the write
channel's slack comparison), which sizing can shorten. Wires are short
everywhere: no class is bound by wire delay, and no lane accumulate comes
within 0.8 ns.

The SRAM reads are the wall. The table gives the macros' timing at the slow
corner from the kit's Liberty, over its slew and load tables. With 5% of
derate the 512-word macros' clock-to-output reaches 6.77 to 6.82 ns on R7.

.. table:: SRAM timing at the slow corner (Liberty, ns)

   ==========  ===============  ==============  ==============  ==============
   macro       clock-to-output  address setup   data setup      enable setup
   ==========  ===============  ==============  ==============  ==============
   512 x 64    6.31 to 6.73     -1.27 to -0.07  -1.10 to -0.31  -0.61 to 0.97
   512 x 32    6.27 to 6.69     -1.27 to -0.07  -0.96 to -0.22  -0.61 to 0.97
   256 x 32    5.02 to 5.44     -1.27 to -0.07  -0.96 to -0.22  -0.61 to 0.97
   ==========  ===============  ==============  ==============  ==============

A read into its output register needs the clock-to-output time, the
register's setup (0.32 ns) and the uncertainty (0.25 ns), less about
0.1 ns of common-path credit: 7.25 to 7.30 ns. On R7 each read also passes
a buffer of 0.11 ns that placement repair put on every SRAM output, so the
reads needed 7.36 to 7.41 ns. The tree of R7 gives each SRAM clock pin a
lead of 0.25 to 0.41 ns over the median flop, but only -0.09 to +0.20 ns
over the SRAM's own output registers, which are early sinks themselves.
The reads therefore kept 0.05 to 0.2 ns at 7.50 ns, and the macros bound
the block near 7.4 ns as R7 is built. Moving the SRAM clock pins earlier
adds the same amount to the skew, since they are the tree's earliest sinks
(R7: 0.593 ns against 0.7 ns), takes it from the address and enable setup
paths (+0.38 ns and more), and adds about half of it to the SRAM input hold
at the fast corner.

14.2 Measures
-------------

.. table:: Timing measures of release 2.2

   ====  ==========================================  ===================================  ====================================
   name  measure                                     gain (estimate)                      cost (estimate)
   ====  ==========================================  ===================================  ====================================
   T1    layout timed at 7.50 ns from the floorplan  both failing paths and the 197       about 1% more cells, energy
         to the finished database                    register paths within 0.8 ns         +2%
   T2    SRAM outputs left to repair untouched       0.11 ns on each read left            none
                                                     unbuffered (165 of 698 on R8)
   T3    pins placed from a table of release 2.1     none (pins held for the chip)        none
   T4    routing repair that moves a spare tie cell  repair ends on the fault of K6/K7    one net routed again
         whose net breaks without abutting loads
   T5    trunk buffers at the root's strength and a  0.3 ns of insertion, flops within    about 400 more tree buffers, energy
         skew aim of 0.2 ns                          0.30 ns of each other                +1 to 2%
   T6    hold repaired with 0.1 ns of margin         hold at the fast corner as the       a few hundred delay cells
                                                     flow's extraction and sign-off's
                                                     differ
   ====  ==========================================  ===================================  ====================================

T1 gives every layout stage from the floorplan on a copy of the functional
constraints at 7.50 ns, with the clock period and the crossing and reset
bounds at 7.50 ns. Repair keeps its margin of 0.3 ns, so it aims at
7.20 ns. Synthesis keeps the constraints at 8.70 ns, so the synthesized
netlist, its registers and its clock gates are those of release 2.1, and
the RTL is unchanged. The 8.33 ns and 8.70 ns grades are the same layout
timed against their own constraints, which the build makes from the same
file. Should sizing not close 7.50 ns, the fallback is synthesis of the
same RTL at 7.20 ns, proved equal to it.

T2 marks each net from an SRAM data output to its read register as one
that repair must not touch, once global placement has put the register by
the macro. Repair aims at 7.20 ns, which no read can meet, and on R7 every
read passed a buffer of 0.11 ns. Every SRAM output drives one register or
nothing; the placement stage stops on any other. On R8 the mark came too
late for 533 of the 698 outputs: timing-driven global placement, which runs
before it, had already buffered them, and the mark then kept those buffers
(placement of R8 written before and after that step, *Speed grades of
release 2.2*, section 2). Placement therefore takes out the buffers that
global placement put on these nets right after it, and then marks the nets,
so that every read of R9 goes straight to its register. Marked before global
placement, the nets moved the placement enough to leave one track over at
global route (*Repairs of release 2.3*, section 4).

The SRAM clock lead is asked for as 0.27 ns. With the reads unbuffered,
0.25 ns left two SRAM clock pins of R9 0.225 ns ahead of the median flop,
under the planned 0.4 +- 0.15 ns. A later clock
on the SRAM output registers would add to the reads without adding skew,
but those registers launch scan chains and logic whose hold and setup would
then need their own repair, and the tree of T5 gives the reads their margin
at the lead of release 2.1.

T3 places each of the 345 signal pins, ``clk_core``, the resets and the scan
pins among them, on the layer and rectangle that the LEF of release 2.1
gives it, from ``constraints/mctf_pins.csv``, which ``scripts/pin_places.py``
writes from that LEF, whose origin is 0 0 and whose size is the die's. The
floorplan reads every pin back and stops on any difference, and
``make lef-pins`` compares the views of release 2.2 with those of release
2.1.

T4 mends a fault that stopped trials K6 and K7 of release 2.1 in routing
repair. The tie net ``spare_26_tielo_3_net`` ties eight inputs of three
spare gates, and the router strapped the three tied pins of one of them on
Metal2 where the trunk lands on one of their vias. The extractor read the trunk and the strap as two trees,
so the net stayed partly joined, and no load abutted another for the stage
to move. The stage now moves the tie cell of such a net and routes the net
again, and still stops on any other net without abutting loads.

T5 shortens and tightens the tree, so that the fill's worst case keeps its
margin. On trial R8d, with T1 to T4, insertion reached 2.71 ns and the
fill's worst case (DEF extracted again, fill grounded) 3.00 ns; keeping the
fill 1.6 um off the clock wires on Metal2 and Metal4, or off the wires of
the metals next to them, took 10 to 28 ps of that. The tree builder had left
buf_4 and buf_8 cells on the trunk, with edges of 0.37 ns on its longest
wires, so every buffer on the trunk nets now takes the root's strength
(sg13g2_buf_16), which took 0.37 ns off the insertion. The SRAM clock pins
then led the median flop by up to 0.47 ns, while the gated words of the AXI
buffers ended 0.1 to 0.2 ns after the other flops, for 0.66 ns of skew. A
skew aim of 0.2 ns in place of 0.3 ns brings the flops within 0.30 ns of
each other.

T6 repairs hold with a margin of 0.1 ns in place of 0.05 ns. On trial R8c
the flow's extraction read +0.037 ns, and sign-off's own extraction found
ten scan paths short by up to 0.014 ns.

Five other measures were weighed and not taken. A register moved in the
RTL is not needed, since no class is bound by depth or wires that repair
cannot reach, and each lane's accumulate stays one cycle. The SRAM output
registers already sit at the macro pins (under 1 ps of wire). The gate
enables keep 0.41 ns. A larger SRAM lead is bounded by the skew, as section
14.1 shows. Fill kept further off the clock wires gained at most 28 ps of
insertion, against density on Metal3 and Metal5 within 2.3 points of their
minimum.

14.3 Estimate and cover
-----------------------

On trial R8a, which takes T1 and T3, sign-off timed the routed DEF at
7.50 ns with +0.074 ns of setup and +0.049 ns of hold at the fast corner,
and the project's clock check read 2.423 ns of insertion and 0.610 ns of
skew. The flow's own timing gave +0.881 ns at 8.33 ns and +1.251 ns at
8.70 ns. Its fill estimate read 2.66 ns of insertion, +0.108 ns of setup at
7.50 ns and +0.039 ns of hold in the worst case.

Energy per cycle barely depends on the period, since the activity per cycle
is the same, and leakage, a tenth of a percent of the power, grows per
cycle with the period, so the 8.70 ns grade binds. The placed-activity
estimate of ``make power-estimate`` (release 2.1's activity on each routed
DEF at 8.70 ns) read 48.0 mW for R8a and 47.1 mW for R7, whose sign-off
power is 46.16 mW. Scaled by that ratio R8a comes to about 47.0 mW, or
409 pJ per cycle, 13 pJ under the goal; the estimate itself, unscaled, is
417.6 pJ. Sign-off's power on the routed layout at each period is the
figure that counts.

The fill's worst case must keep at least 0.05 ns under 3.0 ns of insertion
and under 0.7 ns of skew, with setup at 7.50 ns and hold at the fast corner
positive. ``make fill-timing`` times every fill case at 7.50 ns.

Each grade is signed off on the same layout with its own configuration,
and the project's own checks (scan shift through every chain, four-state
reset, floorplan, pins, utilization, layers, spare reach, density and the
clock check) run on that layout, the clock check at each period.

14.4 Result
-----------

Layout R8 of release 2.2 takes T1 to T6 and meets 7.50 ns at sign-off with
+0.113 ns of setup and +0.060 ns of hold at the fast corner (run S46), with
insertion 2.355 ns and skew 0.581 ns, and at most 2.662 ns and 0.628 ns in
the fill estimate's worst case (run T7). The same layout has +0.943 ns at
8.33 ns and +1.313 ns at 8.70 ns. Its energy is 399.3 to 399.6 pJ per cycle,
2 pJ under release 2.1's, because the trunk at full strength and the tighter
skew aim built fewer tree buffers. T2 fell short of its estimate: global
placement had buffered 533 of the 698 SRAM outputs before the flow marked
them, so most reads keep their 0.11 ns buffer, and the SRAM reads still set
the worst setup slack at 7.50 ns. *Speed grades of release 2.2* gives the
trials and the cost and gain against release 2.1.
