.. ===========================================================================
.. placement.rst
.. First placement of the full RTL
.. ===========================================================================

===============================
First placement of the full RTL
===============================

The flow ran from the RTL of all seven units through detailed placement, at
the slow corner (1.08 V, 125 C) with 5% derates on cells and nets, 0.25 ns of
setup uncertainty and ideal clocks. It placed and legalized without a fault,
and the placed netlist was proved equal to the RTL. No clock tree, hold repair
or routing was run.

1 Size
======

Synthesis gave 61,433 cells, of which 19,618 are registers, for 1.36 mm2 of
cells. The swap to scan flops raised that to 1.64 mm2. The count is 1.9 times
the estimate of 33,000 in the specification, mostly in ``axi_master``.

.. table:: Cells by unit after synthesis

   ==============  ======  ========
   unit            cells   estimate
   ==============  ======  ========
   ``axi_master``  26,879  12,000
   ``ridge``       11,739  12,000
   ``devtrk``       8,200   7,000
   ``blend``        6,350   5,000
   ``bgest``        4,910   4,500
   ``regs``         2,349   1,500
   ``pix_in``         723     500
   top level          283      --
   ==============  ======  ========

The unit counts include the macros (six in ``ridge``, five in ``bgest``, four
in ``devtrk``). The top level holds the reset synchronizers and tie cells.

2 Outline
=========

The core follows from 53% utilization of cells and macros at 1.4:1 and is
larger than the estimate because the cells are.

.. table:: Outline

   ========================  ==============================
   item                      value
   ========================  ==============================
   die                       3,005.76 x 2,158.38 um
   core                      2,985.60 x 2,135.70 um
   utilization, floorplan    52.9% (cells 1.64, macros 1.73 mm2)
   utilization, placed       54.7%
   bands A, B, C             326.7 um each
   channel                   40 um at x = 863.4 um
   east column               1,209 um wide, from x = 1,776.6 um
   ========================  ==============================

3 Timing
========

After timing-driven placement, design repair and setup repair with a margin of
0.3 ns, the worst setup slack is +1.048 ns and the total negative slack 0. The
worst paths are listed below.

.. table:: Worst setup paths at placement

   =====  ======================================  ======================================
   slack  from                                    to
   =====  ======================================  ======================================
   1.048  ``u_axi_master.u_write.slack_q[10]``    ``u_axi_master.u_write.tightest_q[1]``
   1.075  ``u_axi_master.u_write.slack_q[10]``    ``u_axi_master.u_write.tightest_q[0]``
   1.164  ``u_axi_master.u_write.slack_q[10]``    ``u_axi_master.u_write.tightest_q[2]``
   1.248  ``u_devtrk.u_win1.u_mem``                ``u_devtrk.u_win1.rdata[7]``
   1.251  ``u_bgest.u_cur0.u_mem``                 ``u_bgest.u_cur0.rdata[42]``
   =====  ======================================  ======================================

The ``axi_master`` write arbitration path runs through about fifty gates in one
cycle. The SRAM read paths take 6.4 ns of the macros' clock to output and leave
1.25 ns for the wire to the capture flop, as budgeted. Both will move
once the clock tree sets the SRAM clock pins 0.4 ns ahead of the flops.

4 Run time
==========

``make ci-flow`` took under 2 minutes on 6 threads from a clean build folder:
synthesis 9 s, floorplan 3 s, power grid 1 s, placement 15 s, the floorplan
check 10 s, the two equivalence jobs 20 s and the early sign-off run 60 s.

5 Not checked
=============

Hold, the clock tree and its insertion delay, routing, IR drop and the scan
chains are left to the next stages. A trial global route of this placement
showed 10 congested gcell edges, all with free tracks.

6 Units against the floorplan
=============================

The placed block of run R2, before the clock tree, was measured against the
macro rows, and its routed block against the same regions. Bands A, B and C
are the gaps between the macro rows, and the east column starts at
x = 1,776.7 um, two halos east of the longest macro row. The rest of the core
(the channel, and the strips beside the east ends of the rows) counts as
beside the rows. Cells whose names carry no unit (16,087 repair and port
buffers and tie cells) take the unit of the cells they connect to.
``scripts/unit_picture.py`` makes the figures and ``runs/units.png``
(``make unit-picture``), which shows each unit's cells in its own colour on
the placed block of run R3, whose placement layout R4 keeps (section 6.4).

6.1 Where the units lie
-----------------------

The table below gives the share of each unit's cells by region.

.. table:: Cells by unit and region, run R2 placed

   ==============  ======  =====  =====  =====  ======  ======  ============
   unit            cells   A      B      C      beside  east    centroid (um)
   ==============  ======  =====  =====  =====  ======  ======  ============
   ``pix_in``         829   7.5%  30.4%   0.0%   15.4%   46.7%  1,720, 814
   ``ridge``       13,664  85.6%  10.4%   0.0%    2.5%    1.4%  764, 455
   ``bgest``        6,723   7.7%  86.1%   0.0%    2.3%    4.0%  1,154, 1,037
   ``devtrk``       8,703   0.0%   0.9%  98.4%    0.3%    0.4%  994, 1,748
   ``blend``        7,342   0.0%   0.5%   0.0%    0.0%   99.5%  2,206, 1,631
   ``axi_master``  33,540   2.2%   4.2%   0.0%    3.0%   90.6%  2,287, 1,010
   ``regs``         2,656   0.0%   0.0%  40.8%   18.5%   40.7%  1,766, 1,806
   ==============  ======  =====  =====  =====  ======  ======  ============

The ridge, background and device logic sits in the bands that its macros
face (A, A and B, and C), and none of it has drifted into the east column.
Two placements differ from the floorplan of the specification (10.2). The
ridge's eigenvalue stage and square root (``u_eigen``, ``u_isqrt``) sit in
band A, where the plan has them in the east column, and 41% of the line
buffer control (``u_linebuf``) sits in band B. ``regs`` straddles the edge
of the east column at band C. These shares move between draws of the
placer. In runs U1 and U2 below, with a later RTL, the ridge had 34% and 21%
of its cells in band B, while ``devtrk`` stayed at 98% in band C.

6.2 Cost
--------

Each signal pin of a macro was followed through buffers and delay cells to
the logic that drives or takes it. The table below groups these connections
in the routed block by where that logic lies. The power is the switching
power of the wire capacitance alone, at 1.2 V, with the pin activity that
sign-off run S1 recorded from the workload, and is an estimate.

.. table:: Macro connections of run R2 routed

   ==========  ===========  ====  =========  =======  ========  ========
   unit        logic in     pins  mean path  routed   wire      power
   ==========  ===========  ====  =========  =======  ========  ========
   ``ridge``   band A        397     143 um  56.4 mm   6.99 pF  111.7 uW
   ``ridge``   elsewhere      11     989 um   9.6 mm   1.37 pF   20.7 uW
   ``bgest``   own bands     584      63 um  40.1 mm   6.84 pF    6.5 uW
   ``bgest``   elsewhere      15     555 um  12.5 mm   1.89 pF    2.7 uW
   ``bgest``   east column     8     883 um   5.8 mm   1.01 pF    0.1 uW
   ``devtrk``  band C        560     163 um  85.0 mm  10.15 pF    0.9 uW
   ==========  ===========  ====  =========  =======  ========  ========

All macro connections take 3.8% of the routed length (5.55 m), 3.5% of the
wire capacitance and 2.5% of the estimated wire power of 5.69 mW. Those
whose logic lies outside the band take 0.5%, 0.5% and 0.4%. The eleven
ridge pins are address and enable pins of ``u_lb1`` to ``u_lb5``, driven by
``u_linebuf`` registers in band B and beside the rows, with paths of up to
1.5 mm. Seven of the eight pins that reach the east column are write data of
the search band macros, whose logic is the read side of ``axi_master``, as
the design intends.

The fullest routing lies in the strip between the east ends of macro rows 3
to 6 and the east column, around x = 1,695 um. There the routed Metal4 fills
71% to 80% of the tracks in 30 um tiles, against an average of 7% to 12% in
the bands and the column. Global routing found its tightest area at
(1,728, 1,584) um in the same strip, at 109% of the adjusted capacity with
no overflow, and detailed routing left no violation. Of the pins on nets
between the cells beside the rows and the column, 64% belong to
``axi_master``, 22% to ``regs`` and at most 5% to each band unit. The 20 worst setup paths of the
routed block, from +0.997 ns, lie within the write arbitration of
``axi_master``, the ridge's horizontal kernel and the SRAM reads, and none
runs between a band and the column.

The placement of the band units therefore costs under 1% of wire length,
capacitance and power, no hot spot and no timing path. No guide is needed.

6.3 Trial of a placement guide
------------------------------

A guide was still tried through routing, on the RTL after commit 64c43d6
(with the changes to ``ridge_eigen``, ``ridge_horiz`` and
``axi_write_buffer``) and the fixed outline. The placer keeps every cell
that is not in a region's group out of that region, whatever the region's
type, so a region acts as a fence. Guides for the registers alone, covering
the bands and the column, left the other cells 156% of the room outside the
regions, and placement stopped. Run U3 fenced the cells of ``blend``,
``axi_master`` and ``regs`` into the east column for global placement only,
and removed the fence before repair, the clock tree and legalization. U1
and U2 are the same RTL without a guide, at placement seeds 1 and 2. The
results are compared below.

.. table:: Runs with and without the column fence

   ===  =====  ====  ======  ======  ==========  ======  ========  ======  ======
   run  guide  seed  placed  global  global      routed  wire      WNS at  WNS at
                     HPWL    route   route       length  cap       global  finish
                             wire    overflow                      route
   ===  =====  ====  ======  ======  ==========  ======  ========  ======  ======
   U1   none   1     4.01 m  7.07 m  0           5.29 m  759 pF    +0.982  +1.167
   U2   none   2     4.27 m  7.39 m  5 tracks    5.57 m  813 pF    +1.293  +1.162
   U3   fence  1     6.81 m  9.45 m  106 tracks  7.53 m  1,108 pF  +0.993  +1.108
   ===  =====  ====  ======  ======  ==========  ======  ========  ======  ======

The fence spread the column units evenly over the whole column. Of the
buffers on their nets, which belong to no group, 31% ended outside the
column, against 13% in U1. The routed wire grew by 42% and the wire
capacitance by 46% against U1, where the two seeds differ by 5%. Hold slack
at the slow corner fell from +0.250 to +0.117 ns. The floorplan stays
without guides.

6.4 Current layout
------------------

Run R3 is the layout of the current RTL (packed register arrays and the late
search band) on the fixed outline. Layout R4 keeps its placement and
changes only the clock tree, so the figures below hold for both. The units
lie as below.

.. table:: Cells by unit and region, run R3 placed

   ==============  ======  =====  =====  =====  ======  ======
   unit            cells   A      B      C      beside  east
   ==============  ======  =====  =====  =====  ======  ======
   ``ridge``       13,735  92.2%   0.0%   0.0%    0.0%    7.8%
   ``bgest``        6,824   9.7%  69.7%   0.0%    0.1%   20.4%
   ``devtrk``       8,758   0.0%   0.0%  88.9%    2.2%    8.8%
   ==============  ======  =====  =====  =====  ======  ======

The ridge's line buffer control now sits wholly in band A, and a quarter of
``u_linebuf`` with most of ``u_pack`` (which feeds the AXI master) in the
column. Of ``bgest``, the cells in the column are ``u_control`` and
``u_load``, which talk to the read side of ``axi_master``, and a third of
``u_decimate`` and ``u_minimum``. Its macro connections are otherwise in its
bands. Eleven ``bgest`` macro pins reach the column, with paths of up to
1.9 mm, on 10.2 mm of routed wire and 1.63 pF. All macro connections whose
logic lies outside the band take 0.2% of the routed length (5.58 m) and of
the wire capacitance (815.7 pF), and under 0.1% of the estimated wire power
of 5.83 mW (activity of sign-off run S4). The cost stays far below the
spread between placer seeds, so the floorplan stays without guides.

6.5 Not checked
---------------

The power figure leaves out pin capacitance and internal power, and the
activity exists for R2 only, so runs U1 to U3 are compared by capacitance.
The routing shares count wire over track length without the supply straps
on Metal5 or the adjustments of global routing. Runs U1 to U3 were not
signed off, the fence was run at one seed, and a fence for the band units
alone was not tried.
