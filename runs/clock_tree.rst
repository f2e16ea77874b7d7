.. ===========================================================================
.. clock_tree.rst
.. Clock tree trials on the scan-stitched placement
.. ===========================================================================

=========================
Clock tree trials
=========================

The trials ran on the placed and scan-stitched database of 8 device lanes
(19,163 ``clk_core`` registers, 331 clock gates, 15 SRAMs). Arrivals are late
arrivals at the slow corner with the 5% derates. The first three rows are
the tree builder's own estimates after the tree, the others the clock check
of the routed and extracted layout. The last two rows come after the scan
enable tree was rebuilt, which moved the placement a little.

1 Trials
========

.. table:: Clock arrivals of ``clk_core`` by trial

   =============================  ============  ============  =======  ============
   trial                          registers     SRAMs         skew     SRAM lead
   =============================  ============  ============  =======  ============
   hand trunk and 39 taps         0.84 - 2.46   0.78 - 2.12   1.68     --
   tree builder, no lead          1.98 - 2.18   1.57 - 2.07   0.61     0.05 - 0.55
   tree builder, lead 0.4         2.37 - 2.48   1.96 - 2.06   0.52     0.37 - 0.47
   routed, lead 0.4, skew 0.5     2.00 - 2.30   1.63 - 1.79   0.672    0.36 - 0.52
   routed, lead 0.35, skew 0.3    2.27 - 2.42   1.95 - 2.02   0.469    0.34 - 0.39
   routed, lead 0.35, skew 0.3    2.21 - 2.40   1.92 - 2.02   0.484    0.25 - 0.40
   routed, lead 0.4, skew 0.3     2.09 - 2.36   1.75 - 1.86   0.610    0.39 - 0.49
   =============================  ============  ============  =======  ============

All times in ns. The skew is taken over the registers and the SRAM clock
pins together, against the limit of 0.7 ns of the specification, section 8.3.

2 Hand trunk
============

The planned trunk was built by hand: six sg13g2_buf_16 every 400 um down the
east column from the clock pin, branches of sg13g2_buf_16 every 400 um west
and east along seven rows (the three bands and the macro rows of the east
column), and 39 sg13g2_buf_8 taps every 300 um, each register and clock gate
on its nearest tap. The tree builder then built the leaves under each tap and
behind each clock gate. It balances each tap's tree on its own, so the taps
kept the trunk's spread: 1.6 ns from the taps near the pin to the west end
of band A. Evening it out would take delay at every early tap.

3 Tree builder
==============

The tree builder's own tree from the pin, with sg13g2_buf_16 at the root and
leaves of at most 8 sinks, reached 2.18 ns where the specification expected
about 3.7 ns from a stock tree, and spread the registers over 0.2 ns. It is
the tree of the flow. Its upper levels (the root and the levels down to the
fourth buffer) carry a rule of double width and double spacing on Metal4 and
Metal5 and are kept to those layers, in place of the hand trunk.

The SRAM clock pins get a latency of -0.4 ns before the tree is built; the
tree builds it as skew and then removes it, so the SRAMs are clocked that
much ahead of the registers with no change to the constraints. With the
tree's skew bound at 0.5 ns the routed lead came out at 0.36 to 0.52 ns and
the skew at 0.672 ns. A bound of 0.3 ns holds the registers' spread to the
0.3 ns of the specification, section 8.1. A target of 0.35 ns gave leads of
0.34 to 0.39 ns on one placement and 0.25 to 0.40 ns on the next, so the
target stays at the planned 0.4 ns, which gives 0.39 to 0.49 ns.

4 Decision
==========

The flow keeps the tree builder's tree with the trunk rule on its upper
levels, a target lead of 0.4 ns for the SRAMs and a skew bound of 0.3 ns.
The hand trunk of the specification, section 8.3, is not built; the
insertion limit of 3.0 ns that it served is met with 0.64 ns to spare.

5 Slew aim of the tree (layout R4)
==================================

On layout R3 the routed tree reached 2.795 ns, 0.43 ns more than on R2,
against the limit of 3.0 ns of the specification, section 8.3, and the
floating fill was estimated to add 0.13 to 0.14 ns (``fill.rst``). What
moved the tree from R2 to R3 was not isolated; R2's tree is no longer built.
The tree of R3 was read instead: every register sits 15 to 20 cells behind
the port, 18 of them buffers of the tree itself, since the tree builder aims
every level at the libraries' slew and so buffers each long branch again.

The trials below changed only the tree's options on the placed database of
R3 (the ``cts`` stage, 20 s each); all figures are the tree builder's own
report at the slow corner, and setup is the stage's slack at the slow corner
after repair.

.. table:: Tree options on the placement of R3

   ======================================  ========  ========  ===============  ==========  =========
   options                                 depth     buffers   latency (ns)     sink slew   setup
   ======================================  ========  ========  ===============  ==========  =========
   as in R3 (libraries' slew)              15 - 20   3,869     2.251 - 2.741    102 ps      +1.258
   longest way between cells 400 um        19 - 24   4,161     2.640 - 3.121    102 ps      --
   longest way 1,000 or 2,000 um           15 - 20   3,869     as R3            102 ps      --
   slew 0.2 ns                             7 - 11    3,895     1.808 - 2.382    187 ps      +1.440
   slew 0.3 ns                             5 - 10    3,271     1.512 - 2.105    299 ps      +1.431
   slew 0.5 ns                             5 - 9     3,210     1.323 - 1.937    310 ps      --
   slew 0.3 ns, at registers 0.15 ns       8 - 13    4,013     1.631 - 2.152    121 ps      +1.453
   slew 0.25 ns, at registers 0.12 ns      10 - 14   4,051     1.759 - 2.259    101 ps      +1.469
   ======================================  ========  ========  ===============  ==========  =========

The aim at the libraries' slew is what makes the tree deep: a looser aim
halves the depth, and a separate aim at the registers keeps their edges as
sharp as before at the cost of a few levels. The flow takes 0.25 ns for the
tree and 0.12 ns at the registers, the one setting that leaves the edges at
the registers where R3 had them, so that only the upper levels change. The
clock wire grows by 3.6% (674 against 651 mm).

.. table:: Routed tree, project's clock check at the slow corner

   ========================  ==============  ==============  ========
   figure                    R3              R4              limit
   ========================  ==============  ==============  ========
   insertion, ``clk_core``   2.795 ns        2.274 ns        3.0 ns
   skew with the SRAMs       0.608 ns        0.597 ns        0.7 ns
   register spread           0.225 ns        0.243 ns        0.3 ns
   SRAM lead                 0.35 - 0.49     0.35 - 0.44     0.4 ns
   flow setup, slow          +1.140 ns       +1.445 ns
   flow hold, fast           +0.044 ns       +0.072 ns
   flow setup at 8.33 ns     +0.770 ns       +1.075 ns
   ========================  ==============  ==============  ========

The flow's figures are from its own extraction; sign-off's are in
``signoff.rst``. The gain in setup and hold is what the 5% derates lead one
to expect of a shorter tree, since they act on the part of each clock path
that launch and capture do not share; it was not traced path by path.
