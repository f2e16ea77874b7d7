.. ===========================================================================
.. fill.rst
.. Metal and Activ fill of the routed block
.. ===========================================================================

==========================================
Metal and Activ fill of the routed block
==========================================

The routed GDS of the block carries filler cells but no fill, and the chip
draws nothing on TopMetal1 or below inside the outline, so the block holds
its own fill. ``scripts/fill_gds.py`` adds it to the top cell ``mctf`` on the
kit's fill datatype (22) of Activ, Metal1 to Metal5 and TopMetal1, and
prints the density of every layer before and after. ``make fill`` runs it on
the streamed GDS of the routed block (``build/finish/mctf.gds``) and writes
``build/finish/mctf_fill.gds``, the layout that sign-off reads and the chip
receives.

Run F1 filled the routed block of run R2 and left Activ at 34.3%, under the
kit's global minimum of 35% (AFil.g). Run F2 fills the routed block of run R3
(cell area 3,542,136 um\ :sup:`2`, GDS SHA-256 74a7bbde4239...)
with Activ fill in the SRAM halos as well, and brings Activ to 36.0%. Only
TopMetal2, which the chip fills, stays under its minimum.

1 Density rules
===============

The kit's density rules are listed below (SG13G2 layout rules, sections
5.6 to 5.25). The global rules take the area of the layer and its fill over
the die. The window rules take every 800 x 800 um window at a 400 um step,
plus a last row and column that end on the die edge.

.. table:: Density limits of the kit

   =============  ===========  ============  ===========  ============
   layer          global min   global max    window min   window max
   =============  ===========  ============  ===========  ============
   Activ          35%          55%           25%          65%
   GatPoly        15%          --            --           --
   Metal1 to 5    35%          60%           25%          75%
   TopMetal1      25%          70%           --           --
   TopMetal2      25%          70%           --           --
   =============  ===========  ============  ===========  ============

The rules that check the fill shapes themselves (width, space, and
clearance to drawn shapes, to NWell and to TRANS) run with the main and
extra rules, and metal plates of over 35 x 35 um need 6% of slits.

2 Fill
======

2.1 Metal
---------

The free area of each metal is the die less its drawn shapes grown by the
kit's clearance, less the SRAMs with their floorplan halo (10 um at the
sides, 4 um at the pin edges). A grid of slots cuts it into pieces, and the
largest rectangle of each piece that meets the minimum width is kept. A
smaller rectangle that comes closer than the minimum space to a larger one
in the same slot is dropped. The first cut of run F1 kept whole polygons,
whose diagonal necks and notches gave 3,087 markers of the main deck (for
example 1,130 of M2Fil.a1 and 896 of M2Fil.b), so every piece is now one
rectangle. Run F2 draws the metal fill as run F1 did, and on the GDS of run
F1 it gives the same metal shapes.

2.2 Activ
---------

Activ fill stays off every placed cell, fill cells included, because the
kit's fill cells hold Activ taps and a GatPoly finger. The rows are filled
with cells from edge to edge, so only the band along the die edge, the
macro channels, the row ends and the SRAM halos can take Activ fill, and
most of that area is strips 2 to 10 um wide.

Run F1 kept Activ fill out of the halos and drew it as 4.6 um squares in
0.6 um slots, which a strip of that width takes poorly. Of the 142,800
um\ :sup:`2` outside the halos it covered 84,900 um\ :sup:`2`, and Activ
ended at 34.3%. Run F2 makes two changes:

* Activ fill enters the halos, and keeps 1.1 um from the macro outline,
  since sign-off checks the SRAMs as black boxes and cannot see what lies
  inside their edge.
* The fill is drawn as bars. The largest rectangle of each free piece is cut
  across its short side into bars of at most 4.9 um (AFil.a allows 5.0 um),
  0.42 um apart (AFil.b), and the rest of the piece is filled the same way
  until no 1.0 um square (AFil.a1) remains. A bar may run the length of its
  piece, up to a tile, because AFil.a limits the width across a bar only.

The settings of both kinds of fill are listed below.

.. table:: Fill settings (um)

   =========  ===================================  ===================  =====  =====
   layer      clearance                            piece                space  width
   =========  ===================================  ===================  =====  =====
   Activ      0.42 Activ, 1.1 Cont and GatPoly,    bars up to 4.9 wide  0.42   1.0
              1.0 NWell, 1.1 SRAM outline
   Metal1-5   0.42, SRAM and halo                  4.0 x 4.0            1.2    1.0
   TopMetal1  3.0, SRAM and halo                   10.0 x 10.0          3.0    5.0
   =========  ===================================  ===================  =====  =====

The 346 Activ bars of run F2 are 1.5 to 4.4 um wide and 7.7 to 208 um long,
and cover 190,200 um\ :sup:`2`, of which 86,000 um\ :sup:`2` lie in the
halos. No GatPoly fill is drawn, since the cells and SRAMs already give
24.3% against 15%, and GatPoly fill would take free area from Activ.
TopMetal2 is left to the chip.

The script reads the die in 208 um tiles on three processes. Each tile is a
whole number of slot pitches, and Activ bars keep half a space from every
tile edge, so no fill shape crosses a tile edge and none comes closer than
the rules to one of the next tile. The output holds no timestamps. Run F2
wrote byte-identical files on three processes (415 s) and on two (665 s).

3 Results
=========

The density of each layer before and after fill in run F2 is listed below,
in percent, as the script measures it.

.. table:: Density before and after fill, run F2 (%)

   =========  ======  ======  ============  ============  =======
   layer      global  global  window min    window max    fill
              before  after   before/after  before/after  shapes
   =========  ======  ======  ============  ============  =======
   Activ      33.0    36.0    31.2 / 33.3   36.3 / 38.8   346
   GatPoly    24.3    24.3    --            --            --
   Metal1     27.3    41.1    19.4 / 37.4   34.1 / 44.1   121,067
   Metal2     15.1    37.9    4.5 / 29.7    25.3 / 45.5   146,982
   Metal3     17.4    39.3    5.3 / 31.5    29.8 / 45.7   142,211
   Metal4     16.6    45.2    2.5 / 35.1    29.0 / 51.4   157,284
   Metal5     10.8    40.8    3.5 / 29.1    19.1 / 54.0   163,150
   TopMetal1  15.5    43.5    --            --            18,930
   TopMetal2  0.0     0.0     --            --            --
   =========  ======  ======  ============  ============  =======

Activ is compared with run F1 in the table below.

.. table:: Activ density by run (%)

   =====  ======  ==========  ==========  ========================
   run    global  window min  window max  Activ fill (um\ :sup:`2`)
   =====  ======  ==========  ==========  ========================
   F1     34.3    32.5        36.6        84,900
   F2     36.0    33.3        38.8        190,200
   =====  ======  ==========  ==========  ========================

Every layer but TopMetal2 now meets its global and window limits. Activ has
1.0% (about 65,000 um\ :sup:`2`) to spare over AFil.g.

4 Checks
========

The filled GDS of run F2 was checked with the kit's ``run_drc.py``: the
density rules (``--density_only``) on two threads, the main rules
(``--no_density``) in three processes of one thread, and the extra rules
alone in one. The results are listed below.

.. table:: Kit deck on the filled GDS of run F2

   =============  ================================================  ===========
   rules          result                                            time
   =============  ================================================  ===========
   density        TM2.c only                                        540 s
   main           no marker but 11,776 of metal1_pin_Offgrid        about 66 min
   extra          no marker                                         10,182 s
   =============  ================================================  ===========

The density deck gives the same global figures as the script within
0.05%, for example these lines of its log::

    Activ      Density % = 36.01%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 37.95%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

No window rule and no slit rule has a marker. The off-grid markers lie on
Metal1 pin shapes (datatype 2), 11,264 in the top cell and 512 inside the
256x32 SRAM. They are not fill, which lies on datatype 22 and on the 5 nm
grid, and sign-off leaves the off-grid and pin rules out. The extra rules
hold the fill shapes' own rules (AFil.a, AFil.a1, AFil.b, AFil.i, M1Fil to
M5Fil and TM1Fil). A first run of them together with the main rules was
stopped from outside after 1 h 57 min, and the second ran all 272 alone.

Run F1 was checked by sign-off (``drc`` with density, and ``lvs``): LVS
passed, and the DRC failed on AFil.g and TM2.c only. Run F2 has not been
through sign-off.

5 Timing with the fill
======================

The metal fill is floating, and the extraction of the flow does not see it.
Its effect on timing was estimated in three steps, all on the routed block
of run F2 with the router's extraction and its rules
(``rcx_patterns.rules``).

1. The routed DEF was extracted without fill, and again with every metal fill
   shape joined to VSS (``scripts/fill_boxes.py``,
   ``scripts/fill_extract.tcl``). The extraction treats metal without a
   terminal as ground, so this is the grounded bound. Net capacitance rose
   from 815.7 pF to 945.4 pF (+15.9%), by a median of 9.4% per net and at
   most 2.07 times.
2. In a window of 150 x 150 um every fill shape was made a net with a pin
   of its own, so that its couplings and its total capacitance came out
   apart. A floating piece F couples to a net S by C(S,F) and to all else by
   C(F) - C(S,F), which S sees in series. Weighted by coupling, floating fill
   keeps 0.857 of the grounded capacitance in the east logic column (3,564
   pieces at x = 2,200 um, y = 900 um) and 0.860 in band A (3,418 pieces at
   x = 500 um, y = 300 um).
3. Each net of the flow's SPEF, and of the DEF extraction, was scaled by
   1 + 0.857 (C\ :sub:`grounded` / C\ :sub:`without` - 1), with both
   capacitances from step 1 (``scripts/fill_spef.py``). OpenSTA timed the
   functional mode at both corners (``scripts/fill_timing.tcl``), and the
   project's clock check gave the insertion delay, which is the latest
   clock pin at the slow corner.

The figures below are estimates. Each SPEF was timed without fill and with
the floating fill, so that the method's own offset from sign-off shows in
the rows without fill.

.. table:: Slack and insertion with and without fill, estimates (ns)

   ======================================  ==========  =========  =========
   parasitics                              setup slow  hold fast  insertion
   ======================================  ==========  =========  =========
   sign-off, run S1 (run R2)               +0.985      +0.060     --
   sign-off of this block (no DRC, LVS)    +1.119      +0.032     --
   flow's SPEF, no fill                    +1.141      +0.049     2.795
   flow's SPEF, floating fill              +1.143      +0.049     2.922
   DEF extracted again, no fill            +1.129      +0.031     2.875
   DEF extracted again, floating fill      +1.134      +0.029     3.016
   DEF extracted again, grounded fill      +1.134      +0.028     3.038
   ======================================  ==========  =========  =========

Against sign-off of the same block, the flow's SPEF reads 0.022 ns of setup
and 0.017 ns of hold too high. The DEF extracted again reads 0.010 ns of
setup too high and 0.001 ns of hold too low. Run S1 timed the block of run R2, so its figures differ
from these by more than the method does. With floating fill the worst
setup slack rises by 0.002 to 0.005 ns, and the worst hold slack falls by
0 to 0.002 ns, so sign-off of the filled block can expect about +1.12 ns and
+0.030 ns.

The fill slows the clock tree with the data. On the worst setup path
(``u_axi_master.u_write.slack_q[10]`` to ``tightest_q[1]``) the launch clock
comes 0.138 ns later, the capture clock 0.155 ns later and the data 0.018 ns
later, so its slack rises. On the DEF extracted again, the slack of the 4,443
worst setup endpoints falls by a median of 0.100 ns and at most 0.62 ns (an
SRAM data input with 2.6 ns to spare). At the fast corner no hold endpoint
among the 4,033 worst loses more than 0.028 ns, and the worst (``pix_tvalid``
into ``u_pix_in.in_valid``) loses 0.002 ns. The flow's SPEF gives nearly the
same shifts.

The insertion delay grows by 0.13 to 0.14 ns. On the flow's SPEF it stays
within the 3.0 ns limit of the specification (section 8.3) at 2.922 ns, and
on the DEF extracted again it reaches 3.016 ns, over the limit.

Layout R4 keeps the placement of R3 and has a shallower clock tree (Clock
tree trials, section 5). Steps 1 and 3 were repeated on its routed block and
its filled GDS, with the share of 0.857 from step 2, which was not measured
again. ``make fill-timing`` runs them into ``build/fill_timing`` and prints
the rows, in 13 minutes on four threads. Grounded fill raises the net
capacitance from 818.8 pF to 948.7 pF (+15.9%), by a median of 9.4% per net
and at most 2.11 times, nearly as on R3.

The figures of layout R4 are listed below. They are estimates. Sign-off
timed R4 without fill at +1.435 ns of setup and +0.056 ns of hold (run
S13), so the flow's SPEF reads 0.010 and 0.011 ns high there, and the DEF
extracted again 0.001 ns high and 0.006 ns low.

.. table:: Slack and insertion of layout R4 with and without fill, estimates (ns)

   ======================================  ==========  =========  =========
   parasitics                              setup slow  hold fast  insertion
   ======================================  ==========  =========  =========
   flow's SPEF, no fill                    +1.445      +0.067     2.274
   flow's SPEF, floating fill              +1.419      +0.061     2.389
   flow's SPEF, grounded fill              +1.415      +0.060     2.407
   DEF extracted again, no fill            +1.436      +0.050     2.361
   DEF extracted again, floating fill      +1.409      +0.045     2.480
   DEF extracted again, grounded fill      +1.405      +0.044     2.498
   ======================================  ==========  =========  =========

On R4 the floating fill lowers the worst setup slack by 0.026 to 0.027 ns,
where on R3 it raised it. The worst path is the same in every row
(``u_axi_master.u_write.slack_q[1]`` to ``tightest_q[1]``). On the flow's
SPEF its launch clock comes 0.114 ns later and its capture clock 0.105 ns
later, and the reconvergence credit grows by 0.009 ns, so the two clocks
cancel and the slack loses what the data path gains (0.027 ns). Among the
4,435 setup endpoints listed, the slack falls by a median of 0.114 ns and at
most 0.48 ns (``u_bgest.u_sb0.u_mem/A_DIN[3]``, with 2.2 ns to spare).

The worst hold slack falls by 0.005 to 0.006 ns. With fill the worst hold
paths start at input ports of the AXI response (``m_axi_bresp[0]`` into
``u_axi_master.u_write.u_response.bresp_q[0]``, 0.071 to 0.061 ns on the
flow's SPEF, and ``m_axi_rresp[0]`` into ``u_axi_master.u_read.rresp_q[0]``,
0.062 to 0.045 ns on the DEF extracted again). The port's input delay
counts from the mean clock arrival, which the fill delays less than the
register's own clock (0.057 against 0.078 ns for ``rresp_q[0]``). Among
about 4,000 hold endpoints listed, none loses more than 0.026 ns on the
flow's SPEF or 0.030 ns on the DEF extracted again, and the median gains
0.013 ns.

The insertion delay grows by 0.115 to 0.119 ns with floating fill and by
0.133 to 0.137 ns with grounded fill, against 0.127 to 0.141 ns with
floating fill on R3. The largest figure, 2.498 ns, leaves 0.50 ns to the
limit. The clock check passes on every row: the skew reaches 0.623 ns
against 0.7 ns, and the SRAM lead stays within 0.35 to 0.48 ns. The two
extractions still differ by 0.09 ns on the clock tree alone.

The base of release 1.1 (layout R5, with the spare pool and its own fill)
was estimated again in the same way (run T2, ``make fill-timing`` at commit
35762bd, four threads), with the share of 0.857 not measured again. Grounded
fill raises the net capacitance from 823.3 pF to 953.8 pF (+15.9%), by a
median of 9.3% per net and at most 2.08 times; floating fill to 935.2 pF
(+13.6%). The figures are estimates. Sign-off timed R5 without fill at
+1.290 ns of setup and +0.049 ns of hold (run S22), so the flow's SPEF reads
0.001 ns high and 0.003 ns low there.

.. table:: Slack and insertion of layout R5 with and without fill, estimates (ns)

   ======================================  ==========  =========  =========
   parasitics                              setup slow  hold fast  insertion
   ======================================  ==========  =========  =========
   flow's SPEF, no fill                    +1.291      +0.046     2.509
   flow's SPEF, floating fill              +1.254      +0.051     2.622
   flow's SPEF, grounded fill              +1.248      +0.050     2.643
   DEF extracted again, no fill            +1.291      +0.037     2.597
   DEF extracted again, floating fill      +1.254      +0.032     2.738
   DEF extracted again, grounded fill      +1.247      +0.033     2.758
   ======================================  ==========  =========  =========

The worst setup path is R4's in every row
(``u_axi_master.u_write.slack_q[10]`` to ``tightest_q[1]``), and floating
fill lowers it by 0.037 ns. The worst hold slack moves by at most 0.005 ns
either way. The insertion delay grows by 0.113 ns on the flow's SPEF and by
0.141 ns on the DEF extracted again with floating fill, 0.134 to 0.161 ns
with grounded fill; the largest figure, 2.758 ns, leaves 0.24 ns to the
3.0 ns limit. The clock check passes on every row: skew at most 0.659 ns
against 0.7 ns, SRAM lead 0.375 to 0.538 ns. The run timed the base: the
103 nets that the ECO of release 1.1 rerouted are not in it, and its worst
path (+0.715 ns at 8.70 ns without fill, run S27) was not estimated with
fill.

6 Misses and what was not checked
=================================

* TM2.c fails because TopMetal2 belongs to the chip. The chip's rails over
  the block (10 um every 75 um) give about 13%, and the chip's own fill must
  bring TopMetal2 to 25%.
* The clock insertion with fill is estimated at 2.39 to 2.48 ns on layout
  R4 (2.50 ns with grounded fill) against 3.0 ns. On R3 it was 2.92 to
  3.02 ns, over the limit on the DEF extracted again, and the two
  extractions differ by 0.08 to 0.09 ns on the clock tree alone, which the
  estimate cannot settle. Sign-off timed R4 without fill only (run S13).
* The share of 0.857 rests on two windows and counts couplings to other
  fill pieces as ground. Crosstalk through the fill, IR drop and
  electromigration with fill were not checked.
* Run F2 has not been through sign-off's ``drc`` and ``lvs``. The kit's deck
  ran on it directly (section 4), and the SRAMs were checked inside as well,
  where sign-off treats them as black boxes. LVS was not run on it.
* The fill of the 120 MHz revision comes from the same script but was
  neither checked nor timed here.

7 Release 2.0
=============

On the compact die the macros cover 34% of the area, against 27% before,
and the routed Metal2 of the logic is denser. With the slots of release
1.1, Metal2 reached only 33.1% against its 35% global minimum (layout R6
before the change). Metal2 fill therefore takes 4.78 um pieces with
0.42 um slots, the fill rules' least space, in place of 4.0 um pieces with
1.2 um slots. The pitch of 5.2 um still divides the 208 um tile. The other
layers keep their settings.

.. table:: Density after fill, layout R6 (%)

   =========  ======  ======  =============
   layer      global  global  window min
              before  after   after
   =========  ======  ======  =============
   Activ      33.3    40.1    37.3
   Metal1     31.4    39.6    37.3
   Metal2     18.8    38.7    34.7
   Metal3     22.1    35.4    32.1
   Metal4     20.4    42.6    33.2
   Metal5     14.0    35.6    26.1
   TopMetal1  15.9    40.2    26.3
   TopMetal2  0.0     0.0     0.0
   =========  ======  ======  =============

``make density`` on the filled GDS left only TM2.c, the chip's rule. Metal3
and Metal5 stand within 0.6 points of their minimum.

Run T3 repeated the timing estimate of section 5 on layout R6, with the
floating share of run F2. The table gives setup at the slow corner, hold
at the fast corner and the insertion of ``clk_core``.

.. table:: Timing with fill, layout R6 (run T3, estimates)

   ==============  ==========  =========  =========  =====
   parasitics      setup slow  hold fast  insertion  skew
   ==============  ==========  =========  =========  =====
   flow_nofill     +1.422      +0.063     2.679      0.578
   flow_floating   +1.406      +0.068     2.765      0.549
   flow_grounded   +1.404      +0.068     2.784      0.551
   def_nofill      +1.423      +0.053     2.798      0.576
   def_floating    +1.421      +0.026     2.915      0.570
   def_grounded    +1.422      +0.021     2.929      0.571
   ==============  ==========  =========  =========  =====

The insertion with fill comes within 0.07 ns of the 3.0 ns limit on the
DEF extraction with grounded fill, which is the most pessimistic case, and
hold at the fast corner keeps +0.021 ns. Both are estimates from scaled
capacitance, not sign-off figures.
