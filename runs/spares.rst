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

   ===================================  ======  ==============
   cells                                count   area (um2)
   ===================================  ======  ==============
   ``sg13g2_sdfrbpq_1``                 4       254.0
   mux2, a22oi, a21oi, a21o, o21ai      2 each
   nand2, nor2, inv_2                   2 each
   nand3, nor3, nand4, nor4             1 each
   and2, or2, xor2, xnor2, buf_4        1 each
   gates together                       25      264.9
   tie cells (9 low, 1 high)            10      72.6
   ===================================  ======  ==============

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

3 Cost
======

The table compares the base with layout R4 of release 1.0. Sign-off figures
are from the release runs of the base (S22 at 8.70 ns, S23 at 8.33 ns) and
from S13, S14 and S17 for R4; the clock figures are from ``make
check-clock`` (flow extraction, slow corner).

.. table:: Spare pool against layout R4

   ===============================  ============  ============  ==========
   figure                           R4            base (R5)     change
   ===============================  ============  ============  ==========
   placed cells                     80,057        81,683        +1,626
   cell area (um2)                  1,817,000     1,841,952     +1.4%
   utilization, routed              56.2%         56.6%         +0.4 points
   setup, 8.70 ns (slow)            +1.435 ns     +1.290 ns     -0.145 ns
   setup, 8.33 ns (slow)            +1.066 ns     +0.920 ns     -0.146 ns
   hold (fast)                      +0.056 ns     +0.049 ns     -0.007 ns
   clock insertion, ``clk_core``    2.274 ns      2.509 ns      +0.235 ns
   skew, ``clk_core``               0.597 ns      0.652 ns      +0.055 ns
   power at 8.70 ns (workload)      64.4 mW       66.0 mW       +1.7 mW
   power at 8.33 ns                 67.2 mW       68.9 mW       +1.7 mW
   IR drop, worst rail              0.075%        0.085%        +0.010
   ===============================  ============  ============  ==========

The 1,872 spare cells take 28,392 um2. The flow's repairs placed 246 fewer
cells of their own than on R4, so the placed count grew by 1,626. The 192
spare flops are sinks of the clock tree, which grew by 0.235 ns of
insertion and 0.055 ns of skew, inside the 3.0 ns and 0.7 ns of the
specification. The floating metal fill was estimated at +0.12 ns of
insertion on R4 (*Metal and Activ fill of the routed block*, section 5),
which would bring the base to about 2.63 ns; that estimate was not redone
on R5. Of the 1.7 mW, 0.73 mW is in the clock tree and 0.93 mW in the flops,
which the 192 spare flops load with their clock pins; combinational power is
unchanged at 3.90 mW, since the spares' data is constant.

4 Release 2.0
=============

On the compact die of release 2.0 the bands are 236.5, 266.4 and 230.6 um
high, lower than the 300 um pitch. The square lattice of section 1 then
left bands A and B without a cluster, with points of band A up to 1,610 um
from the nearest one (25 clusters in all, a trial build of this release
before the change). The rule therefore keeps the mix, the cluster size and
the pitch of 300 um across, and runs the lattice's rows through the middle
of each band. The first row lies 309 um above the core's lower edge, the
middle of band A, and the rows follow 320 um apart, which puts every
second row within 3 um of the middle of bands B and C and the rows between
them in the column. A site whose cluster would reach a macro or its halo is
left out, as before.

.. table:: Clusters and reach by region (layout R6, ``make spares``)

   ==============  ========  ==========
   region          clusters  reach (um)
   ==============  ========  ==========
   band A          6         262
   band B          6         271
   band C          6         254
   east column     15        467
   beside macros   0         472
   ==============  ========  ==========

The rule gave 33 clusters and 1,287 spare cells, ties included. Every point
of a band has a cluster within 271 um, shorter than on release 1.1, since
each band has a row through its middle. The column's reach grew from 354
to 467 um, because its five rows are 320 um apart and only three columns
of sites fit in its 855 um. The pool's cost on release 2.0 was not
measured against a layout without it.
