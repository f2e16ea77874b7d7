.. ===========================================================================
.. spares.rst
.. Spare-cell pool of the base layout
.. ===========================================================================

==================
Spare-cell pool
==================

Release 1.0 had no spare cells, so a late change would have needed every
mask again. The base layout of release 1.1 (layout R5) is release 1.0's RTL
and flow with a pool of spare cells, placed by a rule that does not look at
any particular change. ``flow/spares.tcl`` places the pool in the scan stage,
ahead of the chain order, and ``make spares`` reports it.

1 Rule
======

One cluster of a fixed mix stands at every site of a square lattice of
300 um pitch over the core, starting half a pitch in from the core's
lower-left corner. A site is left out where its cluster, 40 um wide and
30 um high, would reach a macro or its 10 um halo. Each band between the
macro rows is about 323 um high, more than the pitch, so every band keeps
at least one row of sites, and the east column keeps every site. The rule
gave 48 clusters.

The mix holds the scan flop with reset that the design uses, the gates that
synthesis uses most in this netlist (a22oi, o21ai, nand2, nor2, a21oi,
a21o), a mux, an XOR pair and drivers. The table below gives one cluster.

.. table:: One cluster

   ===================================  =====  ==============
   cells                                count  area (um2)
   ===================================  =====  ==============
   ``sg13g2_sdfrbpq_1``                 4      254.0
   mux2, a22oi, a21oi, a21o, o21ai      2 each
   nand2, nor2, inv_2                   2 each
   nand3, nor3, nand4, nor4             1 each
   and2, or2, xor2, xnor2, buf_4        1 each
   gates together                       25     264.9
   tie cells (9 low, 1 high)            10     72.6
   ===================================  =====  ==============

Every data input is tied: the flops' ``RESET_B`` high and every other input
low, from tie cells of the cluster with at most eight pins each. Gates and
ties are marked don't-touch, so that no repair removes or resizes them. The
flops are left free, since the clock tree builder stops at a fixed sink.
Their clock pins join ``clk_core`` ahead of the tree, and their scan inputs
and enables join the chains and the scan enable tree with the design's own
flops. A flop taken into use later keeps its clock and chain, so that using
it changes neither the tree nor a chain.

2 Reach
=======

``make spares`` takes every free point of the core on a 10 um grid and
measures the Manhattan distance to the nearest cluster. The table below
gives the largest distance in each region of the floorplan.

.. table:: Clusters and reach by region (layout R5)

   ==============  ========  ==========
   region          clusters  reach (um)
   ==============  ========  ==========
   band A          6         408
   band B          6         299
   band C          6         404
   east column     28        354
   beside macros   2         624
   ==============  ========  ==========

Every point of the bands and the east column has a cluster within 410 um.
Points beside the macros, in the channel and in the gaps between macros of
one row, are up to 624 um from a cluster.

One spare flop of the east column came out of the flow's repairs as
``sg13g2_sdfrbpq_2``, since flops are left free. It is still a spare.
