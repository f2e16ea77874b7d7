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
prints the density of every layer before and after. It ran on the streamed
GDS of the routed block (``build/finish/mctf.gds``), whose instances and
wires equal those of a fresh stream of the current routed DEF, with
``$PYTHON_EXE scripts/fill_gds.py --gds mctf.gds --out mctf_fill.gds``.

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

The free area of each layer is the die less its drawn shapes grown by the
kit's clearance, less the SRAMs with their floorplan halo (10 um at the
sides, 4 um at the pin edges). A grid of slots cuts it into pieces, and the
largest rectangle of each piece that meets the minimum width is kept. The
settings are listed below.

.. table:: Fill settings (um)

   =========  =========================  ===========  ======  ======
   layer      clearance                  piece        slot    width
   =========  =========================  ===========  ======  ======
   Activ      0.42 Activ, 1.1 Cont and   4.6 x 4.6    0.6     1.0
              GatPoly, 1.0 NWell
   Metal1-5   0.42                       4.0 x 4.0    1.2     1.0
   TopMetal1  3.0                        10.0 x 10.0  3.0     5.0
   =========  =========================  ===========  ======  ======

Activ fill is also kept off every placed cell, fill cells included, because
the kit's fill cells hold Activ taps and a GatPoly finger. Only the band
along the south edge, the macro channels and the row ends beside the halos
remain, 142,800 um\ :sup:`2` or 2.2% of the die, and the Activ fill covers
84,900 um\ :sup:`2` of it. No GatPoly fill is drawn, since the cells and
SRAMs already give 24.3% against 15%, and GatPoly fill would take free area
from Activ. TopMetal2 is left to the chip.

The first fill cut each piece as a polygon and smoothed it by an opening of
half the minimum width. Diagonal necks and notches remained, and the main
deck found 3,087 markers on them (for example 1,130 of M2Fil.a1 and 896 of
M2Fil.b). Each piece is now one rectangle, and a smaller rectangle that
comes closer than the minimum space to a larger one in the same slot is
dropped. This costs about 1.7% of Metal2 and less on the other layers.

The script reads the die in 208 um tiles on four processes. Each tile is a
whole number of slot pitches, so no fill shape crosses a tile edge. The
output holds no timestamps. Two runs on two and on three processes wrote
byte-identical files.

3 Results
=========

The density of each layer before and after fill is listed below, in
percent, as the script measures it.

.. table:: Density before and after fill (%)

   =========  ======  ======  ============  ============  =======
   layer      global  global  window min    window max    fill
              before  after   before/after  before/after  shapes
   =========  ======  ======  ============  ============  =======
   Activ      33.0    34.3    31.2 / 32.5   36.3 / 36.6   6,017
   GatPoly    24.3    24.3    --            --            --
   Metal1     27.2    41.1    20.4 / 37.6   33.0 / 44.2   121,631
   Metal2     14.9    38.3    4.5 / 31.0    24.9 / 45.0   150,078
   Metal3     17.5    39.4    5.7 / 32.5    29.3 / 44.9   139,981
   Metal4     16.4    45.6    3.0 / 37.0    28.6 / 50.6   160,309
   Metal5     10.9    40.6    4.3 / 30.2    18.7 / 52.3   163,485
   TopMetal1  15.5    43.5    --            --            18,930
   TopMetal2  0.0     0.0     --            --            --
   =========  ======  ======  ============  ============  =======

Every metal layer now meets its global and window limits. Activ stays
0.7% under its global minimum (AFil.g), which is about 43,000 um\ :sup:`2`
of Activ more than the free area can hold. TopMetal2 has no shapes in the
block (TM2.c).

4 Checks
========

The filled GDS was checked by ``signoff run signoff/mctf.toml -j 4 --only
drc,lvs`` (signoff 1.6d) on a copy of the configuration whose ``gds`` names
the filled layout and whose ``[decks]`` table sets ``density = true``. The
first fill was checked the same way and its run was stopped once the
markers of section 2 were known. The results are listed below.

.. table:: Sign-off runs on the filled GDS

   =====  ===========  ==========================================  ==========
   fill   check        result                                      time
   =====  ===========  ==========================================  ==========
   first  lvs          pass, 12 of 12 items                        1,642 s
   first  density      AFil.g and TM2.c                            797 s
   first  main rules   3,087 markers on metal fill, stopped        --
   final  lvs          pass, 12 of 12 items                        1,410 s
   final  density      AFil.g and TM2.c                            791 s
   final  main rules   no marker                                   --
   final  drc, whole   fails on AFil.g and TM2.c only              3,782 s
   =====  ===========  ==========================================  ==========

The density deck gives the same global figures as the script, within
0.05%. No window rule and no slit rule has a marker. The fill script took
423 s on three processes and 635 s on two.

5 Misses and what was not checked
=================================

* AFil.g fails at 34.3% against 35%. The rows are filled with cells from
  edge to edge, and the kit's fill cells carry Activ, so only the free area
  outside the rows and halos can take Activ fill. The halos hold another
  119,800 um\ :sup:`2` without cells, which at the same coverage would give
  about 70,000 um\ :sup:`2` of Activ, enough for about 35.4%. Activ fill in
  the halos, or stretches of rows left without fill cells, was not tried.
* TM2.c fails because TopMetal2 belongs to the chip. The chip's rails over
  the block (10 um every 75 um) give about 13%, and the chip's own fill must
  bring TopMetal2 to 25%.
* The timing, IR drop and parasitics of the block were not checked again
  with the fill in place. The metal fill is floating and is not in the
  extraction.
* The SRAMs are black boxes in DRC and LVS, as in the sign-off of the
  unfilled block.
