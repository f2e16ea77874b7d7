.. ===========================================================================
.. integration.rst
.. Requirements of the chip that holds the mctf block
.. ===========================================================================

========================
mctf integration notes
========================

1 Block
=======

``mctf`` is placed in the chip as one hard block of 2,991.84 x 2,147.04 um in
IHP SG13G2. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its power grid. TopMetal2 is free for the chip over the whole block, and the
chip draws nothing on TopMetal1 or below inside the outline. Coordinates in
these notes are in um from the lower left corner of the block in orientation
R0. The block's LEF view is the reference for every shape named here.

The chip must meet the requirements below. The port budgets, drivers and
loads that the block is timed with are given in the interface document
(*mctf interface*, section 2) and in the sign-off configuration.

2 Supply pins
=============

The block has one supply, VDD at 1.20 V nominal (1.08 V at the slow corner),
and its ground VSS. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined
to VDD inside the block, and ``VSS!`` to VSS. Both nets are pins on
TopMetal1, as straps that run north to south over the full height of the
core. The straps stand in pairs, VSS to the west of VDD with a gap of 4 um,
and one pair is centered on the channel through the macro rows. The pins are
listed below.

.. table:: Supply pins

   =====  =========  ======  ================================  ===================
   net    layer      width   strap centers (x)                 extent (y)
   =====  =========  ======  ================================  ===================
   VSS    TopMetal1  6.0 um  46.76 + 75.6 k, k = 0 to 38       11.34 to 2,135.70
   VDD    TopMetal1  6.0 um  56.76 + 75.6 k, k = 0 to 38       11.34 to 2,135.70
   =====  =========  ======  ================================  ===================

The strap positions follow the floorplan. A new floorplan moves them, and
the block's LEF view then gives the new positions.

3 Chip power mesh
=================

The chip supplies the block from a mesh of TopMetal2 rails that run east to
west over the whole width of the block. The rails of each net repeat every
150 um, the pitch of a top-metal mesh that carries the block's current with
little drop in its own rails, and the two nets alternate 75 um apart. The
block was analyzed with the rails at the positions below, in block
coordinates, and the chip must place them there.

.. table:: TopMetal2 rails over the block

   =====  ===================================  ==============  ======================
   net    rail centers (y)                     minimum width   crossings with the pins
   =====  ===================================  ==============  ======================
   VDD    75 + 150 k, k = 0 to 13              10 um           546
   VSS    150 + 150 k, k = 0 to 13             10 um           546
   =====  ===================================  ==============  ======================

Each rail is joined to every TopMetal1 pin of its own net that it crosses by
an array of TopVia2 cuts that fills the overlap. These crossings are the
block's feed points. The static drop analysis of the block is fed only there
(*mctf: motion-compensated recursive noise filter*, section 11), and the
sign-off configuration lists them. A mesh at another pitch or offset needs a
new analysis of the block before it is used.

The limit of 3% static drop on each rail applies from the feed points into
the block. The drop in the chip's mesh and package up to the feed points is
the chip's own budget. At placement, with an estimated 161 mW at the typical
corner (every net at 0.2 transitions a clock cycle), the analysis gives a
worst drop of 8.7 mV on VDD and 12.5 mV on VSS, which is 0.7% and 1.0% of
1.20 V. These figures are estimates until the workload's power of the routed
block is known.

4 Frame store reset
===================

The frame store's AXI slave port must be reset by ``rst_core_n``, the reset
that clears the block's AXI master. A core reset ends every burst that the
master has open. A slave that kept its state would wait for write beats that
never come or return read beats that the master no longer expects, and later
write bursts would land at the wrong addresses (*mctf design review*,
finding DR-5).

The slave releases the reset through a synchronizer in its own clock, as the
block does (*mctf interface*, section 5). The two sides need no order of
release, since neither raises a valid signal or accepts a transfer while it
is in reset.

5 Clocks
========

``clk_core`` and ``clk_reg`` enter at the north edge. The block's own tree
for ``clk_core`` is built to an insertion delay of at most 3.0 ns and a skew
of at most 0.7 ns at the slow corner, over every register and the 15 SRAM
clock pins (*mctf: motion-compensated recursive noise filter*, section 8.3).

The port budgets count from the mean clock arrival at the block's registers.
The detector link receiver, which drives the pixel stream, and the frame
store controller, which faces the AXI master, are therefore clocked from the
same ``clk_core`` source, and each balances its own tree so that its port
flops are clocked at the block's mean ``clk_core`` latency. The timing model
of each revision states that latency. The register port is synchronized
inside the block, and its 18 ns budgets count from the mean ``clk_reg``
arrival in the same way.

6 Pin placement
===============

The signal pins are placed on three edges, so that each interface faces its
neighbor and no bus runs around the block. The edges and the ranges within
which the pins lie are listed below. The block's LEF view gives the exact
position of each pin.

.. table:: Pin edges

   ==========================================  ======  ======  ===============================
   ports                                       edge    layer   range
   ==========================================  ======  ======  ===============================
   ``pix_*`` (link receiver)                   west    Metal3  y = 202.68 to 525.60 (band A)
   ``m_axi_*`` (frame store controller)        east    Metal3  the whole edge
   ``reg_*``, ``irq_*``, ``scan_*``,           north   Metal2  x = 1,776.64 to 2,981.76
   ``clk_*``, ``rst_*``
   ==========================================  ======  ======  ===============================

The north pins lie over the logic column at the east of the block, which is
also where the clock tree's trunk starts.

7 Fill and density
==================

``make fill`` adds Activ and metal fill on Metal1 to Metal5 and TopMetal1
inside the outline, which meets the kit's density rules on those metals.
TopMetal2 carries no shapes of the block, and the chip's rails over it cover
about 13%, so the chip's own TopMetal2 fill must bring the layer over the
block to its minimum of 25%. Activ stands at 34.3% with fill, under its
global minimum of 35%, since the rows are filled with cells from edge to
edge (*Metal and Activ fill of the routed block*).

8 Views
=======

``make views`` writes the views that the chip reads from the routed block.
They are listed below, and each is written from the extracted wires of the
block with nominal rules.

.. table:: Views of the block

   =============================  ================================================
   file                           contents
   =============================  ================================================
   ``build/views/mctf.lef``       outline, pins, supply straps and blockages
   ``build/views/mctf_slow.lib``  timing at 1.08 V, 125 C
   ``build/views/mctf_typ.lib``   timing at 1.20 V, 25 C
   ``build/views/mctf_fast.lib``  timing at 1.32 V, -40 C
   ``build/finish/mctf.gds``      the layout, with the kit's cell and SRAM layouts
   ``build/finish/mctf.v``        the routed netlist
   =============================  ================================================

Each Liberty view is written in a session that holds only its own corner,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the chip. The port drivers of the
block's constraints are left out of the views, so that the chip's own
drivers are not counted twice. The bounds on the paths between ``clk_reg``
and ``clk_core`` stay inside the block and are not in the views, which can
only make a port arc tighter. The chip must time the block's ports against
the views at its own clock arrival, since the port budgets of the interface
document assume the mean arrival of the block's tree.

