.. ===========================================================================
.. floorplan.rst
.. Floorplan trials of release 2.0
.. ===========================================================================

================================
Floorplan trials of release 2.0
================================

Release 2.0 puts the block of release 1.1 on a die of at most 5,138,880 um2.
Each floorplan was judged at global route. A trial runs the flow from the
synthesized RTL of release 1.1 through the floorplan, the grid, placement,
scan, the clock tree and global route with its repair and antenna steps, on
5 threads, in a build folder of its own with the outline given on make's
command line. The figures that decided are the overflow of the first global
route, the gcell edges still over capacity at the end of the stage, the
routed wire length of global route and the worst setup slack at the slow
corner on global-route parasitics.

1 Trials
========

The table lists every trial in the order run. Each changes the trial named
in its second column by one item, apart from the first, which is the
floorplan of releases 1.0 and 1.1 on the new outline. The die of each
trial is within 5,138,880 um2.

.. table:: Floorplan trials at global route

   =====  ========  ===================================  ========  =====  ==========  ======
   trial  from      change                               overflow  edges  wire (m)    WNS
                                                         (tracks)  left               (ns)
   =====  ========  ===================================  ========  =====  ==========  ======
   F1     --        rows of 1.x, die 2,681.28 x          51        33     7.54        +0.913
                    1,916.46 um (1.4:1)
   F2     F1        strip above ``u_colsum`` kept free   14        12     7.84        +1.383
   F3     F2        die 2,898.24 x 1,772.82 um (1.64:1)  28        12     7.59        +1.343
   F4     F2        die 2,796.96 x 1,837.08 um (1.52:1)  17        7      7.34        +1.111
   F5     F2        west ends of rows 3 to 6 kept free   3         3      7.70        +1.199
   F6     F4        as F5                                1         2      7.47        +1.179
   F7     F5        bands 32%, 36% and 32%               8         4      7.54        +1.192
   F8     F6        as F7                                4         4      7.52        +0.816
   F9     F7        west channel of 40 um                4         4      7.65        +1.024
   F10    F9        equal bands                          5         6      7.74        +1.418
   F11    F8        as F9                                2         2      7.55        +1.472
   F12    F9        east ends of rows 3 to 6 kept free   1         1      7.62        +1.416
   F13    F11       as F12                               1         1      7.50        +1.284
   F14    F12       pin halo 8 um                        3         4      7.76        +1.375
   F15    F12       placement density 0.58               12        9      7.86        +0.715
   F16    F13       pin halo 8 um                        1         1      7.62        +1.390
   F17    F12       bands 31%, 38% and 31%               1         1      7.82        +1.302
   F18    F16       bands 31%, 38% and 31%               1         1      7.79        +1.168
   F19    F12       150 congestion passes, not 50        1         1      7.62        +1.416
   F20    F12       pin edges on the gcell grid          0         0      7.79        +1.154
   F21    F20       bands 31%, 38% and 31%               0         0      7.73        +1.304
   F22    F13       pin edges on the gcell grid          4         2      7.42        +0.943
   =====  ========  ===================================  ========  =====  ==========  ======

Overflow is that of the first global route, and "edges left" counts the
gcell edges over capacity in the router's congestion report at the end of
the stage, after repair and the incremental routes. F20 is the floorplan
of release 2.0 (*mctf: motion-compensated recursive noise filter*, section
10).

2 Causes and fixes
==================

The floorplan of releases 1.0 and 1.1, shrunk to the new outline (F1),
overflowed by 51 tracks. Nearly all of it lay in the strip above
``u_colsum`` in row 2, which is 72.6 um lower than its neighbours. That
strip is closed by ``u_lb5`` to the west and row 3 to the north, so the
cells placed there reached their logic only through its east end. With the
strip free of cells (F2) the overflow fell to 14 tracks::

   F1  [INFO GRT-9038] Overflow: 51 tracks on 40 gcell edges, 0 edges short of tracks.
   F2  [INFO GRT-9038] Overflow: 14 tracks on 9 gcell edges, 0 edges short of tracks.

The rest of F2's overflow lay at the west edge of the die beside
``u_lb3`` (x = 0 to 14 um, y = 605 to 641 um). Rows 3 to 6 are 68.8 um
narrower than rows 1 and 2 at their west ends, and cells placed in those
strips reached band A only past ``u_lb3``, along the 10 um between the core
and the die edge. A wider and lower die (F3, F4) did not remove this. With
the strips free of cells (F5, F6), 3 and 1 tracks were left, at the east
ends of rows 3 and 4 around band B.

Band B was the fullest region (mean gcell use 57% against 44% to 48% in
bands A and C, from ``scripts/congestion_map.py --edges``). Taller band B
(F7) moved overflow back to the west edge, since band A lost height. A
channel of 40 um along the west edge through all rows (F9) cleared the west
edge for good. The strips between the east ends of rows 3 to 6 and the
column, 88.8 um from the macros to the column, held cells whose wires crowded the vertical tracks at
the corners of band B. Kept free (F12), they left one track of overflow.

That last track moved between trials (row 5's pin face in F12, the
channel at band B's north edge in F17, row 3's pin face in F18) and was always a
horizontal edge of capacity 21 or 22 against 22 or 23 at a macro's pin
face, in a gcell that the macro closed in part. More congestion passes
(F19) gave the same route. A larger pin halo (F14, F16) and a lower
placement density (F15) made it worse. With the pin edges of rows 2 to 5
on the 7.2 um gcell grid (F20), no gcell along a pin face is partly closed,
and global routing ended with no overflow, before and after repair::

   F20  Total          3232917        804047           24.87%             0 /  0 /  0
   F20  [INFO GRT-0018] Total wirelength: 7788971 um

F21, with band B at 38%, also ended at zero, with 25 tracks left after the
first incremental route, which the router then cleared. F20 routed with
no overflow at any step and was kept. At 1.52:1 (F22) the same change left
4 tracks at the east end of row 2, so the 1.4:1 outline of the
specification stands.

3 Spare pool and the Metal3 hold-back
=====================================

The trials ran before the spare lattice was fitted to the compact die
(*Spare-cell pool*, section 4). With its 33 clusters the placement moved,
and the first global route of F20's floorplan left one horizontal track
over in band B at (1,058, 857) um, capacity 20 against 21, after repair
and the incremental routes. The detailed router routed that layout with no
violation, but the flow starts detailed routing only with no overflow. Two
trials followed, each changing one item, with the spare pool in place.

.. table:: Trials with the spare pool

   =====  =====================================  ========  =====  ======
   trial  change                                 overflow  edges  WNS
                                                 (tracks)  left   (ns)
   =====  =====================================  ========  =====  ======
   --     F20 with the spare pool                1         1      +1.367
   G1     bands 31%, 38% and 31%                 2         2      +1.325
   G2     Metal3 hold-back 30%, not 35%          0         0      +1.371
   =====  =====================================  ========  =====  ======

Global routing of G2 ended with no overflow at any step, and its detailed
route had no violation, so the flow holds back 30% of Metal3 (*mctf:
motion-compensated recursive noise filter*, section 10.4). Metal5 keeps
10%, and Metal2 45%, where the rows' pin access lies. The global-route
stage now fails where the router's congestion report shows overflow left.
That test, run on the stage folder of the layout with one track left,
failed and printed the edge::

   global route left overflow:
           comment: capacity:20 usage:21 congestion:1
           bbox = (1058.4000, 856.8000) - (1065.6000, 864.0000) on Layer -

4 Pictures
==========

The sheet shows the congestion map of each trial at global route, F1 to F22
from left to right and top to bottom, with the legend of the full picture
of F20 below.

.. image:: floorplan_trials.png
   :width: 100%
   :alt: Global-route congestion of trials F1 to F22

.. image:: floorplan_f20.png
   :alt: Global-route congestion of trial F20

Each map is written by ``scripts/congestion_map.py --edges`` from the
router's guides and the DEF of global route: the use of each gcell is the
count of nets crossing its busier edge on the layer, over the tracks less
the router's hold-back, and the worse of Metal2 to Metal5 is drawn. Its
totals came within 3% of the router's own demand on each layer in trial F1.
The regions of trial F20 are below.

.. table:: Regions of trial F20 at global route

   ===============  =========  =========  =======  =========  ========
   region           free mm2   cells mm2  density  mean use   95% use
   ===============  =========  =========  =======  =========  ========
   band A           0.423      0.253      59.9%    46%        72%
   band B           0.476      0.295      61.9%    60%        90%
   band C           0.412      0.233      56.6%    50%        81%
   beside the rows  0.345      0.045      13.1%    29%        85%
   east column      1.655      1.017      61.4%    43%        63%
   ===============  =========  =========  =======  =========  ========

5 Not checked
=============

Only F20 is rebuilt by the committed flow. The other trials ran with the
flow scripts as they stood at each step, and their build folders were not
kept. F1's map was drawn on the DEF of its clock-tree stage, since its
global-route stage wrote no DEF. The trials ran at one placement seed. The
map's use is an estimate from the guides, not the router's own count, and
the supply straps are not deducted from it. The pictures and region figures
are not part of any check. The map script was seen to stop with an error
on a guide line that it cannot parse and on a missing input file.
