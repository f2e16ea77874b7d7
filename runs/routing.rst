.. ===========================================================================
.. routing.rst
.. Scan, clock tree and routing of the 8-lane placement
.. ===========================================================================

=============================================
Scan, clock tree and routing of the placement
=============================================

The flow ran from the placement of 8 device lanes through scan stitching,
the clock tree, global and detailed routing and extraction, on six threads.
Timing is at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
5% derates, 0.25 ns of setup and 0.05 ns of hold uncertainty, and propagated
clocks. The routed figures come from the extraction of the routed wires with
the platform's nominal rules.

1 Stages
========

.. table:: Stages after placement

   =========  ======  ==========================================================
   stage      wall    result
   =========  ======  ==========================================================
   scan       5 s     8 chains, scan enable tree, 420 repair buffers
   cts        36 s    3,473 clock buffers, 106 repair and 232 hold buffers
   grt        14 s    no overflow, 755 repair and 486 hold buffers, 1 diode
   drt        27 s    5.55 m of wire, 643,207 vias, 17 diodes, no violation
   finish     16 s    extraction, timing at 8.70 and 8.33 ns
   gds        9 s     the GDS streamed with the kit's layouts
   =========  ======  ==========================================================

2 Scan
======

The 19,290 scan flops form seven chains of 2,737 or 2,738 ``clk_core``
flops and one of 127 ``clk_reg`` flops. Each chain starts and ends at the
flop nearest its own ports, which keeps the port nets short, and takes the
rest of its domain in 20 um stripes from the north edge down. Each port
reaches its chain through one delay cell (sg13g2_dlygate4sd3_1), which
covers the hold of the first and last flops; with a plain buffer, hold
repair added a second cell at six ports. No chain ends on a
synchronizer's first stage.

Repair after placement had buffered ``scan_en`` as one long net, 3 to 19
buffers and inverters deep. The scan stage builds it again as a tree of
four levels of eight, and repair then buffers its long upper nets: the
19,290 enables sit 7 to 13 cells behind the port.

The shift check traced every chain and shifted a pattern through all eight
in simulation with ``scan_mode`` and ``scan_en`` at 1: each came out after
exactly its length, with no wrong or unknown bit.

3 Clock tree
============

.. table:: Routed clock figures at the slow corner

   ========================  =============  ========
   figure                    value          limit
   ========================  =============  ========
   insertion, ``clk_core``   2.361 ns       3.0 ns
   skew with the SRAMs       0.610 ns       0.7 ns
   register spread           0.275 ns       0.3 ns
   SRAM lead                 0.39 - 0.49    0.4 ns
   insertion, ``clk_reg``    0.401 ns       3.0 ns
   ========================  =============  ========

The trials behind the tree are in ``clock_tree.rst``.

4 Routing
=========

Global routing holds back 45% of Metal2, 35% of Metal3 and 10% of Metal4
and Metal5 for detailed routing, and ended with no overflow; the fullest
gcells, at the north-east corner of the macro rows 4 and 5 where band C
meets the east column, stand at 109% of the adjusted capacity with free
tracks. Antenna repair on the global routes added one diode; on the detailed
wires the router found 234 antenna violations and cured them, with 17
diodes among its means. Detailed routing on Metal1 to Metal5 left no
violation after its first pass, and the finish stage's antenna check finds
none.

.. table:: Wire by layer

   =======  ===========
   layer    wire (um)
   =======  ===========
   Metal1   109,173
   Metal2   1,367,632
   Metal3   1,986,885
   Metal4   1,080,665
   Metal5   1,004,932
   =======  ===========

5 Timing
========

.. table:: Routed and extracted slack (ns)

   ===========  =========  =========  =========  =========
   clock        setup      setup      hold       hold
   period       slow       fast       slow       fast
   ===========  =========  =========  =========  =========
   8.70 ns      +0.997     +3.242     +0.181     +0.055
   8.33 ns      +0.627     +2.853     +0.181     +0.057
   ===========  =========  =========  =========  =========

Total negative slack is 0 at both corners and both periods. The 8.33 ns
figures come from the same constraints with both 8.70 ns values (the period
and the crossing bound) set to 8.33 ns.

6 Size
======

The routed block holds 77,901 cells and 15 macros besides 223,879 fill
cells: 3.519 mm2 of cells and macros, 56% of the core.
