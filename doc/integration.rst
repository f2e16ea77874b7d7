.. ===========================================================================
.. integration.rst
.. Requirements of the chip that holds the mctf block
.. ===========================================================================

========================
mctf integration notes
========================

1 Block
=======

``mctf`` is placed in the chip as one hard block of 2,681.28 x 1,916.46 um in
IHP SG13G2. This is the outline of release 2.0, the compact derivative;
releases 1.0 and 1.1 measured 2,991.84 x 2,147.04 um, and their notes stand
at commit 2252c47. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its power grid. TopMetal2 is free for the chip over the whole block, and the
chip draws nothing on TopMetal1 or below inside the outline. Coordinates in
these notes are in um from the lower left corner of the block in orientation
R0. The block's LEF view is the reference for every shape named here.
Release 2.1, the low-power release, keeps the outline, supply straps, pin
edges, layers and directions of release 2.0, but its pins stand at new
positions along their edges (section 6). Releases 2.2 and 2.3 keep every
pin of release 2.1 where it was.

The chip must meet the requirements below. The port budgets, drivers and
loads that the block is timed with are given in the interface document
(*mctf interface*, section 2) and in the sign-off configuration. Release
2.3 is one layout (R11) in three grades, with the same outline, pins, supply
straps and clock tree.

.. table:: Grades of release 2.3

   =======  =======  =========================  ===============================  ===========================
   grade    period   what the chip sets         port budgets inside the block    views
   =======  =======  =========================  ===============================  ===========================
   133 MHz  7.50 ns  ``clk_core`` at 7.50 ns    AXI 3.05 ns in and out, pixel    ``build/grade_133/views``
                                                3.95 ns, interrupt 4.15 ns
   120 MHz  8.33 ns  ``clk_core`` at 8.33 ns    AXI 3.88 ns, pixel 4.78 ns,      ``build/faster/views``
                                                interrupt 4.98 ns
   115 MHz  8.70 ns  ``clk_core`` at 8.70 ns    AXI 4.25 ns, pixel 5.15 ns,      ``build/views``
                                                interrupt 5.35 ns
   =======  =======  =========================  ===============================  ===========================

Every grade keeps the port delays of the neighbors in ns (pixel input
3.3 ns, AXI 4.2 ns in and out, register port 18 ns, interrupt 3.1 ns), 0.25 ns
of setup uncertainty, ``clk_reg`` at 25 MHz and scan shift at 25 MHz. The
bounds on the crossings between ``clk_reg`` and ``clk_core`` and on the
reset pins equal each grade's period. Insertion and skew of the block's tree
are the same at every grade (section 4).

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
   VSS    TopMetal1  6.0 um  11.16 + 75.6 k, k = 0 to 35       10.71 to 1,905.34
   VDD    TopMetal1  6.0 um  21.16 + 75.6 k, k = 0 to 35       11.12 to 1,905.75
   =====  =========  ======  ================================  ===================

The strap positions follow the floorplan. A new floorplan moves them, and
the block's LEF view and its pin table (section 6) then give the new
positions.

The block draws the power below on the workload at the typical corner
(1.20 V, 25 C), from sign-off's power analysis of release 2.3 (runs S59 to
S61, layout R11). The current is the power over the nominal supply, and the
same current returns on VSS. The static drop is sign-off's, from the feed
points of section 3.1.

.. table:: Supply current of release 2.3 (workload, typical corner)

   ========  ============  ==========  ===================  ===================
   grade     power         current     worst drop, VDD      worst drop, VSS
   ========  ============  ==========  ===================  ===================
   133 MHz   54.12 mW      45.1 mA     0.072% (0.867 mV)    0.073% (0.881 mV)
   120 MHz   48.75 mW      40.6 mA     0.065% (0.780 mV)    0.066% (0.793 mV)
   115 MHz   46.69 mW      38.9 mA     0.062% (0.747 mV)    0.063% (0.760 mV)
   ========  ============  ==========  ===================  ===================

Layout R9 of release 2.3 drew 53.86, 48.52 and 46.47 mW, release 2.2
53.24, 47.96 and 45.93 mW at the three grades, release 2.1
46.16 mW and 48.20 mW (38.5 mA and 40.2 mA), and release 2.0 66.17 mW and
69.10 mW, on the same workload. These figures rest on
activity without cell delays, so they are estimates that leave out glitch
power.

3 Chip power mesh
=================

3.1 Rails and feed points
-------------------------

The chip supplies the block from a mesh of TopMetal2 rails that run east to
west over the whole width of the block. The rails of each net repeat every
150 um, and the two nets alternate 75 um apart. The block was signed off
with the rails at the positions below, in block coordinates.

.. table:: TopMetal2 rails over the block

   =====  ===================================  ==============  ======================
   net    rail centers (y)                     minimum width   crossings with the pins
   =====  ===================================  ==============  ======================
   VDD    75 + 150 k, k = 0 to 12              10 um           468
   VSS    150 + 150 k, k = 0 to 11             10 um           432
   =====  ===================================  ==============  ======================

Each rail is joined to every TopMetal1 pin of its own net that it crosses by
an array of TopVia2 cuts that fills the overlap. These crossings are the
block's feed points. The static drop analysis of the block is fed only there
(*mctf: motion-compensated recursive noise filter*, section 11), and the
sign-off configuration lists them.

3.2 Static drop and pitch margin
--------------------------------

The limit of 3% static drop on each rail applies from the feed points into
the block. The drop in the chip's rails, the TopVia2 cuts and the package up
to the feed points is the chip's own budget. The block's drop on the
workload at the typical corner at its fastest grade (54.12 mW, release 2.3
on layout R11 at 7.50 ns) is listed below for the planned pitch and for
sparser meshes. In a mesh of pitch P the VDD rails lie at P/2 + kP and the
VSS rails at P + kP, with the same width and TopVia2 arrays.

.. table:: Worst static drop by rail pitch, release 2.3 at 7.50 ns (run I6)

   ==========  ==============  ==============
   pitch       VDD             VSS
   ==========  ==============  ==============
   150 um      0.072%          0.073%
   300 um      0.073%          0.076%
   450 um      0.081%          0.097%
   600 um      0.079%          0.123%
   900 um      0.091%          0.187%
   ==========  ==============  ==============

Run I6 is ``make ir-pitch`` on layout R11 with the instance power of run
S61, the release run at 7.50 ns. The chip may therefore thin its mesh over
the block to 300 um with almost no change in the block's drop, and a mesh
of 900 um keeps it 16 times under its limit. The 115 and 120 MHz grades
draw less and drop less. The figures are static and at the typical
corner, so they are estimates for any other corner or activity. A mesh at
another offset, or with narrower rails, needs the analysis run again.
Release 2.3's figures on layout R9 (run I5, 0.074% to 0.177%), release
2.2's on layout R8 (run I4, 0.066% to 0.191%), release 2.1's at 8.70 ns
(run I3) and release 1.0's on the larger die (run I1)
stand in *Static IR drop against the chip's rail pitch*.

3.3 TopMetal2 over the block
----------------------------

The chip's duties on TopMetal2 over the block are the following:

* the VDD and VSS rails at the positions and width of section 3.1, or of a
  sparser mesh of section 3.2;
* a TopVia2 array in each overlap of a rail with a strap of its own net;
* fill that brings TopMetal2 over the block to its density limits
  (section 7), since the rails alone cover about 13% at 150 um and 7% at
  300 um.

The block has no shape on TopMetal2, so the chip may route its own wires
there between the rails.

4 Clocks
========

``clk_core`` and ``clk_reg`` enter at the north edge. The block's own tree
for ``clk_core`` is built to an insertion delay of at most 3.0 ns and a skew
of at most 0.7 ns at the slow corner, over every register and the 15 SRAM
clock pins (*mctf: motion-compensated recursive noise filter*, section 8.3).
The SRAM clock pins are clocked about 0.4 ns ahead of the registers on
purpose, for the hold of their inputs and for the reads into their output
registers (0.27 to 0.38 ns in release 2.3 at the slow corner).

The port budgets count from the mean clock arrival at the block's
registers. The detector link receiver, which drives the pixel stream, and the
frame store controller, which faces the AXI master, are therefore clocked
from the same ``clk_core`` source, and each balances its own tree so that its
port flops are clocked at the block's mean ``clk_core`` arrival. The
register port is synchronized inside the block, and its 18 ns budgets count
from the mean ``clk_reg`` arrival in the same way. The mean arrivals of the
routed block of release 2.1 (layout R7, as its stand-alone constraints give
them, run V4), of release 2.2 (layout R8, run V5) and of release 2.3
(layout R11, run V7) are listed below, with
those of release 2.0 (layout R6, run V3) and release 1.1 (the ECO layout of
run E1, run V2). Each register's arrival is taken midway between its
early and late arrival with the 5% derates, and SRAMs and clock gates are
left out.

.. table:: Mean clock arrival at the registers (ns)

   ============  ========  ======  =======  ======
   clock         release   slow    typical  fast
   ============  ========  ======  =======  ======
   ``clk_core``  2.3       2.319   1.517    1.053
   ``clk_reg``   2.3       0.387   0.250    0.175
   ``clk_core``  2.2       2.326   1.535    1.071
   ``clk_reg``   2.2       0.393   0.252    0.174
   ``clk_core``  2.1       2.561   1.642    1.117
   ``clk_reg``   2.1       0.402   0.258    0.178
   ``clk_core``  2.0       2.635   1.727    1.208
   ``clk_reg``   2.0       0.399   0.258    0.181
   ``clk_core``  1.1       2.393   1.538    1.056
   ``clk_reg``   1.1       0.408   0.263    0.184
   ============  ========  ======  =======  ======

The project's clock check on layout R11 gives an insertion delay of
2.640 ns and a skew of 0.665 ns for ``clk_core`` with the slow corner's
parasitics (the routed DEF extracted and its capacitance scaled by 1.12, as
sign-off scales it, without fill, run C14), the same at every grade, and
layout R9 gave 2.635 ns and 0.600 ns (run C9). With the
flow's nominal extraction, as the figures of earlier releases were taken,
layout R8 of release 2.2 gave 2.355 ns and 0.581 ns (2.611 ns and 0.623 ns
at the slow corner's parasitics), release 2.1 2.726 ns and 0.593 ns, 2.679 ns and 0.578 ns on release 2.0
and 2.509 ns and 0.652 ns on release 1.1; the 132 spare flops are sinks of
the tree. Since release 2.1, 429 clock gates stand in the tree, each
clocked before the flops behind it, and the ``clk_core`` pin stands at
x = 2,599.2 um (section 6). In release 2.2 the trunk's buffers are all
sg13g2_buf_16, which took 0.37 ns off the insertion. The floating fill adds to
the insertion as estimated in section 7. The chip should balance against
the mean arrivals above with that allowance. The Liberty views give the
least and greatest tree delay of each clock as its clock tree paths, and
the stand-alone constraints name the register whose arrival stands for the
mean (section 8). Every grade keeps the tree, and the views of each grade
state its own figures.

5 Resets and scan
=================

5.1 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are active low. Each asserts asynchronously
and is released through a two-flop synchronizer in its own clock, and must
last at least two cycles of that clock (*mctf interface*, section 5). The
two resets need no order, and either may be asserted alone. ``clk_core`` must
keep running while ``rst_reg_n`` is asserted (*mctf: motion-compensated
recursive noise filter*, section 7.1). Inside the block the path from each
reset pin to its synchronizer is bounded by one ``clk_core`` period, with no
hold check, so the chip may drive the resets from any clock or from none.

5.2 Frame store reset
---------------------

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

5.3 Scan
--------

The block has eight scan chains, stitched by placement. In shift mode both
clocks run at 40 ns (25 MHz), and ``scan_en`` and ``scan_mode`` are held
high. ``scan_mode`` bypasses both reset synchronizers, so the reset pins act
directly, and forces every clock gate open. The chains are listed below,
from the chain list of the scan stage.

.. table:: Scan chains

   ========  ============  ==========  ====================  ====================
   chain     clock         flops       input                 output
   ========  ============  ==========  ====================  ====================
   0 to 6    ``clk_core``  2,737 or    ``scan_in[0]`` to     ``scan_out[0]`` to
                           2,738 each  ``scan_in[6]``        ``scan_out[6]``
   7         ``clk_reg``   127         ``scan_in[7]``        ``scan_out[7]``
   ========  ============  ==========  ====================  ====================

In shift mode the chain ports are timed with 8.0 ns of their 40 ns outside
the block, against the mean arrival of their clock. Outside test the chip
must hold ``scan_en`` and ``scan_mode`` low, and the functional constraints
hold both at 0. Capture with ``scan_en`` low and ``scan_mode`` high is not a
timed mode of the block.

6 Pin placement
===============

The signal pins are placed on three edges, so that each interface faces its
neighbor and no bus runs around the block. The edges and the ranges of the
pin centers are listed below.

.. table:: Pin edges

   ==========================================  ======  ======  ===============================
   ports                                       edge    layer   range of centers
   ==========================================  ======  ======  ===============================
   ``pix_*`` (link receiver), 19 pins          west    Metal3  y = 202.86 to 435.54 (band A)
   ``m_axi_*`` (frame store controller),       east    Metal3  y = 103.74 to 1,605.66
   224 pins
   ``reg_*``, ``irq_*``, ``scan_*``,           north   Metal2  x = 1,816.80 to 2,608.80
   ``clk_*``, ``rst_*``, 102 pins
   ==========================================  ======  ======  ===============================

The north pins lie over the logic column at the east of the block, which is
also where the clock tree's trunk starts. The position of every pin stands in
the pin table, ``pins.rst`` and ``pins.csv`` among the views (section 8),
which ``scripts/pin_table.py`` writes from the LEF view: name, direction,
edge, layer and the center of the pin along its edge.

Against release 1.1, every one of the 345 signal pins keeps its edge,
layer and direction, and every pin moves, since the outline is smaller and
the pin placer orders the pins again. The table below gives the ranges of
both releases (pin placement of release 1.1 rebuilt from commit 7045ac4,
and layout R6). A chip that moves from release 1.1 to 2.0 must take every
pin position from the new pin table.

.. table:: Pin ranges of releases 1.1 and 2.0

   ===========  ======  =========================  =========================
   pins         edge    release 1.1                release 2.0
   ===========  ======  =========================  =========================
   ``pix_*``    west    y = 202.86 to 524.58       y = 202.86 to 438.90
   ``m_axi_*``  east    y = 441.42 to 1,969.38     y = 127.26 to 1,636.74
   north pins   north   x = 1,777.44 to 2,981.28   x = 1,816.80 to 2,671.20
   ===========  ======  =========================  =========================

Along the west edge the pixel pins shift by -86.5 to +52.1 um, along the
east edge the AXI pins by -1,837.1 to +1,113.8 um, and along the north
edge the other pins by -310.1 to +869.8 um, in the block's own
coordinates. The notes of release 1.1 still gave the ranges of an
earlier layout (AXI pins at y = 287.70 to 1,682.10 um), which the rebuild
of commit 7045ac4 does not reproduce.

Releases 2.2 and 2.3 place every signal pin from a table taken from the LEF of
release 2.1 (``constraints/mctf_pins.csv``, written by
``scripts/pin_places.py``) on its layer and rectangle, and the floorplan
reads each pin back against the table. The ranges of the table below and
every pin position of release 2.1 therefore stand for releases 2.2 and 2.3,
and a chip routed to release 2.1 needs no change at its pins. ``make
lef-pins`` on the views of release 2.2 (run V5) against the LEF of release
2.1 (run V4) finds all 347 pins, supply straps included, the same in
direction, use, layer and shape. The table that ``scripts/pin_places.py``
writes from the LEF of release 2.3 (layout R11, run V7) equals the
committed table row for row, as it did on layout R9 (run V6); the LEF of
release 2.1 was not at hand for ``make lef-pins``.

Release 2.1 keeps every pin's edge, layer and direction and the outline of
release 2.0, but the pin placer orders the pins again for the new netlist,
so 339 of the 345 signal pins move along their edges (``make lef-pins``
against the LEF of run V3 lists them, and the supply straps are unchanged).
Along the west edge the pixel pins shift by -31.1 to +40.3 um, along the
east edge the AXI pins by -1,169.3 to +789.6 um, and along the north edge
the other pins by -290.9 to +782.4 um. ``clk_core`` moves from
x = 1,816.8 um to 2,599.2 um. A chip that moves from release 2.0 to 2.1 must
take every pin position from the new pin table.

.. table:: Pin ranges of releases 2.0 and 2.1

   ===========  ======  =========================  =========================
   pins         edge    release 2.0                release 2.1
   ===========  ======  =========================  =========================
   ``pix_*``    west    y = 202.86 to 438.90       y = 202.86 to 435.54
   ``m_axi_*``  east    y = 127.26 to 1,636.74     y = 103.74 to 1,605.66
   north pins   north   x = 1,816.80 to 2,671.20   x = 1,816.80 to 2,608.80
   ===========  ======  =========================  =========================

7 Fill and density
==================

The delivered GDS holds the block's own fill (``make fill``): Activ bars in
the strips beside the rows and macros and inside the SRAM halos, and metal
fill on Metal1 to Metal5 and TopMetal1. Since release 2.1 the metal fill
keeps 0.8 um beyond the rule's space from every clock wire, and Metal3 and
Metal5 take finer slots. On layout R8 Activ stands at 39.9% against the
kit's minimum of 35%, Metal1 to Metal5 at 37.0% to 41.5%, with Metal3 and
Metal5 at 37.0%, and TopMetal1 at 40.2%, and every metal meets its
global and window limits. Sign-off reads this GDS with the kit's main rules,
and ``make density`` runs the kit's density rules on it. TopMetal2 carries
no shape of the block, and the chip's rails over it cover about 13%, so the
chip's own TopMetal2 fill must bring the layer over the block to its minimum
of 25%. That rule (TM2.c) is the only density rule that the block leaves to
the chip.

The fill is floating and is not in the block's extraction or in its views.
Its estimated effect on layout R11 at 7.50 ns (``make fill-timing``, run T9)
leaves the worst setup slack at +0.017 ns or more and the worst hold slack
at +0.054 ns or more, over the flow's extraction and the routed DEF
extracted again, each without fill, with floating fill and with the fill
grounded. With the slow corner's parasitics the clock insertion reaches
2.778 ns and the skew 0.651 ns with the fill grounded, against 3.0 ns and
0.7 ns; without fill the skew is 0.665 ns. These are estimates. The
densities above were measured on layout R8; on R11 ``make density``
passes every rule but TM2.c (run C14).

8 Views
=======

8.1 Files
---------

``make handoff`` writes the views of the three grades: ``make views`` those
of the 115 MHz grade into ``build/views``, ``make views-faster`` those of the
120 MHz grade into ``build/faster/views`` and ``make views-133`` those of the
133 MHz grade into ``build/grade_133/views``. None is committed. In release
2.3 all three come from the routed layout R11 (views of run V7), and its
pins are those of release 2.1 (section 6). The files of each grade are
listed below; only the constraints and the timing views differ between
grades.

.. table:: Views of a grade

   =========================================  ======================================================
   file                                       contents
   =========================================  ======================================================
   ``mctf.gds``                               the layout with the kit's cell and SRAM layouts and
                                              the block's fill (section 7)
   ``mctf.lef``                               outline, pins, supply straps and blockages
   ``mctf_slow.lib``                          timing at 1.08 V, 125 C
   ``mctf_typ.lib``                           timing at 1.20 V, 25 C
   ``mctf_fast.lib``                          timing at 1.32 V, -40 C
   ``mctf_slow.spef``, ``mctf_typ.spef``,     parasitics of the routed wires at each corner
   ``mctf_fast.spef``
   ``mctf.v``                                 the routed netlist
   ``mctf_func.sdc``, ``mctf_shift.sdc``      constraints of each mode that stand alone
   ``pins.rst``, ``pins.csv``                 the pin table
   =========================================  ======================================================

8.2 Timing views and parasitics
-------------------------------

The parasitics are extracted from the routed wires with the platform's
rules, and their capacitance is scaled by 1.12 at the slow corner and by
0.88 at the fast corner, as sign-off scales it. On layout R8 of release
2.2 (not measured on R9) the views of run V5 hold 962.8, 859.7 and 756.5 pF of wire capacitance at the slow,
typical and fast corners, ground and coupling together, the same to the
tenth of a picofarad as sign-off's extraction in run S44 (944.9, 843.7 and
742.4 pF on layout R7 in run V4).

Each Liberty view is written from its own corner's parasitics in a session
that holds only that corner, because with several corners loaded the fast
view takes the slow clock-to-output and hides hold misses at the chip. In
run V5 the clock-to-output of ``irq_frame_done`` at the smallest load is
2.773, 1.807 and 1.247 ns in the slow, typical and fast views (3.150, 1.989
and 1.333 ns in run V4), lower with the shorter tree. The
port drivers of the block's constraints are left out of the views, so that
the chip's own drivers are not counted twice. The bounds on the paths
between ``clk_reg`` and ``clk_core`` stay inside the block and are not in the
views, which can only make a port arc tighter. The chip must time the
block's ports against the views at its own clock arrival, since the port
budgets of the interface document assume the mean arrival of the block's
tree.

8.3 Stand-alone constraints
---------------------------

The block's own constraints find the mean clock arrival with a helper of the
sign-off tool, which the chip's tools do not have. The stand-alone
constraints are the same files with that helper's answer written in: every
port budget is set against the clock pin of one register, the one whose
arrival lies nearest the mean at all three corners at once, and the clocks
are propagated. They source nothing, name no environment variable, and hold
``scan_en`` and ``scan_mode`` at 0 in the functional mode. They are for
timing the block itself, from its netlist and parasitics, since the register
that they name exists only there.

Each file is checked as it is written. OpenSTA reads it with the netlist
and the three corners' parasitics, and no helper, with no warning or error
from linking, reading or reporting. The worst setup and hold slack of each
port group (pixel, AXI in and out, register port in and out, interrupt,
test in and out, reset) and of the whole block, at each corner, must then
equal those of the original constraints read with the helper in OpenROAD,
within 0.1 ps. On run R2 all 57 figures of each mode were equal. Sign-off
picks its register one corner at a time, so its port slacks can differ from
these by up to 1 ps (setup at the typical corner 2.686 ns in run S1 and
2.685 ns here, hold at the fast corner 0.060 and 0.059 ns).

OpenSTA's ``check_setup`` on the functional file reports only that
``rst_core_n`` and ``rst_reg_n`` have no input delay. They have none on
purpose, since a bound from the pin takes its place (section 5.1).

9 Interrupt and registers
=========================

From release 1.1, ``irq_frame_done`` is a level, driven directly by a
``clk_core`` flop with its 3.1 ns output budget unchanged. It is high while
any ``STATUS`` event bit (bits 0 to 6) is set whose bit in ``IRQ_ENABLE``
(0x034) is set, and it falls in the cycle after the W1C write that clears the
last such bit is taken in ``clk_core`` (*mctf: motion-compensated recursive
noise filter*, section 3.9). The chip's interrupt controller can therefore
sample it on its own clock as a level-sensitive interrupt. ``IRQ_ENABLE``
resets to 0x01 with ``rst_core_n``, so that by default only
``STATUS.frame_done`` drives the pin, and ``rst_reg_n`` does not change it.

Software that used the release 1.0 pulse to count frames must now clear
``STATUS.frame_done`` after each frame, or read ``FRAME_COUNT``. The error
events of ``STATUS`` reach the pin only where software enables them.

.. table:: Registers added or changed in release 1.1

   =======  ============  ====  =====  ========  ===================================
   address  name          type  bits   reset     use
   =======  ============  ====  =====  ========  ===================================
   0x00C    STATUS        W1C   6:0    0         events; an enabled one drives the pin
   0x034    IRQ_ENABLE    RW    6:0    0x01      one enable for each STATUS event bit
   =======  ============  ====  =====  ========  ===================================

10 Spare cells
==============

The layout carries 48 clusters of spare cells on a 300 um lattice, which
release 1.1's metal-only change used in part (*Spare-cell pool* and
*Metal-only ECO of release 1.1*). Every spare has its inputs on tie cells;
spare flops are clocked from the ``clk_core`` tree and sit in the scan
chains. A later change on the same base layers can use the spares below.
The table gives what the pool leaves after release 1.1 by region, from
``make spares`` on the layout of run E1.

.. table:: Spares left after release 1.1

   =============  ========  =====  ===================================
   region         clusters  flops  gates left of the cluster mix
   =============  ========  =====  ===================================
   band A         6         24     150 of 150
   band B         6         24     150 of 150
   band C         6         24     150 of 150
   east column    28        104    668 of 700
   beside macros  2         8      50 of 50
   =============  ========  =====  ===================================

In the east column, where the register file lies, the change took its
spares from clusters 40, 41, 44 and 45 only: 7 of their 8 mux2 and 8 a21o,
4 of their 8 inverters and 8 of their 16 flops. The other 24 clusters of
the column are untouched. The kinds that the change drew on are left in
the east column as the table below gives; every other kind, and every kind
in the bands, is left whole.

.. table:: Spares left in the east column, by kind

   ===============================  ====  =====
   kind                             left  of
   ===============================  ====  =====
   scan flop with reset             104   112
   mux2, a21o                       49    56 each
   inv_2                            52    56
   a22oi                            53    56
   nand2                            54    56
   nor2                             55    56
   buf_4                            25    28
   nand4                            26    28
   nand3, nor3, nor4                27    28 each
   ===============================  ====  =====

The release 1.0 pulse flop
``u_regs.u_frame.irq_frame_done`` is now unused, with its data input on a
tie, and may serve as a further spare flop near the register file.
